// Partition: four inverters in front of its capturing register
module flat_part (clk, in, out);
  input clk;
  input in;
  output out;
  wire a, b, c, e;

  INVx1_ASAP7_75t_R inverter0 (.A(in), .Y(a));
  INVx1_ASAP7_75t_R inverter1 (.A(a), .Y(b));
  INVx1_ASAP7_75t_R inverter2 (.A(b), .Y(c));
  INVx1_ASAP7_75t_R inverter3 (.A(c), .Y(e));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(e), .QN(out));
endmodule
