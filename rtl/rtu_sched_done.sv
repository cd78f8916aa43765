// Completion picker and completion register
//
// Completed rays are taken in round-robin order by tag, one per cycle while the
// top's completion queue has room, and read straight into the completion
// register. The ray's tag is free from that edge on.
module rtu_sched_done
  import rtu_pkg::COUNT_W;
  import rtu_pkg::DONE_QUEUE_DEPTH;
  import rtu_pkg::DONE_TOTAL_LSB;
  import rtu_pkg::DONE_W;
#(
  parameter int RAYS = 64,
  // Tag, status, node, arrival and the unsaturated fetch total
  parameter int ENTRY_W = DONE_TOTAL_LSB + COUNT_W + 1
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    done_credit,
  input  logic [RAYS-1:0]         pending,
  input  logic [RAYS*ENTRY_W-1:0] entries,
  output logic [RAYS-1:0]         grant,
  output logic                    sent,
  output logic                    done_valid,
  output logic [DONE_W-1:0]       done_data
);

  // Bit i is set when any bit below i is set (log-depth prefix OR)
  function automatic logic [RAYS-1:0] any_below(input logic [RAYS-1:0] bits);
    logic [RAYS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < RAYS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    any_below = spread;
  endfunction

  // Completion queue credits
  logic credit_available;

  rtu_sched_credit #(
    .LIMIT(DONE_QUEUE_DEPTH),
    .WIDTH(4)
  ) u_credit (
    .clk(clk),
    .reset(reset),
    .take(sent),
    .give(done_credit),
    .available(credit_available)
  );

  // Round robin: the lowest pending tag above the last one sent, else the lowest
  logic [RAYS-1:0] after_q;
  logic [RAYS-1:0] later;
  logic [RAYS-1:0] candidates;
  logic [RAYS-1:0] above_first;

  assign later = pending & after_q;
  assign candidates = (|later) ? later : pending;
  assign above_first = any_below(candidates);

  // Whether a ray goes is taken from the pending bits directly, so that the
  // credit and the counters do not wait for the round robin.
  assign sent = credit_available & ~reset & |pending;
  assign grant = candidates & ~above_first & {RAYS{sent}};

  always_ff @(posedge clk) begin
    if (reset) begin
      after_q <= '0;
    end else if (sent) begin
      after_q <= above_first;
    end
  end

  // Completion register
  logic [ENTRY_W-1:0] entry;
  logic [COUNT_W-1:0] total;

  rtu_sched_read #(
    .RAYS(RAYS),
    .WIDTH(ENTRY_W)
  ) u_read (
    .select(grant),
    .words(entries),
    .word(entry)
  );

  assign total = entry[DONE_TOTAL_LSB + COUNT_W] ? '1 : entry[DONE_TOTAL_LSB +: COUNT_W];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_data <= '0;
    end else begin
      done_valid <= sent;
      done_data <= {total, entry[DONE_TOTAL_LSB-1:0]};
    end
  end

  // Invariants
  one_grant: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(grant));

endmodule
