module ldpc_handshake_tx #(
  parameter int WIDTH         = 1,
  parameter int SETTLE_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  input  logic             ack,
  output logic             req,
  output logic [WIDTH-1:0] hold
);

  localparam int COUNT_WIDTH = $clog2(SETTLE_CYCLES + 1);

  logic                   ack_synced;
  logic                   settled;
  logic [COUNT_WIDTH-1:0] quiet_count;
  logic                   load;

  ldpc_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_synced)
  );

  // After a reset of this side the far side can still be capturing the hold
  // register for the request that the reset removed, and can still raise ack
  // for it. The hold register therefore stays frozen, and the first request
  // waits, until ack has been low for SETTLE_CYCLES cycles in a row.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_count <= '0;
      settled     <= 1'b0;
    end else if (!settled) begin
      if (ack_synced) begin
        quiet_count <= '0;
      end else if (quiet_count == COUNT_WIDTH'(SETTLE_CYCLES)) begin
        settled <= 1'b1;
      end else begin
        quiet_count <= quiet_count + 1'b1;
      end
    end
  end

  assign load = settled & ~req & ~ack_synced;

  // request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (req) begin
      req <= ~ack_synced;
    end else begin
      req <= load;
    end
  end

  // holding register, no reset
  always_ff @(posedge clk) begin
    if (load) begin
      hold <= data_in;
    end
  end

endmodule
