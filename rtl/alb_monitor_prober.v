// Probe request generator and the request port registers.
module alb_monitor_prober (
  input  wire        clk,
  input  wire        rst,
  input  wire        port_reset,       // reset now or from the next cycle on

  input  wire        launch_enable,    // initialization over from the next cycle on
  input  wire [15:0] stamp_next,
  input  wire [11:0] tick,
  input  wire [15:0] probe_interval,
  input  wire [63:0] dest_enable,
  input  wire [3:0]  bank_issue_full,

  output reg         prb_req_valid,
  input  wire        prb_req_ready,
  output reg  [5:0]  prb_req_dest,
  output reg  [4:0]  prb_req_path,
  output reg  [15:0] prb_req_stamp,

  output reg         issue_valid,      // handshake in the previous cycle
  output reg  [11:0] issue_tick
);

  // NEXT ENABLED DESTINATION
  // Lowest enabled destination above the last request's, else the lowest
  // enabled, from the enable set in force in the cycle of the request. After
  // reset the last request reads as destination 63, so the prober starts at
  // the lowest enabled destination.
  reg  [63:0] above;
  wire [5:0]  next_dest;
  wire        found_above;
  wire        found_any;
  wire [5:0]  first_above;
  wire [5:0]  first_any;
  integer     index;

  always @(*) begin
    for (index = 0; index < 64; index = index + 1)
      above[index] = index[5:0] > prb_req_dest;
  end

  alb_monitor_lowest u_above (
    .vector (dest_enable & above),
    .found  (found_above),
    .index  (first_above)
  );

  alb_monitor_lowest u_any (
    .vector (dest_enable),
    .found  (found_any),
    .index  (first_any)
  );

  assign next_dest = found_above ? first_above : first_any;

  // TARGET
  // A destination disabled in the middle of its paths is left at once.
  wire       stay        = dest_enable[prb_req_dest] && prb_req_path != 5'd31;
  wire [5:0] target_dest = stay ? prb_req_dest : next_dest;
  wire [4:0] target_path = stay ? prb_req_path + 5'd1 : 5'd0;
  wire       target_ok   = found_any && dest_enable[target_dest] && !bank_issue_full[target_path[2:1]];

  // INTERVAL TIMER
  // Loaded one cycle after the handshake with interval - 3, so the next
  // request is on the port exactly probe_interval cycles after the handshake.
  reg        waiting;
  reg [15:0] wait_count;

  wire expired = !waiting || wait_count == 16'd0;
  wire launch  = launch_enable && !prb_req_valid && !issue_valid && expired && target_ok;

  always @(posedge clk) begin
    if (rst) begin
      waiting    <= 1'b0;
      wait_count <= 16'd0;
    end else if (issue_valid) begin
      waiting    <= 1'b1;
      wait_count <= probe_interval - 16'd3;
    end else if (launch) begin
      waiting <= 1'b0;
    end else if (waiting && wait_count != 16'd0) begin
      wait_count <= wait_count - 16'd1;
    end
  end

  // REQUEST PORT
  always @(posedge clk) begin
    issue_tick <= tick;
    if (rst) begin
      issue_valid   <= 1'b0;
      prb_req_dest  <= 6'd63;
      prb_req_path  <= 5'd31;
      prb_req_stamp <= 16'd0;
    end else begin
      issue_valid <= prb_req_valid && prb_req_ready;
      if (launch) begin
        prb_req_dest  <= target_dest;
        prb_req_path  <= target_path;
        prb_req_stamp <= stamp_next;
      end
    end
    if (port_reset)
      prb_req_valid <= 1'b0;
    else if (launch)
      prb_req_valid <= 1'b1;
    else if (prb_req_ready)
      prb_req_valid <= 1'b0;
  end

endmodule
