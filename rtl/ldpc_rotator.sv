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
  // The lanes are selected as words. A bit select at 7 * (24 + amount) is turned
  // into x by Yosys 0.69 (wreduce, then peepopt), which drops lanes 24 to 27.
  function automatic logic [223:0] rotate(input logic [223:0] data, input logic [4:0] amount);
    logic [6:0]   lanes [32];
    logic [223:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      lanes[lane] = data[7*lane +: 7];
    end
    for (int lane = 0; lane < 32; lane++) begin
      result[7*lane +: 7] = lanes[REVERSE ? 5'(lane) - amount : 5'(lane) + amount];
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
