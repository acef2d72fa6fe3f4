module ldpc_lane (
  input  logic        clk,
  input  logic        advance,

  input  logic        fresh,
  input  logic [3:0]  old_index,
  input  logic [14:0] old_select,
  input  logic [26:0] message_ahead,

  input  logic [6:0]  post,
  output logic [6:0]  q_value,

  input  logic        start,
  input  logic [3:0]  m_index,
  input  logic [14:0] m_select,
  output logic [26:0] loop_state,

  input  logic [3:0]  new_index,
  input  logic [14:0] new_select,
  input  logic [26:0] closed_ahead,
  input  logic        parity_ahead,

  input  logic [6:0]  q_old,
  output logic [6:0]  post_new
);

  // old message, rebuilt in F2
  logic [3:0] stored_magnitude;
  logic [3:0] old_magnitude;
  logic       old_sign;

  assign stored_magnitude = (old_index == message_ahead[11:8]) ? message_ahead[7:4] : message_ahead[3:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      old_magnitude <= fresh ? 4'd0 : stored_magnitude;
      old_sign <= |(old_select & message_ahead[26:12]);
    end
  end

  // Q and its magnitude
  logic signed [7:0] difference;
  logic        [7:0] negated;
  logic              positive_limit;
  logic              negative_limit;
  logic              clipped;
  logic        [3:0] magnitude;

  assign difference = old_sign ? 8'(signed'(post)) + 8'(old_magnitude) : 8'(signed'(post)) - 8'(old_magnitude);
  assign positive_limit = difference > 8'sd63;
  assign negative_limit = difference < -8'sd63;
  assign q_value = positive_limit ? 7'sd63 : negative_limit ? -7'sd63 : difference[6:0];

  // Only the low bits of the negation are needed, because any |Q| of 16 or
  // more is replaced by 15.
  assign negated = -difference;
  assign clipped = difference[7] ? (negated[7:4] != 4'd0) : (difference[6:4] != 3'd0);
  assign magnitude = difference[7] ? negated[3:0] : difference[3:0];

  logic [3:0] m;
  logic       sign;

  always_ff @(posedge clk) begin
    if (advance) begin
      m <= clipped ? 4'd15 : magnitude;
      sign <= difference[7];
    end
  end

  // two-minimum loop
  logic [3:0]  min1;
  logic [3:0]  min2;
  logic [3:0]  index;
  logic [14:0] signs;
  logic        below_min1;
  logic        below_min2;

  assign below_min1 = m < min1;
  assign below_min2 = m < min2;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (start || below_min1) begin
        min1 <= m;
      end
      if (start) begin
        min2 <= 4'd15;
      end else if (below_min1) begin
        min2 <= min1;
      end else if (below_min2) begin
        min2 <= m;
      end
      if (start || below_min1) begin
        index <= m_index;
      end
    end
  end

  // Each sign bit has its own enable shared by the 32 lanes, so it is kept
  // out of the compare path.
  for (genvar k = 0; k < 15; k++) begin : g_sign
    always_ff @(posedge clk) begin
      if (advance && m_select[k]) begin
        signs[k] <= sign;
      end
    end
  end

  assign loop_state = {signs, index, min2, min1};

  // new message, rebuilt the cycle before W1
  logic [3:0] closed_min1;
  logic [3:0] closed_min2;
  logic [3:0] new_magnitude;
  logic       new_sign;

  assign closed_min1 = (closed_ahead[3:0] == 4'd0) ? 4'd0 : closed_ahead[3:0] - 4'd1;
  assign closed_min2 = (closed_ahead[7:4] == 4'd0) ? 4'd0 : closed_ahead[7:4] - 4'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      new_magnitude <= (new_index == closed_ahead[11:8]) ? closed_min2 : closed_min1;
      new_sign <= parity_ahead ^ |(new_select & closed_ahead[26:12]);
    end
  end

  // W1
  logic signed [7:0] sum;

  assign sum = new_sign ? 8'(signed'(q_old)) - 8'(new_magnitude) : 8'(signed'(q_old)) + 8'(new_magnitude);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (sum > 8'sd63) begin
        post_new <= 7'sd63;
      end else if (sum < -8'sd63) begin
        post_new <= -7'sd63;
      end else begin
        post_new <= sum[6:0];
      end
    end
  end

endmodule
