// Ray scheduler partition
//
// The ray table holds every ray in flight, indexed by its tag. In each cycle four
// oldest-first pickers issue up to one fetch per slice into the issue registers,
// link and hit-order returns move rays to their next node, and one completed ray
// goes to the top. Returns are decoded here and broadcast to every entry.
module rtu_sched
  import rtu_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    disp_valid,
  input  logic [RAY_W-1:0]        disp_data,

  output logic                    done_valid,
  output logic [DONE_W-1:0]       done_data,
  input  logic                    done_credit,

  output logic [SLICES-1:0]       req_valid,
  output logic [SLICES*REQ_W-1:0] req_data,
  input  logic [SLICES-1:0]       box_credit,
  input  logic [SLICES-1:0]       parent_credit,

  input  logic [SLICES-1:0]       ret_valid,
  input  logic [SLICES*RET_W-1:0] ret_data,
  input  logic [SLICES-1:0]       hit_valid,
  input  logic [SLICES*HIT_W-1:0] hit_data,

  output logic                    drop_dispatch,
  output logic [SLICES-1:0]       drop_hit,
  output logic [7:0]              rays_in_flight
);

  localparam int LINKS_W = RET_W - RET_CULLED_BIT;
  localparam int RET_FIELDS_W = LINKS_W + 1 + SERIAL_W;
  localparam int HIT_FIELDS_W = SERIAL_W + 2;
  localparam int DONE_ENTRY_W = DONE_TOTAL_LSB + COUNT_W + 1;

  // Reset, registered once
  logic reset_q;
  logic running;

  always_ff @(posedge core_clk) begin
    reset_q <= ~rst_n;
  end

  assign running = ~reset_q;

  // The scan chains are stitched in the layout, so scan_in stays open here
  assign scan_out = '0;

  // Ray table vectors
  logic [RAYS-1:0] ray_disp_write;
  logic [RAYS-1:0] ray_busy;
  logic [RAYS-1:0] ray_ready;
  logic [RAYS-1:0] ray_parent;
  logic [RAYS-1:0] ray_done;
  logic [SLICES-1:0][RAYS-1:0] hit_taken;
  logic [RAYS-1:0] ray_grant;
  logic [RAYS-1:0] ray_done_grant;
  logic [SLICES-1:0][RAYS-1:0] in_slice;
  logic [RAYS*REQ_W-1:0] request_words;
  logic [RAYS*DONE_ENTRY_W-1:0] done_words;

  // Dispatch fields
  logic [TAG_W-1:0] disp_tag;
  logic [1:0] disp_query;
  logic [2:0] disp_sign;
  logic [NODE_W-1:0] disp_root;
  logic [NODE_W-1:0] disp_start;
  logic [1:0] disp_arrival;
  logic [MASK_W-1:0] disp_mask;
  logic [COUNT_W-1:0] disp_limit;
  logic [COUNT_W-1:0] disp_spent;

  assign disp_tag = disp_data[RAY_TAG_LSB +: TAG_W];
  assign disp_query = disp_data[RAY_QUERY_LSB +: 2];
  assign disp_sign = disp_data[RAY_SIGN_LSB +: 3];
  assign disp_root = disp_data[RAY_ROOT_LSB +: NODE_W];
  assign disp_start = disp_data[RAY_START_LSB +: NODE_W];
  assign disp_arrival = disp_data[RAY_ARRIVAL_LSB +: 2];
  assign disp_mask = disp_data[RAY_MASK_LSB +: MASK_W];
  assign disp_limit = disp_data[RAY_LIMIT_LSB +: COUNT_W];
  assign disp_spent = disp_data[RAY_SPENT_LSB +: COUNT_W];

  // Dispatch. A tag out of range or in flight, or arrival code 3, is dropped,
  // because an entry takes a dispatch only while it is free.
  logic [RAYS-1:0] disp_request;
  logic disp_accept;
  logic disp_finish;
  logic [COUNT_W:0] disp_end;

  always_comb begin
    for (int i = 0; i < RAYS; i++) begin
      disp_request[i] = disp_valid & (disp_tag == TAG_W'(i)) & (disp_arrival != 2'd3);
    end
  end

  assign disp_accept = |ray_disp_write;
  assign disp_finish = (disp_start == disp_root) & (disp_arrival == ARRIVE_CHILD);

  // The fetch total at which the ray is suspended. A limit of 0 allows 1024 fetches.
  assign disp_end = {1'b0, disp_spent} + {disp_limit == '0, disp_limit};

  // Return lanes
  logic [SLICES-1:0][RAYS-1:0] ret_match;
  logic [SLICES-1:0][RAYS-1:0] hit_match;
  logic [SLICES*RET_FIELDS_W-1:0] ret_fields;
  logic [SLICES*HIT_FIELDS_W-1:0] hit_fields;

  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    logic [RET_W-1:0] ret;
    logic [HIT_W-1:0] hit;
    logic [RAYS-1:0] ret_lane_match;
    logic [RAYS-1:0] hit_lane_match;
    logic [SERIAL_W-1:0] ret_next_serial;
    logic [SERIAL_W-1:0] hit_next_serial;

    assign ret = ret_data[k*RET_W +: RET_W];
    assign hit = hit_data[k*HIT_W +: HIT_W];

    // Tag decode
    always_comb begin
      for (int i = 0; i < RAYS; i++) begin
        ret_lane_match[i] = ret_valid[k] & (ret[RET_TAG_LSB +: TAG_W] == TAG_W'(i));
        hit_lane_match[i] = hit_valid[k] & (hit[HIT_TAG_LSB +: TAG_W] == TAG_W'(i));
      end
    end

    assign ret_match[k] = ret_lane_match;
    assign hit_match[k] = hit_lane_match;

    // Entries compare the serial plus one with their running total
    assign ret_next_serial = ret[RET_SERIAL_LSB +: SERIAL_W] + SERIAL_W'(1);
    assign hit_next_serial = hit[HIT_SERIAL_LSB +: SERIAL_W] + SERIAL_W'(1);

    assign ret_fields[k*RET_FIELDS_W +: RET_FIELDS_W] = {ret_next_serial, ret[RET_KIND_BIT], ret[RET_CULLED_BIT +: LINKS_W]};
    assign hit_fields[k*HIT_FIELDS_W +: HIT_FIELDS_W] = {hit[HIT_TERMINATE_BIT], hit[HIT_HIT_BIT], hit_next_serial};
  end

  // Ray table
  for (genvar i = 0; i < RAYS; i++) begin : g_ray
    logic [SLICES-1:0] ret_here;
    logic [SLICES-1:0] hit_here;
    logic [SLICES-1:0] slice;
    logic [SLICES-1:0] hit_used;
    logic [NODE_W-1:0] node;
    logic [1:0] arrival;
    logic [1:0] status;
    logic [COUNT_W:0] total;
    logic [1:0] query;
    logic [MASK_W-1:0] mask;

    for (genvar k = 0; k < SLICES; k++) begin : g_lane
      assign ret_here[k] = ret_match[k][i];
      assign hit_here[k] = hit_match[k][i];
      assign in_slice[k][i] = slice[k];
      assign hit_taken[k][i] = hit_used[k];
    end

    rtu_sched_entry u_entry (
      .clk(core_clk),
      .reset(reset_q),
      .scan_en(scan_en),
      .disp_request(disp_request[i]),
      .disp_finish(disp_finish),
      .disp_query(disp_query),
      .disp_sign(disp_sign),
      .disp_root(disp_root),
      .disp_start(disp_start),
      .disp_arrival(disp_arrival),
      .disp_mask(disp_mask),
      .disp_spent({1'b0, disp_spent}),
      .disp_end(disp_end),
      .ret_match(ret_here),
      .ret_fields(ret_fields),
      .hit_match(hit_here),
      .hit_fields(hit_fields),
      .grant(ray_grant[i]),
      .done_grant(ray_done_grant[i]),
      .disp_write(ray_disp_write[i]),
      .busy(ray_busy[i]),
      .ready(ray_ready[i]),
      .parent_fetch(ray_parent[i]),
      .done(ray_done[i]),
      .hit_used(hit_used),
      .slice(slice),
      .node(node),
      .arrival(arrival),
      .status(status),
      .total(total),
      .query(query),
      .mask(mask)
    );

    // Words read by one-hot select
    assign request_words[i*REQ_W + REQ_LOCAL_LSB +: LOCAL_W] = local_of(node);
    assign request_words[i*REQ_W + REQ_TAG_LSB +: TAG_W] = TAG_W'(i);
    assign request_words[i*REQ_W + REQ_SERIAL_LSB +: SERIAL_W] = total[SERIAL_W-1:0];
    assign request_words[i*REQ_W + REQ_QUERY_LSB +: 2] = query;
    assign request_words[i*REQ_W + REQ_MASK_LSB +: MASK_W] = mask;
    assign request_words[i*REQ_W + REQ_KIND_BIT] = ray_parent[i];

    assign done_words[i*DONE_ENTRY_W +: DONE_ENTRY_W] = {total, arrival, node, status, TAG_W'(i)};
  end

  // Dispatch order
  logic [RAYS*RAYS-1:0] older;

  rtu_sched_age #(
    .RAYS(RAYS)
  ) u_age (
    .clk(core_clk),
    .reset(reset_q),
    .insert(ray_disp_write),
    .older(older)
  );

  // Pickers and issue registers, one per slice. Parent fetches go first while
  // the slice has a parent credit.
  logic [SLICES-1:0][RAYS-1:0] slice_grant;
  logic [SLICES-1:0] box_credit_left;
  logic [SLICES-1:0] parent_credit_left;
  logic [SLICES-1:0] box_go;
  logic [SLICES-1:0] parent_go;
  logic [SLICES-1:0] req_valid_q;
  logic [SLICES*REQ_W-1:0] req_data_q;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [RAYS-1:0] parent_wanted;
    logic [RAYS-1:0] box_wanted;
    logic [RAYS-1:0] request;
    logic box_open;
    logic parent_open;
    logic [REQ_W-1:0] request_word;

    assign box_open = box_credit_left[s] & running;
    assign parent_open = parent_credit_left[s] & running;
    assign parent_wanted = ray_ready & ray_parent & in_slice[s];
    assign box_wanted = ray_ready & ~ray_parent & in_slice[s];
    assign parent_go[s] = parent_open & |parent_wanted;
    assign box_go[s] = box_open & |box_wanted & ~parent_go[s];
    assign request = parent_go[s] ? parent_wanted : (box_wanted & {RAYS{box_open}});

    rtu_sched_picker #(
      .RAYS(RAYS)
    ) u_picker (
      .request(request),
      .older(older),
      .grant(slice_grant[s])
    );

    rtu_sched_credit #(
      .LIMIT(BOX_QUEUE_DEPTH),
      .WIDTH(4)
    ) u_box_credit (
      .clk(core_clk),
      .reset(reset_q),
      .take(box_go[s]),
      .give(box_credit[s]),
      .available(box_credit_left[s])
    );

    rtu_sched_credit #(
      .LIMIT(PARENT_QUEUE_DEPTH),
      .WIDTH(2)
    ) u_parent_credit (
      .clk(core_clk),
      .reset(reset_q),
      .take(parent_go[s]),
      .give(parent_credit[s]),
      .available(parent_credit_left[s])
    );

    // Issue register. The word is zero without a grant, and so in reset too.
    rtu_sched_read #(
      .RAYS(RAYS),
      .WIDTH(REQ_W)
    ) u_request (
      .select(slice_grant[s]),
      .words(request_words),
      .word(request_word)
    );

    always_ff @(posedge core_clk) begin
      if (reset_q) begin
        req_valid_q[s] <= 1'b0;
      end else begin
        req_valid_q[s] <= parent_go[s] | box_go[s];
      end
      req_data_q[s*REQ_W +: REQ_W] <= request_word;
    end

    // Invariants
    one_grant: assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0)
      $onehot0(slice_grant[s]));

    grant_with_credit: assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0)
      (|slice_grant[s]) == (parent_go[s] | box_go[s]));
  end

  always_comb begin
    ray_grant = '0;
    for (int s = 0; s < SLICES; s++) begin
      ray_grant = ray_grant | slice_grant[s];
    end
  end

  assign req_valid = req_valid_q;
  assign req_data = req_data_q;

  // Completions
  logic done_sent;

  rtu_sched_done #(
    .RAYS(RAYS),
    .ENTRY_W(DONE_ENTRY_W)
  ) u_done (
    .clk(core_clk),
    .reset(reset_q),
    .done_credit(done_credit),
    .pending(ray_done),
    .entries(done_words),
    .grant(ray_done_grant),
    .sent(done_sent),
    .done_valid(done_valid),
    .done_data(done_data)
  );

  // Rays in flight and drop pulses. A hit return that no entry took is dropped.
  logic [SLICES-1:0] lane_hit_used;
  logic [7:0] in_flight_q;
  logic drop_dispatch_q;
  logic [SLICES-1:0] drop_hit_q;

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      lane_hit_used[k] = |hit_taken[k];
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_q) begin
      in_flight_q <= '0;
      drop_dispatch_q <= 1'b0;
      drop_hit_q <= '0;
    end else begin
      in_flight_q <= in_flight_q + 8'(disp_accept) - 8'(done_sent);
      drop_dispatch_q <= disp_valid & ~disp_accept;
      drop_hit_q <= hit_valid & ~lane_hit_used;
    end
  end

  assign rays_in_flight = in_flight_q;
  assign drop_dispatch = drop_dispatch_q;
  assign drop_hit = drop_hit_q;

  // Invariants
  in_flight_count: assert property (@(posedge core_clk) disable iff (reset_q !== 1'b0)
    in_flight_q == 8'($countones(ray_busy)));

endmodule
