// Completion queue. Completions from the scheduler are stored in eight
// entries, and the head entry is copied into an output register that drives
// the port. Every pop sends one credit back to the scheduler, which sends a
// completion only while it holds a credit, so the queue never overflows.
module rtu_top_done_queue
  import rtu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              sched_done_valid,
  input  logic [DONE_W-1:0] sched_done_data,
  output logic              done_credit,
  output logic              done_valid,
  input  logic              done_ready,
  output logic [DONE_W-1:0] done_data
);

  localparam int POINTER_W = $clog2(DONE_QUEUE_DEPTH);

  logic push;
  logic pop;
  logic head_valid;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] next_read_pointer;
  logic [POINTER_W:0] count;
  logic [POINTER_W:0] next_count;
  logic refill;
  logic head_clk;
  logic [DONE_W-1:0] entry_data [DONE_QUEUE_DEPTH];

  assign push = sched_done_valid;
  assign done_valid = head_valid && port_rst_n;
  assign pop = done_valid && done_ready;

  assign next_read_pointer = read_pointer + 1'b1;
  assign refill = (count > 1);

  always_comb begin
    next_count = count;
    if (push && !pop) begin
      next_count = count + 1'b1;
    end else if (pop && !push) begin
      next_count = count - 1'b1;
    end
  end

  // Pointers, fill and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      head_valid <= 1'b0;
      done_credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= next_read_pointer;
      end
      count <= next_count;
      head_valid <= (next_count != 0);
      done_credit <= pop;
    end
  end

  // Storage
  for (genvar index = 0; index < DONE_QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;
    logic [DONE_W-1:0] data;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable((push && (write_pointer == POINTER_W'(index))) || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= sched_done_data;
    end

    assign entry_data[index] = data;
  end

  // Head copy. It takes the next stored entry, or the pushed word when no
  // entry stands behind the head. The choice does not depend on pop, so
  // done_ready only reaches the clock gate's enable.
  rtu_clock_gate u_head_gate (
    .clk(clk),
    .enable(pop || (push && !head_valid) || reset),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill) begin
      done_data <= entry_data[next_read_pointer];
    end else begin
      done_data <= sched_done_data;
    end
  end

  // A push into a full queue means a completion sent without a credit
  assert property (@(posedge clk) disable iff (reset || !port_rst_n) push |-> (count < (POINTER_W + 1)'(DONE_QUEUE_DEPTH)));

endmodule
