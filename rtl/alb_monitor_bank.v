// One monitor bank with its update queue, slot schedule and read-modify-write stage.
module alb_monitor_bank (
  input  wire        clk,
  input  wire        rst,

  // schedule, one cycle ahead
  input  wire        init_next,
  input  wire [8:0]  phase_next,       // cycle count modulo one sweep pass
  input  wire [11:0] tick,

  // settings
  input  wire [2:0]  lat_shift,
  input  wire [3:0]  miss_limit,
  input  wire [10:0] timeout_ticks,
  input  wire [11:0] round_ticks,

  // updates from the handshakes
  input  wire        reply_push,
  input  wire [35:0] reply_entry,
  input  wire        issue_push,
  input  wire [35:0] issue_entry,
  output wire        issue_full,
  output wire        reply_commit,

  // stream
  output wire        stream_free,
  input  wire        stream_read,
  input  wire [7:0]  stream_addr,
  output wire [63:0] stage_word,

  // outcome
  output wire        urgent_valid,
  output wire [5:0]  urgent_dest,
  output wire [1:0]  deaths
);

  localparam [1:0] READ_NONE   = 2'd0;
  localparam [1:0] READ_SWEEP  = 2'd1;
  localparam [1:0] READ_OP     = 2'd2;
  localparam [1:0] READ_STREAM = 2'd3;

  // Fresh entry: latency 0, reference tick 4 (the tick right after the
  // 256-cycle pass), no misses, alive, not stale.
  localparam [31:0] FRESH_ENTRY = {14'd0, 12'd4, 4'd0, 1'b0, 1'b0};

  // LOCAL SCHEDULE
  // Each bank keeps its own copy of the cycle phase to keep fanout local.
  reg       init_active;
  reg [8:0] pass_phase;

  always @(posedge clk) begin
    init_active <= init_next;
    pass_phase  <= phase_next;
  end

  wire [2:0] frame     = pass_phase[2:0];
  wire [7:0] init_addr = pass_phase[7:0];

  // UPDATE QUEUE
  wire        head_valid;
  wire [35:0] head_entry;
  wire        op_commit;

  alb_monitor_opqueue u_queue (
    .clk         (clk),
    .rst         (rst),
    .reply_push  (reply_push),
    .reply_entry (reply_entry),
    .issue_push  (issue_push),
    .issue_entry (issue_entry),
    .pop         (op_commit),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .issue_full  (issue_full)
  );

  wire        head_reply  = head_entry[35];
  wire [7:0]  head_addr   = head_entry[34:27];
  wire        head_half   = head_entry[26];
  wire [13:0] head_sample = head_entry[25:12];
  wire [11:0] head_tick   = head_entry[11:0];
  wire [63:0] bank_read;

  // STAGE STATE
  reg         pending_valid;
  reg  [7:0]  pending_addr;
  reg  [63:0] pending_data;
  reg  [63:0] last_write_data;
  reg  [1:0]  read1_kind;
  reg  [7:0]  read1_addr;
  reg  [1:0]  stage_kind;
  reg  [7:0]  stage_addr;
  reg  [63:0] operand;
  reg         pending_match;
  reg         last_write_match;
  reg  [13:0] op_latency;
  reg  [13:0] op_step;
  reg         op_miss_zero;
  reg         op_age_over;
  reg  [3:0]  op_miss_next;
  reg  [1:0]  sweep_dead;
  reg  [1:0]  sweep_stale;
  reg         sweep_overtaken;
  reg [255:0] retry_marks;

  wire stage_op    = stage_kind == READ_OP;
  wire stage_sweep = stage_kind == READ_SWEEP;

  // SLOT SCHEDULE
  // Odd cycles 1, 3 and 5 write first: the pending word, or the result of
  // the update in the stage. Cycle 7 belongs to the stream.
  wire running    = !init_active;
  wire odd_slot   = frame[0];
  wire last_slot  = frame == 3'd7;
  wire write_slot = running && odd_slot && !last_slot;
  wire sweep_slot = running && !odd_slot;

  // A change taken in cycle 6 is written only in cycle 1, so it would keep a
  // marked word out of the stage in cycle 0. The pending word is then written
  // in cycle 0 instead of the sweep read, and the word not read is marked.
  wire stage_marked = retry_marks[255];
  wire early_write  = sweep_slot && frame == 3'd0 && stage_sweep && stage_marked &&
                      pending_valid && !pending_match;
  wire sweep_read   = sweep_slot && !early_write;

  // In an odd cycle bit 0 is the mark of the word whose stage comes three
  // cycles later. No update is read then, so that none holds the stage from
  // that word or overtakes its judgement.
  wire reserve = retry_marks[0];

  wire write_pending = early_write || (write_slot && pending_valid && !(stage_op && pending_match));
  wire write_direct  = write_slot && stage_op && (!pending_valid || pending_match);
  wire any_write     = write_pending || write_direct;
  wire op_read       = write_slot && !any_write && head_valid && !reserve;
  wire stream_now    = running && odd_slot && stream_read;

  assign stream_free = write_slot && !any_write && !op_read;

  // READ DATA
  // The latency, reference time and miss count of a word change only through
  // updates, and a bank has one update in flight, so their terms are formed
  // from the bank output a cycle before the stage. Only the dead and stale
  // bits can change in between (by the sweep), and they are merged in the stage.
  wire        read1_pending = pending_valid && pending_addr == read1_addr;
  wire [31:2] read1_low     = read1_pending ? pending_data[31:2] : bank_read[31:2];
  wire [63:34] read1_high   = read1_pending ? pending_data[63:34] : bank_read[63:34];
  wire [31:2] read1_entry   = head_half ? read1_high : read1_low;

  wire [13:0] next_latency;
  wire [13:0] next_step;
  wire        next_miss_zero;
  wire        next_age_over;
  wire [3:0]  next_miss_next;

  alb_monitor_update u_update (
    .entry          (read1_entry[31:6]),
    .miss           (read1_entry[5:2]),
    .sample         (head_sample),
    .handshake_tick (head_tick),
    .lat_shift      (lat_shift),
    .round_ticks    (round_ticks),
    .latency        (next_latency),
    .step           (next_step),
    .miss_zero      (next_miss_zero),
    .age_over       (next_age_over),
    .miss_next      (next_miss_next)
  );

  wire [1:0] next_dead;
  wire [1:0] next_stale;

  alb_monitor_judge u_judge_low (
    .reference     (read1_low[17:6]),
    .miss          (read1_low[5:2]),
    .tick          (tick),
    .miss_limit    (miss_limit),
    .timeout_ticks (timeout_ticks),
    .round_ticks   (round_ticks),
    .dead_now      (next_dead[0]),
    .stale_now     (next_stale[0])
  );

  alb_monitor_judge u_judge_high (
    .reference     (read1_high[49:38]),
    .miss          (read1_high[37:34]),
    .tick          (tick),
    .miss_limit    (miss_limit),
    .timeout_ticks (timeout_ticks),
    .round_ticks   (round_ticks),
    .dead_now      (next_dead[1]),
    .stale_now     (next_stale[1])
  );

  // MODIFY
  wire [63:0] word = pending_match    ? pending_data :
                     last_write_match ? last_write_data :
                                        operand;

  wire [25:0] op_fields  = head_half ? word[63:38] : word[31:6];
  wire        op_dead    = head_half ? word[33] : word[1];
  wire        op_stale   = head_half ? word[32] : word[0];
  wire        restart    = op_miss_zero && (op_stale || op_age_over);
  wire [13:0] averaged   = op_latency + op_step;
  wire [31:0] op_reply   = {averaged, head_tick, 4'd0, 1'b0, 1'b0};
  wire [31:0] op_issue   = {op_fields[25:12], restart ? head_tick : op_fields[11:0], op_miss_next, op_dead, op_stale && !restart};
  wire [31:0] op_updated = head_reply ? op_reply : op_issue;
  wire [63:0] op_word    = head_half ? {op_updated, word[31:0]} : {word[63:32], op_updated};

  wire [63:0] sweep_word = {word[63:34], word[33] || sweep_dead[1], word[32] || sweep_stale[1],
                            word[31:2],  word[1] || sweep_dead[0],  word[0] || sweep_stale[0]};

  // STAGE OUTCOME
  // A sweep change enters only an empty stage or one holding the same word.
  // A change that marks only stale entries also gives way to waiting updates,
  // so that the mass marking after a short round cannot starve the queue. A
  // judgement overtaken by an update of the same word is not used.
  wire [1:0] dead_before = {word[33], word[1]};
  wire [1:0] dead_sweep  = {sweep_word[33], sweep_word[1]};
  wire [1:0] dead_new    = dead_sweep & ~dead_before;

  wire sweep_change = stage_sweep && !sweep_overtaken &&
                      (sweep_word[33:32] != word[33:32] || sweep_word[1:0] != word[1:0]);
  wire sweep_urgent = dead_new != 2'd0 || stage_marked || !head_valid;
  wire sweep_accept = sweep_change && sweep_urgent && (!pending_valid || pending_match || early_write);
  wire sweep_block  = sweep_change && !sweep_accept;
  wire sweep_missed = stage_sweep && (sweep_overtaken || (sweep_block && dead_new != 2'd0));

  // An update reaching the stage in cycle 7 cannot be written there. It waits
  // in the stage if that is free, and is read again later if it is not.
  wire op_replay       = stage_op && last_slot && pending_valid && !pending_match;
  wire op_hold_last    = stage_op && last_slot && !op_replay;
  wire op_hold_written = stage_op && write_pending;

  assign op_commit    = stage_op && !op_replay;
  assign reply_commit = op_commit && head_reply;

  wire [1:0] dead_op = {op_word[33], op_word[1]};

  assign urgent_valid = (sweep_accept && dead_sweep != dead_before) || (op_commit && dead_op != dead_before);
  assign urgent_dest  = stage_addr[7:2];
  assign deaths       = sweep_accept ? {dead_new[1] && dead_new[0], dead_new[1] ^ dead_new[0]} : 2'd0;
  assign stage_word   = word;

  // BANK ACCESS
  wire [7:0] read_addr = sweep_read ? pass_phase[8:1] :
                         op_read    ? head_addr :
                                      stream_addr;

  wire [7:0] write_addr = write_pending ? pending_addr : stage_addr;
  wire [63:0] write_data = write_pending ? pending_data : op_word;

  wire        bank_enable = init_active || sweep_read || any_write || op_read || stream_now;
  wire        bank_write  = init_active || any_write;
  wire [7:0]  bank_addr   = init_active ? init_addr : any_write ? write_addr : read_addr;
  wire [63:0] bank_data   = init_active ? {FRESH_ENTRY, FRESH_ENTRY} : write_data;

  alb_sp_256x64 u_sram (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .addr       (bank_addr),
    .write_data (bank_data),
    .read_data  (bank_read)
  );

  // READ PIPELINE
  // Stage matches are formed a cycle early from the state that the stage
  // will see: the pending word after this cycle's load, and this cycle's write.
  wire pending_load   = sweep_accept || op_hold_last || op_hold_written;
  wire pending_stays  = pending_valid && !any_write;
  wire match_next     = pending_load ? stage_addr == read1_addr : pending_stays && read1_pending;
  wire written_next   = any_write && write_addr == read1_addr;

  always @(posedge clk) begin
    read1_addr       <= read_addr;
    stage_addr       <= read1_addr;
    operand          <= bank_read;
    pending_match    <= match_next;
    last_write_match <= written_next;
    op_latency       <= next_latency;
    op_step          <= next_step;
    op_miss_zero     <= next_miss_zero;
    op_age_over      <= next_age_over;
    op_miss_next     <= next_miss_next;
    sweep_dead       <= next_dead;
    sweep_stale      <= next_stale;
    sweep_overtaken  <= stage_op && stage_addr == read1_addr;
    if (rst) begin
      read1_kind <= READ_NONE;
      stage_kind <= READ_NONE;
    end else begin
      stage_kind <= read1_kind;
      if (sweep_read)
        read1_kind <= READ_SWEEP;
      else if (op_read)
        read1_kind <= READ_OP;
      else if (stream_now)
        read1_kind <= READ_STREAM;
      else
        read1_kind <= READ_NONE;
    end
  end

  // LAST WRITE
  // Kept for one cycle so that a sweep read just before an odd-cycle write
  // still sees that write in its stage.
  always @(posedge clk) begin
    last_write_data <= write_data;
  end

  // PENDING WORD
  always @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (sweep_accept) begin
      pending_valid <= 1'b1;
      pending_addr  <= stage_addr;
      pending_data  <= sweep_word;
    end else if (op_hold_last || op_hold_written) begin
      pending_valid <= 1'b1;
      pending_addr  <= stage_addr;
      pending_data  <= op_word;
    end else if (any_write) begin
      pending_valid <= 1'b0;
    end
  end

  // SWEEP RETRY
  // One mark per word, in a ring that turns at every sweep slot, with the
  // word in the stage at bit 255 and the next word to be read at bit 0. A
  // dropped death, an overtaken judgement or a read given up to an early
  // write marks the word, and its next visit takes the change and clears the
  // mark. The ring has no reset, because initialization turns it 256 times
  // with zeros coming in.
  wire ring_step  = init_active || sweep_slot;
  wire ring_stage = sweep_missed || (!stage_sweep && retry_marks[255]);
  wire ring_tail  = (running && retry_marks[0]) || early_write;

  always @(posedge clk) begin
    if (ring_step)
      retry_marks <= {ring_tail, ring_stage, retry_marks[254:1]};
  end

endmodule
