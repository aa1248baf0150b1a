`timescale 1ns/1ps

module track_group_tb;

  import track_model_pkg::*;

  localparam real RING_PERIOD_NS = 40.0;
  localparam real RING_PHASE_NS = 17.9;
  localparam real RESET_NS = 160.0;
  localparam int GROUP = 2;
  localparam int CREDITS = 4;

  real period_ns = 7.5;
  string test_name = "frame_strobe";
  int unsigned run_seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] slice_data = '0;
  logic slice_valid = 1'b0;
  logic slice_last = 1'b0;
  logic slice_credit;
  logic frame_start = 1'b0;
  logic [15:0] frame_data_set = '0;
  logic [7:0] frame_wrap = '0;
  logic [8:0] frame_length = '0;
  logic frame_ready;
  logic [31:0] chan_data;
  logic [7:0] chan_valid;
  logic [7:0] chan_ready = '1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [7:0] ring_in = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out;
  logic ring_out_frame;
  logic [3:0] scan_out;

  track_group dut (
    .clk(clk),
    .rst_n(rst_n),
    .slice_data(slice_data),
    .slice_valid(slice_valid),
    .slice_last(slice_last),
    .slice_credit(slice_credit),
    .frame_start(frame_start),
    .frame_data_set(frame_data_set),
    .frame_wrap(frame_wrap),
    .frame_length(frame_length),
    .frame_ready(frame_ready),
    .group_id(2'(GROUP)),
    .chan_data(chan_data),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_in_frame(ring_in_frame),
    .ring_out(ring_out),
    .ring_out_frame(ring_out_frame),
    .shift_clk(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'b0000),
    .scan_out(scan_out)
  );

  // clocks

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // errors

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endfunction

  // pairs as the test sends them

  tag_t tags[$];
  byte_stream_t pair_bytes[$][LANES];
  bit [15:0] seeds[LANES] = '{LANES{SEED_RESET}};
  bit [15:0] pair_seeds[$][LANES];
  int slices_sent = 0;
  bit [63:0] slice_words[$];
  bit slice_lasts[$];

  function automatic void queue_pair(int length, bit [15:0] data_set, bit [7:0] wrap);
    tag_t tag;
    byte_stream_t bytes[LANES];
    bit [63:0] word;
    tag.data_set = data_set;
    tag.wrap = wrap;
    tag.length = 9'(length);
    for (int j = 0; j < length; j++) begin
      word = {$urandom, $urandom};
      for (int k = 0; k < LANES; k++)
        bytes[k].push_back(word[8*k +: 8]);
      slice_words.push_back(word);
      slice_lasts.push_back(j == length - 1);
    end
    tags.push_back(tag);
    pair_bytes.push_back(bytes);
    pair_seeds.push_back(seeds);
  endfunction

  // slice port, one slice per credit

  int credits = CREDITS;
  int credits_returned = 0;
  bit slice_gaps = 1'b1;
  real last_slice_edge = 0.0;

  always @(negedge clk) begin
    slice_valid = 1'b0;
    slice_last = 1'b0;
    slice_data = {$urandom, $urandom};
    if (rst_n && credits > 0 && slice_words.size() > 0 && ($urandom_range(3) != 0 || !slice_gaps)) begin
      slice_data = slice_words.pop_front();
      slice_last = slice_lasts.pop_front();
      slice_valid = 1'b1;
      credits--;
      slices_sent++;
      if (slice_last)
        last_slice_edge = $realtime + period_ns / 2.0;
    end
  end

  real last_clk_rise = 0.0;
  real last_ring_rise = 0.0;

  always @(posedge clk)
    last_clk_rise = $realtime;

  always @(posedge ring_clk)
    last_ring_rise = $realtime;

  // frame strobes, each after frame_ready has been low since the last and then high for a random number of cycles

  int strobes = 0;
  int strobe_wait = 0;
  bit strobe_armed = 1'b1;

  always @(negedge clk) begin
    frame_start = 1'b0;
    frame_data_set = 16'($urandom);
    frame_wrap = 8'($urandom);
    frame_length = 9'($urandom);
    if (!rst_n) begin
      strobe_armed = 1'b1;
    end
    else if (!frame_ready) begin
      strobe_armed = 1'b1;
      strobe_wait = $urandom_range(3);
    end
    else if (strobe_armed && strobes < tags.size()) begin
      if (strobe_wait > 0)
        strobe_wait--;
      else begin
        frame_start = 1'b1;
        frame_data_set = tags[strobes].data_set;
        frame_wrap = tags[strobes].wrap;
        frame_length = tags[strobes].length;
        strobes++;
        strobe_armed = 1'b0;
      end
    end
  end

  // channel ports

  int ready_mode = 0;

  always @(negedge clk)
    for (int k = 0; k < LANES; k++)
      chan_ready[k] = (ready_mode == 0) || ($urandom_range(99) >= 30);

  // port checks, sampled just ahead of the rising edge

  int strobe_cycle = 0;
  int pairs_done[LANES] = '{default: 0};
  real last_beat_edge = 0.0;
  bit_stream_t received[LANES];
  int watched_lane = -1;
  bit_stream_t watched_pairs[int];

  always begin
    @(negedge clk);
    #(period_ns / 2.0 - 0.05);
    if (rst_n)
      sample();
  end

  task automatic sample();
    bit_stream_t expected;
    int n;

    if (slice_credit === 1'b1) begin
      credits++;
      credits_returned++;
    end

    // strobe cycles as the port table gives them, counted from the cycle with frame_start on the pin
    if (frame_start) begin
      if (strobe_cycle != 0)
        fail("frame_start again before the last strobe reached the lanes");
      if (frame_ready !== 1'b1)
        fail("frame_start while frame_ready is low");
      strobe_cycle = 1;
    end
    else if (strobe_cycle != 0) begin
      strobe_cycle++;
      if (strobe_cycle == 2 && frame_ready !== 1'b0)
        fail("frame_ready still high in cycle 2 of a strobe, with the strobe in the input register");
      if (strobe_cycle == 3) begin
        if (chan_valid !== 8'hFF)
          fail($sformatf("chan_valid %h in cycle 3 of a strobe, expected every lane's first sync beat", chan_valid));
        if (frame_ready !== 1'b0)
          fail("frame_ready high while the lanes start their pairs");
        strobe_cycle = 0;
      end
    end

    // a lane is ready again only once it has sent the whole pair
    if (frame_ready === 1'b1 && strobe_cycle == 0)
      for (int k = 0; k < LANES; k++)
        if (pairs_done[k] != strobes)
          fail($sformatf("frame_ready high while lane %0d has sent %0d of %0d pairs", k, pairs_done[k], strobes));

    for (int k = 0; k < LANES; k++) begin
      if (chan_valid[k] !== 1'b1 || !chan_ready[k])
        continue;
      n = pairs_done[k];
      if (n >= strobes) begin
        fail($sformatf("lane %0d presents a beat with no pair strobed", k));
        continue;
      end
      for (int b = 3; b >= 0; b--)
        received[k].push_back(chan_data[4*k + b]);
      if (received[k].size() < track_model::pair_bits(int'(tags[n].length)))
        continue;
      expected = track_model::pair_stream(tags[n], LANES * GROUP + k, pair_seeds[n][k], pair_bytes[n][k]);
      if (received[k] != expected)
        fail($sformatf("lane %0d pair %0d (L=%0d) differs from the model", k, n, tags[n].length));
      if (k == watched_lane)
        watched_pairs[n] = received[k];
      received[k].delete();
      pairs_done[k]++;
      last_beat_edge = $realtime + 0.05;
    end
  endtask

  // register ring, one node

  // returns at the falling edge after byte 2 has entered the node
  task automatic ring_write(bit [7:0] address, bit [7:0] value);
    bit [7:0] bytes[3];
    bytes = '{{1'b1, 4'b0000, 3'(GROUP)}, address, value};
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in = bytes[i];
      ring_in_frame = (i == 0);
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
  endtask

  task automatic ring_read(bit [7:0] address, output bit [7:0] value);
    bit [7:0] bytes[3];
    bytes = '{{1'b0, 4'b0000, 3'(GROUP)}, address, 8'($urandom)};
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in = bytes[i];
      ring_in_frame = (i == 0);
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
    value = ring_out;
  endtask

  // test

  task automatic wait_pairs_done();
    int done;
    do begin
      @(negedge clk);
      done = pairs_done[0];
      foreach (pairs_done[k])
        if (pairs_done[k] < done)
          done = pairs_done[k];
    end while (done < tags.size());
  endtask

  function automatic bit all_pairs_done();
    foreach (pairs_done[k])
      if (pairs_done[k] < tags.size())
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_frame_strobe();
    int lengths[$] = '{1, 1, 2, 1, 3, 7, 1, 2, 16, 1};
    bit [7:0] value;

    foreach (lengths[i])
      queue_pair(lengths[i], 16'($urandom), 8'($urandom));
    wait_pairs_done();

    // backpressure on the lanes, so they finish their pairs in different cycles
    ready_mode = 1;
    foreach (lengths[i])
      queue_pair(lengths[lengths.size() - 1 - i], 16'($urandom), 8'($urandom));
    wait_pairs_done();

    // every credit has come back and the pair count has crossed to the ring
    repeat (20) @(negedge clk);
    if (credits != CREDITS || credits_returned != slices_sent)
      fail($sformatf("%0d slices sent and %0d credits returned", slices_sent, credits_returned));
    #(1000.0);
    ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
    if (value != 8'(tags.size()))
      fail($sformatf("PAIRS_LOW reads %0d after %0d pairs", value, tags.size()));
    $display("%0d pairs on each of %0d lanes, %0d slices", tags.size(), LANES, slices_sent);
  endtask

  // A seed written while no transfer is in flight reaches the core copy within a fixed time: the node copies its
  // registers and toggles the request at the second ring_clk edge after byte 2 enters, and the core side loads the
  // copy at the fourth clk edge after that. The pair's one slice is taken at the second clk edge, so its address 0
  // is read at the fifth, the first edge at which the new seed must be used.
  task automatic run_seed_load();
    int lane;
    bit [7:0] value;
    real planned;

    slice_gaps = 1'b0;
    for (int i = 0; i < 12; i++) begin
      wait_pairs_done();
      repeat (12 + $urandom_range(5)) @(negedge ring_clk);
      repeat ($urandom_range(4)) @(negedge clk);
      lane = (i * 3) % LANES;
      value = seeds[lane][7:0] ^ 8'($urandom_range(255, 1));
      ring_write(8'(2 * lane), value);
      seeds[lane][7:0] = value;
      repeat (2) @(posedge ring_clk);
      @(posedge clk);
      planned = $realtime + period_ns;
      #(0.1);
      queue_pair(1, 16'($urandom), 8'($urandom));
      wait_pairs_done();
      if (last_slice_edge < planned - 0.01 || last_slice_edge > planned + 0.01)
        fail($sformatf("seed write %0d: slice taken at %0.1f ns, planned for %0.1f ns", i, last_slice_edge, planned));
    end
    $display("%0d pairs, each read at the first clk edge after a seed write reached the core", tags.size());
  endtask

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // A ring reset falls between clk edges around the read of a pair's address 0. Counting the first clk edge after
  // the fall as edge 1, a pair read at edges 1 to 3 keeps the seeds from before the reset and is read whole, and a
  // later one waits for the reload, which brings the reset seeds. The pairs sent during and after the reset wait
  // for the reload as well.
  task automatic run_ring_reset_read();
    int read_edges[$] = '{3, 4, 0, 1, 5, 2, 6, 4, 3};
    int lengths[$] = '{4, 1, 2, 3, 4, 1, 2, 3, 2};
    int status_edges[$] = '{4, 5, 3, 6};
    bit [15:0] old_seeds[LANES];
    bit [7:0] value;
    bit [7:0] expected;
    real rise_edge;
    int victim;
    int step_errors;
    real edge_zero;
    real planned;
    real fall;

    slice_gaps = 1'b0;
    foreach (read_edges[i]) begin
      wait_pairs_done();
      step_errors = errors;

      // every lane away from its reset seed, and loaded long before the pair
      for (int k = 0; k < LANES; k++) begin
        seeds[k][7:0] = SEED_RESET[7:0] ^ 8'($urandom_range(255, 1));
        seeds[k][15:8] = 8'($urandom);
        ring_write(8'(2 * k), seeds[k][7:0]);
        ring_write(8'(2 * k + 1), seeds[k][15:8]);
      end
      old_seeds = seeds;
      repeat (12) @(negedge ring_clk);

      // slices from the falling edge after edge 8, so the last is taken at edge 8 + L and address 0 read at 11 + L
      @(posedge clk);
      #(0.1);
      edge_zero = last_clk_rise;
      planned = edge_zero + period_ns * real'(8 + lengths[i]);
      fall = planned + period_ns * (real'(3 - read_edges[i]) + 0.2 + 0.6 * real'($urandom_range(100)) / 100.0);
      fork
        begin
          wait_until(edge_zero + 8.0 * period_ns + 0.1);
          queue_pair(lengths[i], 16'($urandom), 8'($urandom));
        end
        begin
          wait_until(fall);
          ring_rst_n = 1'b0;
        end
      join
      victim = tags.size() - 1;
      for (int k = 0; k < LANES; k++) begin
        if (read_edges[i] > 3)
          pair_seeds[victim][k] = SEED_RESET;
        seeds[k] = SEED_RESET;
      end
      while (slice_words.size() > 0)
        @(negedge clk);
      if (last_slice_edge < planned - 0.01 || last_slice_edge > planned + 0.01)
        fail($sformatf("step %0d: last slice taken at %0.1f ns, planned for %0.1f ns", i, last_slice_edge, planned));

      // one pair sent during the reset and one right after it, released just after a ring_clk edge as the top's
      // distribution register would
      repeat (2) @(negedge clk);
      queue_pair(1 + $urandom_range(3), 16'($urandom), 8'($urandom));
      wait_until(fall + RESET_NS);
      @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      queue_pair(1 + $urandom_range(3), 16'($urandom), 8'($urandom));
      wait_pairs_done();
      if (errors > step_errors)
        $display("  step %0d: ring reset fell at %0.1f ns, address 0 of pair %0d (L=%0d) due at clk edge %0d after it",
                 i, fall, victim, lengths[i], read_edges[i]);
    end

    repeat (20) @(negedge clk);
    if (credits != CREDITS || credits_returned != slices_sent)
      fail($sformatf("%0d slices sent and %0d credits returned", slices_sent, credits_returned));
    #(1000.0);
    ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
    if (value != 8'(tags.size()))
      fail($sformatf("PAIRS_LOW reads %0d after %0d pairs", value, tags.size()));

    // The first status transfer after a ring reset is loaded at the eighth ring_clk edge after the top's port
    // rises. The group's pin rises just after the fourth, so that is the fourth edge after the pin, and a read
    // registered at the fifth or later returns the count.
    foreach (status_edges[i]) begin
      @(posedge ring_clk);
      #(RING_PERIOD_NS * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0));
      ring_rst_n = 1'b0;
      #(RESET_NS);
      @(posedge ring_clk);
      #(1.0);
      ring_rst_n = 1'b1;
      rise_edge = last_ring_rise;
      seeds = '{LANES{SEED_RESET}};
      wait_until(rise_edge + RING_PERIOD_NS * real'(status_edges[i] - 3) + 2.0);
      ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
      expected = (status_edges[i] >= 5) ? 8'(tags.size()) : 8'h00;
      if (value != expected)
        fail($sformatf("PAIRS_LOW read at ring_clk edge %0d after the ring reset pin rose returned %h, expected %h",
                       status_edges[i], value, expected));
    end
    $display("%0d ring resets around the read of a pair, %0d pairs, %0d status reads after a ring reset",
             read_edges.size(), tags.size(), status_edges.size());
  endtask

  // A core reset falls between ring_clk edges around a read of PAIRS_LOW, with every lane idle. Counting the first
  // ring_clk edge after the fall as edge 1, a read whose byte 2 the node registers at edges 1 to 3 returns the
  // count from before the reset and a later one returns 0. Through the reset and after it the count reads 0 until
  // the next pair has been counted, and then its new value.
  task automatic run_core_reset_read();
    int read_edges[$] = '{3, 4, 1, 6, 2, 5};
    int counted;
    int step_errors;
    bit [7:0] old_count;
    bit [7:0] expected;
    bit [7:0] value;
    real origin;
    real registered;
    real fall;
    real released;
    real earliest;
    real latest;
    bit uncounted;

    // A changed count is captured at the latest one transfer, four ring_clk periods, after it is counted, and the
    // transfer is loaded at the fourth edge after its capture. The count follows the last beat at the next clk edge.
    latest = 9.0 * RING_PERIOD_NS + 2.0 * period_ns;
    earliest = 4.0 * RING_PERIOD_NS;

    slice_gaps = 1'b0;
    counted = 0;
    foreach (read_edges[i]) begin
      step_errors = errors;

      // a count that differs from step to step, settled on the ring side
      for (int p = 0; p < 1 + i % 3; p++) begin
        queue_pair(1 + $urandom_range(2), 16'($urandom), 8'($urandom));
        counted++;
      end
      wait_pairs_done();
      #(latest);
      ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
      if (value != 8'(counted))
        fail($sformatf("step %0d: PAIRS_LOW reads %0d before the core reset, expected %0d", i, value, counted));

      // byte 0 at the eighth falling edge from here, so byte 2 is registered at the rising edge 10.5 periods on
      old_count = 8'(counted);
      @(negedge ring_clk);
      origin = $realtime;
      registered = origin + 10.5 * RING_PERIOD_NS;
      fall = registered - RING_PERIOD_NS * (real'(read_edges[i] - 1) + 0.2 + 0.6 * real'($urandom_range(100)) / 100.0);
      released = 0.0;
      fork
        begin
          wait_until(fall);
          rst_n = 1'b0;
          wait_until(fall + RESET_NS);
          @(posedge clk);
          #(1.0);
          rst_n = 1'b1;
          counted = 1;
          queue_pair(1 + $urandom_range(2), 16'($urandom), 8'($urandom));
          released = $realtime;
        end
      join_none
      wait_until(origin + 7.5 * RING_PERIOD_NS);
      ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
      expected = (read_edges[i] <= 3) ? old_count : 8'h00;
      if (value != expected)
        fail($sformatf("step %0d: PAIRS_LOW read at ring_clk edge %0d after the core reset returned %h, expected %h",
                       i, read_edges[i], value, expected));

      // reads back to back through the reset and after it, until the pair sent at the release has had time to cross
      do begin
        ring_read(GROUP_PAIRS_LOW_ADDRESS, value);
        registered = $realtime - RING_PERIOD_NS / 2.0;
        uncounted = released == 0.0 || registered < released || !all_pairs_done();
        if (value == 8'h00) begin
          if (!uncounted && registered >= last_beat_edge + latest)
            fail($sformatf("step %0d: PAIRS_LOW still 0 when read %0.1f ns after the first pair's last beat", i,
                           registered - last_beat_edge));
        end
        else if (value == 8'h01) begin
          if (uncounted || registered < last_beat_edge + earliest)
            fail($sformatf("step %0d: PAIRS_LOW reads 1 at %0.1f ns, before the first pair can have crossed", i,
                           registered));
        end
        else
          fail($sformatf("step %0d: PAIRS_LOW reads %h at %0.1f ns, after the core reset, expected 0 or 1", i, value,
                         registered));
      end while (released == 0.0 || !all_pairs_done() || registered < last_beat_edge + latest);
      if (errors > step_errors)
        $display("  step %0d: core reset fell at %0.1f ns and rose at %0.1f ns, read due at ring_clk edge %0d after it",
                 i, fall, released, read_edges[i]);
    end

    repeat (20) @(negedge clk);
    if (credits != CREDITS || credits_returned != slices_sent)
      fail($sformatf("%0d slices sent and %0d credits returned", slices_sent, credits_returned));
    $display("%0d core resets around a read of the pair count, %0d pairs", read_edges.size(), tags.size());
  endtask

  function automatic real clk_edge_after(real moment);
    return last_clk_rise + period_ns * ($floor((moment - last_clk_rise) / period_ns) + 1.0);
  endfunction

  function automatic int clk_third(real moment);
    real offset;
    offset = moment - (clk_edge_after(moment) - period_ns);
    return int'($floor(3.0 * offset / period_ns));
  endfunction

  // A core reset alone is followed by a reload that the ring end launches at R3, the third ring_clk edge after rst_n
  // rises. A seed write registered at R2 or R3 is flagged while that reload is in flight and leaves with the next
  // launch, at R6. A pair read after the write's own load time but before the fourth clk edge after R6 therefore
  // still takes the reloaded seed, and the pair behind it, read after that edge, takes the written one.
  task automatic run_reload_queue();
    int write_edges[$] = '{2, 3, 2, 3, 2, 3};
    int thirds[$] = '{0, 1, 1, 2, 2, 0};
    int read_places[$] = '{1, -1, -1, 1, 0, 0};
    bit late_rises[$] = '{0, 1, 0, 1, 1, 0};
    real ring_edges[7];
    real origin;
    real rise;
    real fall;
    real reload_load;
    real own_load;
    real queued_load;
    real read_edge;
    real first_slice;
    real second_slice;
    real measured;
    int window;
    int place;
    int lane;
    int first;
    int step_errors;
    bit [15:0] old_seed;
    bit [15:0] new_seed;
    bit [15:0] expected_seed;
    bit_stream_t with_old;
    bit_stream_t with_new;
    string moment;
    string taken;
    bit [7:0] value;

    slice_gaps = 1'b0;

    // every seed away from its reset value, loaded long before the first step
    for (int k = 0; k < LANES; k++) begin
      seeds[k][7:0] = SEED_RESET[7:0] ^ 8'($urandom_range(255, 1));
      seeds[k][15:8] = 8'($urandom);
      ring_write(8'(2 * k), seeds[k][7:0]);
      ring_write(8'(2 * k + 1), seeds[k][15:8]);
    end
    repeat (12) @(negedge ring_clk);

    foreach (write_edges[i]) begin
      wait_pairs_done();
      step_errors = errors;
      lane = (3 * i + 1) % LANES;
      watched_lane = lane;
      watched_pairs.delete();
      old_seed = seeds[lane];
      new_seed = {old_seed[15:8], old_seed[7:0] ^ 8'($urandom_range(255, 1))};

      // R0 is the last ring_clk edge before rst_n rises, chosen so that R3 lies in the step's third of a clk period
      @(posedge ring_clk);
      origin = $realtime + 5.0 * RING_PERIOD_NS;
      for (int tries = 0; tries < 3 && clk_third(origin + 3.0 * RING_PERIOD_NS) != thirds[i]; tries++)
        origin += RING_PERIOD_NS;
      foreach (ring_edges[n])
        ring_edges[n] = origin + RING_PERIOD_NS * real'(n);

      // rise just after a clk edge, either the first after R0 or the last that keeps the rise ahead of R1
      if (late_rises[i])
        rise = clk_edge_after(ring_edges[1] - 1.0) - period_ns + 1.0;
      else
        rise = clk_edge_after(ring_edges[0]) + 1.0;
      fall = rise - RESET_NS - period_ns * (0.2 + 0.6 * real'($urandom_range(100)) / 100.0);

      // load edges, and the read edge of the first pair between the write's own load and its queued one
      reload_load = clk_edge_after(ring_edges[3]) + 3.0 * period_ns;
      own_load = clk_edge_after(ring_edges[write_edges[i] + 2]) + 3.0 * period_ns;
      queued_load = clk_edge_after(ring_edges[6]) + 3.0 * period_ns;
      window = int'((queued_load - own_load) / period_ns) - 1;
      place = (read_places[i] > 0) ? 1 : (read_places[i] < 0) ? window : (window + 1) / 2;
      read_edge = own_load + period_ns * real'(place);
      first_slice = read_edge - 3.0 * period_ns;
      second_slice = queued_load - 2.0 * period_ns;

      first = tags.size();
      fork
        begin
          wait_until(fall);
          rst_n = 1'b0;
          wait_until(rise);
          rst_n = 1'b1;
          repeat (3) @(posedge ring_clk);
          measured = $realtime;
          if (measured < ring_edges[3] - 0.01 || measured > ring_edges[3] + 0.01)
            fail($sformatf("step %0d: ring_clk edge R3 after rst_n rose at %0.1f ns came at %0.1f ns, not %0.1f ns", i,
                           rise, measured, ring_edges[3]));
        end
        begin
          // byte 0 enters at R(N - 2), so byte 2 is registered at edge N
          wait_until(origin + RING_PERIOD_NS * real'(write_edges[i] - 3) + 1.0);
          ring_write(8'(2 * lane), new_seed[7:0]);
        end
        begin
          wait_until(first_slice - period_ns + 0.1);
          queue_pair(1, 16'($urandom), 8'($urandom));
          wait_until(first_slice - 0.1);
          if (last_slice_edge < first_slice - 0.01 || last_slice_edge > first_slice + 0.01)
            fail($sformatf("step %0d: slice of pair %0d taken at %0.1f ns, planned for %0.1f ns", i, first,
                           last_slice_edge, first_slice));
          wait_until(second_slice - period_ns + 0.1);
          seeds[lane] = new_seed;
          queue_pair(1, 16'($urandom), 8'($urandom));
          wait_until(second_slice - 0.1);
          if (last_slice_edge < second_slice - 0.01 || last_slice_edge > second_slice + 0.01)
            fail($sformatf("step %0d: slice of pair %0d taken at %0.1f ns, planned for %0.1f ns", i, first + 1,
                           last_slice_edge, second_slice));
        end
      join
      wait_pairs_done();
      moment = $sformatf("step %0d: rst_n low %0.1f to %0.1f ns, R3 %0.1f ns (%0.2f ns after a clk edge)", i, fall,
                         rise, ring_edges[3], ring_edges[3] - (clk_edge_after(ring_edges[3]) - period_ns));
      moment = {moment, $sformatf(", reload load %0.1f ns, write at R%0d, own load %0.1f ns, queued load %0.1f ns",
                                  reload_load, write_edges[i], own_load, queued_load)};
      $display("%s, pair %0d read at %0.1f ns (edge %0d of %0d), pair %0d from %0.1f ns", moment, first, read_edge,
               place, window, first + 1, second_slice + 3.0 * period_ns);

      // the lane's output of both pairs against the model with either seed
      for (int n = first; n <= first + 1; n++) begin
        with_old = track_model::pair_stream(tags[n], LANES * GROUP + lane, old_seed, pair_bytes[n][lane]);
        with_new = track_model::pair_stream(tags[n], LANES * GROUP + lane, new_seed, pair_bytes[n][lane]);
        if (n == first) begin
          moment = $sformatf("read at clk edge %0.1f ns, edge %0d of %0d after the write's own load at %0.1f ns",
                             read_edge, place, window, own_load);
          moment = {moment, $sformatf(" and before the fourth clk edge after R6 (%0.1f ns)", queued_load)};
          expected_seed = old_seed;
          if (!watched_pairs.exists(n))
            taken = "never completed";
          else if (watched_pairs[n] == with_old)
            taken = "";
          else if (watched_pairs[n] == with_new)
            taken = $sformatf("took the written seed %h", new_seed);
          else
            taken = "matches neither seed";
        end
        else begin
          moment = $sformatf("read at clk edge %0.1f ns or later, after the fourth clk edge after R6 (%0.1f ns)",
                             second_slice + 3.0 * period_ns, queued_load);
          expected_seed = new_seed;
          if (!watched_pairs.exists(n))
            taken = "never completed";
          else if (watched_pairs[n] == with_new)
            taken = "";
          else if (watched_pairs[n] == with_old)
            taken = $sformatf("took the reloaded seed %h", old_seed);
          else
            taken = "matches neither seed";
        end
        if (taken != "")
          fail($sformatf("step %0d: pair %0d on lane %0d, %s, %s; expected seed %h", i, n, lane, moment, taken,
                         expected_seed));
      end
      watched_lane = -1;
      if (errors > step_errors)
        $display("  step %0d: seed write to lane %0d registered at R%0d (%0.1f ns), R3 %0.1f ns after rst_n rose", i,
                 lane, write_edges[i], ring_edges[write_edges[i]], ring_edges[3] - rise);
    end

    repeat (20) @(negedge clk);
    if (credits != CREDITS || credits_returned != slices_sent)
      fail($sformatf("%0d slices sent and %0d credits returned", slices_sent, credits_returned));
    ring_read(8'(2 * lane), value);
    if (value != seeds[lane][7:0])
      fail($sformatf("seed byte %0d reads %h, last written %h", 2 * lane, value, seeds[lane][7:0]));
    $display("%0d core resets, each with a seed write queued behind the reload, %0d pairs", write_edges.size(),
             tags.size());
  endtask

  initial begin
    string text;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", run_seed))
      ;
    void'($urandom(run_seed));
    $display("test %s seed %0d period %0.2f ns", test_name, run_seed, period_ns);
    fork
      begin
        #(200.0e3);
        fail("watchdog: test still running after 200 us");
        finish_run();
      end
    join_none

    // both resets, released away from the sample point
    #(RESET_NS + 40.0);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    case (test_name)
      "frame_strobe": run_frame_strobe();
      "seed_load": run_seed_load();
      "ring_reset_read": run_ring_reset_read();
      "core_reset_read": run_core_reset_read();
      "reload_queue": run_reload_queue();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
