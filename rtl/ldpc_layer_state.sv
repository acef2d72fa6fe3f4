module ldpc_layer_state #(
  parameter int GROUPS = 4
) (
  input  logic              clk,
  input  logic              advance,
  input  logic [GROUPS-1:0] lane_advance,
  input  logic              state_load,
  input  logic [2:0]        state_word,
  input  logic [127:0]      state_data,
  input  logic [GROUPS-1:0] copy,
  input  logic [GROUPS-1:0] capture,
  input  logic [863:0]      loop_state,
  output logic [863:0]      message_ahead,
  output logic [863:0]      closed_state,
  output logic [863:0]      closed_ahead,
  output logic [31:0]       parity_ahead
);

  localparam int GROUP_LANES = 32 / GROUPS;
  localparam int GROUP_BITS = 27 * GROUP_LANES;

  logic [863:0] next_state;

  // next-state buffer, one word per load
  for (genvar w = 0; w < 7; w++) begin : g_word
    localparam int LOW = 128 * w;
    localparam int BITS = (w == 6) ? 96 : 128;

    always_ff @(posedge clk) begin
      if (advance && state_load && state_word == 3'(w)) begin
        next_state[LOW +: BITS] <= state_data[BITS-1:0];
      end
    end
  end

  // The current state is kept in message form: both minima already reduced
  // by the offset and the parity folded into every sign. This keeps the
  // decrement and the 15-input XOR out of the per-slot message rebuild.
  logic [863:0] next_message;

  for (genvar z = 0; z < 32; z++) begin : g_lane
    logic [3:0]  min1;
    logic [3:0]  min2;
    logic [14:0] signs;

    assign min1 = next_state[27*z +: 4];
    assign min2 = next_state[27*z + 4 +: 4];
    assign signs = next_state[27*z + 12 +: 15];

    assign next_message[27*z +: 4] = (min1 == 4'd0) ? 4'd0 : min1 - 4'd1;
    assign next_message[27*z + 4 +: 4] = (min2 == 4'd0) ? 4'd0 : min2 - 4'd1;
    assign next_message[27*z + 8 +: 4] = next_state[27*z + 8 +: 4];
    assign next_message[27*z + 12 +: 15] = signs ^ {15{^signs}};
  end

  logic [863:0] current_message;
  logic [31:0]  loop_parity;
  logic [31:0]  closed_parity;

  for (genvar z = 0; z < 32; z++) begin : g_parity
    assign loop_parity[z] = ^loop_state[27*z + 12 +: 15];
  end

  // current state and closed layer, each lane group on its own enables
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = GROUP_BITS * g;
    localparam int LANE = GROUP_LANES * g;

    always_ff @(posedge clk) begin
      if (lane_advance[g] && copy[g]) begin
        current_message[LOW +: GROUP_BITS] <= next_message[LOW +: GROUP_BITS];
      end
    end

    // Messages are rebuilt a cycle before use, from the value that the state
    // register holds in the following cycle.
    assign message_ahead[LOW +: GROUP_BITS] = copy[g] ? next_message[LOW +: GROUP_BITS]
                                                      : current_message[LOW +: GROUP_BITS];

    always_ff @(posedge clk) begin
      if (lane_advance[g] && capture[g]) begin
        closed_state[LOW +: GROUP_BITS] <= loop_state[LOW +: GROUP_BITS];
        closed_parity[LANE +: GROUP_LANES] <= loop_parity[LANE +: GROUP_LANES];
      end
    end

    assign closed_ahead[LOW +: GROUP_BITS] = capture[g] ? loop_state[LOW +: GROUP_BITS]
                                                        : closed_state[LOW +: GROUP_BITS];
    assign parity_ahead[LANE +: GROUP_LANES] = capture[g] ? loop_parity[LANE +: GROUP_LANES]
                                                          : closed_parity[LANE +: GROUP_LANES];
  end

endmodule
