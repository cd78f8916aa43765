// Node load stream. A position counter (node and half) gives every accepted
// beat its slice, local index and half, and the beat goes out registered on a
// bus shared by the four slices, with one valid per slice. A change of the
// restart toggle moves the position to the start index, low half, and holds
// load_ready low in that cycle.
module rtu_top_load
  import rtu_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_rst_n,
  input  logic                    scan_en,
  input  logic                    load_valid,
  output logic                    load_ready,
  input  logic [NODE_BITS/2-1:0]  load_data,
  input  logic [NODE_W-1:0]       start_index,
  input  logic                    start_toggle,
  output logic [NODE_W-1:0]       position_node,
  output logic                    position_half,
  output logic [SLICES-1:0]       slice_load_valid,
  output logic                    slice_load_high,
  output logic [LOCAL_W-1:0]      slice_load_index,
  output logic [NODE_BITS/2-1:0]  slice_load_data
);

  logic toggle_seen;
  logic restart;
  logic ready_q;
  logic accept;
  logic data_clk;

  assign load_ready = ready_q && port_rst_n;
  assign accept = load_valid && load_ready;

  // Restart toggle. The level comes from the register slave and is sampled in
  // every core cycle, reset included, so a core reset takes the current level
  // as seen and does not restart.
  always_ff @(posedge clk) begin
    toggle_seen <= start_toggle;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      restart <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      restart <= (start_toggle != toggle_seen);
      ready_q <= (start_toggle == toggle_seen);
    end
  end

  // Position
  always_ff @(posedge clk) begin
    if (reset || restart) begin
      position_node <= start_index;
      position_half <= 1'b0;
    end else if (accept) begin
      position_half <= !position_half;
      if (position_half) begin
        position_node <= position_node + 1'b1;
      end
    end
  end

  // Beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_load_valid <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_load_valid[slice] <= accept && (slice_of(position_node) == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    slice_load_high <= position_half;
    slice_load_index <= local_of(position_node);
  end

  rtu_clock_gate u_data_gate (
    .clk(clk),
    .enable(accept || reset),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    slice_load_data <= load_data;
  end

  // No beat is taken in reset or in the restart cycle
  assert property (@(posedge clk) accept |-> port_rst_n && !reset && !restart);

endmodule
