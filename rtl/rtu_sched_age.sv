// Dispatch order of the rays in flight
module rtu_sched_age #(
  parameter int RAYS = 64
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [RAYS-1:0]      insert,
  // older[i*RAYS + j] is set when ray j was dispatched before ray i
  output logic [RAYS*RAYS-1:0] older
);

  // Row and column terms with the reset folded in, so each bit is one AND-OR
  logic [RAYS-1:1] set_row;
  logic [RAYS-2:0] keep_column;

  assign set_row = insert[RAYS-1:1] & {(RAYS-1){~reset}};
  assign keep_column = ~insert[RAYS-2:0] & {(RAYS-1){~reset}};

  // One register per pair below the diagonal. A dispatched ray becomes younger
  // than every other, which sets its row and clears its column.
  for (genvar i = 0; i < RAYS; i++) begin : g_row
    assign older[i*RAYS + i] = 1'b0;

    for (genvar j = 0; j < i; j++) begin : g_column
      logic older_q;

      always_ff @(posedge clk) begin
        older_q <= set_row[i] | (older_q & keep_column[j]);
      end

      assign older[i*RAYS + j] = older_q;
      assign older[j*RAYS + i] = ~older_q;
    end
  end

  // Invariants
  one_insert: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(insert));

endmodule
