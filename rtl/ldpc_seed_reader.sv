module ldpc_seed_reader
  import ldpc_tables_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  advance,
  input  logic                  take,
  output logic                  ring_rd_en,
  output logic [7:0]            ring_rd_addr,
  input  logic [159:0]          ring_rd_data,
  output logic                  seed_active,
  output logic [7:0]            seed_count,
  output logic [1:0][159:0]     seed_data,
  input  logic [1:0]            seed_pop,
  output logic [1:0][6:0]       seeds_issued
);

  localparam int SEEDS = 120;
  // the credit check reads bit 3 of the used count, so the depth is fixed at 8
  localparam int QUEUE_DEPTH = 8;
  localparam int LOOKAHEAD = 6;

  // need order of the seeds of one processor, with the ring address for each
  // processor and the linear slot number 30 step + slot
  function automatic logic [127:0][8:0] seed_linear_table();
    logic [127:0][8:0] table_out;
    int k;
    table_out = '0;
    k = 0;
    for (int step = 0; step < STEPS; step++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first_touch(4'(step), 5'(slot))) begin
          table_out[k] = 9'(SLOTS * step + slot);
          k++;
        end
      end
    end
    return table_out;
  endfunction

  function automatic logic [127:0][7:0] seed_address_table(input int processor);
    logic [127:0][7:0] table_out;
    int k;
    int position;
    table_out = '0;
    k = 0;
    for (int step = 0; step < STEPS; step++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first_touch(4'(step), 5'(slot))) begin
          position = (step + STEPS * processor + POSITIONS - int'(SLOT_OFFSET[slot])) % POSITIONS;
          table_out[k] = 8'(10 * position + int'(SLOT_VN[slot]));
          k++;
        end
      end
    end
    return table_out;
  endfunction

  localparam logic [127:0][8:0] SEED_LINEAR = seed_linear_table();
  localparam logic [127:0][7:0] SEED_ADDRESS_0 = seed_address_table(0);
  localparam logic [127:0][7:0] SEED_ADDRESS_1 = seed_address_table(1);

  logic [6:0]       ordinal;
  logic             processor;
  logic [8:0]       look_linear;
  logic [1:0][7:0]  look_address;
  logic [8:0]       next_linear;
  logic [1:0][7:0]  next_address;
  logic [6:0]       next_ordinal;
  logic signed [9:0] window_end;
  logic [1:0][3:0]  queue_used;
  logic             ring_rd_processor;
  logic [1:0]       land_en;
  logic [1:0]       land_processor;
  logic             request;
  logic             window_open;
  logic             credit_open;

  // request decision
  assign window_open = !window_end[9] && (look_linear <= 9'(window_end));
  assign credit_open = !queue_used[processor][3];
  assign request = seed_active && window_open && credit_open;
  assign next_ordinal = ordinal + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_rd_en <= 1'b0;
      ring_rd_processor <= 1'b0;
      seed_active <= 1'b0;
      seed_count <= '0;
      ordinal <= '0;
      processor <= 1'b0;
      window_end <= '0;
    end else if (take) begin
      ring_rd_en <= 1'b0;
      seed_active <= 1'b1;
      seed_count <= '0;
      ordinal <= '0;
      processor <= 1'b0;
      window_end <= 10'(LOOKAHEAD - 13);
    end else begin
      ring_rd_en <= request;
      if (request) begin
        ring_rd_processor <= processor;
        seed_count <= seed_count + 8'd1;
        processor <= !processor;
        if (processor) begin
          ordinal <= next_ordinal;
        end
        if (seed_count == 8'(2 * SEEDS - 1)) begin
          seed_active <= 1'b0;
        end
      end
      if (advance && seed_active) begin
        window_end <= window_end + 10'sd1;
      end
    end
  end

  // the previous codeword finished seeding in its first rotation, so a take
  // never meets a request
  always_ff @(posedge clk) begin
    if (rst_n && take) begin
      assert (!seed_active);
    end
  end

  // table lookups one ordinal ahead
  always_ff @(posedge clk) begin
    if (take) begin
      look_linear <= SEED_LINEAR[0];
      look_address <= {SEED_ADDRESS_1[0], SEED_ADDRESS_0[0]};
      next_linear <= SEED_LINEAR[1];
      next_address <= {SEED_ADDRESS_1[1], SEED_ADDRESS_0[1]};
    end else if (request) begin
      if (processor) begin
        look_linear <= next_linear;
        look_address <= next_address;
      end else begin
        next_linear <= SEED_LINEAR[next_ordinal];
        next_address <= {SEED_ADDRESS_1[next_ordinal], SEED_ADDRESS_0[next_ordinal]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ring_rd_addr <= look_address[processor];
    end
  end

  // landing pipeline, data valid two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_en <= '0;
      land_processor <= '0;
    end else begin
      land_en <= {land_en[0], ring_rd_en};
      land_processor <= {land_processor[0], ring_rd_processor};
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic [159:0] entry [QUEUE_DEPTH];
    logic [2:0]   write_pointer;
    logic [2:0]   read_pointer;
    logic         push;
    logic         claim;
    logic         reserve;

    assign push = land_en[1] && (land_processor[1] == 1'(i));
    assign claim = ring_rd_en && (ring_rd_processor == 1'(i));
    assign reserve = request && (processor == 1'(i));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        queue_used[i] <= '0;
        seeds_issued[i] <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (seed_pop[i]) begin
          read_pointer <= read_pointer + 3'd1;
        end
        if (reserve && !seed_pop[i]) begin
          queue_used[i] <= queue_used[i] + 4'd1;
        end else if (!reserve && seed_pop[i]) begin
          queue_used[i] <= queue_used[i] - 4'd1;
        end
        if (take) begin
          seeds_issued[i] <= '0;
        end else if (claim) begin
          seeds_issued[i] <= seeds_issued[i] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_pointer] <= ring_rd_data;
      end
    end

    assign seed_data[i] = entry[read_pointer];
  end

endmodule
