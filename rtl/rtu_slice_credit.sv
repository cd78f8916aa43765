// Link credit counter towards the lane
module rtu_slice_credit (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic culled_return,
  input  logic link_credit,
  output logic available,
  output logic overflow
);

  import rtu_pkg::LINK_CREDITS;

  logic [3:0] count;
  logic [4:0] returned;
  logic [3:0] clipped;
  logic excess;

  // Returns are counted before the take of the same cycle. A pulse with the
  // counter already full belongs to no link transfer and is dropped.
  assign returned = 5'(count) + 5'(culled_return) + 5'(link_credit);
  assign excess = returned > 5'(LINK_CREDITS);
  assign clipped = excess ? 4'(LINK_CREDITS) : returned[3:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 4'(LINK_CREDITS);
      overflow <= 1'b0;
    end else begin
      count <= clipped - 4'(take);
      overflow <= excess;
    end
  end

  assign available = (count != '0);

  // Invariants, held off while the reset is unknown at power-up
  count_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    count <= 4'(LINK_CREDITS));

  take_needs_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> available);

endmodule
