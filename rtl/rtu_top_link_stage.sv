// Link register and link credit register of one lane, in the south band
module rtu_top_link_stage
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              port_rst_n,
  input  logic              slice_link_valid,
  input  logic [LINK_W-1:0] slice_link_data,
  output logic              slice_link_credit,
  output logic              link_valid,
  output logic [LINK_W-1:0] link_data,
  input  logic              link_credit
);

  logic link_valid_q;

  // Credits that arrive while the reset port is low are dropped, because the
  // slice behind this register may already count from its reset value.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid_q <= 1'b0;
      slice_link_credit <= 1'b0;
    end else begin
      link_valid_q <= slice_link_valid;
      slice_link_credit <= link_credit && port_rst_n;
    end
  end

  always_ff @(posedge clk) begin
    link_data <= slice_link_data;
  end

  assign link_valid = link_valid_q && port_rst_n;

endmodule
