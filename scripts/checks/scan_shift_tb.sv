`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 20;
  localparam int SWITCHES = 10;

  // test protocol: T0 is the last rising edge of test_clk, clk or ring_clk before scan_en changes, T1 the next
  localparam realtime STOP = 60.0;
  localparam realtime WINDOW_START = 15.0;
  localparam realtime WINDOW_END = 25.0;
  localparam realtime STROBE = 5.0;
  localparam realtime MIN_WIDTH = 3.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [63:0]  cw_data = '0;
  logic         cw_valid = 1'b0;
  logic         cw_ready;
  logic [127:0] chan_data;
  logic [31:0]  chan_valid;
  logic [31:0]  chan_ready = '0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   ring_in = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out;
  logic         ring_out_frame;
  logic         test_clk = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  track_formatter dut (.*);

  // test_clk runs at 10 ns and, once stopped, rests low after its last rising edge
  logic    test_clk_run = 1'b1;
  realtime test_clk_rise = -1.0;
  always begin
    if (test_clk_run) begin
      test_clk_rise = $realtime;
      test_clk = 1'b1;
      #5 test_clk = 1'b0;
      #5;
    end else begin
      wait (test_clk_run);
    end
  end

  // the phases as each group pin sees them, phase 0 also clocks the top's own chains
  logic [3:0] phase;
  assign phase = {dut.u_group3.shift_clk, dut.u_group2.shift_clk, dut.u_group1.shift_clk, dut.u_group0.shift_clk};

  // clock switch outputs, core and ring of the top (phase 0), then of each group on its own phase
  logic [SWITCHES-1:0] switch_out;
  assign switch_out[0] = dut.\u_core_clock_switch/u_or .X;
  assign switch_out[1] = dut.\u_ring_clock_switch/u_or .X;
  assign switch_out[2] = dut.u_group0.\u_core_clock_switch/u_or .X;
  assign switch_out[3] = dut.u_group0.\u_ring_clock_switch/u_or .X;
  assign switch_out[4] = dut.u_group1.\u_core_clock_switch/u_or .X;
  assign switch_out[5] = dut.u_group1.\u_ring_clock_switch/u_or .X;
  assign switch_out[6] = dut.u_group2.\u_core_clock_switch/u_or .X;
  assign switch_out[7] = dut.u_group2.\u_ring_clock_switch/u_or .X;
  assign switch_out[8] = dut.u_group3.\u_core_clock_switch/u_or .X;
  assign switch_out[9] = dut.u_group3.\u_ring_clock_switch/u_or .X;

  int length [CHAINS];
  int longest;
  int segment;
  int edges [4];
  int rises [4];
  int first_valid [CHAINS];
  int compared [CHAINS];
  int errors;
  int clock_faults;
  int clk_rises;
  int ring_rises;
  int switch_rises [SWITCHES];
  realtime switch_edge [SWITCHES];

  // zeros, ones and alternating bits, each long enough to fill every chain, then a pseudo-random tail
  function automatic logic stream_bit(int chain, int n);
    int unsigned hash;
    if (n < segment) begin
      return 1'b0;
    end
    if (n < 2 * segment) begin
      return 1'b1;
    end
    if (n < 3 * segment) begin
      return n[0];
    end
    hash = n * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  function automatic int phase_of(int chain);
    return chain < 4 ? 0 : (chain - 4) / 4;
  endfunction

  function automatic int switch_phase(int index);
    return index < 2 ? 0 : (index - 2) / 2;
  endfunction

  task automatic clock_fault(string message);
    clock_faults++;
    if (clock_faults <= 20) begin
      $display("scan: %s at %0t", message, $time);
    end
  endtask

  // Sample and drive on each falling phase edge, so a bit driven at fall n appears at fall n + length. Rising edge
  // r of a phase takes bit r - 2, so after r rising edges the last flop holds bit r - length - 1.
  for (genvar k = 0; k < 4; k++) begin : g_phase
    always @(negedge phase[k]) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (phase_of(chain) != k) begin
          continue;
        end
        if (scan_en && edges[k] - length[chain] >= first_valid[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== stream_bit(chain, edges[k] - length[chain])) begin
            errors++;
            if (errors <= 20) begin
              $display("scan: chain scan_out[%0d] bit %0d is %b, expected %b at %0t", chain,
                       edges[k] - length[chain], scan_out[chain], stream_bit(chain, edges[k] - length[chain]), $time);
            end
          end
        end
        scan_in[chain] <= stream_bit(chain, edges[k]);
      end
      edges[k]++;
    end

    // a phase moves only at a rising test_clk edge, and rises only in shift
    always @(phase[k]) begin
      if ($realtime != test_clk_rise) begin
        clock_fault($sformatf("phase %0d changed with test_clk stopped", k));
      end
      if (phase[k]) begin
        rises[k]++;
        if (!scan_en) begin
          clock_fault($sformatf("phase %0d rose with scan_en low", k));
        end
      end
    end
  end

  // no runt pulse on any clock switch output
  for (genvar s = 0; s < SWITCHES; s++) begin : g_switch
    always @(switch_out[s]) begin
      if ($realtime - switch_edge[s] < MIN_WIDTH) begin
        clock_fault($sformatf("clock switch %0d output %s after %0.3f ns", s, switch_out[s] ? "rose" : "fell",
                              $realtime - switch_edge[s]));
      end
      switch_edge[s] = $realtime;
      if (switch_out[s]) begin
        switch_rises[s]++;
      end
    end
  end

  always @(posedge clk) clk_rises++;
  always @(posedge ring_clk) ring_rises++;

  // every rising edge of a switch output is one of its phase or of its capture clock, none lost, none added
  task automatic check_switches();
    for (int s = 0; s < SWITCHES; s++) begin
      int expected = rises[switch_phase(s)] + (s % 2 ? ring_rises : clk_rises);
      if (switch_rises[s] != expected) begin
        clock_fault($sformatf("clock switch %0d output rose %0d times, its clocks %0d", s, switch_rises[s], expected));
        switch_rises[s] = expected;
      end
    end
  endtask

  task automatic wait_edges(int count);
    int start [4];
    start = edges;
    wait (edges[0] >= start[0] + count && edges[1] >= start[1] + count && edges[2] >= start[2] + count &&
          edges[3] >= start[3] + count);
  endtask

  // hold test_clk low after the rising edge that has just passed, which becomes T0
  task automatic stop_test_clk(output realtime t0);
    test_clk_run = 1'b0;
    t0 = test_clk_rise;
  endtask

  task automatic wait_until(realtime t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // the first bit of every chain, strobed from T1 - 5 ns to just before T1
  task automatic strobe_first_bits(realtime t1);
    logic [CHAINS-1:0] early;
    wait_until(t1 - STROBE);
    early = scan_out;
    wait_until(t1 - 0.1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int bit_index = rises[phase_of(chain)] - length[chain] - 1;
      if (scan_out[chain] !== early[chain]) begin
        errors++;
        $display("scan: chain scan_out[%0d] first bit changed within the strobe at %0t", chain, $time);
      end else if (bit_index >= first_valid[chain] && scan_out[chain] !== stream_bit(chain, bit_index)) begin
        errors++;
        $display("scan: chain scan_out[%0d] first bit %0d is %b, expected %b at %0t", chain, bit_index,
                 scan_out[chain], stream_bit(chain, bit_index), $time);
      end
    end
  endtask

  // Shift until the divider reaches leave_state at a rising test_clk edge, then stop test_clk and leave shift
  // leave_at after T0. Then give run_out test_clk edges (none enters again within the same stop), a capture pulse
  // of ring_clk and clk if asked, and enter shift enter_at after the last rising edge. A legal run follows the
  // protocol and must find the divider in its legal states.
  task automatic switch_run(string name, logic [3:0] leave_state, int run_out, realtime leave_at,
                            realtime enter_at, bit capture, bit legal);
    realtime t0;
    logic [3:0] enter_state;
    string last_edge;
    int faults = clock_faults;
    int mismatches = errors;

    do begin
      @(posedge test_clk);
      #1;
    end while (phase !== leave_state);
    stop_test_clk(t0);
    if (legal && phase !== 4'b1100) begin
      clock_fault($sformatf("divider state %b when leaving shift, not 1100", phase));
    end
    wait_until(t0 + leave_at);
    scan_en = 1'b0;

    if (run_out > 0) begin
      wait_until(t0 + STOP);
      test_clk_run = 1'b1;
      repeat (run_out) @(posedge test_clk);
      #1;
      stop_test_clk(t0);
      if (capture) begin
        check_switches();
        wait_until(t0 + 10.0);
        ring_clk = 1'b1;
        #10 clk = 1'b1;
        t0 = $realtime;
        #3.75 clk = 1'b0;
        #6.25 ring_clk = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          first_valid[chain] = edges[phase_of(chain)] - 1;
        end
      end
    end

    wait_until(t0 + enter_at);
    enter_state = phase;
    if (legal && enter_state !== 4'b0000) begin
      clock_fault($sformatf("divider state %b when entering shift, not 0000", enter_state));
    end
    scan_en = 1'b1;
    check_switches();
    strobe_first_bits(t0 + STOP);
    wait_until(t0 + STOP);
    test_clk_run = 1'b1;
    #1;
    if (legal && phase !== 4'b0001) begin
      clock_fault($sformatf("divider state %b after the first shift edge, not 0001", phase));
    end

    wait_edges(longest + 16);
    check_switches();
    last_edge = capture ? "a capture pulse" : "the last test_clk edge";
    $display("scan: %s, left in %b at T0 + %0.0f ns, entered in %b %0.0f ns after %s: %0d mismatches, %0d clock faults",
             name, leave_state, leave_at, enter_state, enter_at, last_edge, errors - mismatches, clock_faults - faults);
  endtask

  initial begin
    realtime t0;
    logic [3:0] early_states [3] = '{4'b1001, 4'b0011, 4'b0110};
    logic [3:0] shift_states [4] = '{4'b1001, 4'b0011, 4'b0110, 4'b1100};
    int runs = 0;

    $timeformat(-9, 2, " ns", 0);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain])) begin
        $display("scan: FAIL no length for chain %0d", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    segment = longest + 4;
    for (int s = 0; s < SWITCHES; s++) begin
      switch_edge[s] = -1000.0;
    end

    // resets held through the test-mode bypass, then released for the whole run
    #100 test_mode = 1'b1;
    #100 rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #40;
    @(posedge test_clk);
    #1;
    stop_test_clk(t0);
    wait_until(t0 + WINDOW_START);
    scan_en = 1'b1;
    wait_until(t0 + STOP);
    test_clk_run = 1'b1;

    wait_edges(4 * segment);
    check_switches();
    $display("scan: flush of %0d bits per chain done, %0d mismatches, %0d clock faults", 4 * segment, errors,
             clock_faults);

    // the protocol, with scan_en at either end of the window
    for (int leave_end = 0; leave_end < 2; leave_end++) begin
      for (int enter_end = 0; enter_end < 2; enter_end++) begin
        for (int capture = 0; capture < 2; capture++) begin
          switch_run("protocol", 4'b1100, 4, leave_end ? STOP - WINDOW_END : WINDOW_START, enter_end ? STOP - WINDOW_END : WINDOW_START,
                     capture, 1'b1);
          runs++;
        end
      end
    end

    // leaving after phase 0, 1 or 2 rose, entering from 0000
    foreach (early_states[i]) begin
      for (int leave_end = 0; leave_end < 2; leave_end++) begin
        switch_run("early leave", early_states[i], 4, leave_end ? STOP - WINDOW_END : WINDOW_START, WINDOW_START, 1'b0, 1'b0);
        runs++;
      end
    end

    // entering while phases run out, with no test_clk edge since leaving or with one
    foreach (shift_states[i]) begin
      switch_run("no run-out", shift_states[i], 0, WINDOW_START, STOP - WINDOW_END, 1'b0, 1'b0);
      switch_run("partial run-out", shift_states[i], 1, WINDOW_START, WINDOW_START, 1'b0, 1'b0);
      runs += 2;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < 4 * segment) begin
        $display("scan: chain scan_out[%0d] compared only %0d bits", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0 && clock_faults == 0) begin
      $display("scan: PASS %0d chains, lengths %0d to %0d, flushed, %0d runs of leaving and entering shift", CHAINS,
               length.min()[0], longest, runs);
    end else begin
      $display("scan: FAIL %0d mismatches and %0d clock faults", errors, clock_faults);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("scan: FAIL simulation time limit");
    $finish;
  end

endmodule
