module ldpc_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         llr_valid,
  input  logic         llr_start,
  input  logic [39:0]  llr_data,
  output logic         llr_ready,

  output logic         dout_valid,
  output logic         dout_last,
  output logic [63:0]  dout_data,
  input  logic         dout_ready,
  output logic [10:0]  status_unsat,
  output logic [15:0]  status_seq,
  output logic         status_pass,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan chains are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic                core_rst_sync_n;
  logic                fabric_rst_sync_n;

  // global enable and slot descriptors
  logic                advance_ahead;
  logic                xbar_advance;
  logic [1:0]          processor_advance;
  logic [1:0][3:0]     lane_advance;
  logic [1:0]          slot_valid;
  logic [1:0][4:0]     slot_shift;
  logic [1:0][3:0]     slot_index;
  logic [1:0]          slot_fresh;
  logic [1:0]          acc_seed;
  logic [1:0][2:0]     acc_bank;
  logic [1:0][5:0]     acc_word;
  logic [1:0]          acc_final;
  logic [1:0][2:0]     acc_hd_bank;
  logic                acc_area;
  logic                acc_last;

  // seeds and LLR ring
  logic [1:0][159:0]   seed_data;
  logic [1:0]          seed_pop;
  logic                ring_rd_en;
  logic [7:0]          ring_rd_addr;
  logic [159:0]        ring_rd_data;
  logic                seed_active;
  logic [7:0]          seed_count;
  logic                cw_ready;
  logic                cw_take;
  logic                llr_ram_ce;
  logic                llr_ram_we;
  logic [7:0]          llr_ram_addr;
  logic [159:0]        llr_ram_wd;
  logic [159:0]        llr_ram_rd;
  // only bits 31:0 of the second ring memory are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]        llr_ram_1_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  // layer states and check stores
  logic [1:0]          state_load;
  logic [1:0][2:0]     state_word;
  logic [1:0][127:0]   state_data;
  logic [1:0][863:0]   closed_state;
  logic [1:0]          closed_strobe;
  logic [1:0]          check_ram_ce;
  logic [1:0]          check_ram_we;
  logic [1:0][7:0]     check_ram_addr;
  logic [1:0][127:0]   check_ram_wd;
  logic [1:0][127:0]   check_ram_rd;

  // posteriors
  logic [1:0][223:0]   post_in;
  // the crossbar keeps its own write-back valid in its delay line
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]          wb_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][223:0]   wb_post;
  logic [5:0]          post_ram_ce;
  logic [5:0]          post_ram_we;
  logic [5:0][5:0]     post_ram_addr;
  logic [5:0][255:0]   post_ram_wd;
  logic [5:0][255:0]   post_ram_rd;

  // hard decisions and output
  logic                pk_req;
  logic [2:0]          pk_bank;
  logic [5:0]          pk_word;
  logic                pk_gnt;
  logic                pk_data_valid;
  logic [255:0]        pk_data;
  logic                cw_done;
  logic                cw_done_area;
  logic [1:0]          area_busy;

  // configuration and status
  logic [2:0]          cfg_rotations;
  logic [15:0]         cw_count;
  logic [15:0]         fail_count;
  logic [10:0]         last_unsat;
  logic [15:0]         freeze_count;
  logic [15:0]         bubble_count;
  logic [15:0]         hazard_count;
  logic [15:0]         frame_errors;

  logic                ring_llr_ready;
  logic                packer_dout_valid;

  assign scan_out = '0;

  // The units take the synchronized reset one edge after the synchronizer
  // asserts it, so both handshakes are gated here as well to drop at the
  // second edge after core_rst_n falls.
  assign llr_ready = ring_llr_ready & core_rst_sync_n;
  assign dout_valid = packer_dout_valid & core_rst_sync_n;

  // resets
  ldpc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_sync_n)
  );

  ldpc_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_sync_n)
  );

  // registers
  ldpc_reg_block u_reg_block (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .test_mode     (test_mode),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cfg_rotations (cfg_rotations),
    .cw_count      (cw_count),
    .fail_count    (fail_count),
    .last_unsat    (last_unsat),
    .freeze_count  (freeze_count),
    .bubble_count  (bubble_count),
    .hazard_count  (hazard_count),
    .frame_errors  (frame_errors)
  );

  // LLR ring
  ldpc_ring_writer u_ring_writer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .llr_valid    (llr_valid),
    .llr_start    (llr_start),
    .llr_data     (llr_data),
    .llr_ready    (ring_llr_ready),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .seed_active  (seed_active),
    .seed_count   (seed_count),
    .cw_ready     (cw_ready),
    .cw_take      (cw_take),
    .frame_errors (frame_errors),
    .llr_ram_ce   (llr_ram_ce),
    .llr_ram_we   (llr_ram_we),
    .llr_ram_addr (llr_ram_addr),
    .llr_ram_wd   (llr_ram_wd),
    .llr_ram_rd   (llr_ram_rd)
  );

  ldpc_store_ram u_llr_ram_0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (llr_ram_ce),
    .we        (llr_ram_we),
    .addr      (llr_ram_addr),
    .wd        (llr_ram_wd[127:0]),
    .rd        (llr_ram_rd[127:0])
  );

  ldpc_store_ram u_llr_ram_1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (llr_ram_ce),
    .we        (llr_ram_we),
    .addr      (llr_ram_addr),
    .wd        ({96'd0, llr_ram_wd[159:128]}),
    .rd        (llr_ram_1_rd)
  );

  assign llr_ram_rd[159:128] = llr_ram_1_rd[31:0];

  // scheduler
  ldpc_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .advance_ahead     (advance_ahead),
    .xbar_advance      (xbar_advance),
    .processor_advance (processor_advance),
    .lane_advance      (lane_advance),
    .slot_valid        (slot_valid),
    .slot_shift        (slot_shift),
    .slot_index        (slot_index),
    .slot_fresh        (slot_fresh),
    .acc_seed          (acc_seed),
    .acc_bank          (acc_bank),
    .acc_word          (acc_word),
    .acc_final         (acc_final),
    .acc_hd_bank       (acc_hd_bank),
    .acc_area          (acc_area),
    .acc_last          (acc_last),
    .seed_data         (seed_data),
    .seed_pop          (seed_pop),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_addr      (ring_rd_addr),
    .ring_rd_data      (ring_rd_data),
    .seed_active       (seed_active),
    .seed_count        (seed_count),
    .cw_ready          (cw_ready),
    .cw_take           (cw_take),
    .state_load        (state_load),
    .state_word        (state_word),
    .state_data        (state_data),
    .closed_state      (closed_state),
    .closed_strobe     (closed_strobe),
    .check_ram_ce      (check_ram_ce),
    .check_ram_we      (check_ram_we),
    .check_ram_addr    (check_ram_addr),
    .check_ram_wd      (check_ram_wd),
    .check_ram_rd      (check_ram_rd),
    .area_busy         (area_busy),
    .cfg_rotations     (cfg_rotations),
    .freeze_count      (freeze_count),
    .bubble_count      (bubble_count)
  );

  // processor 0
  ldpc_processor u_proc_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .advance       (processor_advance[0]),
    .lane_advance  (lane_advance[0]),
    .test_mode     (test_mode),
    .slot_valid    (slot_valid[0]),
    .slot_shift    (slot_shift[0]),
    .slot_index    (slot_index[0]),
    .slot_fresh    (slot_fresh[0]),
    .post_in       (post_in[0]),
    .state_load    (state_load[0]),
    .state_word    (state_word[0]),
    .state_data    (state_data[0]),
    .closed_state  (closed_state[0]),
    .closed_strobe (closed_strobe[0]),
    .wb_valid      (wb_valid[0]),
    .wb_post       (wb_post[0])
  );

  // processor 1
  ldpc_processor u_proc_1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .advance       (processor_advance[1]),
    .lane_advance  (lane_advance[1]),
    .test_mode     (test_mode),
    .slot_valid    (slot_valid[1]),
    .slot_shift    (slot_shift[1]),
    .slot_index    (slot_index[1]),
    .slot_fresh    (slot_fresh[1]),
    .post_in       (post_in[1]),
    .state_load    (state_load[1]),
    .state_word    (state_word[1]),
    .state_data    (state_data[1]),
    .closed_state  (closed_state[1]),
    .closed_strobe (closed_strobe[1]),
    .wb_valid      (wb_valid[1]),
    .wb_post       (wb_post[1])
  );

  // crossbar and posterior banks
  ldpc_bank_xbar u_xbar (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .advance       (xbar_advance),
    .advance_ahead (advance_ahead),
    .slot_valid    (slot_valid),
    .acc_seed      (acc_seed),
    .acc_bank      (acc_bank),
    .acc_word      (acc_word),
    .acc_final     (acc_final),
    .acc_hd_bank   (acc_hd_bank),
    .acc_area      (acc_area),
    .acc_last      (acc_last),
    .seed_data     (seed_data),
    .seed_pop      (seed_pop),
    .post_in       (post_in),
    .wb_post       (wb_post),
    .post_ram_ce   (post_ram_ce),
    .post_ram_we   (post_ram_we),
    .post_ram_addr (post_ram_addr),
    .post_ram_wd   (post_ram_wd),
    .post_ram_rd   (post_ram_rd),
    .pk_req        (pk_req),
    .pk_bank       (pk_bank),
    .pk_word       (pk_word),
    .pk_gnt        (pk_gnt),
    .pk_data_valid (pk_data_valid),
    .pk_data       (pk_data),
    .hazard_count  (hazard_count),
    .cw_done       (cw_done),
    .cw_done_area  (cw_done_area)
  );

  ldpc_post_ram u_post_ram_0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[0]),
    .we        (post_ram_we[0]),
    .addr      (post_ram_addr[0]),
    .wd        (post_ram_wd[0]),
    .rd        (post_ram_rd[0])
  );

  ldpc_post_ram u_post_ram_1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[1]),
    .we        (post_ram_we[1]),
    .addr      (post_ram_addr[1]),
    .wd        (post_ram_wd[1]),
    .rd        (post_ram_rd[1])
  );

  ldpc_post_ram u_post_ram_2 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[2]),
    .we        (post_ram_we[2]),
    .addr      (post_ram_addr[2]),
    .wd        (post_ram_wd[2]),
    .rd        (post_ram_rd[2])
  );

  ldpc_post_ram u_post_ram_3 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[3]),
    .we        (post_ram_we[3]),
    .addr      (post_ram_addr[3]),
    .wd        (post_ram_wd[3]),
    .rd        (post_ram_rd[3])
  );

  ldpc_post_ram u_post_ram_4 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[4]),
    .we        (post_ram_we[4]),
    .addr      (post_ram_addr[4]),
    .wd        (post_ram_wd[4]),
    .rd        (post_ram_rd[4])
  );

  ldpc_post_ram u_post_ram_5 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (post_ram_ce[5]),
    .we        (post_ram_we[5]),
    .addr      (post_ram_addr[5]),
    .wd        (post_ram_wd[5]),
    .rd        (post_ram_rd[5])
  );

  // check stores
  ldpc_store_ram u_check_ram_0 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (check_ram_ce[0]),
    .we        (check_ram_we[0]),
    .addr      (check_ram_addr[0]),
    .wd        (check_ram_wd[0]),
    .rd        (check_ram_rd[0])
  );

  ldpc_store_ram u_check_ram_1 (
    .clk       (core_clk),
    .test_mode (test_mode),
    .ce        (check_ram_ce[1]),
    .we        (check_ram_we[1]),
    .addr      (check_ram_addr[1]),
    .wd        (check_ram_wd[1]),
    .rd        (check_ram_rd[1])
  );

  // output
  ldpc_packer u_packer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .cw_done       (cw_done),
    .cw_done_area  (cw_done_area),
    .area_busy     (area_busy),
    .pk_req        (pk_req),
    .pk_bank       (pk_bank),
    .pk_word       (pk_word),
    .pk_gnt        (pk_gnt),
    .pk_data_valid (pk_data_valid),
    .pk_data       (pk_data),
    .dout_valid    (packer_dout_valid),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .dout_ready    (dout_ready),
    .status_unsat  (status_unsat),
    .status_seq    (status_seq),
    .status_pass   (status_pass),
    .cw_count      (cw_count),
    .fail_count    (fail_count),
    .last_unsat    (last_unsat)
  );

endmodule
