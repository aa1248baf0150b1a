`timescale 1ns / 100fs

module crossing_reset_tb;

  localparam int WIDTH = 16;
  localparam logic [WIDTH-1:0] RESET_VALUE = 16'hA5C3;
  localparam realtime CLK_PERIOD = 7.5;
  localparam realtime RING_PERIOD = 40.0;
  localparam realtime RESET_LENGTH = 160.0;
  localparam realtime CLEAR_SETTLE = 0.5;

  // A status is taken at the fourth ring_clk edge after its capture, and a configuration word loaded at the fourth
  // clk edge after its launch. After a reset the count has changed by the second clk edge, the capture before that
  // can be a whole handshake (four ring_clk and three clk periods) old, and the next one is taken four ring_clk edges
  // later. The configuration crossing resumes when the later of the two resets ends. Its reload leaves at the third
  // ring_clk edge after that, or up to two edges later while a write is flagged, so the reload bound is five ring_clk
  // and four clk periods from the resume. A write leaves at the second edge after its edge N, the one after which
  // write_valid is high, and the write bound counts from N.
  localparam realtime STATUS_LATENCY = 4 * RING_PERIOD;
  localparam realtime CONFIG_LATENCY = 4 * CLK_PERIOD;
  localparam realtime STATUS_RESUME = 8 * RING_PERIOD + 4 * CLK_PERIOD;
  localparam realtime RELOAD_BOUND = 5 * RING_PERIOD + 4 * CLK_PERIOD;
  localparam realtime WRITE_BOUND = 2 * RING_PERIOD + 4 * CLK_PERIOD;
  localparam int      RUN_MAX = 6;

  localparam int CORE = 0;
  localparam int RING = 1;
  localparam int CORE_FIRST = 2;
  localparam int RING_FIRST = 3;

  logic             clk = 1'b0;
  logic             ring_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             ring_rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic             clearing = 1'b0;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] status_core;
  logic [WIDTH-1:0] status_ring;
  logic             write_next;
  logic             write_valid;
  logic [WIDTH-1:0] write_data;
  logic [WIDTH-1:0] ring_registers;
  logic             ring_launch;
  logic [WIDTH-1:0] config_core;
  logic             core_load;
  logic             core_loaded;

  status_crossing #(
    .WIDTH(WIDTH)
  ) u_status (
    .clk         (clk),
    .core_reset_n(rst_n),
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_rst_n),
    .test_mode   (test_mode),
    .core_value  (status_core),
    .ring_value  (status_ring)
  );

  config_crossing #(
    .WIDTH      (WIDTH),
    .RESET_VALUE(RESET_VALUE)
  ) u_config (
    .ring_clk    (ring_clk),
    .ring_reset_n(ring_rst_n),
    .clk         (clk),
    .core_reset_n(rst_n),
    .ring_value  (ring_registers),
    .ring_changed(write_valid),
    .ring_change_next(write_next),
    .ring_launch (ring_launch),
    .core_value  (config_core),
    .core_load   (core_load),
    .core_loaded (core_loaded)
  );

  // random numbers
  integer seed = 1;

  function automatic int unsigned draw(int unsigned range);
    draw = $unsigned($random(seed)) % range;
  endfunction

  function automatic realtime uniform(realtime low, realtime high);
    uniform = low + (high - low) * draw(1000000) / 1000000.0;
  endfunction

  // Clock edges stay on the 1 ps grid and every reset falls half a picosecond off it, so no reset ever meets an edge.
  function automatic realtime off_grid(realtime at);
    off_grid = $floor(at * 1000.0) / 1000.0 + 0.0005;
  endfunction

  function automatic realtime later(realtime first, realtime second);
    later = (first > second) ? first : second;
  endfunction

  // first edge strictly after a time, of a clock that has run evenly since its edge at last_edge
  function automatic realtime edge_after(realtime last_edge, realtime period, realtime after);
    edge_after = last_edge + period * $ceil((after - last_edge) / period + 1.0e-6);
  endfunction

  // clocks
  realtime clk_edge = 0.0;
  realtime ring_edge = 0.0;
  realtime ring_shift = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk_edge = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // one longer low phase moves the ring clock's phase against clk
  initial begin
    forever begin
      #(RING_PERIOD / 2 + ring_shift);
      ring_shift = 0.0;
      ring_edge = $realtime;
      ring_clk = 1'b1;
      #(RING_PERIOD / 2);
      ring_clk = 1'b0;
    end
  end

  // Ring edges come offset, offset + 2.5 ns and offset + 5 ns after clk edges, because 40 ns is 5 1/3 clk periods.
  task automatic set_phase(realtime offset);
    realtime shift;
    @(posedge ring_clk);
    shift = offset - (ring_edge + RING_PERIOD - CLK_PERIOD / 2);
    shift = shift - CLK_PERIOD * $floor(shift / CLK_PERIOD);
    shift = $floor(shift * 1000.0 + 0.5) / 1000.0;
    if (shift >= CLK_PERIOD) begin
      shift = shift - CLK_PERIOD;
    end
    ring_shift = shift;
    @(posedge ring_clk);
  endtask

  // pair count, cleared at once by the core reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (count == '1) begin
      count <= 1;
    end else begin
      count <= count + 1'b1;
    end
  end

  // The count reads as unknown for a moment after the core reset falls, so that a capture which meets the clear
  // holds a word that must never be taken.
  assign status_core = clearing ? 'x : count;

  // back-to-back writes around a resume
  realtime          resume_at = -1.0;
  realtime          first_edge = -1.0;
  realtime          run_start = -1.0;
  int               run_length = 0;
  realtime          quiet_from = 1.0e12;
  logic [WIDTH-1:0] run_value[0:RUN_MAX-1];
  realtime          run_edge[0:RUN_MAX-1];
  realtime          run_taken[0:RUN_MAX-1];
  logic [WIDTH-1:0] base_value;
  logic             base_known = 1'b0;
  realtime          base_taken = -1.0;
  int               run_latest = -2;

  function automatic realtime slot_time(int index);
    slot_time = run_start + 3 * RING_PERIOD * index;
  endfunction

  function automatic int run_slot(realtime at);
    run_slot = -1;
    for (int index = 0; index < run_length; index++) begin
      if (at > slot_time(index) - 0.001 && at < slot_time(index) + 0.001) begin
        run_slot = index;
      end
    end
  endfunction

  function automatic bit near_run(realtime at);
    near_run = 1'b0;
    for (int index = 0; index < run_length; index++) begin
      if (at > slot_time(index) - 2.5 * RING_PERIOD && at < slot_time(index) + 2.5 * RING_PERIOD) begin
        near_run = 1'b1;
      end
    end
  endfunction

  function automatic bit in_run(logic [WIDTH-1:0] value);
    in_run = 1'b0;
    for (int index = 0; index < run_length; index++) begin
      if (run_value[index] === value) begin
        in_run = 1'b1;
      end
    end
  endfunction

  function automatic logic [WIDTH-1:0] random_data();
    do begin
      random_data = draw(1 << WIDTH);
    end while (in_run(random_data));
  endfunction

  // a run write of edge N counts on its own from the first ring_clk edge after the resume
  function automatic bit own_bound(int index);
    own_bound = run_edge[index] >= 0.0 && run_edge[index] > first_edge - 0.001;
  endfunction

  // ring node, which flags a write on write_next in the cycle before write_valid and at most one write in three edges
  logic             traffic = 1'b0;
  logic             forced = 1'b0;
  logic [WIDTH-1:0] forced_value;
  realtime          forced_edge = -1.0;
  logic [WIDTH-1:0] next_data;
  logic             next_forced;
  int               next_slot;
  int               flag_edges = 4;
  int               slot;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_next <= 1'b0;
      write_valid <= 1'b0;
      next_forced <= 1'b0;
      next_slot <= -1;
      ring_registers <= RESET_VALUE;
      flag_edges = 4;
    end else begin
      if (write_valid) begin
        ring_registers <= write_data;
      end
      write_valid <= write_next;
      write_data <= next_data;
      if (write_next) begin
        if (next_slot >= 0) begin
          run_edge[next_slot] = $realtime;
        end
        if (next_forced) begin
          forced_edge = $realtime;
        end
      end

      // flag for the next edge
      if (flag_edges < 4) begin
        flag_edges++;
      end
      slot = run_slot($realtime + RING_PERIOD);
      write_next <= 1'b0;
      next_forced <= 1'b0;
      next_slot <= -1;
      if (slot >= 0) begin
        if (flag_edges < 3) begin
          fail("bench run write closer than three ring_clk edges to the write before it");
        end
        write_next <= 1'b1;
        next_data <= run_value[slot];
        next_slot <= slot;
        flag_edges = 0;
      end else if (flag_edges >= 3 && !near_run($realtime + RING_PERIOD)) begin
        if (forced) begin
          forced = 1'b0;
          write_next <= 1'b1;
          next_data <= forced_value;
          next_forced <= 1'b1;
          flag_edges = 0;
        end else if (traffic && $realtime + RING_PERIOD < quiet_from + 0.001 &&
                     ((flag_edges == 3) ? draw(2) == 0 : draw(3) == 0)) begin
          write_next <= 1'b1;
          next_data <= random_data();
          flag_edges = 0;
        end
      end
    end
  end

  // failures
  int failures = 0;
  int trials = 0;
  int status_values = 0;
  int config_loads = 0;
  int run_writes = 0;
  int reload_writes = 0;

  task automatic fail(string what);
    failures++;
    if (failures <= 20) begin
      $display("crossing_reset: FAIL %s at %t", what, $realtime);
    end
  endtask

  // reset edges
  realtime core_fall = 0.0;
  realtime ring_fall = 0.0;

  // a negative delay would wait for ever
  task automatic wait_until(realtime at);
    if (at < $realtime) begin
      fail($sformatf("reset planned for %t, in the past", at));
    end else begin
      #(at - $realtime);
    end
  endtask

  // The end of each reset is planned at its fall, so that writes can be placed before it: at a clock edge in
  // functional mode, anywhere off the grid in test mode.
  function automatic realtime core_release(realtime after);
    if (test_mode) begin
      core_release = off_grid(after + uniform(0.002, CLK_PERIOD));
    end else begin
      core_release = edge_after(clk_edge, CLK_PERIOD, after);
    end
  endfunction

  function automatic realtime ring_release(realtime after);
    if (test_mode) begin
      ring_release = off_grid(after + uniform(0.002, RING_PERIOD));
    end else begin
      ring_release = edge_after(ring_edge, RING_PERIOD, after);
    end
  endfunction

  task automatic end_core(realtime rise_at);
    if (test_mode) begin
      wait_until(rise_at);
      rst_n = 1'b1;
    end else begin
      wait_until(rise_at - CLK_PERIOD / 2);
      @(posedge clk);
      rst_n <= 1'b1;
    end
    if ($realtime < rise_at - 0.0002 || $realtime > rise_at + 0.0002) begin
      fail($sformatf("bench core reset ended off its planned time %t", rise_at));
    end
  endtask

  task automatic end_ring(realtime rise_at);
    if (test_mode) begin
      wait_until(rise_at);
      ring_rst_n = 1'b1;
    end else begin
      wait_until(rise_at - RING_PERIOD / 2);
      @(posedge ring_clk);
      ring_rst_n <= 1'b1;
    end
    if ($realtime < rise_at - 0.0002 || $realtime > rise_at + 0.0002) begin
      fail($sformatf("bench ring reset ended off its planned time %t", rise_at));
    end
  endtask

  task automatic hold_core(realtime fall_at, realtime rise_at);
    wait_until(fall_at);
    core_fall = $realtime;
    clearing = 1'b1;
    clearing <= #(CLEAR_SETTLE) 1'b0;
    rst_n = 1'b0;
    end_core(rise_at);
  endtask

  task automatic hold_ring(realtime fall_at, realtime rise_at);
    wait_until(fall_at);
    ring_fall = $realtime;
    ring_rst_n = 1'b0;
    end_ring(rise_at);
  endtask

  // history of both sides
  realtime core_held[0:(1 << WIDTH) - 1];
  realtime ring_launched[0:(1 << WIDTH) - 1];
  realtime launch_time = -1.0;
  logic    launch_claimed = 1'b1;

  initial begin
    for (int value = 0; value < (1 << WIDTH); value++) begin
      core_held[value] = -1.0e9;
      ring_launched[value] = -1.0e9;
    end
  end

  // Unknown values are found by reduction, because icarus can return 1 from $isunknown of a concatenation of known
  // bits.
  always @(posedge clk) begin
    if ((^status_core) !== 1'bx) begin
      core_held[status_core] = $realtime;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_launch === 1'b1 && (^ring_registers) !== 1'bx) begin
      ring_launched[ring_registers] = $realtime;
      launch_time = $realtime;
      launch_claimed = 1'b0;
    end
  end

  // after each reset
  realtime release_time = -1.0;
  realtime fresh_time = -1.0;
  realtime loaded_time = -1.0;
  realtime written_time = -1.0;

  // status crossing, ring end
  always @(status_ring) begin
    if ($realtime != ring_edge && $realtime != ring_fall) begin
      fail("status ring_value changed between ring_clk edges");
    end
    if ((^status_ring) === 1'bx) begin
      if ($realtime > 0.0) begin
        fail("status ring_value unknown");
      end
    end else if (status_ring != '0) begin
      status_values++;
      if ($realtime - core_held[status_ring] > STATUS_LATENCY) begin
        fail($sformatf("status ring_value %h is no core_value of the last %0.1f ns", status_ring, STATUS_LATENCY));
      end else if (release_time >= 0.0 && fresh_time < 0.0 && core_held[status_ring] > release_time) begin
        fresh_time = $realtime;
      end
    end
  end

  // configuration crossing, ring end
  always @(ring_launch) begin
    if ($realtime != ring_edge && $realtime != ring_fall) begin
      fail("config ring_launch changed between ring_clk edges");
    end
    if ((^ring_launch) === 1'bx && $realtime > 0.0) begin
      fail("config ring_launch unknown");
    end
  end

  // configuration crossing, pace
  int   steady_edges = 0;
  int   launch_edges = 0;
  logic transfer_due = 1'b0;
  int   paced_transfers = 0;

  // from the 16th edge with both resets high, well past the reload at the fifth at the latest and its acknowledge
  localparam int STEADY_EDGES = 16;

  always @(posedge ring_clk) begin
    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
      steady_edges = 0;
    end else if (steady_edges < STEADY_EDGES) begin
      steady_edges++;
    end
    launch_edges++;
    if (steady_edges >= STEADY_EDGES && transfer_due && launch_edges >= 3) begin
      if (launch_edges == 3) begin
        paced_transfers++;
      end
      if (ring_launch !== 1'b1) begin
        fail("config transfer left later than three ring_clk edges after the one before it");
      end
    end
    if (ring_launch === 1'b1) begin
      launch_edges = 0;
      transfer_due = write_valid === 1'b1;
    end else if (write_valid === 1'b1) begin
      transfer_due = 1'b1;
    end
  end

  // configuration crossing, core end
  always @(core_load or core_loaded) begin
    if ($realtime != clk_edge && $realtime != core_fall) begin
      fail("config core_load or core_loaded changed between clk edges");
    end
    if ((^{core_load, core_loaded}) === 1'bx && $realtime > 0.0) begin
      fail("config core_load or core_loaded unknown");
    end
  end

  always @(posedge core_loaded) begin
    if (release_time >= 0.0 && loaded_time < 0.0) begin
      loaded_time = $realtime;
    end
  end

  always @(config_core) begin
    if ($realtime != clk_edge && $realtime != core_fall) begin
      fail("config core_value changed between clk edges");
    end
    if ((^config_core) === 1'bx) begin
      if ($realtime > 0.0) begin
        fail("config core_value unknown");
      end
    end else if (config_core != RESET_VALUE && $realtime - ring_launched[config_core] > CONFIG_LATENCY) begin
      fail($sformatf("config core_value %h was not launched in the last %0.1f ns", config_core, CONFIG_LATENCY));
    end
    if (forced_edge >= 0.0 && written_time < 0.0 && config_core === forced_value) begin
      written_time = $realtime;
    end
    if (base_known && (^config_core) !== 1'bx) begin
      run_taken_by(config_core);
    end
  end

  // The reload's registers count as write -1 and the run writes of their own bound as their index. Every write up to
  // the one that core_value holds has been loaded.
  task automatic run_taken_by(logic [WIDTH-1:0] value);
    int latest;
    latest = -2;
    if (value === base_value) begin
      latest = -1;
    end
    for (int index = 0; index < run_length; index++) begin
      if (own_bound(index) && value === run_value[index]) begin
        latest = index;
      end
    end
    if (latest >= -1) begin
      if (latest < run_latest) begin
        fail($sformatf("config core_value went back to %h after a later write", value));
      end
      run_latest = latest;
      if (base_taken < 0.0) begin
        base_taken = $realtime;
      end
      for (int index = 0; index <= latest; index++) begin
        if (own_bound(index) && run_taken[index] < 0.0) begin
          run_taken[index] = $realtime;
        end
      end
    end
  endtask

  // core_load is high in the cycle after a load, which must belong to the last launch and to no other load
  always @(posedge clk) begin
    if (core_load === 1'b1) begin
      config_loads++;
      if (launch_claimed || $realtime - CLK_PERIOD - launch_time > CONFIG_LATENCY) begin
        fail("config load without a launch");
      end
      launch_claimed = 1'b1;
    end
  end

  // A run of back-to-back writes starts from four edges before to three edges after the first ring_clk edge after the
  // resume, or at the first edge the node can still flag when that is later. The node's other writes stop three edges
  // before the run or before that edge.
  task automatic plan_run(realtime resume);
    logic [WIDTH-1:0] value;
    realtime          earliest;
    resume_at = resume;
    first_edge = edge_after(ring_edge, RING_PERIOD, resume);
    earliest = edge_after(ring_edge, RING_PERIOD, $realtime) + 3 * RING_PERIOD;
    run_start = later(first_edge + RING_PERIOD * (int'(draw(8)) - 4), earliest);
    quiet_from = ((run_start < first_edge) ? run_start : first_edge) - 3 * RING_PERIOD;
    run_length = 0;
    repeat (1 + draw(RUN_MAX)) begin
      do begin
        value = draw(1 << WIDTH);
      end while (value === config_core || value === ring_registers || value === RESET_VALUE || in_run(value));
      run_value[run_length] = value;
      run_edge[run_length] = -1.0;
      run_taken[run_length] = -1.0;
      run_length++;
    end
    base_known = 1'b0;
    base_taken = -1.0;
    run_latest = -2;
  endtask

  // A write of an edge before the first one after the resume is carried by the reload, and every later one must be
  // loaded within the write bound of its own edge. A write after all those checks must be as well.
  task automatic resume_check();
    realtime ended;
    realtime run_end;
    string   taken;
    ended = $realtime;
    if (ended < resume_at - 0.0002 || ended > resume_at + 0.0002) begin
      fail($sformatf("bench resets ended off the planned resume at %t", resume_at));
    end
    if (status_ring !== '0) begin
      fail("status ring_value not cleared when the reset ended");
    end
    if (core_loaded !== 1'b0) begin
      fail("config core_loaded still set when the reset ended");
    end

    traffic = 1'b0;
    fresh_time = -1.0;
    loaded_time = -1.0;
    written_time = -1.0;
    forced_edge = -1.0;
    release_time = ended;

    // registers for the reload
    #(first_edge + 0.0002 - $realtime);
    base_value = ring_registers;
    base_known = 1'b1;
    if (config_core === base_value) begin
      run_taken_by(config_core);
    end
    #(ended + RELOAD_BOUND + CLK_PERIOD - $realtime);

    if (loaded_time < 0.0 || loaded_time - ended > RELOAD_BOUND || core_loaded !== 1'b1) begin
      fail($sformatf("config core_loaded did not rise within %0.1f ns of the reset's end", RELOAD_BOUND));
    end
    run_end = later(ended + RELOAD_BOUND, slot_time(run_length - 1) + WRITE_BOUND) + CLK_PERIOD;
    if (run_end > $realtime) begin
      #(run_end - $realtime);
    end

    if (base_taken < 0.0 || base_taken - ended > RELOAD_BOUND) begin
      fail($sformatf("config core_value did not take the reload's %h within %0.1f ns of the resume at %t",
                     base_value, RELOAD_BOUND, ended));
    end
    for (int index = 0; index < run_length; index++) begin
      if (own_bound(index)) begin
        run_writes++;
        if (run_taken[index] < 0.0 || run_taken[index] - run_edge[index] > WRITE_BOUND) begin
          taken = "not yet loaded";
          if (run_taken[index] >= 0.0) begin
            taken = $sformatf("loaded at %t", run_taken[index]);
          end
          fail($sformatf("config write %h of the ring_clk edge at %t not loaded within %0.1f ns (%s, resume at %t)",
                         run_value[index], run_edge[index], WRITE_BOUND, taken, ended));
        end
      end else if (run_edge[index] >= 0.0) begin
        reload_writes++;
      end
    end
    if (config_core !== ring_registers) begin
      fail("config core_value does not hold the ring registers after the reload and the writes around it");
    end
    base_known = 1'b0;

    do begin
      forced_value = draw(1 << WIDTH);
    end while (forced_value === config_core || forced_value === ring_registers || forced_value === RESET_VALUE ||
               in_run(forced_value));
    forced = 1'b1;
    #(3 * RING_PERIOD + WRITE_BOUND);

    if (fresh_time < 0.0 || fresh_time - ended > STATUS_RESUME) begin
      fail($sformatf("status ring_value took no new core_value within %0.1f ns of the reset's end", STATUS_RESUME));
    end
    if (forced_edge < 0.0 || written_time < 0.0 || written_time - forced_edge > WRITE_BOUND ||
        config_core !== forced_value) begin
      fail($sformatf("config core_value did not take a write within %0.1f ns", WRITE_BOUND));
    end
    release_time = -1.0;
    run_length = 0;
    quiet_from = 1.0e12;
    traffic = 1'b1;
  endtask

  // one trial: the resets of kind, the first at fall_at and the second skew later
  task automatic trial(int kind, realtime fall_at, realtime skew, realtime core_length, realtime ring_length);
    realtime core_at;
    realtime ring_at;
    realtime core_end;
    realtime ring_end;
    core_at = (kind == RING_FIRST) ? off_grid(fall_at + skew) : fall_at;
    ring_at = (kind == CORE_FIRST) ? off_grid(fall_at + skew) : fall_at;
    core_end = (kind == RING) ? 0.0 : core_release(core_at + core_length);
    ring_end = (kind == CORE) ? 0.0 : ring_release(ring_at + ring_length);
    trials++;
    plan_run(later(core_end, ring_end));
    fork
      if (kind != RING) begin
        hold_core(core_at, core_end);
      end
      if (kind != CORE) begin
        hold_ring(ring_at, ring_end);
      end
    join
    resume_check();
  endtask

  // random start state
  task automatic settle();
    repeat (1 + draw(8)) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic fail_trigger(string what);
    fail($sformatf("no %s to place a reset against", what));
    $display("crossing_reset: FAIL %0d failures in %0d trials", failures, trials);
    $finish;
  endtask

  // start of a cycle in which ring_launch is high, so the launch is at the next ring_clk edge
  task automatic find_launch_cycle(output realtime start);
    int cycles = 0;
    do begin
      @(posedge ring_clk);
      #0.0002;
      cycles++;
      if (cycles > 100) begin
        fail_trigger("ring_launch");
      end
    end while (ring_launch !== 1'b1);
    start = ring_edge;
  endtask

  // clk edge at which the status request toggles
  task automatic find_status_toggle(output realtime toggle);
    fork
      @(u_status.request);
      begin
        #(10 * STATUS_LATENCY);
        fail_trigger("status request toggle");
      end
    join_any
    disable fork;
    toggle = $realtime;
  endtask

  // next clk edge, at which the status core end captures
  task automatic find_status_capture(output realtime capture_edge);
    int cycles = 0;
    do begin
      @(posedge clk);
      #0.0002;
      cycles++;
      if (cycles > 200) begin
        fail_trigger("status capture");
      end
    end while (u_status.capture !== 1'b1);
    capture_edge = clk_edge + CLK_PERIOD;
  endtask

  realtime phases[0:5];
  realtime core_rise;
  realtime ring_rise;
  int      kind;
  realtime start;
  realtime first_length;

  initial begin
    $timeformat(-9, 4, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      $display("crossing_reset: seed %0d", seed);
    end
    phases[0] = 0.0;
    phases[1] = 0.001;
    phases[2] = 1.25;
    phases[3] = 2.499;
    phases[4] = uniform(0.0, CLK_PERIOD / 3);
    phases[5] = uniform(0.0, CLK_PERIOD / 3);

    // both resets from time zero, then traffic
    #(RESET_LENGTH);
    core_rise = core_release(RESET_LENGTH + 40.0);
    ring_rise = ring_release(RESET_LENGTH + 40.0);
    plan_run(later(core_rise, ring_rise));
    fork
      end_core(core_rise);
      end_ring(ring_rise);
    join
    resume_check();

    // each reset against every cycle of a configuration transfer, from the cycle in which ring_launch is high to the
    // acknowledge's return
    for (int phase = 0; phase < 6; phase++) begin
      for (kind = CORE; kind <= RING_FIRST; kind++) begin
        for (int step = 0; step < 52; step++) begin
          set_phase(phases[phase]);
          settle();
          find_launch_cycle(start);
          trial(kind, off_grid(start + 0.7 + 3.9 * step), uniform(0.7, 25.0), RESET_LENGTH, RESET_LENGTH);
        end
      end
    end

    // each reset against every cycle of a status transfer, from the request's toggle to the next capture
    for (int phase = 0; phase < 6; phase++) begin
      for (kind = CORE; kind <= RING_FIRST; kind++) begin
        for (int step = 0; step < 48; step++) begin
          set_phase(phases[phase]);
          settle();
          find_status_toggle(start);
          trial(kind, off_grid(start + 0.7 + 3.9 * step), uniform(0.7, 25.0), RESET_LENGTH, RESET_LENGTH);
        end
      end
    end

    // core reset just before a status capture, which then holds an unknown word
    for (int phase = 0; phase < 6; phase++) begin
      for (int lead = 0; lead < 3; lead++) begin
        for (kind = CORE; kind <= CORE_FIRST; kind += CORE_FIRST) begin
          set_phase(phases[phase]);
          settle();
          find_status_capture(start);
          trial(kind, off_grid(start - 0.05 - 0.2 * lead), uniform(0.7, 25.0), RESET_LENGTH, RESET_LENGTH);
        end
      end
    end

    // random resets, overlapping where both are given, in functional mode and then in test mode
    for (int number = 0; number < 3000; number++) begin
      if (number == 2000) begin
        test_mode = 1'b1;
      end
      set_phase(uniform(0.0, CLK_PERIOD));
      settle();
      kind = draw(4);
      first_length = draw(2) ? RESET_LENGTH : uniform(RESET_LENGTH, 3 * RESET_LENGTH);
      trial(kind, off_grid($realtime + uniform(0.0, 3 * RING_PERIOD)), uniform(0.0, first_length),
            (kind == RING_FIRST) ? uniform(RESET_LENGTH, 3 * RESET_LENGTH) : first_length,
            (kind == CORE_FIRST) ? uniform(RESET_LENGTH, 3 * RESET_LENGTH) : first_length);
    end
    test_mode = 1'b0;

    // every trial ends with a fresh status and a loaded write
    if (status_values < trials || config_loads < trials) begin
      fail($sformatf("only %0d status values and %0d configuration loads in %0d trials", status_values, config_loads,
                     trials));
    end
    if (paced_transfers == 0) begin
      fail("no configuration transfer was due at the third ring_clk edge after the one before it");
    end
    if (run_writes == 0 || reload_writes == 0) begin
      fail($sformatf("only %0d writes after a resume and %0d for its reload", run_writes, reload_writes));
    end
    if (failures > 0) begin
      $display("crossing_reset: FAIL %0d failures in %0d trials", failures, trials);
    end else begin
      $display("crossing_reset: PASS %0d trials, %0d status values, %0d configuration loads, ", trials,
               status_values, config_loads, "%0d back-to-back transfers and %0d writes after a resume ",
               paced_transfers, run_writes, "(%0d more for its reload) checked, %0.1f us", reload_writes,
               $realtime / 1000.0);
    end
    $finish;
  end

endmodule
