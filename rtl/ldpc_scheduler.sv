module ldpc_scheduler
  import ldpc_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  advance_ahead,
  output logic                  xbar_advance,
  output logic [1:0]            processor_advance,
  output logic [1:0][3:0]       lane_advance,
  output logic [1:0]            slot_valid,
  output logic [1:0][4:0]       slot_shift,
  output logic [1:0][3:0]       slot_index,
  output logic [1:0]            slot_fresh,
  output logic [1:0]            acc_seed,
  output logic [1:0][2:0]       acc_bank,
  output logic [1:0][5:0]       acc_word,
  output logic [1:0]            acc_final,
  output logic [1:0][2:0]       acc_hd_bank,
  output logic                  acc_area,
  output logic                  acc_last,
  output logic [1:0][159:0]     seed_data,
  input  logic [1:0]            seed_pop,
  output logic                  ring_rd_en,
  output logic [7:0]            ring_rd_addr,
  input  logic [159:0]          ring_rd_data,
  output logic                  seed_active,
  output logic [7:0]            seed_count,
  input  logic                  cw_ready,
  output logic                  cw_take,
  output logic [1:0]            state_load,
  output logic [1:0][2:0]       state_word,
  output logic [1:0][127:0]     state_data,
  input  logic [1:0][863:0]     closed_state,
  input  logic [1:0]            closed_strobe,
  output logic [1:0]            check_ram_ce,
  output logic [1:0]            check_ram_we,
  output logic [1:0][7:0]       check_ram_addr,
  output logic [1:0][127:0]     check_ram_wd,
  input  logic [1:0][127:0]     check_ram_rd,
  input  logic [1:0]            area_busy,
  input  logic [2:0]            cfg_rotations,
  output logic [15:0]           freeze_count,
  output logic [15:0]           bubble_count
);

  localparam int DECIDE_SLOT = 18;

  // global enable, driven to the other units through its copies below
  logic advance;

  // constant tables from the package
  function automatic logic [11:0][29:0] touch_rows(input logic final_rows);
    logic [11:0][29:0] rows;
    for (int step = 0; step < STEPS; step++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (final_rows) begin
          rows[step][slot] = final_touch(4'(step), 5'(slot));
        end else begin
          rows[step][slot] = first_touch(4'(step), 5'(slot));
        end
      end
    end
    return rows;
  endfunction

  // residue of the bank pair left idle when slot s writes back and the slot
  // 26 later reads, for check position 0; add the step position mod 3
  function automatic logic [31:0][1:0] idle_residue_table();
    logic [31:0][1:0] residues;
    int write_residue;
    int read_residue;
    residues = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      write_residue = (3 - int'(SLOT_OFFSET[slot])) % 3;
      read_residue = (3 + ((slot >= 4) ? 1 : 0) - int'(SLOT_OFFSET[(slot + 26) % SLOTS])) % 3;
      residues[slot] = 2'((6 - write_residue - read_residue) % 3);
    end
    return residues;
  endfunction

  function automatic logic [31:0][2:0] bank_table();
    logic [31:0][2:0] banks;
    banks = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      banks[p] = 3'(p % 3 + 3 * (p / 12));
    end
    return banks;
  endfunction

  function automatic logic [31:0][5:0] word_base_table();
    logic [31:0][5:0] words;
    words = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      words[p] = 6'(10 * ((p % 12) / 3));
    end
    return words;
  endfunction

  function automatic logic [31:0][1:0] residue_table();
    logic [31:0][1:0] residues;
    residues = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      residues[p] = 2'(p % 3);
    end
    return residues;
  endfunction

  // the shift is a product in the package, so it is unrolled into a table
  // to keep the multiply out of the issue stage
  function automatic logic [31:0][31:0][4:0] shift_table();
    logic [31:0][31:0][4:0] shifts;
    shifts = '0;
    for (int p = 0; p < POSITIONS; p++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        shifts[p][slot] = shift_of(5'(p), 5'(slot));
      end
    end
    return shifts;
  endfunction

  localparam logic [11:0][29:0] FIRST_ROWS = touch_rows(1'b0);
  localparam logic [11:0][29:0] FINAL_ROWS = touch_rows(1'b1);
  localparam logic [31:0][1:0] IDLE_RESIDUE = idle_residue_table();
  localparam logic [31:0][2:0] BANK_OF = bank_table();
  localparam logic [31:0][5:0] WORD_BASE = word_base_table();
  localparam logic [31:0][1:0] RESIDUE_OF = residue_table();
  localparam logic [31:0][31:0][4:0] SHIFT_OF = shift_table();

  // step counter, two slots ahead of the issue stage
  logic       m_valid;
  logic [4:0] m_slot;
  logic [6:0] m_step;
  logic [4:0] m_position;
  logic       m_rotations_odd;
  logic       m_area;
  logic       m_first_rotation;
  logic       m_last_rotation;
  logic       m_last_step;

  // decision for the following step
  logic       n_valid;
  logic [6:0] n_step;
  logic [4:0] n_position;
  logic [2:0] n_rotations;
  logic       n_area;
  logic       n_first_rotation;
  logic       n_last_rotation;
  logic       n_last_step;
  logic       pending_continue;
  logic [6:0] pending_step;
  logic [4:0] pending_position;

  logic       decide;
  logic       decide_next;
  logic       candidate_continue;
  logic [6:0] candidate_step;
  logic [4:0] candidate_position;
  logic       area_wait;
  logic       take;
  logic       issue_real;
  logic [2:0] decided_rotations;
  logic [6:0] decided_step;
  logic [6:0] last_rotation_start;
  logic [6:0] decided_last_rotation_start;
  logic [6:0] decided_last_step;

  // generate stage
  logic [3:0]  m_rotation_step;
  logic [1:0]  m_offset;
  logic [4:0]  m_base_position;
  logic [1:0][4:0] m_read_position;
  logic        m_seed;
  logic        m_final;
  logic [1:0]  m_idle_residue;
  logic [1:0]  m_position_residue;
  logic [2:0]  m_residue_sum;

  logic        g1_valid;
  logic [4:0]  g1_slot;
  logic [3:0]  g1_phase;
  logic        g1_row;
  logic [1:0][4:0] g1_read_position;
  logic        g1_seed;
  logic        g1_final;
  logic        g1_last;
  logic        g1_fresh;
  logic        g1_last_rotation;
  logic [4:0]  g1_position;
  logic        g1_area;
  logic [1:0]  g1_idle_residue;
  logic [1:0]  g1_hd_half;
  logic [6:0]  g1_ordinal;
  logic [6:0]  ordinal_count;

  // issue stage internals and the shadow of stages A and R
  logic        i_valid;
  logic [3:0]  i_phase;
  logic        i_row;
  logic [4:0]  i_position;
  logic        i_fresh;
  logic        i_last_rotation;
  logic        i_seed;
  logic [6:0]  i_ordinal;
  logic        a_seed;
  logic [6:0]  a_ordinal;
  logic        r_seed;
  logic [6:0]  r_ordinal;

  logic [1:0][6:0] seeds_issued;
  logic        due_seed;
  logic [6:0]  due_ordinal;
  logic        seed_late;

  // step bounds of the codeword being decided
  assign decided_rotations = take ? cfg_rotations : n_rotations;
  assign decided_step = take ? 7'd0 : candidate_step;
  assign decided_last_step = 7'd12 * 7'(decided_rotations) - 7'd1;
  assign decided_last_rotation_start = 7'd12 * 7'(decided_rotations - 3'd1);
  assign last_rotation_start = 7'd12 * 7'(n_rotations - 3'd1);

  // next step kind, taken once per step in the advancing cycle at the decision
  // slot; the flag is registered so that the global enable stays off this path
  assign decide_next = advance_ahead && (advance ? (m_slot == 5'(DECIDE_SLOT - 1)) : (m_slot == 5'(DECIDE_SLOT)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= decide_next;
    end
  end

  assign candidate_continue = m_valid ? !m_last_step : pending_continue;
  assign candidate_step = m_valid ? m_step + 7'd1 : pending_step;
  assign candidate_position = !m_valid ? pending_position : (m_position == 5'd23) ? 5'd0 : m_position + 5'd1;
  assign area_wait = (candidate_step == last_rotation_start) && area_busy[n_area];
  assign take = decide && !candidate_continue && cw_ready;
  assign issue_real = candidate_continue ? !area_wait : cw_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      n_step <= '0;
      n_position <= '0;
      n_rotations <= 3'd5;
      n_area <= 1'b1;
      n_first_rotation <= 1'b0;
      n_last_rotation <= 1'b0;
      n_last_step <= 1'b0;
      pending_continue <= 1'b0;
      pending_step <= '0;
      pending_position <= '0;
      cw_take <= 1'b0;
      bubble_count <= '0;
    end else begin
      cw_take <= take;
      if (decide) begin
        n_valid <= issue_real;
        n_step <= decided_step;
        n_position <= take ? 5'd0 : candidate_position;
        n_first_rotation <= decided_step < 7'd12;
        n_last_rotation <= decided_step >= decided_last_rotation_start;
        n_last_step <= decided_step == decided_last_step;
        pending_continue <= candidate_continue;
        pending_step <= candidate_step;
        pending_position <= candidate_position;
        if (take) begin
          n_rotations <= cfg_rotations;
          n_area <= !n_area;
        end
        if (!issue_real && bubble_count != 16'hffff) begin
          bubble_count <= bubble_count + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      m_slot <= '0;
      m_step <= '0;
      m_position <= '0;
      m_rotations_odd <= 1'b1;
      m_area <= 1'b0;
      m_first_rotation <= 1'b0;
      m_last_rotation <= 1'b0;
      m_last_step <= 1'b0;
    end else if (advance) begin
      if (m_slot == 5'd29) begin
        m_slot <= '0;
        m_valid <= n_valid;
        m_step <= n_step;
        m_position <= n_position;
        m_rotations_odd <= n_rotations[0];
        m_area <= n_area;
        m_first_rotation <= n_first_rotation;
        m_last_rotation <= n_last_rotation;
        m_last_step <= n_last_step;
      end else begin
        m_slot <= m_slot + 5'd1;
      end
    end
  end

  // slot fields from the tables
  assign m_rotation_step = (m_position >= 5'd12) ? 4'(m_position - 5'd12) : m_position[3:0];
  assign m_offset = SLOT_OFFSET[m_slot];
  assign m_base_position = (m_position < 5'(m_offset)) ? m_position + 5'd24 - 5'(m_offset) : m_position - 5'(m_offset);
  assign m_read_position[0] = m_base_position;
  assign m_read_position[1] = (m_base_position >= 5'd12) ? m_base_position - 5'd12 : m_base_position + 5'd12;
  assign m_seed = m_valid && m_first_rotation && FIRST_ROWS[m_rotation_step][m_slot];
  assign m_final = m_valid && m_last_rotation && FINAL_ROWS[m_rotation_step][m_slot];
  assign m_position_residue = RESIDUE_OF[m_position];
  assign m_residue_sum = 3'(IDLE_RESIDUE[m_slot]) + 3'(m_position_residue);
  assign m_idle_residue = (m_residue_sum >= 3'd3) ? 2'(m_residue_sum - 3'd3) : m_residue_sum[1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g1_valid <= 1'b0;
      g1_slot <= 5'd29;
      g1_phase <= 4'd14;
      g1_row <= 1'b1;
      g1_seed <= 1'b0;
      g1_final <= 1'b0;
      g1_last <= 1'b0;
      ordinal_count <= '0;
    end else if (advance) begin
      g1_valid <= m_valid;
      g1_slot <= m_slot;
      g1_phase <= (m_slot >= 5'd15) ? 4'(m_slot - 5'd15) : m_slot[3:0];
      g1_row <= m_slot >= 5'd15;
      g1_seed <= m_seed;
      g1_final <= m_final;
      g1_last <= m_valid && m_last_step && (m_slot == 5'd29);
      if (m_first_rotation) begin
        ordinal_count <= ordinal_count + 7'(m_seed);
      end else begin
        ordinal_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      g1_read_position <= m_read_position;
      g1_fresh <= m_first_rotation;
      g1_last_rotation <= m_last_rotation;
      g1_position <= m_position;
      g1_area <= m_area;
      g1_idle_residue <= m_idle_residue;
      g1_hd_half <= {m_rotations_odd, !m_rotations_odd};
      g1_ordinal <= ordinal_count;
    end
  end

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      acc_seed <= '0;
      acc_final <= '0;
      acc_last <= 1'b0;
      i_valid <= 1'b0;
      i_phase <= 4'd13;
      i_row <= 1'b1;
      i_seed <= 1'b0;
      a_seed <= 1'b0;
      r_seed <= 1'b0;
    end else if (advance) begin
      slot_valid <= {2{g1_valid}};
      acc_seed <= {2{g1_seed}};
      acc_final <= {2{g1_final}};
      acc_last <= g1_last;
      i_valid <= g1_valid;
      i_phase <= g1_phase;
      i_row <= g1_row;
      i_seed <= g1_seed;
      a_seed <= i_seed;
      r_seed <= a_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 2; i++) begin
        slot_shift[i] <= SHIFT_OF[g1_read_position[i]][g1_slot];
        slot_index[i] <= g1_phase;
        slot_fresh[i] <= g1_fresh;
        acc_bank[i] <= BANK_OF[g1_read_position[i]];
        acc_word[i] <= WORD_BASE[g1_read_position[i]] + 6'(SLOT_VN[g1_slot]);
        acc_hd_bank[i] <= {1'b0, g1_idle_residue} + (g1_hd_half[i] ? 3'd3 : 3'd0);
      end
      acc_area <= g1_area;
      i_position <= g1_position;
      i_fresh <= g1_fresh;
      i_last_rotation <= g1_last_rotation;
      i_ordinal <= g1_ordinal;
      a_ordinal <= i_ordinal;
      r_ordinal <= a_ordinal;
    end
  end

  // freeze: advance for the cycle after next is decided now, for the slot
  // that will then stand in stage R
  always_comb begin
    case ({advance, advance_ahead})
      2'b11: begin
        due_seed = i_seed;
        due_ordinal = i_ordinal;
      end
      2'b10, 2'b01: begin
        due_seed = a_seed;
        due_ordinal = a_ordinal;
      end
      default: begin
        due_seed = r_seed;
        due_ordinal = r_ordinal;
      end
    endcase
  end

  assign seed_late = due_seed && ((due_ordinal >= seeds_issued[0]) || (due_ordinal >= seeds_issued[1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b1;
      advance_ahead <= 1'b1;
      freeze_count <= '0;
    end else begin
      advance_ahead <= !seed_late;
      advance <= advance_ahead;
      if (!advance && freeze_count != 16'hffff) begin
        freeze_count <= freeze_count + 16'd1;
      end
    end
  end

  // Copies of advance for the crossbar, for each processor and for each lane
  // group of a processor, so that no copy drives enables across the die. They
  // load what advance loads and must always equal it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_advance <= 1'b1;
      processor_advance <= '1;
      lane_advance <= '1;
    end else begin
      xbar_advance <= advance_ahead;
      processor_advance <= {2{advance_ahead}};
      lane_advance <= {8{advance_ahead}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (xbar_advance == advance && processor_advance == {2{advance}} && lane_advance == {8{advance}});
    end
  end

  ldpc_seed_reader u_seed_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .take         (take),
    .ring_rd_en   (ring_rd_en),
    .ring_rd_addr (ring_rd_addr),
    .ring_rd_data (ring_rd_data),
    .seed_active  (seed_active),
    .seed_count   (seed_count),
    .seed_data    (seed_data),
    .seed_pop     (seed_pop),
    .seeds_issued (seeds_issued)
  );

  ldpc_check_store_ctrl u_check_store_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .advance             (advance),
    .issue_phase         (i_phase),
    .issue_row           (i_row),
    .issue_valid         (i_valid),
    .issue_position      (i_position),
    .issue_fresh         (i_fresh),
    .issue_last_rotation (i_last_rotation),
    .next_valid          (n_valid),
    .next_position       (n_position),
    .next_fresh          (n_first_rotation),
    .next_last_rotation  (n_last_rotation),
    .closed_state        (closed_state),
    .closed_strobe       (closed_strobe),
    .check_ram_ce        (check_ram_ce),
    .check_ram_we        (check_ram_we),
    .check_ram_addr      (check_ram_addr),
    .check_ram_wd        (check_ram_wd),
    .check_ram_rd        (check_ram_rd),
    .state_load          (state_load),
    .state_word          (state_word),
    .state_data          (state_data)
  );

endmodule
