module ldpc_processor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic [3:0]   lane_advance,
  input  logic         test_mode,

  input  logic         slot_valid,
  input  logic [4:0]   slot_shift,
  input  logic [3:0]   slot_index,
  input  logic         slot_fresh,
  input  logic [223:0] post_in,

  input  logic         state_load,
  input  logic [2:0]   state_word,
  input  logic [127:0] state_data,

  output logic [863:0] closed_state,
  output logic         closed_strobe,
  output logic         wb_valid,
  output logic [223:0] wb_post
);

  // Lanes 8g to 8g + 7 form lane group g. Each group takes its own copies of
  // advance, copy_4 and start_6 and of the Q buffer pointer, which keeps
  // these enables' fanout within the group. The copies of each must always
  // be equal.
  localparam int GROUPS = 4;
  localparam int GROUP_LANES = 32 / GROUPS;

  // slot control, registers named after the cycle in which they hold the slot
  logic [26:1]       valid;
  logic [3:0]        index [1:6];
  logic [GROUPS-1:0] copy_4;
  logic [GROUPS-1:0] start_6;
  logic [14:0]       select_4;
  logic [14:0]       select_5;
  logic [14:0]       select_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      for (int n = 1; n <= 6; n++) begin
        index[n] <= 4'd0;
      end
      copy_4 <= '0;
      start_6 <= '0;
      select_4 <= '0;
      select_5 <= '0;
      select_6 <= '0;
    end else if (advance) begin
      valid <= {valid[25:1], slot_valid};
      index[1] <= slot_index;
      for (int n = 2; n <= 6; n++) begin
        index[n] <= index[n-1];
      end
      // Layer boundaries are taken from slot_index alone, so the index must
      // keep counting through bubble steps.
      copy_4 <= {GROUPS{index[3] == 4'd0}};
      start_6 <= {GROUPS{index[5] == 4'd0}};
      select_4 <= 15'(1) << index[3];
      select_5 <= select_4;
      select_6 <= select_5;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (copy_4 == {GROUPS{copy_4[0]}} && start_6 == {GROUPS{start_6[0]}});
    end
  end

  logic [4:0] shift [1:5];
  logic       fresh [1:4];

  always_ff @(posedge clk) begin
    if (advance) begin
      shift[1] <= slot_shift;
      fresh[1] <= slot_fresh;
      for (int n = 2; n <= 5; n++) begin
        shift[n] <= shift[n-1];
      end
      for (int n = 2; n <= 4; n++) begin
        fresh[n] <= fresh[n-1];
      end
    end
  end

  // F1 and F2
  logic [223:0] post_shifted;

  ldpc_rotator #(
    .REVERSE(1'b0)
  ) u_forward (
    .clk     (clk),
    .advance (advance),
    .shift   (shift[3]),
    .data_in (post_in),
    .data_out(post_shifted)
  );

  // layer state
  logic [863:0] loop_state;
  logic [863:0] message_ahead;
  logic [863:0] closed_ahead;
  logic [31:0]  parity_ahead;

  ldpc_layer_state #(
    .GROUPS(GROUPS)
  ) u_layer_state (
    .clk            (clk),
    .advance        (advance),
    .lane_advance   (lane_advance),
    .state_load     (state_load),
    .state_word     (state_word),
    .state_data     (state_data),
    .copy           (copy_4),
    .capture        (start_6),
    .loop_state     (loop_state),
    .message_ahead  (message_ahead),
    .closed_state   (closed_state),
    .closed_ahead   (closed_ahead),
    .parity_ahead   (parity_ahead)
  );

  // Q buffer, 16 entries and a read register between Q and W1
  logic [223:0]            q_values;
  logic [223:0]            q_read;
  logic [GROUPS-1:0][8:0]  q_shared;
  logic [GROUPS-1:0][3:0]  new_index;
  logic [GROUPS-1:0][14:0] new_select;
  logic [4:0]              read_shift;
  logic [223:0]            q_old;
  logic [4:0]              q_old_shift;

  ldpc_q_buffer #(
    .ENTRIES     (16),
    .GROUPS      (GROUPS),
    .WIDTH       (7 * GROUP_LANES),
    .SHARED_WIDTH(9)
  ) u_q_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (lane_advance),
    .test_mode   (test_mode),
    .write_data  (q_values),
    .write_shared({shift[5], index[5]}),
    .read_data   (q_read),
    .read_shared (q_shared)
  );

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = 7 * GROUP_LANES * g;

    assign new_index[g] = q_shared[g][3:0];
    assign new_select[g] = 15'(1) << new_index[g];

    always_ff @(posedge clk) begin
      if (lane_advance[g]) begin
        q_old[LOW +: 7 * GROUP_LANES] <= q_read[LOW +: 7 * GROUP_LANES];
      end
    end
  end

  assign read_shift = q_shared[0][8:4];

  always_ff @(posedge clk) begin
    if (advance) begin
      q_old_shift <= read_shift;
    end
  end

  // lanes
  logic [223:0] post_new;

  for (genvar z = 0; z < 32; z++) begin : g_lane
    localparam int GROUP = z / GROUP_LANES;

    ldpc_lane u_lane (
      .clk            (clk),
      .advance        (lane_advance[GROUP]),
      .fresh          (fresh[4]),
      .old_index      (index[4]),
      .old_select     (select_4),
      .message_ahead  (message_ahead[27*z +: 27]),
      .post           (post_shifted[7*z +: 7]),
      .q_value        (q_values[7*z +: 7]),
      .start          (start_6[GROUP]),
      .m_index        (index[6]),
      .m_select       (select_6),
      .loop_state     (loop_state[27*z +: 27]),
      .new_index      (new_index[GROUP]),
      .new_select     (new_select[GROUP]),
      .closed_ahead   (closed_ahead[27*z +: 27]),
      .parity_ahead   (parity_ahead[z]),
      .q_old          (q_old[7*z +: 7]),
      .post_new       (post_new[7*z +: 7])
    );
  end

  // W2 and W3
  logic [4:0]   post_new_shift;
  logic [223:0] post_returned;

  always_ff @(posedge clk) begin
    if (advance) begin
      post_new_shift <= q_old_shift;
    end
  end

  ldpc_rotator #(
    .REVERSE(1'b1)
  ) u_reverse (
    .clk     (clk),
    .advance (advance),
    .shift   (post_new_shift),
    .data_in (post_new),
    .data_out(post_returned)
  );

  // W4
  always_ff @(posedge clk) begin
    if (advance) begin
      wb_post <= post_returned;
    end
  end

  assign wb_valid = valid[26];

  // closed layer strobe
  logic layer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      layer_valid <= 1'b0;
      closed_strobe <= 1'b0;
    end else if (advance) begin
      if (start_6[0]) begin
        layer_valid <= valid[6];
      end
      closed_strobe <= start_6[0] && layer_valid;
    end
  end

endmodule
