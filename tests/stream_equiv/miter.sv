// Miter of the metric stream against a copy with another beat counter.
module stream_equiv_miter (
  input  wire         clk,
  input  wire         rst,
  input  wire         port_reset,
  input  wire         init_active,
  input  wire [3:0]   bank_free,
  input  wire [255:0] stage_words,
  input  wire [3:0]   urgent_valid,
  input  wire [23:0]  urgent_dests,
  input  wire [255:0] queue_codes,
  input  wire         mtr_ready
);

  // FRAME
  // As in the monitor, the cycle count restarts at 0 after each reset cycle.
  reg [2:0] count;

  always @(posedge clk)
    count <= rst ? 3'd0 : count + 3'd1;

  // STREAMS
  wire        read_a;
  wire        read_b;
  wire [7:0]  addr_a;
  wire [7:0]  addr_b;
  wire        valid_a;
  wire        valid_b;
  wire [5:0]  dest_a;
  wire [5:0]  dest_b;
  wire [1:0]  beat_a;
  wire [1:0]  beat_b;
  wire [63:0] data_a;
  wire [63:0] data_b;
  wire        sent_a;
  wire        sent_b;

  alb_monitor_stream u_a (
    .clk          (clk),
    .rst          (rst),
    .port_reset   (port_reset),
    .init_active  (init_active),
    .frame        (count),
    .bank_free    (bank_free),
    .stream_read  (read_a),
    .stream_addr  (addr_a),
    .stage_words  (stage_words),
    .urgent_valid (urgent_valid),
    .urgent_dests (urgent_dests),
    .queue_codes  (queue_codes),
    .mtr_valid    (valid_a),
    .mtr_ready    (mtr_ready),
    .mtr_dest     (dest_a),
    .mtr_beat     (beat_a),
    .mtr_data     (data_a),
    .row_sent     (sent_a)
  );

  alb_monitor_stream_copy u_b (
    .clk          (clk),
    .rst          (rst),
    .port_reset   (port_reset),
    .init_active  (init_active),
    .frame        (count),
    .bank_free    (bank_free),
    .stream_read  (read_b),
    .stream_addr  (addr_b),
    .stage_words  (stage_words),
    .urgent_valid (urgent_valid),
    .urgent_dests (urgent_dests),
    .queue_codes  (queue_codes),
    .mtr_valid    (valid_b),
    .mtr_ready    (mtr_ready),
    .mtr_dest     (dest_b),
    .mtr_beat     (beat_b),
    .mtr_data     (data_b),
    .row_sent     (sent_b)
  );

  // FIRST CYCLE
  // The first edge is a reset edge of both the stream and its port, and the
  // registers without a reset start equal.
  reg first = 1'b1;

  always @(posedge clk)
    first <= 1'b0;

  always @(*) begin
    if (first) begin
      assume(rst);
      assume(port_reset);
      assume(u_a.read1_addr == u_b.read1_addr);
      assume(u_a.read2_addr == u_b.read2_addr);
      assume(u_a.code_addr  == u_b.code_addr);
      assume(u_a.dead       == u_b.dead);
      assume(u_a.spare_dest == u_b.spare_dest);
      assume(u_a.spare_beat == u_b.spare_beat);
      assume(u_a.spare_data == u_b.spare_data);
      assume(dest_a == dest_b);
      assume(beat_a == beat_b);
      assume(data_a == data_b);
    end
  end

  genvar path;
  generate
    for (path = 0; path < 8; path = path + 1) begin : g_latency
      always @(*) begin
        if (first)
          assume(u_a.latency[path] == u_b.latency[path]);
      end
    end
  endgenerate

  // OUTPUTS
  // A metric beat counts only while it is offered, and the banks use the
  // stream's address only in the cycles in which it reads.
  always @(*) begin
    if (!first) begin
      assert(read_a  == read_b);
      assert(valid_a == valid_b);
      assert(sent_a  == sent_b);
      if (read_a)
        assert(addr_a == addr_b);
      if (valid_a) begin
        assert(dest_a == dest_b);
        assert(beat_a == beat_b);
        assert(data_a == data_b);
      end
    end
  end

  // INTERNAL STATE
  // Equalities that make the outputs' equality inductive. The beat counters
  // agree in odd cycles, where every stream read falls.
`ifndef OUTPUTS_ONLY
  always @(*) begin
    if (!first) begin
      assert(u_a.urgent       == u_b.urgent);
      assert(u_a.urgent_any   == u_b.urgent_any);
      assert(u_a.urgent_first == u_b.urgent_first);
      assert(u_a.row_dest     == u_b.row_dest);
      assert(u_a.round_robin  == u_b.round_robin);
      assert(u_a.reserved     == u_b.reserved);
      assert(u_a.read1_valid  == u_b.read1_valid);
      assert(u_a.read2_valid  == u_b.read2_valid);
      assert(u_a.code_valid   == u_b.code_valid);
      assert(u_a.spare_valid  == u_b.spare_valid);
      assert(u_a.next_beat    == (count[0] ? u_b.next_beat : u_b.next_beat ^ 2'd1));
      if (u_a.read1_valid)
        assert(u_a.read1_addr == u_b.read1_addr);
      if (u_a.read2_valid)
        assert(u_a.read2_addr == u_b.read2_addr);
      if (u_a.code_valid)
        assert(u_a.code_addr == u_b.code_addr);
      if (u_a.spare_valid) begin
        assert(u_a.spare_dest == u_b.spare_dest);
        assert(u_a.spare_beat == u_b.spare_beat);
        assert(u_a.spare_data == u_b.spare_data);
      end
    end
  end
`endif

endmodule
