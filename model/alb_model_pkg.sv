package alb_model_pkg;

  // Loop bounds held in variables keep Verilator from unrolling the model's loops.
  int path_count = 32;
  int way_count = 4;
  int width_count = 9;
  int older_count = 6;
  int lane_count = 4;

  // bound of an open range of switch cycles
  longint open_end = longint'(1) << 60;

  // METRIC CODE
  function automatic int metric_code(longint value);
    longint biased;
    int     msb;
    int     code;
    biased = value + 16;
    msb = 4;
    for (int i = 40; i > 4; i--) begin
      if (((biased >> i) & 1) != 0) begin
        msb = i;
        break;
      end
    end
    if (msb - 4 > 15)
      return 'hFE;
    code = ((msb - 4) << 4) | int'((biased >> (msb - 4)) & 15);
    if (code == 'hFF)
      return 'hFE;
    return code;
  endfunction

  function automatic int popcount64(bit [63:0] value);
    int n;
    n = 0;
    for (int i = 0; i < 64; i++) begin
      if (value[i])
        n++;
    end
    return n;
  endfunction

  // METRICS THE LANES CAN HOLD
  // Every change of a monitor entry or queue code is a version with the
  // window in which the monitor's bank can take it. A lane holds an older
  // version until the stream has had time to bring the newer one, which is
  // counted in row slots: 32 cycles or more in which every lane had an idle
  // L0 cycle, so one row can have been streamed and drained.
  class MetricStore;
    int     value [2048][$];
    longint start_min [2048][$];
    longint start_max [2048][$];
    bit     urgent [2048][$];
    longint slot_times [$];
    longint urgent_times [$];
    longint last_slot;
    bit     idle_seen [4];
    int     rows_ahead_normal;
    int     rows_ahead_urgent;
    int     rows_urgent_most;

    function new();
      rows_ahead_normal = 74;
      rows_ahead_urgent = 10;
      rows_urgent_most = 73;
      reset(0);
    endfunction

    function void reset(longint t);
      for (int k = 0; k < 2048; k++) begin
        value[k].delete();
        start_min[k].delete();
        start_max[k].delete();
        urgent[k].delete();
        value[k].push_back(0);
        start_min[k].push_back(t);
        start_max[k].push_back(t);
        urgent[k].push_back(0);
      end
      slot_times.delete();
      urgent_times.delete();
      last_slot = t;
      for (int i = 0; i < lane_count; i++)
        idle_seen[i] = 0;
    endfunction

    function void cycle(longint t, bit [3:0] lane_idle);
      bit all_seen;
      all_seen = 1;
      for (int i = 0; i < lane_count; i++) begin
        if (lane_idle[i])
          idle_seen[i] = 1;
        if (!idle_seen[i])
          all_seen = 0;
      end
      if (all_seen && t - last_slot >= 32) begin
        slot_times.push_back(t);
        last_slot = t;
        for (int i = 0; i < lane_count; i++)
          idle_seen[i] = 0;
      end
    endfunction

    // entries of a sorted queue above a bound
    function int count_after(ref longint times[$], input longint bound, input longint upto);
      int lo;
      int hi;
      int mid;
      int first_index;
      int last_index;
      lo = 0;
      hi = times.size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (times[mid] <= bound)
          lo = mid + 1;
        else
          hi = mid;
      end
      first_index = lo;
      lo = 0;
      hi = times.size();
      while (lo < hi) begin
        mid = (lo + hi) / 2;
        if (times[mid] <= upto)
          lo = mid + 1;
        else
          hi = mid;
      end
      last_index = lo;
      return last_index - first_index;
    endfunction

    function bit settled(int k, int i, longint t);
      int needed;
      if (t - start_max[k][i] < 32)
        return 0;
      needed = (urgent[k][i] ? rows_ahead_urgent : rows_ahead_normal)
             + count_after(urgent_times, start_min[k][i] - 4096, t);

      // Urgent rows are served round robin, so an urgent row waits for the
      // other 63 at most, however often their flags are set again.
      if (urgent[k][i] && needed > rows_urgent_most)
        needed = rows_urgent_most;
      return count_after(slot_times, start_max[k][i], t) >= needed;
    endfunction

    function void insert_urgent_time(longint t);
      int i;
      i = urgent_times.size();
      while (i > 0 && urgent_times[i-1] > t)
        i--;
      urgent_times.insert(i, t);
    endfunction

    // versions stay sorted by their earliest start; a death scheduled ahead
    // counts as an urgent row only once it can have happened
    function void push(int k, int new_value, longint smin, longint smax, bit is_urgent, bit ahead = 0);
      int i;
      i = value[k].size();
      while (i > 0 && start_min[k][i-1] > smin)
        i--;
      if (i == value[k].size() && value[k][i-1] == new_value && !is_urgent)
        return;
      value[k].insert(i, new_value);
      start_min[k].insert(i, smin);
      start_max[k].insert(i, smax);
      urgent[k].insert(i, is_urgent);
      if (is_urgent && !ahead)
        insert_urgent_time(smin);
      prune(k, smin - 64);
    endfunction

    // remove versions of one value that have not started by t
    function void cancel_after(int k, int dropped_value, longint t);
      for (int i = value[k].size() - 1; i > 0; i--) begin
        if (start_min[k][i] > t && value[k][i] == dropped_value) begin
          value[k].delete(i);
          start_min[k].delete(i);
          start_max[k].delete(i);
          urgent[k].delete(i);
        end
      end
    endfunction

    function void prune(int k, longint t);
      int keep_from;
      keep_from = 0;
      for (int i = value[k].size() - 1; i > 0; i--) begin
        if (start_min[k][i] <= t && settled(k, i, t)) begin
          keep_from = i;
          break;
        end
      end
      for (int i = 0; i < keep_from; i++) begin
        void'(value[k].pop_front());
        void'(start_min[k].pop_front());
        void'(start_max[k].pop_front());
        void'(urgent[k].pop_front());
      end
    endfunction

    // what a lane can hold for one entry at time t
    function void plausible(int k, longint t, output bit can_alive, output bit can_dead,
                            output int alive_min, output int alive_max, output int newest);
      if (value[k].size() == 1) begin
        newest = value[k][0];
        can_dead = newest == 'hFF;
        can_alive = !can_dead;
        alive_min = can_dead ? 255 : newest;
        alive_max = can_dead ? 0 : newest;
        return;
      end
      can_alive = 0;
      can_dead = 0;
      alive_min = 255;
      alive_max = 0;
      newest = -1;
      for (int i = value[k].size() - 1; i >= 0; i--) begin
        if (start_min[k][i] > t)
          continue;
        if (newest < 0)
          newest = value[k][i];
        if (value[k][i] == 'hFF) begin
          can_dead = 1;
        end else begin
          can_alive = 1;
          if (value[k][i] < alive_min)
            alive_min = value[k][i];
          if (value[k][i] > alive_max)
            alive_max = value[k][i];
        end
        if (settled(k, i, t))
          break;
      end
    endfunction

    function int newest_value(int k);
      return value[k][value[k].size() - 1];
    endfunction
  endclass

  // ONE DESCRIPTOR OR SCRUB IN THE LANE PIPELINE
  class LaneItem;
    bit        is_desc;
    bit        is_scrub;
    longint    d;
    bit [31:0] hash;
    int        dest;
    bit [31:0] cand;
    int        len;
    int        tag;
    int        set;
    int        key;
    int        scrub_row;
    // metric view at L1
    bit        can_alive [32];
    bit        can_dead [32];
    int        alive_min [32];
    int        alive_max [32];
    int        newest [32];
    // rate codes at L2, one row per width candidate
    int        rate_code [9][32];
    // L3 and L6
    longint    l3;
    int        tick3;
    int        gap_a;
    int        gap_b;
    int        tick6;
    // outcome
    int        path;
  endclass

  // ONE STATE OF A FLOWLET SET
  // A scrub judged while a GAP_TIMEOUT write or an unknown tick phase leaves
  // its outcome open gives its set one state for each outcome. Every later
  // decision on the set keeps only the states that explain its path beat. A
  // state also holds what each item in flight read from the set at L0 and
  // the way each descriptor in flight wrote, because both can differ between
  // states. It also holds the cycles at which the new GAP_TIMEOUT can have
  // reached L3 for its outcomes to hold.
  class SetState;
    bit     valid [4];
    int     path [4];
    int     key [4];
    int     seen [4];
    longint read_d [16];              // L0 cycle of the reader, by d mod 16
    bit     read_valid [16][4];
    int     read_path [16][4];
    int     read_key [16][4];
    int     read_seen [16][4];
    longint write_d [16];             // L0 cycle of the writer, by d mod 16
    int     write_way [16];
    longint switch_from;
    longint switch_to;

    function new();
      switch_from = -open_end;
      switch_to = open_end;
      for (int w = 0; w < 4; w++) begin
        valid[w] = 0;
        path[w] = 0;
        key[w] = 0;
        seen[w] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        read_d[i] = -1;
        write_d[i] = -1;
        write_way[i] = 0;
        for (int w = 0; w < 4; w++) begin
          read_valid[i][w] = 0;
          read_path[i][w] = 0;
          read_key[i][w] = 0;
          read_seen[i][w] = 0;
        end
      end
    endfunction

    function SetState copy();
      SetState other;
      other = new();
      other.valid = valid;
      other.path = path;
      other.key = key;
      other.seen = seen;
      other.read_d = read_d;
      other.read_valid = read_valid;
      other.read_path = read_path;
      other.read_key = read_key;
      other.read_seen = read_seen;
      other.write_d = write_d;
      other.write_way = write_way;
      other.switch_from = switch_from;
      other.switch_to = switch_to;
      return other;
    endfunction

    function void note_read(longint d);
      int i;
      i = int'(d & 15);
      read_d[i] = d;
      for (int w = 0; w < 4; w++) begin
        read_valid[i][w] = valid[w];
        read_path[i][w] = path[w];
        read_key[i][w] = key[w];
        read_seen[i][w] = seen[w];
      end
    endfunction

    function bit has_read(longint d);
      return read_d[int'(d & 15)] == d;
    endfunction

    function void write(longint d, int way, int new_path, int new_key, int new_seen);
      valid[way] = 1;
      path[way] = new_path;
      key[way] = new_key;
      seen[way] = new_seen;
      write_d[int'(d & 15)] = d;
      write_way[int'(d & 15)] = way;
    endfunction

    // way written by the descriptor of L0 cycle d, or -1
    function int written_way(longint d);
      if (write_d[int'(d & 15)] != d)
        return -1;
      return write_way[int'(d & 15)];
    endfunction

    // Equal for the reads of items from L0 cycle first_read on and the
    // writes from first_write on. The fields of an invalid way are never used.
    function bit same(SetState other, longint first_read, longint first_write);
      for (int w = 0; w < 4; w++) begin
        if (valid[w] != other.valid[w])
          return 0;
        if (valid[w] && (path[w] != other.path[w] || key[w] != other.key[w] || seen[w] != other.seen[w]))
          return 0;
      end
      for (int i = 0; i < 16; i++) begin
        if ((read_d[i] >= first_read || other.read_d[i] >= first_read) && read_d[i] != other.read_d[i])
          return 0;
        if (read_d[i] >= first_read) begin
          for (int w = 0; w < 4; w++) begin
            if (read_valid[i][w] != other.read_valid[i][w])
              return 0;
            if (read_valid[i][w] && (read_path[i][w] != other.read_path[i][w]
                                     || read_key[i][w] != other.read_key[i][w]
                                     || read_seen[i][w] != other.read_seen[i][w]))
              return 0;
          end
        end
        if ((write_d[i] >= first_write || other.write_d[i] >= first_write)
            && (write_d[i] != other.write_d[i] || write_way[i] != other.write_way[i]))
          return 0;
      end
      return 1;
    endfunction
  endclass

  // SWITCH RANGE OF ONE GAP_TIMEOUT WRITE
  // Cycles at which the write can have reached L3 (the first L3 cycle with
  // the new gap) and still explain every set of every lane that it went to
  class SwitchTie;
    longint from;
    longint to;

    function new(longint first);
      from = first;
      to = open_end;
    endfunction
  endclass

  // A write to all lanes reaches the four lanes in the same cycle and each
  // commits it when byte 3 is written, so the lanes whose windows open in one
  // cycle share one range.
  SwitchTie opened_tie;
  longint   opened_cycle = -1;

  // ENTRIES ONE SCRUB OF A SET INVALIDATED, BY SWITCH CYCLE
  class ScrubCount;
    int     fewest;
    int     most;
    longint from [$];
    longint to [$];
    int     invalidated [$];

    // fewest and most over the outcomes that a switch in cycle s allows
    function void bounds(longint s, output int lo, output int hi);
      lo = most;
      hi = fewest;
      for (int k = 0; k < from.size(); k++) begin
        if (s < from[k] || s > to[k])
          continue;
        if (invalidated[k] < lo)
          lo = invalidated[k];
        if (invalidated[k] > hi)
          hi = invalidated[k];
      end
      if (lo > hi) begin
        lo = fewest;
        hi = most;
      end
    endfunction
  endclass

  // LANE
  class LaneModel;
    int        index;
    // flowlet table, one or more states per set
    SetState   states [256][$];
    // registers
    int        tick_shift;
    int        len_shift;
    int        decay_shift;
    int        decay_period;
    int        gap;
    int        gap_old;
    longint    gap_window_from;
    longint    gap_window_to;
    SwitchTie  tie;
    // time
    bit        phase_known;
    int        prescaler;
    int        tick;
    int        decay_count;
    // rate estimators for every accepted width, 12 to 20
    longint    rate [9][32];
    int        code_register [9][32];
    bit        code_stale [32];
    bit        width_alive [9];
    bit        diverged;
    // pipeline
    LaneItem   ring [16];
    LaneItem   empty_item;
    int        scrub_row;
    bit        active;
    // counters
    longint    count_decisions;
    longint    count_none;
    longint    count_new_min;
    longint    count_new_max;
    longint    count_scrubbed;
    longint    count_scrubbed_max;
    longint    scrubbed_fewest;
    longint    scrubbed_most;
    // scrubs of the last write whose count depends on its switch cycle
    ScrubCount scrub_counts [$];
    longint    tied_lo;
    longint    tied_hi;
    longint    tied_from;
    longint    tied_to;
    bit        tied_stale;
    longint    count_splits;
    longint    count_dropped;
    longint    count_untimed;
    longint    exact_checks;
    longint    exact_nonzero;
    longint    loose_checks;
    string     errors [$];

    function new(int lane_index);
      index = lane_index;
      empty_item = new();
      empty_item.d = -1;
      empty_item.is_desc = 0;
      empty_item.is_scrub = 0;
      active = 0;
      reset_state(0);
    endfunction

    function void reset_state(longint t);
      for (int s = 0; s < 256; s++) begin
        SetState fresh;
        fresh = new();
        states[s].delete();
        states[s].push_back(fresh);
      end
      tick_shift = 4;
      len_shift = 4;
      decay_shift = 3;
      decay_period = 8;
      gap = 512;
      gap_old = 512;
      gap_window_from = -1;
      gap_window_to = -1;
      tie = new(-open_end);
      phase_known = 1;
      prescaler = 0;
      tick = 0;
      decay_count = 0;
      for (int r = 0; r < width_count; r++) begin
        width_alive[r] = 1;
        for (int p = 0; p < path_count; p++) begin
          rate[r][p] = 0;
          code_register[r][p] = 0;
        end
      end
      for (int p = 0; p < path_count; p++)
        code_stale[p] = 0;
      diverged = 0;
      for (int i = 0; i < 16; i++)
        ring[i] = null;
      scrub_row = 0;
      count_decisions = 0;
      count_none = 0;
      count_new_min = 0;
      count_new_max = 0;
      count_scrubbed = 0;
      count_scrubbed_max = 0;
      scrubbed_fewest = 0;
      scrubbed_most = 0;
      scrub_counts.delete();
      tied_lo = 0;
      tied_hi = 0;
      tied_stale = 0;
      count_splits = 0;
      count_dropped = 0;
      count_untimed = 0;
    endfunction

    // Both sides of a logical operator are evaluated in the compiled model, so an empty item
    // stands in for null
    function LaneItem item_at(longint d);
      LaneItem it;
      it = ring[int'(d & 15)];
      if (it == null)
        return empty_item;
      if (it.d != d)
        return empty_item;
      return it;
    endfunction

    function int age_of(int now_tick, int seen);
      return (now_tick - seen) & 16383;
    endfunction

    // idle judgement of a way as read against the new gap (choice 0), the
    // old one (1) or either (2): bit 0 idle possible, bit 1 not idle possible
    function int idle_judgement(LaneItem it, int seen, int choice = 2);
      int result;
      int age;
      int spread;
      int gap;
      result = 0;
      spread = phase_known ? 0 : 1;
      for (int g = 0; g < 2; g++) begin
        if (choice != 2 && choice != g)
          continue;
        gap = g == 0 ? it.gap_a : it.gap_b;
        for (int delta = -spread; delta <= spread; delta++) begin
          age = (age_of(it.tick3, seen) + delta) & 16383;
          if (age > gap)
            result |= 1;
          else
            result |= 2;
        end
      end
      return result;
    endfunction

    // SWITCH CYCLE OF A GAP_TIMEOUT WRITE
    // An item judged at L3 in cycle l3 used the new gap when the switch came
    // at l3 or before, and the old one otherwise.
    function void switch_range(LaneItem it, int choice, output longint from, output longint to);
      from = -open_end;
      to = open_end;
      if (it.gap_a == it.gap_b)
        return;
      if (choice == 0)
        to = it.l3;
      else
        from = it.l3 + 1;
    endfunction

    // whether a state allows a switch in from..to, with every set so far
    function bit switch_allowed(SetState state, longint from, longint to);
      if (from < state.switch_from)
        from = state.switch_from;
      if (to > state.switch_to)
        to = state.switch_to;
      if (from < tie.from)
        from = tie.from;
      if (to > tie.to)
        to = tie.to;
      return from <= to;
    endfunction

    function void narrow_switch(SetState state, longint from, longint to);
      if (from > state.switch_from)
        state.switch_from = from;
      if (to < state.switch_to)
        state.switch_to = to;
    endfunction

    // A set keeps the states that some switch cycle allows with every other
    // set that the write reached, in any lane, and the shared range shrinks
    // to what its states allow. When none is left, the set's outcomes need a
    // switch cycle that contradicts other sets, so the check fails and the
    // range opens again for every lane of the write.
    function void tie_set(int set, longint t);
      SetState kept [$];
      longint  from;
      longint  to;
      from = open_end;
      to = -open_end;
      for (int i = 0; i < states[set].size(); i++) begin
        SetState state;
        state = states[set][i];
        if (!switch_allowed(state, state.switch_from, state.switch_to)) begin
          count_untimed++;
          continue;
        end
        kept.push_back(state);
        if (state.switch_from < from)
          from = state.switch_from;
        if (state.switch_to > to)
          to = state.switch_to;
      end
      if (kept.size() == 0) begin
        errors.push_back($sformatf("lane %0d cycle %0d: set 0x%02x needs a GAP_TIMEOUT switch at L3 outside cycles %0d to %0d that the other sets of the write allow",
                                   index, t, set, tie.from, tie.to));
        release_switch();
        return;
      end
      states[set] = kept;
      if (from > tie.from)
        tie.from = from;
      if (to < tie.to)
        tie.to = to;
    endfunction

    function void release_states();
      for (int s = 0; s < 256; s++) begin
        for (int i = 0; i < states[s].size(); i++) begin
          states[s][i].switch_from = -open_end;
          states[s][i].switch_to = open_end;
        end
      end
    endfunction

    function void release_switch();
      release_states();
      tie.from = -open_end;
      tie.to = open_end;
    endfunction

    // COUNT_SCRUBBED BY SWITCH CYCLE
    // A logged scrub adds its fewest and most to the counts at once. The
    // corrections raise the low count and lower the high one to what a single
    // switch cycle in the shared range allows. The count only changes at the
    // bounds of the logged outcomes, so the range is swept bound by bound.
    function void tie_counts();
      int     changes [longint][$];
      int     lo_now [$];
      int     hi_now [$];
      int     lo;
      int     hi;
      longint sum_lo;
      longint sum_hi;
      longint s;
      tied_from = tie.from;
      tied_to = tie.to;
      tied_stale = 0;
      tied_lo = 0;
      tied_hi = 0;
      if (scrub_counts.size() == 0 || tie.from > tie.to)
        return;
      for (int e = 0; e < scrub_counts.size(); e++) begin
        for (int k = 0; k < scrub_counts[e].from.size(); k++) begin
          if (scrub_counts[e].from[k] > tie.from && scrub_counts[e].from[k] <= tie.to)
            changes[scrub_counts[e].from[k]].push_back(e);
          if (scrub_counts[e].to[k] >= tie.from && scrub_counts[e].to[k] < tie.to)
            changes[scrub_counts[e].to[k] + 1].push_back(e);
        end
      end

      sum_lo = 0;
      sum_hi = 0;
      for (int e = 0; e < scrub_counts.size(); e++) begin
        scrub_counts[e].bounds(tie.from, lo, hi);
        lo_now.push_back(lo - scrub_counts[e].fewest);
        hi_now.push_back(hi - scrub_counts[e].most);
        sum_lo += lo_now[e];
        sum_hi += hi_now[e];
      end
      tied_lo = sum_lo;
      tied_hi = sum_hi;

      if (changes.first(s)) begin
        do begin
          for (int j = 0; j < changes[s].size(); j++) begin
            int e;
            e = changes[s][j];
            scrub_counts[e].bounds(s, lo, hi);
            sum_lo += lo - scrub_counts[e].fewest - lo_now[e];
            sum_hi += hi - scrub_counts[e].most - hi_now[e];
            lo_now[e] = lo - scrub_counts[e].fewest;
            hi_now[e] = hi - scrub_counts[e].most;
          end
          if (sum_lo < tied_lo)
            tied_lo = sum_lo;
          if (sum_hi > tied_hi)
            tied_hi = sum_hi;
        end while (changes.next(s));
      end
    endfunction

    // bounds of COUNT_SCRUBBED after this cycle's scrubs
    function void update_scrubbed();
      if (tied_stale || tied_from != tie.from || tied_to != tie.to)
        tie_counts();
      count_scrubbed = scrubbed_fewest + tied_lo;
      count_scrubbed_max = scrubbed_most + tied_hi;
    endfunction

    function bit written_by_older(LaneItem it, SetState state, int way);
      for (int j = 1; j <= older_count; j++) begin
        if (state.written_way(it.d - j) == way)
          return 1;
      end
      return 0;
    endfunction

    // States that no item in flight can tell apart become one. At cycle t
    // the items from L0 cycle t - 6 on still decide, and they forward the
    // writes of the six items before them.
    function void merge_states(int set, longint t);
      for (int i = states[set].size() - 1; i > 0; i--) begin
        for (int j = 0; j < i; j++) begin
          SetState one;
          SetState other;
          one = states[set][i];
          other = states[set][j];
          if (one.switch_from > other.switch_to + 1 || other.switch_from > one.switch_to + 1)
            continue;
          if (one.same(other, t - older_count, t - 2 * older_count)) begin
            if (one.switch_from < other.switch_from)
              other.switch_from = one.switch_from;
            if (one.switch_to > other.switch_to)
              other.switch_to = one.switch_to;
            states[set].delete(i);
            break;
          end
        end
      end
    endfunction

    // L0: a descriptor presented in the previous cycle, or a scrub
    function void enter_l0(longint d, bit present, bit [31:0] hash, int dest, bit [31:0] cand,
                           int len, int tag, MetricStore metrics);
      LaneItem it;
      it = new();
      it.d = d;
      if (present) begin
        it.is_desc = 1;
        it.is_scrub = 0;
        it.hash = hash;
        it.dest = dest;
        it.cand = cand;
        it.len = len;
        it.tag = tag;
        it.set = int'(hash[7:0]);
        it.key = int'(hash[19:8]);
        for (int i = 0; i < states[it.set].size(); i++)
          states[it.set][i].note_read(d);
      end else begin
        it.is_desc = 0;
        it.is_scrub = 1;
        it.scrub_row = scrub_row;
        scrub_row = (scrub_row + 1) & 127;
        for (int s = 0; s < way_count / 2; s++) begin
          for (int i = 0; i < states[it.scrub_row*2+s].size(); i++)
            states[it.scrub_row*2+s][i].note_read(d);
        end
      end
      ring[int'(d & 15)] = it;
    endfunction

    function void at_l1(longint t, MetricStore metrics);
      LaneItem it;
      it = item_at(t - 1);
      if (it == null || !it.is_desc)
        return;
      for (int p = 0; p < path_count; p++) begin
        bit ca;
        bit cd;
        int amin;
        int amax;
        int nv;
        metrics.plausible(it.dest * 32 + p, t, ca, cd, amin, amax, nv);
        it.can_alive[p] = ca;
        it.can_dead[p] = cd;
        it.alive_min[p] = amin;
        it.alive_max[p] = amax;
        it.newest[p] = nv;
      end
    endfunction

    function void at_l2(longint t);
      LaneItem it;
      it = item_at(t - 2);
      if (it == null || !it.is_desc)
        return;
      for (int r = 0; r < width_count; r++) begin
        for (int p = 0; p < path_count; p++)
          it.rate_code[r][p] = code_register[(r == 0 || diverged) ? r : 0][p];
      end
    endfunction

    function void at_l3(longint t);
      LaneItem it;
      it = item_at(t - 3);
      if (it == null)
        return;
      it.l3 = t;
      it.tick3 = tick & 16383;
      it.gap_a = gap;
      it.gap_b = gap;
      if (gap_window_from >= 0 && t >= gap_window_from && (gap_window_to < 0 || t <= gap_window_to))
        it.gap_b = gap_old;
    endfunction

    function void at_l6(longint t);
      LaneItem it;
      it = item_at(t - 6);
      if (it == null)
        return;
      it.tick6 = tick & 16383;
    endfunction

    // is path q the best under one set of rate codes
    function bit best_is(LaneItem it, int r, int q);
      int cost_q;
      int cost_p;
      if (!it.cand[q] || !it.can_alive[q])
        return 0;
      cost_q = it.rate_code[r][q] > it.alive_min[q] ? it.rate_code[r][q] : it.alive_min[q];
      for (int p = 0; p < path_count; p++) begin
        if (p == q || !it.cand[p] || it.can_dead[p])
          continue;
        cost_p = it.rate_code[r][p] > it.alive_max[p] ? it.rate_code[r][p] : it.alive_max[p];
        if (p < q && cost_p <= cost_q)
          return 0;
        if (p > q && cost_p < cost_q)
          return 0;
      end
      return 1;
    endfunction

    // prediction from the newest metric values, for messages
    function int nominal_best(LaneItem it);
      int best;
      int best_cost;
      int cost;
      int m;
      best = -1;
      best_cost = 1000;
      for (int p = 0; p < path_count; p++) begin
        m = it.newest[p];
        if (!it.cand[p] || m == 'hFF)
          continue;
        cost = it.rate_code[0][p] > m ? it.rate_code[0][p] : m;
        if (cost < best_cost) begin
          best = p;
          best_cost = cost;
        end
      end
      return best;
    endfunction

    // L6 decision, judged against the path beat seen at L7 in every state of
    // the set. The states that explain the beat are kept, or all of them when
    // none does, as with the estimator widths.
    function void decide(longint t, bit beat_valid, int beat_id, int beat_tag, bit beat_none);
      LaneItem it;
      LaneItem older;
      SetState state;
      SetState surviving_states [$];
      int      surviving_victims [$];
      bit      state_ok [$];
      bit      state_kept [$];
      bit      state_certain [$];
      int      state_victim [$];
      longint  state_switch_from [$];
      longint  state_switch_to [$];
      longint  allowed_from;
      longint  allowed_to;
      longint  range_from;
      longint  range_to;
      int      choices;
      int      hit_idle;
      int      state_total;
      int      slot;
      int      forward_from [4];
      int      written;
      bit      view_valid [4];
      bit      view_match [4];
      int      view_path [4];
      int      hit_way;
      int      hit_path;
      bit      keep_possible;
      bit      keep_certain;
      bit      ok;
      bit      kept;
      bit      any_ok;
      bit      any_kept;
      bit      untied_ok;
      bit      none_possible;
      bit      widths_judged;
      bit      width_best [9];
      bit      any_width;
      bit      exact;
      bit      nonzero;
      int      victim;
      int      oldest_age;
      int      oldest_forward;
      int      new_min;
      int      new_max;
      int      q;
      string   expected;
      string   ways_seen;
      string   msg;

      it = item_at(t - 7);
      if (it == null || !it.is_desc) begin
        if (beat_valid)
          errors.push_back($sformatf("lane %0d cycle %0d: path beat (id %0d tag 0x%02x none %0d) with no descriptor seven cycles after capture",
                                     index, t, beat_id, beat_tag, beat_none));
        return;
      end
      if (it.is_scrub)
        return;

      if (!beat_valid) begin
        errors.push_back($sformatf("lane %0d cycle %0d: no path beat for descriptor tag 0x%02x hash 0x%08x captured at cycle %0d",
                                   index, t, it.tag, it.hash, it.d));
        return;
      end
      if (beat_tag != it.tag)
        errors.push_back($sformatf("lane %0d cycle %0d: path beat tag 0x%02x, descriptor tag 0x%02x",
                                   index, t, beat_tag, it.tag));
      if (beat_none && beat_id != 0)
        errors.push_back($sformatf("lane %0d cycle %0d: path_none with path_id %0d", index, t, beat_id));

      none_possible = 1;
      for (int p = 0; p < path_count; p++) begin
        if (it.cand[p] && !it.can_dead[p])
          none_possible = 0;
      end
      q = beat_id;
      widths_judged = 0;
      any_width = 0;
      untied_ok = 0;
      slot = int'(it.d & 15);
      state_total = states[it.set].size();

      // judgement in each state
      for (int i = 0; i < state_total; i++) begin
        state = states[it.set][i];
        if (!state.has_read(it.d))
          errors.push_back($sformatf("lane %0d cycle %0d: model holds no read of set 0x%02x for the descriptor captured at %0d",
                                     index, t, it.set, it.d));

        // forwarded view
        for (int w = 0; w < way_count; w++)
          forward_from[w] = 0;
        for (int j = older_count; j >= 1; j--) begin
          written = state.written_way(it.d - j);
          if (written >= 0)
            forward_from[written] = j;
        end
        for (int w = 0; w < way_count; w++) begin
          if (forward_from[w] != 0) begin
            older = item_at(it.d - forward_from[w]);
            view_valid[w] = 1;
            view_match[w] = older.key == it.key;
            view_path[w] = older.path;
          end else begin
            view_valid[w] = state.read_valid[slot][w];
            view_match[w] = state.read_key[slot][w] == it.key;
            view_path[w] = state.read_path[slot][w];
          end
        end
        hit_way = -1;
        for (int w = way_count - 1; w >= 0; w--) begin
          if (view_valid[w] && view_match[w])
            hit_way = w;
        end

        // Judged with the new gap and with the old one while a GAP_TIMEOUT
        // write is open, each only where this state and the other sets allow
        // the switch cycle that it implies.
        ok = 0;
        kept = 0;
        keep_certain = 1;
        allowed_from = open_end;
        allowed_to = -open_end;
        choices = it.gap_a == it.gap_b ? 1 : 2;
        for (int g = 0; g < choices; g++) begin
          bit ok_g;
          bit kept_g;
          bit certain_g;
          keep_possible = 0;
          certain_g = 0;
          if (hit_way >= 0) begin
            hit_path = view_path[hit_way];
            hit_idle = forward_from[hit_way] != 0 ? 2 : idle_judgement(it, state.read_seen[slot][hit_way], g);
            keep_possible = (hit_idle & 2) != 0 && it.cand[hit_path] && it.can_alive[hit_path];
            certain_g = (hit_idle & 1) == 0 && it.cand[hit_path] && !it.can_dead[hit_path];
          end
          if (!certain_g)
            keep_certain = 0;

          ok_g = 0;
          kept_g = 0;
          if (beat_none) begin
            ok_g = none_possible && !certain_g;
          end else if (hit_way >= 0 && q == view_path[hit_way] && keep_possible) begin
            ok_g = 1;
            kept_g = 1;
          end else if (!certain_g) begin
            if (!widths_judged) begin
              for (int r = 0; r < width_count; r++) begin
                width_best[r] = 0;
                if (!width_alive[r] || (r > 0 && !diverged))
                  continue;
                width_best[r] = best_is(it, r, q);
                if (width_best[r])
                  any_width = 1;
              end
              widths_judged = 1;
            end
            ok_g = any_width;
          end

          switch_range(it, g, range_from, range_to);
          if (ok_g)
            untied_ok = 1;
          if (ok_g && switch_allowed(state, range_from, range_to)) begin
            ok = 1;
            if (kept_g)
              kept = 1;
            if (range_from < allowed_from)
              allowed_from = range_from;
            if (range_to > allowed_to)
              allowed_to = range_to;
          end
        end

        // victim of a write in this state
        if (hit_way >= 0) begin
          victim = hit_way;
        end else begin
          victim = -1;
          for (int w = way_count - 1; w >= 0; w--) begin
            if (!view_valid[w])
              victim = w;
          end
          if (victim < 0) begin
            oldest_age = -1;
            for (int w = 0; w < way_count; w++) begin
              if (forward_from[w] == 0 && age_of(it.tick3, state.read_seen[slot][w]) > oldest_age) begin
                oldest_age = age_of(it.tick3, state.read_seen[slot][w]);
                victim = w;
              end
            end
          end
          if (victim < 0) begin
            oldest_forward = 0;
            for (int w = 0; w < way_count; w++) begin
              if (forward_from[w] > oldest_forward) begin
                oldest_forward = forward_from[w];
                victim = w;
              end
            end
          end
        end

        state_ok.push_back(ok);
        state_kept.push_back(kept);
        state_certain.push_back(keep_certain);
        state_victim.push_back(victim);
        state_switch_from.push_back(allowed_from);
        state_switch_to.push_back(allowed_to);

        // the first state words the message
        if (i == 0) begin
          if (keep_certain)
            expected = $sformatf("kept path %0d (hit way %0d)", view_path[hit_way], hit_way);
          else if (nominal_best(it) < 0)
            expected = "none";
          else
            expected = $sformatf("path %0d", nominal_best(it));
          ways_seen = $sformatf("hit way %0d, ways valid %0d%0d%0d%0d", hit_way,
                                view_valid[0], view_valid[1], view_valid[2], view_valid[3]);
        end
      end

      any_ok = 0;
      any_kept = 0;
      for (int i = 0; i < state_total; i++) begin
        if (state_ok[i])
          any_ok = 1;
        if (state_ok[i] && state_kept[i])
          any_kept = 1;
      end

      // Widths are narrowed only when no state explains the beat as a kept
      // path, because a kept path says nothing about the rate codes.
      if (widths_judged && diverged && !any_kept) begin
        for (int r = 0; r < width_count; r++) begin
          if (!any_width)
            width_alive[r] = 1;
          else if (!width_best[r])
            width_alive[r] = 0;
        end
      end

      if (!any_ok) begin
        msg = $sformatf("lane %0d cycle %0d: descriptor tag 0x%02x hash 0x%08x dest %0d cand 0x%08x captured at %0d: seen %s%0d, expected %s [%s",
                        index, t, it.tag, it.hash, it.dest, it.cand, it.d, beat_none ? "none " : "path ", beat_id,
                        expected, ways_seen);
        if (state_total > 1)
          msg = {msg, $sformatf(" in the first of %0d set states", state_total)};
        msg = {msg, "; path:rate code/metric"};
        for (int p = 0; p < path_count; p++) begin
          if (it.cand[p])
            msg = {msg, $sformatf(" %0d:%02x/%02x%s", p, it.rate_code[0][p], it.newest[p],
                                  (it.can_alive[p] && it.can_dead[p]) || it.alive_min[p] != it.alive_max[p] ? "?" : "")};
        end
        msg = {msg, "]"};
        if (untied_ok) begin
          msg = {msg, $sformatf(" only with a GAP_TIMEOUT switch at L3 outside cycles %0d to %0d, which the other sets of the write need",
                                tie.from, tie.to)};
          release_switch();
        end
        errors.push_back(msg);
      end

      // exactness of this check
      exact = phase_known && it.gap_a == it.gap_b && state_total == 1;
      nonzero = 0;
      for (int p = 0; p < path_count; p++) begin
        if (it.cand[p]) begin
          if (it.can_alive[p] && it.can_dead[p])
            exact = 0;
          if (it.can_alive[p] && it.alive_min[p] != it.alive_max[p])
            exact = 0;
          if (it.newest[p] != 0)
            nonzero = 1;
        end
      end
      if (exact)
        exact_checks++;
      else
        loose_checks++;
      if (exact && nonzero)
        exact_nonzero++;

      // adopt the outcome seen
      new_min = 1;
      new_max = 0;
      for (int i = 0; i < state_total; i++) begin
        if (any_ok && !state_ok[i]) begin
          count_dropped++;
          continue;
        end
        if (any_ok)
          narrow_switch(states[it.set][i], state_switch_from[i], state_switch_to[i]);
        surviving_states.push_back(states[it.set][i]);
        surviving_victims.push_back(state_victim[i]);
        if (state_kept[i])
          new_min = 0;
        if (!state_kept[i] || !state_certain[i])
          new_max = 1;
      end
      states[it.set] = surviving_states;
      count_decisions++;
      if (beat_none) begin
        count_none++;
      end else begin
        count_new_min += new_min;
        count_new_max += new_max;
        for (int i = 0; i < surviving_states.size(); i++)
          surviving_states[i].write(it.d, surviving_victims[i], beat_id, it.key, it.tick6);
        it.path = beat_id;
      end
      if (states[it.set].size() > 1)
        merge_states(it.set, t);
      tie_set(it.set, t);
    endfunction

    // L6 scrub in every state of its two sets. Where the gap in force at L3 or
    // the tick phase is open, every distinct set of invalidated ways becomes a
    // state of its own, tied to the switch cycles of the gaps that give it.
    function void scrub(longint t);
      LaneItem it;
      SetState state;
      SetState outcome;
      SetState next_states [$];
      SetState open_states [$];
      int      set;
      int      slot;
      int      spread;
      int      gaps [2];
      int      masks [$];
      longint  mask_from [$];
      longint  mask_to [$];
      longint  range_from;
      longint  range_to;
      int      mask;
      int      age;
      int      invalidated;
      int      fewest;
      int      most;
      bit      known;
      bit      eligible [4];
      bit      ranged;
      ScrubCount counted;
      it = item_at(t - 7);
      if (it == null || !it.is_scrub)
        return;
      slot = int'(it.d & 15);
      spread = phase_known ? 0 : 1;
      gaps[0] = it.gap_a;
      gaps[1] = it.gap_b;
      for (int s = 0; s < way_count / 2; s++) begin
        set = it.scrub_row * 2 + s;
        next_states.delete();
        open_states.delete();
        counted = new();
        fewest = way_count;
        most = 0;
        for (int i = 0; i < states[set].size(); i++) begin
          state = states[set][i];
          if (!state.has_read(it.d))
            errors.push_back($sformatf("lane %0d cycle %0d: model holds no read of set 0x%02x for the scrub at L0 in %0d",
                                       index, t, set, it.d));
          for (int w = 0; w < way_count; w++)
            eligible[w] = state.read_valid[slot][w] && !written_by_older(it, state, w);

          // An age one tick below zero is not possible, so the phase spread
          // stops at zero instead of wrapping.
          masks.delete();
          mask_from.delete();
          mask_to.delete();
          for (int g = 0; g < 2; g++) begin
            switch_range(it, g, range_from, range_to);
            for (int delta = -spread; delta <= spread; delta++) begin
              mask = 0;
              for (int w = 0; w < way_count; w++) begin
                age = age_of(it.tick3, state.read_seen[slot][w]) + delta;
                if (age < 0)
                  age = 0;
                age = age & 16383;
                if (eligible[w] && age > gaps[g])
                  mask |= 1 << w;
              end
              known = 0;
              for (int k = 0; k < masks.size(); k++) begin
                if (masks[k] == mask) begin
                  known = 1;
                  if (range_from < mask_from[k])
                    mask_from[k] = range_from;
                  if (range_to > mask_to[k])
                    mask_to[k] = range_to;
                end
              end
              if (!known) begin
                masks.push_back(mask);
                mask_from.push_back(range_from);
                mask_to.push_back(range_to);
              end
            end
          end
          if (masks.size() > 1)
            count_splits++;

          for (int k = 0; k < masks.size(); k++) begin
            outcome = state.copy();
            invalidated = 0;
            for (int w = 0; w < way_count; w++) begin
              if (((masks[k] >> w) & 1) != 0) begin
                outcome.valid[w] = 0;
                invalidated++;
              end
            end
            if (invalidated < fewest)
              fewest = invalidated;
            if (invalidated > most)
              most = invalidated;
            if (!switch_allowed(state, mask_from[k], mask_to[k])) begin
              open_states.push_back(outcome);
              count_untimed++;
              continue;
            end
            narrow_switch(outcome, mask_from[k], mask_to[k]);
            next_states.push_back(outcome);
            counted.from.push_back(outcome.switch_from);
            counted.to.push_back(outcome.switch_to);
            counted.invalidated.push_back(invalidated);
          end
        end

        // No outcome fits a switch cycle that the other sets allow: the
        // check fails and every outcome is kept, untied.
        if (next_states.size() == 0) begin
          errors.push_back($sformatf("lane %0d cycle %0d: scrub of set 0x%02x needs a GAP_TIMEOUT switch at L3 outside cycles %0d to %0d that the other sets of the write allow",
                                     index, t, set, tie.from, tie.to));
          release_switch();
          next_states = open_states;
          counted.from.delete();
        end
        states[set] = next_states;
        if (states[set].size() > 1)
          merge_states(set, t);
        tie_set(set, t);
        scrubbed_fewest += fewest;
        scrubbed_most += most;

        // kept for COUNT_SCRUBBED where the count follows the switch cycle
        ranged = 0;
        for (int k = 0; k < counted.from.size(); k++) begin
          if (counted.from[k] != -open_end || counted.to[k] != open_end)
            ranged = 1;
        end
        if (ranged && fewest != most) begin
          counted.fewest = fewest;
          counted.most = most;
          scrub_counts.push_back(counted);
          tied_stale = 1;
        end
      end
    endfunction

    // end of cycle t: estimators and lane time
    function void end_cycle(longint t, bit beat_valid, bit beat_none, int beat_id);
      LaneItem it;
      longint  add;
      bit      decay;
      longint  limit;
      update_scrubbed();
      // the code register takes the code of this cycle's value
      for (int p = 0; p < path_count; p++) begin
        if (code_stale[p]) begin
          for (int r = 0; r < width_count; r++) begin
            if (r == 0 || diverged)
              code_register[r][p] = metric_code(rate[r][p]);
          end
          code_stale[p] = 0;
        end
      end

      add = 0;
      it = item_at(t - 7);
      if (beat_valid && !beat_none && it != null && it.is_desc)
        add = longint'(it.len) >> len_shift;
      decay = decay_count == (1 << decay_period) - 1;
      if (add != 0 || decay) begin
        for (int r = 0; r < width_count; r++) begin
          if (r > 0 && !diverged)
            continue;
          limit = diverged ? (longint'(1) << (12 + r)) - 1 : (longint'(1) << 20) - 1;
          for (int p = 0; p < path_count; p++) begin
            longint next;
            if (!decay && p != beat_id)
              continue;
            next = rate[r][p];
            if (decay)
              next = next - (next >> decay_shift);
            if (p == beat_id)
              next = next + add;
            if (next > limit)
              next = limit;
            if (next != rate[r][p])
              code_stale[p] = 1;
            rate[r][p] = next;
          end
        end

        // past 4095 the unknown width matters, so every width is kept from here
        if (!diverged) begin
          bit over;
          over = 0;
          for (int p = 0; p < path_count; p++) begin
            if (rate[0][p] > 4095)
              over = 1;
          end
          if (over) begin
            diverged = 1;
            for (int r = width_count - 1; r >= 0; r--) begin
              limit = (longint'(1) << (12 + r)) - 1;
              for (int p = 0; p < path_count; p++) begin
                rate[r][p] = rate[0][p] > limit ? limit : rate[0][p];
                code_register[r][p] = code_register[0][p];
                code_stale[p] = 1;
              end
            end
          end
        end
      end
      if (decay_count == (1 << decay_period) - 1)
        decay_count = 0;
      else
        decay_count++;
      if (prescaler == (1 << tick_shift) - 1) begin
        prescaler = 0;
        tick = (tick + 1) & 16383;
      end else begin
        prescaler++;
      end
    endfunction

    // LANE_CTRL committed somewhere in a window that ends now
    function void write_control(int value);
      tick_shift = value & 15;
      len_shift = (value >> 4) & 15;
      decay_shift = (value >> 8) & 15;
      decay_period = (value >> 12) & 15;
      prescaler = 0;
      decay_count = 0;
      phase_known = 0;
    endfunction

    // The switch of the previous write is settled on every set before the
    // new write opens its own.
    function void open_gap_window(longint t, int new_gap);
      for (int s = 0; s < 256; s++)
        tie_set(s, t);

      // the last write's counts keep the range that its sets settled on
      tie_counts();
      scrubbed_fewest += tied_lo;
      scrubbed_most += tied_hi;
      scrub_counts.delete();
      tie_counts();

      release_states();
      if (opened_cycle != t) begin
        opened_tie = new(t);
        opened_cycle = t;
      end
      tie = opened_tie;
      gap_old = gap;
      gap = new_gap;
      gap_window_from = t;
      gap_window_to = -1;
    endfunction

    function void close_gap_window(longint t);
      gap_window_to = t;
      if (t + 1 < tie.to)
        tie.to = t + 1;
    endfunction

    function longint rate_of(int p);
      return rate[0][p];
    endfunction
  endclass

  // MONITOR
  class MonitorModel;
    // settings
    int        interval;
    int        miss_limit;
    int        lat_shift;
    int        timeout;
    int        rtt_bound;
    bit [63:0] enable;
    int        interval_old;
    bit [63:0] enable_old;
    longint    window_from;
    longint    window_to;
    longint    enable_time;
    // time
    longint    reset_end;
    longint    init_end_min;
    longint    init_end_max;
    bit        count_known;
    longint    count_zero;
    // entries
    int        latency [2048];
    int        miss [2048];
    longint    ref_lo [2048];
    longint    ref_hi [2048];
    bit        ref_from_init [2048];
    int        state [2048];      // 0 alive, 1 death pending, 2 dead
    longint    death_min [2048];
    longint    death_max [2048];
    bit        death_counted [2048];
    longint    last_reply [2048];
    longint    last_reply_set [2048];
    int        queue_code [32];
    int        pending [$];
    // stale marking: rounds in force, spans without any handshake, and the
    // time since which each entry has had no probe outstanding
    longint    round_from [$];
    int        round_ticks_value [$];
    longint    quiet_from [$];
    longint    quiet_to [$];
    longint    last_any_handshake;
    longint    zero_since [2048];
    MetricStore metrics;
    // prober
    bit        any_handshake;
    longint    last_handshake;
    int        loaded_min;        // interval loaded into the timer at the last handshake
    int        loaded_max;
    int        last_dest;
    int        last_path;
    bit        request_seen;
    longint    request_first;
    int        request_dest;
    int        request_path;
    int        request_stamp;
    // counters
    longint    count_probes;
    longint    count_replies;
    longint    deaths_min;
    longint    deaths_max;
    // death events for the dead-path figure
    int        death_entry [$];
    longint    death_reference [$];
    string     errors [$];

    function new(MetricStore store);
      metrics = store;
      reset_state(0);
    endfunction

    function void reset_state(longint t);
      interval = 16;
      miss_limit = 4;
      lat_shift = 2;
      timeout = 100000;
      rtt_bound = 2048;
      enable = 0;
      interval_old = 16;
      enable_old = 0;
      window_from = -1;
      window_to = -1;
      enable_time = -1;
      reset_end = t;
      init_end_min = t + 256;
      init_end_max = t + 264;
      count_known = 0;
      count_zero = t;
      for (int k = 0; k < 2048; k++) begin
        latency[k] = 0;
        miss[k] = 0;
        ref_lo[k] = 0;
        ref_hi[k] = 0;
        ref_from_init[k] = 1;
        state[k] = 0;
        death_min[k] = 0;
        death_max[k] = 0;
        death_counted[k] = 0;
        last_reply[k] = -1;
        last_reply_set[k] = 0;
      end
      for (int p = 0; p < path_count; p++)
        queue_code[p] = 0;
      pending.delete();
      round_from.delete();
      round_ticks_value.delete();
      round_from.push_back(t);
      round_ticks_value.push_back(0);
      quiet_from.delete();
      quiet_to.delete();
      last_any_handshake = t;
      for (int k = 0; k < 2048; k++)
        zero_since[k] = t + 256;
      any_handshake = 0;
      last_handshake = 0;
      loaded_min = 0;
      loaded_max = 0;
      last_dest = 63;
      last_path = 31;
      request_seen = 0;
      count_probes = 0;
      count_replies = 0;
      deaths_min = 0;
      deaths_max = 0;
    endfunction

    function int round_cycles(bit [63:0] en, int ivl);
      return popcount64(en) * 32 * ivl;
    endfunction

    // a committed change of the destinations or the interval
    function void note_round(longint t);
      round_from.push_back(t);
      round_ticks_value.push_back(popcount64(enable) * interval / 2);
    endfunction

    function void note_handshake(longint t);
      if (t - last_any_handshake >= 64 + 1600) begin
        quiet_from.push_back(last_any_handshake + 64);
        quiet_to.push_back(t);
      end
      last_any_handshake = t;
    endfunction

    // Whether the sweep can have marked entry k stale, and whether it surely
    // has: an entry past the round in force for three passes (1,536 cycles)
    // without any handshake in between has been judged and its change taken.
    function void stale_bounds(int k, longint t, output bit possible, output bit certain);
      longint segment_from;
      longint segment_to;
      longint surely_from;
      int     quiet_count;
      possible = 0;
      certain = 0;
      quiet_count = quiet_from.size();
      for (int i = 0; i < round_from.size(); i++) begin
        segment_from = round_from[i] > zero_since[k] ? round_from[i] : zero_since[k];
        segment_to = i + 1 < round_from.size() ? round_from[i + 1] : t;
        if (segment_to > t)
          segment_to = t;
        segment_to -= 4;
        if (segment_to <= segment_from)
          continue;
        if (tick_at(segment_to) - ref_lo[k] > round_ticks_value[i])
          possible = 1;
        surely_from = count_zero + 64 * (ref_hi[k] + round_ticks_value[i] + 2) + 128;
        if (surely_from < segment_from + 128)
          surely_from = segment_from + 128;
        for (int q = 0; q <= quiet_count; q++) begin
          longint a;
          longint b;
          a = q < quiet_count ? quiet_from[q] : last_any_handshake + 64;
          b = q < quiet_count ? quiet_to[q] : t;
          if (a < surely_from)
            a = surely_from;
          if (b > segment_to)
            b = segment_to;
          if (b - a >= 1536)
            certain = 1;
        end
      end
    endfunction

    function longint tick_at(longint t);
      return (t - count_zero) >>> 6;
    endfunction

    function int entry_metric(int k);
      int lat_code;
      lat_code = metric_code(latency[k]);
      return lat_code > queue_code[k & 31] ? lat_code : queue_code[k & 31];
    endfunction

    // plausible successors of the last request
    function bit next_allowed(int d, int p, bit [63:0] en);
      int nd;
      if (en == 0)
        return 0;
      if (!any_handshake) begin
        for (int i = 0; i < 64; i++) begin
          if (en[i])
            return d == i && p == 0;
        end
      end
      if (last_path < 31 && en[last_dest])
        return d == last_dest && p == last_path + 1;
      nd = last_dest;
      for (int i = 1; i <= 64; i++) begin
        nd = (last_dest + i) & 63;
        if (en[nd])
          break;
      end
      return d == nd && p == 0;
    endfunction

    function bit in_window(longint t);
      return window_from >= 0 && t >= window_from && (window_to < 0 || t <= window_to + 2);
    endfunction

    // the reference time of init entries needs the count calibration
    function void calibrate(longint t, int stamp);
      longint zero;
      zero = t - stamp;
      while (zero < reset_end - 32768)
        zero += 65536;
      count_known = 1;
      count_zero = zero;
      for (int k = 0; k < 2048; k++) begin
        if (ref_from_init[k]) begin
          ref_lo[k] = tick_at(init_end_min);
          ref_hi[k] = tick_at(init_end_max);
        end
      end
    endfunction

    function void schedule_death(int k, longint t);
      longint dmin;
      longint dmax;
      if (state[k] == 2 || miss[k] == 0)
        return;
      dmin = count_zero + 64 * (ref_lo[k] + timeout / 64 + 1);
      dmax = count_zero + 64 * ref_hi[k] + timeout + 1152 + 64;
      if (miss[k] >= miss_limit) begin
        if (t < dmin)
          dmin = t;
        if (t + 1024 + 128 < dmax)
          dmax = t + 1024 + 128;
      end
      if (state[k] == 1) begin
        if (death_min[k] <= t)
          return;
        metrics.cancel_after(k, 'hFF, t);
      end
      state[k] = 1;
      death_min[k] = dmin;
      death_max[k] = dmax;
      death_counted[k] = 0;
      metrics.push(k, 'hFF, dmin, dmax, 1, 1);
      pending.push_back(k);
    endfunction

    function void issue(int d, int p, longint t);
      int  k;
      int  round;
      longint age_hi;
      longint age_lo;
      longint now_tick;
      k = d * 32 + p;
      round = round_cycles(enable, interval);
      now_tick = tick_at(t);
      if (miss[k] == 0) begin
        bit stale_possible;
        bit stale_certain;
        stale_bounds(k, t, stale_possible, stale_certain);
        age_hi = now_tick - ref_lo[k];
        age_lo = now_tick - ref_hi[k];
        if (age_lo * 64 > round + 64 || stale_certain) begin
          ref_lo[k] = now_tick;
          ref_hi[k] = now_tick;
          ref_from_init[k] = 0;
        end else if (age_hi * 64 >= round - 64 || stale_possible) begin
          ref_hi[k] = now_tick;
          ref_from_init[k] = 0;
        end
      end
      note_handshake(t);
      if (miss[k] < 15)
        miss[k]++;
      count_probes++;
      schedule_death(k, t);
    endfunction

    function void reply(int d, int p, int stamp, longint t);
      int k;
      int sample;
      int diff;
      bit was_dead;
      k = d * 32 + p;
      sample = int'((t - count_zero - stamp) & 65535);
      if (sample > 16383)
        sample = 16383;
      diff = sample - latency[k];
      latency[k] = latency[k] + (diff >>> lat_shift);
      ref_lo[k] = tick_at(t);
      ref_hi[k] = ref_lo[k];
      ref_from_init[k] = 0;
      miss[k] = 0;
      zero_since[k] = t;
      note_handshake(t);
      last_reply[k] = t;
      was_dead = 0;
      if (state[k] == 1) begin
        if (death_min[k] > t) begin
          metrics.cancel_after(k, 'hFF, t);
        end else begin
          was_dead = 1;
        end
        state[k] = 0;
      end else if (state[k] == 2) begin
        was_dead = 1;
        state[k] = 0;
      end
      count_replies++;
      metrics.push(k, entry_metric(k), t, t + 64, was_dead);
    endfunction

    function void queue_depth(int p, int depth, longint t);
      queue_code[p] = metric_code(depth);
      for (int d = 0; d < 64; d++) begin
        int k;
        k = d * 32 + p;
        if (state[k] == 0 || (state[k] == 1 && death_min[k] > t + 2))
          metrics.push(k, entry_metric(k), t + 2, t + 2, 0);
      end
    endfunction

    // pending deaths move on with time
    function void cycle(longint t);
      for (int i = pending.size() - 1; i >= 0; i--) begin
        int k;
        k = pending[i];
        if (state[k] != 1) begin
          pending.delete(i);
          continue;
        end
        if (!death_counted[k] && t >= death_min[k]) begin
          death_counted[k] = 1;
          deaths_max++;
          metrics.insert_urgent_time(death_min[k]);
        end
        if (t > death_max[k]) begin
          state[k] = 2;
          deaths_min++;
          death_entry.push_back(k);
          death_reference.push_back(count_zero + 64 * ref_lo[k] + timeout);
          pending.delete(i);
        end
      end
    endfunction

    // a reply can still revive a pending death; the figure keeps the death
    // only when it was declared
    function longint death_reference_of(int k);
      return count_zero + 64 * ref_lo[k] + timeout;
    endfunction
  endclass

  // CONFIGURATION RULES
  function automatic bit lane_control_ok(int value);
    return (value & 15) != 0 && ((value >> 8) & 15) != 0;
  endfunction

  function automatic bit monitor_rule_ok(int probe_ctrl, int probe_timeout, bit [63:0] enable, int rtt_bound);
    longint round;
    int     interval;
    int     limit;
    if (enable == 0)
      return 1;
    interval = probe_ctrl & 'hFFFF;
    limit = (probe_ctrl >> 16) & 15;
    round = longint'(popcount64(enable)) * 32 * interval;
    if (interval < 4 || limit < 2)
      return 0;
    if (!(longint'(probe_timeout) > round + rtt_bound + 512))
      return 0;
    if (!(longint'(limit - 1) * round > longint'(rtt_bound) + 512))
      return 0;
    return 1;
  endfunction

  // packet checks of the decoder; 0 when well formed
  function automatic bit packet_malformed(bit [63:0] header, int data_beats);
    int opcode;
    int target;
    int count;
    opcode = int'(header[63:56]);
    target = int'(header[55:52]);
    count = int'(header[27:24]);
    if (opcode != 1 && opcode != 2)
      return 1;
    if (!(target <= 4 || target == 8 || target == 12))
      return 1;
    if (count == 0 || count > 8)
      return 1;
    if (opcode == 2 && target == 4)
      return 1;
    if (opcode == 2 && data_beats != 0)
      return 1;
    if (opcode == 1 && data_beats != count)
      return 1;
    return 0;
  endfunction

endpackage
