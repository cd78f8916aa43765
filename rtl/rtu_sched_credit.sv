// Credit counter for one request queue or the completion queue
module rtu_sched_credit #(
  parameter int LIMIT = 8,
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic take,
  input  logic give,
  output logic available
);

  logic [WIDTH-1:0] count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= WIDTH'(LIMIT);
    end else begin
      count <= count + WIDTH'(give) - WIDTH'(take);
    end
  end

  assign available = count != '0;

  // Invariants
  count_in_range: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    count <= WIDTH'(LIMIT));

  take_needs_credit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    take |-> available);

endmodule
