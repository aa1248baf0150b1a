`timescale 1ns/1ps

module track_formatter_tb;

  import track_model_pkg::*;
  import formatter_scoreboard_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 11.3;
  localparam real TEST_PERIOD_NS = 10.0;
  localparam real RESET_NS = 160.0;
  localparam real LONG_RESET_NS = 30000.0;
  localparam real SHORT_RESET_NS = 2000.0;
  localparam int HELD_SETS = 5;
  localparam int HELD_LENGTH = 32;
  localparam int TAIL_BITS = 24;
  localparam int QUIET_CYCLES = 300;

  // cw_ready is a register behind the core copy's loaded flag, which a ring reset clears at the third clk edge
  // after it falls, so a word can still be taken at the fourth
  localparam int READY_EDGES_IN_RING_RESET = 4;

  // ring position of node 0 to 4: the top is first, then groups 1, 0, 2 and 3
  localparam int NODE_POSITION[5] = '{2, 1, 3, 4, 0};

  real period_ns = 7.5;
  string test_name = "workload";
  int unsigned run_seed = 1;
  int sweep_steps = 28;
  real watchdog_ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [63:0] cw_data = '0;
  logic cw_valid = 1'b0;
  logic cw_ready;
  logic [127:0] chan_data;
  logic [31:0] chan_valid;
  logic [31:0] chan_ready = '1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic test_clk = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_out;

  track_formatter dut (
    .clk(clk),
    .rst_n(rst_n),
    .cw_data(cw_data),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .chan_data(chan_data),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(20'h00000),
    .scan_out(scan_out)
  );

  formatter_scoreboard board;

  // clocks

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // a slip stretches one low phase of ring_clk, which moves its phase against clk
  real ring_slip_ns = 0.0;

  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      if (!ring_clk && ring_slip_ns > 0.0) begin
        #(ring_slip_ns);
        ring_slip_ns = 0.0;
      end
    end
  end

  initial
    forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;

  // errors

  int errors = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    int total;
    total = errors + board.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", total);
    $finish;
  endfunction

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("  cw_valid %0d cw_ready %0d, %0d words queued, %0d accepted since core reset, %0d sets written",
             cw_valid, cw_ready, word_queue.size(), board.words.size(), board.sets.size());
    $display("  chan_valid %h, %0d cycles without a beat or a word", chan_valid, quiet_cycles);
    finish_run();
  endtask

  // reset bookkeeping

  bit in_ring_reset = 1'b0;
  int ring_reset_samples = 0;
  int ring_posedges = 0;
  int ready_token = 0;
  bit ready_blocked = 1'b0;
  bit ready_seen = 1'b0;

  always @(posedge ring_clk)
    ring_posedges++;

  // register ring state

  typedef struct {
    bit frame;
    bit [7:0] value;
    bit uncertain;
    int read_kind;
    bit [7:0] read_value;
    int node;
    bit [7:0] address;
    real pass_time;
    int packet;
  } ring_entry_t;

  typedef struct {
    bit [2:0][7:0] bytes;
    int id;
    int sent;
    bit force_send;
  } ring_packet_t;

  ring_entry_t ring_pipe[$];
  ring_packet_t ring_tx[$];
  ring_packet_t ring_current;
  int ring_byte = -1;
  int ring_gap = 0;
  int ring_next_id = 0;
  int ring_quiet_negedges = 0;
  int ring_low_negedges = 0;
  bit [7:0] ring_results[int];
  real ring_driven[int];

  // codeword input and channel ports

  bit [63:0] word_queue[$];
  int enqueued_words = 0;
  int input_gap_percent = 0;
  bit offer_taken = 1'b0;
  longint accepted_total = 0;
  int ready_mode = 0;
  int hold_low[TRACKS];
  int quiet_cycles = 0;
  int word_pattern = 0;
  longint cycle = 0;

  // throughput window
  bit measuring = 1'b0;
  longint measured_words = 0;
  longint first_word_cycle = 0;
  longint last_word_cycle = 0;
  int stalled_cycles = 0;

  function automatic bit [63:0] next_word();
    case (word_pattern)
      1: return 64'h0;
      2: return '1;
      default: return {$urandom, $urandom};
    endcase
  endfunction

  always @(negedge clk) begin
    if (!cw_valid || offer_taken) begin
      offer_taken = 1'b0;
      if (word_queue.size() > 0 && $urandom_range(99) >= input_gap_percent) begin
        cw_data = word_queue.pop_front();
        cw_valid = 1'b1;
      end
      else begin
        cw_valid = 1'b0;
        cw_data = {$urandom, $urandom};
      end
    end

    for (int t = 0; t < TRACKS; t++) begin
      case (ready_mode)
        1: begin
          if (hold_low[t] > 0)
            hold_low[t]--;
          else if ($urandom_range(999) < 3)
            hold_low[t] = $urandom_range(40, 1);
          else if ($urandom_range(99999) < 5)
            hold_low[t] = $urandom_range(700, 200);
          chan_ready[t] = (hold_low[t] == 0);
        end
        2: chan_ready[t] = ($urandom_range(99) >= 10);
        4: begin
          if (hold_low[t] > 0)
            hold_low[t]--;
          else if ($urandom_range(999) < 4)
            hold_low[t] = $urandom_range(60, 1);
          chan_ready[t] = (hold_low[t] == 0) && ($urandom_range(99) >= 25);
        end
        3: chan_ready[t] = 1'b0;
        default: chan_ready[t] = 1'b1;
      endcase
    end
  end

  logic [31:0] last_valid = '0;
  logic [31:0] last_ready = '0;
  logic [127:0] last_data = '0;

  // sampled just ahead of the rising edge, so a zero-delay netlist reads the same values as the RTL
  always begin
    @(negedge clk);
    #(period_ns / 2.0 - 0.05);
    cycle++;
    if (checking)
      sample_core();
  end

  task automatic sample_core();
    bit any_valid;
    if (!rst_n) begin
      if (cw_ready !== 1'b0)
        fail("cw_ready high during core reset");
      if (chan_valid !== '0)
        fail($sformatf("chan_valid %h during core reset", chan_valid));
      last_valid = '0;
      quiet_cycles = 0;
      return;
    end

    if (in_ring_reset) begin
      ring_reset_samples++;
      if (ring_reset_samples > READY_EDGES_IN_RING_RESET && cw_ready === 1'b1)
        fail($sformatf("cw_ready high at clk edge %0d of a ring reset", ring_reset_samples));
    end
    if (cw_ready === 1'b1) begin
      if (ready_blocked)
        fail("cw_ready high before the reload after a reset can have been loaded");
      ready_seen = 1'b1;
    end

    // codeword transfer
    if (cw_valid && cw_ready === 1'b1) begin
      board.accept_word(cw_data, cycle);
      accepted_total++;
      offer_taken = 1'b1;
      stalled_cycles = 0;
      if (measuring) begin
        if (measured_words == 0)
          first_word_cycle = cycle;
        measured_words++;
        last_word_cycle = cycle;
      end
    end
    else if (cw_valid)
      stalled_cycles++;

    // channel beats
    any_valid = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      if (last_valid[t] && !last_ready[t]) begin
        if (!chan_valid[t])
          fail($sformatf("track %0d dropped chan_valid before its beat was taken", t));
        else if (chan_data[4*t +: 4] != last_data[4*t +: 4])
          fail($sformatf("track %0d changed chan_data before its beat was taken", t));
      end
      if (!chan_valid[t])
        continue;
      any_valid = 1'b1;
      board.present(t, cycle);
      if (chan_ready[t])
        board.beat(t, chan_data[4*t +: 4]);
    end
    last_valid = chan_valid;
    last_ready = chan_ready;
    last_data = chan_data;
    if (any_valid || cw_valid)
      quiet_cycles = 0;
    else
      quiet_cycles++;
  endtask

  // register ring

  function automatic bit node_exists(bit [7:0] first);
    return first[6:3] == 4'b0000 && first[2:0] <= 3'd4;
  endfunction

  function automatic void check_ring_output(ring_entry_t entry);
    bit [7:0] expected;
    bit good;
    expected = (entry.read_kind == 1) ? entry.read_value : entry.value;
    good = (ring_out_frame == entry.frame) && (entry.read_kind == 2 || ring_out == expected);
    if (entry.uncertain && !good)
      good = (ring_out == 8'h00 && !ring_out_frame) || (ring_out_frame == entry.frame && ring_out == entry.value);
    if (!good)
      fail($sformatf("ring_out %h frame %0d, expected %h frame %0d", ring_out, ring_out_frame, expected,
                     entry.frame));
    else if (entry.read_kind == 2 && !entry.uncertain)
      board.check_status(entry.node, entry.address, ring_out, entry.pass_time);
    if (entry.packet >= 0)
      ring_results[entry.packet] = ring_out;
  endfunction

  // bytes are driven and ring_out is compared at the falling edge, five ring cycles after the byte went in
  task automatic ring_step();
    ring_entry_t entry;
    bit [7:0] first;
    bit status;

    if (in_ring_reset) begin
      ring_low_negedges++;
      if (ring_low_negedges > 1 && (ring_out != 8'h00 || ring_out_frame))
        fail("ring_out not held low during ring reset");
    end
    else begin
      ring_low_negedges = 0;
      ring_quiet_negedges++;
    end
    if (ring_pipe.size() >= 5)
      check_ring_output(ring_pipe.pop_front());

    entry.frame = 1'b0;
    entry.value = 8'($urandom);
    entry.uncertain = in_ring_reset || ring_quiet_negedges < 6;
    entry.read_kind = 0;
    entry.read_value = 8'h00;
    entry.node = 0;
    entry.address = 8'h00;
    entry.pass_time = 0.0;
    entry.packet = -1;

    if (ring_byte < 0 && ring_gap > 0)
      ring_gap--;
    else if (ring_byte < 0 && ring_tx.size() > 0 && (ring_tx[0].force_send || ring_quiet_negedges >= 6)) begin
      ring_current = ring_tx.pop_front();
      ring_byte = 0;
    end

    if (ring_byte >= 0) begin
      entry.value = ring_current.bytes[ring_byte];
      entry.frame = (ring_byte == 0);
      if (ring_byte == 2) begin
        first = ring_current.bytes[0];
        entry.packet = ring_current.id;
        entry.node = first[2:0];
        entry.address = ring_current.bytes[1];
        if (node_exists(first)) begin
          entry.pass_time = $realtime + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * NODE_POSITION[first[2:0]];
          if (first[7]) begin
            if (!entry.uncertain)
              board.write_register(first[2:0], ring_current.bytes[1], ring_current.bytes[2], entry.pass_time);
          end
          else begin
            entry.read_value = board.register_value(first[2:0], ring_current.bytes[1], status);
            entry.read_kind = status ? 2 : 1;
          end
        end
        ring_driven[ring_current.id] = $realtime;
      end
      else if (ring_byte == ring_current.sent - 1) begin
        ring_driven[ring_current.id] = $realtime;
        ring_results[ring_current.id] = 8'h00;
        ring_byte = 2;
      end
      ring_byte++;
      if (ring_byte == 3) begin
        ring_byte = -1;
        ring_gap = $urandom_range(2);
        if (ring_current.sent < 3 || ring_current.force_send)
          ring_gap = 0;
      end
    end

    ring_in = entry.value;
    ring_in_frame = entry.frame;
    ring_pipe.push_back(entry);
  endtask

  always @(negedge ring_clk)
    if (checking)
      ring_step();

  // a packet cut after byte 0 or 1 (sent 1 or 2), or one forced, is followed at once by the next one queued
  task automatic ring_send(bit [7:0] first, bit [7:0] address, bit [7:0] value, int sent, bit force_send,
                           output int id);
    ring_packet_t packet;
    id = ring_next_id;
    ring_next_id++;
    packet.bytes = {value, address, first};
    packet.id = id;
    packet.sent = sent;
    packet.force_send = force_send;
    ring_tx.push_back(packet);
  endtask

  task automatic ring_write(int node, bit [7:0] address, bit [7:0] value);
    int id;
    ring_send({1'b1, 4'b0000, 3'(node)}, address, value, 3, 1'b0, id);
    while (!ring_driven.exists(id))
      @(negedge ring_clk);
  endtask

  task automatic ring_read(int node, bit [7:0] address, output bit [7:0] value);
    int id;
    ring_send({1'b0, 4'b0000, 3'(node)}, address, 8'($urandom), 3, 1'b0, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    value = ring_results[id];
  endtask

  task automatic ring_expect(int node, bit [7:0] address, bit [7:0] expected, string what);
    bit [7:0] value;
    ring_read(node, address, value);
    if (value != expected)
      fail($sformatf("%s: node %0d address %h read %h, expected %h", what, node, address, value, expected));
  endtask

  task automatic ring_idle(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  task automatic ring_flush();
    while (ring_tx.size() > 0 || ring_byte >= 0)
      @(negedge ring_clk);
    ring_idle(7);
  endtask

  // resets

  // reset edges fall early in a clk period, away from the sample point just before the rising edge
  task automatic core_safe_phase();
    @(posedge clk);
    #(period_ns * (0.1 + 0.3 * real'($urandom_range(100)) / 100.0));
  endtask

  task automatic assert_resets(bit core, bit ring);
    if (core) begin
      rst_n = 1'b0;
      board.core_reset_begin(checking);
    end
    if (ring) begin
      ring_rst_n = 1'b0;
      in_ring_reset = 1'b1;
      ring_reset_samples = 0;
      board.ring_reset_begin();
      foreach (ring_pipe[i])
        ring_pipe[i].uncertain = 1'b1;
    end
  endtask

  // The reload cannot be loaded earlier than this. The top leaves core reset at the second clk edge after rst_n
  // rises, and the ring side of its crossing sees that through two more ring_clk edges. The nodes leave ring reset
  // at the fourth ring_clk edge. The reload goes out at the ring_clk edge after both, and the core side loads it at
  // the fourth clk edge after that, so no word may be taken at that edge or before it.
  task automatic block_ready(bit core, bit ring);
    int token;
    ready_token++;
    token = ready_token;
    ready_blocked = 1'b1;
    fork
      begin
        fork
          if (core) begin
            repeat (2) @(posedge clk);
            repeat (3) @(posedge ring_clk);
          end
          if (ring)
            repeat (5) @(posedge ring_clk);
        join
        repeat (LOAD_CLK_EDGES) @(posedge clk);
        if (token == ready_token)
          ready_blocked = 1'b0;
      end
    join_none
  endtask

  task automatic release_resets(bit core, bit ring);
    if (ring) begin
      ring_rst_n = 1'b1;
      in_ring_reset = 1'b0;
      board.ring_reset_end();
      ring_quiet_negedges = 0;
      ring_gap = 0;
    end
    if (core) begin
      rst_n = 1'b1;
      board.core_reset_end();
      ready_seen = 1'b0;
    end

    // in test mode the reset ports bypass the synchronizers, so the reload can come sooner than the bound
    if (!test_mode)
      block_ready(core, ring);
  endtask

  task automatic flush_input();
    word_queue.delete();
    cw_valid = 1'b0;
    offer_taken = 1'b0;
    enqueued_words = 0;
  endtask

  task automatic pulse_resets(bit core, bit ring, real length_ns);
    core_safe_phase();
    assert_resets(core, ring);
    if (core)
      flush_input();
    #(length_ns);
    release_resets(core, ring);
  endtask

  task automatic expect_ready_rises(real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!ready_seen && $realtime < deadline)
      @(negedge clk);
    if (!ready_seen) begin
      fail($sformatf("cw_ready still low %0.0f ns after the reset", limit_ns));
      finish_run();
    end
  endtask

  // traffic

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(negedge clk);
  endtask

  function automatic void enqueue_words(int count);
    for (int i = 0; i < count; i++)
      word_queue.push_back(next_word());
    enqueued_words += count;
  endfunction

  // the test's own idea of a set, checked when a set begins at the word where the test began it
  function automatic void expect_set(int length, int wrap = -1, int data_set = -1);
    board.expect_set(enqueued_words, length, wrap, data_set);
  endfunction

  function automatic void enqueue_set(int length, int wrap = -1, int data_set = -1);
    expect_set(length, wrap, data_set);
    enqueue_words(4 * length);
  endfunction

  // words the driver holds that the design has not taken yet
  function automatic longint words_ahead();
    return word_queue.size() + ((cw_valid && !offer_taken) ? 1 : 0);
  endfunction

  task automatic wait_input_done();
    while (word_queue.size() > 0 || cw_valid)
      @(negedge clk);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_total < count)
      @(negedge clk);
  endtask

  task automatic wait_quiet();
    while (word_queue.size() > 0 || cw_valid || quiet_cycles < QUIET_CYCLES)
      @(negedge clk);
  endtask

  // every accepted word belongs to a set whose header has come out
  task automatic wait_sets_opened();
    while (board.consumed_words() < board.words.size())
      @(negedge clk);
  endtask

  task automatic wait_sets_written();
    wait_sets_opened();
    while (board.sets.size() > 0 && !board.sets[board.sets.size()-1].checked)
      @(negedge clk);
  endtask

  // a set whose length is not known in advance is completed by trying its possible lengths in turn
  task automatic complete_open_set();
    int pending;
    int consumed;
    int choice;
    int lengths[$];
    for (int probe = 0; probe < 6; probe++) begin
      wait_quiet();
      consumed = board.consumed_words();
      pending = board.words.size() - consumed;
      if (pending <= 0)
        return;
      board.open_set_lengths(board.word_times[consumed], lengths);
      choice = 0;
      foreach (lengths[i])
        if (4 * lengths[i] > pending && (choice == 0 || lengths[i] < choice))
          choice = lengths[i];
      if (choice == 0) begin
        fail($sformatf("%0d words after the last written set fit no configured length", pending));
        return;
      end
      enqueue_words(4 * choice - pending);
    end
    fail("open set never completed");
  endtask

  task automatic drain_and_check();
    complete_open_set();
    wait_quiet();
    ring_flush();
    board.final_check();
  endtask

  // configuration

  task automatic write_start(bit [15:0] start);
    ring_write(TOP_NODE, START_LOW_ADDRESS, start[7:0]);
    ring_write(TOP_NODE, START_HIGH_ADDRESS, start[15:8]);
  endtask

  task automatic write_seed(int track, bit [15:0] seed);
    ring_write(track / LANES, 8'(2 * (track % LANES)), seed[7:0]);
    ring_write(track / LANES, 8'(2 * (track % LANES) + 1), seed[15:8]);
  endtask

  task automatic write_random_seeds(int count);
    for (int i = 0; i < count; i++)
      write_seed($urandom_range(TRACKS - 1), 16'($urandom));
  endtask

  task automatic settle();
    ring_flush();
    wait_ns(SETTLE_NS);
  endtask

  task automatic power_up();
    checking = 1'b1;
    assert_resets(1'b1, 1'b1);
    wait_ns(200.0);
    core_safe_phase();
    release_resets(1'b1, 1'b1);
    expect_ready_rises(3000.0);
  endtask

  // tests

  task automatic run_workload();
    bit [15:0] start;
    real gbps;
    real pair_gbps;
    longint cycles;
    longint period_cycles;
    start = 16'($urandom);
    write_random_seeds(12);
    write_seed(0, 16'h0000);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'($urandom));
    write_start(start);
    settle();

    // the tracks hold off until the input stalls, so the window opens with every buffer full
    ready_mode = 3;
    for (int i = 0; i < 12; i++)
      enqueue_set(MAX_LENGTH, int'(board.top_mirror.wrap), int'(16'(start + i)));
    while (stalled_cycles < 64)
      @(negedge clk);
    ready_mode = 0;
    measuring = 1'b1;
    wait_input_done();
    measuring = 1'b0;
    drain_and_check();

    // the window opens when a whole set of room frees at once, so the input may run up to a set ahead
    // of the tracks; the pair period of the tracks bounds the figure as well
    cycles = last_word_cycle - first_word_cycle;
    period_cycles = board.track_start_cycles[0][11] - board.track_start_cycles[0][2];
    if (measured_words - 1 < 4 * 4 * MAX_LENGTH || cycles <= 0 || period_cycles <= 0)
      fail($sformatf("steady window holds only %0d words", measured_words - 1));
    else begin
      gbps = 64.0 * real'(measured_words - 1) / (real'(cycles) * period_ns);
      pair_gbps = 64.0 * real'(9 * 4 * MAX_LENGTH) / (real'(period_cycles) * period_ns);
      $display("%0d words taken in %0d cycles, nine pairs sent in %0d cycles", measured_words - 1, cycles,
               period_cycles);
      if (pair_gbps < gbps)
        gbps = pair_gbps;
      $display("FIGURE input_gbps %0.2f", gbps);
      if (gbps < 8.5)
        fail($sformatf("input rate %0.2f Gb/s is below 8.5 Gb/s", gbps));
    end
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_backpressure();
    int lengths[$] = '{180, 12, 77, 1, 256};
    int counts[$] = '{2, 4, 2, 6, 1};
    write_random_seeds(16);
    ready_mode = 1;
    input_gap_percent = 10;
    foreach (lengths[i]) begin
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(lengths[i] - 1));
      settle();
      for (int s = 0; s < counts[i]; s++)
        enqueue_set(lengths[i]);
      wait_input_done();
    end
    drain_and_check();
    run_short_pairs(4, 15);
    run_lagging_lanes(LANES);
  endtask

  // seed writes that cycle over every lane of every group until stopped
  bit seed_writer_on = 1'b0;
  bit seed_writer_busy = 1'b0;

  task automatic cycle_seeds();
    int pass;
    pass = 0;
    while (seed_writer_on) begin
      for (int g = 0; g < GROUPS && seed_writer_on; g++)
        for (int k = 0; k < LANES && seed_writer_on; k++)
          ring_write(g, 8'(2 * k + pass % 2), 8'($urandom));
      pass++;
    end
    seed_writer_busy = 1'b0;
  endtask

  // short pairs back to back, tracks stalling on their own and seeds changing under them
  task automatic run_short_pairs(int bursts, int sets);
    int length;
    ready_mode = 4;
    input_gap_percent = 0;
    for (int b = 0; b < bursts; b++) begin
      length = (b % 4) + 1;
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(length - 1));
      settle();
      seed_writer_on = 1'b1;
      seed_writer_busy = 1'b1;
      fork
        cycle_seeds();
      join_none
      for (int i = 0; i < sets; i++)
        enqueue_set(length);
      wait_input_done();
      seed_writer_on = 1'b0;
      while (seed_writer_busy)
        @(negedge clk);
    end
    drain_and_check();
  endtask

  // One lane of each group stalls through a long pair, and the others go on to the short pairs behind it. A
  // long pair of 16 or 17 bytes fills the stalled lane's data fifo just as its encoder reaches the last byte
  // or two, which leaves byte fifo room for the next one or two short pairs. The stalled lane must still start
  // each short pair with the seed taken for that pair, so another lane's seed and then its own change while
  // the short pairs come in.
  task automatic run_lagging_lanes(int rounds);
    int offset[GROUPS];
    int lagging[GROUPS];
    bit [7:0] first_seed[GROUPS];
    int other;
    int long_length;
    int short_length;
    real written;
    longint base;

    foreach (offset[g])
      offset[g] = $urandom_range(LANES - 1);
    ready_mode = 4;
    input_gap_percent = 0;
    for (int r = 0; r < rounds; r++) begin
      short_length = $urandom_range(2, 1);
      long_length = (short_length == 1) ? $urandom_range(17, 16) : 16;
      wait_input_done();
      wait_sets_opened();
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(long_length - 1));
      settle();

      foreach (lagging[g]) begin
        lagging[g] = (r + offset[g]) % LANES;
        hold_low[LANES * g + lagging[g]] = $urandom_range(1100, 850);
        first_seed[g] = board.seed_mirror[g][lagging[g]][7:0];
      end
      base = accepted_total + words_ahead();
      enqueue_set(long_length);
      wait_accepted(base + 1);
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(short_length - 1));
      written = $realtime;
      wait_input_done();
      if (written + SETTLE_NS + RING_PERIOD_NS > $realtime)
        wait_ns(written + SETTLE_NS + RING_PERIOD_NS - $realtime);

      for (int i = 0; i < 4; i++) begin
        base = accepted_total + words_ahead();
        enqueue_set(short_length);
        wait_accepted(base + 4 * short_length);
        wait_cycles(40);
        // A pair of one byte sees only the low byte of its seed. The stalled lane never returns to a low
        // byte that it had in this round, so a seed taken for a later pair always shows.
        foreach (lagging[g]) begin
          other = (lagging[g] + 1 + (r + i) % (LANES - 1)) % LANES;
          ring_write(g, 8'(2 * other), board.seed_mirror[g][other][7:0] ^ 8'($urandom_range(255, 1)));
        end
        foreach (lagging[g])
          ring_write(g, 8'(2 * lagging[g]), first_seed[g] ^ {6'($urandom_range(63, 1)), 2'(i)});
        wait_ns(400.0);
      end
    end
    drain_and_check();
  endtask

  task automatic run_lengths();
    int isolated[$] = '{1, 2, 3, 4, 5, 9, 13, 31, 32, 33, 64, 65, 128, 129};
    int chained[$] = '{200, 254, 255, 256, 1};
    longint base;
    write_random_seeds(8);
    write_seed(5, 16'h0000);
    write_seed(17, 16'h0000);
    ready_mode = 2;
    foreach (isolated[i]) begin
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(isolated[i] - 1));
      settle();
      word_pattern = i % 3;
      enqueue_set(isolated[i]);
      wait_input_done();
    end
    word_pattern = 0;

    // back-to-back sets, each length written early in the set before it
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(chained[0] - 1));
    settle();
    foreach (chained[i]) begin
      base = accepted_total + words_ahead();
      enqueue_set(chained[i]);
      if (i + 1 < chained.size()) begin
        wait_accepted(base + 16);
        ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(chained[i+1] - 1));
      end
    end
    for (int i = 0; i < 5; i++)
      enqueue_set(1);
    wait_input_done();
    drain_and_check();
  endtask

  task automatic read_all_registers();
    bit [7:0] value;
    for (int a = 0; a < 8; a++)
      ring_read(TOP_NODE, 8'(a), value);
    for (int g = 0; g < GROUPS; g++)
      for (int a = 0; a < 8'h13; a++)
        ring_read(g, 8'(a), value);
  endtask

  // pair counts of every node, checked by the scoreboard against the pairs completed
  bit count_reader_on = 1'b0;
  bit count_reader_busy = 1'b0;

  task automatic read_pair_counts();
    bit [7:0] value;
    for (int g = 0; g < GROUPS; g++) begin
      ring_read(g, GROUP_PAIRS_LOW_ADDRESS, value);
      ring_read(g, GROUP_PAIRS_HIGH_ADDRESS, value);
    end
    ring_read(TOP_NODE, TOP_PAIRS_LOW_ADDRESS, value);
    ring_read(TOP_NODE, TOP_PAIRS_HIGH_ADDRESS, value);
  endtask

  task automatic cycle_count_reads();
    while (count_reader_on)
      read_pair_counts();
    count_reader_busy = 1'b0;
  endtask

  task automatic start_count_reader();
    count_reader_on = 1'b1;
    count_reader_busy = 1'b1;
    fork
      cycle_count_reads();
    join_none
  endtask

  task automatic stop_count_reader();
    count_reader_on = 1'b0;
    while (count_reader_busy)
      @(negedge ring_clk);
  endtask

  // one-byte pairs until every group has completed the given count, which is then read at rest
  task automatic count_pairs_to(int target);
    int count;
    wait_input_done();
    drain_and_check();
    for (int i = board.sets.size(); i < target; i++)
      enqueue_set(1);
    wait_input_done();
    wait_quiet();
    stop_count_reader();
    ring_flush();
    count = board.sets.size();
    if (count != target)
      fail($sformatf("%0d sets written, the test sent sets up to %0d", count, target));
    for (int g = 0; g < GROUPS; g++) begin
      ring_expect(g, GROUP_PAIRS_LOW_ADDRESS, 8'(count), "group PAIRS_LOW at rest");
      ring_expect(g, GROUP_PAIRS_HIGH_ADDRESS, 8'(count >> 8), "group PAIRS_HIGH at rest");
    end
    ring_expect(TOP_NODE, TOP_PAIRS_LOW_ADDRESS, 8'(count), "top PAIRS_LOW at rest");
    ring_expect(TOP_NODE, TOP_PAIRS_HIGH_ADDRESS, 8'(count >> 8), "top PAIRS_HIGH at rest");
    start_count_reader();
  endtask

  // a frame bit in byte 1 or byte 2 starts a new packet, and the one it cuts changes nothing
  task automatic check_cut_packets(int node, bit [7:0] cut_address, bit [7:0] address, string what);
    bit [7:0] first;
    bit [7:0] old_value;
    bit [7:0] value;
    int id;

    first = {1'b1, 4'b0000, 3'(node)};
    ring_read(node, cut_address, old_value);
    if (old_value == cut_address)
      fail($sformatf("%s: register %h already holds its own address, so a cut packet would go unseen", what,
                     cut_address));
    value = 8'($urandom) | 8'h80;
    ring_send(first, cut_address, ~old_value, 1, 1'b0, id);
    ring_send(first, cut_address, ~old_value, 2, 1'b0, id);
    ring_send(first, address, value, 3, 1'b0, id);
    ring_send({1'b0, first[6:0]}, cut_address, 8'h00, 1, 1'b0, id);
    ring_send({1'b0, first[6:0]}, address, 8'($urandom), 3, 1'b0, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    if (ring_results[id] != value)
      fail($sformatf("%s: read after a packet cut after byte 0 returned %h, expected %h", what, ring_results[id],
                     value));
    ring_expect(node, cut_address, old_value, {what, " after packets cut after byte 0 and byte 1"});
    ring_expect(node, address, value, {what, " written by the packet that cut another"});
  endtask

  task automatic run_ring_protocol();
    int id;
    bit [7:0] value;

    ring_expect(TOP_NODE, TOP_NODE_ADDRESS, 8'h04, "top NODE");
    for (int g = 0; g < GROUPS; g++) begin
      ring_expect(g, GROUP_NODE_ADDRESS, 8'(g), "group NODE");
      ring_expect(g, 8'h13, 8'h00, "unknown group address");
      ring_expect(g, 8'hFF, 8'h00, "unknown group address");
      ring_expect(g, 8'h00, 8'hE1, "seed reset value");
      ring_expect(g, 8'h0F, 8'hAC, "seed reset value");
    end
    ring_expect(TOP_NODE, 8'h08, 8'h00, "unknown top address");
    ring_expect(TOP_NODE, 8'h80, 8'h00, "unknown top address");
    ring_expect(TOP_NODE, LENGTH_ADDRESS, 8'hFF, "LENGTH reset value");

    // read-only registers ignore writes
    ring_write(TOP_NODE, TOP_NODE_ADDRESS, 8'h5A);
    ring_write(TOP_NODE, 8'h09, 8'h5A);
    ring_write(2, GROUP_NODE_ADDRESS, 8'h5A);
    ring_write(2, 8'h13, 8'h5A);
    ring_expect(TOP_NODE, TOP_NODE_ADDRESS, 8'h04, "top NODE after a write");
    ring_expect(TOP_NODE, 8'h09, 8'h00, "unknown top address after a write");
    ring_expect(2, GROUP_NODE_ADDRESS, 8'h02, "group NODE after a write");

    // packets no node answers, and a cut packet
    ring_send(8'h8C, LENGTH_ADDRESS, 8'h11, 3, 1'b0, id);
    ring_send(8'h85, LENGTH_ADDRESS, 8'h11, 3, 1'b0, id);
    ring_send(8'h84, LENGTH_ADDRESS, 8'h11, 2, 1'b0, id);
    ring_send(8'h84, WRAP_ADDRESS, 8'h22, 2, 1'b0, id);
    ring_send(8'h0C, LENGTH_ADDRESS, 8'h33, 3, 1'b0, id);
    ring_send(8'h07, 8'h12, 8'h44, 3, 1'b0, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    if (ring_results[id] != 8'h44)
      fail($sformatf("read of node 7 changed byte 2 to %h", ring_results[id]));
    ring_expect(TOP_NODE, LENGTH_ADDRESS, 8'hFF, "LENGTH after packets to no node and a cut packet");
    ring_expect(TOP_NODE, WRAP_ADDRESS, 8'h00, "WRAP after a cut packet");
    check_cut_packets(TOP_NODE, WRAP_ADDRESS, START_LOW_ADDRESS, "top");
    check_cut_packets(2, 8'h05, 8'h06, "group 2 seed");
    check_cut_packets(3, 8'h0E, 8'h01, "group 3 seed");

    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'h20);
    ring_expect(TOP_NODE, LENGTH_ADDRESS, 8'h20, "LENGTH read back");
    ring_write(3, 8'h0E, 8'h5C);
    ring_expect(3, 8'h0E, 8'h5C, "seed read back");

    // a write of one byte of the start value leaves every bit of the other byte as it was, in either order
    ring_write(TOP_NODE, START_LOW_ADDRESS, 8'hFF);
    ring_write(TOP_NODE, START_HIGH_ADDRESS, 8'hFF);
    ring_expect(TOP_NODE, START_LOW_ADDRESS, 8'hFF, "START_LOW after a START_HIGH write");
    ring_write(TOP_NODE, START_LOW_ADDRESS, 8'h00);
    ring_expect(TOP_NODE, START_HIGH_ADDRESS, 8'hFF, "START_HIGH after a START_LOW write");
    ring_write(TOP_NODE, START_HIGH_ADDRESS, 8'h00);
    ring_expect(TOP_NODE, START_LOW_ADDRESS, 8'h00, "START_LOW after a START_HIGH write");
    ring_expect(TOP_NODE, START_HIGH_ADDRESS, 8'h00, "START_HIGH read back");
    ring_read(TOP_NODE, STATUS_ADDRESS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS %h while idle and loaded", value));
  endtask

  task automatic run_ring_traffic();
    bit [7:0] value;
    bit [15:0] start;
    int length;
    real finish;
    longint base;

    run_ring_protocol();
    settle();

    // free-running words with configuration writes at random moments
    ready_mode = 2;
    enqueue_words(5000);
    finish = $realtime + 45000.0;
    while (word_queue.size() > 0 && $realtime < finish) begin
      ring_idle($urandom_range(20, 2));
      case ($urandom_range(9))
        0, 1: ring_write(TOP_NODE, LENGTH_ADDRESS, 8'($urandom_range(63)));
        2: ring_write(TOP_NODE, LENGTH_ADDRESS, 8'($urandom_range(160, 100)));
        3: ring_write(TOP_NODE, WRAP_ADDRESS, 8'($urandom));
        4: begin
          start = 16'($urandom);
          write_start(start);
          wait_ns(3.0 * SETTLE_NS);
        end
        5, 6: write_seed($urandom_range(TRACKS - 1), 16'($urandom));
        default: ring_read($urandom_range(4), 8'($urandom_range(8'h12)), value);
      endcase
    end
    drain_and_check();

    // a length and wrap written early in a long set hold from the next set on
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd149);
    settle();
    base = accepted_total;
    enqueue_set(150);
    wait_accepted(base + 8);
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd6);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h3D);
    enqueue_set(7, 8'h3D);
    enqueue_set(7, 8'h3D);
    wait_input_done();

    // status while a set waits for its words and while idle
    length = 40;
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(length - 1));
    settle();
    expect_set(length);
    enqueue_words(2 * length);
    wait_input_done();
    wait_ns(2.0 * STATUS_AGE_NS);
    ring_read(TOP_NODE, STATUS_ADDRESS, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("STATUS %h while a set waits for its words", value));
    enqueue_words(2 * length);
    wait_input_done();
    drain_and_check();
    wait_ns(2.0 * STATUS_AGE_NS);
    ring_read(TOP_NODE, STATUS_ADDRESS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS %h while idle", value));
    read_all_registers();
    drain_and_check();
  endtask

  task automatic configure_odd_writes();
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd99);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h05);
    ring_write(TOP_NODE, START_LOW_ADDRESS, 8'h34);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 2 * g + 1; i++)
        ring_write(g, 8'($urandom_range(15)), 8'($urandom));
  endtask

  task automatic configure_even_writes();
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h09);
    ring_write(TOP_NODE, START_HIGH_ADDRESS, 8'h12);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 2 * g + 2; i++)
        ring_write(g, 8'($urandom_range(15)), 8'($urandom));
  endtask

  task automatic run_core_reset();
    int status_edges[$] = '{3, 1, 5, 2, 4};
    longint base;

    // mid-set at the input, after an odd number of writes at each node
    configure_odd_writes();
    settle();
    ready_mode = 2;
    for (int i = 0; i < 3; i++)
      enqueue_set(100);
    wait_accepted(600);
    pulse_resets(1'b1, 1'b0, 250.0);
    enqueue_set(100, 5, 16'h0034);
    expect_ready_rises(3000.0);
    enqueue_set(100, 5, 16'h0035);
    wait_input_done();
    drain_and_check();

    // mid-pair at the output with the input idle, after an even number of writes
    configure_even_writes();
    settle();
    enqueue_set(100, 9, 16'h1234);
    enqueue_set(100, 9, 16'h1235);
    wait_input_done();
    wait_cycles(300);
    core_safe_phase();
    assert_resets(1'b1, 1'b0);
    flush_input();
    enqueue_set(100, 9, 16'h1234);
    wait_ns(250.0);
    release_resets(1'b1, 1'b0);
    expect_ready_rises(3000.0);
    wait_input_done();
    drain_and_check();

    // while idle, with the first word offered in the first cycle after the reset
    pulse_resets(1'b1, 1'b0, RESET_NS);
    enqueue_set(100, 9, 16'h1234);
    expect_ready_rises(3000.0);
    wait_input_done();

    // soon after a write, while its transfer is in flight
    base = accepted_total + words_ahead();
    enqueue_set(100, 9, 16'h1235);
    wait_accepted(base + 50);
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd19);
    pulse_resets(1'b1, 1'b0, RESET_NS);
    enqueue_set(20, 9, 16'h1234);
    expect_ready_rises(3000.0);
    enqueue_set(20, 9, 16'h1235);
    wait_input_done();
    drain_and_check();
    read_counts_after_resets(10);

    // status reads around a core reset's fall, PAIRS_LOW and STATUS at each edge
    foreach (status_edges[i]) begin
      read_status_around_core_reset(STATUS_ADDRESS, status_edges[i]);
      read_status_around_core_reset(TOP_PAIRS_LOW_ADDRESS, status_edges[i]);
    end
    drain_and_check();
  endtask

  // Each node's pair count is read in back-to-back packets from the first ring cycle after core resets that fall
  // at different points of the status transfers, with five pairs counted before each reset.
  task automatic read_counts_after_resets(int resets);
    int node;
    int id;
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    ready_mode = 0;
    for (int i = 0; i < resets; i++) begin
      for (int s = 0; s < 5; s++)
        enqueue_set(1);
      wait_input_done();
      wait_quiet();
      ring_flush();
      wait_ns(23.0 * real'(i));
      node = i % (GROUPS + 1);
      pulse_resets(1'b1, 1'b0, RESET_NS);
      for (int r = 0; r < 8; r++)
        ring_send({1'b0, 4'b0000, 3'(node)}, (node == TOP_NODE) ? TOP_PAIRS_LOW_ADDRESS : GROUP_PAIRS_LOW_ADDRESS,
                  8'($urandom), 3, 1'b1, id);
      expect_ready_rises(3000.0);
      ring_flush();
    end
    drain_and_check();
  endtask

  // A core reset falls between ring_clk edges while idle, around a read of PAIRS_LOW or STATUS whose byte 2 the
  // top's node registers at the given ring_clk edge after the fall. The top's synchronizer takes the fall to the
  // status crossing at once, so a read at edges 1 to 3 returns the value from before the reset and a later one 0.
  // From the release on, PAIRS_LOW reads 0 until the first strobe and STATUS reads 0 until the reload has been
  // loaded, and each then reads its new value.
  task automatic read_status_around_core_reset(bit [7:0] address, int read_edge);
    bit [7:0] first;
    bit [7:0] old_value;
    bit [7:0] new_value;
    bit [7:0] expected;
    bit [7:0] value;
    int ids[$];
    int fall_id;
    int id;
    bit known;
    real origin;
    real registered;
    real fall;
    real released;
    real ready_edge;
    real change;
    real earliest;
    real latest;
    string what;

    // a changed status is captured at the latest one transfer, four ring_clk periods, after the change, and the
    // transfer is loaded at the fourth edge after its capture
    earliest = 4.0 * RING_PERIOD_NS - period_ns;
    latest = 9.0 * RING_PERIOD_NS + 2.0 * period_ns;
    first = {1'b0, 4'b0000, 3'(TOP_NODE)};
    what = (address == STATUS_ADDRESS) ? "STATUS" : "PAIRS_LOW";

    // a count that differs from step to step, settled on the ring side
    for (int s = 0; s <= read_edge % 3; s++)
      enqueue_set(1);
    wait_input_done();
    wait_quiet();
    ring_flush();
    old_value = (address == STATUS_ADDRESS) ? 8'h01 : 8'(board.sets.size());
    new_value = 8'h01;
    ring_expect(TOP_NODE, address, old_value, {what, " before a core reset"});

    // byte 0 at the eighth falling edge from here, so byte 2 is registered at the rising edge 10.5 periods on
    @(negedge ring_clk);
    wait_ns(5.0);
    origin = last_ring_fall;
    registered = origin + 10.5 * RING_PERIOD_NS;
    fall = registered - RING_PERIOD_NS * (real'(read_edge - 1) + 0.3 + 0.3 * real'($urandom_range(100)) / 100.0);
    ready_edge = 0.0;
    fork
      begin
        core_safe_moment(fall);
        fall = $realtime;
        assert_resets(1'b1, 1'b0);
        flush_input();
        wait_ns(RESET_NS);
        released = $realtime;
        release_resets(1'b1, 1'b0);
        while (cw_ready !== 1'b1)
          @(negedge clk);
        ready_edge = last_clk_rise;
        if (address != STATUS_ADDRESS)
          enqueue_set(1);
      end
    join_none
    wait_until(origin + 8.0 * RING_PERIOD_NS - 10.0);
    ring_send(first, address, 8'($urandom), 3, 1'b1, fall_id);

    // then reads back to back through the reset and after it, with one set offered once cw_ready is up
    do begin
      ring_send(first, address, 8'($urandom), 3, 1'b1, id);
      ids.push_back(id);
      while (!ring_driven.exists(id))
        @(negedge ring_clk);
      known = (address == STATUS_ADDRESS) ? (ready_edge > 0.0) : (board.strobe_times.size() > 0);
      if (known)
        change = (address == STATUS_ADDRESS) ? ready_edge - period_ns : board.strobe_times[0];
    end while (!known || ring_driven[id] + RING_PERIOD_NS / 2.0 < change + latest);
    while (!ring_results.exists(id))
      @(negedge ring_clk);

    if (registered - fall <= RING_PERIOD_NS * real'(read_edge - 1) || registered - fall >= RING_PERIOD_NS * read_edge)
      fail($sformatf("core reset at %0.1f ns missed its place before ring_clk edge %0d", fall, read_edge));
    expected = (read_edge <= 3) ? old_value : 8'h00;
    if (ring_results[fall_id] != expected)
      fail($sformatf("%s read at ring_clk edge %0d after a core reset at %0.1f ns returned %h, expected %h", what,
                     read_edge, fall, ring_results[fall_id], expected));
    foreach (ids[i]) begin
      registered = ring_driven[ids[i]] + RING_PERIOD_NS / 2.0;
      value = ring_results[ids[i]];
      if (value == 8'h00 && registered >= change + latest)
        fail($sformatf("%s still 00 when read %0.1f ns after its change from the core reset's value", what,
                       registered - change));
      else if (value == new_value && registered < change + earliest)
        fail($sformatf("%s reads %h at %0.1f ns, %0.1f ns after a core reset's fall, before its change can cross",
                       what, value, registered, registered - fall));
      else if (value != 8'h00 && value != new_value)
        fail($sformatf("%s reads %h after a core reset, expected 00 or %h", what, value, new_value));
    end
    wait_input_done();
  endtask

  // Every track has at most three bytes of set n left to send, so the pair buffer has read the whole pair and
  // gone on to the next one.
  function automatic bit near_end(int n);
    for (int t = 0; t < TRACKS; t++)
      if (board.pairs_done[t] <= n && board.rx[t].size() < track_model::pair_bits(HELD_LENGTH) - TAIL_BITS)
        return 1'b0;
    return 1'b1;
  endfunction

  // The tracks hold off while the first set goes out and four more fill the tag fifo, so the groups have
  // pairs queued when the ring reset comes. Every seed is away from its reset value. The reset comes early in
  // the second set, or late in it while the group reads the third.
  task automatic hold_pairs_in_ring_reset(real length_ns, bit late);
    bit [15:0] seed;
    int first_set;
    int held;
    real released;

    for (int t = 0; t < TRACKS; t++) begin
      seed = 16'($urandom);
      if (seed == SEED_RESET)
        seed = ~seed;
      write_seed(t, seed);
    end
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(HELD_LENGTH - 1));
    settle();

    first_set = board.sets.size();
    ready_mode = 3;
    for (int i = 0; i < HELD_SETS; i++)
      enqueue_set(HELD_LENGTH, 0);
    wait_input_done();
    ready_mode = 2;
    while (board.sets.size() < first_set + 2)
      @(negedge clk);
    if (late)
      while (!near_end(first_set + 1))
        @(negedge clk);
    core_safe_phase();
    assert_resets(1'b0, 1'b1);
    wait_ns(length_ns);
    core_safe_phase();
    released = $realtime;
    release_resets(1'b0, 1'b1);
    while (board.sets.size() < first_set + HELD_SETS)
      @(negedge clk);
    drain_and_check();

    held = 0;
    for (int n = first_set; n < board.sets.size(); n++)
      if (board.sets[n].start_time > released)
        held++;
    if (held < 2)
      fail($sformatf("only %0d of the sets taken before a ring reset of %0.0f ns came out after it", held,
                     length_ns));
  endtask

  // A ring reset while idle, released 5 ns after a falling ring_clk edge, and a read of the top's PAIRS_LOW whose
  // byte 2 the top node takes at the given ring_clk edge after the release. The first status transfer after the
  // reset is loaded at the eighth edge, so a read at that edge or before returns 0, and that transfer already
  // carries the core's count, which a ring reset leaves as it was.
  task automatic read_count_after_ring_reset(int read_edge);
    int id;
    bit [7:0] count;
    bit [7:0] expected;
    real released;

    wait_quiet();
    ring_flush();
    count = 8'(board.sets.size());
    if (count == 8'h00)
      fail("the pair count's low byte is zero before the ring reset, so a lost count would not show");
    @(negedge ring_clk);
    wait_ns(5.0);
    assert_resets(1'b0, 1'b1);
    wait_ns(RESET_NS);
    released = $realtime;
    release_resets(1'b0, 1'b1);

    // byte 0 goes out at the falling edge two periods before byte 2 is taken
    wait_until(released + 15.0 + RING_PERIOD_NS * real'(read_edge - 3) - 30.0);
    ring_send({1'b0, 4'b0000, 3'(TOP_NODE)}, TOP_PAIRS_LOW_ADDRESS, 8'($urandom), 3, 1'b1, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    expected = (read_edge >= 9) ? count : 8'h00;
    if (ring_results[id] != expected)
      fail($sformatf("top PAIRS_LOW read at ring_clk edge %0d after a ring reset returned %h, expected %h", read_edge,
                     ring_results[id], expected));
    ring_flush();
  endtask

  // A ring reset falls while the tracks hold a pair of every group, and the pair ends late in the reset, since
  // the data path runs on. The reset is released 5 ns after a falling ring_clk edge, and the group's PAIRS_LOW is
  // read at the first edge from the ninth on at which the group's node registers byte 2 of a packet that the top's
  // node handles. The core end of the status crossing captures after the release, so the read returns the count
  // with that pair.
  task automatic count_change_in_ring_reset(int group);
    int id;
    int sets_before;
    int done_before;
    int read_edge;
    int top_edge;
    bit [7:0] count;
    real fall;
    real ended;
    real released;

    wait_quiet();
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd15);
    settle();
    ready_mode = 0;
    sets_before = board.sets.size();
    done_before = board.group_done_times[group].size();
    enqueue_set(16);
    while (board.sets.size() == sets_before)
      @(negedge clk);
    ready_mode = 3;
    core_safe_phase();
    fall = $realtime;
    assert_resets(1'b0, 1'b1);
    wait_ns(100.0);
    ready_mode = 0;
    while (board.group_done_times[group].size() == done_before)
      @(negedge clk);
    ended = board.group_done_times[group][done_before];
    if (ended < fall + 100.0)
      fail($sformatf("group %0d's pair ended at %0.1f ns, too soon after the ring reset at %0.1f ns", group, ended,
                     fall));
    wait_cycles(8);
    wait_until(fall + RESET_NS);
    @(negedge ring_clk);
    wait_ns(5.0);
    count = 8'(board.group_done_times[group].size());
    released = $realtime;
    release_resets(1'b0, 1'b1);

    read_edge = (NODE_POSITION[group] <= 2) ? 9 : 7 + NODE_POSITION[group];
    top_edge = read_edge - NODE_POSITION[group];
    wait_until(released + 15.0 + RING_PERIOD_NS * real'(top_edge - 3) - 30.0);
    ring_send({1'b0, 4'b0000, 3'(group)}, GROUP_PAIRS_LOW_ADDRESS, 8'($urandom), 3, 1'b1, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    if (board.group_done_times[group].size() != int'(count))
      fail($sformatf("group %0d completed another pair after the ring reset", group));
    if (ring_results[id] != count)
      fail($sformatf("group %0d PAIRS_LOW read at ring_clk edge %0d after a ring reset returned %h, expected %h, %s",
                     group, read_edge, ring_results[id], count,
                     $sformatf("counting the pair that ended %0.1f ns after the fall", ended - fall)));
    drain_and_check();
  endtask

  // A reset in test mode reaches the registers without a synchronizer, so its edges, and those of test_mode, fall
  // midway between ring_clk edges and early in a clk period.
  task automatic test_safe_phase();
    @(negedge ring_clk);
    core_safe_phase();
  endtask

  task automatic configure_away_from_reset(bit [7:0] length_register, bit [7:0] wrap, bit [15:0] start);
    bit [15:0] seed;
    ring_write(TOP_NODE, LENGTH_ADDRESS, length_register);
    ring_write(TOP_NODE, WRAP_ADDRESS, wrap);
    write_start(start);
    for (int t = 0; t < TRACKS; t++) begin
      seed = 16'($urandom);
      if (seed[7:0] == SEED_RESET[7:0] || seed[15:8] == SEED_RESET[15:8])
        seed = seed ^ 16'h0101;
      write_seed(t, seed);
    end
  endtask

  // reads sent back to back, each byte compared with the value given
  task automatic expect_registers(int nodes[$], bit [7:0] addresses[$], bit [7:0] expected[$], string what);
    int ids[$];
    int id;
    foreach (nodes[i]) begin
      ring_send({1'b0, 4'b0000, 3'(nodes[i])}, addresses[i], 8'($urandom), 3, 1'b0, id);
      ids.push_back(id);
    end
    while (!ring_results.exists(ids[ids.size()-1]))
      @(negedge ring_clk);
    foreach (ids[i])
      if (ring_results[ids[i]] != expected[i])
        fail($sformatf("%s: node %0d address %h read %h, expected %h", what, nodes[i], addresses[i],
                       ring_results[ids[i]], expected[i]));
  endtask

  // every configuration register of every node, against the given top values and seeds
  task automatic expect_configuration(bit [7:0] length_register, bit [7:0] wrap, bit [15:0] start,
                                      bit [LANES-1:0][15:0] seeds[GROUPS], string what);
    int nodes[$];
    bit [7:0] addresses[$];
    bit [7:0] expected[$];
    nodes = '{TOP_NODE, TOP_NODE, TOP_NODE, TOP_NODE};
    addresses = '{LENGTH_ADDRESS, WRAP_ADDRESS, START_LOW_ADDRESS, START_HIGH_ADDRESS};
    expected = '{length_register, wrap, start[7:0], start[15:8]};
    for (int g = 0; g < GROUPS; g++)
      for (int a = 0; a < 2 * LANES; a++) begin
        nodes.push_back(g);
        addresses.push_back(8'(a));
        expected.push_back(seeds[g][a / 2][8 * (a % 2) +: 8]);
      end
    expect_registers(nodes, addresses, expected, what);
  endtask

  task automatic expect_reset_configuration(string what);
    bit [LANES-1:0][15:0] seeds[GROUPS];
    foreach (seeds[g])
      for (int k = 0; k < LANES; k++)
        seeds[g][k] = SEED_RESET;
    expect_configuration(8'hFF, 8'h00, 16'h0000, seeds, what);
  endtask

  task automatic expect_counts_zero(string what);
    int nodes[$];
    bit [7:0] addresses[$];
    bit [7:0] expected[$];
    for (int g = 0; g < GROUPS; g++) begin
      nodes.push_back(g);
      addresses.push_back(GROUP_PAIRS_LOW_ADDRESS);
      nodes.push_back(g);
      addresses.push_back(GROUP_PAIRS_HIGH_ADDRESS);
    end
    nodes.push_back(TOP_NODE);
    addresses.push_back(TOP_PAIRS_LOW_ADDRESS);
    nodes.push_back(TOP_NODE);
    addresses.push_back(TOP_PAIRS_HIGH_ADDRESS);
    foreach (nodes[i])
      expected.push_back(8'h00);
    expect_registers(nodes, addresses, expected, what);
  endtask

  task automatic pulse_test_resets(bit core, bit ring);
    test_safe_phase();
    assert_resets(core, ring);
    if (core)
      flush_input();
    wait_ns(RESET_NS);
    test_safe_phase();
    release_resets(core, ring);
  endtask

  // Resets with test_mode high, scan_en low and the functional clocks running, as in capture. The bypass takes
  // each reset port to every node and group, which must then show the same effects as in functional mode.
  task automatic run_test_mode_resets();
    longint base;

    // ring reset mid-set, after every register has left its reset value
    configure_away_from_reset(8'd11, 8'h2C, 16'h5678);
    settle();
    ready_mode = 2;
    enqueue_set(12, 8'h2C, 16'h5678);
    wait_input_done();
    wait_quiet();
    test_safe_phase();
    test_mode = 1'b1;
    expect_configuration(8'd11, 8'h2C, 16'h5678, board.seed_mirror, "test mode entered");
    base = accepted_total + words_ahead();
    enqueue_set(12, 8'h2C, 16'h5679);
    wait_accepted(base + 20);
    pulse_test_resets(1'b0, 1'b1);
    enqueue_set(MAX_LENGTH, 0, 16'h567A);
    wait_input_done();
    drain_and_check();
    expect_reset_configuration("ring reset in test mode");

    // core reset mid-pair at the output, with the input idle
    configure_away_from_reset(8'd11, 8'h35, 16'h9ABC);
    settle();
    enqueue_set(12, 8'h35, 16'h9ABC);
    enqueue_set(12, 8'h35, 16'h9ABD);
    wait_input_done();
    wait_sets_opened();
    wait_cycles(20);
    if (8'(board.sets.size()) == 8'h00)
      fail("the pair count's low byte is zero before the core reset, so a kept count would not show");
    pulse_test_resets(1'b1, 1'b0);
    expect_ready_rises(3000.0);
    settle();
    expect_counts_zero("core reset in test mode");
    expect_configuration(8'd11, 8'h35, 16'h9ABC, board.seed_mirror, "core reset in test mode");
    enqueue_set(12, 8'h35, 16'h9ABC);
    wait_input_done();
    drain_and_check();

    // both together, while idle
    configure_away_from_reset(8'd2, 8'h4E, 16'h0F0F);
    settle();
    enqueue_set(3, 8'h4E, 16'h0F0F);
    wait_input_done();
    drain_and_check();
    pulse_test_resets(1'b1, 1'b1);
    expect_ready_rises(3000.0);
    settle();
    expect_counts_zero("both resets in test mode");
    expect_reset_configuration("both resets in test mode");
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    enqueue_set(1, 0, 16'h0000);
    wait_input_done();
    drain_and_check();

    // back in functional mode
    test_safe_phase();
    test_mode = 1'b0;
    ring_idle(2);
    pulse_resets(1'b1, 1'b1, RESET_NS);
    expect_ready_rises(3000.0);
    enqueue_set(MAX_LENGTH, 0, 16'h0000);
    wait_input_done();
    drain_and_check();
  endtask

  task automatic run_ring_reset();
    int id;
    bit [15:0] start;
    bit [15:0] count;
    longint base;

    // mid-set, after an odd number of writes at each node
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd63);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h03);
    ring_write(TOP_NODE, START_HIGH_ADDRESS, 8'h05);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 2 * g + 1; i++)
        ring_write(g, 8'($urandom_range(15)), 8'($urandom));
    settle();
    ready_mode = 2;
    base = accepted_total;
    enqueue_set(64, 3, 16'h0500);
    enqueue_set(64, 3, 16'h0501);
    wait_accepted(base + 4 * 64 + 100);
    core_safe_phase();
    assert_resets(1'b0, 1'b1);
    ring_idle(2);

    // a packet sent during the reset is lost
    ring_send(8'h84, WRAP_ADDRESS, 8'h77, 3, 1'b1, id);
    ring_idle(4);
    core_safe_phase();
    release_resets(1'b0, 1'b1);

    // a write that enters before the nodes leave reset is lost, and a read right behind it either answers or is lost
    ring_send(8'h84, WRAP_ADDRESS, 8'h5D, 3, 1'b1, id);
    ring_send(8'h04, TOP_NODE_ADDRESS, 8'h00, 3, 1'b1, id);
    while (!ring_results.exists(id))
      @(negedge ring_clk);
    if (ring_results[id] != 8'h04 && ring_results[id] != 8'h00)
      fail($sformatf("read just after the ring reset returned %h", ring_results[id]));

    enqueue_set(MAX_LENGTH, 0, 16'h0502);
    wait_input_done();
    drain_and_check();
    ring_expect(TOP_NODE, WRAP_ADDRESS, 8'h00, "WRAP after ring reset");
    ring_expect(TOP_NODE, LENGTH_ADDRESS, 8'hFF, "LENGTH after ring reset");
    ring_expect(1, 8'h04, 8'hE1, "seed after ring reset");
    read_count_after_ring_reset(8);
    read_count_after_ring_reset(9);

    // output mid-pair with the input idle, after an even number of writes
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd31);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h06);
    for (int g = 0; g < GROUPS; g++)
      for (int i = 0; i < 2 * g + 2; i++)
        ring_write(g, 8'($urandom_range(15)), 8'($urandom));
    settle();
    enqueue_set(32, 6, 16'h0503);
    enqueue_set(32, 6, 16'h0504);
    wait_input_done();
    wait_cycles(150);
    pulse_resets(1'b0, 1'b1, 250.0);
    enqueue_set(MAX_LENGTH, 0, 16'h0505);
    wait_input_done();

    // while idle, with the first word offered during the reset and in the first cycle after it
    wait_quiet();
    core_safe_phase();
    assert_resets(1'b0, 1'b1);
    enqueue_set(MAX_LENGTH, 0, 16'h0506);
    wait_ns(RESET_NS);
    release_resets(1'b0, 1'b1);
    wait_input_done();
    drain_and_check();

    // first words around a fall between clk edges, with the start flag in the held word at the first fall
    start = 16'($urandom);
    for (int accept_edge = 1; accept_edge <= READY_EDGES_IN_RING_RESET + 1; accept_edge++)
      first_word_in_ring_reset(accept_edge, accept_edge == 1, 16'(start + accept_edge - 1));
    drain_and_check();

    // a START_HIGH transfer in flight at a fall between clk edges
    count = board.next_data_set;
    for (int load_edge = 1; load_edge <= 4; load_edge++)
      start_in_ring_reset(load_edge, count);
    drain_and_check();

    // resets while the groups hold pairs, one longer than many pairs and one a little longer than a pair
    hold_pairs_in_ring_reset(LONG_RESET_NS, 1'b1);
    hold_pairs_in_ring_reset(SHORT_RESET_NS, 1'b0);

    // a pair count that moves late in a ring reset, read soon after the release
    for (int g = 0; g < GROUPS; g++)
      count_change_in_ring_reset(g);

    run_test_mode_resets();
  endtask

  // reset edges away from the sample point, moved by the same amount in every step of a sweep
  task automatic core_safe_moment(real moment);
    real phase;
    if (moment > $realtime)
      wait_ns(moment - $realtime);
    phase = ($realtime - period_ns / 2.0) / period_ns;
    phase = phase - $floor(phase);
    if (phase < 0.1)
      wait_ns((0.1 - phase) * period_ns);
    else if (phase > 0.6)
      wait_ns((1.1 - phase) * period_ns);
  endtask

  // the reset starts once in each clk cycle around the transfer of one write
  task automatic sweep_resets(bit core, bit ring, int node, int first_offset, int stride, int steps);
    bit [7:0] first;
    int id;
    real moment;

    first = {1'b1, 4'b0000, 3'(node)};
    for (int k = 0; k < steps; k++) begin
      wait_input_done();
      if (core && !ring)
        wait_sets_written();
      else if (core)
        wait_sets_opened();
      ring_flush();
      if (node == TOP_NODE)
        ring_send(first, WRAP_ADDRESS, 8'($urandom), 3, 1'b0, id);
      else
        ring_send(first, 8'($urandom_range(15)), 8'($urandom), 3, 1'b0, id);
      while (!ring_driven.exists(id))
        @(negedge ring_clk);
      moment = ring_driven[id] + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * NODE_POSITION[node]
               + period_ns * real'(first_offset + stride * k);
      core_safe_moment(moment);
      assert_resets(core, ring);
      if (core)
        flush_input();

      // cw_ready may still be high through the fourth edge of a ring reset, so the set is offered from the fifth
      wait_cycles(READY_EDGES_IN_RING_RESET + 1);
      enqueue_set(ring ? MAX_LENGTH : 2);
      wait_ns(RESET_NS - real'(READY_EDGES_IN_RING_RESET + 1) * period_ns);
      release_resets(core, ring);
      if (core)
        expect_ready_rises(3000.0);
    end
    wait_input_done();
  endtask

  task automatic run_reset_min();
    int kind;
    bit core;
    bit ring;

    // random moments of random traffic
    ready_mode = 2;
    input_gap_percent = 20;
    for (int i = 0; i < 4; i++) begin
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'($urandom_range(40)));
      write_random_seeds(2);
      enqueue_words($urandom_range(600, 100));
      wait_cycles($urandom_range(400, 20));
      kind = (i + 1) % 3;
      core = (kind != 1);
      ring = (kind != 0);
      pulse_resets(core, ring, RESET_NS);
      if (core)
        expect_ready_rises(3000.0);
      enqueue_words($urandom_range(300, 50));
      drain_and_check();
    end

    input_gap_percent = 0;
    ready_mode = 0;
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd1);
    write_random_seeds(4);
    settle();
    sweep_resets(1'b1, 1'b0, TOP_NODE, -2, 1, sweep_steps);
    sweep_resets(1'b1, 1'b0, 3, -2, 1, sweep_steps);
    drain_and_check();

    // a reset of the ring domain is followed by a whole set of the reset length, so these steps are coarser
    sweep_resets(1'b0, 1'b1, TOP_NODE, -2, 8, 3);
    sweep_resets(1'b0, 1'b1, 3, 2, 8, 3);
    drain_and_check();
    sweep_resets(1'b1, 1'b1, TOP_NODE, 2, 8, 3);
    sweep_resets(1'b1, 1'b1, 3, -2, 8, 3);
    drain_and_check();
  endtask

  task automatic run_data_set_wrap();
    longint base;

    // buffers full while data set and wrap change under back-to-back sets
    start_count_reader();
    write_random_seeds(16);
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd7);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'hFE);
    write_start(16'hFFF9);
    settle();
    ready_mode = 1;
    for (int i = 0; i < 30; i++)
      enqueue_set(8, -1, -1);
    base = accepted_total;
    wait_accepted(base + 200);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h01);
    wait_accepted(base + 500);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'hFF);
    wait_accepted(base + 700);
    write_start(16'h0005);
    wait_input_done();
    drain_and_check();

    // one-column sets back to back across the offset of every data set
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h00);
    settle();
    ready_mode = 0;
    for (int i = 0; i < 40; i++)
      enqueue_set(1);
    base = accepted_total;
    wait_accepted(base + 60);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h07);
    wait_input_done();

    // three-column sets with backpressure through 7 to 8
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd2);
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'h01);
    write_start(16'h0005);
    settle();
    ready_mode = 1;
    for (int i = 0; i < 12; i++)
      enqueue_set(3, 1, 5 + i);
    wait_input_done();

    // pair counts at rest with every bit of the low byte set and clear, and across 255 to 256
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    ready_mode = 0;
    count_pairs_to('h55);
    count_pairs_to('hAA);
    count_pairs_to('hFF);
    count_pairs_to('h100);
    stop_count_reader();
    drain_and_check();
  endtask

  // one-byte pairs until every count has bit 12 set
  task automatic run_pair_count();
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    ready_mode = 0;
    count_pairs_to(4096);
    stop_count_reader();
    drain_and_check();
  endtask

  real last_clk_rise = 0.0;
  real last_ring_fall = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(negedge ring_clk)
    last_ring_fall = $realtime;

  task automatic wait_until(real moment);
    if (moment > $realtime)
      wait_ns(moment - $realtime);
  endtask

  // A ring reset falls between clk edges, and the first word of a set is offered for the given clk edge after the
  // fall. Up to the fourth edge the word is taken and the set keeps the tag from before the reset, and later it
  // waits for the reload. The data set count runs on, so neither the reset nor the reload applies an update again.
  task automatic first_word_in_ring_reset(int accept_edge, bit with_start, bit [15:0] data_set);
    int length;
    int wrap;
    int first;
    real edge_zero;
    real fall;
    real planned;

    length = $urandom_range(3, 1);
    wrap = $urandom_range(255, 1);
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(length - 1));
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'(wrap));
    if (with_start)
      write_start(data_set);
    settle();
    wait_input_done();
    if (cw_ready !== 1'b1)
      fail("cw_ready low while idle before a ring reset");

    @(posedge clk);
    wait_ns(0.1);
    edge_zero = last_clk_rise;
    fall = edge_zero + period_ns * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0);
    planned = edge_zero + period_ns * real'(accept_edge) - 0.05;
    first = board.words.size();
    if (accept_edge == 1)
      enqueue_set(length, wrap, int'(data_set));
    wait_until(fall);
    assert_resets(1'b0, 1'b1);
    if (accept_edge > 1) begin
      wait_until(edge_zero + period_ns * real'(accept_edge - 1) + 0.1);
      if (accept_edge <= READY_EDGES_IN_RING_RESET)
        enqueue_set(length, wrap, int'(data_set));
      else
        enqueue_set(MAX_LENGTH, 0, int'(data_set));
    end
    wait_until(fall + RESET_NS);
    release_resets(1'b0, 1'b1);
    wait_input_done();

    if (board.words.size() <= first)
      fail($sformatf("no word taken after a ring reset that fell at %0.1f ns", fall));
    else if (accept_edge <= READY_EDGES_IN_RING_RESET) begin
      if (board.word_times[first] < planned - 0.01 || board.word_times[first] > planned + 0.01)
        fail($sformatf("first word taken at %0.1f ns, planned for clk edge %0d after the ring reset at %0.1f ns",
                       board.word_times[first], accept_edge, fall));
    end
    else if (board.word_times[first] < fall + RESET_NS)
      fail($sformatf("first word offered for clk edge %0d taken at %0.1f ns, during the ring reset at %0.1f ns",
                     accept_edge, board.word_times[first], fall));
  endtask

  // While idle, START_LOW and then START_HIGH are written with a new start value, and a ring reset falls between
  // clk edges so that the START_HIGH transfer's load comes at the given clk edge after the fall. A load at the
  // first or second edge is applied and the next set carries the start value. A later one is dropped and the count
  // runs on from the set before. Either way the reload brings L = 256 and wrap 0. The step returns once the set
  // has opened on the tracks, so its pairs go out during the next step.
  task automatic start_in_ring_reset(int load_edge, inout bit [15:0] count);
    bit [15:0] start;
    bit [15:0] expected;
    int id;
    int first;
    int n;
    real request;
    real load;
    real edge_zero;
    real fall;
    real deadline;

    // length and wrap away from their reset values, so the reload shows in the set
    wait_input_done();
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'($urandom_range(2)));
    ring_write(TOP_NODE, WRAP_ADDRESS, 8'($urandom_range(255, 1)));
    start = 16'($urandom);
    if (start == count)
      start = ~start;
    ring_write(TOP_NODE, START_LOW_ADDRESS, start[7:0]);
    ring_flush();

    // edge N is the ring_clk edge after byte 2 is driven, and the load the fourth clk edge after N + 2
    ring_send({1'b1, 4'b0000, 3'(TOP_NODE)}, START_HIGH_ADDRESS, start[15:8], 3, 1'b1, id);
    while (!ring_driven.exists(id))
      @(negedge ring_clk);
    request = ring_driven[id] + RING_PERIOD_NS / 2.0 + real'(LOAD_RING_EDGES) * RING_PERIOD_NS;
    load = last_clk_rise + period_ns * ($floor((request - last_clk_rise) / period_ns + 1.0e-6)
                                        + real'(LOAD_CLK_EDGES));

    // the fall comes midway between edge 1 and edge 0, or N + 2 where that is later, so the request has toggled
    edge_zero = load - period_ns * real'(load_edge);
    fall = edge_zero;
    if (request > fall)
      fall = request;
    fall = (fall + edge_zero + period_ns) / 2.0;
    if ($realtime > fall)
      fail($sformatf("load edge %0d: the ring reset planned for %0.1f ns came too late", load_edge, fall));
    wait_until(fall);
    assert_resets(1'b0, 1'b1);
    wait_ns(RESET_NS);
    release_resets(1'b0, 1'b1);

    deadline = $realtime + 3000.0;
    while (cw_ready !== 1'b1 && $realtime < deadline)
      @(negedge clk);
    if (cw_ready !== 1'b1)
      fail($sformatf("load edge %0d: cw_ready still low 3000 ns after the ring reset", load_edge));
    expected = (load_edge <= 2) ? start : count;
    first = board.words.size();
    enqueue_words(4 * MAX_LENGTH);
    wait_input_done();
    wait_sets_opened();

    // the next step counts on from this set's own number, so one fault is reported once
    n = board.sets.size() - 1;
    count = expected + 16'd1;
    if (n < 0 || board.sets[n].first_word != first)
      fail($sformatf("load edge %0d: no set began with the first word after the ring reset", load_edge));
    else begin
      if (board.sets[n].tag.data_set != expected || board.sets[n].tag.wrap != 8'h00
          || int'(board.sets[n].tag.length) != MAX_LENGTH)
        fail($sformatf("START_HIGH load due at clk edge %0d after the ring reset at %0.1f ns: set %0d has %s, %s %h",
                       load_edge, fall, n, board.tag_text(board.sets[n].tag),
                       "expected wrap 00 L=256 and data set", expected));
      count = board.sets[n].tag.data_set + 16'd1;
    end
  endtask

  // Each step writes one seed byte to an idle crossing and sends a set whose first word is taken at the earliest
  // clk edge at which the write is still loaded before the set's first pair address is read, so the set must
  // take it. The ring clock slips by 0.9 ns before every step, which moves the write's phase against clk.
  task automatic run_seed_bound(int steps);
    int lengths[$] = '{1, 2, 3, 6};
    int group;
    int lane;
    int length;
    int first;
    int update;
    int id;
    bit [7:0] value;
    real launch;
    real sent;
    real passed;
    real loaded;
    real first_edge;
    real queue_moment;

    write_random_seeds(8);
    ready_mode = 0;
    input_gap_percent = 0;
    foreach (lengths[i]) begin
      length = lengths[i];
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'(length - 1));
      settle();
      for (int k = 0; k < steps; k++) begin
        wait_sets_written();
        ring_flush();
        ring_slip_ns = 0.9;
        ring_idle(2);
        wait_ns(1.0);

        // byte 0 leaves at a falling ring_clk edge, byte 2 two periods later
        group = (k + i) % GROUPS;
        lane = $urandom_range(LANES - 1);
        value = board.seed_mirror[group][lane][7:0] ^ 8'($urandom_range(255, 1));
        launch = last_ring_fall + RING_PERIOD_NS;
        do begin
          passed = launch + 2.5 * RING_PERIOD_NS + RING_PERIOD_NS * real'(NODE_POSITION[group]);
          loaded = passed + real'(LOAD_RING_EDGES) * RING_PERIOD_NS + real'(LOAD_CLK_EDGES) * period_ns;
          first_edge = loaded - real'(4 * length + STAGING_CLK_EDGES) * period_ns;
          first_edge = last_clk_rise + period_ns * ($floor((first_edge - last_clk_rise) / period_ns + 1.0e-6) + 1.0);
          queue_moment = first_edge - period_ns + 0.5;
          if (queue_moment < $realtime + 0.5)
            launch += RING_PERIOD_NS;
        end while (queue_moment < $realtime + 0.5);

        first = board.words.size();
        fork
          begin
            wait_until(launch - RING_PERIOD_NS / 4.0);
            ring_send({1'b1, 4'b0000, 3'(group)}, 8'(2 * lane), value, 3, 1'b1, id);
          end
          begin
            wait_until(queue_moment);
            enqueue_set(length);
          end
        join
        while (!ring_driven.exists(id) || board.words.size() <= first)
          @(negedge clk);
        update = board.group_updates[group].size() - 1;
        sent = launch + 2.0 * RING_PERIOD_NS;
        if (ring_driven[id] < sent - 0.01 || ring_driven[id] > sent + 0.01)
          fail($sformatf("step %0d: byte 2 left at %0.1f ns, planned %0.1f ns", k, ring_driven[id], sent));
        if (board.word_times[first] < first_edge - 0.5 || board.word_times[first] > first_edge)
          fail($sformatf("step %0d: first word taken at %0.1f ns, planned for the edge at %0.1f ns", k,
                         board.word_times[first], first_edge));
        wait_sets_written();
        if (board.group_applied[group] != update)
          fail($sformatf("step %0d: group %0d's set of L=%0d did not take update %0d, which was in time for it", k,
                         group, length, update));
      end
    end
    drain_and_check();
  endtask

  // time of the given clk edge after a moment, where an edge at the moment itself does not count
  function automatic real clk_edge_after(real moment, int edge_count);
    return last_clk_rise + period_ns * ($floor((moment - last_clk_rise) / period_ns + 1.0e-6) + real'(edge_count));
  endfunction

  // Four writes to one seed byte of an idle crossing go out back to back, three ring_clk edges apart at the node,
  // and each must leave with its own transfer at its own N + 2, since the acknowledge of the transfer before it is
  // back by then. A one-column set is sent so that its first pair address is read at the clk edge after the one at
  // which the fourth write is loaded, so the pair must take the fourth. The ring clock slips a little more before
  // every step, which moves the writes' phase against clk.
  task automatic queued_seed_writes(int steps);
    int group;
    int lane;
    int first;
    int n;
    int update;
    int ids[4];
    bit [7:0] values[4];
    bit [7:0] step_value;
    real launch;
    real passed;
    real read_edge;
    real first_edge;
    real queue_moment;
    real fourth_load;
    real issue_edge;

    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    for (int k = 0; k < steps; k++) begin
      wait_sets_written();
      ring_flush();
      ring_idle(IDLE_RING_PERIODS);
      ring_slip_ns = 0.9 + 0.7 * real'(k);
      ring_idle(2);
      wait_ns(1.0);

      group = k % GROUPS;
      lane = $urandom_range(LANES - 1);
      step_value = 8'($urandom) | 8'h01;
      for (int i = 0; i < 4; i++)
        values[i] = board.seed_mirror[group][lane][7:0] ^ 8'(step_value * (i + 1));

      // edge N of the first write, and of the fourth nine edges later
      launch = last_ring_fall + RING_PERIOD_NS;
      passed = launch + 2.5 * RING_PERIOD_NS + RING_PERIOD_NS * real'(NODE_POSITION[group]);
      fourth_load = clk_edge_after(passed + real'(9 + LOAD_RING_EDGES) * RING_PERIOD_NS, LOAD_CLK_EDGES);
      read_edge = clk_edge_after(fourth_load, 1);
      first_edge = read_edge - real'(4 + STAGING_CLK_EDGES) * period_ns;
      queue_moment = first_edge - period_ns + 0.5;

      first = board.words.size();
      wait_until(launch - RING_PERIOD_NS / 4.0);
      for (int i = 0; i < 4; i++)
        ring_send({1'b1, 4'b0000, 3'(group)}, 8'(2 * lane), values[i], 3, 1'b1, ids[i]);
      wait_until(queue_moment);
      enqueue_set(1);
      while (!ring_driven.exists(ids[3]) || board.words.size() <= first)
        @(negedge clk);
      update = board.group_updates[group].size() - 1;
      if (ring_driven[ids[3]] < launch + 11.0 * RING_PERIOD_NS - 0.01
          || ring_driven[ids[3]] > launch + 11.0 * RING_PERIOD_NS + 0.01)
        fail($sformatf("queued step %0d: the fourth write's byte 2 left at %0.1f ns, planned %0.1f ns", k,
                       ring_driven[ids[3]], launch + 11.0 * RING_PERIOD_NS));
      if (board.word_times[first] < first_edge - 0.5 || board.word_times[first] > first_edge)
        fail($sformatf("queued step %0d: first word taken at %0.1f ns, planned for the edge at %0.1f ns", k,
                       board.word_times[first], first_edge));

      wait_sets_written();
      n = board.sets.size() - 1;
      if (board.sets[n].first_word != first)
        fail($sformatf("queued step %0d: the last set began at word %0d, not %0d", k, board.sets[n].first_word, first));
      issue_edge = board.sets[n].start_time + 0.05 - real'(STROBE_TO_SYNC) * period_ns;
      if (issue_edge < read_edge - 0.01)
        fail($sformatf("queued step %0d: strobe issued at %0.1f ns, before the planned read at %0.1f ns", k,
                       issue_edge, read_edge));
      else if (board.group_applied[group] != update)
        fail($sformatf("queued step %0d: group %0d's pair strobed at %0.1f ns took update %0d, not the fourth write %s",
                       k, group, issue_edge, board.group_applied[group],
                       $sformatf("(%0d), loaded at %0.1f ns if it left at its own N + 2", update, fourth_load)));
    end
    drain_and_check();
  endtask

  // Up to three writes and then LENGTH go to the idle top in back-to-back packets, three ring_clk edges apart, and
  // the first word of a set of the new length is taken at the first clk edge at or after 2 ring_clk plus 6 clk
  // periods after LENGTH's edge N, the earliest that the interface allows. The set and the two behind it must carry
  // the new L and WRAP. The ring clock slips a little more before every step.
  task automatic config_pace(int steps);
    int ahead;
    int length;
    int previous;
    int first;
    int id;
    int wrap;
    int data_set;
    bit [15:0] start;
    real launch;
    real length_sent;
    real edge_n;
    real first_edge;
    real queue_moment;

    ready_mode = 0;
    input_gap_percent = 0;
    previous = 1;
    ring_write(TOP_NODE, LENGTH_ADDRESS, 8'd0);
    settle();
    for (int k = 0; k < steps; k++) begin
      wait_sets_written();
      ring_flush();
      ring_idle(IDLE_RING_PERIODS);
      ring_slip_ns = 0.9 + 0.6 * real'(k);
      ring_idle(2);
      wait_ns(1.0);

      ahead = 1 + k % 3;
      do
        length = $urandom_range(8, 1);
      while (length == previous);
      wrap = $urandom_range(255);
      start = 16'($urandom);
      data_set = (ahead == 3) ? int'(start) : -1;

      // byte 0 of the first packet leaves at a falling ring_clk edge, LENGTH's byte 2 3 * ahead + 2 periods later
      launch = last_ring_fall + RING_PERIOD_NS;
      length_sent = launch + real'(3 * ahead + 2) * RING_PERIOD_NS;
      edge_n = length_sent + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * real'(NODE_POSITION[TOP_NODE]);
      first_edge = clk_edge_after(edge_n + 2.0 * RING_PERIOD_NS + 6.0 * period_ns - 0.001, 1);
      queue_moment = first_edge - period_ns + 0.5;

      first = board.words.size();
      wait_until(launch - RING_PERIOD_NS / 4.0);
      ring_send({1'b1, 4'b0000, 3'(TOP_NODE)}, WRAP_ADDRESS, 8'(wrap), 3, 1'b1, id);
      if (ahead >= 2)
        ring_send({1'b1, 4'b0000, 3'(TOP_NODE)}, START_LOW_ADDRESS, start[7:0], 3, 1'b1, id);
      if (ahead >= 3)
        ring_send({1'b1, 4'b0000, 3'(TOP_NODE)}, START_HIGH_ADDRESS, start[15:8], 3, 1'b1, id);
      ring_send({1'b1, 4'b0000, 3'(TOP_NODE)}, LENGTH_ADDRESS, 8'(length - 1), 3, 1'b1, id);
      wait_until(queue_moment);
      enqueue_set(length, wrap, data_set);
      enqueue_set(length, wrap);
      enqueue_set(length, wrap);
      while (!ring_driven.exists(id) || board.words.size() <= first)
        @(negedge clk);
      if (ring_driven[id] < length_sent - 0.01 || ring_driven[id] > length_sent + 0.01)
        fail($sformatf("pace step %0d: LENGTH's byte 2 left at %0.1f ns, planned %0.1f ns", k, ring_driven[id],
                       length_sent));
      if (board.word_times[first] < first_edge - 0.5 || board.word_times[first] > first_edge)
        fail($sformatf("pace step %0d: first word taken at %0.1f ns, planned for the edge at %0.1f ns", k,
                       board.word_times[first], first_edge));
      previous = length;
    end
    drain_and_check();
  endtask

  // time of the given ring_clk rising edge after a moment, where an edge at the moment itself does not count
  function automatic real ring_edge_after(real moment, int edge_count);
    real rise;
    rise = last_ring_fall + RING_PERIOD_NS / 2.0;
    return rise + RING_PERIOD_NS * ($floor((moment - rise) / RING_PERIOD_NS + 1.0e-6) + real'(edge_count));
  endfunction

  // A reset of one domain alone while idle, then writes to the top in back-to-back packets: WRAP, some WRAP and
  // START_LOW writes, and LENGTH last. Edge 1 is the first ring_clk edge after ring_rst_n rises, or after the core
  // reset rises at the top (the second clk edge after rst_n rises). The top's node registers byte 2 of the first
  // write at the given edge, where it meets the reload. Every write must still keep the delay of an idle crossing,
  // so a set offered at the first clk edge at or after LENGTH's edge N plus 2 ring_clk and 6 clk periods must
  // carry the new L. The offset places the ring reset's release, or the core reset's rise at the top, that many ns
  // or a little less before edge 1.
  task automatic reload_write_trial(bit core, int first_edge, int between, int length, real offset_ns);
    bit [7:0] top_write;
    bit [7:0] wrap;
    int ids[$];
    int id;
    int edge_n;
    int first;
    int n;
    real fall;
    real released;
    real core_rise;
    real edge_one;
    real queue_moment;
    real edge_n_time;
    real offered;
    real planned;
    real deadline;
    bit opened;
    string what;

    top_write = {1'b1, 4'b0000, 3'(TOP_NODE)};
    edge_n = first_edge + 3 * (between + 1);
    what = $sformatf("%s, first write at edge %0d, %0d between, L=%0d", core ? "core reset" : "ring reset",
                     first_edge, between, length);

    // idle, and before a core reset LENGTH back at 0xFF, since the reload carries the registers as they are
    wait_input_done();
    wait_sets_written();
    if (core) begin
      ring_write(TOP_NODE, LENGTH_ADDRESS, 8'hFF);
      ring_write(TOP_NODE, WRAP_ADDRESS, 8'h00);
      settle();
    end
    else
      ring_flush();

    // resets of 166 to 175 ns
    if (core) begin
      edge_one = ring_edge_after($realtime + 400.0, 1);
      core_rise = clk_edge_after(edge_one - offset_ns - period_ns, 1);
      released = core_rise - 1.7 * period_ns;
      core_safe_moment(released - 170.0);
      fall = $realtime;
      assert_resets(1'b1, 1'b0);
      flush_input();
    end
    else begin
      released = ring_edge_after($realtime + 300.0, 1) - offset_ns;
      core_safe_moment(released - 170.0);
      fall = $realtime;
      assert_resets(1'b0, 1'b1);
      core_safe_moment(fall + 170.0);
      released = $realtime;
      release_resets(1'b0, 1'b1);
      edge_one = ring_edge_after(released, 1);
    end

    // byte 0 of the first packet goes out at the falling edge before edge first_edge - 2
    queue_moment = edge_one + RING_PERIOD_NS * real'(first_edge - 4) + 10.0;
    wrap = 8'hBA;
    fork
      begin
        wait_until(queue_moment);
        ring_send(top_write, WRAP_ADDRESS, wrap, 3, 1'b1, id);
        ids.push_back(id);
        for (int i = 1; i <= between; i++) begin
          if (i % 2 == 1)
            ring_send(top_write, START_LOW_ADDRESS, 8'(16 * i + 3), 3, 1'b1, id);
          else begin
            wrap = wrap + 8'h15;
            ring_send(top_write, WRAP_ADDRESS, wrap, 3, 1'b1, id);
          end
          ids.push_back(id);
        end
        ring_send(top_write, LENGTH_ADDRESS, 8'(length - 1), 3, 1'b1, id);
        ids.push_back(id);
      end
      if (core) begin
        wait_until(released);
        release_resets(1'b1, 1'b0);
        repeat (2)
          @(posedge clk);
        core_rise = $realtime;
      end
    join
    if (released - fall < RESET_NS || released - fall > RESET_NS + 20.0)
      fail($sformatf("%s: reset of %0.1f ns, planned 160 to 180 ns", what, released - fall));
    if (core && (edge_one - core_rise < 1.0 || edge_one - core_rise > RING_PERIOD_NS - 1.0))
      fail($sformatf("%s: core reset rose at the top at %0.1f ns, planned before the ring_clk edge at %0.1f ns",
                     what, core_rise, edge_one));

    edge_n_time = edge_one + RING_PERIOD_NS * real'(edge_n - 1);
    offered = clk_edge_after(edge_n_time + 2.0 * RING_PERIOD_NS + 6.0 * period_ns - 0.001, 1);
    wait_until(offered - period_ns + 0.5);
    foreach (ids[i]) begin
      planned = edge_one + RING_PERIOD_NS * real'(first_edge + 3 * i - 1) - RING_PERIOD_NS / 2.0;
      if (!ring_driven.exists(ids[i]) || ring_driven[ids[i]] < planned - 0.01 || ring_driven[ids[i]] > planned + 0.01)
        fail($sformatf("%s: byte 2 of packet %0d not driven at %0.1f ns, for edge %0d", what, i, planned,
                       first_edge + 3 * i));
    end
    first = board.words.size();
    n = board.sets.size();
    enqueue_set(length, int'(wrap));

    deadline = offered + 2000.0;
    while (board.sets.size() <= n && $realtime < deadline)
      @(negedge clk);
    opened = board.sets.size() > n;

    // a set cut with an older, longer L waits for words that never come, so it is completed to show its tag
    if (!opened) begin
      complete_open_set();
      wait_input_done();
      wait_sets_opened();
    end
    if (board.words.size() <= first || board.sets.size() <= n || board.sets[n].first_word != first)
      fail($sformatf("%s: no set began with the word offered at N + %0.1f ns", what, offered - edge_n_time));
    else begin
      $display("%s: LENGTH %h at edge N = %0d (%0.1f ns), first word offered at N + %0.1f ns, %s, %s", what,
               8'(length - 1), edge_n, edge_n_time, offered - edge_n_time,
               $sformatf("taken at N + %0.1f ns", board.word_times[first] + 0.05 - edge_n_time),
               board.tag_text(board.sets[n].tag));
      if (board.word_times[first] > offered)
        fail($sformatf("%s: first word offered at N + %0.1f ns waited for cw_ready", what, offered - edge_n_time));
      if (!opened)
        fail($sformatf("%s: no set out %0.0f ns after its first word, and completed it has %s, so LENGTH of %s",
                       what, deadline - offered, board.tag_text(board.sets[n].tag),
                       $sformatf("edge N = %0d was not in use at N + %0.1f ns", edge_n, offered - edge_n_time)));
      else if (int'(board.sets[n].tag.length) != length || board.sets[n].tag.wrap != wrap)
        fail($sformatf("%s: set offered at N + %0.1f ns after LENGTH's edge N = %0d has %s, expected L=%0d wrap %h",
                       what, offered - edge_n_time, edge_n, board.tag_text(board.sets[n].tag), length, wrap));
    end
    drain_and_check();
  endtask

  task automatic run_reload_writes();
    int between[$] = '{0, 1, 2, 3, 12};
    int lengths[$] = '{2, 5};
    real offsets[$] = '{5.0, 13.0, 21.0, 28.0};
    int trial;

    ready_mode = 0;
    input_gap_percent = 0;
    trial = 0;
    foreach (between[i])
      foreach (lengths[j]) begin
        reload_write_trial(1'b0, 7, between[i], lengths[j], offsets[trial % 4]);
        trial++;
      end
    foreach (between[i])
      foreach (lengths[j])
        for (int first_edge = 2; first_edge <= 3; first_edge++) begin
          reload_write_trial(1'b1, first_edge, between[i], lengths[j], offsets[trial % 4]);
          trial++;
        end
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", run_seed))
      ;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    void'($urandom(run_seed));
    board = new(period_ns, RING_PERIOD_NS);
    for (int t = 0; t < TRACKS; t++)
      hold_low[t] = 0;
    $display("test %s seed %0d period %0.2f ns", test_name, run_seed, period_ns);

    // about three times the simulated time that each test needs
    case (test_name)
      "core_reset": watchdog_ns = 1100.0e3;
      "reset_min": watchdog_ns = 900.0e3;
      "ring_reset": watchdog_ns = 1000.0e3;
      "ring_traffic": watchdog_ns = 400.0e3;
      "pair_count": watchdog_ns = 4000.0e3;
      "seed_bound": watchdog_ns = 600.0e3;
      "lengths": watchdog_ns = 500.0e3;
      default: watchdog_ns = 300.0e3;
    endcase
    fork
      watchdog();
    join_none

    wait_ns(13.0);
    power_up();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "lengths": begin
        run_lengths();
        config_pace(24);
      end
      "ring_traffic": run_ring_traffic();
      "core_reset": begin
        run_core_reset();
        run_reload_writes();
      end
      "ring_reset": run_ring_reset();
      "reset_min": run_reset_min();
      "data_set_wrap": run_data_set_wrap();
      "pair_count": run_pair_count();
      "seed_bound": begin
        run_seed_bound(32);
        queued_seed_writes(8);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d sets written since the last core reset", board.sets.size());
    finish_run();
  end

endmodule
