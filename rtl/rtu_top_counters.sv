// Event counters and sticky flags read over the register slave
module rtu_top_counters
  import rtu_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear_toggle,
  input  logic                   drop_dispatch,
  input  logic [SLICES-1:0]      drop_hit,
  input  logic [SLICES-1:0]      credit_overflow,
  input  logic [SLICES-1:0]      fetch_pulse,
  output logic [15:0]            drop_dispatch_count,
  output logic [15:0]            drop_hit_count,
  output logic [SLICES-1:0]      overflow_flags,
  output logic [SLICES*32-1:0]   fetch_count,
  output logic [31:0]            cycle_count
);

  logic clear_seen;
  logic clear;
  logic wipe;
  logic drop_dispatch_q;
  logic [SLICES-1:0] credit_overflow_q;
  logic [SLICES-1:0] fetch_pulse_q;
  logic [2:0] hit_drops;
  logic [2:0] hit_drops_q;
  logic [16:0] dispatch_sum;
  logic [16:0] hit_sum;

  // Clear toggle, sampled like the load restart toggle
  always_ff @(posedge clk) begin
    clear_seen <= clear_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else begin
      clear <= (clear_toggle != clear_seen);
    end
  end

  assign wipe = reset || clear;

  // Event pulses from the partitions. The dropped hits of the four lanes are
  // added up before the register, to keep the adder chain of the counter short.
  always_comb begin
    hit_drops = '0;
    for (int lane = 0; lane < SLICES; lane++) begin
      hit_drops = hit_drops + 3'(drop_hit[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_dispatch_q <= 1'b0;
      hit_drops_q <= '0;
      credit_overflow_q <= '0;
      fetch_pulse_q <= '0;
    end else begin
      drop_dispatch_q <= drop_dispatch;
      hit_drops_q <= hit_drops;
      credit_overflow_q <= credit_overflow;
      fetch_pulse_q <= fetch_pulse;
    end
  end

  // Drop counters, saturating
  assign dispatch_sum = {1'b0, drop_dispatch_count} + 17'(drop_dispatch_q);
  assign hit_sum = {1'b0, drop_hit_count} + 17'(hit_drops_q);

  always_ff @(posedge clk) begin
    if (wipe) begin
      drop_dispatch_count <= '0;
      drop_hit_count <= '0;
    end else begin
      drop_dispatch_count <= dispatch_sum[16] ? 16'hffff : dispatch_sum[15:0];
      drop_hit_count <= hit_sum[16] ? 16'hffff : hit_sum[15:0];
    end
  end

  // Credit overflow flags, sticky
  always_ff @(posedge clk) begin
    if (wipe) begin
      overflow_flags <= '0;
    end else begin
      overflow_flags <= overflow_flags | credit_overflow_q;
    end
  end

  // Fetches and cycles
  rtu_top_event_counter u_fetch0 (
    .clk(clk),
    .clear(wipe),
    .count(fetch_pulse_q[0]),
    .value(fetch_count[0*32 +: 32])
  );

  rtu_top_event_counter u_fetch1 (
    .clk(clk),
    .clear(wipe),
    .count(fetch_pulse_q[1]),
    .value(fetch_count[1*32 +: 32])
  );

  rtu_top_event_counter u_fetch2 (
    .clk(clk),
    .clear(wipe),
    .count(fetch_pulse_q[2]),
    .value(fetch_count[2*32 +: 32])
  );

  rtu_top_event_counter u_fetch3 (
    .clk(clk),
    .clear(wipe),
    .count(fetch_pulse_q[3]),
    .value(fetch_count[3*32 +: 32])
  );

  rtu_top_event_counter u_cycles (
    .clk(clk),
    .clear(wipe),
    .count(1'b1),
    .value(cycle_count)
  );

endmodule
