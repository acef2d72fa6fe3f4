module ldpc_ring_writer
  import ldpc_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         llr_valid,
  input  logic         llr_start,
  input  logic [39:0]  llr_data,
  output logic         llr_ready,
  input  logic         ring_rd_en,
  input  logic [7:0]   ring_rd_addr,
  output logic [159:0] ring_rd_data,
  input  logic         seed_active,
  input  logic [7:0]   seed_count,
  output logic         cw_ready,
  input  logic         cw_take,
  output logic [15:0]  frame_errors,
  output logic         llr_ram_ce,
  output logic         llr_ram_we,
  output logic [7:0]   llr_ram_addr,
  output logic [159:0] llr_ram_wd,
  input  logic [159:0] llr_ram_rd
);

  logic          accept;
  logic          in_frame;
  logic          frame_last;
  logic          take_beat;
  logic          frame_error;
  logic          restart;
  logic [1:0]    port_sub_q;
  logic [7:0]    port_index_q;
  logic [3:0]    port_vn_q;
  logic [4:0]    port_position_q;
  logic          block_q;
  logic          block_d;

  logic          in_valid_q;
  logic          in_restart_q;
  logic [1:0]    in_sub_q;
  logic [7:0]    in_index_q;
  logic [4:0]    in_position_q;
  logic [39:0]   in_data_q;
  logic [39:0]   clamped;

  logic [2:0][39:0] asm_q;
  logic [1:0]    asm_count_q;
  logic          pending_valid_q;
  logic [7:0]    pending_index_q;
  logic [7:0]    pending_need_q;
  logic [159:0]  pending_data_q;
  logic [7:0]    written_q;
  logic          last_write_q;

  logic          released;
  logic          write_now;
  logic          move;
  logic          complete;
  logic          in_valid_d;
  logic [1:0]    asm_count_d;
  logic          pending_valid_d;
  logic [3:0]    held_d;

  // framing at the port
  assign accept = llr_valid && llr_ready;
  assign in_frame = port_sub_q != 2'd0 || port_index_q != 8'd0;
  assign frame_last = port_sub_q == 2'd3 && port_index_q == 8'd239;
  assign take_beat = accept && (llr_start || in_frame);
  assign restart = accept && llr_start && in_frame;
  assign frame_error = accept && (llr_start == in_frame);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_sub_q <= '0;
      port_index_q <= '0;
      port_vn_q <= '0;
      port_position_q <= '0;
    end else if (take_beat) begin
      if (llr_start) begin
        port_sub_q <= 2'd1;
        port_index_q <= '0;
        port_vn_q <= '0;
        port_position_q <= '0;
      end else if (frame_last) begin
        port_sub_q <= '0;
        port_index_q <= '0;
        port_vn_q <= '0;
        port_position_q <= '0;
      end else begin
        port_sub_q <= port_sub_q + 2'd1;
        if (port_sub_q == 2'd3) begin
          port_index_q <= port_index_q + 8'd1;
          if (port_vn_q == 4'd9) begin
            port_vn_q <= '0;
            port_position_q <= port_position_q + 5'd1;
          end else begin
            port_vn_q <= port_vn_q + 4'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (frame_error && frame_errors != 16'hffff) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (take_beat) begin
      in_restart_q <= restart;
      in_sub_q <= llr_start ? 2'd0 : port_sub_q;
      in_index_q <= llr_start ? 8'd0 : port_index_q;
      in_position_q <= llr_start ? 5'd0 : port_position_q;
      in_data_q <= llr_data;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clamped[5 * k +: 5] = in_data_q[5 * k +: 5];
      if (in_data_q[5 * k +: 5] == 5'b10000) begin
        clamped[5 * k +: 5] = 5'b10001;
      end
    end
  end

  // circulant assembly
  assign released = !seed_active || seed_count > pending_need_q;
  assign write_now = pending_valid_q && released && !ring_rd_en && !(in_valid_q && in_restart_q);
  assign complete = in_sub_q == 2'd3;
  assign move = in_valid_q && (in_restart_q || !complete || !pending_valid_q || write_now);

  always_comb begin
    in_valid_d = take_beat || (in_valid_q && !move);
    asm_count_d = asm_count_q;
    pending_valid_d = pending_valid_q && !write_now;
    if (move && in_restart_q) begin
      asm_count_d = 2'd1;
      pending_valid_d = 1'b0;
    end else if (move && complete) begin
      asm_count_d = 2'd0;
      pending_valid_d = 1'b1;
    end else if (move) begin
      asm_count_d = asm_count_q + 2'd1;
    end
    held_d = {pending_valid_d, 2'b00} + {2'b00, asm_count_d} + {3'b000, in_valid_d};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_count_q <= '0;
      pending_valid_q <= 1'b0;
    end else begin
      asm_count_q <= asm_count_d;
      pending_valid_q <= pending_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      for (int q = 0; q < 3; q++) begin
        if (in_sub_q == 2'(q)) begin
          asm_q[q] <= clamped;
        end
      end
    end
    if (move && complete && !in_restart_q) begin
      pending_data_q <= {clamped, asm_q};
      pending_index_q <= in_index_q;
      pending_need_q <= 8'(LAST_NEED[in_position_q]);
    end
  end

  // codeword hand-over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_q <= '0;
      last_write_q <= 1'b0;
      cw_ready <= 1'b0;
    end else begin
      last_write_q <= write_now && written_q == 8'd239;
      if (cw_take || (move && in_restart_q)) begin
        written_q <= '0;
      end else if (write_now) begin
        written_q <= written_q + 8'd1;
      end
      if (cw_take) begin
        cw_ready <= 1'b0;
      end else if (last_write_q) begin
        cw_ready <= 1'b1;
      end
    end
  end

  // no beat of the next codeword enters before the decoder takes this one
  always_comb begin
    block_d = block_q;
    if (cw_take) begin
      block_d = 1'b0;
    end else if (take_beat && !llr_start && frame_last) begin
      block_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_q <= 1'b0;
      llr_ready <= 1'b0;
    end else begin
      block_q <= block_d;
      llr_ready <= !block_d && held_d <= 4'd7;
    end
  end

  // ring memory pins, seed reads first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      llr_ram_ce <= 1'b0;
      llr_ram_we <= 1'b0;
    end else begin
      llr_ram_ce <= ring_rd_en || write_now;
      llr_ram_we <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_rd_en) begin
      llr_ram_addr <= ring_rd_addr;
    end else if (write_now) begin
      llr_ram_addr <= pending_index_q;
    end
    if (write_now) begin
      llr_ram_wd <= pending_data_q;
    end
  end

  assign ring_rd_data = llr_ram_rd;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid_q && !move && take_beat));
    end
  end

endmodule
