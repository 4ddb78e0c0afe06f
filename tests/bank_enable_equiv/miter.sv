// Miter of a monitor bank against a copy with another SRAM enable.
module bank_enable_equiv_miter (
  input  wire        clk,
  input  wire        rst,
  input  wire        init_next,
  input  wire [8:0]  phase_next,
  input  wire [11:0] tick,
  input  wire [2:0]  lat_shift,
  input  wire [3:0]  miss_limit,
  input  wire [10:0] timeout_ticks,
  input  wire [11:0] round_ticks,
  input  wire        reply_push,
  input  wire [35:0] reply_entry,
  input  wire        issue_push,
  input  wire [35:0] issue_entry,
  input  wire        stream_read,
  input  wire [7:0]  stream_addr,
  input  wire [63:0] oracle
);

  localparam [1:0] READ_NONE   = 2'd0;
  localparam [1:0] READ_SWEEP  = 2'd1;
  localparam [1:0] READ_OP     = 2'd2;
  localparam [1:0] READ_STREAM = 2'd3;

  // BANKS
  wire        full_a;
  wire        full_b;
  wire        commit_a;
  wire        commit_b;
  wire        free_a;
  wire        free_b;
  wire [63:0] word_a;
  wire [63:0] word_b;
  wire        urgent_a;
  wire        urgent_b;
  wire [5:0]  urgent_dest_a;
  wire [5:0]  urgent_dest_b;
  wire [1:0]  deaths_a;
  wire [1:0]  deaths_b;

  alb_monitor_bank u_a (
    .clk           (clk),
    .rst           (rst),
    .init_next     (init_next),
    .phase_next    (phase_next),
    .tick          (tick),
    .lat_shift     (lat_shift),
    .miss_limit    (miss_limit),
    .timeout_ticks (timeout_ticks),
    .round_ticks   (round_ticks),
    .reply_push    (reply_push),
    .reply_entry   (reply_entry),
    .issue_push    (issue_push),
    .issue_entry   (issue_entry),
    .issue_full    (full_a),
    .reply_commit  (commit_a),
    .stream_free   (free_a),
    .stream_read   (stream_read),
    .stream_addr   (stream_addr),
    .stage_word    (word_a),
    .urgent_valid  (urgent_a),
    .urgent_dest   (urgent_dest_a),
    .deaths        (deaths_a)
  );

  alb_monitor_bank_copy u_b (
    .clk           (clk),
    .rst           (rst),
    .init_next     (init_next),
    .phase_next    (phase_next),
    .tick          (tick),
    .lat_shift     (lat_shift),
    .miss_limit    (miss_limit),
    .timeout_ticks (timeout_ticks),
    .round_ticks   (round_ticks),
    .reply_push    (reply_push),
    .reply_entry   (reply_entry),
    .issue_push    (issue_push),
    .issue_entry   (issue_entry),
    .issue_full    (full_b),
    .reply_commit  (commit_b),
    .stream_free   (free_b),
    .stream_read   (stream_read),
    .stream_addr   (stream_addr),
    .stage_word    (word_b),
    .urgent_valid  (urgent_b),
    .urgent_dest   (urgent_dest_b),
    .deaths        (deaths_b)
  );

  // Whether the original bank read or wrote its SRAM in the cycle before
  reg read_before;
  reg wrote_before;

  always @(posedge clk) begin
    read_before  <= u_a.bank_enable && !u_a.bank_write;
    wrote_before <= u_a.any_write;
  end

  // STREAM READS
  // As the stream asks: in cycle 7, or in a shared cycle that this bank
  // leaves free.
  always @(*)
    assume(!stream_read || u_a.frame == 3'd7 || free_a);

  // SRAM
  // Both banks share one SRAM model that returns the word oracle on any
  // read (fakeram_oracle.v). Their writes are the same, so two real SRAMs
  // hold the same words and give both banks the same data where both read.
  // Every pair of real runs is then one of the miter's, for some oracle.

  // FIRST CYCLE
  // The first edge is a reset edge, and both banks start in the same state.
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    if (first) begin
      assume(rst);
      assume(u_a.init_active      == u_b.init_active);
      assume(u_a.pass_phase       == u_b.pass_phase);
      assume(u_a.pending_valid    == u_b.pending_valid);
      assume(u_a.pending_addr     == u_b.pending_addr);
      assume(u_a.pending_data     == u_b.pending_data);
      assume(u_a.last_write_data  == u_b.last_write_data);
      assume(u_a.read1_addr       == u_b.read1_addr);
      assume(u_a.stage_addr       == u_b.stage_addr);
      assume(u_a.operand          == u_b.operand);
      assume(u_a.pending_match    == u_b.pending_match);
      assume(u_a.last_write_match == u_b.last_write_match);
      assume(u_a.op_latency       == u_b.op_latency);
      assume(u_a.op_step          == u_b.op_step);
      assume(u_a.op_miss_zero     == u_b.op_miss_zero);
      assume(u_a.op_age_over      == u_b.op_age_over);
      assume(u_a.op_miss_next     == u_b.op_miss_next);
      assume(u_a.sweep_dead       == u_b.sweep_dead);
      assume(u_a.sweep_stale      == u_b.sweep_stale);
      assume(u_a.sweep_overtaken  == u_b.sweep_overtaken);
      assume(u_a.retry_marks      == u_b.retry_marks);
      assume(u_a.read1_kind       == u_b.read1_kind);
      assume(u_a.stage_kind       == u_b.stage_kind);
      assume(u_a.u_queue.fill     == u_b.u_queue.fill);
      assume(u_a.u_queue.issues   == u_b.u_queue.issues);
      assume(u_a.u_sram.u_macro.rd_out == u_b.u_sram.u_macro.rd_out);
    end
  end

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_slot
      always @(*) begin
        if (first)
          assume(u_a.u_queue.slot[index] == u_b.u_queue.slot[index]);
`ifndef OUTPUTS_ONLY
        else
          assert(u_a.u_queue.slot[index] == u_b.u_queue.slot[index]);
`endif
      end
    end
  endgenerate

  // OUTPUTS
  // The stage word counts only where a read brought it into the stage.
  always @(*) begin
    if (!first) begin
      assert(full_a        == full_b);
      assert(commit_a      == commit_b);
      assert(free_a        == free_b);
      assert(urgent_a      == urgent_b);
      assert(urgent_dest_a == urgent_dest_b);
      assert(deaths_a      == deaths_b);
      if (u_a.stage_kind != READ_NONE)
        assert(word_a == word_b);
    end
  end

  // INTERNAL STATE
  // Equalities that make the outputs' equality inductive. A read kind of
  // none may stand as a stream read in the copy.
`ifndef OUTPUTS_ONLY
  always @(*) begin
    if (!first) begin
      assert(u_a.init_active      == u_b.init_active);
      assert(u_a.pass_phase       == u_b.pass_phase);
      assert(u_a.pending_valid    == u_b.pending_valid);
      assert(u_a.pending_addr     == u_b.pending_addr);
      assert(u_a.pending_data     == u_b.pending_data);
      assert(u_a.read1_addr       == u_b.read1_addr);
      assert(u_a.stage_addr       == u_b.stage_addr);
      assert(u_a.pending_match    == u_b.pending_match);
      assert(u_a.last_write_match == u_b.last_write_match);
      assert(u_a.sweep_overtaken  == u_b.sweep_overtaken);
      assert(u_a.retry_marks      == u_b.retry_marks);
      assert(u_a.u_queue.fill     == u_b.u_queue.fill);
      assert(u_a.u_queue.issues   == u_b.u_queue.issues);
      assert(u_a.read1_kind == u_b.read1_kind || (u_a.read1_kind == READ_NONE && u_b.read1_kind == READ_STREAM));
      assert(u_a.stage_kind == u_b.stage_kind || (u_a.stage_kind == READ_NONE && u_b.stage_kind == READ_STREAM));
      if (u_a.last_write_match)
        assert(wrote_before);
      if (wrote_before)
        assert(u_a.last_write_data == u_b.last_write_data);
      if (u_a.read1_kind != READ_NONE)
        assert(read_before);
      if (read_before)
        assert(u_a.u_sram.u_macro.rd_out == u_b.u_sram.u_macro.rd_out);
      if (u_a.stage_kind != READ_NONE)
        assert(u_a.operand == u_b.operand);
      if (u_a.stage_kind == READ_OP) begin
        assert(u_a.op_latency   == u_b.op_latency);
        assert(u_a.op_step      == u_b.op_step);
        assert(u_a.op_miss_zero == u_b.op_miss_zero);
        assert(u_a.op_age_over  == u_b.op_age_over);
        assert(u_a.op_miss_next == u_b.op_miss_next);
      end
      if (u_a.stage_kind == READ_SWEEP) begin
        assert(u_a.sweep_dead  == u_b.sweep_dead);
        assert(u_a.sweep_stale == u_b.sweep_stale);
      end
    end
  end
`endif

endmodule
