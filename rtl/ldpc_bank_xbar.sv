module ldpc_bank_xbar
  import ldpc_tables_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                advance,
  input  logic                advance_ahead,
  input  logic [1:0]          slot_valid,
  input  logic [1:0]          acc_seed,
  input  logic [1:0][2:0]     acc_bank,
  input  logic [1:0][5:0]     acc_word,
  input  logic [1:0]          acc_final,
  input  logic [1:0][2:0]     acc_hd_bank,
  input  logic                acc_area,
  input  logic                acc_last,
  input  logic [1:0][159:0]   seed_data,
  output logic [1:0]          seed_pop,
  output logic [1:0][223:0]   post_in,
  input  logic [1:0][223:0]   wb_post,
  output logic [5:0]          post_ram_ce,
  output logic [5:0]          post_ram_we,
  output logic [5:0][5:0]     post_ram_addr,
  output logic [5:0][255:0]   post_ram_wd,
  input  logic [5:0][255:0]   post_ram_rd,
  input  logic                pk_req,
  input  logic [2:0]          pk_bank,
  input  logic [5:0]          pk_word,
  output logic                pk_gnt,
  output logic                pk_data_valid,
  output logic [255:0]        pk_data,
  output logic [15:0]         hazard_count,
  output logic                cw_done,
  output logic                cw_done_area
);

  logic [1:0]         read_valid;
  logic [1:0]         read_seed;
  logic [1:0][5:0]    read_select;
  logic [1:0]         back_valid;
  logic [1:0][2:0]    back_bank;
  logic [1:0][5:0]    back_word;
  logic [1:0]         back_final;
  logic [1:0][2:0]    back_hd_bank;
  logic               back_area;
  logic               back_last;
  logic [1:0]         hd_write;
  logic [1:0][255:0]  hd_data;
  logic [1:0][5:0]    hd_addr;
  logic [5:0][2:0]    hd_count_q;
  logic               hd_area_q;
  logic               area_change;
  logic [1:0][5:0]    read_use;
  logic [1:0][5:0]    back_use;
  logic [1:0][5:0]    hd_use;
  logic [5:0]         pk_use;
  logic [5:0]         decoder_use;
  logic [5:0]         clash;
  logic [5:0]         ce_q;
  logic [5:0]         we_q;
  logic [1:0][223:0]  bank_data;
  logic [5:0][255:0]  pk_masked;
  logic               pk_gnt_q;
  logic [5:0]         pk_select_q1;
  logic [5:0]         pk_select_q2;
  logic               last_pending_q;

  ldpc_xbar_pending u_pending (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .slot_valid   (slot_valid),
    .acc_seed     (acc_seed),
    .acc_bank     (acc_bank),
    .acc_word     (acc_word),
    .acc_final    (acc_final),
    .acc_hd_bank  (acc_hd_bank),
    .acc_area     (acc_area),
    .acc_last     (acc_last),
    .read_valid   (read_valid),
    .read_seed    (read_seed),
    .read_select  (read_select),
    .back_valid   (back_valid),
    .back_bank    (back_bank),
    .back_word    (back_word),
    .back_final   (back_final),
    .back_hd_bank (back_hd_bank),
    .back_area    (back_area),
    .back_last    (back_last),
    .hazard_count (hazard_count)
  );

  // hard-decision staging
  for (genvar i = 0; i < 2; i++) begin : g_stage
    logic [31:0] signs;

    for (genvar z = 0; z < 32; z++) begin : g_sign
      assign signs[z] = wb_post[i][7 * z + 6];
    end

    ldpc_xbar_hd_stage u_stage (
      .clk         (clk),
      .rst_n       (rst_n),
      .advance     (advance),
      .final_valid (back_valid[i] & back_final[i]),
      .signs       (signs),
      .word_write  (hd_write[i]),
      .word_data   (hd_data[i])
    );

    assign hd_addr[i] = 6'(HD_BASE + (back_area ? HD_AREA_WORDS : 0))
                        + (area_change ? 6'd0 : {3'b000, hd_count_q[back_hd_bank[i]]});
  end

  // hard-decision word counts restart when the area changes
  assign area_change = (|back_valid) && back_area != hd_area_q;

  for (genvar b = 0; b < 6; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hd_count_q[b] <= '0;
      end else if (advance) begin
        if (hd_use[0][b] || hd_use[1][b]) begin
          hd_count_q[b] <= area_change ? 3'd1 : hd_count_q[b] + 3'd1;
        end else if (area_change) begin
          hd_count_q[b] <= 3'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_area_q <= 1'b0;
    end else if (advance && (|back_valid)) begin
      hd_area_q <= back_area;
    end
  end

  // bank use in the next cycle
  for (genvar b = 0; b < 6; b++) begin : g_use
    for (genvar i = 0; i < 2; i++) begin : g_proc
      assign read_use[i][b] = slot_valid[i] && !acc_seed[i] && acc_bank[i] == 3'(b);
      assign back_use[i][b] = back_valid[i] && back_bank[i] == 3'(b);
      assign hd_use[i][b] = hd_write[i] && back_hd_bank[i] == 3'(b);
    end
    assign pk_use[b] = pk_gnt && pk_bank == 3'(b);
  end

  assign decoder_use = read_use[0] | read_use[1] | back_use[0] | back_use[1] | hd_use[0] | hd_use[1];

  // packer grant
  assign pk_gnt = pk_req && advance && advance_ahead && !decoder_use[pk_bank];

  // bank pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else if (advance) begin
      ce_q <= decoder_use | pk_use;
      we_q <= back_use[0] | back_use[1] | hd_use[0] | hd_use[1];
    end
  end

  for (genvar b = 0; b < 6; b++) begin : g_pins
    always_ff @(posedge clk) begin
      if (advance) begin
        if (read_use[0][b]) begin
          post_ram_addr[b] <= acc_word[0];
        end else if (read_use[1][b]) begin
          post_ram_addr[b] <= acc_word[1];
        end else if (back_use[0][b]) begin
          post_ram_addr[b] <= back_word[0];
        end else if (back_use[1][b]) begin
          post_ram_addr[b] <= back_word[1];
        end else if (hd_use[0][b]) begin
          post_ram_addr[b] <= hd_addr[0];
        end else if (hd_use[1][b]) begin
          post_ram_addr[b] <= hd_addr[1];
        end else if (pk_use[b]) begin
          post_ram_addr[b] <= pk_word;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        if (back_use[0][b]) begin
          post_ram_wd[b] <= {32'd0, wb_post[0]};
        end else if (back_use[1][b]) begin
          post_ram_wd[b] <= {32'd0, wb_post[1]};
        end else if (hd_use[0][b]) begin
          post_ram_wd[b] <= hd_data[0];
        end else if (hd_use[1][b]) begin
          post_ram_wd[b] <= hd_data[1];
        end
      end
    end

    // check on the schedule
    assign clash[b] = (3'(read_use[0][b]) + 3'(read_use[1][b]) + 3'(back_use[0][b]) + 3'(back_use[1][b])
                       + 3'(hd_use[0][b]) + 3'(hd_use[1][b])) > 3'd1;
  end

  // a frozen bank must keep its read data, so every access waits for advance
  assign post_ram_ce = ce_q & {6{advance}};
  assign post_ram_we = we_q;

  // read stage
  for (genvar i = 0; i < 2; i++) begin : g_read
    logic [5:0][223:0] masked;
    logic [223:0]      seed_wide;

    for (genvar b = 0; b < 6; b++) begin : g_bank
      assign masked[b] = {224{read_select[i][b]}} & post_ram_rd[b][223:0];
    end

    for (genvar z = 0; z < 32; z++) begin : g_lane
      assign seed_wide[7 * z +: 7] = {{2{seed_data[i][5 * z + 4]}}, seed_data[i][5 * z +: 5]};
    end

    assign bank_data[i] = masked[0] | masked[1] | masked[2] | masked[3] | masked[4] | masked[5];

    always_ff @(posedge clk) begin
      if (advance && read_valid[i]) begin
        post_in[i] <= read_seed[i] ? seed_wide : bank_data[i];
      end
    end
  end

  assign seed_pop = {2{advance}} & read_valid & read_seed;

  // packer read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_gnt_q <= 1'b0;
      pk_data_valid <= 1'b0;
    end else begin
      pk_gnt_q <= pk_gnt;
      pk_data_valid <= pk_gnt_q;
    end
  end

  always_ff @(posedge clk) begin
    pk_select_q1 <= pk_use;
    pk_select_q2 <= pk_select_q1;
  end

  for (genvar b = 0; b < 6; b++) begin : g_packer
    assign pk_masked[b] = {256{pk_select_q2[b]}} & post_ram_rd[b];
  end

  assign pk_data = pk_masked[0] | pk_masked[1] | pk_masked[2] | pk_masked[3] | pk_masked[4] | pk_masked[5];

  // codeword done after the last write has reached its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pending_q <= 1'b0;
      cw_done <= 1'b0;
      cw_done_area <= 1'b0;
    end else begin
      if (advance) begin
        last_pending_q <= back_last;
      end
      if (advance && back_last) begin
        cw_done_area <= back_area;
      end
      cw_done <= last_pending_q && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && advance) begin
      assert ((hd_use[0] & (read_use[0] | read_use[1] | back_use[0] | back_use[1] | hd_use[1])) == '0);
      assert ((hd_use[1] & (read_use[0] | read_use[1] | back_use[0] | back_use[1])) == '0);
      assert (clash == '0);
    end
  end

endmodule
