module ldpc_handshake_rx #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] hold,
  output logic             ack,
  output logic [WIDTH-1:0] data
);

  logic       req_synced;
  logic [1:0] sampled;
  logic       armed;
  logic       capture;

  ldpc_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_synced)
  );

  // acknowledge level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else begin
      ack <= req_synced;
    end
  end

  // A request already up when this side leaves reset carries a hold loaded
  // before the reset: acknowledge it without capture. Capture is armed once
  // the synchronizer holds real samples and shows the request low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '0;
      armed   <= 1'b0;
    end else begin
      sampled <= {sampled[0], 1'b1};
      if (sampled[1] && !req_synced) begin
        armed <= 1'b1;
      end
    end
  end

  // received copy, taken on the rise of the request
  assign capture = armed & req_synced & ~ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data <= RESET_VALUE;
    end else if (capture) begin
      data <= hold;
    end
  end

endmodule
