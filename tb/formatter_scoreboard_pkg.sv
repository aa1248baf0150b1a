package formatter_scoreboard_pkg;

  import track_model_pkg::*;

  // an update written this long before a set's first word must be in use for that set
  localparam real SETTLE_NS = 1500.0;

  // Bounds of the specification's configuration transfer and staging. With no transfer in flight, a write is in a
  // group's core copy by the fourth clk edge after the second ring_clk edge after its byte 2 entered the node, and
  // a group reads a set's first pair address no earlier than the (4L + 13)th clk edge after the set's first word.
  localparam int LOAD_RING_EDGES = 2;
  localparam int LOAD_CLK_EDGES = 4;
  localparam int STAGING_CLK_EDGES = 13;

  // A crossing is taken as idle when the group's update before has been this many ring_clk periods away. A
  // transfer ends within 7 periods of its write and a reload within 11 of its reset's release.
  localparam int IDLE_RING_PERIODS = 24;

  // a status register shows a core value at most this old
  localparam real STATUS_AGE_NS = 1000.0;

  localparam int HEADER_END = SYNC_BITS + HEADER_BITS;

  // the tag fifo holds this many sets, from the first word to the frame strobe
  localparam int OPEN_SETS = 4;

  // a sync start is sampled this many cycles after the edge that issued its frame strobe
  localparam int STROBE_TO_SYNC = 4;

  // A lane's byte and data fifos hold less than a pair of this length, so such a pair is still being read when
  // its sync goes out, and the pair after it is read only later.
  localparam int UNBUFFERED_LENGTH = 32;

  typedef struct {
    int length;
    int wrap;
    int data_set;
  } intention_t;

  typedef struct {
    top_config_t settings;
    real written;
  } top_update_t;

  typedef struct {
    bit [LANES-1:0][15:0] seeds;
    real written;
    bit by_write;
  } group_update_t;

  // after a reset of the ring domain, sets that start later use its reload or a newer update
  typedef struct {
    int index;
    real asserted;
    real released;
  } reload_t;

  class set_record;
    tag_t tag;
    int first_word;
    real first_time;
    real start_time;
    bit_stream_t received[TRACKS];
    bit complete[TRACKS];
    int completed;
    int group_completed[GROUPS];
    bit checked;
  endclass

  class formatter_scoreboard;

    int errors;
    real period_ns;
    real ring_period_ns;

    // ring domain registers and the updates they sent to the core
    top_config_t top_mirror;
    bit [LANES-1:0][15:0] seed_mirror[GROUPS];
    top_update_t top_updates[$];
    group_update_t group_updates[GROUPS][$];
    reload_t top_reloads[$];
    reload_t group_reloads[GROUPS][$];
    int top_applied;
    int group_applied[GROUPS];
    bit first_after_core_reset;
    bit [15:0] next_data_set;

    // sets since the last core reset
    word_stream_t words;
    real word_times[$];
    longint word_cycles[$];
    set_record sets[$];
    intention_t intentions[int];
    bit_stream_t rx[TRACKS];
    int pairs_done[TRACKS];
    bit presenting[TRACKS];
    longint track_start_cycles[TRACKS][$];
    real track_start_times[TRACKS][$];
    real strobe_times[$];
    real group_done_times[GROUPS][$];

    bit in_core_reset;
    bit in_ring_reset;
    real ring_reset_asserted;
    real last_reset_release;
    real core_release;

    function new(real period, real ring_period);
      period_ns = period;
      ring_period_ns = ring_period;
      errors = 0;
      reset_mirror();
      in_core_reset = 1'b0;
      in_ring_reset = 1'b0;
      last_reset_release = 0.0;
      core_release = 0.0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("ERROR at %0.1f ns: %s", $realtime, message);
    endfunction

    function void stop(string message);
      fail(message);
      $display("BENCH FAIL with %0d errors in the scoreboard", errors);
      $finish;
    endfunction

    // configuration history

    function void reset_mirror();
      top_mirror = TOP_CONFIG_RESET;
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < LANES; k++)
          seed_mirror[g][k] = SEED_RESET;
    endfunction

    function void push_top_update(real written, bit start_flag);
      top_update_t update;
      update.settings = top_mirror;
      update.settings.start_flag = start_flag;
      update.written = written;
      top_updates.push_back(update);
    endfunction

    function void push_group_update(int g, real written, bit by_write = 1'b0);
      group_update_t update;
      update.seeds = seed_mirror[g];
      update.written = written;
      update.by_write = by_write;
      group_updates[g].push_back(update);
    endfunction

    function int top_floor(real first_time);
      int floor;
      floor = top_applied;
      foreach (top_reloads[i])
        if (top_reloads[i].released < first_time && top_reloads[i].index > floor)
          floor = top_reloads[i].index;
      return floor;
    endfunction

    function int top_newest_before(real moment);
      int newest;
      newest = -1;
      foreach (top_updates[k])
        if (top_updates[k].written < moment)
          newest = k;
      return newest;
    endfunction

    function int top_settled_before(real moment);
      return top_newest_before(moment - SETTLE_NS);
    endfunction

    // every length the next set may take, given when its first word came
    function void open_set_lengths(real first_time, ref int lengths[$]);
      int floor;
      int newest;
      int settled;
      floor = top_floor(first_time);
      newest = top_newest_before(first_time);
      settled = top_settled_before(first_time);
      lengths.delete();
      for (int k = floor; k <= newest; k++)
        if (k >= settled)
          lengths.push_back(track_model::length_of(top_updates[k].settings.length_register));
    endfunction

    function void write_register(int node, bit [7:0] address, bit [7:0] value, real pass_time);
      bit start_flag;
      if (node == TOP_NODE) begin
        start_flag = 1'b0;
        case (address)
          LENGTH_ADDRESS: top_mirror.length_register = value;
          WRAP_ADDRESS: top_mirror.wrap = value;
          START_LOW_ADDRESS: top_mirror.start[7:0] = value;
          START_HIGH_ADDRESS: begin
            top_mirror.start[15:8] = value;
            start_flag = 1'b1;
          end
          default: return;
        endcase
        push_top_update(pass_time, start_flag);
        return;
      end
      if (address >= 8'h10)
        return;
      if (address[0])
        seed_mirror[node][address[3:1]][15:8] = value;
      else
        seed_mirror[node][address[3:1]][7:0] = value;
      push_group_update(node, pass_time, 1'b1);
    endfunction

    // value of a register as the ring domain holds it, or a flag for a status register
    function bit [7:0] register_value(int node, bit [7:0] address, output bit status);
      status = 1'b0;
      if (node == TOP_NODE) begin
        case (address)
          LENGTH_ADDRESS: return top_mirror.length_register;
          WRAP_ADDRESS: return top_mirror.wrap;
          START_LOW_ADDRESS: return top_mirror.start[7:0];
          START_HIGH_ADDRESS: return top_mirror.start[15:8];
          TOP_PAIRS_LOW_ADDRESS, TOP_PAIRS_HIGH_ADDRESS, STATUS_ADDRESS: status = 1'b1;
          TOP_NODE_ADDRESS: return 8'(TOP_NODE);
          default: return 8'h00;
        endcase
        return 8'h00;
      end
      if (address < 8'h10)
        return address[0] ? seed_mirror[node][address[3:1]][15:8] : seed_mirror[node][address[3:1]][7:0];
      if (address == GROUP_PAIRS_LOW_ADDRESS || address == GROUP_PAIRS_HIGH_ADDRESS) begin
        status = 1'b1;
        return 8'h00;
      end
      if (address == GROUP_NODE_ADDRESS)
        return 8'(node);
      return 8'h00;
    endfunction

    // status registers

    function int count_before(real times[$], real moment);
      int count;
      count = 0;
      foreach (times[i])
        if (times[i] <= moment)
          count++;
      return count;
    endfunction

    function void check_count(string name, real times[$], bit high, bit [7:0] value, real pass_time);
      int oldest;
      int newest;
      bit found;
      oldest = count_before(times, pass_time - STATUS_AGE_NS);
      newest = count_before(times, pass_time);
      found = 1'b0;
      for (int c = oldest; c <= newest; c++)
        if ((high ? 8'(c >> 8) : 8'(c)) == value)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s read %0d, expected a count from %0d to %0d", name, value, oldest, newest));
    endfunction

    // From the release of a core reset a count shows only values counted since the reset. One more than the pairs
    // seen covers a strobe issued and not yet seen.
    function void check_recent_count(string name, real times[$], bit high, bit [7:0] value, real pass_time);
      int newest;
      bit found;
      newest = count_before(times, pass_time) + 1;
      found = 1'b0;
      for (int c = 0; c <= newest; c++)
        if ((high ? 8'(c >> 8) : 8'(c)) == value)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s read %0d after the core reset of %0.1f ns, expected a count from 0 to %0d", name, value,
                       core_release, newest));
    endfunction

    function void check_status(int node, bit [7:0] address, bit [7:0] value, real pass_time);
      if (in_core_reset || in_ring_reset)
        return;
      if (pass_time - last_reset_release < 2.0 * STATUS_AGE_NS + SETTLE_NS) begin
        if (pass_time <= core_release)
          return;
        if (node != TOP_NODE)
          check_recent_count($sformatf("group %0d PAIRS", node), group_done_times[node],
                             address == GROUP_PAIRS_HIGH_ADDRESS, value, pass_time);
        else if (address != STATUS_ADDRESS)
          check_recent_count("top PAIRS", strobe_times, address == TOP_PAIRS_HIGH_ADDRESS, value, pass_time);
        return;
      end
      if (node == TOP_NODE) begin
        case (address)
          TOP_PAIRS_LOW_ADDRESS: check_count("top PAIRS_LOW", strobe_times, 1'b0, value, pass_time);
          TOP_PAIRS_HIGH_ADDRESS: check_count("top PAIRS_HIGH", strobe_times, 1'b1, value, pass_time);
          default:
            if (!value[0])
              fail($sformatf("STATUS %h: configuration not loaded long after the last reset", value));
        endcase
        return;
      end
      check_count($sformatf("group %0d PAIRS", node), group_done_times[node], address == GROUP_PAIRS_HIGH_ADDRESS,
                  value, pass_time);
    endfunction

    // resets

    function void clear();
      words.delete();
      word_times.delete();
      word_cycles.delete();
      sets.delete();
      intentions.delete();
      strobe_times.delete();
      for (int t = 0; t < TRACKS; t++) begin
        rx[t].delete();
        pairs_done[t] = 0;
        presenting[t] = 1'b0;
        track_start_cycles[t].delete();
        track_start_times[t].delete();
      end
      for (int g = 0; g < GROUPS; g++)
        group_done_times[g].delete();
    endfunction

    function void core_reset_begin(bit checking);
      in_core_reset = 1'b1;
      if (checking)
        close_cut_pairs();
      clear();
    endfunction

    function void core_reset_end();
      in_core_reset = 1'b0;
      push_top_update($realtime, 1'b0);
      top_applied = top_updates.size() - 1;
      first_after_core_reset = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        push_group_update(g, $realtime);
        group_applied[g] = group_updates[g].size() - 1;
      end
      last_reset_release = $realtime;
      core_release = $realtime;
    endfunction

    function void ring_reset_begin();
      in_ring_reset = 1'b1;
      ring_reset_asserted = $realtime;
      reset_mirror();
    endfunction

    function void ring_reset_end();
      reload_t reload;
      in_ring_reset = 1'b0;
      push_top_update($realtime, 1'b0);
      reload.index = top_updates.size() - 1;
      reload.asserted = ring_reset_asserted;
      reload.released = $realtime;
      top_reloads.push_back(reload);
      for (int g = 0; g < GROUPS; g++) begin
        push_group_update(g, $realtime);
        reload.index = group_updates[g].size() - 1;
        group_reloads[g].push_back(reload);
      end
      last_reset_release = $realtime;
    endfunction

    // input words and intentions of the test

    function void accept_word(bit [63:0] word, longint cycle);
      words.push_back(word);
      word_times.push_back($realtime);
      word_cycles.push_back(cycle);
    endfunction

    function void expect_set(int first_word, int length, int wrap, int data_set);
      intention_t intention;
      intention.length = length;
      intention.wrap = wrap;
      intention.data_set = data_set;
      intentions[first_word] = intention;
    endfunction

    function int consumed_words();
      int n;
      n = sets.size();
      if (n == 0)
        return 0;
      return sets[n-1].first_word + 4 * int'(sets[n-1].tag.length);
    endfunction

    // pairs on the tracks

    function int first_difference(bit_stream_t expected, bit_stream_t received, bit prefix_only);
      for (int i = 0; i < received.size(); i++) begin
        if (i >= expected.size())
          return i;
        if (received[i] != expected[i])
          return i;
      end
      if (!prefix_only && received.size() != expected.size())
        return received.size();
      return -1;
    endfunction

    function byte_stream_t track_bytes(set_record record, int track);
      byte_stream_t bytes;
      int pair;
      bit [63:0] word;
      pair = track_model::pair_of_track(track, record.tag);
      for (int j = 0; j < int'(record.tag.length); j++) begin
        word = words[record.first_word + 4 * j + pair / 8];
        bytes.push_back(word[8 * (pair % 8) +: 8]);
      end
      return bytes;
    endfunction

    function string tag_text(tag_t tag);
      return $sformatf("data set %h wrap %h L=%0d", tag.data_set, tag.wrap, tag.length);
    endfunction

    function void validate_tag(set_record record, int n);
      string after_reset;
      int floor;
      int newest;
      int settled;
      bit flag_due;
      bit matched;
      top_config_t settings;

      after_reset = "";
      if (first_after_core_reset)
        after_reset = ", first set after core reset";
      floor = top_floor(record.first_time);
      newest = top_newest_before(record.first_time);
      settled = top_settled_before(record.first_time);
      flag_due = 1'b0;
      for (int j = top_applied + 1; j <= settled; j++)
        if (top_updates[j].settings.start_flag)
          flag_due = 1'b1;

      for (int k = floor; k <= newest; k++) begin
        if (k < settled)
          continue;
        settings = top_updates[k].settings;
        if (track_model::length_of(settings.length_register) != int'(record.tag.length)
            || settings.wrap != record.tag.wrap)
          continue;
        matched = 1'b0;
        if (first_after_core_reset) begin
          for (int j = top_applied; j <= k; j++)
            if (top_updates[j].settings.start == record.tag.data_set)
              matched = 1'b1;
        end
        else begin
          if (!flag_due && record.tag.data_set == next_data_set)
            matched = 1'b1;
          for (int j = top_applied + 1; j <= k; j++)
            if (top_updates[j].settings.start_flag && top_updates[j].settings.start == record.tag.data_set)
              matched = 1'b1;
        end
        if (matched) begin
          top_applied = k;
          first_after_core_reset = 1'b0;
          next_data_set = record.tag.data_set + 16'd1;
          return;
        end
      end

      fail($sformatf("set %0d has %s, which no configuration allows (first word at %0.1f ns, next data set %h%s)",
                     n, tag_text(record.tag), record.first_time, next_data_set, after_reset));
      for (int k = newest + 1; k < top_updates.size(); k++)
        if (track_model::length_of(top_updates[k].settings.length_register) == int'(record.tag.length)
            && top_updates[k].settings.wrap == record.tag.wrap) begin
          $display("  the set matches update %0d, which reached the top node %0.1f ns after the set's first word",
                   k, top_updates[k].written - record.first_time);
          break;
        end
      for (int k = floor; k <= newest && k < floor + 6; k++)
        $display("  update %0d written at %0.1f ns: LENGTH %h WRAP %h START %h flag %0d", k, top_updates[k].written,
                 top_updates[k].settings.length_register, top_updates[k].settings.wrap,
                 top_updates[k].settings.start, top_updates[k].settings.start_flag);
      // carry on from the newest update that explains the length and wrap, so one fault is reported once
      for (int k = floor; k < top_updates.size(); k++)
        if (track_model::length_of(top_updates[k].settings.length_register) == int'(record.tag.length)
            && top_updates[k].settings.wrap == record.tag.wrap && k > top_applied)
          top_applied = k;
      first_after_core_reset = 1'b0;
      next_data_set = record.tag.data_set + 16'd1;
    endfunction

    // a write that meets an idle crossing and is loaded ahead of the earliest read of the set's first pair address
    function bit in_time_for(int g, int k, set_record record);
      int edges;
      real loaded;
      real read;
      if (k == 0 || !group_updates[g][k].by_write)
        return 1'b0;
      if (group_updates[g][k].written - group_updates[g][k-1].written < IDLE_RING_PERIODS * ring_period_ns)
        return 1'b0;
      loaded = group_updates[g][k].written + real'(LOAD_RING_EDGES) * ring_period_ns
               + real'(LOAD_CLK_EDGES) * period_ns;
      edges = 4 * int'(record.tag.length) + STAGING_CLK_EDGES;
      read = record.first_time + real'(edges) * period_ns;
      return loaded < read - 0.1;
    endfunction

    // the seeds of a group's pair come from one update, taken once the set has come in
    function void check_group(set_record record, int n, int g, bit partial);
      int floor;
      int newest;
      int timed;
      int chosen;
      int report;
      int difference;
      int track;
      int first_fit;
      int last_fit;
      bit_stream_t expected;
      byte_stream_t bytes[LANES];
      bit fits[LANES][$];
      bit seed_fits[bit [15:0]];
      bit [15:0] seed;
      bit common;
      bit each_lane_fits;
      string ranges;

      floor = group_applied[g];
      foreach (group_reloads[g][i])
        if (group_reloads[g][i].released < record.first_time && group_reloads[g][i].index > floor)
          floor = group_reloads[g][i].index;
      if (read_after_previous_start(n))
        foreach (group_reloads[g][i])
          if (group_reloads[g][i].asserted < sets[n-1].start_time && group_reloads[g][i].index > floor)
            floor = group_reloads[g][i].index;
      newest = -1;
      timed = -1;
      foreach (group_updates[g][k]) begin
        if (group_updates[g][k].written < record.start_time)
          newest = k;
        if (group_updates[g][k].written + SETTLE_NS < record.first_time && k > floor)
          floor = k;
        if (k > floor && in_time_for(g, k, record)) begin
          floor = k;
          timed = k;
        end
      end

      for (int lane = 0; lane < LANES; lane++)
        bytes[lane] = track_bytes(record, LANES * g + lane);

      // updates that each lane's own stream allows, one model run per distinct seed
      for (int lane = 0; lane < LANES; lane++) begin
        track = LANES * g + lane;
        seed_fits.delete();
        for (int k = floor; k <= newest; k++) begin
          if (record.received[track].size() == 0) begin
            fits[lane].push_back(1'b1);
            continue;
          end
          seed = group_updates[g][k].seeds[lane];
          if (!seed_fits.exists(seed)) begin
            expected = track_model::pair_stream(record.tag, track, seed, bytes[lane]);
            seed_fits[seed] = (first_difference(expected, record.received[track], partial) < 0);
          end
          fits[lane].push_back(seed_fits[seed]);
        end
      end

      // the lanes must share one of them
      chosen = -1;
      for (int k = floor; k <= newest && chosen < 0; k++) begin
        common = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          if (!fits[lane][k - floor])
            common = 1'b0;
        if (common)
          chosen = k;
      end

      if (chosen >= 0) begin
        group_applied[g] = chosen;
        return;
      end
      if (timed == floor)
        $display("  update %0d passed group %0d's node at %0.1f ns, in time for the set's first word at %0.1f ns",
                 timed, g, group_updates[g][timed].written, record.first_time);

      // every lane fits some update on its own, but no update fits them all
      each_lane_fits = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        common = 1'b0;
        foreach (fits[lane][i])
          common |= fits[lane][i];
        each_lane_fits &= common;
      end
      if (newest >= floor && each_lane_fits) begin
        ranges = "";
        for (int lane = 0; lane < LANES; lane++) begin
          first_fit = -1;
          last_fit = -1;
          foreach (fits[lane][i])
            if (fits[lane][i]) begin
              if (first_fit < 0)
                first_fit = floor + i;
              last_fit = floor + i;
            end
          ranges = {ranges, $sformatf(" lane %0d %0d-%0d", lane, first_fit, last_fit)};
        end
        fail($sformatf("set %0d (%s) group %0d: the lanes took their seeds from different updates (%0d to %0d:%s)",
                       n, tag_text(record.tag), g, floor, newest, ranges));
        if (errors <= 40)
          for (int lane = 0; lane < LANES; lane++)
            $display("  lane %0d seeds:%s", lane, seed_history(g, lane, floor, newest));
        return;
      end

      report = (newest >= floor) ? newest : floor;
      if (report >= group_updates[g].size())
        report = group_updates[g].size() - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        track = LANES * g + lane;
        expected = track_model::pair_stream(record.tag, track, group_updates[g][report].seeds[lane], bytes[lane]);
        difference = first_difference(expected, record.received[track], partial);
        if (difference >= 0)
          fail($sformatf("set %0d (%s) track %0d pair %0d: %s bit %0d of %0d differs (%0d bits came, seed %h)",
                         n, tag_text(record.tag), track, track_model::pair_of_track(track, record.tag),
                         track_model::field_name(int'(record.tag.length), difference), difference,
                         expected.size(), record.received[track].size(), group_updates[g][report].seeds[lane]));
      end
    endfunction

    function string seed_history(int g, int lane, int first, int last);
      string text;
      text = "";
      for (int k = first; k <= last; k++)
        if (k == first || group_updates[g][k].seeds[lane] != group_updates[g][k-1].seeds[lane])
          text = {text, $sformatf(" %0d:%h", k, group_updates[g][k].seeds[lane])};
      return text;
    endfunction

    function void check_set(int n, bit partial);
      set_record record;
      longint reference;
      int reference_track;

      record = sets[n];
      if (words.size() < record.first_word + 4 * int'(record.tag.length))
        fail($sformatf("set %0d (%s) was written before its last word was accepted", n, tag_text(record.tag)));
      else begin
        reference_track = -1;
        for (int t = 0; t < TRACKS; t++) begin
          if (track_start_cycles[t].size() <= n) begin
            if (!partial)
              fail($sformatf("set %0d: track %0d has no sync start", n, t));
            continue;
          end
          if (reference_track < 0) begin
            reference_track = t;
            reference = track_start_cycles[t][n];
          end
          else if (track_start_cycles[t][n] != reference)
            fail($sformatf("set %0d: track %0d starts its sync in cycle %0d, track %0d in cycle %0d", n, t,
                           track_start_cycles[t][n], reference_track, reference));
        end
        for (int g = 0; g < GROUPS; g++)
          check_group(record, n, g, partial);
      end
      record.checked = 1'b1;
      for (int t = 0; t < TRACKS; t++)
        record.received[t].delete();
    endfunction

    // a set's first word is taken only once the set four before it has had its frame strobe
    function void check_open_sets(set_record record, int n, int track);
      longint accepted;
      longint released;
      if (n < OPEN_SETS)
        return;
      accepted = word_cycles[record.first_word];
      released = track_start_cycles[track][n - OPEN_SETS] - STROBE_TO_SYNC;
      if (accepted < released)
        fail($sformatf("set %0d (%s): first word taken in cycle %0d with %0d sets open, set %0d strobed in cycle %0d",
                       n, tag_text(record.tag), accepted, OPEN_SETS, n - OPEN_SETS, released));
    endfunction

    // set n - 1 is too long to be read whole before its sync, so set n is read only after set n - 1 began
    function bit read_after_previous_start(int n);
      return n > 0 && int'(sets[n-1].tag.length) >= UNBUFFERED_LENGTH;
    endfunction

    // a pair read after a ring reset was asserted waits for the reload, which comes after the release
    function void check_ring_hold(set_record record, int n);
      real previous_start;
      if (!read_after_previous_start(n))
        return;
      previous_start = sets[n-1].start_time;
      if (in_ring_reset && previous_start > ring_reset_asserted)
        fail($sformatf("set %0d (%s) began on the tracks during the ring reset asserted at %0.1f ns, after set %0d",
                       n, tag_text(record.tag), ring_reset_asserted, n - 1));
      foreach (top_reloads[i])
        if (previous_start > top_reloads[i].asserted && record.start_time <= top_reloads[i].released)
          fail($sformatf("set %0d (%s) began on the tracks at %0.1f ns, during the ring reset from %0.1f to %0.1f ns",
                         n, tag_text(record.tag), record.start_time, top_reloads[i].asserted,
                         top_reloads[i].released));
    endfunction

    function void open_set(int track);
      set_record record;
      intention_t intention;
      int n;
      n = sets.size();
      record = new();
      record.tag = track_model::tag_of_header(track_model::received_header(rx[track]));
      if (record.tag.length < 1 || record.tag.length > MAX_LENGTH)
        stop($sformatf("set %0d: track %0d header %h has length %0d", n, track,
                       track_model::received_header(rx[track]), record.tag.length));
      record.first_word = consumed_words();
      if (record.first_word >= words.size())
        stop($sformatf("set %0d (%s) appears on track %0d before any of its words was accepted", n,
                       tag_text(record.tag), track));
      record.first_time = word_times[record.first_word];
      record.start_time = track_start_times[track][n];
      check_open_sets(record, n, track);
      check_ring_hold(record, n);
      validate_tag(record, n);
      if (intentions.exists(record.first_word)) begin
        intention = intentions[record.first_word];
        if (intention.length >= 0 && intention.length != int'(record.tag.length))
          fail($sformatf("set %0d has L=%0d, the test set L=%0d", n, record.tag.length, intention.length));
        if (intention.wrap >= 0 && intention.wrap != int'(record.tag.wrap))
          fail($sformatf("set %0d has wrap %h, the test set %h", n, record.tag.wrap, intention.wrap));
        if (intention.data_set >= 0 && intention.data_set != int'(record.tag.data_set))
          fail($sformatf("set %0d has data set %h, the test expects %h", n, record.tag.data_set,
                         intention.data_set));
      end
      sets.push_back(record);
    endfunction

    // first beat of a pair offered on a track
    function void present(int track, longint cycle);
      if (rx[track].size() != 0 || presenting[track])
        return;
      presenting[track] = 1'b1;
      if (track_start_cycles[track].size() == strobe_times.size())
        strobe_times.push_back($realtime - 4.0 * period_ns);
      track_start_cycles[track].push_back(cycle);
      track_start_times[track].push_back($realtime);
    endfunction

    function void beat(int track, bit [3:0] bits);
      int n;
      int group;
      for (int b = 3; b >= 0; b--)
        rx[track].push_back(bits[b]);
      n = pairs_done[track];
      if (n == sets.size()) begin
        if (rx[track].size() < HEADER_END)
          return;
        open_set(track);
      end
      if (rx[track].size() < track_model::pair_bits(int'(sets[n].tag.length)))
        return;
      sets[n].received[track] = rx[track];
      rx[track].delete();
      sets[n].complete[track] = 1'b1;
      sets[n].completed++;
      pairs_done[track]++;
      presenting[track] = 1'b0;
      group = track / LANES;
      sets[n].group_completed[group]++;
      if (sets[n].group_completed[group] == LANES)
        group_done_times[group].push_back($realtime);
      if (sets[n].completed == TRACKS)
        check_set(n, 1'b0);
    endfunction

    // a core reset cuts the pairs in flight, so what arrived of them is checked as a prefix
    function void close_cut_pairs();
      int n;
      bit_stream_t sync_field;
      n = sets.size() - 1;
      if (n >= 0 && !sets[n].checked) begin
        for (int t = 0; t < TRACKS; t++)
          if (!sets[n].complete[t])
            sets[n].received[t] = rx[t];
        check_set(n, 1'b1);
        return;
      end
      track_model::push_pattern(sync_field, 64'(SYNC_PATTERN), SYNC_BITS);
      for (int t = 0; t < TRACKS; t++)
        for (int i = 0; i < rx[t].size() && i < SYNC_BITS; i++)
          if (rx[t][i] != sync_field[i]) begin
            fail($sformatf("track %0d: the pair cut by the reset does not begin with the sync field", t));
            break;
          end
    endfunction

    function void final_check();
      if (words.size() != consumed_words())
        fail($sformatf("%0d words accepted, %0d written to the tracks", words.size(), consumed_words()));
      for (int t = 0; t < TRACKS; t++)
        if (rx[t].size() != 0)
          fail($sformatf("track %0d holds %0d bits of an unfinished pair", t, rx[t].size()));
      if (sets.size() > 0 && !sets[sets.size()-1].checked)
        fail("the last set was not written to every track");
    endfunction

  endclass

endpackage
