module alb_regbus_tb;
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

  // END POINTS
  // Index 0 is a lane, 1 the monitor and 2 the slice registers.
  localparam int ENDS = 3;

  logic       rst_n;
  logic       top_reset;
  logic       req_valid [ENDS];
  logic [7:0] req_data [ENDS];
  wire        rsp_valid [ENDS];
  wire        rsp_error [ENDS];
  wire  [7:0] rsp_data [ENDS];

  // The top's own logic takes its reset from a register, as the partitions do.
  always @(posedge clk)
    top_reset <= !rst_n;

  wire [5:0]  lane_scan_out;
  wire        lane_path_valid;
  wire [4:0]  lane_path_id;
  wire [7:0]  lane_path_tag;
  wire        lane_path_none;
  wire        lane_mtr_ready;

  alb_lane u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (lane_scan_out),
    .dsc_valid     (1'b0),
    .dsc_hash      (32'd0),
    .dsc_dest      (6'd0),
    .dsc_cand      (32'd0),
    .dsc_len       (14'd0),
    .dsc_tag       (8'd0),
    .path_valid    (lane_path_valid),
    .path_id       (lane_path_id),
    .path_tag      (lane_path_tag),
    .path_none     (lane_path_none),
    .mtr_valid     (1'b0),
    .mtr_ready     (lane_mtr_ready),
    .mtr_dest      (6'd0),
    .mtr_beat      (2'd0),
    .mtr_data      (64'd0),
    .cfg_req_valid (req_valid[0]),
    .cfg_req_data  (req_data[0]),
    .cfg_rsp_valid (rsp_valid[0]),
    .cfg_rsp_error (rsp_error[0]),
    .cfg_rsp_data  (rsp_data[0])
  );

  wire [5:0]  monitor_scan_out;
  wire        prb_req_valid;
  wire [5:0]  prb_req_dest;
  wire [4:0]  prb_req_path;
  wire [15:0] prb_req_stamp;
  wire        prb_rsp_ready;
  wire        mtr_valid;
  wire [5:0]  mtr_dest;
  wire [1:0]  mtr_beat;
  wire [63:0] mtr_data;

  alb_monitor u_monitor (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (monitor_scan_out),
    .prb_req_valid (prb_req_valid),
    .prb_req_ready (1'b1),
    .prb_req_dest  (prb_req_dest),
    .prb_req_path  (prb_req_path),
    .prb_req_stamp (prb_req_stamp),
    .prb_rsp_valid (1'b0),
    .prb_rsp_ready (prb_rsp_ready),
    .prb_rsp_dest  (6'd0),
    .prb_rsp_path  (5'd0),
    .prb_rsp_stamp (16'd0),
    .qd_valid      (1'b0),
    .qd_path       (5'd0),
    .qd_depth      (16'd0),
    .mtr_valid     (mtr_valid),
    .mtr_ready     (1'b1),
    .mtr_dest      (mtr_dest),
    .mtr_beat      (mtr_beat),
    .mtr_data      (mtr_data),
    .cfg_req_valid (req_valid[1]),
    .cfg_req_data  (req_data[1]),
    .cfg_rsp_valid (rsp_valid[1]),
    .cfg_rsp_error (rsp_error[1]),
    .cfg_rsp_data  (rsp_data[1])
  );

  alb_top_regs u_top_regs (
    .clk              (clk),
    .rst              (top_reset),
    .cfg_req_valid    (req_valid[2]),
    .cfg_req_data     (req_data[2]),
    .cfg_rsp_valid    (rsp_valid[2]),
    .cfg_rsp_error    (rsp_error[2]),
    .cfg_rsp_data     (rsp_data[2]),
    .packet_answered  (1'b0),
    .packet_malformed (1'b0)
  );

  // REGISTERS UNDER TEST
  // GAP_TIMEOUT of the lane, RTT_BOUND of the monitor and SCRATCH of the
  // slice: each is written whole by any committed word, with no rule that can
  // refuse it while no destination is enabled.
  string     end_name [ENDS] = '{"lane GAP_TIMEOUT", "monitor RTT_BOUND", "slice SCRATCH"};
  int        word_address [ENDS] = '{1, 4, 1};
  bit [31:0] held_bits [ENDS] = '{32'h1FFF, 32'hFFFF, 32'hFFFFFFFF};

  // register after byte 3 alone, with no other byte written since reset
  function automatic bit [31:0] after_byte3(int e, bit [7:0] byte3);
    return {byte3, 24'd0} & held_bits[e];
  endfunction

  // RUN STATE
  string  test_name;
  longint now;
  longint max_cycles;
  int     error_count;
  bit     pin_reset;
  longint reset_low_from;
  bit     judging;

  function void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0d: %s", now, text);
  endfunction

  // BUS AGENTS
  // A request's beats go out one a cycle, and its response is expected once
  // the last one is out. Outputs are judged from the fourth cycle of a reset,
  // when the registered reset has cleared them.
  bit [7:0] beats [ENDS][2];
  int       beats_left [ENDS];
  bit       waiting [ENDS];
  longint   last_beat [ENDS];
  bit       answered [ENDS];
  bit       answer_error [ENDS];
  bit [7:0] answer_data [ENDS];

  event cycle_done;

  always @(negedge clk) begin
    now++;
    if (now > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end

    // responses
    if (!pin_reset && reset_low_from >= 0 && now == reset_low_from + 4)
      judging = 1;
    for (int e = 0; e < ENDS; e++) begin
      if (judging && rsp_valid[e] !== 1'b0) begin
        if (rsp_valid[e] !== 1'b1 || !waiting[e]) begin
          fail($sformatf("%s: response beat with no request outstanding", end_name[e]));
        end else begin
          answered[e] = 1;
          answer_error[e] = rsp_error[e];
          answer_data[e] = rsp_data[e];
          waiting[e] = 0;
        end
      end
      if (waiting[e] && now - last_beat[e] > 8) begin
        fail($sformatf("%s: no response within eight cycles of the request", end_name[e]));
        waiting[e] = 0;
        answered[e] = 1;
      end
    end

    // pins
    if (!pin_reset && rst_n === 1'b1)
      reset_low_from = now;
    rst_n = pin_reset;
    for (int e = 0; e < ENDS; e++) begin
      if (beats_left[e] > 0) begin
        req_valid[e] = 1'b1;
        req_data[e] = beats[e][0];
        beats[e][0] = beats[e][1];
        beats_left[e]--;
        if (beats_left[e] == 0) begin
          waiting[e] = 1;
          last_beat[e] = now;
        end
      end else begin
        req_valid[e] = 1'b0;
        req_data[e] = 8'($urandom);
      end
    end
    ->cycle_done;
  end

  task automatic run_cycles(int n);
    for (int i = 0; i < n; i++)
      @(cycle_done);
  endtask

  // The pin is low for the given cycles; on return it has been high for one
  // cycle, so beats queued now go out in the first cycle the end points take.
  task automatic reset_pulse(int low_cycles);
    pin_reset = 0;
    judging = 0;
    run_cycles(low_cycles);
    pin_reset = 1;
    run_cycles(1);
  endtask

  function void queue_request(int e, bit write, int word, int byte_index, bit [7:0] value);
    beats[e][0] = {write, 5'(word), 2'(byte_index)};
    beats[e][1] = value;
    beats_left[e] = write ? 2 : 1;
    answered[e] = 0;
  endfunction

  task automatic wait_answers();
    bit done;
    do begin
      @(cycle_done);
      done = 1;
      for (int e = 0; e < ENDS; e++)
        done &= answered[e];
    end while (!done);
  endtask

  // one byte written at every end point at once
  task automatic write_byte_all(int byte_index, input bit [7:0] values [ENDS]);
    for (int e = 0; e < ENDS; e++)
      queue_request(e, 1, word_address[e], byte_index, values[e]);
    wait_answers();
    for (int e = 0; e < ENDS; e++) begin
      if (answer_error[e])
        fail($sformatf("%s: write of byte %0d answered with an error", end_name[e], byte_index));
    end
  endtask

  // whole words read at every end point, byte 0 first
  task automatic read_words(output bit [31:0] values [ENDS]);
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENDS; e++)
        queue_request(e, 0, word_address[e], b, 8'd0);
      wait_answers();
      for (int e = 0; e < ENDS; e++) begin
        values[e][8*b +: 8] = answer_data[e];
        if (answer_error[e])
          fail($sformatf("%s: read of byte %0d answered with an error", end_name[e], b));
      end
    end
  endtask

  task automatic check_words(string when, input bit [31:0] expected [ENDS]);
    bit [31:0] seen [ENDS];
    read_words(seen);
    for (int e = 0; e < ENDS; e++) begin
      $display("%s %s: 0x%08x, expected 0x%08x", end_name[e], when, seen[e], expected[e]);
      if (seen[e] != expected[e])
        fail($sformatf("%s %s: read 0x%08x, expected 0x%08x", end_name[e], when, seen[e], expected[e]));
    end
  endtask

  // bytes 1 to 3 read alone, with no byte-0 read since reset
  task automatic check_bytes_alone(string when);
    for (int b = 1; b < 4; b++) begin
      for (int e = 0; e < ENDS; e++)
        queue_request(e, 0, word_address[e], b, 8'd0);
      wait_answers();
      for (int e = 0; e < ENDS; e++) begin
        if (answer_data[e] != 0 || answer_error[e])
          fail($sformatf("%s: byte %0d read alone %s gave 0x%02x with error %0d, expected 0x00 without",
                         end_name[e], b, when, answer_data[e], answer_error[e]));
      end
    end
  endtask

  // TESTS
  // Byte 3 alone in the first cycle after a reset of the minimum length, from
  // the start state of the simulator (random with +verilator+rand+reset+2),
  // and again after a reset that falls between bytes 2 and 3 of a write.
  task automatic test_regbus_reset();
    bit [7:0]  byte3 [ENDS];
    bit [7:0]  early [ENDS];
    bit [31:0] expected [ENDS];
    bit [31:0] whole [ENDS];
    reset_pulse(16);
    for (int e = 0; e < ENDS; e++) begin
      byte3[e] = 8'($urandom);
      expected[e] = after_byte3(e, byte3[e]);
    end
    write_byte_all(3, byte3);
    check_bytes_alone("from the start state");
    check_words("after byte 3 alone from the start state", expected);

    // bytes 0 to 2 of a write, then the reset
    for (int b = 0; b < 3; b++) begin
      for (int e = 0; e < ENDS; e++)
        early[e] = 8'($urandom);
      write_byte_all(b, early);
    end
    run_cycles(3);
    reset_pulse(16);
    for (int e = 0; e < ENDS; e++) begin
      byte3[e] = 8'($urandom);
      expected[e] = after_byte3(e, byte3[e]);
    end
    write_byte_all(3, byte3);
    check_words("after byte 3 alone once a reset cut a write", expected);

    // A whole word still commits as written. Bytes 1 to 3 are kept non-zero,
    // so that a snapshot left over the next reset shows.
    for (int e = 0; e < ENDS; e++)
      whole[e] = $urandom | 32'h0101_0100;
    for (int b = 0; b < 4; b++) begin
      bit [7:0] values [ENDS];
      for (int e = 0; e < ENDS; e++)
        values[e] = whole[e][8*b +: 8];
      write_byte_all(b, values);
    end
    for (int e = 0; e < ENDS; e++)
      expected[e] = whole[e] & held_bits[e];
    check_words("after a whole word", expected);

    // the snapshot of that read does not outlive a reset
    reset_pulse(16);
    check_bytes_alone("in the first cycles after a reset");
  endtask

  // END OF A RUN
  function void finish_run();
    if (error_count > 0)
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    else
      $display("BENCH PASS");
    $finish;
  endfunction

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "regbus_reset";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    now = 0;
    max_cycles = 2000;
    error_count = 0;
    reset_low_from = -1;
    judging = 0;
    rst_n = 1'b1;
    pin_reset = 1;
    for (int e = 0; e < ENDS; e++) begin
      req_valid[e] = 1'b0;
      req_data[e] = 8'd0;
      waiting[e] = 0;
      answered[e] = 1;
      beats_left[e] = 0;
    end
    run_cycles(2);

    case (test_name)
      "regbus_reset": test_regbus_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    run_cycles(10);
    finish_run();
  end

endmodule
