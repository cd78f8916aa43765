// Channel registers between the scheduler and one slice
module rtu_top_channel
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             sched_req_valid,
  input  logic [REQ_W-1:0] sched_req_data,
  output logic             slice_req_valid,
  output logic [REQ_W-1:0] slice_req_data,
  input  logic             slice_ret_valid,
  input  logic [RET_W-1:0] slice_ret_data,
  output logic             sched_ret_valid,
  output logic [RET_W-1:0] sched_ret_data,
  input  logic             slice_box_credit,
  input  logic             slice_parent_credit,
  output logic             sched_box_credit,
  output logic             sched_parent_credit
);

  // Valids and credit pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_req_valid <= 1'b0;
      sched_ret_valid <= 1'b0;
      sched_box_credit <= 1'b0;
      sched_parent_credit <= 1'b0;
    end else begin
      slice_req_valid <= sched_req_valid;
      sched_ret_valid <= slice_ret_valid;
      sched_box_credit <= slice_box_credit;
      sched_parent_credit <= slice_parent_credit;
    end
  end

  // Request and return words
  always_ff @(posedge clk) begin
    slice_req_data <= sched_req_data;
    sched_ret_data <= slice_ret_data;
  end

endmodule
