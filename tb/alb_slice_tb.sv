module alb_slice_tb;
  import alb_model_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK
  real  period_ns;
  real  high_ns;
  logic clk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // DUT PORTS
  logic        rst_n;
  logic        scan_en;
  logic [33:0] scan_in;
  wire  [33:0] scan_out;
  logic        dsc_valid [4];
  logic [31:0] dsc_hash [4];
  logic [5:0]  dsc_dest [4];
  logic [31:0] dsc_cand [4];
  logic [13:0] dsc_len [4];
  logic [7:0]  dsc_tag [4];
  wire         path_valid [4];
  wire  [4:0]  path_id [4];
  wire  [7:0]  path_tag [4];
  wire         path_none [4];
  wire         prb_req_valid;
  logic        prb_req_ready;
  wire  [5:0]  prb_req_dest;
  wire  [4:0]  prb_req_path;
  wire  [15:0] prb_req_stamp;
  logic        prb_rsp_valid;
  wire         prb_rsp_ready;
  logic [5:0]  prb_rsp_dest;
  logic [4:0]  prb_rsp_path;
  logic [15:0] prb_rsp_stamp;
  logic        qd_valid;
  logic [4:0]  qd_path;
  logic [15:0] qd_depth;
  logic        cfg_in_valid;
  wire         cfg_in_ready;
  logic [63:0] cfg_in_data;
  logic        cfg_in_last;
  wire         cfg_out_valid;
  logic        cfg_out_ready;
  wire  [63:0] cfg_out_data;
  wire         cfg_out_last;

  alb_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .dsc0_valid    (dsc_valid[0]),
    .dsc0_hash     (dsc_hash[0]),
    .dsc0_dest     (dsc_dest[0]),
    .dsc0_cand     (dsc_cand[0]),
    .dsc0_len      (dsc_len[0]),
    .dsc0_tag      (dsc_tag[0]),
    .dsc1_valid    (dsc_valid[1]),
    .dsc1_hash     (dsc_hash[1]),
    .dsc1_dest     (dsc_dest[1]),
    .dsc1_cand     (dsc_cand[1]),
    .dsc1_len      (dsc_len[1]),
    .dsc1_tag      (dsc_tag[1]),
    .dsc2_valid    (dsc_valid[2]),
    .dsc2_hash     (dsc_hash[2]),
    .dsc2_dest     (dsc_dest[2]),
    .dsc2_cand     (dsc_cand[2]),
    .dsc2_len      (dsc_len[2]),
    .dsc2_tag      (dsc_tag[2]),
    .dsc3_valid    (dsc_valid[3]),
    .dsc3_hash     (dsc_hash[3]),
    .dsc3_dest     (dsc_dest[3]),
    .dsc3_cand     (dsc_cand[3]),
    .dsc3_len      (dsc_len[3]),
    .dsc3_tag      (dsc_tag[3]),
    .path0_valid   (path_valid[0]),
    .path0_id      (path_id[0]),
    .path0_tag     (path_tag[0]),
    .path0_none    (path_none[0]),
    .path1_valid   (path_valid[1]),
    .path1_id      (path_id[1]),
    .path1_tag     (path_tag[1]),
    .path1_none    (path_none[1]),
    .path2_valid   (path_valid[2]),
    .path2_id      (path_id[2]),
    .path2_tag     (path_tag[2]),
    .path2_none    (path_none[2]),
    .path3_valid   (path_valid[3]),
    .path3_id      (path_id[3]),
    .path3_tag     (path_tag[3]),
    .path3_none    (path_none[3]),
    .prb_req_valid (prb_req_valid),
    .prb_req_ready (prb_req_ready),
    .prb_req_dest  (prb_req_dest),
    .prb_req_path  (prb_req_path),
    .prb_req_stamp (prb_req_stamp),
    .prb_rsp_valid (prb_rsp_valid),
    .prb_rsp_ready (prb_rsp_ready),
    .prb_rsp_dest  (prb_rsp_dest),
    .prb_rsp_path  (prb_rsp_path),
    .prb_rsp_stamp (prb_rsp_stamp),
    .qd_valid      (qd_valid),
    .qd_path       (qd_path),
    .qd_depth      (qd_depth),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_last  (cfg_out_last)
  );

  // MODELS
  MetricStore  metrics;
  LaneModel    lanes [4];
  MonitorModel monitor;

  // RUN STATE
  string  test_name;
  longint now;
  longint max_cycles;
  int     error_count;
  int     error_print_limit;
  longint reset_low_from;      // first cycle with rst_n low at the pin
  longint reset_high_from;     // first cycle with rst_n high after it
  longint reset_end;           // first cycle with the internal reset released
  bit     pin_reset;
  bit     models_running;
  int     max_latency;
  string  phase_name;          // test run after the host test, or empty
  int     phase_errors_from;   // error count when the phase began
  longint host_splits;         // flowlet set states of the host test, which the reset clears
  longint host_dropped;

  // latency is counted from the capturing edge (end of the presenting cycle)
  // to the edge that puts the path beat on the pins
  longint presented_cycle [4][$];

  // inputs of the previous cycle, as the model reads them
  bit          last_valid [4];
  bit [31:0]   last_hash [4];
  int          last_dest [4];
  bit [31:0]   last_cand [4];
  int          last_len [4];
  int          last_tag [4];

  // explicit expectations by lane and tag: -2 none expected, -1 no check
  int          expect_path [4][256];
  int          explicit_checks;

  // dead-path figure: last beat that selected each destination and path
  longint      last_select [2048];

  // counters the bench sees at the pins
  longint      seen_beats [4];
  longint      count_packets;
  longint      count_malformed;

  // history of counters for register reads (lower and upper bounds)
  localparam int HISTORY = 8192;
  localparam int COUNTERS = 21;
  longint      history_lo [COUNTERS][HISTORY];
  longint      history_hi [COUNTERS][HISTORY];
  longint      last_read_rows [9];    // rows of lanes and monitor, then scrubbed entries of lanes

  // MESSAGES
  function void fail(string text);
    error_count++;
    if (phase_name != "")
      text = {phase_name, ": ", text};
    if (error_count <= error_print_limit)
      $display("ERROR %0d: %s", now, text);
  endfunction

  function void flush_model_errors();
    for (int l = 0; l < 4; l++) begin
      while (lanes[l].errors.size() > 0)
        fail(lanes[l].errors.pop_front());
    end
    while (monitor.errors.size() > 0)
      fail(monitor.errors.pop_front());
  endfunction

  // TRAFFIC GENERATOR
  int        gen_mode [4];            // 0 off, 1 line rate, 2 load per 1024
  int        gen_load [4];
  longint    gen_phase;
  int        gen_shift [4];           // lane's own phase of its idle cycle, 0 to 125
  int        gen_period [4];          // cycles per idle cycle at line rate, 126 unless a test sets it
  bit [31:0] flow_hash [4][$];
  int        flow_dest [4][$];
  bit [31:0] flow_cand [4][$];
  int        len_mix;                 // 0 small frames, 1 mixed
  bit        fresh_flows;             // a new hash for every descriptor
  int        fixed_length;            // -1 for the frame mix
  int        next_tag [4];
  bit        manual_valid [4];
  bit [31:0] manual_hash [4];
  int        manual_dest [4];
  bit [31:0] manual_cand [4];
  int        manual_len [4];
  int        manual_expect [4];
  bit        random_inputs;

  // TRAFFIC MANAGER
  int        tm_ready_mode;           // 0 always, 1 random, 2 held low in a window
  int        tm_ready_percent;
  longint    tm_stall_from;
  longint    tm_stall_to;
  int        tm_rtt [32];
  int        tm_jitter;
  longint    tm_silent_from [2048];   // requests handshaken from then on get no reply
  longint    tm_silent_to [2048];
  int        tm_word_mode;
  longint    reply_time [$];
  int        reply_dest [$];
  int        reply_path [$];
  int        reply_stamp [$];
  bit        reply_busy;
  int        probe_rounds [2048];
  longint    same_entry_meetings;     // a reply and an issue of one entry in one cycle
  longint    word_meetings;           // a reply within two cycles of an issue of the other entry of its word
  longint    last_issue_time [2048];
  longint    last_reply_time [2048];

  // QUEUE DEPTHS
  bit        qd_next;
  int        qd_next_path;
  int        qd_next_depth;
  int        qd_random_period;

  // CONFIGURATION DRIVER
  bit [63:0] cfg_beats [$];
  bit        cfg_lasts [$];
  int        cfg_sent;
  bit        cfg_busy;
  int        cfg_out_ready_percent;
  bit [63:0] rsp_beats [$];
  bit        rsp_lasts [$];
  bit        rsp_done;
  longint    packet_accept_time;      // last request beat taken
  longint    packet_response_time;    // response header taken
  bit        packet_answered;
  // register mirror
  int        reg_lane_control [4];
  int        reg_lane_gap [4];
  int        reg_probe_control;
  int        reg_probe_timeout;
  bit [63:0] reg_dest_enable;
  int        reg_rtt_bound;
  int        reg_scratch;
  // commits waiting for the response
  int        commit_kind [$];         // 0 lane control, 1 gap, 2 monitor settings
  int        commit_lane [$];
  int        commit_value [$];
  int        refused_monitor_words;
  bit        packet_checked;
  int        packet_status;
  longint    packet_words [$];
  longint    packet_start;
  longint    value_words [$];
  longint    rise_from;               // destinations enabled from none
  longint    rise_to;
  longint    hold_from;               // requests may wait behind a full bank queue
  longint    hold_to;
  bit        judge;

  // PROBER RULE CHECKER
  bit        rule_on;
  bit [63:0] rule_old;
  bit [63:0] rule_new;
  longint    rule_switch_lo;          // first request cycle that may follow the new set
  longint    rule_switch_hi;          // first request cycle that must follow it
  longint    rule_accept;
  bit        rule_any;
  longint    rule_handshake;
  int        rule_interval;
  int        rule_dest;
  int        rule_path;
  longint    rule_requests;
  longint    rule_writes;

  // HELPERS
  function int rand_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function bit [31:0] random_mask(int low_path, int high_path, int bits);
    bit [31:0] mask;
    mask = 0;
    for (int i = 0; i < bits; i++)
      mask[rand_range(low_path, high_path)] = 1;
    return mask;
  endfunction

  function int frame_length();
    int pick;
    if (fixed_length >= 0)
      return fixed_length;
    if (len_mix == 0)
      return 64;
    pick = rand_range(0, 99);
    if (pick < 60)
      return 64;
    if (pick < 80)
      return rand_range(65, 576);
    if (pick < 95)
      return 1500;
    return rand_range(1501, 9000);
  endfunction

  function longint history_at(int counter, longint t, bit upper);
    if (t < 0)
      t = 0;
    if (t > now)
      t = now;
    if (now - t >= HISTORY)
      t = now - HISTORY + 1;
    return upper ? history_hi[counter][int'(t % HISTORY)] : history_lo[counter][int'(t % HISTORY)];
  endfunction

  // RESET OF THE MODELS AND AGENTS
  function void clear_agents();
    reply_time.delete();
    reply_dest.delete();
    reply_path.delete();
    reply_stamp.delete();
    reply_busy = 0;
    if (cfg_busy) begin
      packet_status = -1;
      packet_words.delete();
      packet_checked = 1;
    end
    cfg_busy = 0;
    cfg_beats.delete();
    cfg_lasts.delete();
    rsp_beats.delete();
    rsp_lasts.delete();
    commit_kind.delete();
    commit_lane.delete();
    commit_value.delete();
    for (int l = 0; l < 4; l++)
      presented_cycle[l].delete();
    rule_on = 0;
  endfunction

  function void restart_models(longint t);
    metrics.reset(t);
    for (int l = 0; l < 4; l++) begin
      lanes[l].reset_state(t);
      lanes[l].active = 1;
      reg_lane_control[l] = 'h8344;
      reg_lane_gap[l] = 512;
      seen_beats[l] = 0;
    end
    monitor.reset_state(t);
    reg_probe_control = (2 << 20) | (4 << 16) | 16;
    reg_probe_timeout = 100000;
    reg_dest_enable = 0;
    reg_rtt_bound = 2048;
    reg_scratch = 0;
    rise_from = -1;
    rise_to = -1;
    count_packets = 0;
    count_malformed = 0;
    for (int k = 0; k < 2048; k++) begin
      last_select[k] = -1;
      probe_rounds[k] = 0;
    end
    for (int i = 0; i < 9; i++)
      last_read_rows[i] = 0;
    for (int c = 0; c < COUNTERS; c++) begin
      for (int i = 0; i < HISTORY; i++) begin
        history_lo[c][i] = 0;
        history_hi[c][i] = 0;
      end
    end
    models_running = 1;
  endfunction

  // agents as a run starts them
  function void default_agents();
    random_inputs = 0;
    len_mix = 0;
    fresh_flows = 0;
    fixed_length = -1;
    gen_phase = 0;
    tm_ready_mode = 0;
    tm_ready_percent = 100;
    tm_jitter = 0;
    tm_word_mode = 0;
    qd_next = 0;
    qd_random_period = 0;
    cfg_out_ready_percent = 100;
    hold_from = -1;
    hold_to = -1;
    clear_flows();
    for (int l = 0; l < 4; l++) begin
      gen_mode[l] = 0;
      gen_load[l] = 0;
      gen_shift[l] = 0;
      gen_period[l] = 126;
      manual_valid[l] = 0;
      for (int t = 0; t < 256; t++)
        expect_path[l][t] = -1;
    end
    for (int k = 0; k < 2048; k++) begin
      tm_silent_from[k] = -1;
      tm_silent_to[k] = -1;
      last_issue_time[k] = -100;
      last_reply_time[k] = -100;
    end
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 200;
  endfunction

  function void record_history();
    int slot;
    slot = int'(now % HISTORY);
    for (int l = 0; l < 4; l++) begin
      history_lo[l][slot] = lanes[l].count_decisions;
      history_hi[l][slot] = lanes[l].count_decisions;
      history_lo[4+l][slot] = lanes[l].count_new_min;
      history_hi[4+l][slot] = lanes[l].count_new_max;
      history_lo[8+l][slot] = lanes[l].count_none;
      history_hi[8+l][slot] = lanes[l].count_none;
      history_lo[12+l][slot] = lanes[l].count_scrubbed;
      history_hi[12+l][slot] = lanes[l].count_scrubbed_max;
    end
    history_lo[16][slot] = monitor.count_probes;
    history_hi[16][slot] = monitor.count_probes;
    history_lo[17][slot] = monitor.count_replies;
    history_hi[17][slot] = monitor.count_replies;
    history_lo[18][slot] = monitor.deaths_min;
    history_hi[18][slot] = monitor.deaths_max;
    history_lo[19][slot] = count_packets;
    history_hi[19][slot] = count_packets;
    history_lo[20][slot] = count_malformed;
    history_hi[20][slot] = count_malformed;
  endfunction

  // OBSERVATION AND CHECKS OF ONE CYCLE
  function void check_reset_outputs();
    for (int l = 0; l < 4; l++) begin
      if (path_valid[l] !== 1'b0)
        fail($sformatf("path%0d_valid high while the lane is in reset", l));
    end
    if (prb_req_valid !== 1'b0)
      fail("prb_req_valid high while the monitor is in reset");
    if (prb_rsp_ready !== 1'b0)
      fail("prb_rsp_ready high while the monitor is in reset");
    if (cfg_in_ready !== 1'b0)
      fail("cfg_in_ready high while the top is in reset");
    if (cfg_out_valid !== 1'b0)
      fail("cfg_out_valid high while the top is in reset");
  endfunction

  function void check_lanes();
    bit [3:0] idle;
    LaneItem  item;
    for (int l = 0; l < 4; l++) begin
      // beat of the item leaving L7 now
      item = lanes[l].item_at(now - 7);
      if (path_valid[l]) begin
        seen_beats[l]++;
        if (presented_cycle[l].size() > 0) begin
          longint presented;
          presented = presented_cycle[l].pop_front();
          if (now - presented - 1 > max_latency)
            max_latency = int'(now - presented - 1);
        end
        if (item != null && item.is_desc) begin
          if (!path_none[l])
            last_select[item.dest * 32 + int'(path_id[l])] = now;
          if (expect_path[l][item.tag] != -1) begin
            explicit_checks++;
            if (expect_path[l][item.tag] == -2 && !path_none[l])
              fail($sformatf("lane %0d tag 0x%02x: expected path_none, seen path %0d", l, item.tag, path_id[l]));
            if (expect_path[l][item.tag] >= 0 && (path_none[l] || path_id[l] != expect_path[l][item.tag]))
              fail($sformatf("lane %0d tag 0x%02x: expected path %0d, seen %s%0d", l, item.tag,
                             expect_path[l][item.tag], path_none[l] ? "none " : "", path_id[l]));
            if (expect_path[l][item.tag] <= -3 && !path_none[l] && path_id[l] == -3 - expect_path[l][item.tag])
              fail($sformatf("lane %0d tag 0x%02x: path %0d kept, expected a new decision", l, item.tag, path_id[l]));
            expect_path[l][item.tag] = -1;
          end
        end
      end
      if (item != null && item.is_scrub)
        lanes[l].scrub(now);
      lanes[l].decide(now, path_valid[l], int'(path_id[l]), int'(path_tag[l]), path_none[l]);

      // stages of younger items
      if (now >= reset_end + 1)
        lanes[l].enter_l0(now, last_valid[l], last_hash[l], last_dest[l], last_cand[l], last_len[l], last_tag[l], metrics);
      lanes[l].at_l1(now, metrics);
      lanes[l].at_l2(now);
      lanes[l].at_l3(now);
      lanes[l].at_l6(now);
      lanes[l].end_cycle(now, path_valid[l], path_none[l], int'(path_id[l]));
      idle[l] = now >= reset_end + 1 && !last_valid[l];
    end
    metrics.cycle(now, idle);
  endfunction

  function bit request_time_allowed(longint t, output bit late);
    longint lo;
    longint hi;
    if (!monitor.any_handshake || (rise_from >= 0 && rise_from > monitor.last_handshake)) begin
      // first request since the prober had no destination
      lo = monitor.init_end_min;
      if (rise_from > lo)
        lo = rise_from;
      hi = monitor.init_end_max + 4;
      if (rise_to < 0)
        hi = t;
      else if (rise_to + 8 > hi)
        hi = rise_to + 8;
      // the interval loaded at the last handshake still runs
      if (monitor.any_handshake) begin
        if (monitor.last_handshake + monitor.loaded_min > lo)
          lo = monitor.last_handshake + monitor.loaded_min;
        if (monitor.last_handshake + monitor.loaded_max > hi)
          hi = monitor.last_handshake + monitor.loaded_max;
      end
    end else begin
      lo = monitor.last_handshake + monitor.interval;
      hi = lo;
      // the request counted down before an interval change may keep the old interval
      if (monitor.window_from >= 0 && (monitor.window_to < 0 || monitor.last_handshake <= monitor.window_to + 2)) begin
        longint other;
        other = monitor.last_handshake + monitor.interval_old;
        if (t == other)
          lo = other;
        if (t >= monitor.window_from && t >= lo && (monitor.window_to < 0 || t <= monitor.window_to + 2))
          hi = t;
        if (other > hi)
          hi = other;
        if (t == other)
          hi = t;
      end

      // the prober holds a request while four issues wait in its bank
      if (t >= lo && t >= hold_from && t <= hold_to)
        hi = t;
    end
    late = t > hi;
    return t >= lo && t <= hi;
  endfunction

  function void check_prober();
    bit late;
    bit allowed_now;
    bit en_any;
    if (now < monitor.init_end_min) begin
      if (prb_req_valid)
        fail("prb_req_valid high during initialization");
      if (prb_rsp_ready)
        fail("prb_rsp_ready high during initialization");
      return;
    end
    en_any = monitor.enable != 0 || (monitor.in_window(now) && monitor.enable_old != 0);
    if (prb_req_valid) begin
      if (!monitor.request_seen) begin
        int d;
        int p;
        int stamp;
        d = int'(prb_req_dest);
        p = int'(prb_req_path);
        stamp = int'(prb_req_stamp);
        if (!monitor.count_known)
          monitor.calibrate(now, stamp);
        if (stamp != int'((now - monitor.count_zero) & 65535))
          fail($sformatf("probe request stamp 0x%04x, expected 0x%04x (count of the cycle it is presented)",
                         stamp, int'((now - monitor.count_zero) & 65535)));
        if (!en_any)
          fail($sformatf("probe request dest %0d path %0d with no destination enabled", d, p));
        else if (!monitor.next_allowed(d, p, monitor.enable)
                 && !(monitor.in_window(now) && monitor.next_allowed(d, p, monitor.enable_old)))
          fail($sformatf("probe request dest %0d path %0d out of order after dest %0d path %0d",
                         d, p, monitor.last_dest, monitor.last_path));
        allowed_now = request_time_allowed(now, late);
        if (!allowed_now)
          fail($sformatf("probe request dest %0d path %0d presented at cycle %0d, %0d cycles after the last handshake (interval %0d)",
                         d, p, now, now - monitor.last_handshake, monitor.interval));
        monitor.request_seen = 1;
        monitor.request_first = now;
        monitor.request_dest = d;
        monitor.request_path = p;
        monitor.request_stamp = stamp;
      end else if (int'(prb_req_dest) != monitor.request_dest || int'(prb_req_path) != monitor.request_path
                   || int'(prb_req_stamp) != monitor.request_stamp) begin
        fail("probe request changed before its handshake");
      end
    end else begin
      if (monitor.request_seen)
        fail("probe request withdrawn before its handshake");
      if (en_any && monitor.enable != 0) begin
        allowed_now = request_time_allowed(now, late);
        if (late)
          fail($sformatf("probe request late: %0d cycles after the last handshake, interval %0d",
                         now - monitor.last_handshake, monitor.interval));
      end
    end
  endfunction

  // PROBER RULES AROUND ENABLE WRITES
  // A request presented in cycle x is formed from the enable set in force in
  // cycle x - 1. The bench knows a write's switch only to lie between the
  // packet and its response, so each cycle narrows it: a cycle that only the
  // old set explains puts the switch later, one that only the new set
  // explains puts it earlier, and a cycle that neither explains fails.
  function void start_prober_rules();
    rule_on = 1;
    rule_old = reg_dest_enable;
    rule_new = reg_dest_enable;
    rule_switch_lo = now;
    rule_switch_hi = now;
    rule_accept = now;
    rule_any = monitor.any_handshake;
    rule_handshake = monitor.last_handshake;
    rule_interval = reg_probe_control & 'hFFFF;
    rule_dest = monitor.last_dest;
    rule_path = monitor.last_path;
    rule_requests = 0;
    rule_writes = 0;
  endfunction

  // next request under an enable set, or -1
  function void rule_next(bit [63:0] set, output int d, output int p);
    d = -1;
    p = 0;
    if (set == 0)
      return;
    if (!rule_any) begin
      for (int i = 63; i >= 0; i--) begin
        if (set[i])
          d = i;
      end
      return;
    end
    if (rule_path < 31 && set[rule_dest]) begin
      d = rule_dest;
      p = rule_path + 1;
      return;
    end
    for (int i = 1; i <= 64; i++) begin
      if (set[(rule_dest + i) & 63]) begin
        d = (rule_dest + i) & 63;
        return;
      end
    end
  endfunction

  function bit rule_due(bit [63:0] set, longint x);
    return set != 0 && (!rule_any || x >= rule_handshake + rule_interval);
  endfunction

  function bit rule_explains(bit [63:0] set, longint x, bit seen, int d, int p);
    int expect_dest;
    int expect_path;
    if (!seen)
      return !rule_due(set, x);
    rule_next(set, expect_dest, expect_path);
    return rule_due(set, x) && d == expect_dest && p == expect_path;
  endfunction

  function string rule_expected(bit [63:0] set, longint x);
    int expect_dest;
    int expect_path;
    if (!rule_due(set, x))
      return "no request";
    rule_next(set, expect_dest, expect_path);
    return $sformatf("dest %0d path %0d", expect_dest, expect_path);
  endfunction

  function void check_prober_rules();
    bit    seen;
    bit    old_ok;
    bit    new_ok;
    int    d;
    int    p;
    string seen_text;
    string last_text;

    // a write taken in the last cycle opens a switch range
    if (reg_dest_enable != rule_new) begin
      if (rule_switch_hi >= open_end)
        fail("bench: DEST_ENABLE written again before the last write was answered");
      rule_old = rule_new;
      rule_new = reg_dest_enable;
      rule_accept = now - 1;
      rule_switch_lo = now;
      rule_switch_hi = open_end;
      rule_writes++;
    end
    if (rule_switch_hi >= open_end && packet_response_time > rule_accept)
      rule_switch_hi = packet_response_time + 1;
    if (rule_switch_lo > rule_switch_hi) begin
      fail($sformatf("the requests around the DEST_ENABLE write taken at cycle %0d need a switch after its response at cycle %0d",
                     rule_accept, rule_switch_hi - 1));
      rule_switch_lo = rule_switch_hi;
    end

    // handshake of the last cycle
    if (monitor.any_handshake && monitor.last_handshake == now - 1) begin
      rule_any = 1;
      rule_handshake = now - 1;
      rule_interval = reg_probe_control & 'hFFFF;
      rule_dest = monitor.last_dest;
      rule_path = monitor.last_path;
    end

    // a request held on the port was judged when it was first presented
    if (monitor.request_seen && monitor.request_first != now)
      return;
    seen = prb_req_valid;
    d = int'(prb_req_dest);
    p = int'(prb_req_path);
    if (seen)
      rule_requests++;
    old_ok = now < rule_switch_hi && rule_explains(rule_old, now, seen, d, p);
    new_ok = now >= rule_switch_lo && rule_explains(rule_new, now, seen, d, p);
    if (!old_ok && !new_ok) begin
      seen_text = seen ? $sformatf("dest %0d path %0d", d, p) : "no request";
      last_text = rule_any ? $sformatf("%0d cycles after the handshake of dest %0d path %0d", now - rule_handshake, rule_dest, rule_path)
                           : "no request since reset";
      if (rule_old == rule_new || now >= rule_switch_hi)
        fail($sformatf("prober at cycle %0d, %s: %s, expected %s (enabled 0x%016x)",
                       now, last_text, seen_text, rule_expected(rule_new, now), rule_new));
      else
        fail($sformatf("prober at cycle %0d, %s: %s, expected %s before the write (0x%016x) or %s after it (0x%016x)",
                       now, last_text, seen_text, rule_expected(rule_old, now), rule_old, rule_expected(rule_new, now), rule_new));
    end else if (old_ok && !new_ok && now + 1 > rule_switch_lo) begin
      rule_switch_lo = now + 1;
    end else if (new_ok && !old_ok && now < rule_switch_hi) begin
      rule_switch_hi = now;
    end
  endfunction

  function void observe();
    // reset as seen at the outputs
    if (reset_low_from >= 0 && now == reset_low_from + 4) begin
      models_running = 0;
      for (int l = 0; l < 4; l++)
        lanes[l].active = 0;
      clear_agents();
    end
    if (reset_low_from >= 0 && now >= reset_low_from + 4 && (reset_high_from < 0 || now <= reset_high_from + 3)) begin
      // ports are registered, so the pins show the reset from the fourth cycle
      if (reset_high_from < 0 || now <= reset_high_from + 2)
        check_reset_outputs();
      if (now == reset_high_from + 3)
        restart_models(now);
      else
        return;
    end
    if (!models_running)
      return;

    check_lanes();
    monitor.cycle(now);
    check_prober();
    if (rule_on)
      check_prober_rules();
    if (now == monitor.init_end_max + 40 && !prb_rsp_ready && reply_time.size() == 0)
      fail("prb_rsp_ready low after initialization with no reply pending");
    record_history();
    flush_model_errors();
  endfunction

  // AGENTS
  function void drive_descriptors();
    for (int l = 0; l < 4; l++) begin
      bit go;
      int pick;
      go = 0;
      if (random_inputs) begin
        dsc_valid[l] = 1'($urandom);
        dsc_hash[l] = $urandom;
        dsc_dest[l] = 6'($urandom);
        dsc_cand[l] = $urandom;
        dsc_len[l] = 14'($urandom);
        dsc_tag[l] = 8'($urandom);
      end else if (manual_valid[l]) begin
        dsc_valid[l] = 1;
        dsc_hash[l] = manual_hash[l];
        dsc_dest[l] = 6'(manual_dest[l]);
        dsc_cand[l] = manual_cand[l];
        dsc_len[l] = 14'(manual_len[l]);
        dsc_tag[l] = 8'(next_tag[l]);
        expect_path[l][next_tag[l]] = manual_expect[l];
        next_tag[l] = (next_tag[l] + 1) & 255;
        manual_valid[l] = 0;
      end else begin
        if (gen_mode[l] == 1)
          go = ((now - gen_phase + gen_shift[l]) % gen_period[l]) != gen_period[l] - 1;
        else if (gen_mode[l] == 2)
          go = ($urandom % 1024) < gen_load[l];
        if (go && flow_hash[l].size() > 0) begin
          pick = int'($urandom % flow_hash[l].size());
          dsc_valid[l] = 1;
          dsc_hash[l] = fresh_flows ? $urandom : flow_hash[l][pick];
          dsc_dest[l] = 6'(flow_dest[l][pick]);
          dsc_cand[l] = flow_cand[l][pick];
          dsc_len[l] = 14'(frame_length());
          dsc_tag[l] = 8'(next_tag[l]);
          expect_path[l][next_tag[l]] = -1;
          next_tag[l] = (next_tag[l] + 1) & 255;
        end else begin
          dsc_valid[l] = 0;
          dsc_hash[l] = $urandom;
          dsc_dest[l] = 6'($urandom);
          dsc_cand[l] = $urandom;
          dsc_len[l] = 14'($urandom);
          dsc_tag[l] = 8'($urandom);
        end
      end
      last_valid[l] = dsc_valid[l];
      last_hash[l] = dsc_hash[l];
      last_dest[l] = int'(dsc_dest[l]);
      last_cand[l] = dsc_cand[l];
      last_len[l] = int'(dsc_len[l]);
      last_tag[l] = int'(dsc_tag[l]);
      if (models_running && dsc_valid[l] && now >= reset_end)
        presented_cycle[l].push_back(now);
    end
  endfunction

  function int reply_delay(int d, int p, longint t);
    int k;
    k = d * 32 + p;
    if (tm_silent_from[k] >= 0 && t >= tm_silent_from[k] && (tm_silent_to[k] < 0 || t < tm_silent_to[k]))
      return -1;
    if (tm_word_mode == 1) begin
      // reply of path 6 meets its own next issue; even paths meet their odd partner's issue
      if (p == 6)
        return 32 * monitor.interval * popcount64(monitor.enable);
      if (p == 31)
        return 32 * monitor.interval * popcount64(monitor.enable) - 1;
      if ((p & 1) == 0)
        return monitor.interval + ((p >> 1) % 3);
      return 100;
    end
    if (tm_word_mode == 2) begin
      if ((p & 1) == 0)
        return monitor.interval + ((p >> 1) % 3);
      return 20;
    end
    return tm_rtt[p] + (tm_jitter > 0 ? rand_range(0, tm_jitter) : 0);
  endfunction

  function void insert_reply(longint t, int d, int p, int stamp);
    int i;
    i = reply_time.size();
    while (i > 0 && reply_time[i-1] > t)
      i--;
    reply_time.insert(i, t);
    reply_dest.insert(i, d);
    reply_path.insert(i, p);
    reply_stamp.insert(i, stamp);
  endfunction

  function void drive_probes();
    bit ready;
    int delay;
    // request side
    case (tm_ready_mode)
      0: ready = 1;
      1: ready = ($urandom % 100) < tm_ready_percent;
      default: ready = !(now >= tm_stall_from && now < tm_stall_to);
    endcase
    if (random_inputs)
      ready = 1'($urandom);
    prb_req_ready = ready;

    // reply side: hold the reply at the head until it is taken
    if (random_inputs) begin
      prb_rsp_valid = 1'($urandom);
      prb_rsp_dest = 6'($urandom);
      prb_rsp_path = 5'($urandom);
      prb_rsp_stamp = 16'($urandom);
    end else if (!reply_busy && reply_time.size() > 0 && reply_time[0] <= now) begin
      reply_busy = 1;
      prb_rsp_valid = 1;
      prb_rsp_dest = 6'(reply_dest[0]);
      prb_rsp_path = 5'(reply_path[0]);
      prb_rsp_stamp = 16'(reply_stamp[0]);
    end else if (!reply_busy) begin
      prb_rsp_valid = 0;
    end

    if (!models_running || random_inputs)
      return;

    // replies apply before issues of the same cycle
    if (prb_rsp_valid && prb_rsp_ready) begin
      int k;
      k = int'(prb_rsp_dest) * 32 + int'(prb_rsp_path);
      if (now - last_issue_time[k ^ 1] <= 2)
        word_meetings++;
      last_reply_time[k] = now;
      monitor.reply(int'(prb_rsp_dest), int'(prb_rsp_path), int'(prb_rsp_stamp), now);
      void'(reply_time.pop_front());
      void'(reply_dest.pop_front());
      void'(reply_path.pop_front());
      void'(reply_stamp.pop_front());
      reply_busy = 0;
    end
    if (prb_rsp_valid && reply_busy && now - reply_time[0] > 200)
      fail("probe reply not taken for 200 cycles");
    if (prb_req_valid && prb_req_ready && monitor.request_seen) begin
      int d;
      int p;
      d = int'(prb_req_dest);
      p = int'(prb_req_path);
      if (last_reply_time[d * 32 + p] == now)
        same_entry_meetings++;
      if (now - last_reply_time[(d * 32 + p) ^ 1] <= 2)
        word_meetings++;
      last_issue_time[d * 32 + p] = now;
      monitor.issue(d, p, now);
      monitor.any_handshake = 1;
      monitor.last_handshake = now;
      monitor.loaded_min = monitor.interval;
      monitor.loaded_max = monitor.interval;
      if (monitor.in_window(now)) begin
        if (monitor.interval_old < monitor.loaded_min)
          monitor.loaded_min = monitor.interval_old;
        if (monitor.interval_old > monitor.loaded_max)
          monitor.loaded_max = monitor.interval_old;
      end
      monitor.last_dest = d;
      monitor.last_path = p;
      monitor.request_seen = 0;
      probe_rounds[d * 32 + p]++;
      delay = reply_delay(d, p, now);
      if (delay >= 0)
        insert_reply(now + delay, d, p, int'(prb_req_stamp));
    end
  endfunction

  function void drive_queue_depths();
    if (random_inputs) begin
      qd_valid = 1'($urandom);
      qd_path = 5'($urandom);
      qd_depth = 16'($urandom);
      return;
    end
    qd_valid = 0;
    qd_path = 5'($urandom);
    qd_depth = 16'($urandom);
    if (qd_next) begin
      qd_valid = 1;
      qd_path = 5'(qd_next_path);
      qd_depth = 16'(qd_next_depth);
      qd_next = 0;
    end else if (qd_random_period > 0 && ($urandom % qd_random_period) == 0) begin
      qd_valid = 1;
      qd_path = 5'($urandom);
      qd_depth = 16'(rand_range(0, 3000));
    end
    if (qd_valid && models_running && now >= reset_end)
      monitor.queue_depth(int'(qd_path), int'(qd_depth), now);
  endfunction

  // CONFIGURATION PACKETS
  function void expect_and_commit();
    bit [63:0] header;
    int        opcode;
    int        target;
    int        first;
    int        count;
    header = cfg_beats[0];
    opcode = int'(header[63:56]);
    target = int'(header[55:52]);
    first = int'(header[36:32]);
    count = int'(header[27:24]);
    refused_monitor_words = 0;
    if (packet_malformed(header, cfg_beats.size() - 1) || opcode != 1)
      return;
    for (int i = 0; i < count; i++) begin
      int addr;
      int value;
      addr = (first + i) % 32;
      value = int'(cfg_beats[1 + i][31:0]);
      if (target <= 4) begin
        for (int l = 0; l < 4; l++) begin
          if (target != 4 && target != l)
            continue;
          if (addr == 0 && lane_control_ok(value)) begin
            reg_lane_control[l] = value & 'hFFFF;
            commit_kind.push_back(0);
            commit_lane.push_back(l);
            commit_value.push_back(value & 'hFFFF);
          end else if (addr == 1) begin
            reg_lane_gap[l] = value & 'h1FFF;
            lanes[l].open_gap_window(now, value & 'h1FFF);
            commit_kind.push_back(1);
            commit_lane.push_back(l);
            commit_value.push_back(value & 'h1FFF);
          end
        end
      end else if (target == 8 && addr <= 4) begin
        int        new_control;
        int        new_timeout;
        bit [63:0] new_enable;
        int        new_rtt;
        new_control = reg_probe_control;
        new_timeout = reg_probe_timeout;
        new_enable = reg_dest_enable;
        new_rtt = reg_rtt_bound;
        case (addr)
          0: new_control = value & 'h7FFFFF;
          1: new_timeout = value & 'h1FFFF;
          2: new_enable[31:0] = value;
          3: new_enable[63:32] = value;
          default: new_rtt = value & 'hFFFF;
        endcase
        if (!monitor_rule_ok(new_control, new_timeout, new_enable, new_rtt))
          refused_monitor_words++;
        if (monitor_rule_ok(new_control, new_timeout, new_enable, new_rtt)) begin
          reg_probe_control = new_control;
          reg_probe_timeout = new_timeout;
          reg_rtt_bound = new_rtt;
          if (monitor.window_from < 0 || monitor.window_to >= 0) begin
            monitor.interval_old = monitor.interval;
            monitor.enable_old = monitor.enable;
          end
          monitor.window_from = now;
          monitor.window_to = -1;
          if (reg_dest_enable == 0 && new_enable != 0) begin
            rise_from = now;
            rise_to = -1;
          end
          reg_dest_enable = new_enable;
          monitor.interval = new_control & 'hFFFF;
          monitor.miss_limit = (new_control >> 16) & 15;
          monitor.lat_shift = (new_control >> 20) & 7;
          monitor.timeout = new_timeout;
          monitor.rtt_bound = new_rtt;
          monitor.enable = new_enable;
          monitor.note_round(now);
        end
      end else if (target == 12 && addr == 1) begin
        reg_scratch = value;
      end
    end
  endfunction

  function void apply_commits();
    for (int i = 0; i < commit_kind.size(); i++) begin
      if (commit_kind[i] == 0)
        lanes[commit_lane[i]].write_control(commit_value[i]);
      else if (commit_kind[i] == 1)
        lanes[commit_lane[i]].close_gap_window(now);
    end
    commit_kind.delete();
    commit_lane.delete();
    commit_value.delete();
    if (monitor.window_from >= 0 && monitor.window_to < 0)
      monitor.window_to = now;
    if (rise_from >= 0 && rise_to < 0)
      rise_to = now;
  endfunction

  function void drive_configuration();
    if (random_inputs) begin
      cfg_in_valid = 1'($urandom);
      cfg_in_data = {$urandom, $urandom};
      cfg_in_last = 1'($urandom);
      cfg_out_ready = 1'($urandom);
      return;
    end

    // response side
    cfg_out_ready = ($urandom % 100) < cfg_out_ready_percent;
    if (models_running && cfg_out_valid && cfg_out_ready) begin
      if (!cfg_busy || cfg_sent < cfg_beats.size()) begin
        fail($sformatf("response beat 0x%016x with no packet outstanding", cfg_out_data));
      end else begin
        if (rsp_beats.size() == 0) begin
          packet_response_time = now;
          count_packets++;
          if (cfg_out_data[3:0] == 4'd1)
            count_malformed++;
          apply_commits();
        end
        rsp_beats.push_back(cfg_out_data);
        rsp_lasts.push_back(cfg_out_last);
        if (cfg_out_last)
          rsp_done = 1;
      end
    end

    // request side
    if (cfg_busy && cfg_sent < cfg_beats.size()) begin
      cfg_in_valid = 1;
      cfg_in_data = cfg_beats[cfg_sent];
      cfg_in_last = cfg_lasts[cfg_sent];
      if (cfg_in_ready && models_running) begin
        cfg_sent++;
        if (cfg_sent == cfg_beats.size()) begin
          packet_accept_time = now;
          expect_and_commit();
        end
      end
    end else begin
      cfg_in_valid = 0;
      cfg_in_data = {$urandom, $urandom};
      cfg_in_last = 1'($urandom);
    end
  endfunction

  // ONE CYCLE
  // All checks and agents run in this one process; tests wait on its event,
  // which keeps Verilator from copying the cycle's code into every test step.
  event cycle_done;

  always @(negedge clk) begin
    now++;
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
    if (judge)
      observe();
    if (judge && pin_reset !== rst_n) begin
      if (!pin_reset) begin
        reset_low_from = now;
        reset_high_from = -1;
        reset_end = 1 << 40;
      end else begin
        reset_high_from = now;
        reset_end = now + 3;
      end
    end
    rst_n = pin_reset;
    scan_en = 0;
    scan_in = random_inputs ? {$urandom, $urandom} : 0;
    drive_descriptors();
    drive_probes();
    drive_queue_depths();
    drive_configuration();
    if (cfg_busy && rsp_done && now >= packet_response_time + 8) begin
      check_packet();
      packet_checked = 1;
      cfg_busy = 0;
    end else if (cfg_busy && now - packet_start > 4000) begin
      fail("configuration packet not answered within 4000 cycles");
      packet_status = -1;
      packet_words.delete();
      packet_checked = 1;
      cfg_busy = 0;
    end
    if (error_count > 200)
      finish_run();
    ->cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic run_cycles(int n);
    for (int i = 0; i < n; i++)
      next_cycle();
  endtask

  task automatic reset_pulse(int low_cycles);
    pin_reset = 0;
    run_cycles(low_cycles);
    pin_reset = 1;
  endtask

  function void start_packet(input bit [63:0] beats [$], input bit lasts [$]);
    cfg_beats = beats;
    cfg_lasts = lasts;
    cfg_sent = 0;
    cfg_busy = 1;
    rsp_beats.delete();
    rsp_lasts.delete();
    rsp_done = 0;
    packet_checked = 0;
    packet_start = now;
  endfunction

  task automatic wait_packet(output int status, output longint words [$]);
    while (!packet_checked)
      next_cycle();
    status = packet_status;
    words = packet_words;
  endtask

  function bit [63:0] header_of(int opcode, int target, int sequence_tag, int first, int count);
    bit [63:0] header;
    header = 0;
    header[63:56] = 8'(opcode);
    header[55:52] = 4'(target);
    header[47:40] = 8'(sequence_tag);
    header[36:32] = 5'(first);
    header[27:24] = 4'(count);
    return header;
  endfunction

  // expected word of a read with its bounds; kind 0 exact, 1 range, 2 rows, 3 refused
  function void read_expectation(int target, int addr, output int kind, output longint lo, output longint hi, output int rows_index);
    longint t_lo;
    longint t_hi;
    t_lo = packet_accept_time - 8;
    t_hi = packet_response_time + 8;
    kind = 0;
    lo = 0;
    hi = 0;
    rows_index = 0;
    if (target <= 3) begin
      case (addr)
        0: lo = reg_lane_control[target];
        1: lo = reg_lane_gap[target];
        2: begin kind = 1; lo = history_at(target, t_lo, 0); hi = history_at(target, t_hi, 1); end
        3: begin kind = 1; lo = history_at(4 + target, t_lo, 0); hi = history_at(4 + target, t_hi, 1); end
        4: begin kind = 1; lo = history_at(8 + target, t_lo, 0); hi = history_at(8 + target, t_hi, 1); end
        5: begin
             kind = 1;
             lo = history_at(12 + target, t_lo, 0);
             hi = history_at(12 + target, t_hi, 1);
             if (!lanes[target].phase_known) begin
               kind = 2;
               rows_index = 5 + target;
             end
           end
        6: begin kind = 2; rows_index = target; end
        default: kind = 3;
      endcase
      hi = kind == 0 ? lo : hi;
      return;
    end
    if (target == 8) begin
      case (addr)
        0: lo = reg_probe_control;
        1: lo = reg_probe_timeout;
        2: lo = reg_dest_enable[31:0];
        3: lo = reg_dest_enable[63:32];
        4: lo = reg_rtt_bound;
        5: begin kind = 1; lo = history_at(16, t_lo, 0); hi = history_at(16, t_hi, 1); end
        6: begin kind = 1; lo = history_at(17, t_lo, 0); hi = history_at(17, t_hi, 1); end
        7: begin kind = 1; lo = history_at(18, t_lo, 0); hi = history_at(18, t_hi, 1); end
        8: begin kind = 2; rows_index = 4; end
        9: begin
             kind = 1;
             lo = packet_accept_time > monitor.init_end_max ? 1 : 0;
             hi = packet_response_time >= monitor.init_end_min ? 1 : 0;
           end
        default: kind = 3;
      endcase
      hi = kind == 0 ? lo : hi;
      return;
    end
    case (addr)
      0: lo = 'h414C4201;
      1: lo = longint'(unsigned'(reg_scratch));
      2: begin kind = 1; lo = history_at(19, t_lo, 0); hi = history_at(19, t_hi, 1); end
      3: begin kind = 1; lo = history_at(20, t_lo, 0); hi = history_at(20, t_hi, 1); end
      default: kind = 3;
    endcase
    hi = kind == 0 ? lo : hi;
  endfunction

  // packet out, response checked; read words returned
  task automatic transact(input bit [63:0] beats [$], input bit lasts [$], output int status, output longint words [$]);
    start_packet(beats, lasts);
    wait_packet(status, words);
  endtask

  // the response of the packet just answered
  function void check_packet();
    bit [63:0] beats [$];
    bit [63:0] response [$];
    int        status;
    bit [63:0] header;
    int        opcode;
    int        target;
    int        first;
    int        count;
    bit        malformed;
    int        expect_status;
    int        expect_beats;
    int        data_beats;
    beats = cfg_beats;
    header = beats[0];
    opcode = int'(header[63:56]);
    target = int'(header[55:52]);
    first = int'(header[36:32]);
    count = int'(header[27:24]);
    data_beats = beats.size() - 1;
    malformed = packet_malformed(header, data_beats);
    response = rsp_beats;
    packet_words.delete();
    packet_status = -1;
    if (response.size() == 0)
      return;
    status = int'(response[0][3:0]);
    packet_status = status;

    // header
    if (response[0][63:56] != ((opcode == 1 || opcode == 2) ? 8'(opcode | 'h80) : 8'h80))
      fail($sformatf("response opcode 0x%02x for request opcode 0x%02x", response[0][63:56], opcode));
    if (int'(response[0][55:52]) != target || response[0][47:40] != header[47:40]
        || int'(response[0][36:32]) != first || int'(response[0][27:24]) != count)
      fail($sformatf("response header 0x%016x does not echo request 0x%016x", response[0], header));

    expect_status = 0;
    expect_beats = 1;
    if (malformed) begin
      expect_status = 1;
    end else if (opcode == 1) begin
      for (int i = 0; i < count; i++) begin
        int addr;
        int value;
        addr = (first + i) % 32;
        value = int'(beats[1 + i][31:0]);
        if (target <= 4) begin
          if (addr == 0 && !lane_control_ok(value))
            expect_status = 2;
          if (addr >= 2)
            expect_status = 2;
        end else if (target == 8) begin
          if (addr > 4)
            expect_status = 2;
        end else begin
          if (addr != 1)
            expect_status = 2;
        end
      end
      // rule refusals were found when the packet was taken
      if (target == 8 && expect_status == 0 && refused_monitor_words > 0)
        expect_status = 2;
    end else begin
      expect_beats = 1 + count;
      for (int i = 0; i < count; i++) begin
        int     kind;
        longint lo;
        longint hi;
        int     rows_index;
        read_expectation(target, (first + i) % 32, kind, lo, hi, rows_index);
        if (kind == 3)
          expect_status = 2;
      end
    end
    if (status != expect_status)
      fail($sformatf("response status %0d, expected %0d (request 0x%016x, %0d data beats)", status, expect_status, header, data_beats));
    if (response.size() != expect_beats)
      fail($sformatf("response of %0d beats, expected %0d (request 0x%016x)", response.size(), expect_beats, header));
    for (int i = 0; i < rsp_lasts.size(); i++) begin
      if (rsp_lasts[i] != (i == rsp_lasts.size() - 1))
        fail($sformatf("cfg_out_last %0d on response beat %0d of %0d", rsp_lasts[i], i, rsp_lasts.size()));
    end

    // read data
    if (!malformed && opcode == 2) begin
      for (int i = 0; i < count && 1 + i < response.size(); i++) begin
        int     kind;
        longint lo;
        longint hi;
        int     rows_index;
        longint seen;
        read_expectation(target, (first + i) % 32, kind, lo, hi, rows_index);
        seen = longint'(response[1 + i][31:0]);
        packet_words.push_back(seen);
        if (response[1 + i][63:32] != 0)
          fail($sformatf("read beat %0d has bits above 31 set: 0x%016x", i, response[1 + i]));
        case (kind)
          0: if (seen != (lo & 'hFFFFFFFF))
               fail($sformatf("read target %0d address %0d: 0x%08x, expected 0x%08x", target, (first + i) % 32, seen, lo & 'hFFFFFFFF));
          1: if (seen < (lo & 'hFFFFFFFF) || seen > (hi & 'hFFFFFFFF))
               fail($sformatf("read target %0d address %0d: %0d, expected %0d to %0d", target, (first + i) % 32, seen, lo, hi));
          2: begin
               if (seen < last_read_rows[rows_index])
                 fail($sformatf("read target %0d address %0d: %0d, below the %0d read before", target, (first + i) % 32, seen, last_read_rows[rows_index]));
               last_read_rows[rows_index] = seen;
             end
          default: if (seen != 0)
               fail($sformatf("read of unknown target %0d address %0d gave 0x%08x", target, (first + i) % 32, seen));
        endcase
      end
    end
  endfunction

  task automatic write_words(int target, int first, input int values [$], output int status);
    bit [63:0] beats [$];
    bit        lasts [$];
    longint    words [$];
    beats.push_back(header_of(1, target, $urandom & 255, first, values.size()));
    lasts.push_back(values.size() == 0);
    for (int i = 0; i < values.size(); i++) begin
      beats.push_back({32'($urandom), 32'(values[i])});
      lasts.push_back(i == values.size() - 1);
    end
    transact(beats, lasts, status, words);
  endtask

  task automatic write_word(int target, int addr, int value, int expect_status);
    int values [$];
    int status;
    values.push_back(value);
    write_words(target, addr, values, status);
    if (status != expect_status)
      fail($sformatf("write of 0x%08x to target %0d address %0d: status %0d, expected %0d", value, target, addr, status, expect_status));
  endtask

  task automatic read_words(int target, int first, int count, output longint words [$]);
    bit [63:0] beats [$];
    bit        lasts [$];
    int        status;
    beats.push_back(header_of(2, target, $urandom & 255, first, count));
    lasts.push_back(1);
    transact(beats, lasts, status, words);
  endtask

  task automatic read_word(int target, int addr, output longint value);
    longint words [$];
    read_words(target, addr, 1, words);
    value = words.size() > 0 ? words[0] : -1;
  endtask

  // DESCRIPTOR HELPERS
  function void present(int lane, bit [31:0] hash, int dest, bit [31:0] cand, int len, int expected);
    manual_valid[lane] = 1;
    manual_hash[lane] = hash;
    manual_dest[lane] = dest;
    manual_cand[lane] = cand;
    manual_len[lane] = len;
    manual_expect[lane] = expected;
  endfunction

  function bit [31:0] flow_of(int set, int key);
    return {12'($urandom), 12'(key), 8'(set)};
  endfunction

  function void clear_flows();
    for (int l = 0; l < 4; l++) begin
      flow_hash[l].delete();
      flow_dest[l].delete();
      flow_cand[l].delete();
    end
  endfunction

  function void add_flows(int lane, int n, int dest_low, int dest_high, int path_low, int path_high, int bits);
    for (int i = 0; i < n; i++) begin
      flow_hash[lane].push_back($urandom);
      flow_dest[lane].push_back(rand_range(dest_low, dest_high));
      flow_cand[lane].push_back(random_mask(path_low, path_high, bits));
    end
  endfunction

  // row that the next idle L0 slot of a lane scrubs, counting the slot already driven
  function int scrub_row_after(int lane);
    return (lanes[lane].scrub_row + (last_valid[lane] ? 0 : 1)) & 127;
  endfunction

  // lanes behind idle and the others take a filler, until all scrub the same row next
  task automatic align_scrub_rows();
    int target;
    bit aligned;
    target = (scrub_row_after(0) + 1) & 127;
    forever begin
      aligned = 1;
      for (int l = 0; l < 4; l++) begin
        if (scrub_row_after(l) != target)
          aligned = 0;
      end
      if (aligned)
        break;
      for (int l = 0; l < 4; l++) begin
        if (scrub_row_after(l) == target)
          present(l, flow_of(2 * ((target + 64) & 127), 650), 1, 32'h1 << 2, 8, -1);
      end
      next_cycle();
    end
  endtask

  function int next_scrub_row();
    for (int l = 1; l < 4; l++) begin
      if (scrub_row_after(l) != scrub_row_after(0))
        fail($sformatf("lanes 0 and %0d are to scrub different rows after the same traffic", l));
    end
    return scrub_row_after(0);
  endfunction

  // A flowlet of set 2 * row + half goes idle, then a descriptor re-decides
  // it while the scrub of its row follows at the given distance. The scrub
  // must spare the way written in flight, so the flowlet keeps its new path.
  task automatic scrub_meeting(int half, int distance);
    int        row;
    bit [31:0] flow [4];
    bit [31:0] filler [4];
    row = (next_scrub_row() + 6) & 127;
    for (int l = 0; l < 4; l++) begin
      flow[l] = flow_of(2 * row + half, 600 + 8 * distance + half);
      filler[l] = flow_of(2 * ((row + 64) & 127), 650);
      present(l, flow[l], 1, 32'h1 << 9, 8, 9);
    end
    next_cycle();

    // fillers hold the scrub back until the flowlet is idle
    for (int i = 0; i < 90; i++) begin
      for (int l = 0; l < 4; l++)
        present(l, filler[l], 1, 32'h1 << 2, 8, -1);
      next_cycle();
    end
    while (next_scrub_row() != row)
      next_cycle();
    for (int l = 0; l < 4; l++)
      present(l, flow[l], 1, 32'h1 << 12, 8, 12);
    next_cycle();
    for (int i = 1; i < distance; i++) begin
      for (int l = 0; l < 4; l++)
        present(l, filler[l], 1, 32'h1 << 2, 8, -1);
      next_cycle();
    end
    run_cycles(16);
    for (int l = 0; l < 4; l++)
      present(l, flow[l], 1, (32'h1 << 3) | (32'h1 << 12), 8, 12);
    next_cycle();
    run_cycles(10);
  endtask

  // The first rows after initialization must arrive whole, beat 0 first, so
  // no row is made of a slot's power-up contents: descriptors for paths 0 to
  // 7 of destinations 0 and 63 (the slot's destination from all zeros or all
  // ones) in every cycle around the first rows.
  task automatic first_rows_burst();
    while (now < monitor.init_end_min - 4)
      next_cycle();
    for (int i = 0; i < 100; i++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(i, 3900 + l), (i % 2) * 63, 32'($urandom) & 32'hFF | 32'h1 << (i % 8), 0, -1);
      next_cycle();
    end
    run_cycles(12);
  endtask

  task automatic set_queue_depth(int path, int depth);
    qd_next = 1;
    qd_next_path = path;
    qd_next_depth = depth;
    next_cycle();
  endtask

  task automatic drain();
    for (int l = 0; l < 4; l++)
      gen_mode[l] = 0;
    run_cycles(12);
  endtask

  // TESTS
  task automatic test_workload();
    longint window_start;
    longint window_beats;
    int     windows;
    real    rate;
    longint value;
    len_mix = 1;
    write_word(8, 0, (2 << 20) | (4 << 16) | 16, 0);
    write_word(8, 1, 8000, 0);
    write_word(8, 4, 1000, 0);
    write_word(8, 2, 'hFF, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 200 + 13 * p;
    tm_jitter = 31;
    qd_random_period = 97;
    for (int l = 0; l < 4; l++)
      add_flows(l, 400, 0, 15, 0, 31, 8);
    run_cycles(300);

    // sustained window of whole 126-cycle periods
    windows = 40;
    gen_phase = now + 1;
    for (int l = 0; l < 4; l++)
      gen_mode[l] = 1;
    run_cycles(2 * 126);
    window_start = now + 1;
    window_beats = 0;
    for (int l = 0; l < 4; l++)
      window_beats -= seen_beats[l];
    run_cycles(8);
    begin
      longint at_start [4];
      for (int l = 0; l < 4; l++)
        at_start[l] = seen_beats[l];
      run_cycles(windows * 126);
      window_beats = 0;
      for (int l = 0; l < 4; l++)
        window_beats += seen_beats[l] - at_start[l];
    end
    run_cycles(126);
    drain();
    rate = real'(window_beats) / (real'(windows * 126) * period_ns);
    $display("FIGURE decision_rate_gps %0.4f", rate);
    if (window_beats != 4 * 125 * windows)
      fail($sformatf("sustained window gave %0d path beats, expected %0d", window_beats, 4 * 125 * windows));
    for (int l = 0; l < 4; l++) begin
      read_word(l, 2, value);
      read_word(l, 4, value);
    end
    read_word(8, 5, value);
    read_word(8, 6, value);
    read_word(12, 2, value);
  endtask

  // two descriptors of one flow, the second with a wider mask
  task automatic test_flowlet();
    int set_base [4];
    int key;
    for (int l = 0; l < 4; l++)
      set_base[l] = 64 * l;

    // one flow at distance 1 to 7, fresh sets right after reset
    for (int distance = 1; distance <= 7; distance++) begin
      for (int l = 0; l < 4; l++) begin
        bit [31:0] hash;
        hash = flow_of(set_base[l] + distance, 100 + distance);
        present(l, hash, l, 32'h1 << 7, 64, 7);
        flow_hash[l].push_back(hash);
      end
      next_cycle();
      run_cycles(distance - 1);
      for (int l = 0; l < 4; l++)
        present(l, flow_hash[l][flow_hash[l].size() - 1], l, 32'hFFFFFFFF, 64, 7);
      next_cycle();
      run_cycles(10);
    end
    clear_flows();

    // two flows of one set at distance 1 to 7, then both again
    for (int distance = 1; distance <= 7; distance++) begin
      bit [31:0] first_hash [4];
      bit [31:0] second_hash [4];
      for (int l = 0; l < 4; l++) begin
        first_hash[l] = flow_of(set_base[l] + 10 + distance, 200);
        second_hash[l] = flow_of(set_base[l] + 10 + distance, 201);
        present(l, first_hash[l], 5, 32'h1 << 12, 64, 12);
      end
      next_cycle();
      run_cycles(distance - 1);
      for (int l = 0; l < 4; l++)
        present(l, second_hash[l], 5, 32'h1 << 19, 64, 19);
      next_cycle();
      run_cycles(12);
      for (int l = 0; l < 4; l++)
        present(l, first_hash[l], 5, 32'hFFFFFFFF, 64, 12);
      next_cycle();
      for (int l = 0; l < 4; l++)
        present(l, second_hash[l], 5, 32'hFFFFFFFF, 64, 19);
      next_cycle();
      run_cycles(12);
    end

    // five new flows of one set in six cycles: A B C D E A
    for (int l = 0; l < 4; l++) begin
      int set;
      set = set_base[l] + 30;
      for (int k = 0; k < 5; k++)
        flow_hash[l].push_back(flow_of(set, 300 + k));
    end
    for (int k = 0; k < 5; k++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_hash[l][k], 7, 32'h1 << (1 + k), 64, 1 + k);
      next_cycle();
    end
    for (int l = 0; l < 4; l++)
      present(l, flow_hash[l][0], 7, 32'hFFFFFFFF, 64, -3 - 1);
    next_cycle();
    run_cycles(12);
    // C, D and E keep their paths; B lost its way to the second A
    for (int k = 2; k < 6; k++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_hash[l][k % 5], 7, 32'hFFFFFFFF, 64, k == 5 ? -1 : 1 + k);
      next_cycle();
    end
    run_cycles(12);
    clear_flows();

    // a key match on a way as read is cancelled by a later write
    for (int l = 0; l < 4; l++) begin
      int set;
      set = set_base[l] + 40;
      for (int k = 0; k < 5; k++)
        flow_hash[l].push_back(flow_of(set, 400 + k));
      present(l, flow_hash[l][0], 9, 32'h1 << 9, 64, 9);
    end
    next_cycle();
    run_cycles(20);
    for (int k = 1; k < 5; k++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_hash[l][k], 9, 32'h1 << (20 + k), 64, 20 + k);
      next_cycle();
    end
    for (int l = 0; l < 4; l++)
      present(l, flow_hash[l][0], 9, 32'hFFFFFFFF, 64, -3 - 9);
    next_cycle();
    run_cycles(12);
    clear_flows();

    // dense random traffic on few sets against the model
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 24; i++) begin
        flow_hash[l].push_back(flow_of(set_base[l] + 50 + (i % 5), 500 + i));
        flow_dest[l].push_back(i % 4);
        flow_cand[l].push_back(random_mask(0, 31, 6));
      end
      gen_mode[l] = 2;
      gen_load[l] = 700;
    end
    run_cycles(2500);
    drain();
    clear_flows();

    // scrub against in-flight write-backs to its row, both sets, distances 1 to 6
    write_word(4, 1, 3, 0);
    run_cycles(300);
    align_scrub_rows();
    for (int half = 0; half < 2; half++) begin
      for (int distance = 1; distance <= 6; distance++)
        scrub_meeting(half, distance);
    end

    // every way of both sets of one row goes idle and is scrubbed, then the
    // counters are read with nothing left to scrub
    begin
      int     row;
      longint value;
      row = (next_scrub_row() + 8) & 127;
      for (int k = 0; k < 8; k++) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(2 * row + k / 4, 800 + k), 1, 32'h1 << (4 + k), 8, 4 + k);
        next_cycle();
      end
      for (int i = 0; i < 90; i++) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(2 * ((row + 64) & 127), 650), 1, 32'h1 << 2, 8, -1);
        next_cycle();
      end
      run_cycles(400);
      for (int l = 0; l < 4; l++) begin
        read_word(l, 5, value);
        if (value < 8)
          fail($sformatf("lane %0d scrubbed %0d entries, fewer than the eight of one row", l, value));
      end
    end

    scrub_across_gap_write();
  endtask

  // Every set holds a flowlet of path 11 that is idle under a gap of 8 ticks
  // and not under 2000, and the lanes go idle as GAP_TIMEOUT is raised. Rows
  // scrubbed before the switch lose their flowlets, which then move to path 2
  // (path 11 carries their bytes, so its rate code is far above path 2's),
  // and the later rows keep path 11. The model ties both outcomes, and
  // COUNT_SCRUBBED, to one switch cycle for all sets of the four lanes.
  task automatic scrub_across_gap_write();
    bit [31:0] flow [4][256];
    bit [31:0] filler [4];
    longint    value;

    // Start from a fresh reset. An earlier write's window can leave the count
    // open by many entries, which would hide a count that is two off.
    reset_pulse(16);
    run_cycles(8);
    write_word(4, 1, 8, 0);
    for (int l = 0; l < 4; l++)
      filler[l] = flow_of(0, 711);

    // one flowlet per set, with an idle cycle every 100 descriptors
    for (int s = 0; s < 256; s++) begin
      for (int l = 0; l < 4; l++) begin
        flow[l][s] = flow_of(s, 710);
        present(l, flow[l][s], 2, 32'h1 << 11, 240, 11);
      end
      next_cycle();
      if (s % 100 == 99)
        next_cycle();
    end

    // fillers keep the scrub out until the youngest flowlet is past 8 ticks
    for (int i = 0; i < 200; i++) begin
      if (i % 100 != 99) begin
        for (int l = 0; l < 4; l++)
          present(l, filler[l], 2, 32'h1 << 3, 0, -1);
      end
      next_cycle();
    end
    write_word(4, 1, 2000, 0);

    for (int s = 0; s < 256; s++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow[l][s], 2, (32'h1 << 2) | (32'h1 << 11), 0, -1);
      next_cycle();
      if (s % 100 == 99)
        next_cycle();
    end
    run_cycles(12);

    // nothing is idle under the new gap, so the counts hold still while read
    for (int l = 0; l < 4; l++)
      read_word(l, 5, value);
  endtask

  task automatic test_wrap();
    bit [31:0] idle_flow [4];
    bit [31:0] busy_flow [4];
    bit [31:0] gap_flow [4];
    longint    start;
    longint    value;
    // TICK 1 and a decay every cycle, written with traffic stopped
    write_word(4, 0, (0 << 12) | (3 << 8) | (4 << 4) | 1, 0);
    write_word(4, 1, 100, 0);
    run_cycles(20);
    for (int l = 0; l < 4; l++) begin
      idle_flow[l] = flow_of(17 + l, 700);
      busy_flow[l] = flow_of(33 + l, 701);
      gap_flow[l] = flow_of(49 + l, 702);
      present(l, idle_flow[l], 2, 32'h1 << 9, 64, 9);
    end
    next_cycle();
    start = now;
    for (int l = 0; l < 4; l++)
      present(l, busy_flow[l], 2, 32'h1 << 10, 64, 10);
    next_cycle();
    for (int l = 0; l < 4; l++)
      present(l, gap_flow[l], 2, 32'h1 << 11, 64, 11);
    next_cycle();

    // the busy flow stays pinned (75 ticks apart), the gap flow is re-decided once
    for (int round = 0; now < start + 32768 + 40; round++) begin
      run_cycles(150);
      for (int l = 0; l < 4; l++)
        present(l, busy_flow[l], 2, 32'hFFFFFFFF, 64, 10);
      next_cycle();
      if (round == 2) begin
        for (int l = 0; l < 4; l++)
          present(l, gap_flow[l], 2, 32'hFFFFFFFF, 64, -3 - 11);
        next_cycle();
      end
    end
    // idle past the wrap span: its age modulo the wrap looks recent
    for (int l = 0; l < 4; l++)
      present(l, idle_flow[l], 2, 32'hFFFFFFFF, 64, -3 - 9);
    next_cycle();
    run_cycles(12);
    for (int l = 0; l < 4; l++) begin
      read_word(l, 5, value);
      if (value < 1)
        fail($sformatf("lane %0d scrubbed no entry in the wrap run", l));
    end
  endtask

  // a path dead at 64-byte line rate or light load, and one dead from reset
  task automatic test_dead(bit line_rate);
    longint kill_time;
    longint stop_time;
    real    worst;
    int     deaths;
    longint value;
    write_word(8, 0, (2 << 20) | (4 << 16) | 4, 0);
    write_word(8, 1, 10000, 0);
    write_word(8, 4, 600, 0);
    write_word(8, 2, 'hFFFFFFFF, 0);
    write_word(8, 3, 'hFFFFFFFF, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 300 + 4 * p;
    tm_rtt[5] = 60;
    tm_jitter = 3;
    for (int d = 0; d < 64; d++)
      tm_silent_from[d * 32 + 9] = 0;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 256; i++) begin
        flow_hash[l].push_back($urandom);
        flow_dest[l].push_back(i % 64);
        flow_cand[l].push_back((32'h1 << 5) | (32'h1 << 9) | random_mask(12, 31, 3));
      end
      gen_mode[l] = line_rate ? 1 : 2;
      gen_load[l] = 64;
    end
    gen_phase = now;
    kill_time = monitor.init_end_max + 2500;
    while (now < kill_time)
      next_cycle();
    for (int d = 0; d < 64; d++)
      tm_silent_from[d * 32 + 5] = now;
    // last reply of path 5 plus the timeout, the sweep and 64 urgent rows
    stop_time = now + 1500 + 10000 + 1152 + 64 * 126 + 400;
    while (now < stop_time)
      next_cycle();
    drain();

    worst = -1.0e9;
    deaths = 0;
    for (int k = 0; k < 2048; k++) begin
      if (monitor.state[k] == 2) begin
        longint reference;
        real    figure;
        deaths++;
        reference = monitor.death_reference_of(k);
        figure = (real'(last_select[k]) - real'(reference)) * period_ns / 1000.0;
        if (last_select[k] >= 0 && figure > worst)
          worst = figure;
      end
    end
    if (worst < -1.0e8)
      worst = 0.0;
    $display("FIGURE dead_path_us %0.3f", worst);
    if (deaths < 128)
      fail($sformatf("only %0d entries died, expected paths 5 and 9 of all 64 destinations", deaths));
    if (worst > 8.0)
      fail($sformatf("a dead path was selected %0.3f us after its timeout", worst));
    read_word(8, 7, value);
  endtask

  task automatic test_word();
    longint stop_time;
    longint value;
    // one destination, interval 64, miss limit 2, latency taken as sampled
    write_word(8, 0, (0 << 20) | (2 << 16) | 64, 0);
    write_word(8, 1, 20000, 0);
    write_word(8, 4, 1000, 0);
    write_word(8, 2, 32'h1 << 3, 0);
    tm_word_mode = 1;
    for (int l = 0; l < 4; l++) begin
      flow_hash[l].push_back($urandom);
      flow_dest[l].push_back(3);
      flow_cand[l].push_back((32'h1 << 6) | (32'h1 << 31));
      flow_hash[l].push_back($urandom);
      flow_dest[l].push_back(3);
      flow_cand[l].push_back((32'h1 << 10) | (32'h1 << 13));
      add_flows(l, 6, 3, 3, 0, 31, 4);
      gen_mode[l] = 2;
      gen_load[l] = 200;
    end
    run_cycles(3 * 2048 + 500);

    // replies of paths 6 and 10 stop: each dies at its second issue after
    for (int p = 6; p <= 10; p += 4)
      tm_silent_from[3 * 32 + p] = now;
    stop_time = now + 2 * 2048 + 1152 + 1500;
    while (now < stop_time)
      next_cycle();
    if (monitor.state[3 * 32 + 6] != 2 || monitor.state[3 * 32 + 10] != 2)
      fail("model: paths 6 and 10 of destination 3 should have died");

    // interval 4: replies of even paths meet the odd partner's issue and the
    // sweep's deaths of odd paths in the same words
    gen_mode[0] = 0;
    write_word(8, 4, 100, 0);
    write_word(8, 0, (0 << 20) | (6 << 16) | 4, 0);
    write_word(8, 1, 1000, 0);
    tm_word_mode = 2;
    for (int p = 0; p < 32; p++) begin
      tm_silent_from[3 * 32 + p] = -1;
      tm_silent_to[3 * 32 + p] = -1;
    end
    for (int cycle_index = 0; cycle_index < 4; cycle_index++) begin
      run_cycles(800);
      for (int p = 1; p < 32; p += 2)
        tm_silent_from[3 * 32 + p] = now;
      run_cycles(1600);
      for (int p = 1; p < 32; p += 2)
        tm_silent_from[3 * 32 + p] = -1;
    end
    drain();
    read_word(8, 7, value);
    $display("word meetings: %0d reply and issue of one entry in one cycle, %0d reply and issue of one word within two cycles",
             same_entry_meetings, word_meetings);
    if (same_entry_meetings < 3 || word_meetings < 100)
      fail("the word run did not create the meetings it is for");
  endtask

  task automatic test_schedule();
    longint value;
    longint stop_time;
    longint exact_before;
    longint exact_after;
    real    worst;
    write_word(8, 0, (0 << 20) | (4 << 16) | 4, 0);
    write_word(8, 1, 3000, 0);
    write_word(8, 4, 600, 0);
    write_word(8, 2, 'hFF, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 100 + 15 * p;
    tm_jitter = 0;
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 200, 0, 7, 0, 31, 5);
      gen_mode[l] = 2;
      gen_load[l] = 256;
    end
    run_cycles(3000);
    exact_before = 0;
    for (int l = 0; l < 4; l++)
      exact_before += lanes[l].exact_nonzero;
    for (int d = 0; d < 8; d++)
      tm_silent_from[d * 32 + 20] = now;
    stop_time = now + 1000 + 3000 + 1152 + 600;
    while (now < stop_time)
      next_cycle();
    drain();
    exact_after = 0;
    for (int l = 0; l < 4; l++)
      exact_after += lanes[l].exact_nonzero;
    if (exact_after < 200)
      fail($sformatf("only %0d decisions were checked exactly against non-zero metrics", exact_after));
    worst = -1.0e9;
    for (int d = 0; d < 8; d++) begin
      int k;
      k = d * 32 + 20;
      if (monitor.state[k] != 2)
        fail($sformatf("model: path 20 of destination %0d should have died", d));
      else if (last_select[k] >= 0 && (last_select[k] - monitor.death_reference_of(k)) * period_ns / 1000.0 > worst)
        worst = (last_select[k] - monitor.death_reference_of(k)) * period_ns / 1000.0;
    end
    if (worst < -1.0e8)
      worst = 0.0;
    $display("FIGURE dead_path_us %0.3f", worst);

    // Replies to one bank come in bursts of eight (the bank's paths of one
    // destination) just as the prober issues into that bank for the next
    // destination, so the bank's update queue runs deep. With a miss limit of
    // 2, an update lost or misplaced in the queue shows as a death.
    // Paths 16 to 31 of destinations 0 to 3 fall silent, so their deaths are
    // judged while the bank is busy: a death judged in cycle 6 of a frame holds
    // the stage against an update read in cycle 5, which must be read again,
    // and one judged in cycle 0 may need the retry. Later, two fresh
    // destinations join at each burst phase, and their first issues restart
    // the reference time while the queue is deep.
    write_word(8, 4, 300, 0);
    write_word(8, 0, (2 << 20) | (2 << 16) | 4, 0);
    for (int d = 0; d < 4; d++) begin
      for (int p = 16; p < 32; p++)
        tm_silent_from[d * 32 + p] = now;
    end
    for (int l = 0; l < 4; l++)
      gen_mode[l] = 2;
    for (int bank = 0; bank < 4; bank++) begin
      for (int p = 0; p < 32; p++)
        tm_rtt[p] = ((p >> 1) & 3) == bank ? 128 + 8 * bank - 4 * p : 60 + p;
      run_cycles(1100);
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int p = 0; p < 32; p++)
        tm_rtt[p] = ((p >> 1) & 3) == bank ? 128 + 8 * bank - 4 * p : 60 + p;
      write_word(8, 2, 32'hFF | (32'hFF00 >> (6 - 2 * bank)) & 32'hFF00, 0);
      run_cycles(2100);
    end
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 60 + p;
    run_cycles(1200);
    drain();
    read_word(8, 7, value);
    read_word(8, 6, value);

    queue_storm();
    merge_slot();
  endtask

  function void inject_reply(int d, int p);
    insert_reply(now, d, p, int'((now - monitor.count_zero - 100) & 65535));
  endfunction

  // After a fresh reset every entry's reference time is the initialization
  // tick. Destinations 0 to 31 are probed at interval 4, a round of 4096
  // cycles, and destinations 16 to 26 reply on paths 10 and 11 alone, so with
  // a timeout of 79 ticks their other entries all die in pass 11, words 64 to
  // 107 in a row. Those deaths take every write slot and the update queues
  // fill: bank 3 gets three replies, four issues and a fourth reply, as deep
  // as its queue goes. The replies revive four dead paths of destination 16,
  // and the destinations probed meanwhile fall silent, so a lost issue leaves
  // a path alive past its timeout. In bank 1 the live word of paths 10 and 11
  // leaves cycle 5 free, and each update read there meets the death taken in
  // cycle 6 and must be read again.
  //
  // The death in word 3 of a destination is judged in cycle 0 behind the
  // change of cycle 6, so it is dropped and marked. In pass 12 a reply taken
  // in cycle 3 would be read in cycle 5 and hold the stage in cycle 0, which
  // the mark forbids, so those deaths must reach the lanes before pass 13.
  // Word 1 of destination 16 in bank 0 is dropped too, behind a reply read in
  // cycle 1 of the storm's first frame, and in pass 12 a reply of that word
  // taken in cycle 6 must not be read in cycle 1, where it would overtake the
  // word's judgement.
  task automatic queue_storm();
    longint base;
    longint storm_read;
    longint storm_end;
    longint retry_pass;
    longint check_time;
    longint timed [$];
    int     first_dest;
    int     issues_seen;
    int     revived [$];
    int     silent [$];
    bit     fourth_sent;

    reset_pulse(16);
    run_cycles(8);
    while (now < monitor.init_end_max + 8)
      next_cycle();
    for (int k = 0; k < 2048; k++) begin
      tm_silent_from[k] = k / 32 >= 16 && k / 32 <= 26 && k % 32 != 10 && k % 32 != 11 ? 0 : -1;
      tm_silent_to[k] = -1;
    end
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 60 + p;
    tm_jitter = 0;
    write_word(8, 0, (2 << 20) | (4 << 16) | 4, 0);
    write_word(8, 1, 5100, 0);
    write_word(8, 4, 400, 0);
    write_word(8, 2, 'hFFFFFFFF, 0);
    while (!monitor.count_known)
      next_cycle();

    // bench cycles of the monitor's passes
    base = monitor.count_zero;
    storm_read = base + 11 * 512 + 128;
    storm_end = storm_read + 2 * 44 + 4;
    retry_pass = base + 12 * 512;
    for (int d = 17; d <= 19; d++)
      timed.push_back(retry_pass + 2 * (4 * d + 3) + 2 - 5);
    hold_from = storm_read;
    hold_to = storm_end + 100;

    // Replies due in the storm or near the timed replies come after them, so
    // the queues and the reply port hold only what is sent here.
    while (now < storm_read - 200)
      next_cycle();
    while (now < timed[timed.size() - 1] + 40) begin
      for (int p = 0; p < 32; p++) begin
        if (now < storm_end + 40)
          tm_rtt[p] = int'(storm_end + 40 - now);
        else if (now >= timed[0] - 150)
          tm_rtt[p] = int'(timed[timed.size() - 1] + 40 - now);
        else
          tm_rtt[p] = 60 + p;
      end

      if (now == storm_read - 12) begin
        first_dest = monitor.last_dest;
        for (int d = first_dest; d <= first_dest + 1 && d < 16; d++) begin
          for (int p = 0; p < 32; p++) begin
            tm_silent_from[d * 32 + p] = now;
            silent.push_back(d * 32 + p);
          end
        end
        issues_seen = 0;
        fourth_sent = 0;
      end
      if (now == storm_read + 16) begin
        for (int i = 0; i < 3; i++) begin
          inject_reply(16, i == 2 ? 14 : 6 + i);
          revived.push_back(16 * 32 + (i == 2 ? 14 : 6 + i));
        end
      end
      if (now >= storm_read && monitor.last_handshake == now && ((monitor.last_path >> 1) & 3) == 3)
        issues_seen++;
      if (issues_seen == 4 && !fourth_sent) begin
        inject_reply(16, 15);
        revived.push_back(16 * 32 + 15);
        fourth_sent = 1;
      end

      // replies for bank 0, each taken in the cycle given
      for (int i = 0; i < timed.size(); i++) begin
        if (now + 1 == timed[i])
          inject_reply(1, 0);
      end
      if (now + 1 == storm_read - 2)
        inject_reply(1, 0);
      if (now + 1 == retry_pass + 2 * 65 + 2 - 6) begin
        inject_reply(16, 8);
        revived.push_back(16 * 32 + 8);
      end
      next_cycle();
    end
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 60 + p;
    if (issues_seen < 4)
      fail($sformatf("the storm saw %0d issues into bank 3, fewer than four", issues_seen));

    // path 9 of destination 16 and word 3 of destinations 17 to 19, dead in
    // pass 12 at the latest
    while (now < retry_pass + 2 * (4 * 19 + 3) + 250)
      next_cycle();
    for (int l = 0; l < 4; l++)
      present(l, flow_of(130, 1202), 16, 32'h1 << 9, 0, -2);
    next_cycle();
    for (int d = 17; d <= 19; d++) begin
      for (int p = 24; p < 32; p += 4) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(8 * d + p / 4, 1202), d, 32'h1 << (p + l), 0, -2);
        next_cycle();
      end
    end

    // revived paths carry traffic
    for (int i = 0; i < revived.size(); i++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(i, 1200), 16, 32'h1 << (revived[i] % 32), 0, revived[i] % 32);
      next_cycle();
    end

    // silent paths are dead within two passes of their timeout
    check_time = now;
    for (int i = 0; i < silent.size(); i++) begin
      if (monitor.state[silent[i]] != 0 && monitor.death_max[silent[i]] + 1000 > check_time)
        check_time = monitor.death_max[silent[i]] + 1000;
    end
    while (now < check_time)
      next_cycle();
    for (int i = 0; i < silent.size(); i++) begin
      if (monitor.state[silent[i]] == 2) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(i, 1201), silent[i] / 32, 32'h1 << (silent[i] % 32), 0, -2);
        next_cycle();
      end
    end
    run_cycles(12);
    hold_from = -1;
    hold_to = -1;
  endtask

  // Bank 3 takes a burst of replies to path 7 of destination 20. The first is
  // read in cycle 1, and the death of path 6, in the same word, enters the
  // stage in cycle 2. The bank writes the death and the reply together in
  // cycle 3, where the reply alone would have been written, so the reply port
  // takes the burst at the same cycles as the same burst on destination 4,
  // whose word does not change. A bank that spends another write slot on the
  // word delays the burst.
  task automatic merge_slot();
    int     live_dest;
    int     dying_dest;
    int     dying_entry;
    int     timeout;
    longint start;
    longint reply_taken;
    longint quiet_from;
    longint death_tick;
    longint live_stage;
    longint dying_stage;
    longint live_taken [$];
    longint dying_taken [$];
    string  live_text;
    string  dying_text;
    bit     same;

    live_dest = 4;
    dying_dest = 20;
    dying_entry = dying_dest * 32 + 6;
    timeout = 3200;
    reset_pulse(16);
    run_cycles(8);
    while (now < monitor.init_end_max + 8)
      next_cycle();
    start = now;
    for (int k = 0; k < 2048; k++) begin
      tm_silent_from[k] = -1;
      tm_silent_to[k] = -1;
    end
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 300;
    tm_jitter = 0;
    write_word(8, 0, (2 << 20) | (4 << 16) | 16, 0);
    write_word(8, 1, timeout, 0);
    write_word(8, 4, 400, 0);
    write_word(8, 2, (32'h1 << live_dest) | (32'h1 << dying_dest), 0);
    while (!monitor.count_known)
      next_cycle();

    // path 6 of the dying word answers once, then misses its next probe
    while (last_reply_time[dying_entry] < start)
      next_cycle();
    reply_taken = last_reply_time[dying_entry];
    tm_silent_from[dying_entry] = now;
    while (last_issue_time[dying_entry] <= reply_taken)
      next_cycle();
    write_word(8, 2, 0, 0);
    while (reply_time.size() > 0 || reply_busy)
      next_cycle();
    quiet_from = now;

    // Every entry but the dying one is stale-marked one pass after its last
    // reply, and the death comes at the word's first visit past the timeout.
    if (monitor.ref_lo[dying_entry] != monitor.ref_hi[dying_entry] || monitor.miss[dying_entry] != 1)
      fail($sformatf("merge slot: path 6 of destination %0d has no exact reference time (ticks %0d to %0d, %0d misses)",
                     dying_dest, monitor.ref_lo[dying_entry], monitor.ref_hi[dying_entry], monitor.miss[dying_entry]));
    death_tick = monitor.ref_lo[dying_entry] + timeout / 64 + 1;
    dying_stage = monitor.count_zero + 2 * (4 * dying_dest) + 2;
    while (monitor.tick_at(dying_stage - 1) < death_tick)
      dying_stage += 512;
    live_stage = dying_stage - 8 * (dying_dest - live_dest);
    if (live_stage - 40 < quiet_from + 512 + 128)
      fail($sformatf("merge slot: the live word's visit at %0d comes before the stale marks settle at %0d",
                     live_stage, quiet_from + 512 + 128));
    if (dying_stage < monitor.death_min[dying_entry] || dying_stage > monitor.death_max[dying_entry])
      fail($sformatf("merge slot: visit at %0d outside the model's death window %0d to %0d",
                     dying_stage, monitor.death_min[dying_entry], monitor.death_max[dying_entry]));

    // one burst on each word, the first reply taken in cycle 6
    reply_burst(live_dest, live_stage, live_taken);
    reply_burst(dying_dest, dying_stage, dying_taken);
    live_text = "";
    dying_text = "";
    foreach (live_taken[i])
      live_text = {live_text, $sformatf(" %0d", live_taken[i])};
    foreach (dying_taken[i])
      dying_text = {dying_text, $sformatf(" %0d", dying_taken[i])};
    $display("merge slot: burst taken at cycles%s after the live word's stage,%s after the dying word's",
             live_text, dying_text);
    if (live_taken.size() != 8 || live_taken[0] != -4)
      fail($sformatf("merge slot: burst on the live word taken at cycles%s, expected the first at -4", live_text));
    same = live_taken.size() == dying_taken.size();
    foreach (live_taken[i])
      if (same && live_taken[i] != dying_taken[i])
        same = 0;
    if (!same)
      fail($sformatf("merge slot: bank 3 took the burst at cycles%s after the stage of a death, against%s after a word without change",
                     dying_text, live_text));

    // the death was written at this visit, not one pass later
    while (now < dying_stage + 300)
      next_cycle();
    for (int l = 0; l < 4; l++)
      present(l, flow_of(l, 1203), dying_dest, 32'h1 << 6, 0, -2);
    next_cycle();
    for (int l = 0; l < 4; l++)
      present(l, flow_of(l, 1204), live_dest, 32'h1 << 6, 0, 6);
    run_cycles(12);
  endtask

  task automatic reply_burst(int dest, longint stage, output longint taken [$]);
    int entry;
    entry = dest * 32 + 7;
    taken.delete();
    while (now + 1 < stage - 4)
      next_cycle();
    for (int i = 0; i < 8; i++)
      inject_reply(dest, 7);
    while (taken.size() < 8 && now < stage + 300) begin
      next_cycle();
      if (last_reply_time[entry] == now)
        taken.push_back(now - stage);
    end
  endtask

  task automatic test_stall();
    longint value;
    longint handshake;
    // 63 destinations, then the last one long after reset
    write_word(8, 0, (2 << 20) | (4 << 16) | 4, 0);
    write_word(8, 1, 12000, 0);
    write_word(8, 4, 1200, 0);
    write_word(8, 2, 'hFFFFFFFF, 0);
    write_word(8, 3, 'h7FFFFFFF, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 600 + 15 * p;
    tm_jitter = 20;
    tm_ready_mode = 2;
    tm_stall_from = now + 2000;
    tm_stall_to = tm_stall_from + 15000;
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 200, 0, 63, 0, 31, 4);
      gen_mode[l] = 2;
      gen_load[l] = 128;
    end
    while (now < tm_stall_to)
      next_cycle();
    write_word(8, 3, 'hFFFFFFFF, 0);
    run_cycles(9000 + 1200);
    drain();
    if (monitor.deaths_max != 0)
      fail($sformatf("model: %0d deaths possible in the stall run", monitor.deaths_max));
    read_word(8, 7, value);
    if (value != 0)
      fail($sformatf("%0d paths died in the stall run", value));

    // Destination 40 alone is probed, then the request port stalls until the
    // sweep has marked its entries stale. Fifteen more destinations lengthen
    // the round past their age, so only the stale bit restarts their timers
    // at the next issues. Its paths stay silent from then on and must not
    // time out before the restarted reference plus the timeout.
    write_word(8, 4, 100, 0);
    write_word(8, 2, 0, 0);
    write_word(8, 0, (2 << 20) | (4 << 16) | 8, 0);
    write_word(8, 3, 32'h1 << 8, 0);
    write_word(8, 1, 5000, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 40 + p;
    tm_jitter = 0;
    run_cycles(1500);
    while (!(monitor.last_dest == 40 && monitor.last_path == 31 && monitor.last_handshake == now))
      next_cycle();
    tm_stall_from = now + 1;
    tm_stall_to = now + 2700;
    run_cycles(2400);
    write_word(8, 2, 32'h7FFF, 0);
    while (now < tm_stall_to)
      next_cycle();
    for (int p = 0; p < 32; p++)
      tm_silent_from[40 * 32 + p] = now;
    run_cycles(1000);
    clear_flows();
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 16, 40, 40, 0, 31, 4);
      gen_mode[l] = 2;
      gen_load[l] = 100;
    end
    fresh_flows = 1;
    fixed_length = 0;
    run_cycles(3700);
    drain();
    fresh_flows = 0;
    fixed_length = -1;
    clear_flows();

    // A request held on a stalled port while every destination is disabled
    // and the interval is lengthened to 20,000 loads that interval at its
    // handshake. The shorter interval and the destination written after it
    // wait for that timer.
    tm_stall_from = now;
    tm_stall_to = now + 100000;
    run_cycles(40);
    write_word(8, 2, 0, 0);
    write_word(8, 3, 0, 0);
    write_word(8, 0, (2 << 20) | (4 << 16) | 20000, 0);
    tm_stall_to = now;
    run_cycles(20);
    handshake = monitor.last_handshake;
    write_word(8, 0, (2 << 20) | (4 << 16) | 32, 0);
    write_word(8, 2, 32'h1 << 7, 0);
    while (monitor.last_handshake == handshake && now < handshake + 20000 + 300)
      next_cycle();
    if (monitor.last_handshake != handshake + 20000)
      fail($sformatf("request after the 20,000-cycle interval at %0d cycles", monitor.last_handshake - handshake));
  endtask

  task automatic test_config();
    bit [63:0] beats [$];
    bit        lasts [$];
    int        status;
    longint    words [$];
    longint    value;
    int        values [$];

    // malformed packets, one of each kind
    beats = {header_of(3, 12, 1, 0, 1)};
    lasts = {1'b1};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 5, 2, 0, 1)};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 13, 3, 0, 1)};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 12, 4, 0, 0)};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 12, 5, 0, 9)};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 4, 6, 0, 1)};
    transact(beats, lasts, status, words);
    beats = {header_of(2, 12, 7, 0, 1), 64'h5};
    lasts = {1'b0, 1'b1};
    transact(beats, lasts, status, words);
    beats = {header_of(1, 12, 8, 1, 2), 64'h11};
    lasts = {1'b0, 1'b1};
    transact(beats, lasts, status, words);
    beats = {header_of(1, 12, 9, 1, 1), 64'h12, 64'h13};
    lasts = {1'b0, 1'b0, 1'b1};
    transact(beats, lasts, status, words);
    beats = {header_of(1, 12, 10, 1, 0)};
    lasts = {1'b1};
    transact(beats, lasts, status, words);
    read_word(12, 1, value);
    if (value != 0)
      fail("a malformed write changed SCRATCH");

    // slice registers, read-only writes, unknown addresses, wrapping addresses
    read_words(12, 0, 4, words);
    write_word(12, 1, 'h5A5AA5A5, 0);
    write_word(12, 0, 1, 2);
    write_word(12, 2, 1, 2);
    write_word(12, 7, 1, 2);
    read_words(12, 30, 4, words);
    values = {1, 2, 'h12345678};
    write_words(12, 31, values, status);
    if (status != 2)
      fail("write across SLICE_ID and an unknown address was not refused");
    read_word(12, 1, value);

    // lane registers: refused control words, all-lanes write, read-only counters
    write_word(0, 0, 'h8340, 2);
    write_word(1, 0, 'h8044, 2);
    write_word(2, 2, 5, 2);
    write_word(3, 9, 5, 2);
    write_word(4, 1, 300, 0);
    for (int l = 0; l < 4; l++)
      read_words(l, 0, 8, words);
    beats = {header_of(2, 4, 11, 0, 1)};
    lasts = {1'b1};
    transact(beats, lasts, status, words);

    // monitor rules: refused words keep the old value, others are written
    write_word(8, 5, 1, 2);
    write_word(8, 12, 1, 2);
    write_word(8, 0, (2 << 20) | (3 << 16) | 4, 0);
    write_word(8, 1, 6000, 0);
    write_word(8, 4, 3000, 0);
    write_word(8, 2, 'hFF, 2);
    read_words(8, 0, 10, words);
    write_word(8, 0, (2 << 20) | (8 << 16) | 4, 0);
    write_word(8, 2, 'hFF, 0);
    write_word(8, 1, 4000, 2);
    write_word(8, 0, (2 << 20) | (8 << 16) | 3, 2);
    write_word(8, 0, (2 << 20) | (1 << 16) | 4, 2);
    values = {(2 << 20) | (8 << 16) | 4, 4500, 'hFF, 0, 3000};
    write_words(8, 0, values, status);
    read_words(8, 0, 10, words);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 400 + 20 * p;
    tm_jitter = 8;

    // counters read as they increment, and a gap write during traffic
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 300, 0, 7, 0, 31, 6);
      gen_mode[l] = 1;
    end
    gen_phase = now;
    cfg_out_ready_percent = 70;
    for (int i = 0; i < 40; i++) begin
      read_word(i % 4, 2, value);
      read_word(8, 5, value);
      if (i == 20)
        write_word(4, 1, 40, 0);
      if (i == 30)
        write_word(8, 0, (2 << 20) | (8 << 16) | 8, 0);
    end
    // decision counters read across a carry out of their low byte, which only
    // the byte-0 snapshot keeps consistent
    for (int k = 0; k < 12; k++) begin
      int lane;
      lane = k % 4;
      while (((lanes[lane].count_decisions + 10 + k / 4 * 3) & 255) != 0)
        next_cycle();
      read_word(lane, 2, value);
    end
    read_words(0, 0, 8, words);
    read_words(8, 0, 10, words);
    read_words(12, 0, 4, words);
    cfg_out_ready_percent = 100;
    drain();

    // every bit of LANE_CTRL and GAP_TIMEOUT both ways in every lane, with
    // traffic stopped, then eight-word reads
    begin
      int control_patterns [4];
      int gap_patterns [4];
      control_patterns = '{'h5A5A, 'hA5A5, 'hFFFF, 'h1111};
      gap_patterns = '{'h0AAA, 'h1555, 'h1FFF, 'h0001};
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
          values = {control_patterns[(k + l) % 4], gap_patterns[(k + l) % 4]};
          write_words(l, 0, values, status);
          if (status != 0)
            fail($sformatf("lane %0d: write of LANE_CTRL 0x%04x and GAP_TIMEOUT 0x%04x gave status %0d",
                           l, control_patterns[(k + l) % 4], gap_patterns[(k + l) % 4], status));
        end
        for (int l = 0; l < 4; l++)
          read_words(l, 0, 8, words);
      end
      values = {'h8344, 512};
      write_words(4, 0, values, status);
      for (int l = 0; l < 4; l++)
        read_words(l, 0, 2, words);
    end
    read_words(8, 0, 8, words);
    read_words(8, 1, 7, words);
    read_words(12, 0, 8, words);

    decay_every_shift();
  endtask

  function bit decay_left(int shift);
    for (int l = 0; l < 4; l++) begin
      for (int p = 0; p < 32; p++) begin
        if (lanes[l].rate_of(p) >= (1 << shift))
          return 1;
      end
    end
    return 0;
  endfunction

  // For DECAY_SHIFT 3 to 11, with a decay in every cycle, the 32 estimators
  // of every lane rise to 4000 in consecutive cycles and decay until the
  // shift leaves nothing to take. Path p then stays one decay ahead of path
  // p + 1, so new flows of destination 40 (no metric) masked to the two take
  // path p unless one estimator decays by other than rate >> DECAY_SHIFT.
  // The shift only grows, so what is left below 2^DECAY_SHIFT stays put
  // while each write is committed.
  task automatic decay_every_shift();
    int key;
    key = 0;
    for (int shift = 3; shift <= 11; shift++) begin
      write_word(4, 0, (shift << 8) | 4, 0);
      for (int p = 0; p < 32; p++) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(p, 1000 + shift), 40, 32'h1 << p, 4000, p);
        next_cycle();
      end
      for (int i = 0; decay_left(shift); i++) begin
        if (i % 100 != 99) begin
          for (int l = 0; l < 4; l++)
            present(l, flow_of(key & 255, 1100 + (key >> 8)), 40, 32'h3 << (i % 31), 0, -1);
          key++;
        end
        next_cycle();
      end
      run_cycles(12);
    end
  endtask

  task automatic test_queue();
    longint value;
    longint exact_before;

    first_rows_burst();

    // small depths code exactly: path p and path 16 + p at depth p, then new
    // flows choose between neighbours (no latency, rates at zero)
    for (int p = 0; p < 16; p++) begin
      set_queue_depth(p, p);
      set_queue_depth(16 + p, p);
    end
    run_cycles(3000);
    for (int p = 0; p < 16; p++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(4 * p + l, 3000 + p), l, (32'h1 << p) | (32'h1 << (16 + p)), 8, p);
      next_cycle();
      if (p < 15) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(4 * p + l, 3100 + p), l, (32'h1 << (p + 1)) | (32'h1 << (16 + p)), 8, 16 + p);
        next_cycle();
      end
    end
    run_cycles(12);
    for (int p = 0; p < 32; p++)
      set_queue_depth(p, 0);

    for (int l = 0; l < 4; l++) begin
      for (int d = 0; d < 4; d++) begin
        flow_hash[l].push_back($urandom);
        flow_dest[l].push_back(d);
        flow_cand[l].push_back(32'h1 << 3);
        flow_hash[l].push_back($urandom);
        flow_dest[l].push_back(d);
        flow_cand[l].push_back((32'h1 << 3) | (32'h1 << 4));
      end
      add_flows(l, 20, 0, 3, 0, 7, 3);
      gen_mode[l] = 2;
      gen_load[l] = 300;
    end
    run_cycles(1000);
    qd_next = 1;
    qd_next_path = 3;
    qd_next_depth = 65535;
    run_cycles(4000);
    // the full queue must not read as dead
    for (int l = 0; l < 4; l++) begin
      present(l, $urandom, 1, 32'h1 << 3, 64, 3);
      next_cycle();
    end
    qd_next = 1;
    qd_next_path = 4;
    qd_next_depth = 3000;
    run_cycles(3000);
    qd_next = 1;
    qd_next_path = 3;
    qd_next_depth = 0;
    run_cycles(3000);
    drain();

    // latency estimate against a queue code: new flows of destination 5 move
    // from path 0 to path 1 once path 0's averaged latency passes path 1's queue
    clear_flows();
    write_word(8, 0, (2 << 20) | (4 << 16) | 128, 0);
    write_word(8, 2, 32'h1 << 5, 0);
    tm_rtt[0] = 1000;
    qd_next = 1;
    qd_next_path = 1;
    qd_next_depth = 520;
    fresh_flows = 1;
    for (int l = 0; l < 4; l++) begin
      flow_hash[l].push_back(0);
      flow_dest[l].push_back(5);
      flow_cand[l].push_back(32'h3);
      gen_mode[l] = 2;
      gen_load[l] = 40;
    end
    run_cycles(5 * 4096);
    drain();
    fresh_flows = 0;
    if (last_select[5 * 32 + 0] < 0 || last_select[5 * 32 + 1] < 0)
      fail("destination 5 did not use both paths 0 and 1");

    // exact latency averages: destination 6 alone, short round trips on paths
    // 16 to 31, first taken as sampled, then averaged by eight towards longer ones
    clear_flows();
    write_word(8, 4, 200, 0);
    write_word(8, 0, (0 << 20) | (4 << 16) | 16, 0);
    write_word(8, 2, 32'h1 << 6, 0);
    tm_jitter = 0;
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = p < 16 ? 40 : 3 + (p - 16);
    fixed_length = 0;
    fresh_flows = 1;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 15; i++) begin
        flow_hash[l].push_back(0);
        flow_dest[l].push_back(6);
        flow_cand[l].push_back(32'h3 << (16 + i));
      end
      add_flows(l, 8, 6, 6, 16, 31, 3);
      gen_mode[l] = 2;
      gen_load[l] = 60;
    end
    exact_before = 0;
    for (int l = 0; l < 4; l++)
      exact_before -= lanes[l].exact_nonzero;
    run_cycles(4500);
    write_word(8, 0, (1 << 20) | (4 << 16) | 16, 0);
    for (int p = 16; p < 32; p++)
      tm_rtt[p] = 3 + 3 * (p - 16);
    run_cycles(6500);
    drain();
    for (int l = 0; l < 4; l++)
      exact_before += lanes[l].exact_nonzero;
    if (exact_before < 200)
      fail($sformatf("only %0d decisions of the latency phase were checked exactly against non-zero metrics", exact_before));
    fresh_flows = 0;
    clear_flows();

    // A lane must use the newest pending row alone while the table also holds
    // an older row of the destination. The queue code of path 0 alternates
    // between 0x1E and 0x21 (their OR is 0x3F) and path 4 stays at 0x30, so
    // path 0 is always the cheaper. Bursts of descriptors over all
    // destinations hold the pending rows in the buffer while they are used.
    clear_flows();
    set_queue_depth(4, 112);
    for (int burst = 0; burst < 60; burst++) begin
      set_queue_depth(0, burst % 2 == 0 ? 44 : 52);
      for (int i = 0; i < 110; i++) begin
        for (int l = 0; l < 4; l++)
          present(l, flow_of(i, 3300 + burst), (i + 16 * l) % 64, 32'h11, 0, -1);
        next_cycle();
        if (i == 55) begin
          qd_next = 1;
          qd_next_path = 0;
          qd_next_depth = burst % 2 == 0 ? 52 : 44;
        end
      end
      run_cycles(40);
    end

    // Saturated estimators: paths 6 and 22 are driven past every accepted
    // width. The queue codes of the paths beside them sit just below the
    // saturated code of each width 12 to 16 on the higher paths (0x7F to 0xBF)
    // and eight below it on the lower paths (0x78 to 0xB8), with 0xC0 last.
    write_word(4, 0, 'hF104, 0);
    for (int k = 0; k < 6; k++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(100 + l, 3200 + k), 9, 32'h1 << 6, 16383, 6);
      next_cycle();
      for (int l = 0; l < 4; l++)
        present(l, flow_of(110 + l, 3210 + k), 9, 32'h1 << 22, 16383, 22);
      next_cycle();
    end
    set_queue_depth(6, 0);
    set_queue_depth(22, 0);
    for (int i = 0; i < 6; i++) begin
      int upper;
      int lower;
      upper = i < 5 ? (31 << (7 + i)) - 16 : 65535;
      lower = i < 5 ? (24 << (7 + i)) - 16 : 65535;
      set_queue_depth(i, lower);
      set_queue_depth(7 + i, upper);
      set_queue_depth(16 + i, lower);
      set_queue_depth(23 + i, upper);
    end
    run_cycles(3000);
    for (int i = 0; i < 6; i++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(120 + l, 3220 + 4 * i), 9, (32'h1 << 6) | (32'h1 << i), 0, -1);
      next_cycle();
      for (int l = 0; l < 4; l++)
        present(l, flow_of(120 + l, 3221 + 4 * i), 9, (32'h1 << 6) | (32'h1 << (7 + i)), 0, -1);
      next_cycle();
      for (int l = 0; l < 4; l++)
        present(l, flow_of(120 + l, 3222 + 4 * i), 9, (32'h1 << 22) | (32'h1 << (16 + i)), 0, -1);
      next_cycle();
      for (int l = 0; l < 4; l++)
        present(l, flow_of(120 + l, 3223 + 4 * i), 9, (32'h1 << 22) | (32'h1 << (23 + i)), 0, -1);
      next_cycle();
    end
    run_cycles(12);
    fixed_length = -1;
  endtask

  // Every path of destinations 62 and 63 dies, and later one of them answers
  // every three row slots, 63 before 62, while lane 0 has one idle cycle in
  // 32 and so takes one row per slot. The urgent rows then always wrap round
  // to the lowest urgent destination, and each answer costs one row, so the
  // round robin keeps two rows in three. A queue-code change of path 12 in
  // the first of those cycles must reach the rows of all other destinations
  // within 74 row slots plus the urgent rows read meanwhile. New flows of
  // paths 12 and 20 tie at first and take path 12, and once the rule's slots
  // have passed they must take path 20.
  task automatic test_round_robin_share();
    bit [31:0] mask;
    int        answer_list [$];
    int        answered;
    int        alive;
    longint    last_death;
    longint    change_time;
    longint    next_answer;
    int        slots;
    int        urgent_rows;

    mask = (32'h1 << 12) | (32'h1 << 20);
    for (int d = 63; d >= 62; d--) begin
      for (int p = 0; p < 32; p++)
        answer_list.push_back(d * 32 + p);
    end

    // DEATHS
    // Two destinations at interval 4 give a round of 256 cycles, so a
    // timeout of 900 and a miss limit of 4 keep the configuration rule.
    while (now < monitor.init_end_max + 8)
      next_cycle();
    write_word(8, 4, 100, 0);
    write_word(8, 0, (2 << 20) | (4 << 16) | 4, 0);
    write_word(8, 1, 900, 0);
    foreach (answer_list[i])
      tm_silent_from[answer_list[i]] = 0;
    write_word(8, 3, 'hC0000000, 0);
    alive = answer_list.size();
    while (alive > 0 && now < monitor.init_end_max + 8000) begin
      next_cycle();
      alive = 0;
      foreach (answer_list[i]) begin
        if (monitor.state[answer_list[i]] != 2)
          alive++;
      end
    end
    write_word(8, 3, 0, 0);
    if (alive > 0)
      fail($sformatf("bench: %0d paths of destinations 62 and 63 still alive before the answers", alive));

    // The model counts urgent changes from 4096 cycles before a change,
    // so the deaths must be older than that or they would widen the window.
    last_death = metrics.urgent_times.size() > 0 ? metrics.urgent_times[metrics.urgent_times.size() - 1] : now;
    while (now <= last_death + 4096 + 32)
      next_cycle();

    // ONE ROW PER SLOT
    // An idle cycle in 32 rather than 126 gives the same row slots in a
    // quarter of the cycles.
    clear_flows();
    fresh_flows = 1;
    fixed_length = 0;
    for (int d = 0; d < 62; d++) begin
      flow_hash[0].push_back(0);
      flow_dest[0].push_back(d);
      flow_cand[0].push_back(mask);
    end
    gen_phase = now;
    gen_period[0] = 32;
    gen_mode[0] = 1;
    run_cycles(3 * 32);

    // TIED BEFORE THE CHANGE
    for (int d = 0; d < 62; d++) begin
      present(1, flow_of(d, 3400), d, mask, 0, 12);
      next_cycle();
    end
    run_cycles(12);

    // CHANGE AND ANSWERS
    qd_next = 1;
    qd_next_path = 12;
    qd_next_depth = 3000;
    next_cycle();
    change_time = now;
    next_answer = now;
    answered = 0;
    forever begin
      if (now >= next_answer && answered < answer_list.size()) begin
        inject_reply(answer_list[answered] / 32, answer_list[answered] % 32);
        answered++;
        next_answer += 3 * 32;
      end

      // row slots and urgent changes as the model counts them
      slots = 0;
      foreach (metrics.slot_times[i]) begin
        if (metrics.slot_times[i] > change_time + 2)
          slots++;
      end
      urgent_rows = 0;
      foreach (metrics.urgent_times[i]) begin
        if (metrics.urgent_times[i] > change_time + 2 - 4096 && metrics.urgent_times[i] <= now)
          urgent_rows++;
      end
      if (slots >= metrics.rows_ahead_normal + urgent_rows)
        break;
      if (now > change_time + 40000) begin
        fail("bench: the row slots of the queue-code change did not pass within 40,000 cycles");
        break;
      end
      next_cycle();
    end

    // CHANGED IN EVERY ROW
    for (int d = 0; d < 62; d++) begin
      present(1, flow_of(d, 3401), d, mask, 0, 20);
      next_cycle();
    end
    run_cycles(12);
    drain();
    fresh_flows = 0;
    fixed_length = -1;
    clear_flows();

    $display("round-robin share: %0d answers of dead paths, queue code in force after %0d row slots with %0d urgent changes",
             answered, slots, urgent_rows);
    if (answered < 30)
      fail($sformatf("only %0d paths of destinations 62 and 63 answered before the rule's row slots passed", answered));
  endtask

  // accesses right after a reset: ignored in the first three cycles, taken in the fourth
  task automatic check_after_reset(bit config_in_first_cycle);
    bit [63:0] beats [$];
    bit        lasts [$];
    int        status;
    longint    words [$];
    beats = {header_of(2, 12, 1, 0, 2)};
    lasts = {1'b1};
    for (int l = 0; l < 4; l++)
      present(l, flow_of(200 + l, 900), 0, 32'h1 << 2, 64, -1);
    if (config_in_first_cycle)
      start_packet(beats, lasts);
    else
      packet_checked = 1;
    next_cycle();
    if (cfg_in_ready)
      fail("cfg_in_ready high in the first cycle after reset");
    run_cycles(2);
    if (cfg_in_ready)
      fail("cfg_in_ready high in the third cycle after reset");
    for (int l = 0; l < 4; l++)
      present(l, flow_of(204 + l, 901), 0, 32'h1 << 2, 64, 2);
    if (config_in_first_cycle)
      wait_packet(status, words);
    else
      transact(beats, lasts, status, words);
    run_cycles(20);
  endtask

  task automatic test_reset();
    longint value;
    // random start, then the minimum reset
    judge = 0;
    random_inputs = 1;
    for (int i = 0; i < 48; i++) begin
      pin_reset = i == 47 ? 1'b1 : 1'($urandom);
      next_cycle();
    end
    judge = 1;
    random_inputs = 0;
    pin_reset = 0;
    run_cycles(16);
    pin_reset = 1;
    check_after_reset(1);

    // reset in the middle of traffic, probes and a configuration packet
    write_word(8, 0, (2 << 20) | (4 << 16) | 8, 0);
    write_word(8, 1, 5000, 0);
    write_word(8, 4, 500, 0);
    write_word(8, 2, 'hF, 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 150 + 5 * p;
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 100, 0, 3, 0, 31, 5);
      gen_mode[l] = 1;
    end
    gen_phase = now;
    run_cycles(1500);
    begin
      bit [63:0] beats [$];
      bit        lasts [$];
      beats = {header_of(1, 12, 3, 1, 2), 64'h77, 64'h88};
      lasts = {1'b0, 1'b0, 1'b1};
      start_packet(beats, lasts);
    end
    run_cycles(1);
    // agents go on until the reset reaches the pins, then random inputs
    pin_reset = 0;
    run_cycles(4);
    random_inputs = 1;
    run_cycles(12);
    random_inputs = 0;
    pin_reset = 1;
    clear_flows();
    for (int l = 0; l < 4; l++)
      gen_mode[l] = 0;
    check_after_reset(0);
    for (int l = 0; l < 4; l++)
      read_words(l, 0, 7, value_words);
    read_words(8, 0, 8, value_words);
    read_words(8, 8, 2, value_words);
    read_words(12, 0, 4, value_words);

    // probing and traffic again after the reset
    write_word(8, 0, (2 << 20) | (4 << 16) | 8, 0);
    write_word(8, 1, 5000, 0);
    write_word(8, 4, 500, 0);
    write_word(8, 2, 'h3, 0);
    for (int l = 0; l < 4; l++) begin
      add_flows(l, 100, 0, 3, 0, 31, 5);
      gen_mode[l] = 2;
      gen_load[l] = 600;
    end
    run_cycles(2500);
    drain();

    // Path 0 is made the dearest in every row, so the lanes' row slots hold
    // such beats across the next reset. Rows after it are all zeros, and a
    // beat left from before the reset would steer these decisions to path 1.
    set_queue_depth(0, 3000);
    run_cycles(600);

    // a longer reset with quiet inputs
    reset_pulse(40);
    check_after_reset(1);
    while (now < monitor.init_end_max + 40)
      next_cycle();
    for (int d = 0; d < 64; d++) begin
      for (int l = 0; l < 4; l++)
        present(l, flow_of(d, 950), d, 32'h3, 0, 0);
      next_cycle();
    end
    run_cycles(12);
    read_word(8, 9, value);
  endtask

  task automatic test_random();
    longint value;
    int     phase_cycles;
    len_mix = 1;
    write_word(8, 0, (2 << 20) | (4 << 16) | 8, 0);
    write_word(8, 1, 6000, 0);
    write_word(8, 4, 800, 0);
    write_word(8, 2, 32'h0000_0301 | (32'h1 << rand_range(10, 31)), 0);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = rand_range(100, 600);
    tm_jitter = 40;
    tm_ready_mode = 1;
    tm_ready_percent = 85;
    qd_random_period = 300;
    cfg_out_ready_percent = 80;
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 64; i++) begin
        // half the flows share eight sets
        flow_hash[l].push_back(i < 32 ? flow_of(8 * l + (i % 8), i) : $urandom);
        flow_dest[l].push_back(i % 8 == 7 ? 40 : rand_range(0, 15));
        flow_cand[l].push_back(random_mask(0, 31, rand_range(1, 10)));
      end
    end
    gen_phase = now;
    for (int phase = 0; phase < 12; phase++) begin
      for (int l = 0; l < 4; l++) begin
        gen_mode[l] = rand_range(0, 2);
        gen_load[l] = rand_range(50, 1000);
      end
      // some paths go silent for a while
      if (phase % 3 == 1) begin
        int d;
        int p;
        d = 0;
        p = rand_range(0, 31);
        for (int dd = 0; dd < 64; dd++) begin
          tm_silent_from[dd * 32 + p] = now;
          tm_silent_to[dd * 32 + p] = now + 9000;
        end
      end
      phase_cycles = 1500;
      for (int i = 0; i < phase_cycles; i += 150) begin
        int pick;
        pick = rand_range(0, 6);
        case (pick)
          0: read_word(rand_range(0, 3), rand_range(0, 7), value);
          1: read_word(8, rand_range(0, 10), value);
          2: read_word(12, rand_range(0, 4), value);
          3: write_word(rand_range(0, 4), 1, rand_range(50, 600), 0);
          4: write_word(12, 1, int'($urandom), 0);
          5: if (monitor.count_known)
               insert_reply(now, 40, rand_range(0, 31), int'((now - monitor.count_zero - rand_range(50, 500)) & 65535));
          default: run_cycles(40);
        endcase
        run_cycles(rand_range(20, 120));
      end
    end
    drain();
    read_word(8, 7, value);
  endtask

  // Four destinations probed at the shortest interval keep every bank's update
  // queue busy, while the sweep marks the entries of the other 60 destinations
  // stale, and a stale mark gives way to a waiting update. Paths 24, 27, 29 and
  // 30, one in each bank, never reply. Their dead flags meet those dropped
  // stale marks in the same passes and must still reach the lanes in time. A
  // miss limit of 15 leaves every death to the timeout.
  task automatic test_retry_drops();
    bit [31:0] dead_paths;
    int        dead_list [$];
    int        probe_timeout;
    longint    stop_time;
    real       worst;
    int        worst_entry;
    int        deaths;
    longint    value;
    dead_paths = (32'h1 << 24) | (32'h1 << 27) | (32'h1 << 29) | (32'h1 << 30);
    probe_timeout = 1600;
    write_word(8, 0, (2 << 20) | (15 << 16) | 4, 0);
    write_word(8, 1, probe_timeout, 0);
    write_word(8, 4, 400, 0);
    for (int p = 0; p < 32; p++) begin
      tm_rtt[p] = 100 + 3 * p;
      if (dead_paths[p])
        dead_list.push_back(p);
    end
    for (int d = 0; d < 64; d++) begin
      for (int p = 0; p < 32; p++) begin
        if (dead_paths[p])
          tm_silent_from[d * 32 + p] = 0;
      end
    end

    // lane l has one flow per destination on dead path l alone, among 256
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 256; i++) begin
        flow_hash[l].push_back($urandom);
        flow_dest[l].push_back(i % 4);
        flow_cand[l].push_back(i < 4 ? 32'h1 << dead_list[l] : random_mask(0, 31, 4) & ~dead_paths);
      end
      gen_mode[l] = 1;
    end
    gen_phase = now;
    write_word(8, 2, 'hF, 0);
    stop_time = monitor.init_end_max + probe_timeout + 12000;
    while (now < stop_time)
      next_cycle();
    drain();

    worst = -1.0e9;
    worst_entry = -1;
    deaths = 0;
    for (int k = 0; k < 2048; k++) begin
      if (monitor.state[k] == 2) begin
        real figure;
        deaths++;
        figure = (real'(last_select[k]) - real'(monitor.death_reference_of(k))) * period_ns / 1000.0;
        if (last_select[k] >= 0 && figure > worst) begin
          worst = figure;
          worst_entry = k;
        end
      end
    end
    if (worst < -1.0e8)
      worst = 0.0;
    $display("FIGURE dead_path_us %0.3f", worst);
    if (worst_entry >= 0)
      $display("latest dead path: path %0d of destination %0d, selected %0.3f us after its timeout",
               worst_entry % 32, worst_entry / 32, worst);
    if (deaths < 16)
      fail($sformatf("only %0d entries died, expected paths 24, 27, 29 and 30 of destinations 0 to 3", deaths));
    if (worst > 8.0)
      fail($sformatf("a dead path was selected %0.3f us after its timeout", worst));
    read_word(8, 7, value);
  endtask

  // PHASES
  // A phase is a further test in the run of a host test. It starts as a run
  // does, from the agents' first settings and a pin reset of the minimum
  // length, so it relies on nothing that the host test left behind.
  task automatic start_phase(string name);
    // host test ends as a run ends
    drain();
    run_cycles(20);

    // first settings and a fresh watchdog
    default_agents();
    phase_name = name;
    phase_errors_from = error_count;
    max_cycles = now + 120000;
    $display("phase %s: pin reset at cycle %0d", name, now + 1);

    // The lane models clear their set-state counts when the reset ends, so
    // the host test's counts are kept for the run's summary.
    reset_pulse(16);
    for (int l = 0; l < 4; l++) begin
      host_splits += lanes[l].count_splits;
      host_dropped += lanes[l].count_dropped;
    end
    run_cycles(8);
  endtask

  // Paths of destinations 0 to 62 other than path 5 fall silent and answer
  // again in alternate phases of 20,000 cycles, one of them starting every 20
  // cycles in shuffled order, so a dead flag of a lower destination changes
  // about once every ten cycles. Path 5 of destination 63 then falls silent
  // for good. Its urgent row must still reach every lane within the budget,
  // or its pinned flowlets keep it.
  task automatic test_urgent_order();
    int     flapping [$];
    int     victim;
    int     changes;
    longint flap_from;
    longint silent_at;
    longint reference;
    longint stop_time;
    real    figure;
    real    worst;
    bit     late_seen;
    longint value;

    // least timeout for 64 destinations at interval 4
    write_word(8, 4, 2048, 0);
    write_word(8, 0, (2 << 20) | (3 << 16) | 4, 0);
    write_word(8, 1, 10753, 0);
    write_word(8, 2, 'hFFFFFFFF, 0);
    write_word(8, 3, 'hFFFFFFFF, 0);
    write_word(8, 1, 10752, 2);
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 300 + 4 * p;
    tm_rtt[5] = 1;
    tm_jitter = 3;

    // half the flows for destination 63 with path 5 among their candidates
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 256; i++) begin
        flow_hash[l].push_back($urandom);
        if (i % 2 == 0) begin
          flow_dest[l].push_back(63);
          flow_cand[l].push_back((32'h1 << 5) | random_mask(12, 31, 3));
        end else begin
          flow_dest[l].push_back((i / 2) % 63);
          flow_cand[l].push_back(random_mask(0, 31, 4));
        end
      end
      gen_mode[l] = 1;
      gen_shift[l] = 33 * l;
    end
    gen_phase = now;

    victim = 63 * 32 + 5;
    for (int d = 0; d < 63; d++) begin
      for (int p = 0; p < 32; p++) begin
        if (p != 5)
          flapping.push_back(d * 32 + p);
      end
    end
    flapping.shuffle();
    flap_from = now;
    silent_at = flap_from + 30000;
    reference = -1;
    stop_time = -1;
    late_seen = 0;
    while (stop_time < 0 || now < stop_time) begin
      if ((now - flap_from) % 20 == 0) begin
        int slot;
        slot = int'(((now - flap_from) % 40000) / 20);
        if (slot < flapping.size()) begin
          tm_silent_from[flapping[slot]] = now;
          tm_silent_to[flapping[slot]] = now + 20000;
        end
      end
      if (now == silent_at)
        tm_silent_from[victim] = now;

      // the last reply of path 5 comes within four cycles of its handshake
      if (now == silent_at + 100) begin
        reference = monitor.death_reference_of(victim);
        stop_time = reference + longint'(12000.0 / period_ns);
      end
      if (reference >= 0 && !late_seen) begin
        figure = (real'(last_select[victim]) - real'(reference)) * period_ns / 1000.0;
        if (figure > 8.0) begin
          fail($sformatf("path 5 of destination 63 chosen %0.3f us after its probe timeout", figure));
          late_seen = 1;
        end
      end
      next_cycle();
    end
    drain();

    // Printed as text, since a second dead_path_us figure in the run would
    // replace the host test's.
    reference = monitor.death_reference_of(victim);
    worst = (real'(last_select[victim]) - real'(reference)) * period_ns / 1000.0;
    $display("urgent order: path 5 of destination 63 last chosen %0.3f us after its probe timeout", worst);
    if (monitor.state[victim] != 2)
      fail("model: path 5 of destination 63 should have died");
    if (last_select[victim] <= reference)
      fail($sformatf("path 5 of destination 63 was last chosen %0.3f us before its probe timeout, so the run tested nothing", -worst));
    if (worst > 8.0 && !late_seen)
      fail($sformatf("path 5 of destination 63 chosen %0.3f us after its probe timeout", worst));

    // the dead flags of other rows must have kept changing meanwhile
    changes = 0;
    foreach (metrics.urgent_times[i]) begin
      if (metrics.urgent_times[i] > reference && metrics.urgent_times[i] <= stop_time)
        changes++;
    end
    $display("urgent order: %0d dead-flag changes from the timeout to the end, one per %0.1f cycles",
             changes, real'(stop_time - reference) / real'(changes > 0 ? changes : 1));
    if (changes * 20 < stop_time - reference)
      fail($sformatf("only %0d dead-flag changes in the %0d cycles after the timeout, fewer than one per 20",
                     changes, stop_time - reference));
    read_word(8, 7, value);
  endtask

  // One DEST_ENABLE_LO write while the prober is inside destination 23, sent
  // offset cycles after the handshake of its path 0, then the usual set
  // again. Offsets 0 to interval - 1 put the switch once in each cycle
  // between two requests, so one of them applies it in the cycle before a
  // request is due.
  task automatic leave_destination(int offset, bit [31:0] usual, bit [31:0] changed);
    while (!(monitor.last_handshake == now && monitor.last_dest == 23 && monitor.last_path == 0))
      next_cycle();
    run_cycles(offset);
    write_word(8, 2, changed, 0);
    write_word(8, 2, usual, 0);
  endtask

  task automatic enable_sweep(int interval);
    bit [31:0] low;
    bit [31:0] high;
    high = (32'h1 << (40 - 32)) | (32'h1 << (41 - 32));
    low = (32'h1 << 10) | (32'h1 << 23);
    write_word(8, 2, low, 0);
    write_word(8, 3, high, 0);
    for (int offset = 0; offset < interval; offset++)
      leave_destination(offset, low, (32'h1 << 10) | (32'h1 << 25) | (32'h1 << 26));
    low = (32'h1 << 10) | (32'h1 << 23) | (32'h1 << 30);
    write_word(8, 2, low, 0);
    for (int offset = 0; offset < interval; offset++)
      leave_destination(offset, low, (32'h1 << 10) | (32'h1 << 25));
  endtask

  // Requests against the enable set in force at every cycle: the first one
  // after reset, a time with no destination enabled, and destinations
  // disabled while their paths are probed, at intervals 5 and 16.
  task automatic test_prober_enable();
    max_cycles = now + 200000;
    for (int p = 0; p < 32; p++)
      tm_rtt[p] = 12 + p % 8;
    tm_jitter = 5;
    while (now < monitor.init_end_max + 8)
      next_cycle();
    write_word(8, 4, 400, 0);
    write_word(8, 1, 30000, 0);
    write_word(8, 0, (2 << 20) | (4 << 16) | 5, 0);
    start_prober_rules();

    // first request after reset, then none enabled for a while
    write_word(8, 3, 'hFFFFFFFF, 0);
    run_cycles(600);
    write_word(8, 3, 0, 0);
    run_cycles(200);
    write_word(8, 3, 'hFFFFFFFF, 0);
    run_cycles(300);
    enable_sweep(5);

    // interval 16, written with no destination enabled
    write_word(8, 2, 0, 0);
    write_word(8, 3, 0, 0);
    write_word(8, 0, (2 << 20) | (4 << 16) | 16, 0);
    run_cycles(100);
    write_word(8, 3, 'hFFFFFFFF, 0);
    run_cycles(1000);
    enable_sweep(16);
    run_cycles(200);

    $display("prober rules: %0d requests judged across %0d DEST_ENABLE writes", rule_requests, rule_writes);
    if (rule_requests < 1000)
      fail($sformatf("only %0d requests were judged against the prober's rules", rule_requests));
    rule_on = 0;
  endtask

  // END OF A RUN
  function void finish_run();
    $display("FIGURE latency_cycles %0d", max_latency);
    $display("checks: %0d exact, %0d with metric windows, %0d with non-zero metrics, %0d explicit",
             lanes[0].exact_checks + lanes[1].exact_checks + lanes[2].exact_checks + lanes[3].exact_checks,
             lanes[0].loose_checks + lanes[1].loose_checks + lanes[2].loose_checks + lanes[3].loose_checks,
             lanes[0].exact_nonzero + lanes[1].exact_nonzero + lanes[2].exact_nonzero + lanes[3].exact_nonzero,
             explicit_checks);
    $display("flowlet set states: %0d scrub splits, %0d states dropped by a later decision",
             host_splits + lanes[0].count_splits + lanes[1].count_splits + lanes[2].count_splits + lanes[3].count_splits,
             host_dropped + lanes[0].count_dropped + lanes[1].count_dropped + lanes[2].count_dropped + lanes[3].count_dropped);
    if (max_latency > 8)
      fail($sformatf("descriptor-to-path latency of %0d cycles", max_latency));
    if (phase_name != "" && error_count > phase_errors_from)
      $display("BENCH FAIL %s: %0d errors, %0d of them in phase %s", test_name, error_count,
               error_count - phase_errors_from, phase_name);
    else if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    metrics = new();
    for (int l = 0; l < 4; l++)
      lanes[l] = new(l);
    monitor = new(metrics);
    now = 0;
    max_cycles = 120000;
    error_count = 0;
    error_print_limit = 40;
    reset_low_from = -1;
    reset_high_from = -1;
    reset_end = 1 << 40;
    models_running = 0;
    max_latency = 0;
    explicit_checks = 0;
    phase_name = "";
    phase_errors_from = 0;
    host_splits = 0;
    host_dropped = 0;
    default_agents();
    cfg_busy = 0;
    refused_monitor_words = 0;
    packet_checked = 1;
    judge = 1;
    rule_on = 0;
    rise_from = -1;
    rise_to = -1;
    for (int l = 0; l < 4; l++) begin
      next_tag[l] = 0;
      seen_beats[l] = 0;
    end
    for (int k = 0; k < 2048; k++)
      last_select[k] = -1;
    same_entry_meetings = 0;
    word_meetings = 0;

    // quiet inputs and the pin reset from time zero
    rst_n = 1'b0;
    pin_reset = 0;
    scan_en = 0;
    scan_in = 0;
    for (int l = 0; l < 4; l++) begin
      dsc_valid[l] = 0;
      dsc_hash[l] = 0;
      dsc_dest[l] = 0;
      dsc_cand[l] = 0;
      dsc_len[l] = 0;
      dsc_tag[l] = 0;
    end
    prb_req_ready = 0;
    prb_rsp_valid = 0;
    prb_rsp_dest = 0;
    prb_rsp_path = 0;
    prb_rsp_stamp = 0;
    qd_valid = 0;
    qd_path = 0;
    qd_depth = 0;
    cfg_in_valid = 0;
    cfg_in_data = 0;
    cfg_in_last = 0;
    cfg_out_ready = 1;

    if (test_name != "reset") begin
      reset_low_from = 1;
      run_cycles(16);
      pin_reset = 1;
      run_cycles(8);
    end

    case (test_name)
      "workload":   test_workload();
      "flowlet":    test_flowlet();
      "wrap":       test_wrap();
      "dead_line":  test_dead(1);
      "dead_light": test_dead(0);
      "word":       test_word();
      "schedule":   test_schedule();
      "stall":      test_stall();
      "config": begin
        test_config();
        start_phase("prober_enable");
        test_prober_enable();
      end
      "queue": begin
        test_queue();
        start_phase("round_robin_share");
        test_round_robin_share();
      end
      "reset":      test_reset();
      "random":     test_random();
      "retry_drops": begin
        test_retry_drops();
        start_phase("urgent_order");
        test_urgent_order();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    run_cycles(20);
    finish_run();
  end

endmodule
