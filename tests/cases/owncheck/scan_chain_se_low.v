// Four-flop chain whose third flop has SE tied low, so it captures D in shift
module scan_bad (core_clk, scan_en, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input scan_en;
  input scan_in;
  output scan_out;
  input data_in;
  output data_out;
  wire q0, q1, q2, q3, si3;

  SDFHx1_ASAP7_75t_R flop0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(q0));
  SDFHx1_ASAP7_75t_L flop1 (.CLK(core_clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx1_ASAP7_75t_R flop2 (.CLK(core_clk), .D(data_in), .SE(1'b0), .SI(q1), .QN(q2));
  INVx1_ASAP7_75t_SL inverter (.A(q2), .Y(si3));
  SDFHx1_ASAP7_75t_R flop3 (.CLK(core_clk), .D(q2), .SE(scan_en), .SI(si3), .QN(q3));
  BUFx2_ASAP7_75t_R output_buffer (.A(q3), .Y(scan_out));
  assign data_out = q1;
endmodule
