module ldpc_rotator #(
  parameter bit REVERSE = 1'b0
) (
  input  logic         clk,
  input  logic         advance,
  input  logic [4:0]   shift,
  input  logic [223:0] data_in,
  output logic [223:0] data_out
);

  // lane j of the output takes lane j + amount (forward) or j - amount (reverse)
  function automatic logic [223:0] rotate(input logic [223:0] data, input logic [4:0] amount);
    logic [223:0] result;
    logic [4:0]   source;
    for (int lane = 0; lane < 32; lane++) begin
      source = REVERSE ? 5'(lane) - amount : 5'(lane) + amount;
      result[7*lane +: 7] = data[7*source +: 7];
    end
    return result;
  endfunction

  logic [223:0] coarse;
  logic [1:0]   fine_shift;

  // first stage, multiples of four lanes
  always_ff @(posedge clk) begin
    if (advance) begin
      coarse <= rotate(data_in, {shift[4:2], 2'b00});
      fine_shift <= shift[1:0];
    end
  end

  // second stage, remaining lanes
  always_ff @(posedge clk) begin
    if (advance) begin
      data_out <= rotate(coarse, {3'b000, fine_shift});
    end
  end

endmodule
