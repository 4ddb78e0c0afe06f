module sweep_drops (
  input wire       clk,
  input wire       rst,
  input wire [8:0] pass_phase,
  input wire [7:0] stage_addr,
  input wire       sweep_block,
  input wire       sweep_accept,
  input wire [1:0] dead_new,
  input wire       pending_valid,
  input wire       pending_match
);

  // PASS OF THE STAGE
  // A word is read at phase 2 x address and judged two cycles later, so the
  // judgements of a pass start at phase 2.
  wire    new_pass = pass_phase == 9'd2;
  integer pass;
  integer stage_pass;

  always @(*)
    stage_pass = pass + (new_pass ? 1 : 0);

  // COUNTS
  integer drops;
  integer dead_drops;
  integer held_drops;
  integer crowded_passes;
  integer total_drops;
  integer total_dead_drops;
  integer first_dead_drop [0:255];
  integer longest_wait;
  integer longest_addr;
  integer index;

  initial begin
    pass = 0;
    drops = 0;
    dead_drops = 0;
    held_drops = 0;
    crowded_passes = 0;
    total_drops = 0;
    total_dead_drops = 0;
    longest_wait = 0;
    longest_addr = -1;
    for (index = 0; index < 256; index = index + 1)
      first_dead_drop[index] = -1;
  end

  always @(posedge clk) begin
    if (rst) begin
      pass <= 0;
    end else begin
      if (new_pass) begin
        if (drops >= 2 && dead_drops >= 1) begin
          crowded_passes = crowded_passes + 1;
          if (crowded_passes <= 2)
            $display("DROPS %m pass %0d: %0d changes dropped, %0d with a dead flag, %0d behind another word in the stage",
                     pass, drops, dead_drops, held_drops);
        end
        drops = 0;
        dead_drops = 0;
        held_drops = 0;
        pass <= pass + 1;
      end
      if (sweep_block) begin
        drops = drops + 1;
        total_drops = total_drops + 1;
        if (pending_valid && !pending_match)
          held_drops = held_drops + 1;
        if (dead_new != 2'd0) begin
          dead_drops = dead_drops + 1;
          total_dead_drops = total_dead_drops + 1;
          if (first_dead_drop[stage_addr] < 0)
            first_dead_drop[stage_addr] = stage_pass;
        end
      end
      if (sweep_accept && first_dead_drop[stage_addr] >= 0) begin
        if (stage_pass - first_dead_drop[stage_addr] > longest_wait) begin
          longest_wait = stage_pass - first_dead_drop[stage_addr];
          longest_addr = stage_addr;
        end
        first_dead_drop[stage_addr] = -1;
      end
    end
  end

  final begin
    for (index = 0; index < 256; index = index + 1) begin
      if (first_dead_drop[index] >= 0 && pass - first_dead_drop[index] > longest_wait) begin
        longest_wait = pass - first_dead_drop[index];
        longest_addr = index;
      end
    end
    $display("DROPS %m: %0d changes dropped, %0d with a dead flag; %0d passes dropped two or more with a dead flag; a dropped dead flag waited up to %0d passes (word %0d)",
             total_drops, total_dead_drops, crowded_passes, longest_wait, longest_addr);
  end

endmodule

bind alb_monitor_bank sweep_drops u_sweep_drops (.*);
