// 32-bit wrapping event counter. The carry into the upper half is taken from a
// register that marks a full lower half, so no carry chain is longer than 16
// bits and the count is exact in every cycle.
module rtu_top_event_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        count,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic low_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (count) begin
      low <= low + 1'b1;
      high <= high + 16'(low_full);
      low_full <= (low == 16'hfffe);
    end
  end

  assign value = {high, low};

endmodule
