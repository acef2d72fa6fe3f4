`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 200;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  wire        llr_ready, dout_valid, dout_last, status_pass, ahb_hreadyout, ahb_hresp;
  wire [63:0] dout_data;
  wire [31:0] ahb_hrdata;
  wire [10:0] status_unsat;
  wire [15:0] status_seq;
  wire [7:0]  scan_out;

  ldpc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .llr_valid     (1'b0),
    .llr_start     (1'b0),
    .llr_data      (40'd0),
    .llr_ready     (llr_ready),
    .dout_valid    (dout_valid),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .dout_ready    (1'b1),
    .status_unsat  (status_unsat),
    .status_seq    (status_seq),
    .status_pass   (status_pass),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #0.475 core_clk = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // core outputs, then fabric outputs
  wire [30:0] core_outputs = {llr_ready, dout_valid, dout_last, status_pass, status_unsat, status_seq};
  wire [1:0]  fabric_outputs = {ahb_hreadyout, ahb_hresp};

  function automatic string unknown_names(input logic [30:0] core, input logic [1:0] fabric);
    string names = "";
    if (^core[30] === 1'bx) names = {names, " llr_ready"};
    if (^core[29] === 1'bx) names = {names, " dout_valid"};
    if (^core[28] === 1'bx) names = {names, " dout_last"};
    if (^core[27] === 1'bx) names = {names, " status_pass"};
    if (^core[26:16] === 1'bx) names = {names, " status_unsat"};
    if (^core[15:0] === 1'bx) names = {names, " status_seq"};
    if (^fabric[1] === 1'bx) names = {names, " ahb_hreadyout"};
    if (^fabric[0] === 1'bx) names = {names, " ahb_hresp"};
    return names;
  endfunction

  int core_failures = 0;
  int fabric_failures = 0;
  int core_known_from = -1;
  int fabric_known_from = -1;
  int core_done = 0;
  int fabric_done = 0;

  // Each reset is released on a falling edge after 8 rising edges of its own clock. Edges are
  // counted from the first one in reset, and every sample from edge 8 on must be known.
  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      if (edge_count == RESET_CYCLES) core_rst_n = 1'b1;
      if (^core_outputs !== 1'bx) begin
        if (core_known_from < 0) core_known_from = edge_count;
      end else begin
        core_known_from = -1;
        if (edge_count >= RESET_CYCLES) begin
          if (core_failures < 5)
            $display("FAIL core_clk edge %0d:%s unknown", edge_count, unknown_names(core_outputs, 2'b00));
          core_failures++;
        end
      end
    end
    core_done = 1;
  end

  initial begin
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(posedge fabric_clk);
      @(negedge fabric_clk);
      if (edge_count == RESET_CYCLES) fabric_rst_n = 1'b1;
      if (^fabric_outputs !== 1'bx) begin
        if (fabric_known_from < 0) fabric_known_from = edge_count;
      end else begin
        fabric_known_from = -1;
        if (edge_count >= RESET_CYCLES) begin
          if (fabric_failures < 5)
            $display("FAIL fabric_clk edge %0d:%s unknown", edge_count, unknown_names('0, fabric_outputs));
          fabric_failures++;
        end
      end
    end
    fabric_done = 1;
  end

  initial begin
    wait (core_done && fabric_done);
    if (core_failures == 0)
      $display("PASS core_clk: 31 output bits known in %0d of %0d cycles, from edge %0d of the reset",
               RUN_CYCLES + 1, RUN_CYCLES + 1, core_known_from);
    else
      $display("FAIL core_clk: unknown outputs in %0d of %0d cycles", core_failures, RUN_CYCLES + 1);
    if (fabric_failures == 0)
      $display("PASS fabric_clk: 2 output bits known in %0d of %0d cycles, from edge %0d of the reset",
               RUN_CYCLES + 1, RUN_CYCLES + 1, fabric_known_from);
    else
      $display("FAIL fabric_clk: unknown outputs in %0d of %0d cycles", fabric_failures, RUN_CYCLES + 1);
    $display("dout_data has %0d and ahb_hrdata %0d unknown bits at the end", count_unknown(dout_data),
             count_unknown(ahb_hrdata));
    if (core_failures + fabric_failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", core_failures + fabric_failures);
    $finish;
  end

  function automatic int count_unknown(input logic [63:0] value);
    int count = 0;
    for (int index = 0; index < 64; index++) if (value[index] === 1'bx || value[index] === 1'bz) count++;
    return count;
  endfunction

endmodule
