// Register-bus link from the decoder to one partition, two register stages each way.
module alb_top_regbus (
  input  wire       clk,
  input  wire       rst,

  // decoder side
  input  wire       master_req_valid,
  input  wire [7:0] master_req_data,
  output reg        master_rsp_valid,
  output reg        master_rsp_error,
  output reg  [7:0] master_rsp_data,

  // partition side
  output reg        cfg_req_valid,
  output reg  [7:0] cfg_req_data,
  input  wire       cfg_rsp_valid,
  input  wire       cfg_rsp_error,
  input  wire [7:0] cfg_rsp_data
);

  // REQUEST STAGES
  reg       req_valid_near;    // at the decoder
  reg [7:0] req_data_near;

  // Every link's partition gets the same request data, so synthesis would
  // merge the links' data stages into one register that drives all five
  // partitions across the band. Each link keeps its own two stages.
  (* keep *)
  always @(posedge clk) begin
    req_data_near <= master_req_data;
    cfg_req_data  <= req_data_near;
  end

  always @(posedge clk) begin
    if (rst) begin
      req_valid_near <= 1'b0;
      cfg_req_valid  <= 1'b0;
    end else begin
      req_valid_near <= master_req_valid;
      cfg_req_valid  <= req_valid_near;
    end
  end

  // RESPONSE STAGES
  reg       rsp_valid_far;     // at the partition
  reg       rsp_error_far;
  reg [7:0] rsp_data_far;

  always @(posedge clk) begin
    rsp_error_far    <= cfg_rsp_error;
    rsp_data_far     <= cfg_rsp_data;
    master_rsp_error <= rsp_error_far;
    master_rsp_data  <= rsp_data_far;
    if (rst) begin
      rsp_valid_far    <= 1'b0;
      master_rsp_valid <= 1'b0;
    end else begin
      rsp_valid_far    <= cfg_rsp_valid;
      master_rsp_valid <= rsp_valid_far;
    end
  end

endmodule
