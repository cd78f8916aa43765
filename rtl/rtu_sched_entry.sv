// One ray of the scheduler's ray table
//
// A link return either moves the ray at once (parent fetch or culled box) or
// stages both candidates of a box fetch until the hit-order return chooses one.
// Link returns are taken from the lane of the ray's current slice, hit returns
// from any lane that carries the tag and the serial of the outstanding fetch.
// The datapath flops sit behind clock gates without a reset of their own, so
// every gate is open during reset.
module rtu_sched_entry
  import rtu_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,

  // Dispatch
  input  logic                        disp_request,
  input  logic                        disp_finish,
  input  logic [1:0]                  disp_query,
  input  logic [2:0]                  disp_sign,
  input  logic [NODE_W-1:0]           disp_root,
  input  logic [NODE_W-1:0]           disp_start,
  input  logic [1:0]                  disp_arrival,
  input  logic [MASK_W-1:0]           disp_mask,
  input  logic [COUNT_W:0]            disp_spent,
  input  logic [COUNT_W:0]            disp_end,

  // Link returns, per lane: links from the culled bit up, kind, serial plus one
  input  logic [SLICES-1:0]           ret_match,
  input  logic [SLICES*(RET_W-RET_CULLED_BIT+1+SERIAL_W)-1:0] ret_fields,

  // Hit-order returns, per lane: terminate, hit, serial plus one
  input  logic [SLICES-1:0]           hit_match,
  input  logic [SLICES*(SERIAL_W+2)-1:0] hit_fields,

  // Pickers
  input  logic                        grant,
  input  logic                        done_grant,

  // State
  output logic                        disp_write,
  output logic                        busy,
  output logic                        ready,
  output logic                        parent_fetch,
  output logic                        done,
  output logic [SLICES-1:0]           hit_used,
  output logic [SLICES-1:0]           slice,
  output logic [NODE_W-1:0]           node,
  output logic [1:0]                  arrival,
  output logic [1:0]                  status,
  output logic [COUNT_W:0]            total,
  output logic [1:0]                  query,
  output logic [MASK_W-1:0]           mask
);

  // Field offsets of the lane words
  localparam int LINKS_W = RET_W - RET_CULLED_BIT;
  localparam int LEAF = RET_LEAF_BIT - RET_CULLED_BIT;
  localparam int AXIS = RET_AXIS_LSB - RET_CULLED_BIT;
  localparam int PARENT_AXIS = RET_PARENT_AXIS_LSB - RET_CULLED_BIT;
  localparam int PARENT = RET_PARENT_LSB - RET_CULLED_BIT;
  localparam int SIBLING = RET_SIBLING_LSB - RET_CULLED_BIT;
  localparam int CHILD = RET_CHILD_LSB - RET_CULLED_BIT;
  localparam int RET_FIELDS_W = LINKS_W + 1 + SERIAL_W;
  localparam int HIT_FIELDS_W = SERIAL_W + 2;
  localparam int RET_KIND = LINKS_W;
  localparam int RET_SERIAL = LINKS_W + 1;
  localparam int HIT_HIT = 0;
  localparam int HIT_TERMINATE = 1;

  // Axis code 3 splits on no axis and takes a sign of 0
  function automatic logic sign_on_axis(input logic [2:0] signs, input logic [1:0] axis);
    case (axis)
      2'd0: sign_on_axis = signs[0];
      2'd1: sign_on_axis = signs[1];
      2'd2: sign_on_axis = signs[2];
      default: sign_on_axis = 1'b0;
    endcase
  endfunction

  // Control state
  logic ready_q;
  logic fetching_q;
  logic waiting_q;
  logic done_q;
  logic issued_q;
  logic [1:0] status_q;

  // Dispatch constants
  logic [1:0] query_q;
  logic [2:0] sign_q;
  logic [NODE_W-1:0] root_q;
  logic [MASK_W-1:0] mask_q;
  logic [COUNT_W:0] end_q;

  // Position, and spent plus fetches since dispatch
  logic [NODE_W-1:0] node_q;
  logic [1:0] arrival_q;
  logic [COUNT_W:0] total_q;

  // Staged candidates of a box fetch
  logic [NODE_W-1:0] child_q;
  logic child_sign_q;
  logic interior_q;
  logic [NODE_W-1:0] miss_node_q;
  logic miss_sibling_q;
  logic miss_finish_q;

  // Own state
  logic at_root;
  logic out_of_fetches;

  // Arrival code 3 never enters the table, so bit 1 alone marks a parent fetch
  assign parent_fetch = arrival_q[1];
  assign at_root = node_q == root_q;
  assign out_of_fetches = total_q == end_q;

  always_comb begin
    slice = '0;
    slice[slice_of(node_q)] = 1'b1;
  end

  // Dispatch, into a free entry only
  assign disp_write = disp_request & ~busy;

  // Link return fields from the lane of this ray's slice
  logic [RET_FIELDS_W-1:0] ret;

  always_comb begin
    ret = '0;
    for (int k = 0; k < SLICES; k++) begin
      ret = ret | ({RET_FIELDS_W{slice[k]}} & ret_fields[k*RET_FIELDS_W +: RET_FIELDS_W]);
    end
  end

  // A return counts only for the fetch outstanding, whose serial is one below the total
  logic ret_apply;
  logic [SLICES-1:0] hit_lane;
  logic hit_apply;

  assign ret_apply = |(ret_match & slice)
                   & fetching_q
                   & (ret[RET_KIND] == parent_fetch)
                   & (ret[RET_SERIAL +: SERIAL_W] == total_q[SERIAL_W-1:0]);

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      hit_lane[k] = hit_match[k] & (hit_fields[k*HIT_FIELDS_W +: SERIAL_W] == total_q[SERIAL_W-1:0]);
    end
  end

  assign hit_apply = |hit_lane & waiting_q;
  assign hit_used = hit_lane & {SLICES{waiting_q}};

  // Hit and terminate bits of the lane that matched
  logic [1:0] hit;

  always_comb begin
    hit = '0;
    for (int k = 0; k < SLICES; k++) begin
      hit = hit | ({2{hit_lane[k]}} & hit_fields[k*HIT_FIELDS_W + SERIAL_W +: 2]);
    end
  end

  // Miss move of the returned node: its sibling or its parent
  logic box_at_root;
  logic near_of_parent;
  logic to_sibling;
  logic link_finish;
  logic [NODE_W-1:0] link_node;
  logic link_sibling;

  assign box_at_root = ~parent_fetch & at_root;
  assign near_of_parent = node_q[0] == sign_on_axis(sign_q, ret[PARENT_AXIS +: 2]);
  assign to_sibling = parent_fetch ? near_of_parent : (arrival_q == ARRIVE_PARENT);

  // A box fetch of the root completes there, and a move to the root from a child
  // completes as well. Neither case changes the node that the move gives.
  assign link_finish = box_at_root | (~to_sibling & (ret[PARENT +: NODE_W] == root_q));
  assign link_sibling = to_sibling & ~box_at_root;

  always_comb begin
    if (box_at_root) begin
      link_node = node_q;
    end else if (to_sibling) begin
      link_node = ret[SIBLING +: NODE_W];
    end else begin
      link_node = ret[PARENT +: NODE_W];
    end
  end

  // A parent fetch or a culled box moves now, any other box waits for its hit
  logic link_now;
  logic link_stage;

  assign link_now = ret_apply & (parent_fetch | ret[0]);
  assign link_stage = ret_apply & ~parent_fetch & ~ret[0];

  // Hit-order return
  logic hit_terminates;
  logic take_near;
  logic hit_finish;
  logic hit_move;
  logic [NODE_W-1:0] near_node;
  logic [NODE_W-1:0] hit_node;
  logic [1:0] hit_arrival;

  assign hit_terminates = hit[HIT_TERMINATE];
  assign take_near = hit[HIT_HIT] & interior_q;
  assign hit_finish = ~take_near & miss_finish_q;
  assign hit_move = hit_apply & ~hit_terminates;
  assign near_node = child_q + NODE_W'(child_sign_q);

  always_comb begin
    if (take_near) begin
      hit_node = near_node;
      hit_arrival = ARRIVE_PARENT;
    end else begin
      hit_node = miss_node_q;
      hit_arrival = miss_sibling_q ? ARRIVE_SIBLING : ARRIVE_CHILD;
    end
  end

  // Outcome of the update
  logic disp_ready;
  logic link_ready;
  logic hit_ready;
  logic complete;
  logic [1:0] complete_status;

  assign disp_ready = disp_write & ~disp_finish;
  assign link_ready = link_now & ~link_finish & ~out_of_fetches;
  assign hit_ready = hit_move & ~hit_finish & ~out_of_fetches;

  assign complete = (disp_write & disp_finish)
                  | (link_now & (link_finish | out_of_fetches))
                  | (hit_apply & (hit_terminates | hit_finish | out_of_fetches));

  always_comb begin
    if (hit_apply & hit_terminates) begin
      complete_status = STATUS_TERMINATED;
    end else if (disp_write | (link_now & link_finish) | (hit_apply & hit_finish)) begin
      complete_status = STATUS_FINISHED;
    end else begin
      complete_status = STATUS_SUSPENDED;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      fetching_q <= 1'b0;
      waiting_q <= 1'b0;
      done_q <= 1'b0;
      issued_q <= 1'b0;
      status_q <= STATUS_FINISHED;
    end else begin
      ready_q <= (ready_q & ~grant) | disp_ready | link_ready | hit_ready;
      fetching_q <= (fetching_q & ~ret_apply) | grant;
      waiting_q <= (waiting_q & ~hit_apply) | link_stage;
      done_q <= (done_q & ~done_grant) | complete;
      issued_q <= grant;
      if (~done_q) begin
        status_q <= complete_status;
      end
    end
  end

  // Clock gates
  logic constants_clk;
  logic position_clk;
  logic total_clk;
  logic stage_clk;

  rtu_clock_gate u_constants_gate (
    .clk(clk),
    .enable(reset | disp_write),
    .test_enable(scan_en),
    .gated_clk(constants_clk)
  );

  rtu_clock_gate u_position_gate (
    .clk(clk),
    .enable(reset | disp_write | link_now | hit_move),
    .test_enable(scan_en),
    .gated_clk(position_clk)
  );

  rtu_clock_gate u_total_gate (
    .clk(clk),
    .enable(reset | disp_write | issued_q),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  rtu_clock_gate u_stage_gate (
    .clk(clk),
    .enable(reset | link_stage),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  // Dispatch constants
  always_ff @(posedge constants_clk) begin
    query_q <= disp_query;
    sign_q <= disp_sign;
    root_q <= disp_root;
    mask_q <= disp_mask;
    end_q <= disp_end;
  end

  // Position. The source follows from the entry's own state, and the gate
  // decides whether it is written, so the late return checks only reach the gate.
  always_ff @(posedge position_clk) begin
    node_q <= ({NODE_W{~busy}} & disp_start)
            | ({NODE_W{fetching_q}} & link_node)
            | ({NODE_W{waiting_q}} & hit_node);
    arrival_q <= ({2{~busy}} & disp_arrival)
               | ({2{fetching_q}} & (link_sibling ? ARRIVE_SIBLING : ARRIVE_CHILD))
               | ({2{waiting_q}} & hit_arrival);
  end

  // The total steps in the cycle after the issue, once the request word holds the serial
  always_ff @(posedge total_clk) begin
    if (disp_write) begin
      total_q <= disp_spent;
    end else begin
      total_q <= total_q + (COUNT_W+1)'(1);
    end
  end

  // Candidates of a box fetch
  always_ff @(posedge stage_clk) begin
    child_q <= ret[CHILD +: NODE_W];
    child_sign_q <= sign_on_axis(sign_q, ret[AXIS +: 2]);
    interior_q <= ~ret[LEAF];
    miss_node_q <= link_node;
    miss_sibling_q <= link_sibling;
    miss_finish_q <= link_finish;
  end

  // Outputs
  assign busy = ready_q | fetching_q | waiting_q | done_q;
  assign ready = ready_q;
  assign done = done_q;
  assign node = node_q;
  assign arrival = arrival_q;
  assign status = status_q;
  assign total = total_q;
  assign query = query_q;
  assign mask = mask_q;

  // Invariants
  one_update: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({disp_write, ret_apply, hit_apply, grant, done_grant}));

  one_state: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0({ready_q, fetching_q, waiting_q, done_q}));

  return_on_own_lane: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    fetching_q && |ret_match |-> |(ret_match & slice));

  one_hit: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    $onehot0(hit_used));

  hit_while_waiting: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    hit_apply |-> waiting_q);

  grant_when_ready: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    grant |-> ready_q);

endmodule
