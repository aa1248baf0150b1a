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

  // back-to-back packets, returning at the falling edge after the last byte 2 has entered the node
  task automatic ring_writes(bit [7:0] address, bit [7:0] values[$]);
    bit [7:0] bytes[3];
    foreach (values[j]) begin
      bytes = '{{1'b1, 4'b0000, 3'(GROUP)}, address, values[j]};
      for (int i = 0; i < 3; i++) begin
        @(negedge ring_clk);
        ring_in = bytes[i];
        ring_in_frame = (i == 0);
      end
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    ring_in_frame = 1'b0;
  endtask

  task automatic ring_write(bit [7:0] address, bit [7:0] value);
    ring_writes(address, '{value});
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
  // rises. When the node registers byte 2 of a seed write at R2 or R3, the reload waits and leaves with that write
  // at its N + 2, so the pairs read first after the reset already take the written seed. Every write keeps its own
  // load edge, the fourth clk edge after its N + 2, also behind the first one in back-to-back packets. A pair read at
  // that edge still takes the copy from before the load, and one read at the next edge takes the write. A first
  // write at R4 lets the reload leave alone at R3, and the pair read first after its load takes the reloaded seed.
  task automatic run_reload_writes();
    int write_edges[$] = '{2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 4, 4};
    int more_writes[$] = '{0, 0, 1, 1, 3, 3, 0, 0, 1, 1, 3, 3, 1, 3};
    bit load_edge_reads[$] = '{1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1, 1, 0};
    int thirds[$] = '{0, 1, 2, 0, 1, 2, 1, 2, 0, 2, 0, 1, 0, 2};
    bit late_rises[$] = '{0, 1, 0, 1, 1, 0, 1, 0, 0, 1, 1, 0, 1, 0};
    int spacing = 6;
    real ring_edges[16];
    real loads[$];
    real due[$];
    real read_at[$];
    int expected[$];
    string places[$];
    bit [15:0] versions[$];
    bit [7:0] values[$];
    bit [7:0] value;
    bit_stream_t stream;
    real origin;
    real rise;
    real fall;
    real reload_load;
    real measured;
    real slice;
    int lane;
    int first;
    int taken;
    int step_errors;
    string moment;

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

      // version 0 is the reloaded seed and version j + 1 follows write j, each with its own low byte
      versions = '{seeds[lane]};
      values.delete();
      for (int j = 0; j <= more_writes[i]; j++) begin
        do
          value = 8'($urandom);
        while (value == SEED_RESET[7:0] || value inside {values} || value == versions[0][7:0]);
        values.push_back(value);
        versions.push_back({versions[0][15:8], value});
      end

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

      // load edges of the reload alone and of every write
      reload_load = clk_edge_after(ring_edges[3]) + 3.0 * period_ns;
      loads.delete();
      for (int j = 0; j <= more_writes[i]; j++)
        loads.push_back(clk_edge_after(ring_edges[write_edges[i] + 3 * j + 2]) + 3.0 * period_ns);

      // Pairs are read at least six clk edges apart, so that no pair is held behind the one before it. Only one of
      // each write's two reads can then sit next to the load, at the load edge in some steps and at the edge after
      // it in the others, and the other read lies six edges further out.
      due.delete();
      read_at.delete();
      expected.delete();
      places.delete();
      if (write_edges[i] <= 3) begin
        due.push_back(load_edge_reads[i] ? loads[0] : reload_load + period_ns);
        read_at.push_back(loads[0] + period_ns);
        expected.push_back(1);
        places.push_back(load_edge_reads[i] ? "due at the load edge of write 0 and held to the edge after it" :
                         "due at the edge after a lone reload's load edge and held to the edge after write 0's");
      end
      else begin
        due.push_back(reload_load);
        read_at.push_back(reload_load + period_ns);
        expected.push_back(0);
        places.push_back("due at the load edge of the reload and held to the edge after it");
      end
      for (int j = (write_edges[i] <= 3) ? 1 : 0; j <= more_writes[i]; j++) begin
        if (load_edge_reads[i]) begin
          due.push_back(loads[j]);
          expected.push_back(j);
          places.push_back($sformatf("at the load edge of write %0d", j));
          due.push_back(loads[j] + period_ns * real'(spacing));
          expected.push_back(j + 1);
          places.push_back($sformatf("%0d clk edges after the load edge of write %0d", spacing, j));
        end
        else begin
          due.push_back(loads[j] - period_ns * real'(spacing - 1));
          expected.push_back(j);
          places.push_back($sformatf("%0d clk edges before the load edge of write %0d", spacing - 1, j));
          due.push_back(loads[j] + period_ns);
          expected.push_back(j + 1);
          places.push_back($sformatf("at the edge after the load edge of write %0d", j));
        end
        read_at.push_back(due[due.size() - 2]);
        read_at.push_back(due[due.size() - 1]);
      end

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
          // byte 0 enters at R(N - 2), so byte 2 is registered at edge N, and every third edge after it
          wait_until(origin + RING_PERIOD_NS * real'(write_edges[i] - 3) + 1.0);
          ring_writes(8'(2 * lane), values);
        end
        begin
          // one slice per pair, taken three clk edges before the pair's first address is due
          foreach (due[p]) begin
            slice = due[p] - 3.0 * period_ns;
            wait_until(slice - period_ns + 0.1);
            queue_pair(1, 16'($urandom), 8'($urandom));
            pair_seeds[first + p][lane] = versions[expected[p]];
            wait_until(slice - 0.1);
            if (last_slice_edge < slice - 0.01 || last_slice_edge > slice + 0.01)
              fail($sformatf("step %0d: slice of pair %0d taken at %0.1f ns, planned for %0.1f ns", i, first + p,
                             last_slice_edge, slice));
          end
        end
      join
      seeds[lane] = versions[versions.size() - 1];
      wait_pairs_done();

      moment = $sformatf("step %0d: rst_n low %0.1f to %0.1f ns, R3 %0.1f ns (%0.2f ns after a clk edge)", i, fall,
                         rise, ring_edges[3], ring_edges[3] - (clk_edge_after(ring_edges[3]) - period_ns));
      $display("%s, %0d writes from R%0d, loads at %0.1f ns and every %0.1f ns, pairs %0d to %0d", moment,
               values.size(), write_edges[i], loads[0], 3.0 * RING_PERIOD_NS, first, tags.size() - 1);

      // the watched lane's output of every pair against the model with each version of its seed
      foreach (due[p]) begin
        taken = -1;
        foreach (versions[v])
          if (watched_pairs.exists(first + p)) begin
            stream = track_model::pair_stream(tags[first + p], LANES * GROUP + lane, versions[v],
                                              pair_bytes[first + p][lane]);
            if (watched_pairs[first + p] == stream)
              taken = v;
          end
        if (taken == expected[p])
          continue;
        if (!watched_pairs.exists(first + p))
          moment = "never completed";
        else if (taken < 0)
          moment = "matches no version of its seed";
        else if (taken == 0)
          moment = $sformatf("took the reloaded seed %h", versions[0]);
        else
          moment = $sformatf("took the seed %h of write %0d", versions[taken], taken - 1);
        fail($sformatf("step %0d: pair %0d on lane %0d, read %s (%0.1f ns), %s; expected %h", i, first + p, lane,
                       places[p], read_at[p], moment, versions[expected[p]]));
      end
      watched_lane = -1;
      if (errors > step_errors)
        $display("  step %0d: writes to lane %0d registered from R%0d (%0.1f ns), R3 %0.1f ns after rst_n rose", i,
                 lane, write_edges[i], ring_edges[write_edges[i]], ring_edges[3] - rise);
    end

    repeat (20) @(negedge clk);
    if (credits != CREDITS || credits_returned != slices_sent)
      fail($sformatf("%0d slices sent and %0d credits returned", slices_sent, credits_returned));
    ring_read(8'(2 * lane), value);
    if (value != seeds[lane][7:0])
      fail($sformatf("seed byte %0d reads %h, last written %h", 2 * lane, value, seeds[lane][7:0]));
    $display("%0d core resets, each with seed writes in back-to-back packets from R2, R3 or R4, %0d pairs",
             write_edges.size(), tags.size());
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
      "reload_writes": run_reload_writes();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
