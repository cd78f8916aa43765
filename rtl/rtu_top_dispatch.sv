// Ray dispatch queue. The scheduler takes a dispatch in every cycle, so the two
// entries never back up: one register sits at the pins and one beside the
// scheduler, and ray_ready drops only in reset.
module rtu_top_dispatch
  import rtu_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             port_rst_n,
  input  logic             scan_en,
  input  logic             ray_valid,
  output logic             ray_ready,
  input  logic [RAY_W-1:0] ray_data,
  output logic             disp_valid,
  output logic [RAY_W-1:0] disp_data
);

  logic ready_q;
  logic accept;
  logic pin_valid;
  logic [RAY_W-1:0] pin_data;
  logic pin_clk;
  logic disp_clk;

  assign ray_ready = ready_q && port_rst_n;
  assign accept = ray_valid && ray_ready;

  // Handshake and valids
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      pin_valid <= 1'b0;
      disp_valid <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      pin_valid <= accept;
      disp_valid <= pin_valid;
    end
  end

  // Entry at the pins
  rtu_clock_gate u_pin_gate (
    .clk(clk),
    .enable(accept || reset),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= ray_data;
  end

  // Entry beside the scheduler
  rtu_clock_gate u_disp_gate (
    .clk(clk),
    .enable(pin_valid || reset),
    .test_enable(scan_en),
    .gated_clk(disp_clk)
  );

  always_ff @(posedge disp_clk) begin
    disp_data <= pin_data;
  end

  // No dispatch is taken while the reset port is low or the queue is in reset
  assert property (@(posedge clk) accept |-> port_rst_n && !reset);

endmodule
