// One-hot read of a word from every ray
module rtu_sched_read #(
  parameter int RAYS = 64,
  parameter int WIDTH = 8
) (
  input  logic [RAYS-1:0]       select,
  input  logic [RAYS*WIDTH-1:0] words,
  output logic [WIDTH-1:0]      word
);

  // Each bit is a balanced AND-OR over its column
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    logic [RAYS-1:0] column;

    for (genvar i = 0; i < RAYS; i++) begin : g_ray
      assign column[i] = words[i*WIDTH + b];
    end

    assign word[b] = |(select & column);
  end

endmodule
