module handoff_case (clk, data_in, data_out);
 input clk;
 input [1:0] data_in;
 output data_out;

 wire sampled;
 wire merged;

 NAND2xp33_ASAP7_75t_R u_merge (.A(data_in[0]), .B(data_in[1]), .Y(merged));
 DFFHQNx1_ASAP7_75t_R u_capture (.CLK(clk), .D(merged), .QN(sampled));
 BUFx2_ASAP7_75t_R u_drive (.A(sampled), .Y(data_out));
endmodule
