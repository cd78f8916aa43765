// Request queue with per-entry clock gates on its storage
module rtu_slice_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;
  logic occupied;
  logic [WIDTH-1:0] storage [DEPTH];

  // Pointers and fill level. The occupied flag is kept as a register of its
  // own because it steers the read issue ahead of the SRAM address.
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      occupied <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      occupied <= (count_next != '0);
    end
  end

  assign empty = !occupied;
  assign head_data = storage[read_pointer];

  // Storage, one gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    rtu_clock_gate u_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_W'(entry)) || reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[entry] = entry_data;
  end

  // Invariants, held off while the reset is unknown at power-up
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    push && !pop |-> count < COUNT_W'(DEPTH));

  no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    pop |-> !empty);

  occupied_matches_count: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    occupied == (count != '0));

endmodule
