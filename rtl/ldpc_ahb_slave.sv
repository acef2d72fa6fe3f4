module ldpc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic [2:0]  rotations,

  input  logic [15:0] cw_count,
  input  logic [15:0] fail_count,
  input  logic [10:0] last_unsat,
  input  logic [15:0] freeze_count,
  input  logic [15:0] bubble_count,
  input  logic [15:0] hazard_count,
  input  logic [15:0] frame_errors
);

  // word offsets
  localparam logic [9:0] ID_WORD            = 10'h000;
  localparam logic [9:0] CTRL_WORD          = 10'h001;
  localparam logic [9:0] CW_COUNT_WORD      = 10'h002;
  localparam logic [9:0] FAIL_COUNT_WORD    = 10'h003;
  localparam logic [9:0] LAST_UNSAT_WORD    = 10'h004;
  localparam logic [9:0] FREEZE_CYCLES_WORD = 10'h005;
  localparam logic [9:0] BUBBLE_STEPS_WORD  = 10'h006;
  localparam logic [9:0] HAZARDS_WORD       = 10'h007;
  localparam logic [9:0] FRAME_ERRORS_WORD  = 10'h008;

  localparam logic [31:0] ID_VALUE          = 32'h4C44_5043;
  localparam logic [2:0]  ROTATIONS_DEFAULT = 3'd5;

  logic [9:0]  word;
  logic        accept;
  logic        read_accept;
  logic        ctrl_write_accept;
  logic        ctrl_write_pending;
  logic        ctrl_write;
  logic        rotations_legal;
  logic [2:0]  rotations_next;
  logic [31:0] read_value;

  // Only word accesses write, and the address of a word access is aligned, so
  // the byte lanes and the sequential flag of HTRANS are not decoded.
  logic unused;
  assign unused = ^{ahb_haddr[1:0], ahb_htrans[0], ahb_hwdata[31:3]};

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // address phase
  assign word              = ahb_haddr[11:2];
  assign accept            = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign read_accept       = accept & ~ahb_hwrite;
  assign ctrl_write_accept = accept & ahb_hwrite & (ahb_hsize == 3'd2) & (word == CTRL_WORD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_write_pending <= 1'b0;
    end else if (ahb_hready) begin
      ctrl_write_pending <= ctrl_write_accept;
    end
  end

  // data phase write
  assign ctrl_write      = ctrl_write_pending & ahb_hready;
  assign rotations_legal = (ahb_hwdata[2:0] >= 3'd3) & (ahb_hwdata[2:0] <= 3'd6);
  assign rotations_next  = (ctrl_write & rotations_legal) ? ahb_hwdata[2:0] : rotations;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotations <= ROTATIONS_DEFAULT;
    end else begin
      rotations <= rotations_next;
    end
  end

  // Read data is selected in the address phase and registered, so that
  // HRDATA leaves a flop. CTRL reads the value after a write that completes
  // in the same cycle, which keeps a read right behind a write coherent.
  always_comb begin
    case (word)
      ID_WORD:            read_value = ID_VALUE;
      CTRL_WORD:          read_value = {29'd0, rotations_next};
      CW_COUNT_WORD:      read_value = {16'd0, cw_count};
      FAIL_COUNT_WORD:    read_value = {16'd0, fail_count};
      LAST_UNSAT_WORD:    read_value = {21'd0, last_unsat};
      FREEZE_CYCLES_WORD: read_value = {16'd0, freeze_count};
      BUBBLE_STEPS_WORD:  read_value = {16'd0, bubble_count};
      HAZARDS_WORD:       read_value = {16'd0, hazard_count};
      FRAME_ERRORS_WORD:  read_value = {16'd0, frame_errors};
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (ahb_hready) begin
      ahb_hrdata <= read_accept ? read_value : 32'd0;
    end
  end

endmodule
