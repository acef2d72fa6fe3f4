module ldpc_packer
  import ldpc_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cw_done,
  input  logic         cw_done_area,
  output logic [1:0]   area_busy,
  output logic         pk_req,
  output logic [2:0]   pk_bank,
  output logic [5:0]   pk_word,
  input  logic         pk_gnt,
  input  logic         pk_data_valid,
  input  logic [255:0] pk_data,
  output logic         dout_valid,
  output logic         dout_last,
  output logic [63:0]  dout_data,
  input  logic         dout_ready,
  output logic [10:0]  status_unsat,
  output logic [15:0]  status_seq,
  output logic         status_pass,
  output logic [15:0]  cw_count,
  output logic [15:0]  fail_count,
  output logic [10:0]  last_unsat
);

  localparam int ROWS = 48;
  localparam int VECTORS = 192;

  // word list of an area and the three edges of every vn

  typedef logic [32*7-1:0] word_table_t;
  typedef logic [10*3*8-1:0] edge_table_t;

  function automatic int area_words();
    int sum;
    sum = 0;
    for (int b = 0; b < 6; b++) begin
      sum += int'(HD_WORDS[b]);
    end
    return sum;
  endfunction

  function automatic word_table_t build_words();
    word_table_t table_out;
    int w;
    table_out = '0;
    w = 0;
    for (int b = 0; b < 6; b++) begin
      for (int n = 0; n < int'(HD_WORDS[b]); n++) begin
        table_out[7 * w +: 7] = {3'(b), 4'(n)};
        w++;
      end
    end
    return table_out;
  endfunction

  // entry: slot in bits 4:0, offset d in bits 6:5, row r in bit 7
  function automatic edge_table_t build_edges();
    edge_table_t table_out;
    int found [10];
    int r;
    table_out = '0;
    for (int v = 0; v < 10; v++) begin
      found[v] = 0;
    end
    for (int s = 0; s < 30; s++) begin
      r = (s >= 15) ? 1 : 0;
      for (int v = 0; v < 10; v++) begin
        if (int'(SLOT_VN[s]) == v && found[v] < 3) begin
          table_out[24 * v + 8 * found[v] +: 8] = {1'(r), 2'(int'(SLOT_OFFSET[s]) - r), 5'(s)};
          found[v]++;
        end
      end
    end
    return table_out;
  endfunction

  localparam int WORDS = area_words();
  localparam word_table_t WORD_TABLE = build_words();
  localparam edge_table_t EDGE_TABLE = build_edges();

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    SYNDROME,
    COUNT,
    DATA
  } state_t;

  state_t        state_q;
  logic [1:0]    queue_count_q;
  logic [1:0]    queue_area_q;
  logic          area;
  logic          push;
  logic          pop;
  logic [5:0]    drain_count_q;
  logic          drain;
  logic [4:0]    word_index_q;
  logic [7:0]    vector_index_q;
  logic [6:0]    asm_beat_q;
  logic [3:0]    asm_got_q;
  logic [3:0]    asm_got_next;
  logic [31:0]   landed_vector;
  logic [1:0][1:0][31:0] asm_q;
  logic [6:0]    issue_beat;
  logic          issue_syndrome;
  logic          issue_data;
  logic          issue;
  logic [2:0]    issue_bank;
  logic [3:0]    issue_n;
  logic [2:0]    issue_lane;
  logic [9:0]    map;
  logic [11:0]   issue_tag;
  logic [11:0]   req_tag_q;
  logic          tag_valid_q1;
  logic          tag_valid_q2;
  logic [11:0]   tag_q1;
  logic [11:0]   tag_q2;
  logic [255:0]  word_q;
  logic [11:0]   word_tag_q;
  logic          word_full_q;
  logic          land_q;
  logic [2:0]    lane_q;
  logic          outstanding;
  logic [31:0]   lane_vector;
  logic [8:0]    vector_pv;
  logic          s1_valid_q;
  logic [4:0]    s1_p_q;
  logic [3:0]    s1_v_q;
  logic [31:0]   s1_vector_q;
  logic          s2_valid_q;
  logic [31:0]   s2_vector_q;
  logic [2:0][4:0] s2_shift_q;
  logic [2:0][5:0] s2_row_q;
  logic [6:0]    word_entry;
  logic [2:0][7:0] edge_entry;
  logic [2:0][4:0] edge_slot;
  logic [2:0][4:0] edge_check;
  logic [31:0]   head;
  logic [5:0]    ones;
  logic [5:0]    ones_q;
  logic          ones_valid_q;
  logic [10:0]   unsat_q;
  logic [15:0]   seq_q;
  logic          syndrome_done;
  logic          count_done;
  logic          beat_move;
  logic          last_taken;

  assign area = queue_area_q[0];
  assign push = cw_done;
  assign last_taken = dout_valid && dout_ready && dout_last;
  assign pop = last_taken;

  // area queue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count_q <= '0;
      queue_area_q <= '0;
      area_busy <= '0;
    end else begin
      if (push && pop) begin
        if (queue_count_q == 2'd1) begin
          queue_area_q[0] <= cw_done_area;
        end else begin
          queue_area_q[0] <= queue_area_q[1];
          queue_area_q[1] <= cw_done_area;
        end
      end else if (push) begin
        queue_area_q[queue_count_q[0]] <= cw_done_area;
        queue_count_q <= queue_count_q + 2'd1;
      end else if (pop) begin
        queue_area_q[0] <= queue_area_q[1];
        queue_count_q <= queue_count_q - 2'd1;
      end
      if (pop) begin
        area_busy[area] <= 1'b0;
      end
      if (push) begin
        area_busy[cw_done_area] <= 1'b1;
      end
    end
  end

  // pass sequencing
  assign syndrome_done = word_index_q == 5'(WORDS) && !outstanding && !word_full_q && !s1_valid_q && !s2_valid_q;
  assign count_done = drain_count_q == 6'(ROWS) && !ones_valid_q;
  assign drain = (state_q == CLEAR || state_q == COUNT) && drain_count_q != 6'(ROWS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CLEAR;
      drain_count_q <= '0;
    end else begin
      case (state_q)
        CLEAR: begin
          if (drain) begin
            drain_count_q <= drain_count_q + 6'd1;
          end else begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (queue_count_q != 2'd0) begin
            state_q <= SYNDROME;
          end
        end
        SYNDROME: begin
          drain_count_q <= '0;
          if (syndrome_done) begin
            state_q <= COUNT;
          end
        end
        COUNT: begin
          if (drain) begin
            drain_count_q <= drain_count_q + 6'd1;
          end else if (count_done) begin
            state_q <= DATA;
          end
        end
        DATA: begin
          if (last_taken) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // read requests
  assign outstanding = pk_req || tag_valid_q1 || tag_valid_q2;
  assign word_entry = WORD_TABLE[7 * word_index_q +: 7];
  assign map = hd_map(vector_index_q[7:3], {1'b0, vector_index_q[2:0]});

  assign issue_syndrome = state_q == SYNDROME && word_index_q != 5'(WORDS) && !outstanding
                          && (!word_full_q || lane_q >= 3'd4);
  // fetch runs at most one beat ahead of the beat being assembled
  assign issue_beat = vector_index_q[7:1] - asm_beat_q;
  assign issue_data = state_q == DATA && vector_index_q != 8'(VECTORS)
                      && issue_beat <= 7'd1 && (!pk_req || pk_gnt);
  assign issue = issue_syndrome || issue_data;

  always_comb begin
    if (state_q == DATA) begin
      issue_bank = map[9:7];
      issue_n = map[6:3];
      issue_lane = map[2:0];
    end else begin
      issue_bank = word_entry[6:4];
      issue_n = word_entry[3:0];
      issue_lane = 3'd0;
    end
    issue_tag = {issue_bank, issue_n, issue_lane, vector_index_q[1:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pk_req <= 1'b0;
      word_index_q <= '0;
      vector_index_q <= '0;
    end else begin
      if (issue) begin
        pk_req <= 1'b1;
      end else if (pk_gnt) begin
        pk_req <= 1'b0;
      end
      if (state_q == IDLE) begin
        word_index_q <= '0;
        vector_index_q <= '0;
      end else if (issue_syndrome) begin
        word_index_q <= word_index_q + 5'd1;
      end else if (issue_data) begin
        vector_index_q <= vector_index_q + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pk_bank <= issue_bank;
      pk_word[4:0] <= 5'(HD_BASE + (area ? HD_AREA_WORDS : 0) + int'(issue_n));
      req_tag_q <= issue_tag;
    end
  end

  // Hard-decision word addresses run from 40 to 58, so bit 5 is always 1 and is not stored.
  assign pk_word[5] = 1'b1;

  // return path, two cycles from the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_q1 <= 1'b0;
      tag_valid_q2 <= 1'b0;
    end else begin
      tag_valid_q1 <= pk_gnt;
      tag_valid_q2 <= tag_valid_q1;
    end
  end

  always_ff @(posedge clk) begin
    tag_q1 <= req_tag_q;
    tag_q2 <= tag_q1;
  end

  always_ff @(posedge clk) begin
    if (tag_valid_q2) begin
      word_q <= pk_data;
      word_tag_q <= tag_q2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_full_q <= 1'b0;
      land_q <= 1'b0;
      lane_q <= '0;
    end else begin
      land_q <= tag_valid_q2 && state_q == DATA;
      if (tag_valid_q2 && state_q == SYNDROME) begin
        word_full_q <= 1'b1;
        lane_q <= '0;
      end else if (word_full_q) begin
        lane_q <= lane_q + 3'd1;
        if (lane_q == 3'd7) begin
          word_full_q <= 1'b0;
        end
      end
    end
  end

  // syndrome pipeline
  always_comb begin
    lane_vector = '0;
    for (int j = 0; j < 8; j++) begin
      if (lane_q == 3'(j)) begin
        lane_vector = word_q[32 * j +: 32];
      end
    end
  end

  assign vector_pv = hd_vec(word_tag_q[11:9], word_tag_q[8:5], lane_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= word_full_q;
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (word_full_q) begin
      s1_p_q <= vector_pv[8:4];
      s1_v_q <= vector_pv[3:0];
      s1_vector_q <= lane_vector;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_edge
    logic [4:0] check_sum;

    assign edge_entry[k] = EDGE_TABLE[24 * s1_v_q + 8 * k +: 8];
    assign edge_slot[k] = edge_entry[k][4:0];
    assign check_sum = s1_p_q + {3'b000, edge_entry[k][6:5]};
    assign edge_check[k] = (check_sum >= 5'd24) ? check_sum - 5'd24 : check_sum;

    always_ff @(posedge clk) begin
      if (s1_valid_q) begin
        s2_shift_q[k] <= 5'(shift_of(s1_p_q, edge_slot[k]));
        s2_row_q[k] <= {edge_check[k], edge_entry[k][7]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid_q) begin
      s2_vector_q <= s1_vector_q;
    end
  end

  ldpc_packer_syndrome u_syndrome (
    .clk    (clk),
    .update (s2_valid_q),
    .vector (s2_vector_q),
    .shift  (s2_shift_q),
    .row    (s2_row_q),
    .drain  (drain),
    .head   (head)
  );

  // unsatisfied-check count
  always_comb begin
    ones = '0;
    for (int z = 0; z < 32; z += 4) begin
      ones = ones + 6'(head[z]) + 6'(head[z + 1]) + 6'(head[z + 2]) + 6'(head[z + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ones_valid_q <= 1'b0;
    end else begin
      ones_valid_q <= drain && state_q == COUNT;
    end
  end

  always_ff @(posedge clk) begin
    ones_q <= ones;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsat_q <= '0;
    end else if (state_q == SYNDROME) begin
      unsat_q <= '0;
    end else if (ones_valid_q) begin
      unsat_q <= unsat_q + {5'd0, ones_q};
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_unsat <= '0;
      status_seq <= '0;
      status_pass <= 1'b0;
      seq_q <= '0;
    end else if (state_q == COUNT && count_done) begin
      status_unsat <= unsat_q;
      status_pass <= unsat_q == 11'd0;
      status_seq <= seq_q;
      seq_q <= seq_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_count <= '0;
      fail_count <= '0;
      last_unsat <= '0;
    end else if (last_taken) begin
      if (cw_count != 16'hffff) begin
        cw_count <= cw_count + 16'd1;
      end
      if (!status_pass && fail_count != 16'hffff) begin
        fail_count <= fail_count + 16'd1;
      end
      last_unsat <= status_unsat;
    end
  end

  // beat assembly and output
  assign beat_move = (asm_beat_q[0] ? asm_got_q[3:2] : asm_got_q[1:0]) == 2'b11 && (!dout_valid || dout_ready);
  assign landed_vector = word_q[32 * word_tag_q[4:2] +: 32];

  always_comb begin
    asm_got_next = asm_got_q;
    if (beat_move) begin
      asm_got_next[{asm_beat_q[0], 1'b0}] = 1'b0;
      asm_got_next[{asm_beat_q[0], 1'b1}] = 1'b0;
    end
    if (land_q) begin
      asm_got_next[word_tag_q[1:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_got_q <= '0;
      asm_beat_q <= '0;
      dout_valid <= 1'b0;
      dout_last <= 1'b0;
    end else begin
      if (state_q == IDLE) begin
        asm_beat_q <= '0;
      end else if (beat_move) begin
        asm_beat_q <= asm_beat_q + 7'd1;
      end
      asm_got_q <= asm_got_next;
      if (beat_move) begin
        dout_valid <= 1'b1;
        dout_last <= asm_beat_q == 7'd95;
      end else if (dout_ready) begin
        dout_valid <= 1'b0;
        dout_last <= 1'b0;
      end
    end
  end

  for (genvar h = 0; h < 4; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (land_q && word_tag_q[1:0] == 2'(h)) begin
        asm_q[h / 2][h % 2] <= landed_vector;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      dout_data <= asm_beat_q[0] ? asm_q[1] : asm_q[0];
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (tag_valid_q2 == pk_data_valid);
      if (push) begin
        assert (!area_busy[cw_done_area] && (queue_count_q != 2'd2 || pop));
      end
    end
  end

endmodule
