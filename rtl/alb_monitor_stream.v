// Metric row stream: row choice with urgent flags, beat reads, metric coding and the metric port.
module alb_monitor_stream (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_reset,      // reset now or from the next cycle on

  input  wire         init_active,
  input  wire [2:0]   frame,
  input  wire [3:0]   bank_free,
  output wire         stream_read,
  output wire [7:0]   stream_addr,
  input  wire [255:0] stage_words,     // bank b in [64b+63:64b]

  input  wire [3:0]   urgent_valid,
  input  wire [23:0]  urgent_dests,    // bank b in [6b+5:6b]
  input  wire [255:0] queue_codes,

  output reg          mtr_valid,
  input  wire         mtr_ready,
  output reg  [5:0]   mtr_dest,
  output reg  [1:0]   mtr_beat,
  output reg  [63:0]  mtr_data,
  output wire         row_sent
);

  // URGENT FLAGS
  // Urgent rows are served round robin: the lowest urgent destination above
  // the last urgent row started, else the lowest urgent destination. An
  // urgent row then waits for at most the 63 others, however often their
  // flags are set again.
  reg  [63:0] urgent;
  reg         urgent_any;
  reg  [5:0]  urgent_first;
  reg  [5:0]  urgent_last;
  reg  [63:0] urgent_set;
  reg  [63:0] urgent_above;
  wire        urgent_found;
  wire        above_found;
  wire [5:0]  lowest;
  wire [5:0]  lowest_above;
  integer     bank;
  integer     dest;

  always @(*) begin
    urgent_set = 64'd0;
    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (urgent_valid[bank])
        urgent_set[urgent_dests[6*bank +: 6]] = 1'b1;
    end
  end

  always @(*) begin
    for (dest = 0; dest < 64; dest = dest + 1)
      urgent_above[dest] = urgent[dest] && dest[5:0] > urgent_last;
  end

  alb_monitor_lowest u_lowest (
    .vector (urgent),
    .found  (urgent_found),
    .index  (lowest)
  );

  alb_monitor_lowest u_lowest_above (
    .vector (urgent_above),
    .found  (above_found),
    .index  (lowest_above)
  );

  // ROW AND BEAT
  reg  [5:0] row_dest;
  reg  [1:0] next_beat;
  reg  [5:0] round_robin;
  reg  [1:0] reserved;                 // beats read and not yet sent

  // Reads in the shared odd cycles need an empty port, so that the read in
  // cycle 7 always finds room while the lanes take beats.
  wire       slot_last   = frame == 3'd7 && reserved != 2'd2;
  wire       slot_shared = frame[0] && frame != 3'd7 && &bank_free && reserved == 2'd0;
  assign     stream_read = !init_active && (slot_last || slot_shared);

  wire       row_start = stream_read && next_beat == 2'd0;
  wire [5:0] read_dest = (next_beat != 2'd0) ? row_dest :
                         urgent_any         ? urgent_first :
                                              round_robin;

  assign stream_addr = {read_dest, next_beat};

  // A row's own first-beat read clears its flag even when a change sets it in
  // the same cycle, because that read already sees the change.
  reg [63:0] urgent_clear;

  always @(*) begin
    urgent_clear = 64'd0;
    if (row_start)
      urgent_clear[read_dest] = 1'b1;
  end

  always @(posedge clk) begin
    if (rst) begin
      urgent       <= 64'd0;
      urgent_any   <= 1'b0;
      urgent_first <= 6'd0;
      urgent_last  <= 6'd63;
      row_dest     <= 6'd0;
      next_beat    <= 2'd0;
      round_robin  <= 6'd0;
    end else begin
      urgent       <= (urgent | urgent_set) & ~urgent_clear;
      urgent_any   <= urgent_found;
      urgent_first <= above_found ? lowest_above : lowest;
      if (stream_read) begin
        next_beat <= next_beat + 2'd1;
        row_dest  <= read_dest;
      end
      // An urgent row leaves the round-robin position alone, so that a run
      // of urgent rows cannot starve the destinations after the pointer
      if (row_start && !urgent_any)
        round_robin <= read_dest + 6'd1;
      if (row_start && urgent_any)
        urgent_last <= read_dest;
    end
  end

  // READ PIPELINE
  reg        read1_valid;
  reg [7:0]  read1_addr;
  reg        read2_valid;
  reg [7:0]  read2_addr;
  reg        code_valid;
  reg [7:0]  code_addr;
  reg [13:0] latency [0:7];
  reg [7:0]  dead;
  integer    path;

  always @(posedge clk) begin
    read1_addr <= stream_addr;
    read2_addr <= read1_addr;
    code_addr  <= read2_addr;
    if (rst) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
      code_valid  <= 1'b0;
    end else begin
      read1_valid <= stream_read;
      read2_valid <= read1_valid;
      code_valid  <= read2_valid;
    end
  end

  // Path 2b+h of a beat is half h of bank b.
  always @(posedge clk) begin
    for (path = 0; path < 8; path = path + 1) begin
      latency[path] <= stage_words[32*path+31 -: 14];
      dead[path]    <= stage_words[32*path+1];
    end
  end

  // METRIC
  reg  [63:0] metrics;
  wire [7:0]  latency_code [0:7];
  reg  [7:0]  queue_code;

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_code
      alb_code #(.WIDTH(14)) u_code (
        .value (latency[slot]),
        .code  (latency_code[slot])
      );
    end
  endgenerate

  always @(*) begin
    metrics    = 64'd0;
    queue_code = 8'd0;
    for (path = 0; path < 8; path = path + 1) begin
      queue_code = queue_codes[{code_addr[1:0], path[2:0], 3'd0} +: 8];
      if (dead[path])
        metrics[8*path +: 8] = 8'hFF;
      else if (latency_code[path] > queue_code)
        metrics[8*path +: 8] = latency_code[path];
      else
        metrics[8*path +: 8] = queue_code;
    end
  end

  // METRIC PORT
  // Two beats of buffering: the port registers and one spare. A beat is
  // read only while fewer than two are read and not yet sent.
  reg        spare_valid;
  reg [5:0]  spare_dest;
  reg [1:0]  spare_beat;
  reg [63:0] spare_data;

  wire send = mtr_valid && mtr_ready;
  wire take = !mtr_valid || send;

  assign row_sent = send && mtr_beat == 2'd3;

  always @(posedge clk) begin
    if (port_reset) begin
      mtr_valid   <= 1'b0;
      spare_valid <= 1'b0;
      reserved    <= 2'd0;
    end else begin
      reserved <= reserved + {1'b0, stream_read} - {1'b0, send};
      if (take) begin
        if (spare_valid) begin
          mtr_valid   <= 1'b1;
          spare_valid <= code_valid;
        end else begin
          mtr_valid <= code_valid;
        end
      end else if (code_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (take) begin
      if (spare_valid) begin
        mtr_dest <= spare_dest;
        mtr_beat <= spare_beat;
        mtr_data <= spare_data;
      end else begin
        mtr_dest <= code_addr[7:2];
        mtr_beat <= code_addr[1:0];
        mtr_data <= metrics;
      end
    end
    if (code_valid && !(take && !spare_valid)) begin
      spare_dest <= code_addr[7:2];
      spare_beat <= code_addr[1:0];
      spare_data <= metrics;
    end
  end

endmodule
