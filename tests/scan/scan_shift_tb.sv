`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire        llr_ready, dout_valid, dout_last, status_pass, ahb_hreadyout, ahb_hresp;
  wire [63:0] dout_data;
  wire [31:0] ahb_hrdata;
  wire [10:0] status_unsat;
  wire [15:0] status_seq;

  ldpc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (1'b1),
    .llr_valid     (1'b0),
    .llr_start     (1'b0),
    .llr_data      (40'd0),
    .llr_ready     (llr_ready),
    .dout_valid    (dout_valid),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .dout_ready    (1'b0),
    .status_unsat  (status_unsat),
    .status_seq    (status_seq),
    .status_pass   (status_pass),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // shift clocks, 10 ns each, fabric a quarter period behind
  always #5 core_clk = ~core_clk;
  initial begin
    #2.5;
    forever #5 fabric_clk = ~fabric_clk;
  end

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int failures = 0;
  int finished = 0;
  bit configured = 1'b0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0 ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), value)) begin
        $display("SCAN FAIL: no +length%0d or +inverted%0d", chain, chain);
        $fatal(1);
      end
      inverted[chain] = value[0];
    end
    configured = 1'b1;
  end

  for (genvar c = 0; c < CHAINS; c++) begin : chain
    wire clock = (c == CHAINS - 1) ? fabric_clk : core_clk;
    string domain = (c == CHAINS - 1) ? "fabric_clk" : "core_clk";

    initial begin
      bit pattern [$];
      bit observed [$];
      bit [31:0] lfsr = 32'h1d87_2b41 ^ (32'h9e37_79b9 * (c + 1));
      int length, total, wrong, seen;

      wait (configured);
      length = lengths[c];
      total = length + EXTRA;

      // 32-bit Galois LFSR, taps 32 22 2 1
      for (int bit_index = 0; bit_index < total; bit_index++) begin
        pattern.push_back(lfsr[0]);
        lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
      end

      // Drive and sample on the falling edge. Bit t is taken at rising edge t and must be at
      // scan_out in cycle t + length, after the rising edge t + length - 1.
      scan_in[c] = pattern[0];
      for (int cycle = 0; cycle < total; cycle++) begin
        @(posedge clock);
        @(negedge clock);
        observed.push_back(scan_out[c]);
        if (cycle + 1 < total) scan_in[c] = pattern[cycle + 1];
      end

      wrong = 0;
      for (int bit_index = 0; bit_index < EXTRA; bit_index++) begin
        if (observed[length - 1 + bit_index] !== (pattern[bit_index] ^ inverted[c])) wrong++;
      end

      if (wrong == 0) begin
        $display("PASS chain %0d on %s: %0d flops, %0d of %0d bits at scan_out after %0d cycles",
                 c, domain, length, EXTRA, EXTRA, length);
      end else begin
        // where the pattern did come out, for the failure message
        seen = -1;
        for (int shift = 1; shift + EXTRA <= total && seen < 0; shift++) begin
          bit match = 1'b1;
          for (int bit_index = 0; bit_index < EXTRA && match; bit_index++) begin
            if (observed[shift - 1 + bit_index] !== (pattern[bit_index] ^ inverted[c])) match = 1'b0;
          end
          if (match) seen = shift;
        end
        if (seen > 0) begin
          $display("FAIL chain %0d on %s: %0d of %0d bits wrong after %0d cycles, pattern seen after %0d",
                   c, domain, wrong, EXTRA, length, seen);
        end else begin
          $display("FAIL chain %0d on %s: %0d of %0d bits wrong after %0d cycles, pattern not seen after 1 to %0d cycles",
                   c, domain, wrong, EXTRA, length, length);
        end
        failures++;
      end
      finished++;
    end
  end

  initial begin
    wait (finished == CHAINS);
    if (failures == 0) begin
      $display("SCAN PASS: %0d of %0d chains shift", CHAINS, CHAINS);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains broken", failures, CHAINS);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("SCAN FAIL: timeout");
    $fatal(1);
  end

endmodule
