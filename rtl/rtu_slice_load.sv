// Node load: holds the low beat until the matching high beat writes the node
module rtu_slice_load (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         load_valid,
  input  logic         load_high,
  input  logic [8:0]   load_index,
  input  logic [127:0] load_data,
  output logic         high_beat,
  output logic         write,
  output logic [8:0]   write_index,
  output logic [255:0] write_data
);

  logic low_beat;
  logic held_valid;
  logic [8:0] held_index;
  logic [127:0] held_data;
  logic held_clk;

  assign low_beat = load_valid && !load_high;
  assign high_beat = load_valid && load_high;

  // Held low beat
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (low_beat) begin
      held_valid <= 1'b1;
    end else if (high_beat) begin
      held_valid <= 1'b0;
    end
  end

  rtu_clock_gate u_held_gate (
    .clk(clk),
    .enable(low_beat || reset),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_index <= load_index;
    held_data <= load_data;
  end

  // Both halves are written together, so a read sees either the old or the
  // new node. A high beat without its own low beat is dropped.
  assign write = high_beat && held_valid && (held_index == load_index);
  assign write_index = load_index;
  assign write_data = {load_data, held_data};

endmodule
