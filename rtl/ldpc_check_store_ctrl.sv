module ldpc_check_store_ctrl (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic [3:0]            issue_phase,
  input  logic                  issue_row,
  input  logic                  issue_valid,
  input  logic [4:0]            issue_position,
  input  logic                  issue_fresh,
  input  logic                  issue_last_rotation,
  input  logic                  next_valid,
  input  logic [4:0]            next_position,
  input  logic                  next_fresh,
  input  logic                  next_last_rotation,
  input  logic [1:0][863:0]     closed_state,
  input  logic [1:0]            closed_strobe,
  output logic [1:0]            check_ram_ce,
  output logic [1:0]            check_ram_we,
  output logic [1:0][7:0]       check_ram_addr,
  output logic [1:0][127:0]     check_ram_wd,
  input  logic [1:0][127:0]     check_ram_rd,
  output logic [1:0]            state_load,
  output logic [1:0][2:0]       state_word,
  output logic [1:0][127:0]     state_data
);

  // one record serves both processors: same layer address, opposite stores
  typedef struct packed {
    logic       read;
    logic       write;
    logic       half;
    logic [7:0] base;
  } layer_t;

  typedef enum logic [1:0] {
    ACCESS_NONE,
    ACCESS_READ,
    ACCESS_WRITE
  } access_t;

  layer_t      layer_next;
  layer_t      next_layer;
  layer_t      current_layer;
  layer_t      previous_layer;
  layer_t      previous_layer_2;
  logic [4:0]  layer_check;
  logic        layer_row;
  logic        layer_valid;
  logic        layer_fresh;
  logic        layer_last_rotation;
  logic [3:0]  layer_offset;
  access_t     access;
  logic [2:0]  access_word;
  layer_t      access_layer;
  logic [7:0]  access_address;
  logic [1:0]  load_pending;
  logic [1:0]  load_store;
  logic [1:0][2:0] load_word;
  logic [1:0]  state_store;
  logic [1:0]  ce_q;
  logic        pick_due;
  logic [2:0]  pick_word;
  logic        pick_write;
  logic        pick_half;
  logic        write_due;
  logic [1:0][895:0] padded_state;
  logic [1:0]  we_q;

  // layer of the next window
  always_comb begin
    if (issue_row) begin
      layer_valid = next_valid;
      layer_fresh = next_fresh;
      layer_last_rotation = next_last_rotation;
      layer_check = next_position;
      layer_row = 1'b0;
    end else begin
      layer_valid = issue_valid;
      layer_fresh = issue_fresh;
      layer_last_rotation = issue_last_rotation;
      layer_check = (issue_position == 5'd0) ? 5'd23 : issue_position - 5'd1;
      layer_row = 1'b1;
    end
  end

  assign layer_offset = (layer_check >= 5'd12) ? 4'(layer_check - 5'd12) : layer_check[3:0];
  assign layer_next.read = layer_valid && !layer_fresh;
  assign layer_next.write = layer_valid && !layer_last_rotation;
  assign layer_next.half = layer_check >= 5'd12;
  assign layer_next.base = 8'd14 * 8'(layer_offset) + (layer_row ? 8'd7 : 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_layer <= '0;
      current_layer <= '0;
      previous_layer <= '0;
      previous_layer_2 <= '0;
    end else if (advance) begin
      next_layer <= layer_next;
      if (issue_phase == 4'd14) begin
        current_layer <= next_layer;
        previous_layer <= current_layer;
        previous_layer_2 <= previous_layer;
      end
    end
  end

  // timetable, by the phase before the access reaches the pins
  always_comb begin
    access = ACCESS_NONE;
    access_word = 3'd0;
    access_layer = next_layer;
    case (issue_phase)
      4'd0: begin
        access = ACCESS_READ;
        access_word = 3'd6;
        access_layer = current_layer;
      end
      4'd1: begin
        access = ACCESS_WRITE;
        access_word = 3'd4;
        access_layer = previous_layer_2;
      end
      4'd2: begin
        access = ACCESS_WRITE;
        access_word = 3'd5;
        access_layer = previous_layer_2;
      end
      4'd3: begin
        access = ACCESS_READ;
        access_word = 3'd0;
      end
      4'd4: begin
        access = ACCESS_WRITE;
        access_word = 3'd6;
        access_layer = previous_layer_2;
      end
      4'd5: begin
        access = ACCESS_READ;
        access_word = 3'd1;
      end
      4'd7: begin
        access = ACCESS_READ;
        access_word = 3'd2;
      end
      4'd8: begin
        access = ACCESS_WRITE;
        access_word = 3'd0;
        access_layer = previous_layer;
      end
      4'd9: begin
        access = ACCESS_READ;
        access_word = 3'd3;
      end
      4'd10: begin
        access = ACCESS_WRITE;
        access_word = 3'd1;
        access_layer = previous_layer;
      end
      4'd11: begin
        access = ACCESS_READ;
        access_word = 3'd4;
      end
      4'd12: begin
        access = ACCESS_WRITE;
        access_word = 3'd2;
        access_layer = previous_layer;
      end
      4'd13: begin
        access = ACCESS_READ;
        access_word = 3'd5;
      end
      4'd14: begin
        access = ACCESS_WRITE;
        access_word = 3'd3;
        access_layer = previous_layer;
      end
      default: begin
        access = ACCESS_NONE;
      end
    endcase
  end

  assign access_address = access_layer.base + 8'(access_word);
  assign padded_state[0] = {32'd0, closed_state[0]};
  assign padded_state[1] = {32'd0, closed_state[1]};

  // store pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end else if (advance) begin
      for (int h = 0; h < 2; h++) begin
        ce_q[h] <= ((access == ACCESS_READ) && access_layer.read) || ((access == ACCESS_WRITE) && access_layer.write);
        we_q[h] <= (access == ACCESS_WRITE) && access_layer.write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int h = 0; h < 2; h++) begin
        check_ram_addr[h] <= access_address;
      end
    end
  end

  // Write data selects are decoded a cycle early and held one-hot, so that
  // the 14-way mux in front of each 128-bit pin register is steered from flops.
  always_comb begin
    pick_due = 1'b1;
    pick_word = 3'd0;
    pick_write = previous_layer.write;
    pick_half = previous_layer.half;
    case (issue_phase)
      4'd0: begin
        pick_word = 3'd4;
        pick_write = previous_layer_2.write;
        pick_half = previous_layer_2.half;
      end
      4'd1: begin
        pick_word = 3'd5;
        pick_write = previous_layer_2.write;
        pick_half = previous_layer_2.half;
      end
      4'd3: begin
        pick_word = 3'd6;
        pick_write = previous_layer_2.write;
        pick_half = previous_layer_2.half;
      end
      4'd7: pick_word = 3'd0;
      4'd9: pick_word = 3'd1;
      4'd11: pick_word = 3'd2;
      4'd13: pick_word = 3'd3;
      default: pick_due = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_due <= 1'b0;
    end else if (advance) begin
      write_due <= pick_due && pick_write;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_write_data
    logic [13:0]  pick;
    logic [127:0] selected;

    always_ff @(posedge clk) begin
      if (advance) begin
        for (int k = 0; k < 14; k++) begin
          pick[k] <= (k / 7 == (h ^ int'(pick_half))) && (k % 7 == int'(pick_word));
        end
      end
    end

    always_comb begin
      selected = '0;
      for (int k = 0; k < 14; k++) begin
        if (pick[k]) begin
          selected = selected | padded_state[k / 7][128 * (k % 7) +: 128];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (advance && write_due) begin
        check_ram_wd[h] <= selected;
      end
    end
  end

  assign check_ram_ce = ce_q & {2{advance}};
  assign check_ram_we = we_q;

  // state loads, one cycle after the read at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= '0;
      state_load <= '0;
    end else if (advance) begin
      load_pending <= {2{(access == ACCESS_READ) && access_layer.read}};
      state_load <= load_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int i = 0; i < 2; i++) begin
        load_word[i] <= access_word;
        load_store[i] <= access_layer.half ^ 1'(i);
      end
      state_word <= load_word;
      state_store <= load_store;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_state_data
    assign state_data[i] = check_ram_rd[state_store[i]];

    // the processor closes a layer in phase 7 of the window after its own
    always_ff @(posedge clk) begin
      if (rst_n && advance && closed_strobe[i]) begin
        assert (issue_phase == 4'd7);
      end
    end
  end

endmodule
