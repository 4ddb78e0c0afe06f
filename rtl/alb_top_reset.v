// Slice reset pipeline and scan enable distribution.
module alb_top_reset (
  input  wire       clk,
  input  wire       rst_n,             // slice pin
  input  wire       scan_en,           // slice pin

  output wire [4:0] partition_rst_n,   // lanes 0 to 3, monitor
  output reg        rst,               // top logic
  output wire       rst_next,          // rst of the next cycle
  output wire       scan_enable
);

  // WEST PIN STAGE
  reg rst_n_pin;

  always @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  // PARTITION STAGE
  // One register per partition, placed at its reset pin, and one for the top.
  // Synthesis merges identical registers, so the flow must keep these apart.
  reg [4:0] rst_n_partition;
  reg       rst_n_top;

  always @(posedge clk) begin
    rst_n_partition <= {5{rst_n_pin}};
    rst_n_top       <= rst_n_pin;
  end

  assign partition_rst_n = rst_n_partition;
  assign rst_next        = ~rst_n_top;

  // TOP LOGIC STAGE
  always @(posedge clk) begin
    rst <= ~rst_n_top;
  end

  // SCAN ENABLE
  // Not registered, so that case analysis on the pin in functional mode
  // reaches every scan flop and clock gate.
  assign scan_enable = scan_en;

endmodule
