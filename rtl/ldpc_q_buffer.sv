module ldpc_q_buffer #(
  parameter int ENTRIES = 17,
  parameter int GROUPS = 4,
  parameter int WIDTH = 56,
  parameter int SHARED_WIDTH = 9
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [GROUPS-1:0]                   advance,
  input  logic                                test_mode,
  input  logic [GROUPS*WIDTH-1:0]             write_data,
  input  logic [SHARED_WIDTH-1:0]             write_shared,
  output logic [GROUPS*WIDTH-1:0]             read_data,
  output logic [GROUPS-1:0][SHARED_WIDTH-1:0] read_shared
);

  // The entry that is read in a cycle is the one overwritten at its end, so a
  // one-hot pointer serves both ports and the delay equals ENTRIES. Each group
  // of lanes has its own copy of the pointer, which drives only that group's
  // read selects and clock gates, to keep the pointer's fanout within the
  // group. The copies must always be equal.
  logic [GROUPS-1:0][ENTRIES-1:0] pointer;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (!rst_n) begin
        pointer[g] <= ENTRIES'(1);
      end else if (advance[g]) begin
        pointer[g] <= {pointer[g][ENTRIES-2:0], pointer[g][ENTRIES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (pointer == {GROUPS{pointer[0]}});
    end
  end

  logic [ENTRIES-1:0][GROUPS*WIDTH-1:0]             selected;
  logic [ENTRIES-1:0][GROUPS-1:0][SHARED_WIDTH-1:0] selected_shared;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [GROUPS-1:0]       gated_clk;
    logic [GROUPS*WIDTH-1:0] value;
    logic [SHARED_WIDTH-1:0] shared;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      ldpc_clock_gate u_gate (
        .clk        (clk),
        .enable     (advance[g] & pointer[g][e]),
        .test_enable(test_mode),
        .gated_clk  (gated_clk[g])
      );

      always_ff @(posedge gated_clk[g]) begin
        value[WIDTH*g +: WIDTH] <= write_data[WIDTH*g +: WIDTH];
      end

      assign selected[e][WIDTH*g +: WIDTH] = value[WIDTH*g +: WIDTH] & {WIDTH{pointer[g][e]}};
      assign selected_shared[e][g] = shared & {SHARED_WIDTH{pointer[g][e]}};
    end

    // shared field, written under the gate of group 0 and read by every group
    always_ff @(posedge gated_clk[0]) begin
      shared <= write_shared;
    end
  end

  always_comb begin
    read_data = '0;
    read_shared = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_data = read_data | selected[e];
      read_shared = read_shared | selected_shared[e];
    end
  end

endmodule
