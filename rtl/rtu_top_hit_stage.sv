// Hit-order input register of one lane, in the south band
module rtu_top_hit_stage
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             port_rst_n,
  input  logic             hit_valid,
  input  logic [HIT_W-1:0] hit_data,
  output logic             sched_hit_valid,
  output logic [HIT_W-1:0] sched_hit_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      sched_hit_valid <= 1'b0;
    end else begin
      sched_hit_valid <= hit_valid && port_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    sched_hit_data <= hit_data;
  end

endmodule
