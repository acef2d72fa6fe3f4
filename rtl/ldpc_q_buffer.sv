module ldpc_q_buffer #(
  parameter int ENTRIES = 17,
  parameter int WIDTH = 233
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  // The entry that is read in a cycle is the one overwritten at its end, so a
  // single one-hot pointer serves both ports and the delay equals ENTRIES.
  logic [ENTRIES-1:0]             pointer;
  logic [ENTRIES-1:0][WIDTH-1:0] selected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= ENTRIES'(1);
    end else if (advance) begin
      pointer <= {pointer[ENTRIES-2:0], pointer[ENTRIES-1]};
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    ldpc_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance & pointer[e]),
      .test_enable(test_mode),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    assign selected[e] = value & {WIDTH{pointer[e]}};
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | selected[e];
    end
  end

endmodule
