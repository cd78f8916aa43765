// Partition: rst_n reaches done through six gates, beside a register that drives q
module ports_part (clk, rst_n, in, done, q);
  input clk;
  input rst_n;
  input in;
  output done;
  output q;
  wire a, b, c, e, gated;

  BUFx2_ASAP7_75t_R gate0 (.A(rst_n), .Y(a));
  BUFx2_ASAP7_75t_R gate1 (.A(a), .Y(b));
  BUFx2_ASAP7_75t_R gate2 (.A(b), .Y(c));
  BUFx2_ASAP7_75t_R gate3 (.A(c), .Y(e));
  AND2x2_ASAP7_75t_R valid (.A(e), .B(in), .Y(gated));
  BUFx2_ASAP7_75t_R drive (.A(gated), .Y(done));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(in), .QN(q));
endmodule
