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
  int slices_queued = 0;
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
    end
  end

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
  bit_stream_t received[LANES];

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
      received[k].delete();
      pairs_done[k]++;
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
  // copy at the third clk edge after that. A pair whose slice is sent later must take the new seed.
  task automatic run_seed_load();
    int lane;
    bit [7:0] value;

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
      repeat (3) @(posedge clk);
      @(negedge clk);
      queue_pair(1, 16'($urandom), 8'($urandom));
    end
    wait_pairs_done();
    $display("%0d pairs, each sent right after a seed write reached the core", tags.size());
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
