// Oldest-first picker of one slice
module rtu_sched_picker #(
  parameter int RAYS = 64
) (
  input  logic [RAYS-1:0]      request,
  // older[i*RAYS + j] is set when ray j was dispatched before ray i
  input  logic [RAYS*RAYS-1:0] older,
  output logic [RAYS-1:0]      grant
);

  // A request wins unless an older ray requests too
  for (genvar i = 0; i < RAYS; i++) begin : g_ray
    assign grant[i] = request[i] & ~|(request & older[i*RAYS +: RAYS]);
  end

endmodule
