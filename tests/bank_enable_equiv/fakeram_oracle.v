// Proof model of the bank SRAM: a read returns the miter's free word of that cycle.
module fakeram_256x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [7:0]  addr_in,
  input  wire [63:0] wd_in,
  output reg  [63:0] rd_out
);

  always @(posedge clk) begin
    if (ce_in && !we_in)
      rd_out <= bank_enable_equiv_miter.oracle;
  end

endmodule
