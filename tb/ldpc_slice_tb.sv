`timescale 1ns/1ps

module ldpc_slice_tb;

  localparam int CODEWORDS = 13;
  localparam int WORKLOAD_CODEWORDS = 12;
  localparam int NOISE_CODEWORD = 12;
  localparam int IN_BEATS = 960;
  localparam int OUT_BEATS = 96;
  localparam int MAX_UNSAT = 1536;
  localparam int STEP_CYCLES = 30;
  localparam int ROTATION_STEPS = 12;
  localparam int INTERVAL_BOUND = 1900;
  localparam int PROCESSORS = 2;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam real DRIVE_SKEW_NS = 0.1;

  // llr_ready and dout_valid are low from this edge after reset assertion
  // through this edge after release
  localparam int QUIET_AFTER_ASSERT = 2;
  localparam int QUIET_AFTER_RELEASE = 2;

  // the first beat after a core reset must be taken by this release edge
  localparam int FIRST_BEAT_EDGE = 4;

  // a CTRL value is taken to be in the core this many core cycles after its write
  localparam int CONFIG_SETTLE_CYCLES = 250;

  // status copies trail the core by about 40 fabric cycles
  localparam int COPY_SETTLE_FABRIC = 120;

  // output held after a change behind a stopped codeword
  localparam int HELD_CYCLES = 900;

  // paced output, one dout_ready cycle in every PACE_CYCLES
  // a codeword reaches its last rotation about 1,500 cycles after the first beat
  // of the codeword behind it is taken, so the 768 paced cycles start 400 before.
  localparam int PACE_CYCLES = 8;
  localparam int PACE_LEAD = 1100;

  // line rate: one beat per 2.05 cycles
  localparam int LINE_CREDIT = 100;
  localparam int LINE_BEAT_COST = 205;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_CW_COUNT = 12'h008;
  localparam logic [11:0] ADDR_FAIL_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_LAST_UNSAT = 12'h010;
  localparam logic [11:0] ADDR_FREEZE_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_BUBBLE_STEPS = 12'h018;
  localparam logic [11:0] ADDR_HAZARDS = 12'h01C;
  localparam logic [11:0] ADDR_FRAME_ERRORS = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
  localparam int DEFAULT_ROTATIONS = 5;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_BYTE = 3'd0;
  localparam logic [2:0] HSIZE_HALF = 3'd1;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  typedef enum int {SOURCE_ALWAYS, SOURCE_RANDOM, SOURCE_LINE_RATE} source_mode_t;
  typedef enum int {READY_HIGH, READY_RANDOM} ready_mode_t;

  typedef struct packed {
    int idle;
    int codeword;
    int first;
    int count;
    int start;
    int mask;
  } item_t;

  typedef struct packed {
    int codeword;
    int mask;
    longint complete_cycle;
  } expect_t;

  // ports
  logic        core_clk;
  logic        core_rst_n;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        llr_valid;
  logic        llr_start;
  logic [39:0] llr_data;
  logic        llr_ready;
  logic        dout_valid;
  logic        dout_last;
  logic [63:0] dout_data;
  logic        dout_ready;
  logic [10:0] status_unsat;
  logic [15:0] status_seq;
  logic        status_pass;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // another slave's wait state, used only by the register run
  logic hready_wait;
  assign ahb_hready = ahb_hreadyout & ~hready_wait;

  ldpc_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .llr_valid     (llr_valid),
    .llr_start     (llr_start),
    .llr_data      (llr_data),
    .llr_ready     (llr_ready),
    .dout_valid    (dout_valid),
    .dout_last     (dout_last),
    .dout_data     (dout_data),
    .dout_ready    (dout_ready),
    .status_unsat  (status_unsat),
    .status_seq    (status_seq),
    .status_pass   (status_pass),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  string test_name;
  string cases_dir;
  int unsigned seed;
  real core_period_ns;
  real fabric_phase_ns;
  longint watchdog_ns;
  int errors;
  longint core_cycle;
  longint core_release_cycle;

  // test data
  logic [39:0] llr_mem [0:CODEWORDS*IN_BEATS-1];
  logic [63:0] out_mem [0:4*CODEWORDS*OUT_BEATS-1];
  logic [11:0] unsat_mem [0:4*CODEWORDS-1];

  // source
  item_t source_queue[$];
  item_t item;
  bit item_active;
  int item_beat;
  int idle_left;
  bit source_hold;
  source_mode_t source_mode;
  int gap_percent;
  longint credit;
  longint backlog_max;
  longint beats_accepted;

  // framing model
  int frame_beat;
  int frame_codeword;
  int frame_mask;
  bit frame_consistent;
  int frame_errors_expected;
  int codewords_in;

  // scoreboard
  expect_t expected[$];
  int out_beat;
  int out_candidates;
  int out_mask;
  bit out_reported;
  bit in_codeword;
  logic [10:0] held_unsat;
  logic [15:0] held_seq;
  logic held_pass;
  bit hold_pending;
  logic [63:0] held_data;
  logic held_last;
  int seq_expected;
  longint beat_cycle;
  int cw_sent;
  int fail_sent;
  int last_unsat_sent;
  longint completion_cycle[$];

  // output side
  ready_mode_t ready_mode;
  int ready_percent;
  bit ready_force_low;

  // rotation history, for codewords whose rotation count the test leaves open
  longint ctrl_event_cycle[$];
  int ctrl_event_value[$];

  // reset monitors
  bit core_window_armed;
  int core_reset_edges;
  int core_release_edges;
  bit fabric_armed;
  bit ahb_busy;
  bit ahb_random_enable;
  bit ahb_random_running;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL t=%0.3f ns core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int mask_of(int rotations);
    return 1 << (rotations - 3);
  endfunction

  function automatic string mask_text(int mask);
    string text = "";
    for (int r = 3; r <= 6; r++)
      if (mask[r-3])
        text = {text, $sformatf("%0d", r)};
    return text == "" ? "none" : text;
  endfunction

  function automatic logic [63:0] out_word(int rotations, int codeword, int beat);
    return out_mem[((rotations - 3) * CODEWORDS + codeword) * OUT_BEATS + beat];
  endfunction

  function automatic int unsat_of(int rotations, int codeword);
    return int'(unsat_mem[(rotations - 3) * CODEWORDS + codeword]);
  endfunction

  function automatic bit outputs_differ(int codeword, int rotations_a, int rotations_b);
    if (unsat_of(rotations_a, codeword) != unsat_of(rotations_b, codeword))
      return 1;
    for (int k = 0; k < OUT_BEATS; k++)
      if (out_word(rotations_a, codeword, k) != out_word(rotations_b, codeword, k))
        return 1;
    return 0;
  endfunction

  function automatic void require_difference(int codeword, int rotations);
    if (!outputs_differ(codeword, rotations, DEFAULT_ROTATIONS))
      fail($sformatf("test data: codeword %0d gives the same output at %0d and %0d rotations", codeword, rotations, DEFAULT_ROTATIONS));
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void ctrl_event(int value);
    ctrl_event_cycle.push_back(core_cycle);
    ctrl_event_value.push_back(value);
  endfunction

  // every value that the core may hold between the two cycles
  function automatic int ctrl_mask(longint from_cycle, longint to_cycle);
    int mask = 0;
    int current = DEFAULT_ROTATIONS;
    foreach (ctrl_event_cycle[i]) begin
      if (ctrl_event_cycle[i] <= from_cycle - CONFIG_SETTLE_CYCLES)
        current = ctrl_event_value[i];
      else if (ctrl_event_cycle[i] <= to_cycle)
        mask |= mask_of(ctrl_event_value[i]);
    end
    return mask | mask_of(current);
  endfunction

  // test data

  task automatic load_file(string name, int kind, int rotations);
    string path;
    int handle;
    path = {cases_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("test data %s missing", path));
      return;
    end
    $fclose(handle);
    case (kind)
      0: begin
        llr_mem[CODEWORDS*IN_BEATS-1] = '1;
        llr_mem[CODEWORDS*IN_BEATS-2] = '0;
        $readmemh(path, llr_mem);
        if (llr_mem[CODEWORDS*IN_BEATS-1] == '1 && llr_mem[CODEWORDS*IN_BEATS-2] == '0)
          fail($sformatf("test data %s is short", path));
      end
      1: begin
        int base = (rotations - 3) * CODEWORDS * OUT_BEATS;
        int last = base + CODEWORDS * OUT_BEATS - 1;
        out_mem[last] = '1;
        out_mem[last-1] = '0;
        $readmemh(path, out_mem, base, last);
        if (out_mem[last] == '1 && out_mem[last-1] == '0)
          fail($sformatf("test data %s is short", path));
      end
      default: begin
        int base = (rotations - 3) * CODEWORDS;
        int last = base + CODEWORDS - 1;
        unsat_mem[last] = '1;
        $readmemh(path, unsat_mem, base, last);
        if (unsat_mem[last] == '1)
          fail($sformatf("test data %s is short", path));
        for (int i = base; i <= last; i++)
          if (unsat_mem[i] > MAX_UNSAT)
            fail($sformatf("test data %s line %0d: count %0d above %0d", path, i - base, unsat_mem[i], MAX_UNSAT));
      end
    endcase
  endtask

  task automatic load_cases();
    load_file("llr.hex", 0, 0);
    for (int r = 3; r <= 6; r++) begin
      load_file($sformatf("out_r%0d.hex", r), 1, r);
      load_file($sformatf("unsat_r%0d.hex", r), 2, r);
    end

    // the noise case sets bit 9 of the unsatisfied count
    for (int r = 3; r <= 6; r++)
      if (unsat_of(r, NOISE_CODEWORD) < 512)
        fail($sformatf("test data: codeword %0d has only %0d unsatisfied checks at %0d rotations", NOISE_CODEWORD, unsat_of(r, NOISE_CODEWORD), r));

    // the all-zero codeword
    for (int r = 3; r <= 6; r++) begin
      if (unsat_of(r, 0) != 0)
        fail($sformatf("test data: codeword 0 has %0d unsatisfied checks at %0d rotations", unsat_of(r, 0), r));
      for (int k = 0; k < OUT_BEATS; k++)
        if (out_word(r, 0, k) != 64'd0) begin
          fail($sformatf("test data: codeword 0 beat %0d is not zero at %0d rotations", k, r));
          break;
        end
    end
  endtask

  // cycle count

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // llr source and framing model

  function automatic void frame_model(bit start, int codeword, int beat, int mask);
    if (start) begin
      if (frame_beat != 0)
        frame_errors_expected++;
      frame_beat = 1;
      frame_codeword = codeword;
      frame_mask = mask;
      frame_consistent = beat == 0;
    end else if (frame_beat == 0) begin
      frame_errors_expected++;
    end else begin
      if (codeword != frame_codeword || beat != frame_beat)
        frame_consistent = 0;
      frame_beat++;
    end

    if (frame_beat == IN_BEATS) begin
      if (frame_consistent) begin
        expect_t entry;
        entry.codeword = frame_codeword;
        entry.mask = frame_mask;
        entry.complete_cycle = core_cycle;
        expected.push_back(entry);
        codewords_in++;
      end else begin
        fail("bench stream error: a complete frame mixes codewords");
      end
      frame_beat = 0;
    end
  endfunction

  function automatic void source_flush();
    source_queue.delete();
    item_active = 0;
    idle_left = 0;
    credit = 0;
  endfunction

  always @(posedge core_clk) begin
    bit present;

    if (llr_valid && llr_ready) begin
      frame_model(llr_start, item.codeword, item.first + item_beat, item.mask);
      beats_accepted++;
      item_beat++;
      if (source_mode == SOURCE_LINE_RATE)
        credit -= LINE_BEAT_COST;
      if (item_beat == item.count)
        item_active = 0;
    end

    if (source_mode == SOURCE_LINE_RATE && (item_active || source_queue.size() > 0)) begin
      credit += LINE_CREDIT;
      if (credit / LINE_BEAT_COST > backlog_max)
        backlog_max = credit / LINE_BEAT_COST;
    end

    if (source_hold) begin
      present = 0;
    end else if (llr_valid && !llr_ready) begin
      present = 1;
    end else begin
      if (!item_active) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (source_queue.size() > 0) begin
          item = source_queue.pop_front();
          if (item.idle != 0) begin
            idle_left = item.count - 1;
          end else begin
            item_active = 1;
            item_beat = 0;
          end
        end
      end
      case (source_mode)
        SOURCE_RANDOM: present = item_active && random_range(0, 99) >= gap_percent;
        SOURCE_LINE_RATE: present = item_active && credit >= LINE_BEAT_COST;
        default: present = item_active;
      endcase
    end

    if (present) begin
      llr_valid <= 1'b1;
      llr_start <= item.start != 0 && item_beat == 0;
      llr_data <= llr_mem[item.codeword * IN_BEATS + item.first + item_beat];
    end else begin
      llr_valid <= 1'b0;
      llr_start <= 1'($urandom);
      llr_data <= {8'($urandom), $urandom};
    end
  end

  // output side

  always @(posedge core_clk) begin
    if (ready_force_low)
      dout_ready <= 1'b0;
    else if (ready_mode == READY_RANDOM)
      dout_ready <= random_range(0, 99) < ready_percent;
    else
      dout_ready <= 1'b1;
  end

  function automatic void take_beat();
    expect_t head;
    int candidates_before;

    if (expected.size() == 0) begin
      fail($sformatf("dout beat with no codeword expected (dout_data %016h, dout_last %0b)", dout_data, dout_last));
      return;
    end
    head = expected[0];

    if (out_beat == 0) begin
      out_mask = head.mask != 0 ? head.mask : ctrl_mask(head.complete_cycle, core_cycle);
      out_candidates = out_mask;
      out_reported = 0;
      in_codeword = 1;
      held_unsat = status_unsat;
      held_seq = status_seq;
      held_pass = status_pass;
      if (status_seq != 16'(seq_expected))
        fail($sformatf("status_seq %0d, expected %0d (codeword %0d)", status_seq, seq_expected, head.codeword));
      if (status_pass != (status_unsat == 0))
        fail($sformatf("status_pass %0b with status_unsat %0d", status_pass, status_unsat));
    end

    candidates_before = out_candidates;
    for (int r = 3; r <= 6; r++)
      if (out_candidates[r-3])
        if (out_word(r, head.codeword, out_beat) != dout_data || unsat_of(r, head.codeword) != int'(status_unsat))
          out_candidates[r-3] = 1'b0;

    if (out_candidates == 0 && !out_reported) begin
      string text = "";
      int matching = 0;
      for (int r = 3; r <= 6; r++) begin
        if (out_mask[r-3])
          text = {text, $sformatf(" [R=%0d: dout_data %016h status_unsat %0d]", r, out_word(r, head.codeword, out_beat), unsat_of(r, head.codeword))};
        if (out_word(r, head.codeword, out_beat) == dout_data && unsat_of(r, head.codeword) == int'(status_unsat))
          matching |= mask_of(r);
      end
      fail($sformatf("codeword %0d (seq %0d) beat %0d: dout_data %016h status_unsat %0d, expected%s; rotations allowed %s, matching %s",
                     head.codeword, seq_expected, out_beat, dout_data, status_unsat, text, mask_text(candidates_before), mask_text(matching)));
      out_reported = 1;
    end

    if (dout_last != (out_beat == OUT_BEATS - 1))
      fail($sformatf("codeword %0d beat %0d: dout_last %0b", head.codeword, out_beat, dout_last));

    beat_cycle = core_cycle;
    out_beat++;
    if (out_beat == OUT_BEATS) begin
      void'(expected.pop_front());
      out_beat = 0;
      in_codeword = 0;
      seq_expected++;
      if (cw_sent < 65535)
        cw_sent++;
      if (status_unsat != 0 && fail_sent < 65535)
        fail_sent++;
      last_unsat_sent = int'(status_unsat);
      completion_cycle.push_back(core_cycle);
    end
  endfunction

  function automatic void flush_after_core_reset();
    expected.delete();
    out_beat = 0;
    in_codeword = 0;
    hold_pending = 0;
    seq_expected = 0;
    cw_sent = 0;
    fail_sent = 0;
    last_unsat_sent = 0;
    frame_beat = 0;
    frame_errors_expected = 0;
  endfunction

  always @(posedge core_clk) begin
    bit quiet;
    bit resetting;

    if (!core_rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      core_release_edges = 1;
      core_release_cycle = core_cycle;
      flush_after_core_reset();
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end
    quiet = core_reset_edges > QUIET_AFTER_ASSERT || (core_reset_edges == 0 && core_release_edges <= QUIET_AFTER_RELEASE);
    resetting = core_reset_edges > 0 || core_release_edges <= QUIET_AFTER_RELEASE;

    if (core_window_armed) begin
      if (quiet && llr_ready)
        fail($sformatf("llr_ready high at edge %0d of core reset (%0d after release)", core_reset_edges, core_release_edges));
      if (quiet && dout_valid)
        fail($sformatf("dout_valid high at edge %0d of core reset (%0d after release)", core_reset_edges, core_release_edges));

      if (!resetting) begin
        if ($isunknown({llr_ready, dout_valid, dout_last, status_pass, status_unsat, status_seq}))
          fail("unknown value on a core control output");

        if (hold_pending) begin
          if (!dout_valid)
            fail("dout_valid fell before the beat was taken");
          else if (dout_data != held_data || dout_last != held_last)
            fail($sformatf("dout changed while waiting: %016h/%0b, held %016h/%0b", dout_data, dout_last, held_data, held_last));
        end

        if (in_codeword && (status_unsat != held_unsat || status_seq != held_seq || status_pass != held_pass))
          fail($sformatf("status changed within a codeword at beat %0d: unsat %0d seq %0d pass %0b, first beat %0d %0d %0b",
                         out_beat, status_unsat, status_seq, status_pass, held_unsat, held_seq, held_pass));
      end

      if (!quiet && dout_valid && dout_ready)
        take_beat();
    end

    hold_pending = !resetting && dout_valid && !dout_ready;
    held_data = dout_data;
    held_last = dout_last;
  end

  always @(posedge fabric_clk) begin
    if (fabric_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("unknown value on ahb_hreadyout or ahb_hresp");
      else if (ahb_hreadyout !== 1'b1)
        fail("ahb_hreadyout low");
      else if (ahb_hresp !== 1'b0)
        fail("ahb_hresp not OKAY");
    end
  end

  // inputs are driven a little after the edge, because Verilator lets a process
  // resumed by the edge update its nonblocking targets before the design samples them
  task automatic core_tick();
    @(posedge core_clk);
    #(DRIVE_SKEW_NS);
  endtask

  task automatic fabric_tick();
    @(posedge fabric_clk);
    #(DRIVE_SKEW_NS);
  endtask

  // ahb-lite master

  task automatic ahb_idle_drive();
    ahb_hsel <= 1'($urandom);
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= 12'($urandom);
    ahb_hwrite <= 1'($urandom);
    ahb_hsize <= HSIZE_WORD;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
  endtask

  // starts right after a fabric edge and ends right after one
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data);
    if (write && address == ADDR_CTRL && size == HSIZE_WORD && data >= 3 && data <= 6)
      ctrl_event(int'(data));
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
    fabric_tick();
    ahb_idle_drive();
    ahb_hwdata <= write ? data : $urandom;
    @(negedge fabric_clk);
    read_data = ahb_hrdata;
    fabric_tick();
    ahb_hwdata <= $urandom;
  endtask

  task automatic ahb_lock();
    while (ahb_busy)
      fabric_tick();
    ahb_busy = 1;
  endtask

  task automatic reg_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data);
    ahb_lock();
    fabric_tick();
    ahb_transfer(address, write, data, size, read_data);
    ahb_busy = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = HSIZE_WORD);
    logic [31:0] ignored;
    reg_access(address, 1'b1, data, size, ignored);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(address, 1'b0, 32'd0, HSIZE_WORD, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s (0x%03h) read %08h, expected %08h", name, address, data, value));
  endtask

  task automatic ctrl_write(int value);
    reg_write(ADDR_CTRL, 32'(value));
  endtask

  task automatic check_counters(string where);
    repeat (COPY_SETTLE_FABRIC) fabric_tick();
    reg_expect(ADDR_CW_COUNT, 32'(cw_sent), {"CW_COUNT ", where});
    reg_expect(ADDR_FAIL_COUNT, 32'(fail_sent), {"FAIL_COUNT ", where});
    reg_expect(ADDR_LAST_UNSAT, 32'(last_unsat_sent), {"LAST_UNSAT ", where});
    reg_expect(ADDR_FRAME_ERRORS, 32'(frame_errors_expected), {"FRAME_ERRORS ", where});
    reg_expect(ADDR_HAZARDS, 32'd0, {"HAZARDS ", where});
  endtask

  task automatic ahb_random_traffic();
    logic [31:0] data;
    logic [11:0] address;
    ahb_random_running = 1;
    while (ahb_random_enable) begin
      ahb_lock();
      fabric_tick();
      case (random_range(0, 5))
        0: ahb_transfer(ADDR_CTRL, 1'b1, 32'(random_range(0, 7)), HSIZE_WORD, data);
        1: ahb_transfer(ADDR_CTRL, 1'b1, 32'(random_range(3, 6)), 3'(random_range(0, 1)), data);
        2: begin
          // CTRL bits above 2 are not specified, so random data stays off CTRL
          address = 12'(random_range(2, 16) * 4);
          ahb_transfer(address, 1'b1, $urandom, HSIZE_WORD, data);
        end
        default: begin
          address = 12'(random_range(0, 9) * 4);
          ahb_transfer(address, 1'b0, 32'd0, HSIZE_WORD, data);
        end
      endcase
      ahb_busy = 0;
      repeat (random_range(0, 6)) fabric_tick();
    end
    ahb_random_running = 0;
  endtask

  // stimulus helpers

  task automatic push_beats(int codeword, int first, int count, bit start, int mask = 0);
    item_t entry;
    entry.idle = 0;
    entry.codeword = codeword;
    entry.first = first;
    entry.count = count;
    entry.start = int'(start);
    entry.mask = mask;
    source_queue.push_back(entry);
  endtask

  task automatic push_codeword(int codeword, int mask = 0);
    push_beats(codeword, 0, IN_BEATS, 1'b1, mask);
  endtask

  task automatic push_idle(int cycles);
    item_t entry;
    entry = '0;
    entry.idle = 1;
    entry.count = cycles;
    source_queue.push_back(entry);
  endtask

  function automatic bit source_empty();
    return source_queue.size() == 0 && !item_active && idle_left == 0;
  endfunction

  task automatic wait_input(int timeout, string what);
    int cycles = 0;
    while (!source_empty() && cycles < timeout) begin
      core_tick();
      cycles++;
    end
    if (!source_empty())
      fail($sformatf("%s: input not taken within %0d cycles (%0d items left, beat %0d of the current item)",
                     what, timeout, source_queue.size(), item_beat));
  endtask

  task automatic wait_drain(int timeout, string what);
    int cycles = 0;
    while (!(source_empty() && expected.size() == 0 && frame_beat == 0) && cycles < timeout) begin
      core_tick();
      cycles++;
    end
    if (!source_empty() || expected.size() != 0)
      fail($sformatf("%s: %0d codewords not sent within %0d cycles (input %s, output beat %0d)",
                     what, expected.size(), timeout, source_empty() ? "taken" : "pending", out_beat));
  endtask

  task automatic wait_beat_of(int sent, int beat);
    while (!(cw_sent == sent && out_beat >= beat) && cw_sent <= sent)
      core_tick();
  endtask

  // core reset from a core edge; returns after the first edge following release
  task automatic core_reset_pulse();
    core_tick();
    source_hold = 1;
    source_flush();
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) core_tick();
    core_rst_n <= 1'b1;
    core_tick();
    source_hold = 0;
  endtask

  task automatic wait_first_beat(longint accepted_before, string what);
    int edges = 1;
    while (beats_accepted == accepted_before && edges < FIRST_BEAT_EDGE) begin
      core_tick();
      edges++;
    end
    @(negedge core_clk);
    if (beats_accepted == accepted_before)
      fail($sformatf("%s: first llr beat not taken by edge %0d after the reset", what, FIRST_BEAT_EDGE));
  endtask

  // fabric reset from a fabric edge; returns right after the second edge following release
  task automatic fabric_reset_pulse(bit write_inside);
    logic [31:0] data;
    ahb_lock();
    fabric_tick();
    fabric_rst_n <= 1'b0;
    ctrl_event(DEFAULT_ROTATIONS);
    repeat (3) fabric_tick();
    if (write_inside) begin
      ahb_transfer(ADDR_CTRL, 1'b1, 32'd6, HSIZE_WORD, data);
      void'(ctrl_event_cycle.pop_back());
      void'(ctrl_event_value.pop_back());
      repeat (FABRIC_RESET_CYCLES - 5) fabric_tick();
    end else begin
      repeat (FABRIC_RESET_CYCLES - 3) fabric_tick();
    end
    fabric_rst_n <= 1'b1;
    repeat (2) fabric_tick();
  endtask

  // first transfer after a fabric reset, driven right after the second edge
  task automatic first_read_after_reset(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_transfer(address, 1'b0, 32'd0, HSIZE_WORD, data);
    ahb_busy = 0;
    if (data !== value)
      fail($sformatf("first %s read after reset %08h, expected %08h", name, data, value));
  endtask

  // an instant on neither clock's edge, so that an asynchronous reset does not race an edge
  task automatic wait_off_edge(int span_ps);
    longint now_ps;
    longint target_ps;
    longint core_half_ps = longint'(core_period_ns * 500.0 + 0.5);
    longint fabric_half_ps = longint'(FABRIC_PERIOD_NS * 500.0 + 0.5);
    longint phase_ps = longint'(fabric_phase_ns * 1000.0 + 0.5);
    now_ps = longint'($realtime * 1000.0 + 0.5);
    do
      target_ps = now_ps + longint'(random_range(1, span_ps));
    while (target_ps % core_half_ps == 0 || (target_ps - phase_ps) % fabric_half_ps == 0);
    #((target_ps - now_ps) * 1ps);
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 2) core_tick();
    fabric_tick();
    repeat (FABRIC_RESET_CYCLES + 2) fabric_tick();
    fabric_rst_n <= 1'b1;
    core_tick();
    core_rst_n <= 1'b1;
    repeat (4) fabric_tick();
    fabric_armed = 1;
    core_window_armed = 1;
    repeat (4) core_tick();
  endtask

  task automatic finish_run();
    if (!source_empty() || expected.size() != 0)
      fail($sformatf("run ended with %0d codewords outstanding", expected.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    logic [31:0] freeze;
    logic [31:0] bubbles;
    logic [31:0] hazards;
    longint cycles_since_reset;
    longint accounted;
    longint interval_sum;
    int intervals;
    int interval;
    for (int i = 0; i < WORKLOAD_CODEWORDS; i++)
      push_codeword(i, mask_of(DEFAULT_ROTATIONS));
    wait_drain(WORKLOAD_CODEWORDS * 2400 + 6000, "workload");

    begin
      string text = "";
      for (int i = 1; i < completion_cycle.size(); i++)
        text = {text, $sformatf(" %0d", completion_cycle[i] - completion_cycle[i-1])};
      $display("completion intervals:%s", text);
    end

    // the last codeword is sent while the decoder idles, so its spacing is not steady state
    interval_sum = 0;
    intervals = 0;
    for (int i = 4; i < completion_cycle.size() - 1; i++) begin
      interval_sum += completion_cycle[i] - completion_cycle[i-1];
      intervals++;
    end
    if (intervals < 5) begin
      fail("workload: too few completions to measure the interval");
      interval = 0;
    end else begin
      interval = int'((interval_sum + intervals / 2) / intervals);
    end
    $display("FIGURE interval_cycles %0d", interval);
    $display("FIGURE processors %0d", PROCESSORS);
    if (interval > INTERVAL_BOUND)
      fail($sformatf("interval %0d cycles above %0d", interval, INTERVAL_BOUND));

    repeat (COPY_SETTLE_FABRIC) fabric_tick();
    reg_read(ADDR_FREEZE_CYCLES, freeze);
    reg_read(ADDR_BUBBLE_STEPS, bubbles);
    reg_read(ADDR_HAZARDS, hazards);
    cycles_since_reset = core_cycle - core_release_cycle;
    $display("FREEZE_CYCLES %0d", freeze);
    $display("BUBBLE_STEPS %0d", bubbles);
    $display("HAZARDS %0d", hazards);
    if (hazards != 0)
      fail($sformatf("HAZARDS %0d, expected 0", hazards));

    // step 0 of every codeword freezes for at least 30 cycles
    if (freeze < WORKLOAD_CODEWORDS * STEP_CYCLES)
      fail($sformatf("FREEZE_CYCLES %0d below %0d for %0d codewords", freeze, WORKLOAD_CODEWORDS * STEP_CYCLES, WORKLOAD_CODEWORDS));

    // every cycle since reset is a freeze cycle or part of a real or bubble step
    accounted = longint'(freeze) + STEP_CYCLES * (longint'(bubbles) + WORKLOAD_CODEWORDS * DEFAULT_ROTATIONS * ROTATION_STEPS);
    $display("cycle accounting: %0d cycles since reset, %0d in freezes and steps", cycles_since_reset, accounted);
    if (cycles_since_reset - accounted < -2 * STEP_CYCLES || cycles_since_reset - accounted > 500)
      fail($sformatf("cycle accounting: %0d cycles since reset against %0d in freezes and steps", cycles_since_reset, accounted));

    check_counters("after the workload");
  endtask

  task automatic run_rotations();
    logic [31:0] data;
    int rotation_list[3] = '{3, 4, 6};

    require_difference(9, 3);
    require_difference(9, 4);
    require_difference(9, 6);
    require_difference(8, 3);

    foreach (rotation_list[i]) begin
      int r = rotation_list[i];
      ctrl_write(r);
      reg_expect(ADDR_CTRL, 32'(r), "CTRL");
      repeat (CONFIG_SETTLE_CYCLES) core_tick();
      push_codeword(8, mask_of(r));
      push_codeword(9, mask_of(r));
      push_codeword(random_range(1, 7), mask_of(r));
      wait_drain(3 * (r * ROTATION_STEPS * STEP_CYCLES + 1200) + 3000, $sformatf("rotations %0d", r));
      repeat (200) core_tick();
    end

    // two writes in a row, the last one wins
    ahb_lock();
    fabric_tick();
    ahb_transfer(ADDR_CTRL, 1'b1, 32'd4, HSIZE_WORD, data);
    ahb_transfer(ADDR_CTRL, 1'b1, 32'd6, HSIZE_WORD, data);
    ahb_busy = 0;
    reg_expect(ADDR_CTRL, 32'd6, "CTRL after two writes");
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(9, mask_of(6));
    wait_drain(6000, "two CTRL writes");

    // snapshot at step 0: the write lands while the next codeword loads behind the decoder
    push_codeword(9, mask_of(6));
    wait_input(3000, "snapshot, first codeword");
    repeat (150) core_tick();
    begin
      longint accepted = beats_accepted;
      push_codeword(8, mask_of(3));
      while (beats_accepted == accepted)
        core_tick();
    end
    repeat (50) core_tick();
    ctrl_write(3);
    wait_drain(8000, "snapshot");

    // a write while the next codeword waits complete behind a stopped one
    ctrl_write(DEFAULT_ROTATIONS);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    change_behind_held_output(1'b0);

    check_counters("after the rotations");
  endtask

  // with dout_ready low, codeword A stops before its last rotation while B waits
  // complete in the ring. A change of CTRL at that point must reach B and not A.
  task automatic change_behind_held_output(bit fabric_side);
    logic [31:0] first;
    logic [31:0] second;
    int codeword_a = fabric_side ? 9 : 8;
    int codeword_b = fabric_side ? 8 : 9;
    int rotations_a = fabric_side ? 3 : DEFAULT_ROTATIONS;
    int rotations_b = fabric_side ? DEFAULT_ROTATIONS : 3;
    int loaded = codewords_in;
    int cycles = 0;

    require_difference(codeword_a, 3);
    require_difference(codeword_b, 3);
    ready_mode = READY_HIGH;
    ready_force_low = 1;
    push_codeword(1, mask_of(rotations_a));
    push_codeword(2, mask_of(rotations_a));
    push_codeword(codeword_a, mask_of(rotations_a));
    push_codeword(codeword_b, mask_of(rotations_b));
    while (codewords_in < loaded + 4 && cycles < 4 * 2400) begin
      core_tick();
      cycles++;
    end
    if (codewords_in < loaded + 4)
      fail($sformatf("held output: codeword %0d not complete in the ring after %0d cycles", codeword_b, cycles));
    repeat (200) core_tick();

    if (fabric_side) begin
      fabric_reset_pulse(1'b0);
      first_read_after_reset(ADDR_CTRL, 32'd5, "CTRL");
    end else begin
      ctrl_write(3);
    end

    // bubble steps all through the hold show that A has not begun its last rotation
    repeat (COPY_SETTLE_FABRIC) fabric_tick();
    reg_read(ADDR_BUBBLE_STEPS, first);
    repeat (HELD_CYCLES) core_tick();
    reg_read(ADDR_BUBBLE_STEPS, second);
    $display("held output: BUBBLE_STEPS rose by %0d in %0d cycles after the change", second - first, HELD_CYCLES);
    if (second - first < HELD_CYCLES / STEP_CYCLES - 4)
      fail($sformatf("held output: BUBBLE_STEPS rose by %0d in %0d cycles, so codeword %0d was not waiting",
                     second - first, HELD_CYCLES, codeword_a));

    ready_force_low = 0;
    wait_drain(12000, "held output");
  endtask

  task automatic run_sparse();
    // one codeword, then nothing
    push_codeword(1);
    wait_drain(IN_BEATS + 2 * INTERVAL_BOUND + 1000, "single codeword");
    repeat (500) core_tick();

    // gaps between and within codewords
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_codeword(2);
    push_idle(random_range(100, 3000));
    push_codeword(8);
    push_idle(random_range(100, 3000));
    push_codeword(3);
    wait_input(12000, "gaps");
    source_mode = SOURCE_RANDOM;
    gap_percent = 40;
    push_codeword(4);
    push_idle(random_range(1, 50));
    push_codeword(5);
    wait_drain(16000, "gaps");
    check_counters("after the gaps");

    // line rate
    ready_mode = READY_HIGH;
    source_mode = SOURCE_LINE_RATE;
    backlog_max = 0;
    credit = 0;
    push_codeword(6);
    push_codeword(7);
    push_codeword(9);
    push_codeword(1);
    push_codeword(0);
    wait_drain(5 * 2100 + 4000, "line rate");
    $display("line rate: largest backlog %0d beats", backlog_max);
    if (backlog_max >= IN_BEATS)
      fail($sformatf("line rate: backlog reached %0d beats", backlog_max));
    source_mode = SOURCE_ALWAYS;
    check_counters("after line rate");
  endtask

  task automatic run_backpressure();
    int order[$];
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < 8; i++)
      order.push_back(i + 2);
    order.shuffle();
    foreach (order[i])
      push_codeword(order[i] % 10);

    // hold before the first beat
    ready_force_low = 1;
    while (!dout_valid)
      core_tick();
    repeat (3000) core_tick();
    ready_force_low = 0;

    // hold in the middle of a codeword
    wait_beat_of(2, random_range(10, 80));
    ready_force_low = 1;
    repeat (5000) core_tick();
    if (llr_ready)
      fail("llr_ready still high after 5000 cycles of dout_ready low");
    ready_force_low = 0;

    // hold on a last beat
    while (!(cw_sent >= 4 && dout_valid && dout_last))
      core_tick();
    ready_force_low = 1;
    repeat (4000) core_tick();
    ready_force_low = 0;

    wait_drain(30000, "backpressure");
    check_counters("after backpressure");

    last_rotation_wait();
  endtask

  // codeword C stops before its last rotation while the packer still holds the
  // area of A, and A's beats are paced across that point. The packer then
  // fetches while the write-backs of C's last real step drain.
  task automatic last_rotation_wait();
    logic [31:0] bubbles_before;
    logic [31:0] bubbles_after;
    int sent = cw_sent;
    int loaded = codewords_in;
    int waits;
    int longest_gap = 0;
    longint accepted;
    longint resumed;
    longint pace_start;
    longint previous_beat;
    longint last_beat;
    longint first_bubble;

    source_mode = SOURCE_ALWAYS;
    ready_mode = READY_HIGH;
    ready_force_low = 1;
    for (int cw = 3; cw <= 6; cw++)
      push_codeword(cw, mask_of(DEFAULT_ROTATIONS));

    // C complete, then the first beat of D once C has started
    while (codewords_in < loaded + 3)
      core_tick();
    accepted = beats_accepted;
    while (beats_accepted == accepted)
      core_tick();
    resumed = core_cycle;
    reg_read(ADDR_BUBBLE_STEPS, bubbles_before);

    // paced output of A
    while (core_cycle < resumed + PACE_LEAD)
      core_tick();
    pace_start = core_cycle;
    previous_beat = core_cycle;
    while (cw_sent == sent) begin
      ready_force_low = 0;
      core_tick();
      ready_force_low = 1;
      repeat (PACE_CYCLES - 1) core_tick();
      if (beat_cycle > previous_beat) begin
        if (beat_cycle - previous_beat > longest_gap)
          longest_gap = int'(beat_cycle - previous_beat);
        previous_beat = beat_cycle;
      end
    end
    last_beat = beat_cycle;
    ready_force_low = 0;

    // the bubble steps end with A's last beat, and each one dates back a step
    repeat (2 * STEP_CYCLES) core_tick();
    reg_read(ADDR_BUBBLE_STEPS, bubbles_after);
    waits = int'(bubbles_after - bubbles_before);
    first_bubble = last_beat - STEP_CYCLES * waits;
    $display("last rotation wait: %0d bubble steps, the first at cycle %0d or later, beats paced from cycle %0d to %0d, longest gap %0d",
             waits, first_bubble, pace_start, last_beat, longest_gap);
    if (waits < 2 || first_bubble < pace_start + 2 * STEP_CYCLES)
      fail($sformatf("last rotation wait: %0d bubble steps, the first from cycle %0d, not inside the paced output from cycle %0d",
                     waits, first_bubble, pace_start));

    // a beat may miss a pulse or two while its bank is busy
    if (longest_gap > 3 * PACE_CYCLES)
      fail($sformatf("last rotation wait: %0d cycles between paced beats", longest_gap));

    wait_drain(4 * 2400, "last rotation wait");
    check_counters("after the last rotation wait");
  endtask

  task automatic run_framing();
    source_mode = SOURCE_RANDOM;
    gap_percent = 10;
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    // a beat without start where beat 0 is expected
    push_beats(5, 0, 1, 1'b0);
    push_codeword(1);

    // early start: a partial codeword, then a full one
    push_beats(2, 0, 500, 1'b1);
    push_codeword(3);

    // late start: three beats without start
    push_beats(4, 10, 3, 1'b0);
    push_codeword(4);
    wait_drain(16000, "framing, first part");
    check_counters("after early and late starts");

    // repeated start, and a start on beat 959
    push_beats(6, 0, 1, 1'b1);
    push_codeword(6);
    push_beats(7, 0, IN_BEATS - 1, 1'b1);
    push_codeword(5);
    push_codeword(7);
    push_codeword(0);
    wait_drain(20000, "framing, second part");
    if (frame_errors_expected != 7)
      fail($sformatf("framing stream made %0d errors, expected 7", frame_errors_expected));
    check_counters("after repeated starts");
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    longint accepted;
    int values[2] = '{3, 6};

    require_difference(9, 3);
    require_difference(9, 6);

    ready_mode = READY_RANDOM;
    ready_percent = 90;
    foreach (values[n]) begin
      ctrl_write(values[n]);
      repeat (CONFIG_SETTLE_CYCLES) core_tick();
      push_codeword(8);
      push_codeword(9);
      push_codeword(1);
      push_codeword(2);

      // reset while a codeword is sent and the next ones decode and load
      wait_beat_of(cw_sent + 1, random_range(1, 90));
      core_reset_pulse();
      accepted = beats_accepted;
      push_codeword(9, mask_of(values[n]));
      push_codeword(8, mask_of(values[n]));
      push_codeword(3, mask_of(values[n]));
      fork
        wait_first_beat(accepted, "core reset");
        begin
          ahb_lock();
          fabric_tick();
          ahb_transfer(ADDR_CTRL, 1'b0, 32'd0, HSIZE_WORD, data);
          ahb_busy = 0;
          if (data !== 32'(values[n]))
            fail($sformatf("CTRL %08h right after the core reset, expected %08h", data, values[n]));
        end
      join
      wait_drain(3 * (values[n] * ROTATION_STEPS * STEP_CYCLES + 1200) + 4000, "after core reset");
      check_counters("after core reset");
    end

    core_reset_last_rotation();
  endtask

  // core resets across the last rotation
  task automatic core_reset_last_rotation();
    longint complete;
    longint latency;
    int sent;
    int cases = ROTATION_STEPS;
    int span_end = ROTATION_STEPS * STEP_CYCLES;

    ready_mode = READY_HIGH;
    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();

    // last llr beat to first output beat of a codeword alone, no reset
    sent = cw_sent;
    push_codeword(8, mask_of(3));
    while (expected.size() == 0)
      core_tick();
    complete = expected[0].complete_cycle;
    while (cw_sent == sent && out_beat == 0)
      core_tick();
    latency = core_cycle - complete;
    $display("last rotation resets: first output beat %0d cycles after the last llr beat", latency);
    wait_drain(3 * ROTATION_STEPS * STEP_CYCLES + 2000, "last rotation reference");

    for (int k = 0; k < cases; k++) begin
      longint offset = latency - span_end - STEP_CYCLES * (cases - k) + random_range(0, STEP_CYCLES - 1);
      int codeword = k % 10;

      sent = cw_sent;
      push_codeword((k + 5) % 10, mask_of(3));
      while (expected.size() == 0)
        core_tick();
      complete = expected[0].complete_cycle;
      while (core_cycle < complete + offset - 1)
        core_tick();
      if (cw_sent != sent || out_beat != 0)
        fail($sformatf("last rotation reset %0d: output began before the reset", k));
      core_reset_pulse();
      push_codeword(codeword, mask_of(3));
      wait_drain(IN_BEATS + 3 * ROTATION_STEPS * STEP_CYCLES + 2000, $sformatf("last rotation reset %0d", k));
      if (cw_sent != 1)
        fail($sformatf("last rotation reset %0d: %0d codewords after the reset, expected 1", k, cw_sent));
    end
    check_counters("after the last rotation resets");
  endtask

  task automatic run_fabric_reset();
    require_difference(9, 3);
    require_difference(9, 4);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(2, mask_of(3));
    push_codeword(9, mask_of(3));
    push_codeword(8, mask_of(5));
    push_codeword(1, mask_of(5));

    // codeword 9 decodes while the first one is sent and codeword 8 loads
    while (!(codewords_in >= 2 && (cw_sent > 0 || out_beat > 0)))
      core_tick();
    repeat (150) core_tick();
    fabric_reset_pulse(1'b1);
    first_read_after_reset(ADDR_CTRL, 32'd5, "CTRL");
    reg_expect(ADDR_ID, ID_VALUE, "ID after fabric reset");
    wait_drain(4 * (5 * ROTATION_STEPS * STEP_CYCLES + 1200) + 4000, "fabric reset");
    check_counters("after fabric reset");

    // a write in the first cycle after the reset
    fabric_reset_pulse(1'b0);
    begin
      logic [31:0] data;
      ahb_transfer(ADDR_CTRL, 1'b1, 32'd4, HSIZE_WORD, data);
      ahb_busy = 0;
    end
    reg_expect(ADDR_CTRL, 32'd4, "CTRL written in the first cycle after reset");
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(9, mask_of(4));
    wait_drain(4000, "write after fabric reset");
    check_counters("after the second fabric reset");

    // a fabric reset while the next codeword waits complete behind a stopped one
    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    change_behind_held_output(1'b1);
    check_counters("after a fabric reset behind a held output");

    // a core reset while fabric_rst_n is still held must bring the core back to
    // the default, because the registers behind the crossing are at their defaults.
    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    ahb_lock();
    fabric_tick();
    fabric_rst_n <= 1'b0;
    ctrl_event(DEFAULT_ROTATIONS);
    repeat (FABRIC_RESET_CYCLES) fabric_tick();
    core_reset_pulse();
    begin
      longint accepted = beats_accepted;
      push_codeword(9, mask_of(DEFAULT_ROTATIONS));
      wait_first_beat(accepted, "core reset under a fabric reset");
    end
    wait_drain(IN_BEATS + 5 * ROTATION_STEPS * STEP_CYCLES + 2000, "core reset under a fabric reset");
    fabric_tick();
    fabric_rst_n <= 1'b1;
    repeat (2) fabric_tick();
    first_read_after_reset(ADDR_CTRL, 32'd5, "CTRL");
    check_counters("after a core reset under a fabric reset");
  endtask

  // both resets at an instant chosen by the trigger, at their minimum lengths
  task automatic both_reset_pulse(int iteration);
    longint core_hold_ps = longint'(CORE_RESET_CYCLES * core_period_ns * 1000.0 + 0.5);
    longint fabric_hold_ps = longint'(FABRIC_RESET_CYCLES * FABRIC_PERIOD_NS * 1000.0 + 0.5);
    longint accepted;
    wait_off_edge(1200);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_random_enable = 0;
    source_hold = 1;
    source_flush();
    ctrl_event(DEFAULT_ROTATIONS);
    fork
      begin
        #(core_hold_ps * 1ps);
        core_rst_n = 1'b1;
        core_tick();
        source_mode = SOURCE_ALWAYS;
        source_hold = 0;
        accepted = beats_accepted;
        push_codeword(random_range(1, 9), mask_of(DEFAULT_ROTATIONS));
        wait_first_beat(accepted, $sformatf("reset %0d", iteration));
      end
      begin
        #(fabric_hold_ps * 1ps);
        fabric_rst_n = 1'b1;
        wait (!ahb_random_running);
        ahb_busy = 1;
        fabric_tick();
        fabric_tick();
        first_read_after_reset(ADDR_CTRL, 32'd5, "CTRL");
      end
    join
  endtask

  task automatic run_both_resets();
    int iterations = 5;
    void'($value$plusargs("iterations=%d", iterations));
    for (int n = 0; n < iterations; n++) begin
      int trigger = n % 6;

      // random traffic
      source_mode = random_range(0, 1) == 1 ? SOURCE_RANDOM : SOURCE_ALWAYS;
      gap_percent = random_range(0, 50);
      ready_mode = READY_RANDOM;
      ready_percent = random_range(20, 100);
      for (int i = 0; i < 4; i++)
        push_codeword(random_range(0, 11));
      ahb_random_enable = 1;
      fork
        ahb_random_traffic();
      join_none
      repeat (random_range(500, 5000)) core_tick();

      case (trigger)
        1: begin
          while (!(ahb_hsel && ahb_htrans == HTRANS_NONSEQ))
            fabric_tick();
        end
        2: begin
          ready_force_low = 1;
          while (!dout_valid && expected.size() != 0)
            core_tick();
          repeat (random_range(0, 20)) core_tick();
        end
        3: begin
          while (!(llr_valid && !llr_ready) && !source_empty())
            core_tick();
        end
        4: begin
          while (ahb_busy)
            fabric_tick();
          ahb_random_enable = 0;
          wait (!ahb_random_running);
          ctrl_write(random_range(3, 6));
          repeat (random_range(0, 12)) fabric_tick();
        end
        5: begin
          while (!(dout_valid && dout_ready))
            core_tick();
        end
        default: ;
      endcase

      both_reset_pulse(n);
      ready_force_low = 0;
      wait_drain(2 * (5 * ROTATION_STEPS * STEP_CYCLES + 1200), $sformatf("reset %0d", n));
      check_counters($sformatf("after reset %0d", n));
    end

    // normal traffic
    source_mode = SOURCE_ALWAYS;
    ready_mode = READY_HIGH;
    push_codeword(8, mask_of(DEFAULT_ROTATIONS));
    push_codeword(9, mask_of(DEFAULT_ROTATIONS));
    push_codeword(random_range(1, 7), mask_of(DEFAULT_ROTATIONS));
    wait_drain(3 * 2400 + 4000, "traffic after resets");
    check_counters("at the end");
  endtask

  task automatic run_undecodable();
    int sequence_list[5] = '{10, 0, 11, NOISE_CODEWORD, 8};
    for (int cw = 10; cw <= NOISE_CODEWORD; cw++)
      for (int r = 3; r <= 6; r++)
        if (unsat_of(r, cw) == 0)
          fail($sformatf("test data: codeword %0d decodes at %0d rotations", cw, r));

    foreach (sequence_list[i]) begin
      push_codeword(sequence_list[i], mask_of(DEFAULT_ROTATIONS));
      wait_drain(IN_BEATS + 2 * INTERVAL_BOUND + 1000, $sformatf("codeword %0d", sequence_list[i]));
      check_counters($sformatf("after codeword %0d", sequence_list[i]));
    end
    if (fail_sent < 3)
      fail($sformatf("only %0d failed codewords counted", fail_sent));

    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(11, mask_of(3));
    push_codeword(NOISE_CODEWORD, mask_of(3));
    push_codeword(9, mask_of(3));
    push_codeword(10, mask_of(3));
    wait_drain(4 * 1500 + 3000, "three rotations");
    check_counters("after three rotations");
  endtask

  task automatic run_registers();
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] unmapped[6] = '{12'h024, 12'h028, 12'h040, 12'h104, 12'h804, 12'hFFC};

    // reset values
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'd5, "CTRL");
    reg_expect(ADDR_CW_COUNT, 32'd0, "CW_COUNT");
    reg_expect(ADDR_FAIL_COUNT, 32'd0, "FAIL_COUNT");
    reg_expect(ADDR_LAST_UNSAT, 32'd0, "LAST_UNSAT");
    reg_expect(ADDR_FREEZE_CYCLES, 32'd0, "FREEZE_CYCLES");
    reg_expect(ADDR_HAZARDS, 32'd0, "HAZARDS");
    reg_expect(ADDR_FRAME_ERRORS, 32'd0, "FRAME_ERRORS");

    // an idle decoder issues one bubble step every 30 cycles
    repeat (COPY_SETTLE_FABRIC) fabric_tick();
    reg_read(ADDR_BUBBLE_STEPS, first);
    repeat (2400) core_tick();
    reg_read(ADDR_BUBBLE_STEPS, second);
    if (second - first < 2400 / STEP_CYCLES - 8 || second - first > 2400 / STEP_CYCLES + 8)
      fail($sformatf("BUBBLE_STEPS rose by %0d in 2400 idle cycles, expected about %0d", second - first, 2400 / STEP_CYCLES));

    // CTRL, read on the transfer after the write
    ahb_lock();
    fabric_tick();
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= ADDR_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= HSIZE_WORD;
    fabric_tick();
    ahb_haddr <= ADDR_CTRL;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= 32'd3;
    fabric_tick();
    ahb_idle_drive();
    ahb_hwdata <= $urandom;
    @(negedge fabric_clk);
    if (ahb_hrdata !== 32'd3)
      fail($sformatf("CTRL read right after a write of 3 returned %08h", ahb_hrdata));
    fabric_tick();
    ahb_busy = 0;
    ctrl_event(3);

    for (int v = 3; v <= 6; v++) begin
      ctrl_write(v);
      reg_expect(ADDR_CTRL, 32'(v), "CTRL");
    end

    // ignored values and sizes
    for (int v = 0; v < 8; v++) begin
      if (v >= 3 && v <= 6)
        continue;
      ctrl_write(v);
      reg_expect(ADDR_CTRL, 32'd6, $sformatf("CTRL after a write of %0d", v));
    end
    // values that a word write would take
    reg_write(ADDR_CTRL, 32'd4, HSIZE_BYTE);
    reg_expect(ADDR_CTRL, 32'd6, "CTRL after a byte write");
    reg_write(ADDR_CTRL, 32'd3, HSIZE_HALF);
    reg_expect(ADDR_CTRL, 32'd6, "CTRL after a halfword write");

    // idle transfers and an unselected slave are ignored
    ahb_lock();
    fabric_tick();
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_IDLE;
    ahb_haddr <= ADDR_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= HSIZE_WORD;
    fabric_tick();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_hwdata <= 32'd4;
    fabric_tick();
    ahb_idle_drive();
    ahb_hwdata <= 32'd4;
    fabric_tick();
    ahb_busy = 0;
    reg_expect(ADDR_CTRL, 32'd6, "CTRL after idle and unselected transfers");

    // an address phase held by another slave's wait state is taken once hready rises
    ahb_lock();
    fabric_tick();
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= ADDR_CTRL;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= HSIZE_WORD;
    hready_wait <= 1'b1;
    fabric_tick();
    ahb_hwdata <= 32'd3;
    hready_wait <= 1'b0;
    fabric_tick();
    ahb_idle_drive();
    ahb_hwdata <= 32'd4;
    fabric_tick();
    ahb_hwdata <= 32'd3;
    ahb_busy = 0;
    ctrl_event(4);
    reg_expect(ADDR_CTRL, 32'd4, "CTRL after a write behind a wait state");

    // a two-beat burst read
    ahb_lock();
    fabric_tick();
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= ADDR_ID;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= HSIZE_WORD;
    ahb_hburst <= 3'd1;
    fabric_tick();
    ahb_htrans <= HTRANS_SEQ;
    ahb_haddr <= ADDR_CTRL;
    @(negedge fabric_clk);
    first = ahb_hrdata;
    fabric_tick();
    ahb_idle_drive();
    @(negedge fabric_clk);
    second = ahb_hrdata;
    fabric_tick();
    ahb_busy = 0;
    if (first !== ID_VALUE || second !== 32'd4)
      fail($sformatf("burst read %08h %08h, expected %08h %08h", first, second, ID_VALUE, 32'd4));

    // read-only and unmapped addresses
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (logic [11:0] a = ADDR_CW_COUNT; a <= ADDR_FRAME_ERRORS; a += 4) begin
      reg_write(a, 32'h0000_5555);
      if (a != ADDR_BUBBLE_STEPS)
        reg_expect(a, 32'd0, $sformatf("register 0x%03h after a write", a));
    end
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, "unmapped address");
    end
    reg_write(12'h404, 32'd3);
    reg_expect(ADDR_CTRL, 32'd4, "CTRL after a write to 0x404");

    // the core decodes at the written value
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(9, mask_of(4));
    wait_drain(IN_BEATS + 2 * INTERVAL_BOUND + 1000, "registers");
    check_counters("after the register run");
  endtask

  task automatic run_reset_sweep();
    int offsets = 12;
    void'($value$plusargs("offsets=%d", offsets));
    require_difference(9, 3);
    require_difference(9, 6);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int n = 0; n < 2 * offsets; n++) begin
      bit fabric_side = n % 2 == 1;
      int offset = n / 2;
      int value = (n / 2) % 2 == 0 ? 3 : 6;
      int rotations;
      longint accepted;
      int codeword = 9;

      ctrl_write(value);
      if (fabric_side) begin
        repeat (offset) fabric_tick();
        fabric_reset_pulse(1'b0);
        first_read_after_reset(ADDR_CTRL, 32'd5, "CTRL");
        rotations = DEFAULT_ROTATIONS;
        push_codeword(codeword, mask_of(rotations));
      end else begin
        repeat (3 * offset + random_range(0, 2)) core_tick();
        core_reset_pulse();
        accepted = beats_accepted;
        rotations = value;
        push_codeword(codeword, mask_of(rotations));
        wait_first_beat(accepted, "sweep");
        reg_expect(ADDR_CTRL, 32'(value), "CTRL after core reset");
      end
      wait_drain(IN_BEATS + rotations * ROTATION_STEPS * STEP_CYCLES + 2000, $sformatf("sweep %0d", n));
      check_counters($sformatf("after sweep %0d", n));

      // back to the default before the next reset
      if (!fabric_side)
        fabric_reset_pulse(1'b0);
      ahb_busy = 0;
    end
  endtask

  bit random_writes_enable;
  bit random_writes_running;

  task automatic random_ctrl_writes();
    random_writes_running = 1;
    while (random_writes_enable) begin
      repeat (random_range(300, 3000)) core_tick();
      if (!random_writes_enable)
        break;
      if (random_range(0, 3) == 0)
        reg_write(ADDR_CTRL, 32'(random_range(3, 6)), 3'(random_range(0, 1)));
      else
        ctrl_write(random_range(0, 7));
    end
    random_writes_running = 0;
  endtask

  task automatic run_random();
    int count = 14;
    void'($value$plusargs("codewords=%d", count));
    source_mode = SOURCE_RANDOM;
    gap_percent = random_range(0, 30);
    ready_mode = READY_RANDOM;
    ready_percent = random_range(60, 100);
    random_writes_enable = 1;
    fork
      random_ctrl_writes();
    join_none

    for (int i = 0; i < count; i++) begin
      case (random_range(0, 9))
        0: push_beats(random_range(0, 11), 0, random_range(1, IN_BEATS - 1), 1'b1);
        1: push_beats(random_range(0, 11), random_range(0, 900), random_range(1, 3), 1'b0);
        2: push_idle(random_range(10, 2000));
        default: ;
      endcase
      push_codeword(random_range(0, 11));
    end

    while (!source_empty() || expected.size() != 0) begin
      if (random_range(0, 3) == 0) begin
        ready_force_low = 1;
        repeat (random_range(100, 3000)) core_tick();
        ready_force_low = 0;
      end
      repeat (random_range(500, 3000)) core_tick();
    end
    random_writes_enable = 0;
    wait (!random_writes_running);
    wait_drain(10000, "random traffic");
    check_counters("after random traffic");
  endtask

  // crossing observation

  real ctrl_change_ns[$];
  int ctrl_change_value[$];
  real frame_change_ns[int];
  real poll_edge_ns[$];
  logic [31:0] poll_data[$];

  // The core copy of CTRL and the core framing error count show at no port.
  // tb/ldpc_crossing_probe.sv, bound into the slice for the reset_timing run
  // only, writes them here; without it that run measures nothing and fails.
  logic [2:0] core_rotations = 'x;

  function automatic void note_core_rotations(logic [2:0] value);
    core_rotations = value;
    ctrl_change_ns.push_back($realtime);
    ctrl_change_value.push_back(int'(value));
  endfunction

  function automatic void note_frame_errors(logic [15:0] value);
    frame_change_ns[int'(value)] = $realtime;
  endfunction

  function automatic void clear_ctrl_changes();
    ctrl_change_ns.delete();
    ctrl_change_value.delete();
  endfunction

  // first change of the core copy of CTRL to value after the instant, or -1
  function automatic real ctrl_reached_ns(real after_ns, int value);
    foreach (ctrl_change_ns[i])
      if (ctrl_change_ns[i] > after_ns && ctrl_change_value[i] == value)
        return ctrl_change_ns[i];
    return -1.0;
  endfunction

  function automatic real lowest(real values[$]);
    real result = values.size() > 0 ? values[0] : 0.0;
    foreach (values[i])
      if (values[i] < result)
        result = values[i];
    return result;
  endfunction

  function automatic real highest(real values[$]);
    real result = values.size() > 0 ? values[0] : 0.0;
    foreach (values[i])
      if (values[i] > result)
        result = values[i];
    return result;
  endfunction

  function automatic void figure(string name, real values_ns[$], string unit, real unit_ns);
    if (values_ns.size() == 0) begin
      fail($sformatf("%s: no cases measured", name));
      return;
    end
    $display("FIGURE %s_ns %0.2f %0.2f", name, lowest(values_ns), highest(values_ns));
    $display("FIGURE %s_%s %0.2f %0.2f", name, unit, lowest(values_ns) / unit_ns, highest(values_ns) / unit_ns);
  endfunction

  // single reads of one address, an address phase on every fabric edge; call
  // right after a fabric edge, returns at the negedge after the last edge
  task automatic poll_register(input logic [11:0] address, input int reads);
    poll_edge_ns.delete();
    poll_data.delete();
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= HSIZE_WORD;
    ahb_hburst <= 3'd0;
    ahb_hprot <= 4'b0011;
    for (int i = 0; i < reads; i++) begin
      @(posedge fabric_clk);
      poll_edge_ns.push_back($realtime);
      if (i == reads - 1) begin
        #(DRIVE_SKEW_NS);
        ahb_idle_drive();
      end
      @(negedge fabric_clk);
      poll_data.push_back(ahb_hrdata);
    end
  endtask

  // asynchronous reset with both edges off the clock edges; returns at the release
  task automatic async_reset(input bit fabric_side, input real hold_ns, output real release_ns);
    wait_off_edge(1000);
    if (fabric_side) begin
      fabric_rst_n = 1'b0;
      ctrl_event(DEFAULT_ROTATIONS);
    end else begin
      core_rst_n = 1'b0;
    end
    #(hold_ns * 1ns);
    wait_off_edge(1000);
    if (fabric_side)
      fabric_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
    release_ns = $realtime;
  endtask

  // status after fabric_rst_n alone

  task automatic run_stale_status();
    int resets = 4;
    int reads = 48;
    void'($value$plusargs("resets=%d", resets));

    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    push_codeword(random_range(1, 9), mask_of(3));
    wait_drain(IN_BEATS + 3 * ROTATION_STEPS * STEP_CYCLES + 2000, "first codeword");
    if (cw_sent != 1)
      fail($sformatf("%0d codewords sent before the first fabric reset, expected 1", cw_sent));
    check_counters("before the first fabric reset");

    for (int n = 0; n < resets; n++) begin
      int length = n == 0 ? 1300 : random_range(1150, 1450);
      int old_count = cw_sent;
      int current;
      int stale_value = 0;
      int stale_edge = 0;
      int stale_reads = 0;
      int fresh_edge = 0;
      real release_ns;
      real drained_ns;
      string text = "";

      if (n > 0) begin
        ctrl_write(3);
        repeat (CONFIG_SETTLE_CYCLES) core_tick();
      end

      // a codeword completes while the fabric side is held in reset
      ahb_lock();
      fabric_tick();
      fork
        async_reset(1'b1, length * FABRIC_PERIOD_NS, release_ns);
        begin
          wait (!fabric_rst_n);
          push_codeword(random_range(1, 9), mask_of(3));
          wait_drain(IN_BEATS + 3 * ROTATION_STEPS * STEP_CYCLES + 2000, $sformatf("codeword under fabric reset %0d", n));
          drained_ns = $realtime;
        end
      join
      current = cw_sent;
      if (current != old_count + 1)
        fail($sformatf("fabric reset %0d: %0d codewords sent under the reset, expected 1", n, current - old_count));
      if (drained_ns > release_ns - 500.0)
        fail($sformatf("fabric reset %0d: codeword finished only %0.1f ns before the release", n, release_ns - drained_ns));

      // address phases from the fourth fabric edge after the release
      repeat (3) @(posedge fabric_clk);
      #(DRIVE_SKEW_NS);
      poll_register(ADDR_CW_COUNT, reads);
      fabric_tick();
      ahb_busy = 0;

      foreach (poll_data[i]) begin
        int value = int'(poll_data[i]);
        text = {text, $sformatf(" %0d", value)};
        if (value == current) begin
          if (fresh_edge == 0)
            fresh_edge = 4 + i;
        end else if (value != 0 || fresh_edge != 0) begin
          stale_reads++;
          if (stale_reads == 1) begin
            stale_value = value;
            stale_edge = 4 + i;
          end
        end
      end
      $display("fabric reset %0d, %0d fabric cycles, count %0d: CW_COUNT from fabric edge 4:%s", n, length, current, text);
      if (stale_reads > 0)
        fail($sformatf("stale status: CW_COUNT read %0d at fabric edge %0d after fabric reset %0d, expected 0 or %0d (%0d stale reads)",
                       stale_value, stale_edge, n, current, stale_reads));
      if (fresh_edge == 0)
        fail($sformatf("fabric reset %0d: CW_COUNT never read %0d in %0d reads", n, current, reads));
      else
        $display("fabric reset %0d: first read of %0d at fabric edge %0d", n, current, fresh_edge);
    end

    check_counters("after the fabric resets");
  endtask

  // reset and crossing timing

  // fabric_rst_n alone with CTRL at 3: the core copy returns to the default, and
  // a codeword whose last beat comes late enough takes 5 rotations
  task automatic fabric_reset_ctrl_timing();
    int cases = 48;
    real default_ns[$];
    real three_ns[$];
    real five_ns[$];
    require_difference(9, 3);

    for (int n = 0; n < cases; n++) begin
      int length = n == 0 ? 8 : n == 1 ? 28 : random_range(8, 28);
      int rotations;
      longint accepted;
      real release_ns;
      real beat_ns;
      real reached_ns;

      ctrl_write(3);
      repeat (CONFIG_SETTLE_CYCLES) core_tick();
      push_beats(9, 0, IN_BEATS - 1, 1'b1, mask_of(3) | mask_of(5));
      wait_input(2 * IN_BEATS, $sformatf("fabric reset case %0d", n));
      repeat (random_range(0, 40)) core_tick();

      clear_ctrl_changes();
      ahb_lock();
      async_reset(1'b1, length * FABRIC_PERIOD_NS, release_ns);
      ahb_busy = 0;
      if (core_rotations != 3'd3)
        fail($sformatf("fabric reset case %0d: core copy of CTRL %0d at the release, expected 3", n, core_rotations));

      // last beat, n core cycles after the release
      while ($realtime < release_ns + (n - 1) * core_period_ns)
        core_tick();
      accepted = beats_accepted;
      push_beats(9, IN_BEATS - 1, 1, 1'b0);
      while (beats_accepted == accepted)
        core_tick();
      beat_ns = $realtime - DRIVE_SKEW_NS - release_ns;

      wait_drain(IN_BEATS + 5 * ROTATION_STEPS * STEP_CYCLES + 2000, $sformatf("fabric reset case %0d", n));
      rotations = out_candidates == mask_of(3) ? 3 : out_candidates == mask_of(5) ? 5 : 0;
      if (rotations == 3)
        three_ns.push_back(beat_ns);
      else if (rotations == 5)
        five_ns.push_back(beat_ns);
      if (beat_ns >= 14 * FABRIC_PERIOD_NS && rotations != 5)
        fail($sformatf("fabric reset case %0d: last beat %0.2f ns after the release, %0d rotations, expected 5",
                       n, beat_ns, rotations));

      reached_ns = ctrl_reached_ns(release_ns, DEFAULT_ROTATIONS);
      if (reached_ns < 0.0) begin
        fail($sformatf("fabric reset case %0d: core copy of CTRL never returned to the default", n));
      end else begin
        default_ns.push_back(reached_ns - release_ns);
        if (reached_ns - release_ns > 14 * FABRIC_PERIOD_NS)
          fail($sformatf("fabric reset case %0d: core copy of CTRL at the default %0.2f ns after the release, bound %0.2f ns",
                         n, reached_ns - release_ns, 14 * FABRIC_PERIOD_NS));
      end
    end

    $display("fabric_rst_n and CTRL: %0d cases, %0d at 3 rotations, %0d at 5", cases, three_ns.size(), five_ns.size());
    figure("ctrl_default_after_fabric_reset", default_ns, "fabric_cycles", FABRIC_PERIOD_NS);
    if (three_ns.size() > 0)
      figure("last_beat_at_3_rotations_after_fabric_reset", three_ns, "fabric_cycles", FABRIC_PERIOD_NS);
    else
      $display("no case at 3 rotations after the fabric reset");
    figure("last_beat_at_5_rotations_after_fabric_reset", five_ns, "fabric_cycles", FABRIC_PERIOD_NS);
  endtask

  // core_rst_n alone, CTRL written before or during the reset
  task automatic core_reset_ctrl_timing();
    int cases = 40;
    int values[3] = '{3, 4, 6};
    real taken_ns[$];

    for (int n = 0; n < cases; n++) begin
      int value = values[n % 3];
      bit during = n % 2 == 1;
      int length = n == 0 ? 8 : n == 1 ? 220 : random_range(during ? 30 : 8, 220);
      real release_ns;
      real reached_ns;
      int cycles = 0;

      clear_ctrl_changes();
      if (during) begin
        fork
          async_reset(1'b0, length * core_period_ns, release_ns);
          begin
            wait (!core_rst_n);
            #(real'(random_range(0, int'(length * core_period_ns * 1000.0) - 10000)) * 1ps);
            ctrl_write(value);
            if (core_rst_n)
              fail($sformatf("core reset case %0d: CTRL write ended after the release", n));
          end
        join
      end else begin
        ctrl_write(value);
        repeat (random_range(0, 20)) fabric_tick();
        async_reset(1'b0, length * core_period_ns, release_ns);
      end

      while (!(core_rotations == 3'(value) && core_rst_n) && cycles < 100) begin
        fabric_tick();
        cycles++;
      end
      repeat (20) fabric_tick();

      reached_ns = ctrl_reached_ns(release_ns, value);
      foreach (ctrl_change_ns[i])
        if (ctrl_change_ns[i] > release_ns && ctrl_change_value[i] != value)
          fail($sformatf("core reset case %0d: core copy of CTRL took %0d after the release, CTRL is %0d",
                         n, ctrl_change_value[i], value));
      if (reached_ns < 0.0) begin
        fail($sformatf("core reset case %0d: core copy of CTRL never took %0d", n, value));
      end else begin
        taken_ns.push_back(reached_ns - release_ns);
        if (reached_ns - release_ns > 11 * FABRIC_PERIOD_NS)
          fail($sformatf("core reset case %0d (%0d cycles, write %s): CTRL reached the core %0.2f ns after the release, bound %0.2f ns",
                         n, length, during ? "during" : "before", reached_ns - release_ns, 11 * FABRIC_PERIOD_NS));
      end
    end

    $display("core_rst_n and CTRL: %0d cases", cases);
    figure("ctrl_after_core_reset", taken_ns, "fabric_cycles", FABRIC_PERIOD_NS);
  endtask

  // core_rst_n alone after a codeword: the old count must go within the bound
  task automatic core_reset_status_timing();
    int cases = 32;
    real old_ns[$];

    ctrl_write(3);
    repeat (CONFIG_SETTLE_CYCLES) core_tick();
    for (int n = 0; n < cases; n++) begin
      int length = n == 0 ? 8 : n == 1 ? 220 : random_range(8, 220);
      int reads = int'(length * core_period_ns / FABRIC_PERIOD_NS) + 60;
      int old_count;
      bit cleared = 0;
      real release_ns;
      real last_old_ns = -1.0;

      push_codeword(random_range(1, 9), mask_of(3));
      wait_drain(IN_BEATS + 3 * ROTATION_STEPS * STEP_CYCLES + 2000, $sformatf("core reset status case %0d", n));
      old_count = cw_sent;
      repeat (COPY_SETTLE_FABRIC) fabric_tick();

      ahb_lock();
      fabric_tick();
      fork
        poll_register(ADDR_CW_COUNT, reads);
        begin
          repeat (8) fabric_tick();
          async_reset(1'b0, length * core_period_ns, release_ns);
        end
      join
      fabric_tick();
      ahb_busy = 0;

      if (poll_data[0] != 32'(old_count))
        fail($sformatf("core reset status case %0d: CW_COUNT %0d before the reset, expected %0d", n, poll_data[0], old_count));
      foreach (poll_data[i]) begin
        if (poll_data[i] == 32'(old_count) && !cleared) begin
          if (poll_edge_ns[i] > release_ns)
            last_old_ns = poll_edge_ns[i];
        end else if (poll_data[i] == 32'd0) begin
          cleared = 1;
        end else begin
          fail($sformatf("core reset status case %0d: CW_COUNT read %0d %0.2f ns after the release, expected 0",
                         n, poll_data[i], poll_edge_ns[i] - release_ns));
          break;
        end
      end
      if (!cleared)
        fail($sformatf("core reset status case %0d: CW_COUNT still %0d after %0d reads", n, old_count, reads));
      if (last_old_ns >= 0.0) begin
        old_ns.push_back(last_old_ns - release_ns);
        if (last_old_ns - release_ns > 36 * core_period_ns)
          fail($sformatf("core reset status case %0d (%0d cycles): CW_COUNT read %0d %0.2f ns after the release, bound %0.2f ns",
                         n, length, old_count, last_old_ns - release_ns, 36 * core_period_ns));
      end
    end

    $display("core_rst_n and status: %0d cases", cases);
    figure("old_count_after_core_reset", old_ns, "core_cycles", core_period_ns);
  endtask

  // fabric_rst_n alone: defaults until the first fresh snapshot
  task automatic fabric_reset_status_timing();
    int cases = 40;
    int reads = 40;
    int count;
    real default_ns[$];
    real fresh_ns[$];

    push_codeword(random_range(1, 9), mask_of(3));
    wait_drain(IN_BEATS + 3 * ROTATION_STEPS * STEP_CYCLES + 2000, "fabric reset status");
    check_counters("before the fabric reset sweep");
    count = cw_sent;

    for (int n = 0; n < cases; n++) begin
      int length = n == 0 ? 8 : random_range(8, 28);
      int fresh = -1;
      real release_ns;

      ahb_lock();
      repeat (random_range(1, 6)) fabric_tick();
      async_reset(1'b1, length * FABRIC_PERIOD_NS, release_ns);

      // first address phase at the third edge, the first one out of reset
      repeat (2) @(posedge fabric_clk);
      #(DRIVE_SKEW_NS);
      poll_register(ADDR_CW_COUNT, reads);
      fabric_tick();
      ahb_busy = 0;

      foreach (poll_data[i]) begin
        if (fresh < 0 && poll_data[i] == 32'(count)) begin
          fresh = i;
        end else if (fresh < 0 ? poll_data[i] != 32'd0 : poll_data[i] != 32'(count)) begin
          fail($sformatf("fabric reset status case %0d: CW_COUNT read %0d %0.2f ns after the release, expected %s",
                         n, poll_data[i], poll_edge_ns[i] - release_ns, fresh < 0 ? "0 or the count" : "the count"));
          break;
        end
      end
      if (fresh < 0) begin
        fail($sformatf("fabric reset status case %0d: CW_COUNT not %0d within %0d reads", n, count, reads));
      end else begin
        fresh_ns.push_back(poll_edge_ns[fresh] - release_ns);
        if (fresh > 0)
          default_ns.push_back(poll_edge_ns[fresh - 1] - release_ns);
      end
    end

    $display("fabric_rst_n and status: %0d cases", cases);
    figure("last_default_read_after_fabric_reset", default_ns, "fabric_cycles", FABRIC_PERIOD_NS);
    figure("first_fresh_read_after_fabric_reset", fresh_ns, "fabric_cycles", FABRIC_PERIOD_NS);
  endtask

  // no reset: a CTRL write to the core, and the age of a status snapshot
  task automatic crossing_timing();
    int writes = 400;
    int errors_made = 300;
    int reads = int'(errors_made * 110 * core_period_ns / FABRIC_PERIOD_NS) + 100;
    int value = DEFAULT_ROTATIONS;
    int previous;
    int skipped = 0;
    int over = 0;
    real write_ns[$];
    real age_ns[$];
    real stale_ns[$];

    for (int n = 0; n < writes; n++) begin
      logic [31:0] data;
      int next_value;
      int cycles = 0;
      real written_ns;
      real reached_ns;

      do
        next_value = random_range(3, 6);
      while (next_value == value);
      value = next_value;

      clear_ctrl_changes();
      ahb_lock();
      repeat (random_range(1, 12)) fabric_tick();
      ahb_transfer(ADDR_CTRL, 1'b1, 32'(value), HSIZE_WORD, data);
      written_ns = $realtime - DRIVE_SKEW_NS;
      ahb_busy = 0;
      while (core_rotations != 3'(value) && cycles < 100) begin
        core_tick();
        cycles++;
      end
      repeat (random_range(0, 2)) core_tick();

      reached_ns = ctrl_reached_ns(written_ns, value);
      if (reached_ns < 0.0) begin
        fail($sformatf("CTRL write %0d: %0d never reached the core", n, value));
      end else begin
        write_ns.push_back(reached_ns - written_ns);
        if (reached_ns - written_ns > 8 * FABRIC_PERIOD_NS)
          over++;
      end
    end
    if (over > 0)
      fail($sformatf("%0d of %0d CTRL writes reached the core later than %0.2f ns after the data phase, the latest after %0.2f ns",
                     over, writes, 8 * FABRIC_PERIOD_NS, highest(write_ns)));

    // stray beats step FRAME_ERRORS at random core cycles, so that the changes
    // fall at every phase of the fabric clock
    frame_change_ns.delete();
    ahb_lock();
    fabric_tick();
    fork
      poll_register(ADDR_FRAME_ERRORS, reads);
      for (int n = 0; n < errors_made; n++) begin
        repeat (random_range(40, 110)) core_tick();
        push_beats(random_range(0, 11), random_range(0, IN_BEATS - 1), 1, 1'b0);
      end
    join
    fabric_tick();
    ahb_busy = 0;

    over = 0;
    previous = int'(poll_data[0]);
    foreach (poll_data[i]) begin
      int shown = int'(poll_data[i]);
      if (!frame_change_ns.exists(shown) && shown != 0) begin
        fail($sformatf("FRAME_ERRORS read %0d with no such count in the core", shown));
        break;
      end

      // how long the core had moved past the value that this read returned
      if (frame_change_ns.exists(shown + 1) && frame_change_ns[shown + 1] < poll_edge_ns[i]) begin
        stale_ns.push_back(poll_edge_ns[i] - frame_change_ns[shown + 1]);
        if (poll_edge_ns[i] - frame_change_ns[shown + 1] > 24 * core_period_ns)
          over++;
      end

      if (shown != previous) begin
        if (shown < previous) begin
          fail($sformatf("FRAME_ERRORS read %0d after %0d", shown, previous));
          break;
        end
        skipped += shown - previous - 1;
        age_ns.push_back(poll_edge_ns[i] - frame_change_ns[shown]);
      end
      previous = shown;
    end
    if (previous != frame_errors_expected)
      fail($sformatf("FRAME_ERRORS read %0d at the end of the poll, expected %0d", previous, frame_errors_expected));
    if (over > 0)
      fail($sformatf("%0d of %0d reads returned a count that the core had passed more than %0.2f ns before, the oldest by %0.2f ns",
                     over, stale_ns.size(), 24 * core_period_ns, highest(stale_ns)));

    $display("crossings without reset: %0d CTRL writes, %0d status changes read, %0d not seen", writes, age_ns.size(), skipped);
    figure("ctrl_write_to_core", write_ns, "fabric_cycles", FABRIC_PERIOD_NS);
    figure("status_change_to_first_read", age_ns, "core_cycles", core_period_ns);
    figure("status_read_staleness", stale_ns, "core_cycles", core_period_ns);
  endtask

  task automatic run_reset_timing();
    fabric_reset_ctrl_timing();
    core_reset_ctrl_timing();
    core_reset_status_timing();
    fabric_reset_status_timing();
    crossing_timing();
    check_counters("after the timing sweeps");
  endtask

  // main

  initial begin
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    llr_valid = 1'b0;
    llr_start = 1'b0;
    llr_data = '0;
    dout_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = '0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    hready_wait = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    core_cycle = 0;
    source_queue.delete();
    item = '0;
    item_active = 0;
    item_beat = 0;
    idle_left = 0;
    source_hold = 0;
    source_mode = SOURCE_ALWAYS;
    gap_percent = 0;
    credit = 0;
    backlog_max = 0;
    beats_accepted = 0;
    frame_beat = 0;
    frame_codeword = 0;
    frame_mask = 0;
    frame_consistent = 0;
    frame_errors_expected = 0;
    codewords_in = 0;
    out_beat = 0;
    out_candidates = 0;
    out_mask = 0;
    out_reported = 0;
    in_codeword = 0;
    hold_pending = 0;
    seq_expected = 0;
    beat_cycle = 0;
    cw_sent = 0;
    fail_sent = 0;
    last_unsat_sent = 0;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    ready_force_low = 0;
    core_window_armed = 0;
    core_reset_edges = 0;
    core_release_edges = 1000;
    fabric_armed = 0;
    ahb_busy = 0;
    ahb_random_enable = 0;
    ahb_random_running = 0;
    random_writes_enable = 0;
    random_writes_running = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.95;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    void'($urandom(seed));
    fabric_phase_ns = real'(random_range(1, 2499)) / 1000.0;
    $display("run %s, seed %0d, core_clk %0.3f ns, fabric_clk %0.3f ns from %0.3f ns",
             test_name, seed, core_period_ns, FABRIC_PERIOD_NS, fabric_phase_ns);

    case (test_name)
      "workload": watchdog_ns = 60_000;
      "core_reset": watchdog_ns = 160_000;
      "both_resets": watchdog_ns = 120_000;
      "reset_sweep": watchdog_ns = 160_000;
      "random": watchdog_ns = 150_000;
      "reset_timing": watchdog_ns = 500_000;
      default: watchdog_ns = 80_000;
    endcase

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(fabric_phase_ns);
        forever #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
      end
      begin
        #(watchdog_ns * 1ns);
        fail($sformatf("watchdog: run %s not finished after %0d ns", test_name, watchdog_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    load_cases();
    start_up();

    case (test_name)
      "workload": run_workload();
      "rotations": run_rotations();
      "sparse": run_sparse();
      "backpressure": run_backpressure();
      "framing": run_framing();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "undecodable": run_undecodable();
      "registers": run_registers();
      "reset_sweep": run_reset_sweep();
      "random": run_random();
      "stale_status": run_stale_status();
      "reset_timing": run_reset_timing();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
