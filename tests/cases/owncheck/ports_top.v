// Top of two levels: a six-buffer clock tree to the register that the port
// budgets count from, and a partition with a path from rst_n to done
module ports_top (clk, rst_n, d, done, q);
  input clk;
  input rst_n;
  input d;
  output done;
  output q;
  wire clk_0, clk_1, clk_2, clk_3, clk_4, clk_leaf;
  wire held;

  BUFx2_ASAP7_75t_R tree0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_R tree1 (.A(clk_0), .Y(clk_1));
  BUFx2_ASAP7_75t_R tree2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R tree3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R tree4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R tree5 (.A(clk_4), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R reference (.CLK(clk_leaf), .D(d), .QN(held));
  ports_part u_part (.clk(clk_leaf), .rst_n(rst_n), .in(held), .done(done), .q(q));
endmodule
