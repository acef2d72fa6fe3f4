module ldpc_crossing_probe (
  input logic [2:0]  cfg_rotations,
  input logic [15:0] frame_errors
);

  always @(cfg_rotations)
    ldpc_slice_tb.note_core_rotations(cfg_rotations);

  always @(frame_errors)
    ldpc_slice_tb.note_frame_errors(frame_errors);

endmodule

bind ldpc_slice ldpc_crossing_probe u_crossing_probe (
  .cfg_rotations (cfg_rotations),
  .frame_errors  (frame_errors)
);
