module ldpc_packer_syndrome (
  input  logic           clk,
  input  logic           update,
  input  logic [31:0]    vector,
  input  logic [2:0][4:0] shift,
  input  logic [2:0][5:0] row,
  input  logic           drain,
  output logic [31:0]    head
);

  localparam int ROWS = 48;

  logic [ROWS-1:0][31:0] syndrome_q;
  logic [2:0][31:0]      rotated;

  // check lane z takes vector lane (z + shift) mod 32
  for (genvar k = 0; k < 3; k++) begin : g_edge
    assign rotated[k] = 32'({vector, vector} >> shift[k]);
  end

  // the three edges of a vector always reach three different rows
  for (genvar q = 0; q < ROWS; q++) begin : g_row
    logic [2:0]  target;
    logic [31:0] change;

    for (genvar k = 0; k < 3; k++) begin : g_edge
      assign target[k] = update && row[k] == 6'(q);
    end

    assign change = ({32{target[0]}} & rotated[0]) | ({32{target[1]}} & rotated[1]) | ({32{target[2]}} & rotated[2]);

    // drain shifts the rows towards the head and fills with zeros
    always_ff @(posedge clk) begin
      if (drain) begin
        syndrome_q[q] <= (q == ROWS - 1) ? 32'd0 : syndrome_q[(q + 1) % ROWS];
      end else begin
        syndrome_q[q] <= syndrome_q[q] ^ change;
      end
    end
  end

  assign head = syndrome_q[0];

endmodule
