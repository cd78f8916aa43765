// Box-test lane model behind one link
module rtu_tb_lane
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        lane,
  input  logic              link_valid,
  input  logic [LINK_W-1:0] link_data,
  input  logic              hold,
  input  logic              extra_credit,
  input  logic              inject_valid,
  input  logic [HIT_W-1:0]  inject_data,
  output logic              credit,
  output logic              hit_valid,
  output logic [HIT_W-1:0]  hit_data,
  output int                occupancy
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = LINK_CREDITS;

  // An entry arriving at edge t answers at edge t + LANE_LATENCY - 1, so that
  // the unit samples the answer LANE_LATENCY cycles after the lane sampled the link.
  logic [HIT_W-1:0] entry_answer [0:DEPTH-1];
  longint entry_time [0:DEPTH-1];
  int head = 0;
  longint now = 0;

  initial begin
    credit = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    occupancy = 0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_answer[i] = '0;
      entry_time[i] = 0;
    end
  end

  always @(posedge clk) begin
    logic popped;
    logic [1:0] answer;
    logic [HIT_W-1:0] word;
    int tail;
    now <= now + 1;
    credit <= 1'b0;
    hit_valid <= 1'b0;
    popped = 1'b0;

    if (rst_n !== 1'b1) begin
      occupancy <= 0;
      head <= 0;
    end else begin
      // Answer the oldest entry
      if (!hold && occupancy > 0 && entry_time[head] + longint'(LANE_LATENCY) - 1 <= now) begin
        popped = 1'b1;
        hit_valid <= 1'b1;
        hit_data <= entry_answer[head];
        credit <= 1'b1;
        head <= (head + 1) % DEPTH;
      end

      // Take a node from the link
      if (link_valid === 1'b1) begin
        assert (occupancy < DEPTH)
          else bench_error($sformatf("lane %0d: link transfer with its %0d-entry buffer full",
                                     lane, DEPTH));
        assert ((node_mask(link_data[NODE_BITS-1:0]) & tag_mask[link_data[LINK_TAG_LSB +: TAG_W]]) != 0)
          else bench_error($sformatf("lane %0d: culled node %0d reached the lane (tag %0d)",
                                     lane, node_label(link_data[NODE_BITS-1:0]),
                                     link_data[LINK_TAG_LSB +: TAG_W]));
        answer = lane_answer(link_data);
        word = '0;
        word[HIT_TAG_LSB +: TAG_W] = link_data[LINK_TAG_LSB +: TAG_W];
        word[HIT_SERIAL_LSB +: SERIAL_W] = link_data[LINK_SERIAL_LSB +: SERIAL_W];
        word[HIT_HIT_BIT] = answer[0];
        word[HIT_TERMINATE_BIT] = answer[1];
        if (occupancy < DEPTH) begin
          tail = (head + occupancy) % DEPTH;
          entry_answer[tail] <= word;
          entry_time[tail] <= now;
        end
      end else if (link_valid !== 1'b0) begin
        bench_error($sformatf("lane %0d: link valid unknown", lane));
      end

      occupancy <= occupancy + ((link_valid === 1'b1 && occupancy < DEPTH) ? 1 : 0)
                   - (popped ? 1 : 0);
    end

    // Spurious credits and hit returns for directed tests, also sent during reset
    if (extra_credit) begin
      if (popped) begin
        bench_error($sformatf("lane %0d: spurious credit collides with a real one", lane));
      end
      credit <= 1'b1;
    end
    if (inject_valid) begin
      if (popped) begin
        bench_error($sformatf("lane %0d: injected hit return collides with a real one", lane));
      end
      hit_valid <= 1'b1;
      hit_data <= inject_data;
    end
  end

endmodule
