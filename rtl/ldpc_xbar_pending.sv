module ldpc_xbar_pending (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               advance,
  input  logic [1:0]         slot_valid,
  input  logic [1:0]         acc_seed,
  input  logic [1:0][2:0]    acc_bank,
  input  logic [1:0][5:0]    acc_word,
  input  logic [1:0]         acc_final,
  input  logic [1:0][2:0]    acc_hd_bank,
  input  logic               acc_area,
  input  logic               acc_last,
  output logic [1:0]         read_valid,
  output logic [1:0]         read_seed,
  output logic [1:0][5:0]    read_select,
  output logic [1:0]         back_valid,
  output logic [1:0][2:0]    back_bank,
  output logic [1:0][5:0]    back_word,
  output logic [1:0]         back_final,
  output logic [1:0][2:0]    back_hd_bank,
  output logic               back_area,
  output logic               back_last,
  output logic [15:0]        hazard_count
);

  localparam int DEPTH = 26;

  logic [DEPTH:1][1:0]      line_valid;
  logic [DEPTH:1][1:0][2:0] line_bank;
  logic [DEPTH:1][1:0][5:0] line_word;
  logic [DEPTH:1][1:0]      line_final;
  logic [DEPTH:1][1:0][2:0] line_hd_bank;
  logic [DEPTH:1]           line_area;
  logic [DEPTH:1]           line_last;
  logic [2:1][1:0]          line_seed;
  logic [1:0][5:0]          select_q;
  logic [1:0]               match;
  logic [1:0][2*DEPTH-1:0]  pending_hit;
  logic [1:0]               hit_q;
  logic [16:0]              hazard_sum;

  // access delay line, one stage per advancing cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= '0;
      line_last <= '0;
    end else if (advance) begin
      line_valid <= {line_valid[DEPTH-1:1], slot_valid};
      line_last <= {line_last[DEPTH-1:1], acc_last & (|slot_valid)};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      line_bank <= {line_bank[DEPTH-1:1], acc_bank};
      line_word <= {line_word[DEPTH-1:1], acc_word};
      line_final <= {line_final[DEPTH-1:1], acc_final};
      line_hd_bank <= {line_hd_bank[DEPTH-1:1], acc_hd_bank};
      line_area <= {line_area[DEPTH-1:1], acc_area};
      line_seed <= {line_seed[1], acc_seed};
    end
  end

  // one-hot bank select for the read stage
  for (genvar i = 0; i < 2; i++) begin : g_select
    for (genvar b = 0; b < 6; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (advance) begin
          select_q[i][b] <= line_bank[1][i] == 3'(b);
        end
      end
    end
  end

  assign read_valid = line_valid[2];
  assign read_seed = line_seed[2];
  assign read_select = select_q;

  assign back_valid = line_valid[DEPTH];
  assign back_bank = line_bank[DEPTH];
  assign back_word = line_word[DEPTH];
  assign back_final = line_final[DEPTH];
  assign back_hd_bank = line_hd_bank[DEPTH];
  assign back_area = line_area[DEPTH];
  assign back_last = line_last[DEPTH];

  // reads against pending write-backs
  // stage DEPTH is still pending because its write lands one cycle after the read
  for (genvar i = 0; i < 2; i++) begin : g_match
    for (genvar k = 1; k <= DEPTH; k++) begin : g_stage
      for (genvar j = 0; j < 2; j++) begin : g_proc
        assign pending_hit[i][2 * (k - 1) + j] = line_valid[k][j] && line_bank[k][j] == acc_bank[i]
                                                 && line_word[k][j] == acc_word[i];
      end
    end
    assign match[i] = |pending_hit[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_q <= '0;
    end else begin
      hit_q <= {2{advance}} & slot_valid & ~acc_seed & match;
    end
  end

  // hazard counter, saturating
  assign hazard_sum = {1'b0, hazard_count} + 17'(hit_q[0]) + 17'(hit_q[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hazard_count <= '0;
    end else if (hazard_sum[16]) begin
      hazard_count <= '1;
    end else begin
      hazard_count <= hazard_sum[15:0];
    end
  end

endmodule
