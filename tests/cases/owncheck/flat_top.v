// Top of two levels: a register in the top launches into a partition
module flat_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire launched;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launched));
  flat_part u_part (.clk(clk), .in(launched), .out(q));
endmodule
