module ldpc_xbar_hd_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         final_valid,
  input  logic [31:0]  signs,
  output logic         word_write,
  output logic [255:0] word_data
);

  logic [2:0]      count_q;
  logic [6:0][31:0] stage_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (advance && final_valid) begin
      count_q <= count_q + 3'd1;
    end
  end

  for (genvar j = 0; j < 7; j++) begin : g_vector
    always_ff @(posedge clk) begin
      if (advance && final_valid && count_q == 3'(j)) begin
        stage_q[j] <= signs;
      end
    end
  end

  // the eighth vector goes straight to the bank with the seven staged ones
  assign word_write = final_valid && count_q == 3'd7;
  assign word_data = {signs, stage_q};

endmodule
