module ldpc_store_ram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wd,
  output logic [127:0] rd
);

  // enable held off in shift so that scan data never reaches the array
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
