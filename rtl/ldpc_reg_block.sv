module ldpc_reg_block (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [2:0]  cfg_rotations,

  input  logic [15:0] cw_count,
  input  logic [15:0] fail_count,
  input  logic [10:0] last_unsat,
  input  logic [15:0] freeze_count,
  input  logic [15:0] bubble_count,
  input  logic [15:0] hazard_count,
  input  logic [15:0] frame_errors
);

  localparam int STATUS_WIDTH = 6 * 16 + 11;

  // burst and protection attributes do not change how a register responds,
  // and the block has no SRAM or clock gate to hold off in shift
  logic unused;
  assign unused = ^{ahb_hburst, ahb_hprot, test_mode};

  logic [2:0]              rotations;
  logic                    config_req;
  logic                    config_ack;
  logic [2:0]              config_hold;
  logic [STATUS_WIDTH-1:0] status_core;
  logic                    status_req;
  logic                    status_ack;
  logic [STATUS_WIDTH-1:0] status_hold;
  logic [STATUS_WIDTH-1:0] status_fabric;

  ldpc_ahb_slave u_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .rotations     (rotations),
    .cw_count      (status_fabric[15:0]),
    .fail_count    (status_fabric[31:16]),
    .last_unsat    (status_fabric[42:32]),
    .freeze_count  (status_fabric[58:43]),
    .bubble_count  (status_fabric[74:59]),
    .hazard_count  (status_fabric[90:75]),
    .frame_errors  (status_fabric[106:91])
  );

  // configuration to the core
  // The settle time of each sender must exceed three cycles of the far clock
  // plus its own synchronizer: 8 x 2.5 ns against 3 x 0.95 + 2 x 2.5 ns here,
  // and 16 x 0.95 ns against 3 x 2.5 + 2 x 0.95 ns for the status.
  ldpc_handshake_tx #(
    .WIDTH         (3),
    .SETTLE_CYCLES (8)
  ) u_config_tx (
    .clk     (fabric_clk),
    .rst_n   (fabric_rst_n),
    .data_in (rotations),
    .ack     (config_ack),
    .req     (config_req),
    .hold    (config_hold)
  );

  ldpc_handshake_rx #(
    .WIDTH       (3),
    .RESET_VALUE (3'd5)
  ) u_config_rx (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .req   (config_req),
    .hold  (config_hold),
    .ack   (config_ack),
    .data  (cfg_rotations)
  );

  // status snapshot to the fabric
  assign status_core = {frame_errors, hazard_count, bubble_count, freeze_count, last_unsat, fail_count, cw_count};

  ldpc_handshake_tx #(
    .WIDTH         (STATUS_WIDTH),
    .SETTLE_CYCLES (16)
  ) u_status_tx (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in (status_core),
    .ack     (status_ack),
    .req     (status_req),
    .hold    (status_hold)
  );

  ldpc_handshake_rx #(
    .WIDTH       (STATUS_WIDTH),
    .RESET_VALUE ('0)
  ) u_status_rx (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .req   (status_req),
    .hold  (status_hold),
    .ack   (status_ack),
    .data  (status_fabric)
  );

endmodule
