// Self-checking top-level testbench of rtu_top
module rtu_tb;
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_LOAD_START = 12'h00C;
  localparam logic [11:0] REG_LOAD_STATUS = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_DROP_DISPATCH = 12'h018;
  localparam logic [11:0] REG_DROP_HIT = 12'h01C;
  localparam logic [11:0] REG_FETCH0 = 12'h020;
  localparam logic [11:0] REG_CYCLES = 12'h030;
  localparam logic [31:0] ID_VALUE = 32'h5254_5501;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int READY_AFTER_RESET = 8;

  // Run options
  string test_name = "workload";
  real period_ns = 1.176;
  int axi_phase = 0;
  int seed = 1;
  longint watchdog_cycles = 200000;

  // Clocks: axi_clk toggles on every core rising edge, so it rises on every
  // other one. axi_skip holds it for one more core cycle, which moves its phase.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  bit axi_skip = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_phase=%d", axi_phase));
    void'($value$plusargs("seed=%d", seed));
    axi_skip = (axi_phase != 0);
    forever begin
      #(period_ns * 0.5ns);
      core_clk = 1'b1;
      if (axi_skip) begin
        axi_skip = 1'b0;
      end else begin
        axi_clk = ~axi_clk;
      end
      #(period_ns * 0.5ns);
      core_clk = 1'b0;
    end
  end

  // Assertions start once the first reset has reached every register. From a
  // random or unknown start the state is arbitrary until then, and both resets
  // are held low from time zero for longer than this.
  initial begin
    $assertoff;
    repeat (8) @(posedge core_clk);
    $asserton;
  end

  // Unit under test
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [RAY_W-1:0] ray_data = '0;
  logic done_valid;
  logic done_ready = 1'b0;
  logic [DONE_W-1:0] done_data;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [3:0] link_valid;
  logic [LINK_W-1:0] link_data [0:3];
  logic [3:0] link_credit;
  logic [3:0] hit_valid;
  logic [HIT_W-1:0] hit_data [0:3];
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rtu_top dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .link0_valid(link_valid[0]),
    .link0_data(link_data[0]),
    .link0_credit(link_credit[0]),
    .link1_valid(link_valid[1]),
    .link1_data(link_data[1]),
    .link1_credit(link_credit[1]),
    .link2_valid(link_valid[2]),
    .link2_data(link_data[2]),
    .link2_credit(link_credit[2]),
    .link3_valid(link_valid[3]),
    .link3_data(link_data[3]),
    .link3_credit(link_credit[3]),
    .hit0_valid(hit_valid[0]),
    .hit0_data(hit_data[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data(hit_data[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data(hit_data[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data(hit_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Box-test lanes
  logic [3:0] lane_hold = '0;
  logic [3:0] lane_extra_credit = '0;
  logic [3:0] lane_inject = '0;
  logic [HIT_W-1:0] lane_inject_data [0:3];
  int lane_occupancy [0:3];

  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    rtu_tb_lane u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .lane(2'(k)),
      .link_valid(link_valid[k] && !scan_window),
      .link_data(link_data[k]),
      .hold(lane_hold[k]),
      .extra_credit(lane_extra_credit[k]),
      .inject_valid(lane_inject[k]),
      .inject_data(lane_inject_data[k]),
      .credit(link_credit[k]),
      .hit_valid(hit_valid[k]),
      .hit_data(hit_data[k]),
      .occupancy(lane_occupancy[k])
    );
  end

  // Register port
  rtu_tb_axi u_axi (
    .axi_clk(axi_clk),
    .core_clk(core_clk),
    .axi_rst_n(axi_rst_n),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .awaddr(s_axi_awaddr),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .bresp(s_axi_bresp),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .araddr(s_axi_araddr),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp)
  );

  // Node memory as the unit should hold it. A node under a directed reload may
  // also show its other version (memory_alt) until the test clears it.
  logic [NODE_BITS-1:0] memory [0:MAX_NODES-1];
  logic [NODE_BITS-1:0] memory_alt [0:MAX_NODES-1];
  bit memory_alt_valid [0:MAX_NODES-1];
  bit memory_loaded [0:MAX_NODES-1];

  // Load position and the AXI register copies
  int load_position = 0;
  bit load_half = 1'b0;
  logic [127:0] load_low = '0;
  logic [31:0] control_value = '0;
  logic [31:0] load_start_value = '0;

  // Shadow state of each tag
  bit sh_busy [0:TAGS-1];
  bit sh_link [0:TAGS-1];
  bit sh_final [0:TAGS-1];
  logic [RAY_W-1:0] sh_word [0:TAGS-1];
  logic [NODE_W-1:0] sh_node [0:TAGS-1];
  logic [1:0] sh_arrival [0:TAGS-1];
  int sh_fetches [0:TAGS-1];
  logic [SERIAL_W-1:0] sh_serial [0:TAGS-1];
  logic [DONE_W-1:0] sh_done [0:TAGS-1];
  int sh_box [0:TAGS-1];
  int sh_parent [0:TAGS-1];
  int sh_culled [0:TAGS-1];
  int sh_links [0:TAGS-1];
  int sh_row [0:TAGS-1];
  bit sh_checked [0:TAGS-1];
  bit sh_diverged [0:TAGS-1];
  longint sh_start_cycle [0:TAGS-1];
  longint done_latency [0:TAGS-1];
  int done_count [0:TAGS-1];
  int link_count [0:TAGS-1];
  bit dispatched_since_reset [0:TAGS-1];
  bit tag_held [0:TAGS-1];

  // A completion that still waits at the done port while its tag runs a new ray
  bit sh_queued [0:TAGS-1];
  logic [DONE_W-1:0] sh_queued_done [0:TAGS-1];

  // Scoreboard since the last clear of the unit's counters
  int fetch_count [0:3];
  int drops_expected = 0;
  int hit_drops_expected = 0;
  logic [3:0] flags_expected = '0;

  // Run totals
  int rays_ended = 0;
  int rays_compared = 0;
  int completions = 0;
  int dispatch_drops = 0;
  int rays_lost = 0;
  int rays_diverged = 0;
  int max_in_flight = 0;
  int in_flight = 0;

  // Torn-node check: links of this node must show the old word until its high beat
  int torn_node = -1;
  bit torn_gap = 1'b0;
  int torn_old_seen = 0;

  // Dispatch jobs, served in order by the dispatch driver
  logic [RAY_W-1:0] job_word [$];
  int job_row [$];
  int job_tag [$];
  bit job_fresh [$];
  bit job_checked [$];
  int job_parity [$];

  bit feeding = 1'b0;
  int feed_next = 0;
  int tag_limit = RAYS;
  int done_stall_percent = 0;
  bit done_hold = 1'b0;

  // Cycles from which the driver may offer a dispatch and raise done_ready, and
  // before which done_ready must fall again (-1: no end)
  longint offer_from = 0;
  longint done_from = 0;
  longint done_until = -1;

  // A dispatch to this busy tag from this cycle on is taken, as its ray is known
  // to have left the ray table by then
  int reuse_tag = -1;
  longint reuse_from = 0;

  // ray_ready is held to be high at every edge outside reset
  bit ready_watch = 1'b0;

  // Link, dispatch and completion transfers in order, while logging is on
  bit link_logging = 1'b0;
  int link_log_tag [$];
  longint link_log_cycle [$];
  int dispatch_log_tag [$];
  longint dispatch_log_cycle [$];
  int done_log_tag [$];
  longint done_log_cycle [$];

  // Scan shift: port activity is not defined, and taken load beats are only counted
  bit scan_window = 1'b0;
  int scan_beats_taken = 0;

  // Offered dispatch
  bit present_valid = 1'b0;
  logic [RAY_W-1:0] present_word = '0;
  int present_row = -1;
  bit present_fresh = 1'b1;
  bit present_checked = 1'b0;
  int present_tag = -1;

  // Transfer counts, for the drivers and tests
  int ray_taken = 0;
  int load_taken = 0;
  int link_taken [0:3];

  // Reset tracking
  bit core_in_reset = 1'b1;
  int core_release_edges = 0;
  longint core_release_cycle = 0;
  longint ready_rise_cycle = 0;
  longint first_dispatch_cycle = 0;
  longint load_rise_cycle = 0;
  longint first_beat_cycle = 0;
  bit prev_done_valid = 1'b0;
  bit prev_done_ready = 1'b0;
  logic [DONE_W-1:0] prev_done_data = '0;

  initial begin
    for (int i = 0; i < TAGS; i++) begin
      tag_ray[i] = -1;
      tag_mask[i] = '0;
      sh_busy[i] = 1'b0;
      sh_link[i] = 1'b0;
      sh_final[i] = 1'b0;
      sh_word[i] = '0;
      sh_node[i] = '0;
      sh_arrival[i] = '0;
      sh_fetches[i] = 0;
      sh_serial[i] = '0;
      sh_done[i] = '0;
      sh_box[i] = 0;
      sh_parent[i] = 0;
      sh_culled[i] = 0;
      sh_links[i] = 0;
      sh_row[i] = -1;
      sh_checked[i] = 1'b0;
      sh_diverged[i] = 1'b0;
      sh_start_cycle[i] = 0;
      done_latency[i] = 0;
      done_count[i] = 0;
      link_count[i] = 0;
      dispatched_since_reset[i] = 1'b0;
      tag_held[i] = 1'b0;
      sh_queued[i] = 1'b0;
      sh_queued_done[i] = '0;
    end
    for (int i = 0; i < MAX_NODES; i++) begin
      memory[i] = '0;
      memory_alt[i] = '0;
      memory_alt_valid[i] = 1'b0;
      memory_loaded[i] = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      fetch_count[k] = 0;
      link_taken[k] = 0;
      lane_inject_data[k] = '0;
    end
  end

  // ------------------------------------------------------------------
  // Shadow walk. Each ray is walked through the traversal rules over the node
  // memory as loaded, so that every link transfer and completion is checked as
  // it happens. Parent and culled fetches never reach a port, so the walk
  // counts them per slice for the FETCH registers.

  function automatic void finish_ray(input int tag, input logic [1:0] status,
                                     input logic [NODE_W-1:0] node, input logic [1:0] arrival);
    int total;
    total = int'(ray_spent(sh_word[tag])) + sh_fetches[tag];
    if (total > 1023) begin
      total = 1023;
    end
    sh_done[tag] = make_done(tag, status, node, arrival, total);
    sh_final[tag] = 1'b1;
    sh_link[tag] = 1'b0;
  endfunction

  // After a move: (root, from-child) completes, then the limit check
  function automatic bit after_move(input int tag);
    if (sh_node[tag] == ray_root(sh_word[tag]) && sh_arrival[tag] == ARRIVE_CHILD) begin
      finish_ray(tag, STATUS_FINISHED, sh_node[tag], ARRIVE_CHILD);
      return 1'b1;
    end
    if (COUNT_W'(sh_fetches[tag]) == ray_limit(sh_word[tag])) begin
      finish_ray(tag, STATUS_SUSPENDED, sh_node[tag], sh_arrival[tag]);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Rules 4 to 6: a box fetch that missed, was culled or found a leaf
  function automatic bit after_miss(input int tag, input logic [NODE_BITS-1:0] word);
    if (sh_node[tag] == ray_root(sh_word[tag])) begin
      finish_ray(tag, STATUS_FINISHED, ray_root(sh_word[tag]), ARRIVE_CHILD);
      return 1'b1;
    end
    if (sh_arrival[tag] == ARRIVE_PARENT) begin
      sh_node[tag] = node_sibling(word);
      sh_arrival[tag] = ARRIVE_SIBLING;
    end else begin
      sh_node[tag] = node_parent(word);
      sh_arrival[tag] = ARRIVE_CHILD;
    end
    return after_move(tag);
  endfunction

  // Walk on until the next unculled box fetch, which the link will show, or the end
  function automatic void walk(input int tag);
    logic [NODE_BITS-1:0] word;
    logic [NODE_W-1:0] node;
    logic [2:0] signs;
    int steps;
    signs = ray_signs(sh_word[tag]);
    steps = 0;
    while (steps < 4096) begin
      steps++;
      node = sh_node[tag];
      word = memory[node];
      if (!memory_loaded[node]) begin
        bench_error($sformatf("tag %0d reaches node %0d, which was never loaded", tag, node));
      end
      fetch_count[slice_of(node)]++;
      if (sh_arrival[tag] == ARRIVE_CHILD) begin
        sh_parent[tag]++;
        sh_fetches[tag]++;
        if (node[0] == sign_on(signs, node_parent_axis(word))) begin
          sh_node[tag] = node_sibling(word);
          sh_arrival[tag] = ARRIVE_SIBLING;
        end else begin
          sh_node[tag] = node_parent(word);
          sh_arrival[tag] = ARRIVE_CHILD;
        end
        if (after_move(tag)) begin
          return;
        end
      end else begin
        sh_serial[tag] = SERIAL_W'(int'(ray_spent(sh_word[tag])) + sh_fetches[tag]);
        sh_box[tag]++;
        sh_fetches[tag]++;
        if ((node_mask(word) & ray_mask(sh_word[tag])) == '0) begin
          sh_culled[tag]++;
          if (after_miss(tag, word)) begin
            return;
          end
        end else begin
          sh_link[tag] = 1'b1;
          return;
        end
      end
    end
    bench_error($sformatf("shadow walk of tag %0d does not end", tag));
  endfunction

  // Lane answer on a box fetch: rules 2, 3, then 4 to 6
  function automatic void take_answer(input int tag, input logic [NODE_BITS-1:0] word,
                                      input logic [1:0] answer);
    if (answer[1]) begin
      finish_ray(tag, STATUS_TERMINATED, sh_node[tag], sh_arrival[tag]);
      return;
    end
    if (answer[0] && !node_leaf(word)) begin
      sh_node[tag] = node_child(word) + NODE_W'(sign_on(ray_signs(sh_word[tag]), node_axis(word)));
      sh_arrival[tag] = ARRIVE_PARENT;
      if (after_move(tag)) begin
        return;
      end
    end else if (after_miss(tag, word)) begin
      return;
    end
    walk(tag);
  endfunction

  // ------------------------------------------------------------------
  // Transfers

  // A busy tag is free for a new dispatch once its completion has left the ray
  // table, which the ports show while that completion is offered at the done port.
  function automatic bit reused(input int tag);
    bit named;
    named = (tag == reuse_tag) && (cycle >= reuse_from);
    if (named) begin
      reuse_tag = -1;
    end
    if (sh_queued[tag] || !sh_final[tag]) begin
      if (named) begin
        bench_error($sformatf("tag %0d is taken for reuse, but its ray has no completion due",
                              tag));
      end
      return 1'b0;
    end
    return named || (done_valid === 1'b1 && int'(done_data[DONE_TAG_LSB +: TAG_W]) == tag);
  endfunction

  function automatic void on_dispatch(input logic [RAY_W-1:0] word, input int row,
                                      input bit fresh, input bit checked);
    int tag;
    tag = int'(ray_tag(word));
    if (first_dispatch_cycle == 0) begin
      first_dispatch_cycle = cycle;
    end
    if (link_logging) begin
      dispatch_log_tag.push_back(tag);
      dispatch_log_cycle.push_back(cycle);
    end
    if (tag < RAYS && sh_busy[tag] && ray_arrival(word) != 2'd3 && reused(tag)) begin
      sh_queued[tag] = 1'b1;
      sh_queued_done[tag] = sh_done[tag];
      sh_busy[tag] = 1'b0;
    end
    if (tag >= RAYS || sh_busy[tag] || ray_arrival(word) == 2'd3) begin
      drops_expected++;
      dispatch_drops++;
      return;
    end
    sh_busy[tag] = 1'b1;
    sh_final[tag] = 1'b0;
    sh_link[tag] = 1'b0;
    sh_word[tag] = word;
    sh_node[tag] = ray_start(word);
    sh_arrival[tag] = ray_arrival(word);
    sh_fetches[tag] = 0;
    sh_diverged[tag] = 1'b0;
    if (fresh) begin
      sh_box[tag] = 0;
      sh_parent[tag] = 0;
      sh_culled[tag] = 0;
      sh_links[tag] = 0;
      sh_row[tag] = row;
      sh_checked[tag] = checked;
    end
    sh_start_cycle[tag] = cycle;
    tag_ray[tag] = row;
    tag_mask[tag] = ray_mask(word);
    dispatched_since_reset[tag] = 1'b1;
    in_flight++;
    if (in_flight > max_in_flight) begin
      max_in_flight = in_flight;
    end
    if (ray_start(word) == ray_root(word) && ray_arrival(word) == ARRIVE_CHILD) begin
      finish_ray(tag, STATUS_FINISHED, ray_root(word), ARRIVE_CHILD);
    end else begin
      walk(tag);
    end
  endfunction

  function automatic void on_link(input int lane, input logic [LINK_W-1:0] link);
    int tag;
    logic [NODE_BITS-1:0] word;
    logic [NODE_W-1:0] node;
    bit is_old;
    bit is_alt;
    tag = int'(link[LINK_TAG_LSB +: TAG_W]);
    word = link[NODE_BITS-1:0];
    link_taken[lane]++;
    link_count[tag]++;
    if (sh_busy[tag] && sh_diverged[tag]) begin
      return;
    end
    if (!sh_busy[tag] || !sh_link[tag]) begin
      bench_error($sformatf("link %0d: node %0d sent for tag %0d, which has no box fetch due",
                            lane, node_label(word), tag));
      return;
    end
    node = sh_node[tag];
    if (node_label(word) != int'(node)) begin
      // A wrong node: stop following this ray, whose later steps can only differ too
      bench_error($sformatf("link %0d: tag %0d fetched node %0d, the rules give node %0d (arrival %0d)",
                            lane, tag, node_label(word), node, sh_arrival[tag]));
      sh_diverged[tag] = 1'b1;
      sh_link[tag] = 1'b0;
      rays_diverged++;
      return;
    end
    if (int'(slice_of(node)) != lane) begin
      bench_error($sformatf("link %0d: node %0d belongs to slice %0d", lane, node,
                            slice_of(node)));
    end
    is_old = (word === memory[node]);
    is_alt = memory_alt_valid[node] && (word === memory_alt[node]);
    if (!is_old && !is_alt) begin
      bench_error($sformatf("link %0d: tag %0d node %0d reads %064x, loaded %064x", lane, tag,
                            node, word, memory[node]));
    end
    if (torn_gap && int'(node) == torn_node) begin
      if (is_old && !is_alt) begin
        torn_old_seen++;
      end else begin
        bench_error($sformatf("link %0d: node %0d changed before its high beat", lane, node));
      end
    end
    if (link[LINK_SERIAL_LSB +: SERIAL_W] !== sh_serial[tag]
        || link[LINK_QUERY_LSB +: 2] !== ray_query(sh_word[tag])) begin
      bench_error($sformatf("link %0d: tag %0d node %0d has serial %0d query %0d, expected %0d, %0d",
                            lane, tag, node, link[LINK_SERIAL_LSB +: SERIAL_W],
                            link[LINK_QUERY_LSB +: 2], sh_serial[tag], ray_query(sh_word[tag])));
    end
    sh_link[tag] = 1'b0;
    sh_links[tag]++;
    take_answer(tag, word, lane_answer(link));
  endfunction

  function automatic void compare_expect(input int tag);
    int row;
    logic [63:0] expected;
    logic [DONE_W-1:0] final_word;
    row = sh_row[tag];
    expected = case_expect[row];
    final_word = sh_done[tag];
    final_word[DONE_TAG_LSB +: TAG_W] = expected[DONE_TAG_LSB +: TAG_W];
    rays_compared++;
    if (final_word !== expected[31:0] || sh_box[tag] != int'(expected[63:48])
        || sh_parent[tag] != int'(expected[47:32])) begin
      bench_error($sformatf("ray %0d ends with %s after %0d box and %0d parent fetches; expected %s, %0d and %0d",
                            row, done_text(sh_done[tag]), sh_box[tag], sh_parent[tag],
                            done_text(expected[31:0]), expected[63:48], expected[47:32]));
    end
  endfunction

  function automatic void push_job(input logic [RAY_W-1:0] word, input int row, input int tag,
                                   input bit fresh, input bit checked, input bit front,
                                   input int parity);
    if (front) begin
      job_word.push_front(word);
      job_row.push_front(row);
      job_tag.push_front(tag);
      job_fresh.push_front(fresh);
      job_checked.push_front(checked);
      job_parity.push_front(parity);
    end else begin
      job_word.push_back(word);
      job_row.push_back(row);
      job_tag.push_back(tag);
      job_fresh.push_back(fresh);
      job_checked.push_back(checked);
      job_parity.push_back(parity);
    end
    if (tag >= 0 && tag < TAGS) begin
      tag_held[tag] = 1'b1;
    end
  endfunction

  function automatic void on_done(input logic [DONE_W-1:0] word);
    int tag;
    logic [RAY_W-1:0] resume;
    tag = int'(word[DONE_TAG_LSB +: TAG_W]);
    completions++;
    done_count[tag]++;
    if (link_logging) begin
      done_log_tag.push_back(tag);
      done_log_cycle.push_back(cycle);
    end
    if (sh_queued[tag]) begin
      if (word !== sh_queued_done[tag]) begin
        bench_error($sformatf("completion %s, expected %s of the tag's earlier ray",
                              done_text(word), done_text(sh_queued_done[tag])));
      end
      sh_queued[tag] = 1'b0;
      in_flight--;
      rays_ended++;
      return;
    end
    if (!sh_busy[tag]) begin
      bench_error($sformatf("completion %s for a tag with no ray in flight", done_text(word)));
      return;
    end
    if (sh_diverged[tag]) begin
      sh_busy[tag] = 1'b0;
      in_flight--;
      return;
    end
    if (!sh_final[tag]) begin
      bench_error($sformatf("completion %s while the ray should still fetch (node %0d arrival %0d%s)",
                            done_text(word), sh_node[tag], sh_arrival[tag],
                            sh_link[tag] ? ", box fetch due on its link" : ""));
    end else if (word !== sh_done[tag]) begin
      bench_error($sformatf("completion %s, expected %s", done_text(word),
                            done_text(sh_done[tag])));
    end
    sh_busy[tag] = 1'b0;
    sh_final[tag] = 1'b0;
    sh_link[tag] = 1'b0;
    in_flight--;
    done_latency[tag] = cycle - sh_start_cycle[tag];
    if (sh_done[tag][DONE_STATUS_LSB +: 2] == STATUS_SUSPENDED) begin
      resume = sh_word[tag];
      resume[RAY_START_LSB +: NODE_W] = sh_done[tag][DONE_NODE_LSB +: NODE_W];
      resume[RAY_ARRIVAL_LSB +: 2] = sh_done[tag][DONE_ARRIVAL_LSB +: 2];
      resume[RAY_SPENT_LSB +: COUNT_W] = sh_done[tag][DONE_TOTAL_LSB +: COUNT_W];
      push_job(resume, sh_row[tag], tag, 1'b0, sh_checked[tag], 1'b1, -1);
      return;
    end
    rays_ended++;
    if (sh_checked[tag] && sh_row[tag] >= 0) begin
      compare_expect(tag);
    end
  endfunction

  function automatic void on_load_beat(input logic [127:0] beat);
    if (!load_half) begin
      load_low = beat;
      load_half = 1'b1;
      return;
    end
    memory[load_position] = {beat, load_low};
    memory_loaded[load_position] = 1'b1;
    if (load_position == torn_node) begin
      torn_gap = 1'b0;
    end
    load_half = 1'b0;
    load_position = (load_position + 1) % MAX_NODES;
  endfunction

  // A core reset loses every ray and clears the unit's counters and flags
  function automatic void lose_rays();
    for (int tag = 0; tag < TAGS; tag++) begin
      if (sh_busy[tag]) begin
        rays_lost++;
      end
      sh_busy[tag] = 1'b0;
      sh_link[tag] = 1'b0;
      sh_final[tag] = 1'b0;
      dispatched_since_reset[tag] = 1'b0;
      tag_held[tag] = 1'b0;
      if (sh_queued[tag]) begin
        rays_lost++;
      end
      sh_queued[tag] = 1'b0;
    end
    in_flight = 0;
    for (int i = job_word.size() - 1; i >= 0; i--) begin
      if (!job_fresh[i]) begin
        job_word.delete(i);
        job_row.delete(i);
        job_tag.delete(i);
        job_fresh.delete(i);
        job_checked.delete(i);
        job_parity.delete(i);
      end
    end
    for (int i = 0; i < job_tag.size(); i++) begin
      if (job_tag[i] >= 0 && job_tag[i] < TAGS) begin
        tag_held[job_tag[i]] = 1'b1;
      end
    end
    if (present_valid && !present_fresh) begin
      present_fresh = 1'b1;
      present_checked = 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      fetch_count[k] = 0;
    end
    drops_expected = 0;
    hit_drops_expected = 0;
    flags_expected = '0;
    load_position = int'(load_start_value[NODE_W-1:0]);
    load_half = 1'b0;
    first_dispatch_cycle = 0;
    first_beat_cycle = 0;
  endfunction

  // ------------------------------------------------------------------
  // Port monitor on core_clk

  always @(posedge core_clk) begin
    cycle <= cycle + 1;

    if (core_rst_n !== 1'b1) begin
      if (!core_in_reset) begin
        lose_rays();
      end
      core_in_reset = 1'b1;
      core_release_edges = 0;
      assert (ray_ready === 1'b0 && load_ready === 1'b0)
        else bench_error("ray_ready or load_ready high while core_rst_n is low");
      assert (done_valid === 1'b0 && link_valid === 4'b0)
        else bench_error("done_valid or a link valid high while core_rst_n is low");
      prev_done_valid = 1'b0;
    end else begin
      if (core_in_reset) begin
        core_release_edges++;
        if (core_release_edges == 1) begin
          core_release_cycle = cycle;
        end
        // The top's own reset stages still hold for two edges
        if (core_release_edges <= 2) begin
          assert (ray_ready === 1'b0 && load_ready === 1'b0)
            else bench_error("ray_ready or load_ready high in the first cycles after core_rst_n rose");
        end
        assert (done_valid === 1'b0 && link_valid === 4'b0)
          else bench_error("done_valid or a link valid high before the unit is out of reset");
        if (ray_ready === 1'b1 && ready_rise_cycle < core_release_cycle) begin
          ready_rise_cycle = cycle;
        end
        if (load_ready === 1'b1 && load_rise_cycle < core_release_cycle) begin
          load_rise_cycle = cycle;
        end
        if (ray_ready === 1'b1 && load_ready === 1'b1) begin
          core_in_reset = 1'b0;
        end else if (core_release_edges > READY_AFTER_RESET) begin
          bench_error($sformatf("ray_ready and load_ready not both high %0d cycles after core_rst_n rose",
                                READY_AFTER_RESET));
          core_in_reset = 1'b0;
        end
      end else if (!scan_window) begin
        assert (!$isunknown({ray_ready, load_ready, done_valid, link_valid}))
          else bench_error("core handshake output unknown");
      end

      if (scan_window) begin
        prev_done_valid = 1'b0;
        if (load_valid && load_ready === 1'b1) begin
          scan_beats_taken++;
        end
      end else begin
        port_transfers();
      end
    end
  end

  // Transfers seen on a core edge outside reset and scan shift
  function automatic void port_transfers();
    // Completion held steady until taken
    if (prev_done_valid && !prev_done_ready) begin
      assert (done_valid === 1'b1 && done_data === prev_done_data)
        else bench_error("done_valid or done_data changed before done_ready");
    end
    prev_done_valid = (done_valid === 1'b1);
    prev_done_ready = done_ready;
    prev_done_data = done_data;

    if (ready_watch && ray_ready !== 1'b1) begin
      bench_error("ray_ready low outside reset");
    end
    if (ray_valid && ray_ready === 1'b1) begin
      on_dispatch(ray_data, present_row, present_fresh, present_checked);
      ray_taken++;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (link_valid[k] === 1'b1) begin
        if (link_logging) begin
          link_log_tag.push_back(int'(link_data[k][LINK_TAG_LSB +: TAG_W]));
          link_log_cycle.push_back(cycle);
        end
        on_link(k, link_data[k]);
      end
    end
    if (done_valid === 1'b1 && done_ready) begin
      on_done(done_data);
    end
    if (load_valid && load_ready === 1'b1) begin
      if (first_beat_cycle == 0) begin
        first_beat_cycle = cycle;
      end
      on_load_beat(load_data);
      load_taken++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Drivers, on the core falling edge

  function automatic int free_tag();
    for (int tag = 0; tag < tag_limit && tag < RAYS; tag++) begin
      if (!sh_busy[tag] && !tag_held[tag]) begin
        return tag;
      end
    end
    return -1;
  endfunction

  // Parity 0: the unit samples the dispatch on a core edge that is also an
  // AXI rising edge; parity 1: on the core edge between.
  function automatic void offer_next();
    int tag;
    if (job_word.size() == 0 && feeding && case_ray_count > 0) begin
      push_job(case_rays[feed_next], feed_next, -1, 1'b1, 1'b1, 1'b0, -1);
      feed_next = (feed_next + 1) % case_ray_count;
    end
    if (job_word.size() == 0) begin
      return;
    end
    if (job_parity[0] == 0 && axi_clk !== 1'b0) begin
      return;
    end
    if (job_parity[0] == 1 && axi_clk !== 1'b1) begin
      return;
    end
    tag = job_tag[0];
    if (tag < 0) begin
      tag = free_tag();
      if (tag < 0) begin
        return;
      end
    end
    present_word = with_tag(job_word[0], tag);
    present_row = job_row[0];
    present_fresh = job_fresh[0];
    present_checked = job_checked[0];
    present_tag = tag;
    present_valid = 1'b1;
    if (tag < TAGS) begin
      tag_held[tag] = 1'b0;
    end
    void'(job_word.pop_front());
    void'(job_row.pop_front());
    void'(job_tag.pop_front());
    void'(job_fresh.pop_front());
    void'(job_checked.pop_front());
    void'(job_parity.pop_front());
  endfunction

  int ray_taken_seen = 0;

  always @(negedge core_clk) begin
    if (present_valid && ray_taken != ray_taken_seen) begin
      present_valid = 1'b0;
    end
    ray_taken_seen = ray_taken;
    if (!present_valid && cycle >= offer_from) begin
      offer_next();
    end
    ray_valid = present_valid;
    ray_data = present_word;
    done_ready = !done_hold && cycle >= done_from && (done_until < 0 || cycle < done_until)
                 && ((done_stall_percent == 0) || ($urandom_range(99) >= done_stall_percent));
  end

  // ------------------------------------------------------------------
  // Test tasks. Every task starts and ends on a core falling edge.

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    u_axi.read(addr, data, resp, ok);
    if (!ok) begin
      bench_error($sformatf("read of 0x%03x cut short", addr));
    end else if (resp !== RESP_OKAY) begin
      bench_error($sformatf("read of 0x%03x answered %b", addr, resp));
    end
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    bit ok;
    u_axi.write(addr, data, 4'hF, 0, resp, ok);
    if (!ok) begin
      bench_error($sformatf("write of 0x%03x cut short", addr));
    end else if (resp !== RESP_OKAY) begin
      bench_error($sformatf("write of 0x%03x answered %b", addr, resp));
    end
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] mask,
                            input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      bench_error($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                            what, addr, data, value, mask));
    end
  endtask

  // Counters are cleared only while no ray is in flight, so that the bench's
  // own counts start at the same point.
  task automatic clear_counters();
    control_value[0] = ~control_value[0];
    reg_write(REG_CONTROL, control_value);
    wait_cycles(6);
    for (int k = 0; k < 4; k++) begin
      fetch_count[k] = 0;
    end
    drops_expected = 0;
    hit_drops_expected = 0;
    flags_expected = '0;
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    int expected;
    if (rays_diverged != 0) begin
      $display("%s: fetch counts not compared, %0d rays left the rules", what, rays_diverged);
    end
    for (int k = 0; k < 4 && rays_diverged == 0; k++) begin
      reg_read(REG_FETCH0 + 12'(4 * k), data);
      if (data !== 32'(fetch_count[k])) begin
        bench_error($sformatf("%s: FETCH%0d reads %0d, the rules give %0d", what, k, data,
                              fetch_count[k]));
      end
    end
    expected = drops_expected > 65535 ? 65535 : drops_expected;
    reg_read(REG_DROP_DISPATCH, data);
    if (data !== 32'(expected)) begin
      bench_error($sformatf("%s: DROP_DISPATCH reads %0d, expected %0d", what, data, expected));
    end
    expected = hit_drops_expected > 65535 ? 65535 : hit_drops_expected;
    reg_read(REG_DROP_HIT, data);
    if (data !== 32'(expected)) begin
      bench_error($sformatf("%s: DROP_HIT reads %0d, expected %0d", what, data, expected));
    end
    reg_read(REG_STATUS, data);
    if (data !== {20'd0, flags_expected, 8'd0}) begin
      bench_error($sformatf("%s: STATUS reads 0x%08x, expected no ray in flight and flags %b",
                            what, data, flags_expected));
    end
  endtask

  function automatic bit idle();
    if (feeding || job_word.size() != 0 || present_valid || in_flight != 0) begin
      return 1'b0;
    end
    for (int k = 0; k < 4; k++) begin
      if (lane_occupancy[k] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int waited;
    waited = 0;
    while (!idle() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!idle()) begin
      bench_error($sformatf("%s: not idle after %0d cycles (%0d rays in flight, %0d jobs)", what,
                            limit, in_flight, job_word.size()));
      for (int tag = 0; tag < TAGS; tag++) begin
        if (sh_busy[tag]) begin
          $display("  tag %0d: node %0d arrival %0d fetches %0d%s%s", tag, sh_node[tag],
                   sh_arrival[tag], sh_fetches[tag], sh_link[tag] ? ", box fetch due" : "",
                   sh_final[tag] ? ", completion due" : "");
        end
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_until_dispatched(input int limit);
    int waited;
    waited = 0;
    while ((job_word.size() != 0 || present_valid) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (job_word.size() != 0 || present_valid) begin
      bench_error($sformatf("dispatches not taken within %0d cycles", limit));
    end
  endtask

  // The core reset starts and ends on a falling edge, so that exactly
  // `cycles` rising edges see it low.
  task automatic core_reset(input int cycles);
    core_rst_n = 1'b0;
    wait_cycles(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int axi_cycles);
    axi_rst_n = 1'b0;
    wait_cycles(2 * axi_cycles);
    axi_rst_n = 1'b1;
    if (load_start_value[31]) begin
      load_position = 0;
      load_half = 1'b0;
    end
    control_value = '0;
    load_start_value = '0;
  endtask

  // Align to a falling edge after which the next core edge is (parity 0) or
  // is not (parity 1) an AXI rising edge.
  task automatic align_axi(input int parity);
    @(negedge core_clk);
    while ((parity == 0) != (axi_clk === 1'b0)) begin
      @(negedge core_clk);
    end
  endtask

  // Power-up: both resets low from time zero, each released after its
  // minimum length, from whatever state the simulator starts in.
  task automatic power_up();
    logic [31:0] data;
    wait_cycles(2 * AXI_RESET_CYCLES - 1);
    axi_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(READY_AFTER_RESET + 2);
    if (core_in_reset) begin
      bench_error("the unit did not come out of reset");
    end
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    reg_read(REG_CONFIG, data);
    if (data[7:0] != 8'(RAYS) || data[31:8] != 24'h080004) begin
      bench_error($sformatf("CONFIG reads 0x%08x, expected 0x080004%02x", data, RAYS));
    end
  endtask

  // Node words of the bench's own scenes
  function automatic logic [NODE_BITS-1:0] make_node(input int parent, input int sibling,
                                                      input int child, input bit leaf,
                                                      input int axis, input int parent_axis,
                                                      input int mask, input int label);
    logic [NODE_BITS-1:0] word;
    word = '0;
    word[31:0] = 32'h3f80_0000;
    word[127:96] = 32'h4000_0000;
    word[NODE_PARENT_LSB +: NODE_W] = NODE_W'(parent);
    word[NODE_SIBLING_LSB +: NODE_W] = NODE_W'(sibling);
    word[NODE_CHILD_LSB +: NODE_W] = NODE_W'(child);
    word[NODE_LEAF_BIT] = leaf;
    word[NODE_AXIS_LSB +: 2] = 2'(axis);
    word[NODE_PARENT_AXIS_LSB +: 2] = 2'(parent_axis);
    word[NODE_MASK_LSB +: MASK_W] = MASK_W'(mask);
    word[NODE_PRIM_LSB +: 14] = 14'(label);
    return word;
  endfunction

  // A fill pattern with every bit pair varied, a nonzero mask and the node's label
  function automatic logic [NODE_BITS-1:0] pattern_node(input int variant, input int index);
    logic [NODE_BITS-1:0] word;
    logic [31:0] state;
    state = 32'(variant) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B ^ 32'h2545_F491;
    for (int i = 0; i < NODE_BITS / 32; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      word[32 * i +: 32] = state;
    end
    word[NODE_MASK_LSB +: MASK_W] = word[NODE_MASK_LSB +: MASK_W] | MASK_W'(1 << (index % 8));
    word[NODE_PRIM_LSB +: 14] = 14'(index);
    return word;
  endfunction

  task automatic send_beat(input logic [127:0] beat);
    int seen;
    int waited;
    seen = load_taken;
    load_data = beat;
    load_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (load_taken == seen && waited < 1000);
    load_valid = 1'b0;
    if (load_taken == seen) begin
      bench_error("load beat not taken in 1000 cycles");
    end
  endtask

  task automatic load_node(input logic [NODE_BITS-1:0] word);
    send_beat(word[127:0]);
    send_beat(word[255:128]);
  endtask

  // Restart the load stream at a node through the LOAD_START toggle
  task automatic load_restart(input int index);
    load_start_value[NODE_W-1:0] = NODE_W'(index);
    load_start_value[31] = ~load_start_value[31];
    reg_write(REG_LOAD_START, load_start_value);
    wait_cycles(6);
    load_position = index;
    load_half = 1'b0;
  endtask

  task automatic restart_toggle_high(input int index);
    load_restart(index);
    if (!load_start_value[31]) begin
      load_restart(index);
    end
  endtask

  task automatic load_case_scene();
    load_restart(0);
    for (int i = 0; i < case_node_count; i++) begin
      load_node(case_nodes[i]);
    end
    wait_cycles(8);
  endtask

  task automatic load_pattern(input int variant, input int count);
    int first;
    first = load_position;
    for (int i = 0; i < count; i++) begin
      load_node(pattern_node(variant, (first + i) % MAX_NODES));
    end
    wait_cycles(8);
  endtask

  // A ray that box-fetches one node and finishes there; its lane answers miss
  function automatic logic [RAY_W-1:0] probe_ray(input int node);
    return make_ray(0, 0, 0, node, node, int'(ARRIVE_PARENT), 255, 0, 0);
  endfunction

  task automatic read_back(input int first, input int count, input string what);
    for (int i = 0; i < count; i++) begin
      push_job(probe_ray((first + i) % MAX_NODES), -1, -1, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_idle(20 * count + 2000, what);
  endtask

  task automatic run_case_rays(input int limit, input string what);
    for (int row = 0; row < case_ray_count; row++) begin
      push_job(case_rays[row], row, int'(ray_tag(case_rays[row])), 1'b1, 1'b1, 1'b0, -1);
    end
    wait_idle(limit, what);
  endtask

  // ------------------------------------------------------------------
  // Workload: RAYS rays in flight, fetch rate over a steady window

  localparam int WARMUP_CYCLES = 400;
  localparam int WINDOW_CYCLES = 3000;

  task automatic read_fetch_window(output longint fetches [0:4], output real at [0:4]);
    logic [31:0] data;
    longint asked;
    for (int k = 0; k <= 4; k++) begin
      asked = cycle;
      reg_read(k < 4 ? REG_FETCH0 + 12'(4 * k) : REG_CYCLES, data);
      fetches[k] = longint'(data);
      // The value comes from some cycle between the address and data transfers
      at[k] = (real'(asked) + real'(u_axi.last_r_cycle)) / 2.0;
    end
  endtask

  task automatic run_workload(input string name, input bit octant);
    logic [31:0] data;
    longint first [0:4];
    longint last [0:4];
    real first_at [0:4];
    real last_at [0:4];
    real rate;
    real needed;
    real share;
    realtime window_start;
    realtime window_end;
    longint window [0:3];
    longint total;
    int rays_config;
    string prefix;

    power_up();
    reg_read(REG_CONFIG, data);
    rays_config = int'(data[7:0]);
    if (rays_config != RAYS) begin
      bench_error($sformatf("CONFIG gives %0d rays, the package %0d", rays_config, RAYS));
    end
    read_case(name, "");
    load_case_scene();
    clear_counters();

    feeding = 1'b1;
    wait_cycles(WARMUP_CYCLES);
    if (max_in_flight != rays_config) begin
      bench_error($sformatf("only %0d of %0d rays in flight after the warm-up", max_in_flight,
                            rays_config));
    end
    window_start = $realtime;
    read_fetch_window(first, first_at);
    wait_cycles(WINDOW_CYCLES);
    read_fetch_window(last, last_at);
    window_end = $realtime;
    reg_read(REG_STATUS, data);
    if (int'(data[7:0]) > rays_config || int'(data[7:0]) < rays_config - 16) begin
      bench_error($sformatf("STATUS gives %0d rays in flight in the steady window, %0d offered",
                            data[7:0], rays_config));
    end
    feeding = 1'b0;
    wait_idle(60000, {name, " drain"});
    check_counters({name, " end"});

    // Each slice's rate over the cycles between its own two reads
    rate = 0.0;
    total = 0;
    for (int k = 0; k < 4; k++) begin
      window[k] = last[k] - first[k];
      total += window[k];
      rate += real'(window[k]) / (last_at[k] - first_at[k]);
    end
    if ((last[4] - first[4]) < longint'(last_at[4] - first_at[4]) - 8
        || (last[4] - first[4]) > longint'(last_at[4] - first_at[4]) + 8) begin
      bench_error($sformatf("CYCLES advanced %0d over about %0.0f cycles", last[4] - first[4],
                            last_at[4] - first_at[4]));
    end
    needed = 2.5 * real'(rays_config) / 64.0;
    prefix = octant ? "octant_" : "";
    $display("%s: %0d rays ended, %0d compared with the model, window of %0.0f cycles",
             name, rays_ended, rays_compared, last_at[4] - first_at[4]);
    $display("FIGURE %sfetches_per_cycle %0.4f", prefix, rate);
    if (!octant) begin
      $display("FIGURE rays %0d", rays_config);
      $display("FIGURE box_test_cycles %0d", LANE_LATENCY);
      $display("FIGURE steady_start_ns %0.1f", window_start / 1ns);
      $display("FIGURE steady_end_ns %0.1f", window_end / 1ns);
    end
    for (int k = 0; k < 4; k++) begin
      $display("FIGURE %sfetches_slice%0d %0d", prefix, k, window[k]);
    end
    if (rate < needed) begin
      bench_error($sformatf("%s fetch rate %0.4f per cycle is below %0.4f", name, rate, needed));
    end
    if (octant) begin
      for (int k = 0; k < 4; k++) begin
        share = real'(window[k]) / real'(total);
        if (share > 0.30) begin
          bench_error($sformatf("slice %0d takes %0.1f%% of the single-octant fetches", k,
                                100.0 * share));
        end
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Traversal rules on the seven-node tree, and dropped dispatches

  task automatic run_rules();
    int row;
    int best;
    int links;
    int waited;
    int done_before [0:1];
    logic [RAY_W-1:0] word;

    power_up();
    read_case("tree7", "");
    load_case_scene();
    clear_counters();

    // Each directed ray alone, then all of them together
    for (int r = 0; r < case_ray_count; r++) begin
      push_job(case_rays[r], r, int'(ray_tag(case_rays[r])), 1'b1, 1'b1, 1'b0, -1);
      wait_idle(3000, $sformatf("tree7 ray %0d", r));
    end
    done_stall_percent = 40;
    run_case_rays(10000, "tree7 rays together");
    done_stall_percent = 0;
    check_counters("tree7 rays");

    // A dispatch to a tag whose ray has a box fetch on its link is dropped
    best = 0;
    row = 0;
    for (int r = 0; r < case_ray_count; r++) begin
      if (int'(case_expect[r][63:48]) + int'(case_expect[r][47:32]) > best
          && case_expect[r][DONE_STATUS_LSB +: 2] == STATUS_FINISHED) begin
        best = int'(case_expect[r][63:48]) + int'(case_expect[r][47:32]);
        row = r;
      end
    end
    links = link_count[9];
    done_before[0] = done_count[9];
    done_before[1] = done_count[10];
    push_job(with_tag(case_rays[row], 9), row, 9, 1'b1, 1'b1, 1'b0, -1);
    waited = 0;
    while (link_count[9] == links && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (!sh_busy[9] || !(link_count[9] > links)) begin
      bench_error("tree7: no box fetch of tag 9 seen for the busy-tag dispatch");
    end
    word = with_tag(case_rays[(row + 1) % case_ray_count], 9);
    push_job(word, -1, 9, 1'b1, 1'b0, 1'b0, -1);
    push_job(with_tag(case_rays[0], RAYS), -1, RAYS, 1'b1, 1'b0, 1'b0, -1);
    push_job(with_tag(case_rays[0], TAGS - 1), -1, TAGS - 1, 1'b1, 1'b0, 1'b0, -1);
    word = case_rays[0];
    word[RAY_ARRIVAL_LSB +: 2] = 2'd3;
    push_job(with_tag(word, 10), -1, 10, 1'b1, 1'b0, 1'b0, -1);
    wait_idle(3000, "dropped dispatches");
    if (drops_expected != 4 || done_count[9] != done_before[0] + 1
        || done_count[10] != done_before[1]) begin
      bench_error($sformatf("dropped dispatches: %0d predicted, tags 9 and 10 completed %0d and %0d times",
                            drops_expected, done_count[9] - done_before[0],
                            done_count[10] - done_before[1]));
    end
    check_counters("dropped dispatches");

    // Every entry drops a dispatch to its busy tag, and one with arrival code 3.
    // The lanes hold every box fetch, so that each ray stays in flight.
    lane_hold = 4'hF;
    for (int tag = 0; tag < RAYS; tag++) begin
      push_job(probe_ray(node_in_slice(tag % 4)), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    end
    for (int tag = 0; tag < RAYS; tag++) begin
      push_job(probe_ray(node_in_slice((tag + 1) % 4)), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_until_dispatched(4 * RAYS);
    wait_cycles(20);
    lane_hold = '0;
    wait_idle(3000, "busy tags");
    for (int tag = 0; tag < RAYS; tag++) begin
      word = probe_ray(node_in_slice(tag % 4));
      word[RAY_ARRIVAL_LSB +: 2] = 2'd3;
      push_job(word, -1, tag, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_idle(3000, "arrival code 3");
    if (drops_expected != 4 + 2 * RAYS) begin
      bench_error($sformatf("%0d dispatches predicted dropped, expected %0d", drops_expected,
                            4 + 2 * RAYS));
    end
    check_counters("dropped dispatches of every tag");
  endtask

  // ------------------------------------------------------------------
  // Fetch limits on the full tree

  task automatic run_limit();
    power_up();
    read_case("limit", "");
    load_case_scene();
    clear_counters();
    run_case_rays(150000, "limit rays");
    check_counters("limit rays");
  endtask

  // ------------------------------------------------------------------
  // Node loads: torn nodes, reset between beats, rewrite and restart

  task automatic torn_reload(input int node);
    logic [NODE_BITS-1:0] fresh;
    fresh = pattern_node(7, node);
    memory_alt[node] = fresh;
    memory_alt_valid[node] = 1'b1;
    torn_node = node;
    torn_old_seen = 0;
    load_restart(node);
    send_beat(fresh[127:0]);
    torn_gap = 1'b1;
    for (int i = 0; i < 10; i++) begin
      push_job(probe_ray(node), -1, -1, 1'b1, 1'b0, 1'b0, -1);
      wait_cycles(5);
    end
    send_beat(fresh[255:128]);
    for (int i = 0; i < 4; i++) begin
      push_job(probe_ray(node), -1, -1, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_idle(2000, "torn reload");
    if (torn_old_seen < 5) begin
      bench_error($sformatf("node %0d: only %0d fetches seen between its beats", node,
                            torn_old_seen));
    end
    torn_node = -1;
    memory_alt_valid[node] = 1'b0;
    if (memory[node] !== fresh) begin
      bench_error($sformatf("node %0d: high beat not seen by the bench", node));
    end
    read_back(node, 1, "torn reload read-back");
  endtask

  task automatic run_load();
    logic [NODE_BITS-1:0] word;
    read_case("load", "");
    power_up();
    clear_counters();

    // Whole memory written and read back
    load_pattern(1, MAX_NODES);
    read_back(0, MAX_NODES, "first pattern");

    // A 50-cycle gap between the beats of a node that rays are fetching
    torn_reload(6);
    torn_reload(1029);

    // A core reset between the beats of a node, then a reload with other bits
    load_restart(0);
    word = pattern_node(2, 0);
    send_beat(word[127:0]);
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'h0000_0800, "low half held");
    core_reset(CORE_RESET_CYCLES);
    load_pattern(2, MAX_NODES);
    if (first_beat_cycle != load_rise_cycle) begin
      bench_error($sformatf("first beat after the reset taken at cycle %0d, load_ready rose at %0d",
                            first_beat_cycle, load_rise_cycle));
    end
    read_back(0, MAX_NODES, "second pattern");

    // Scene 1, a restart with a low half held, and scene 2 over it
    load_case_scene();
    run_case_rays(20000, "load scene 1 rays");

    // Loads beyond the scene while its rays run, so that writes meet fetches
    load_restart(case_node_count);
    feeding = 1'b1;
    load_pattern(3, MAX_NODES - case_node_count);
    feeding = 1'b0;
    wait_idle(6000, "rays during loads");
    load_restart(0);
    for (int i = 0; i < 10; i++) begin
      load_node(case_nodes[i]);
    end
    send_beat(case_nodes[10][127:0]);
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'h0000_080A, "low half of node 10 held");
    load_restart(0);
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'h0000_0000, "after the restart");
    read_case("load", "2");
    load_case_scene();
    read_back(0, case_node_count, "scene 2");
    run_case_rays(20000, "load scene 2 rays");
    check_counters("loads");
  endtask

  // ------------------------------------------------------------------
  // Parent fetches while a lane withholds its credits

  localparam int STALL_CYCLES = 40;
  localparam int CHAIN_DEPTH = 3;

  // Chain nodes 7, 15, 23, ... all sit in slice 2 and are odd, so with signs 0
  // each is the far child of the next and every step is a parent fetch.
  function automatic int chain_node(input int step);
    return 7 + 8 * step;
  endfunction

  task automatic run_parent_stall();
    int tags [0:1];
    longint base;
    longint bound;
    longint stall_start;
    int waited;

    power_up();
    for (int i = 0; i < 64; i++) begin
      case_nodes[i] = make_node(0, 0, 0, 1'b1, 0, 0, 255, i);
    end
    for (int step = 0; step < 6; step++) begin
      case_nodes[chain_node(step)] = make_node(step == 0 ? 0 : chain_node(step - 1), 0, 0, 1'b1,
                                               0, 0, 255, chain_node(step));
    end
    case_node_count = 64;
    case_ray_count = 0;
    load_case_scene();
    clear_counters();

    // A dispatch that completes at once gives the dispatch and completion paths
    push_job(make_ray(0, 0, 0, 0, 0, int'(ARRIVE_CHILD), 255, 0, 0), -1, 0, 1'b1, 1'b0, 1'b0, -1);
    wait_idle(200, "root dispatch");
    base = done_latency[0];

    // Each parent fetch step may take the loop's 8 cycles, issue to re-issue,
    // on top of that path: a chain of D parent fetches completes within base + 8 D.
    bound = base + 8 * CHAIN_DEPTH;
    push_job(make_ray(0, 0, 0, 0, chain_node(CHAIN_DEPTH - 1), int'(ARRIVE_CHILD), 255, 0, 0), -1, 1,
             1'b1, 1'b0, 1'b0, -1);
    wait_idle(400, "free ascent");
    $display("parent_stall: completion at dispatch %0d cycles, %0d parent fetches %0d cycles, bound %0d",
             base, CHAIN_DEPTH, done_latency[1], bound);
    if (done_latency[1] > bound) begin
      bench_error($sformatf("ascent of %0d parent fetches took %0d cycles, bound %0d",
                            CHAIN_DEPTH, done_latency[1], bound));
    end

    // Lane 2 holds its 12 entries while 24 box fetches wait for slice 2
    lane_hold[2] = 1'b1;
    for (int i = 0; i < 24; i++) begin
      push_job(probe_ray(2), -1, -1, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_until_dispatched(200);
    waited = 0;
    while (lane_occupancy[2] < LINK_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (lane_occupancy[2] != LINK_CREDITS) begin
      bench_error($sformatf("lane 2 holds %0d entries, not %0d", lane_occupancy[2], LINK_CREDITS));
    end
    stall_start = cycle;
    tags[0] = free_tag();
    push_job(make_ray(0, 0, 0, 0, chain_node(CHAIN_DEPTH - 1), int'(ARRIVE_CHILD), 255, 0, 0), -1,
             tags[0], 1'b1, 1'b0, 1'b0, -1);
    tag_held[tags[0]] = 1'b1;
    tags[1] = free_tag();
    push_job(make_ray(0, 0, 0, 0, chain_node(CHAIN_DEPTH - 1), int'(ARRIVE_CHILD), 255, 0, 0), -1,
             tags[1], 1'b1, 1'b0, 1'b0, -1);
    waited = 0;
    while (cycle < stall_start + longint'(STALL_CYCLES)) begin
      @(negedge core_clk);
    end
    for (int i = 0; i < 2; i++) begin
      if (sh_busy[tags[i]] || done_count[tags[i]] == 0) begin
        bench_error($sformatf("ascent of tag %0d did not complete during the %0d-cycle stall",
                              tags[i], STALL_CYCLES));
      end else if (done_latency[tags[i]] > bound) begin
        bench_error($sformatf("ascent of tag %0d behind a stalled lane took %0d cycles, bound %0d",
                              tags[i], done_latency[tags[i]], bound));
      end else begin
        $display("parent_stall: ascent of tag %0d behind the stalled lane took %0d cycles",
                 tags[i], done_latency[tags[i]]);
      end
    end
    if (lane_occupancy[2] != LINK_CREDITS) begin
      bench_error("lane 2 drained during its stall");
    end
    lane_hold[2] = 1'b0;
    wait_idle(2000, "stalled box fetches");
    check_counters("parent stall");
  endtask

  // ------------------------------------------------------------------
  // Core reset alone

  // A node of the loaded scene in the given slice that a 0xFF mask does not cull
  function automatic int node_in_slice(input int slice);
    for (int n = 1; n < case_node_count; n++) begin
      if (int'(slice_of(NODE_W'(n))) == slice && node_mask(memory[n]) != '0) begin
        return n;
      end
    end
    return 0;
  endfunction

  task automatic pulse_lanes(input logic [3:0] credit, input logic [3:0] hit,
                             input logic [HIT_W-1:0] word);
    lane_extra_credit = credit;
    lane_inject = hit;
    for (int k = 0; k < 4; k++) begin
      lane_inject_data[k] = word;
    end
    @(negedge core_clk);
    lane_extra_credit = '0;
    lane_inject = '0;
  endtask

  task automatic run_core_reset();
    int node;
    int seen;
    int lane;
    int waited;

    power_up();
    read_case("load", "");
    load_case_scene();
    clear_counters();

    // A credit beyond 12 is dropped and flagged, and never lets a 13th node out
    for (int k = 0; k < 4; k++) begin
      pulse_lanes(4'(1 << k), 4'b0, '0);
      flags_expected[k] = 1'b1;
      wait_cycles(8);
      expect_reg(REG_STATUS, 32'h0000_0F00, {20'd0, flags_expected, 8'd0}, "credit flag");
      node = node_in_slice(k);
      lane_hold[k] = 1'b1;
      for (int i = 0; i < 24; i++) begin
        push_job(probe_ray(node), -1, -1, 1'b1, 1'b0, 1'b0, -1);
      end
      wait_until_dispatched(200);
      wait_cycles(40);
      if (lane_occupancy[k] != LINK_CREDITS) begin
        bench_error($sformatf("lane %0d holds %0d entries after the spurious credit", k,
                              lane_occupancy[k]));
      end
      lane_hold[k] = 1'b0;
      wait_idle(2000, "spurious credit");
    end
    check_counters("spurious credits");
    clear_counters();
    check_counters("flags cleared");

    // Reset at each cycle offset from a link transfer, with every ray in flight
    for (int offset = 0; offset < 14; offset++) begin
      lane = offset % 4;
      feeding = 1'b1;
      wait_cycles(150);
      seen = link_taken[lane];
      waited = 0;
      while (link_taken[lane] == seen && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      wait_cycles(offset);
      if (in_flight < RAYS - 4) begin
        bench_error($sformatf("only %0d rays in flight at the reset", in_flight));
      end
      core_rst_n = 1'b0;
      wait_cycles(5);
      pulse_lanes(4'hF, 4'hF, '0);
      wait_cycles(CORE_RESET_CYCLES - 7);
      // Credits and hit returns that reach the unit in the first two cycles
      // after the reset must be ignored too.
      lane_extra_credit = 4'hF;
      lane_inject = 4'hF;
      @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge core_clk);
      lane_extra_credit = '0;
      lane_inject = '0;
      wait_cycles(READY_AFTER_RESET + 2);
      if (first_dispatch_cycle == 0 || first_dispatch_cycle != ready_rise_cycle) begin
        bench_error($sformatf("offset %0d: first dispatch at cycle %0d, ready rose at %0d", offset,
                              first_dispatch_cycle, ready_rise_cycle));
      end
      wait_cycles(250);
      feeding = 1'b0;
      wait_idle(6000, $sformatf("reset at offset %0d", offset));
      for (int tag = 0; tag < RAYS; tag++) begin
        if (!dispatched_since_reset[tag]) begin
          bench_error($sformatf("offset %0d: tag %0d never dispatched after the reset", offset,
                                tag));
        end
      end
      check_counters($sformatf("reset at offset %0d", offset));
    end
    $display("core_reset: %0d rays lost in resets, %0d ended", rays_lost, rays_ended);
  endtask

  // ------------------------------------------------------------------
  // AXI reset alone

  function automatic void forget_counts();
    for (int k = 0; k < 4; k++) begin
      fetch_count[k] = 0;
    end
    drops_expected = 0;
    hit_drops_expected = 0;
    flags_expected = '0;
  endfunction

  task automatic run_axi_reset();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    longint reset_cycle;

    power_up();
    read_case("load", "");
    load_case_scene();

    // Both toggles at 0, so that an AXI reset leaves the core alone
    clear_counters();
    if (control_value[0]) begin
      clear_counters();
    end
    if (load_start_value[31]) begin
      load_restart(0);
    end

    // In mid-traffic, with a read or a write in progress
    done_stall_percent = 30;
    feeding = 1'b1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(97);
      fork
        begin
          logic [31:0] value;
          logic [1:0] status;
          bit done_ok;
          if (i % 2 == 0) begin
            u_axi.read(REG_STATUS, value, status, done_ok);
          end else begin
            u_axi.write(REG_CONTROL, control_value, 4'hF, i % 3, status, done_ok);
          end
        end
      join_none
      wait_cycles(i);
      align_axi(0);
      axi_reset(AXI_RESET_CYCLES);

      // An access in the first AXI cycle after the reset
      u_axi.read(REG_ID, data, resp, ok);
      if (!ok || resp !== RESP_OKAY || data !== ID_VALUE) begin
        bench_error($sformatf("first read after the AXI reset: 0x%08x, %b", data, resp));
      end
    end
    feeding = 1'b0;
    wait_idle(6000, "AXI resets in traffic");
    done_stall_percent = 0;
    check_counters("AXI resets in traffic");

    // With both toggles at 1, an AXI reset clears the counters and restarts the load at 0
    clear_counters();
    if (!control_value[0]) begin
      clear_counters();
    end
    restart_toggle_high(5);
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'd5, "restart at node 5");
    feeding = 1'b1;
    wait_cycles(200);
    feeding = 1'b0;
    wait_idle(6000, "traffic before the AXI reset");
    align_axi(0);
    reset_cycle = cycle;
    axi_reset(AXI_RESET_CYCLES);
    forget_counts();
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after the AXI reset");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'd0, "LOAD_START after the AXI reset");
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'd0, "load position after the AXI reset");
    reg_read(REG_CYCLES, data);
    if (longint'(data) > u_axi.last_r_cycle - reset_cycle) begin
      bench_error($sformatf("CYCLES reads %0d, %0d cycles after the AXI reset began", data,
                            u_axi.last_r_cycle - reset_cycle));
    end
    feeding = 1'b1;
    wait_cycles(300);
    feeding = 1'b0;
    wait_idle(6000, "traffic after the AXI reset");
    check_counters("after the AXI reset");
  endtask

  // ------------------------------------------------------------------
  // Both resets, alone and together, around a toggle crossing to the core

  task automatic run_both_resets();
    logic [31:0] data;
    logic [31:0] earlier;
    longint earlier_at;
    longint write_cycle;
    int seen;
    bit use_core;
    bit use_axi;
    string what;

    power_up();
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after power-up");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'd0, "LOAD_START after power-up");
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'd0, "LOAD_STATUS after power-up");
    check_counters("power-up");
    read_case("load", "");
    load_case_scene();
    tag_limit = 8;

    // kind 0: core reset alone, 1: AXI reset alone, 2: both
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 4; offset++) begin
        use_core = (kind != 1);
        use_axi = (kind != 0);
        what = $sformatf("reset kind %0d offset %0d", kind, offset);

        // Both toggles at 1, the load stream at node 9 with a low half held
        if (!control_value[0]) begin
          control_value[0] = 1'b1;
          reg_write(REG_CONTROL, control_value);
        end
        restart_toggle_high(9);
        for (int i = 9; i < 11; i++) begin
          load_node(case_nodes[i]);
        end
        send_beat(case_nodes[11][127:0]);
        feeding = 1'b1;
        wait_cycles(60);

        // CLEAR falls, and the reset comes `offset` core cycles after the data
        // transfer, across both core phases of two AXI cycles.
        seen = u_axi.w_count;
        control_value[0] = 1'b0;
        fork
          begin
            logic [1:0] status;
            bit done_ok;
            u_axi.write(REG_CONTROL, control_value, 4'hF, 0, status, done_ok);
          end
        join_none
        while (u_axi.w_count == seen) begin
          @(negedge core_clk);
        end
        write_cycle = cycle;
        wait_cycles(offset);
        if (use_core) begin
          core_rst_n = 1'b0;
        end
        if (use_axi) begin
          axi_rst_n = 1'b0;
        end
        wait_cycles(2 * AXI_RESET_CYCLES);
        if (use_axi) begin
          axi_rst_n = 1'b1;
          load_position = 0;
          load_half = 1'b0;
          control_value = '0;
          load_start_value = '0;
        end
        if (use_core) begin
          wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
          core_rst_n = 1'b1;
        end
        feeding = 1'b0;
        wait_cycles(READY_AFTER_RESET + 2);

        // The registers as each reset leaves them
        expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control_value, {"CONTROL, ", what});
        expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, load_start_value, {"LOAD_START, ", what});
        expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, use_axi ? 32'd0 : 32'd9,
                   {"LOAD_STATUS, ", what});

        // The counters were cleared after the write, and no clear follows
        reg_read(REG_CYCLES, earlier);
        earlier_at = u_axi.last_r_cycle;
        if (longint'(earlier) > earlier_at - write_cycle + 2) begin
          bench_error($sformatf("%s: CYCLES reads %0d, %0d cycles after CLEAR fell", what, earlier,
                                earlier_at - write_cycle));
        end
        wait_cycles(100);
        reg_read(REG_CYCLES, data);
        if ((longint'(data) - longint'(earlier)) > u_axi.last_r_cycle - earlier_at + 6
            || (longint'(data) - longint'(earlier)) + 6 < u_axi.last_r_cycle - earlier_at) begin
          bench_error($sformatf("%s: CYCLES advanced %0d over %0d cycles", what, data - earlier,
                                u_axi.last_r_cycle - earlier_at));
        end
        wait_idle(3000, what);

        // Clean counts, then traffic that must match them exactly
        load_restart(0);
        clear_counters();
        feeding = 1'b1;
        wait_cycles(80);
        feeding = 1'b0;
        wait_idle(3000, {"traffic after ", what});
        check_counters(what);
      end
    end
    tag_limit = RAYS;
  endtask

  // ------------------------------------------------------------------
  // Register map, and drops on either core phase of the AXI clock

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data,
                              input logic [3:0] strb, input int order, input logic [1:0] want,
                              input string what);
    logic [1:0] resp;
    bit ok;
    u_axi.write(addr, data, strb, order, resp, ok);
    if (!ok || resp !== want) begin
      bench_error($sformatf("%s: write of 0x%03x answered %b, expected %b", what, addr, resp,
                            want));
    end
  endtask

  task automatic run_register_map();
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    logic [31:0] seen_cycles;
    logic [11:0] unmapped [0:4];

    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, {4'd0, 12'd2048, 5'd0, 3'd4, 8'(RAYS)}, "CONFIG");
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL reset value");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'd0, "LOAD_START reset value");
    expect_reg(REG_STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS reset value");

    // Byte strobes on LOAD_START, all 32 bits kept, and the position follows the toggle only
    write_expect(REG_LOAD_START, 32'h1234_56FF, 4'b0001, 0, RESP_OKAY, "strobe byte 0");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'h0000_00FF, "strobe byte 0");
    write_expect(REG_LOAD_START, 32'hAB00_0500, 4'b0010, 1, RESP_OKAY, "strobe byte 1");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'h0000_05FF, "strobe byte 1");
    write_expect(REG_LOAD_START, 32'hFFFF_FFFF, 4'b0000, 2, RESP_OKAY, "no strobe");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, 32'h0000_05FF, "no strobe");
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'd0, "no restart without the toggle");
    write_expect(REG_LOAD_START, 32'h8C00_0000, 4'b1000, 2, RESP_OKAY, "strobe byte 3");
    load_start_value = 32'h8C00_05FF;
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, load_start_value, "strobe byte 3");
    wait_cycles(6);
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'h0000_05FF, "restart by the toggle");
    write_expect(REG_LOAD_START, 32'h0042_0000, 4'b0100, 1, RESP_OKAY, "strobe byte 2");
    load_start_value = 32'h8C42_05FF;
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, load_start_value, "strobe byte 2");
    expect_reg(REG_LOAD_STATUS, 32'hFFFF_FFFF, 32'h0000_05FF, "no restart by other bits");

    // CONTROL keeps its bits; only bit 0 clears
    write_expect(REG_CONTROL, 32'h5A5A_A5A4, 4'b1111, 0, RESP_OKAY, "CONTROL");
    control_value = 32'h5A5A_A5A4;
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control_value, "CONTROL upper bits");
    reg_read(REG_CYCLES, seen_cycles);
    if (seen_cycles < 32'd100) begin
      bench_error($sformatf("CYCLES reads %0d, cleared by a write that left CLEAR alone",
                            seen_cycles));
    end
    write_expect(REG_CONTROL, 32'h0000_0001, 4'b0001, 1, RESP_OKAY, "CONTROL clear");
    control_value = 32'h5A5A_A501;
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control_value, "CONTROL byte 0");
    wait_cycles(4);
    reg_read(REG_CYCLES, data);
    if (data > 32'd40) begin
      bench_error($sformatf("CYCLES reads %0d just after a clear", data));
    end

    // Read-only registers ignore writes and answer OKAY
    write_expect(REG_ID, 32'h0, 4'hF, 0, RESP_OKAY, "ID");
    write_expect(REG_CONFIG, 32'h0, 4'hF, 2, RESP_OKAY, "CONFIG");
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    expect_reg(REG_CONFIG, 32'hFFFF_FFFF, {4'd0, 12'd2048, 5'd0, 3'd4, 8'(RAYS)},
               "CONFIG after a write");

    // Unmapped addresses give SLVERR, read 0 and change nothing
    unmapped[0] = 12'h034;
    unmapped[1] = 12'h100;
    unmapped[2] = 12'hFFC;
    unmapped[3] = 12'h00E;
    unmapped[4] = 12'h009;
    for (int i = 0; i < 5; i++) begin
      u_axi.read(unmapped[i], data, resp, ok);
      if (!ok || resp !== RESP_SLVERR || data !== 32'd0) begin
        bench_error($sformatf("read of 0x%03x gave 0x%08x %b, expected 0 with SLVERR", unmapped[i],
                              data, resp));
      end
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, RESP_SLVERR, "unmapped");
    end
    expect_reg(REG_CONTROL, 32'hFFFF_FFFF, control_value, "CONTROL after unmapped writes");
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, load_start_value,
               "LOAD_START after unmapped writes");

    // Slow response channels, and a read during a write
    u_axi.b_delay = 3;
    u_axi.r_delay = 2;
    fork
      write_expect(REG_CONTROL, control_value, 4'hF, 2, RESP_OKAY, "slow write");
      expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "read during a write");
    join
    expect_reg(REG_LOAD_START, 32'hFFFF_FFFF, load_start_value, "slow read");
    u_axi.b_delay = 0;
    u_axi.r_delay = 0;
    wait_cycles(4);
  endtask

  task automatic make_drops(input string what);
    logic [HIT_W-1:0] stale;
    int node;
    int tag;
    int seen;
    int waited;

    clear_counters();

    // Dropped dispatches on either phase, singly and back to back
    push_job(probe_ray(node_in_slice(0)), -1, RAYS, 1'b1, 1'b0, 1'b0, 0);
    wait_until_dispatched(50);
    wait_cycles(5);
    push_job(probe_ray(node_in_slice(0)), -1, TAGS - 1, 1'b1, 1'b0, 1'b0, 1);
    wait_until_dispatched(50);
    wait_cycles(5);
    for (int i = 0; i < 3; i++) begin
      push_job(probe_ray(node_in_slice(0)), -1, RAYS + i, 1'b1, 1'b0, 1'b0, i == 0 ? 0 : -1);
    end
    wait_until_dispatched(50);
    wait_cycles(5);
    for (int i = 0; i < 3; i++) begin
      push_job(probe_ray(node_in_slice(0)), -1, RAYS + i, 1'b1, 1'b0, 1'b0, i == 0 ? 1 : -1);
    end
    wait_until_dispatched(50);

    // Dropped hit returns on either phase: one lane, all four in one cycle, two cycles running.
    // A lane output set on a falling edge with axi_clk high reaches the unit on an AXI edge.
    for (int parity = 0; parity < 2; parity++) begin
      stale = '0;
      stale[HIT_TAG_LSB +: TAG_W] = TAG_W'(RAYS);
      while (axi_clk !== (parity == 0 ? 1'b1 : 1'b0)) begin
        @(negedge core_clk);
      end
      pulse_lanes(4'b0, 4'(1 << parity), stale);
      hit_drops_expected += 1;
      wait_cycles(3);
      while (axi_clk !== (parity == 0 ? 1'b1 : 1'b0)) begin
        @(negedge core_clk);
      end
      stale[HIT_TAG_LSB +: TAG_W] = TAG_W'(3);
      pulse_lanes(4'b0, 4'hF, stale);
      hit_drops_expected += 4;
      wait_cycles(3);
    end
    lane_inject = 4'b0100;
    lane_inject_data[2] = stale;
    wait_cycles(2);
    lane_inject = '0;
    hit_drops_expected += 2;

    // A return with a stale serial for a ray that waits on its lane
    node = node_in_slice(1);
    lane_hold[1] = 1'b1;
    seen = link_taken[1];
    push_job(probe_ray(node), -1, -1, 1'b1, 1'b0, 1'b0, -1);
    waited = 0;
    while (link_taken[1] == seen && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    tag = present_tag;
    if (!sh_busy[tag] || link_taken[1] == seen) begin
      bench_error($sformatf("stale serial: the probe ray (tag %0d, node %0d) is not waiting for its hit",
                            tag, node));
    end
    stale = '0;
    stale[HIT_TAG_LSB +: TAG_W] = TAG_W'(tag);
    stale[HIT_SERIAL_LSB +: SERIAL_W] = 7'd77;
    stale[HIT_TERMINATE_BIT] = 1'b1;
    pulse_lanes(4'b0, 4'b0010, stale);
    hit_drops_expected += 1;
    wait_cycles(10);
    lane_hold[1] = 1'b0;
    wait_idle(500, {what, " stale serial"});
    check_counters(what);
    $display("axi_phase: %s: %0d dispatches and %0d hit returns dropped and counted", what,
             drops_expected, hit_drops_expected);
  endtask

  // The hit drop counter saturates at 0xFFFF: four dropped returns in every
  // cycle. The dispatch counter would need 65,536 cycles, one drop per cycle,
  // and is left at its count.
  task automatic saturate_drops();
    logic [HIT_W-1:0] stale;
    clear_counters();
    stale = '0;
    stale[HIT_TAG_LSB +: TAG_W] = TAG_W'(RAYS);
    for (int k = 0; k < 4; k++) begin
      lane_inject_data[k] = stale;
    end
    lane_inject = 4'hF;
    wait_cycles(16400);
    lane_inject = '0;
    hit_drops_expected += 4 * 16400;
    wait_cycles(10);
    check_counters("saturated hit drop counter");
  endtask

  task automatic run_axi_phase();
    power_up();
    run_register_map();
    read_case("load", "");
    load_case_scene();
    make_drops(axi_phase == 0 ? "divider phase 0" : "divider phase 1");

    // Restart the divider on the other phase under both resets
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(2);
    axi_skip = 1'b1;
    wait_cycles(2 * AXI_RESET_CYCLES + 2);
    axi_rst_n = 1'b1;
    control_value = '0;
    load_start_value = '0;
    wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES - 2);
    core_rst_n = 1'b1;
    wait_cycles(READY_AFTER_RESET + 2);
    make_drops(axi_phase == 0 ? "divider phase 1" : "divider phase 0");
    saturate_drops();
  endtask

  // ------------------------------------------------------------------
  // Directed scene of the latency and stress runs. Rays have signs 0 and every
  // split is on x, so an even node is the near child of its parent. By n mod 8,
  // nodes 0 and 5 sit in slice 0, 1 and 4 in slice 1, 2 and 7 in slice 2, and
  // 3 and 6 in slice 3.

  localparam int SCENE_NODES = 256;
  localparam int CHAIN_BASE = 64;
  localparam int CHAIN_LENGTH = 24;
  localparam int TWIN_LOW = 300;
  localparam int TWIN_HIGH = TWIN_LOW + 1024;
  localparam int DONE_QUEUE_ENTRIES = 8;
  localparam int HELD_RAYS = 40;

  // An interior root in slice k whose lane answers hit, and its near child in
  // slice k. The far child is one above the near one.
  function automatic int hit_node(input int slice);
    return 8 + slice;
  endfunction

  function automatic int near_node(input int slice);
    case (slice)
      0: return 24;
      1: return 28;
      2: return 26;
      default: return 30;
    endcase
  endfunction

  // A climb in slice k: the ray starts at the far child of climb_parent, which
  // it reaches again by a parent fetch, and goes on to that node's sibling.
  function automatic int climb_parent(input int slice);
    case (slice)
      0: return 48;
      1: return 52;
      2: return 50;
      default: return 54;
    endcase
  endfunction

  function automatic int climb_start(input int slice);
    case (slice)
      0: return 21;
      1: return 17;
      2: return 23;
      default: return 19;
    endcase
  endfunction

  function automatic int climb_root(input int slice);
    return 56 + slice;
  endfunction

  // Odd nodes of slice k, each the far child of the one before, under root 0
  function automatic int chain_step(input int slice, input int step);
    case (slice)
      0: return CHAIN_BASE + 5 + 8 * step;
      1: return CHAIN_BASE + 1 + 8 * step;
      2: return CHAIN_BASE + 7 + 8 * step;
      default: return CHAIN_BASE + 3 + 8 * step;
    endcase
  endfunction

  // Rays of table row 0 get a hit on the interior roots, every other answer is a miss
  task automatic build_directed_scene();
    int a;
    int c;
    int p;
    int x;
    int n;
    clear_case();
    for (int i = 0; i < SCENE_NODES; i++) begin
      case_nodes[i] = make_node(0, 0, 0, 1'b1, 0, 0, 255, i);
    end
    for (int k = 0; k < 4; k++) begin
      a = hit_node(k);
      c = near_node(k);
      case_nodes[a] = make_node(0, 0, c, 1'b0, 0, 0, 255, a);
      case_nodes[c] = make_node(a, c + 1, 0, 1'b1, 0, 0, 255, c);
      case_nodes[c + 1] = make_node(a, c, 0, 1'b1, 0, 0, 255, c + 1);
      case_hits[0][a] = 1'b1;

      p = climb_parent(k);
      x = climb_start(k);
      case_nodes[p] = make_node(climb_root(k), p + 1, x - 1, 1'b0, 0, 0, 255, p);
      case_nodes[p + 1] = make_node(climb_root(k), p, 0, 1'b1, 0, 0, 255, p + 1);
      case_nodes[x - 1] = make_node(p, x, 0, 1'b1, 0, 0, 255, x - 1);
      case_nodes[x] = make_node(p, x - 1, 0, 1'b1, 0, 0, 255, x);

      for (int step = 0; step < CHAIN_LENGTH; step++) begin
        n = chain_step(k, step);
        case_nodes[n] = make_node(step == 0 ? 0 : chain_step(k, step - 1), 0, 0, 1'b1, 0, 0,
                                  255, n);
      end
    end
    case_node_count = SCENE_NODES;
    case_ray_count = 0;
    load_case_scene();
  endtask

  // ------------------------------------------------------------------
  // Loop latencies on an idle unit
  //
  // A fetch passes the issue register (edge 0), the channel register (1), the
  // request register (2), the SRAM address (3), the read-data register (4) and
  // the link register (5), and the lane takes the node at edge 6. The hit
  // register samples the answer LANE_LATENCY edges after that transfer, the
  // ray table applies the staged move at the next edge, and the ray issues one
  // edge later. So on a hit, and on a miss that moves to the sibling, the next
  // link transfer of the ray follows 6 + 2 + 6 = 14 cycles after the last one.
  // A miss that climbs issues a parent fetch in that place instead, and the
  // parent loop takes 7 cycles from issue to issue, so 6 + 2 + 7 + 6 = 21.
  // A ray that completes on the answer is sent at the edge after the update,
  // which is cycle 0 of the completion credit loop, and is taken at the done
  // port two edges later: 6 + 1 + 1 + 2 = 10 cycles after its last link.
  // A dispatch passes the pin register (edge 0) and the scheduler's dispatch
  // register (1) and is written into the ray table (2), so the ray issues at
  // edge 3. A ray that starts at (root, from-child) completes at edge 2 instead
  // and is taken at the done port at edge 5.

  localparam int ISSUE_TO_LINK = 6;
  localparam int PARENT_LOOP = 7;
  localparam int BOX_LOOP = LANE_LATENCY + 2 + ISSUE_TO_LINK;
  localparam int CLIMB_LOOP = LANE_LATENCY + 2 + PARENT_LOOP + ISSUE_TO_LINK;
  localparam int ANSWER_TO_DONE = LANE_LATENCY + 4;
  localparam int DISPATCH_TO_LINK = 9;
  localparam int DISPATCH_TO_DONE = 5;

  // Figures as measured on the first ray of each kind
  int dispatch_figure = -1;
  longint box_figure = -1;
  longint climb_figure = -1;
  longint done_figure = -1;

  // One ray alone; gives its dispatch, link transfer and completion cycles
  task automatic time_ray(input logic [RAY_W-1:0] word, input int row, input int links,
                          input string what, output longint dispatched, output longint at [0:3],
                          output longint completed);
    int tag;
    int count;
    tag = int'(ray_tag(word));
    link_log_tag.delete();
    link_log_cycle.delete();
    link_logging = 1'b1;
    push_job(word, row, tag, 1'b1, 1'b0, 1'b0, -1);
    wait_idle(500, what);
    link_logging = 1'b0;
    count = 0;
    for (int i = 0; i < link_log_tag.size(); i++) begin
      if (link_log_tag[i] == tag && count < 4) begin
        at[count] = link_log_cycle[i];
        count++;
      end
    end
    if (count != links || link_log_tag.size() != links) begin
      bench_error($sformatf("%s: %0d link transfers, %0d of them for tag %0d, expected %0d", what,
                            link_log_tag.size(), count, tag, links));
    end
    dispatched = sh_start_cycle[tag];
    completed = sh_start_cycle[tag] + done_latency[tag];
  endtask

  task automatic expect_latency(input string what, input longint measured, input int expected);
    if (measured != longint'(expected)) begin
      bench_error($sformatf("%s takes %0d cycles, expected %0d", what, measured, expected));
    end
  endtask

  // A ray that finishes at dispatch; spent tells its completions apart
  function automatic logic [RAY_W-1:0] root_ray(input int tag, input int spent);
    return make_ray(tag, 0, 0, climb_root(0), climb_root(0), int'(ARRIVE_CHILD), 255, 0, spent);
  endfunction

  task automatic start_log();
    link_log_tag.delete();
    link_log_cycle.delete();
    dispatch_log_tag.delete();
    dispatch_log_cycle.delete();
    done_log_tag.delete();
    done_log_cycle.delete();
    link_logging = 1'b1;
  endtask

  task automatic expect_log(input string what, input string kind, input int tags [$],
                            input longint cycles [$], input int expected_tags [$],
                            input longint expected_cycles [$]);
    if (tags != expected_tags || cycles != expected_cycles) begin
      bench_error($sformatf("%s: %s transfers of tags %p in cycles %p, expected %p in %p", what,
                            kind, tags, cycles, expected_tags, expected_cycles));
    end
  endtask

  // A new ray on a tag whose completion waits at the done port, dispatched one
  // cycle before that completion is taken, in the same cycle, and one cycle after
  task automatic reuse_same_cycle();
    int tag;
    longint start;
    string what;
    for (int shift = -1; shift <= 1; shift++) begin
      tag = 20 + shift;
      what = $sformatf("tag %0d dispatched %0d cycles after its completion is taken", tag, shift);
      done_hold = 1'b1;
      push_job(root_ray(tag, 1), -1, tag, 1'b1, 1'b0, 1'b0, -1);
      wait_until_dispatched(20);
      wait_cycles(DISPATCH_TO_DONE + 2);
      if (done_valid !== 1'b1 || int'(done_data[DONE_TAG_LSB +: TAG_W]) != tag) begin
        bench_error($sformatf("%s: completion not offered", what));
      end

      start = cycle + 3;
      offer_from = start + shift;
      done_from = start;
      start_log();
      push_job(make_ray(tag, 0, 0, hit_node(tag % 4), hit_node(tag % 4), int'(ARRIVE_PARENT), 255,
                        0, 0), 0, tag, 1'b1, 1'b0, 1'b0, -1);
      done_hold = 1'b0;
      wait_idle(500, what);
      link_logging = 1'b0;
      offer_from = 0;
      done_from = 0;
      expect_log(what, "dispatch", dispatch_log_tag, dispatch_log_cycle, '{tag}, '{start + shift});
      expect_log(what, "completion", done_log_tag, done_log_cycle, '{tag, tag},
                 '{start, start + shift + DISPATCH_TO_LINK + 2 * BOX_LOOP + ANSWER_TO_DONE});
    end
  endtask

  // A ray that finishes at dispatch leaves the ray table at edge 3, so a second
  // dispatch of its tag is dropped one cycle later and taken two cycles later.
  task automatic reuse_window();
    int tag;
    int other;
    longint start;
    string what;
    tag = 30;
    other = 31;

    what = "tag dispatched again one cycle later";
    start = cycle + 3;
    offer_from = start;
    start_log();
    push_job(root_ray(tag, 2), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    push_job(root_ray(tag, 3), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    wait_idle(200, what);
    link_logging = 1'b0;
    expect_log(what, "dispatch", dispatch_log_tag, dispatch_log_cycle, '{tag, tag},
               '{start, start + 1});
    expect_log(what, "completion", done_log_tag, done_log_cycle, '{tag},
               '{start + DISPATCH_TO_DONE});

    what = "tag dispatched again two cycles later";
    start = cycle + 3;
    offer_from = start;
    reuse_tag = tag;
    start_log();
    push_job(root_ray(tag, 4), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    push_job(root_ray(other, 4), -1, other, 1'b1, 1'b0, 1'b0, -1);
    push_job(root_ray(tag, 5), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    wait_idle(200, what);
    link_logging = 1'b0;
    offer_from = 0;
    expect_log(what, "dispatch", dispatch_log_tag, dispatch_log_cycle, '{tag, other, tag},
               '{start, start + 1, start + 2});
    expect_log(what, "completion", done_log_tag, done_log_cycle, '{tag, other, tag},
               '{start + DISPATCH_TO_DONE, start + 1 + DISPATCH_TO_DONE,
                 start + 2 + DISPATCH_TO_DONE});
  endtask

  // With the completion queue full, a completed ray stays in the ray table and
  // keeps its tag until 2 cycles after a pop, while a tag whose completion
  // waits in the queue is free.
  task automatic reuse_full_queue();
    logic [31:0] data;
    longint start;
    int runs [0:TAGS-1];
    string what;
    for (int tag = 40; tag <= 48; tag++) begin
      runs[tag] = done_count[tag];
    end
    done_hold = 1'b1;
    for (int tag = 40; tag < 40 + DONE_QUEUE_ENTRIES; tag++) begin
      push_job(root_ray(tag, 6), -1, tag, 1'b1, 1'b0, 1'b0, -1);
    end
    push_job(root_ray(48, 6), -1, 48, 1'b1, 1'b0, 1'b0, -1);
    wait_until_dispatched(40);
    wait_cycles(10);
    push_job(root_ray(48, 7), -1, 48, 1'b1, 1'b0, 1'b0, -1);
    wait_until_dispatched(20);
    wait_cycles(10);
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'd1) begin
      bench_error($sformatf("full completion queue: STATUS gives %0d rays in flight, expected 1",
                            data[7:0]));
    end

    // One pop, and tag 48 dispatched in that cycle and in the next
    what = "tag held by a full completion queue";
    start = cycle + 3;
    offer_from = start;
    done_from = start;
    done_until = start + 1;
    reuse_tag = 48;
    reuse_from = start + 1;
    start_log();
    push_job(root_ray(48, 8), -1, 48, 1'b1, 1'b0, 1'b0, -1);
    push_job(root_ray(48, 9), -1, 48, 1'b1, 1'b0, 1'b0, -1);
    done_hold = 1'b0;
    wait_until_dispatched(20);
    wait_cycles(10);
    link_logging = 1'b0;
    expect_log(what, "dispatch", dispatch_log_tag, dispatch_log_cycle, '{48, 48},
               '{start, start + 1});
    expect_log(what, "completion", done_log_tag, done_log_cycle, '{40}, '{start});

    reuse_tag = 47;
    reuse_from = 0;
    push_job(root_ray(47, 7), -1, 47, 1'b1, 1'b0, 1'b0, -1);
    wait_until_dispatched(20);
    wait_cycles(10);
    reg_read(REG_STATUS, data);
    if (data[7:0] != 8'd2) begin
      bench_error($sformatf("full completion queue: STATUS gives %0d rays in flight, expected 2",
                            data[7:0]));
    end
    if (reuse_tag != -1) begin
      bench_error("full completion queue: tag 47 not dispatched while its completion waits");
    end
    offer_from = 0;
    done_from = 0;
    done_until = -1;
    wait_idle(300, "full completion queue");
    for (int tag = 40; tag <= 48; tag++) begin
      if (done_count[tag] != runs[tag] + (tag >= 47 ? 2 : 1)) begin
        bench_error($sformatf("full completion queue: tag %0d completed %0d times", tag,
                              done_count[tag] - runs[tag]));
      end
    end
  endtask

  task automatic run_latency();
    int tag;
    longint dispatched;
    longint at [0:3];
    longint completed;
    string what;

    power_up();
    ready_watch = 1'b1;
    build_directed_scene();
    clear_counters();

    for (int k = 0; k < 4; k++) begin
      for (int pass = 0; pass < 2; pass++) begin
        tag = pass == 0 ? k : RAYS - 1 - k;

        // Hit on the root, near child missed, far child missed, finished at the root
        what = $sformatf("slice %0d tag %0d box loop", k, tag);
        time_ray(make_ray(tag, 0, 0, hit_node(k), hit_node(k), int'(ARRIVE_PARENT), 255, 0, 0),
                 0, 3, what, dispatched, at, completed);
        if (dispatch_figure < 0) begin
          dispatch_figure = int'(at[0] - dispatched);
          box_figure = at[1] - at[0];
          done_figure = completed - at[2];
        end
        expect_latency({what, ": dispatch to link"}, at[0] - dispatched, DISPATCH_TO_LINK);
        expect_latency({what, ": link to link on a hit"}, at[1] - at[0], BOX_LOOP);
        expect_latency({what, ": link to link on a miss to the sibling"}, at[2] - at[1], BOX_LOOP);
        expect_latency({what, ": last link to completion"}, completed - at[2], ANSWER_TO_DONE);

        // Miss, parent fetch in slice k, sibling missed, finished at the root
        what = $sformatf("slice %0d tag %0d climb", k, tag);
        time_ray(make_ray(tag, 0, 0, climb_root(k), climb_start(k), int'(ARRIVE_SIBLING), 255, 0,
                          0), -1, 2, what, dispatched, at, completed);
        if (climb_figure < 0) begin
          climb_figure = at[1] - at[0];
        end
        expect_latency({what, ": dispatch to link"}, at[0] - dispatched, DISPATCH_TO_LINK);
        expect_latency({what, ": link to link through a parent fetch"}, at[1] - at[0],
                       CLIMB_LOOP);
        expect_latency({what, ": last link to completion"}, completed - at[1], ANSWER_TO_DONE);

        // Parent fetch first, then the sibling missed, finished at the root
        what = $sformatf("slice %0d tag %0d start from a child", k, tag);
        time_ray(make_ray(tag, 0, 0, climb_root(k), climb_parent(k), int'(ARRIVE_CHILD), 255, 0,
                          0), -1, 1, what, dispatched, at, completed);
        expect_latency({what, ": dispatch to link"}, at[0] - dispatched,
                       DISPATCH_TO_LINK + PARENT_LOOP);
        expect_latency({what, ": last link to completion"}, completed - at[0], ANSWER_TO_DONE);

        // Finished at dispatch
        what = $sformatf("slice %0d tag %0d start at the root", k, tag);
        time_ray(root_ray(tag, 0), -1, 0, what, dispatched, at, completed);
        expect_latency({what, ": dispatch to completion"}, completed - dispatched,
                       DISPATCH_TO_DONE);
      end
    end
    reuse_same_cycle();
    reuse_window();
    reuse_full_queue();
    ready_watch = 1'b0;
    check_counters("latency");
    $display("FIGURE dispatch_to_link_cycles %0d", dispatch_figure);
    $display("FIGURE box_loop_cycles %0d", box_figure);
    $display("FIGURE climb_loop_cycles %0d", climb_figure);
    $display("FIGURE answer_to_done_cycles %0d", done_figure);
  endtask

  // ------------------------------------------------------------------
  // Stress: arrival codes, completion back-pressure, stray hits, parent
  // bursts under a load stream, bank twins and scan shift

  function automatic logic [HIT_W-1:0] stray_hit(input int tag, input int serial);
    logic [HIT_W-1:0] word;
    word = '0;
    word[HIT_TAG_LSB +: TAG_W] = TAG_W'(tag);
    word[HIT_SERIAL_LSB +: SERIAL_W] = SERIAL_W'(serial);
    word[HIT_HIT_BIT] = 1'b1;
    word[HIT_TERMINATE_BIT] = 1'b1;
    return word;
  endfunction

  // Codes 0 to 2 run and code 3 is dropped, for every tag
  task automatic stress_arrival_codes();
    logic [RAY_W-1:0] word;
    int k;
    int spent;
    int runs [0:TAGS-1];
    for (int tag = 0; tag < RAYS; tag++) begin
      runs[tag] = done_count[tag];
    end
    for (int code = 0; code < 4; code++) begin
      for (int tag = 0; tag < RAYS; tag++) begin
        k = tag % 4;
        spent = (37 * tag + 11 * code) % 1024;
        case (code)
          0: word = make_ray(tag, k, 0, near_node(k), near_node(k), 0, 255, 0, spent);
          1: word = make_ray(tag, k, 0, near_node(k) + 1, near_node(k) + 1, 1, 255, 0, spent);
          2: begin
            if (tag % 2 == 0) begin
              word = make_ray(tag, k, 0, 0, chain_step(k, 1), 2, 255, 0, spent);
            end else begin
              word = make_ray(tag, k, 0, climb_root(k), climb_root(k), 2, 255, 0, spent);
            end
          end
          default: word = make_ray(tag, k, 0, near_node(k), near_node(k), 3, 255, 0, spent);
        endcase
        push_job(word, -1, tag, 1'b1, 1'b0, 1'b0, -1);
      end
      wait_idle(3000, $sformatf("arrival code %0d", code));
    end
    for (int tag = 0; tag < RAYS; tag++) begin
      if (done_count[tag] != runs[tag] + 3) begin
        bench_error($sformatf("tag %0d completed %0d of its 3 runnable dispatches", tag,
                              done_count[tag] - runs[tag]));
      end
    end
    if (drops_expected != RAYS) begin
      bench_error($sformatf("%0d dispatches predicted dropped, expected %0d", drops_expected, RAYS));
    end
    check_counters("every arrival code");
  endtask

  // With done_ready low the queue fills and the other completed rays stay in flight
  task automatic stress_done_backpressure();
    logic [31:0] data;
    int runs [0:TAGS-1];
    int k;
    for (int tag = 0; tag < RAYS; tag++) begin
      runs[tag] = done_count[tag];
    end
    done_hold = 1'b1;
    for (int tag = 0; tag < HELD_RAYS; tag++) begin
      k = tag % 4;
      if (tag % 3 == 0) begin
        push_job(make_ray(tag, 0, 0, climb_root(k), climb_root(k), 2, 255, 0, tag), -1, tag, 1'b1,
                 1'b0, 1'b0, -1);
      end else begin
        push_job(make_ray(tag, 0, 0, near_node(k), near_node(k), 0, 255, 0, tag), -1, tag, 1'b1,
                 1'b0, 1'b0, -1);
      end
    end
    wait_until_dispatched(400);
    wait_cycles(150);
    reg_read(REG_STATUS, data);
    if (int'(data[7:0]) != HELD_RAYS - DONE_QUEUE_ENTRIES) begin
      bench_error($sformatf("STATUS gives %0d rays in flight with %0d completed and done_ready low, expected %0d",
                            data[7:0], HELD_RAYS, HELD_RAYS - DONE_QUEUE_ENTRIES));
    end
    done_hold = 1'b0;
    wait_idle(2000, "completion back-pressure");
    for (int tag = 0; tag < HELD_RAYS; tag++) begin
      if (done_count[tag] != runs[tag] + 1) begin
        bench_error($sformatf("tag %0d completed %0d times after the back-pressure", tag,
                              done_count[tag] - runs[tag]));
      end
    end
    check_counters("completion back-pressure");
  endtask

  // A stray hit with the serial of a parent fetch, while that fetch is out.
  // The link of the box fetch before it goes at edge L, its answer is sampled
  // at L + 6, the parent fetch issues at L + 8 and its links return to the ray
  // table at L + 14 (see the loop latencies). The strays are sampled at L + 9
  // to L + 11, on the two lanes that this ray's box fetches do not use.
  task automatic stress_parent_strays();
    int k;
    int spent;
    int seen;
    int waited;
    logic [3:0] lanes;
    for (int tag = 0; tag < RAYS; tag++) begin
      k = tag % 4;
      spent = (29 * tag + 5) % 1024;
      lanes = 4'((1 << (k ^ 2)) | (1 << (k ^ 3)));
      seen = link_count[tag];
      push_job(make_ray(tag, 0, 0, climb_root(k), climb_start(k), int'(ARRIVE_SIBLING), 255, 0,
                        spent), -1, tag, 1'b1, 1'b0, 1'b0, -1);
      waited = 0;
      while (link_count[tag] == seen && waited < 100) begin
        @(negedge core_clk);
        waited++;
      end
      wait_cycles(7);
      for (int i = 0; i < 4; i++) begin
        lane_inject_data[i] = stray_hit(tag, spent + 1);
      end
      lane_inject = lanes;
      wait_cycles(3);
      lane_inject = '0;
      hit_drops_expected += 6;
      wait_idle(300, $sformatf("tag %0d with stray hits in its parent fetch", tag));
    end
    check_counters("stray hits in parent fetches");
  endtask

  // A stray hit with the serial of a box fetch that waits in the box queue for
  // a link credit, while the slice's lane holds all 12 entries
  task automatic stress_box_strays();
    int k;
    int node;
    int tag;
    int waited;
    int lane_list [0:2];
    int lane_count;
    logic [3:0] lanes;
    for (int round = 0; round < RAYS / 8; round++) begin
      k = round % 4;
      node = near_node(k);
      lane_hold[k] = 1'b1;
      for (int i = 0; i < LINK_CREDITS; i++) begin
        tag = (8 * round + 8 + i) % RAYS;
        push_job(make_ray(tag, 0, 0, node, node, 0, 255, 0, 0), -1, tag, 1'b1, 1'b0, 1'b0, -1);
      end
      waited = 0;
      while (lane_occupancy[k] < LINK_CREDITS && waited < 300) begin
        @(negedge core_clk);
        waited++;
      end
      if (lane_occupancy[k] != LINK_CREDITS) begin
        bench_error($sformatf("lane %0d holds %0d entries, not %0d", k, lane_occupancy[k],
                              LINK_CREDITS));
      end
      for (int i = 0; i < 8; i++) begin
        tag = 8 * round + i;
        push_job(make_ray(tag, 0, 0, node, node, 0, 255, 0, (13 * tag + round) % 1024), -1, tag,
                 1'b1, 1'b0, 1'b0, -1);
      end
      wait_until_dispatched(100);
      wait_cycles(20);

      lane_count = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != k) begin
          lane_list[lane_count] = lane;
          lane_count++;
        end
      end
      for (int i = 0; i < 8; i += 3) begin
        lanes = '0;
        for (int j = 0; j < 3 && i + j < 8; j++) begin
          tag = 8 * round + i + j;
          lane_inject_data[lane_list[j]] = stray_hit(tag, int'(sh_serial[tag]));
          lanes[lane_list[j]] = 1'b1;
          hit_drops_expected++;
        end
        lane_inject = lanes;
        @(negedge core_clk);
        lane_inject = '0;
      end
      wait_cycles(10);
      lane_hold[k] = 1'b0;
      wait_idle(2000, $sformatf("stray hits on queued box fetches, round %0d", round));
    end
    check_counters("stray hits on queued box fetches");
  endtask

  // The load stream rewrites the scene, unchanged, until told to stop
  bit stream_on = 1'b0;
  bit stream_busy = 1'b0;
  int stream_passes = 0;

  task automatic rewrite_stream();
    stream_busy = 1'b1;
    while (stream_on) begin
      load_restart(0);
      for (int i = 0; i < SCENE_NODES && stream_on; i++) begin
        load_node(case_nodes[i]);
      end
      stream_passes++;
    end
    stream_busy = 1'b0;
  endtask

  // Sixteen rays climb a chain of parent fetches in each slice, more than the
  // two parent credits carry, while high beats take the SRAM ports
  task automatic stress_parent_bursts();
    int k;
    int depth;
    stream_on = 1'b1;
    fork
      rewrite_stream();
    join_none
    wait_cycles(60);
    for (int tag = 0; tag < RAYS; tag++) begin
      k = tag % 4;
      depth = CHAIN_LENGTH - 1 - (tag / 4) % 8;
      push_job(make_ray(tag, 0, 0, 0, chain_step(k, depth), int'(ARRIVE_CHILD), 255, 0, tag), -1,
               tag, 1'b1, 1'b0, 1'b0, -1);
    end
    wait_idle(8000, "parent bursts under a load stream");
    stream_on = 1'b0;
    while (stream_busy) begin
      @(negedge core_clk);
    end
    $display("stress: parent bursts ran beside %0d passes of the load stream", stream_passes);
    if (stream_passes < 1) begin
      bench_error("the load stream did not finish a pass during the parent bursts");
    end
    check_counters("parent bursts under a load stream");
  endtask

  // Nodes n and n + 1024 share a slice and an SRAM word in the two banks
  task automatic stress_bank_twins();
    load_restart(TWIN_LOW);
    load_pattern(21, 8);
    load_restart(TWIN_HIGH);
    load_pattern(22, 8);
    read_back(TWIN_LOW, 8, "bank 0 twins");
    read_back(TWIN_HIGH, 8, "bank 1 twins");
    load_restart(TWIN_LOW);
    load_pattern(23, 8);
    read_back(TWIN_HIGH, 8, "bank 1 twins after a bank 0 write");
    read_back(TWIN_LOW, 8, "bank 0 twins rewritten");
    load_restart(TWIN_HIGH);
    load_pattern(24, 8);
    read_back(TWIN_LOW, 8, "bank 0 twins after a bank 1 write");
    read_back(TWIN_HIGH, 8, "bank 1 twins rewritten");
    check_counters("bank twins");
  endtask

  // Load beats offered during scan shift must leave the SRAMs as they were.
  // Everything else may be disturbed, so both resets follow before the read-back.
  // In a netlist with stitched chains the ports and the channels between the
  // levels carry shifted data meanwhile, so the lanes take no link transfer and
  // the assertions rest until the resets have cleared the state.
  task automatic stress_scan_load();
    logic [NODE_BITS-1:0] word;
    int first;
    int seen;
    int waited;
    for (int pass = 0; pass < 2; pass++) begin
      first = pass == 0 ? TWIN_LOW : TWIN_HIGH;
      load_restart(first);
      scan_beats_taken = 0;
      $assertoff;
      scan_window = 1'b1;
      scan_en = 1'b1;
      wait_cycles(2);
      for (int i = 0; i < 16; i++) begin
        word = pattern_node(31 + pass, first + i / 2);
        load_data = (i % 2 == 0) ? word[127:0] : word[255:128];
        load_valid = 1'b1;
        seen = scan_beats_taken;
        waited = 0;
        do begin
          @(negedge core_clk);
          waited++;
        end while (scan_beats_taken == seen && waited < 20);
        load_valid = 1'b0;
      end
      wait_cycles(10);
      scan_en = 1'b0;
      wait_cycles(2);
      $display("stress: %0d of 16 load beats taken during scan shift at node %0d",
               scan_beats_taken, first);

      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      scan_window = 1'b0;
      wait_cycles(2 * AXI_RESET_CYCLES);
      axi_rst_n = 1'b1;
      wait_cycles(CORE_RESET_CYCLES - 2 * AXI_RESET_CYCLES);
      core_rst_n = 1'b1;
      control_value = '0;
      load_start_value = '0;
      load_position = 0;
      load_half = 1'b0;
      wait_cycles(READY_AFTER_RESET + 2);
      $asserton;
    end
    read_back(TWIN_LOW, 8, "bank 0 twins after scan shift");
    read_back(TWIN_HIGH, 8, "bank 1 twins after scan shift");
    check_counters("after scan shift");
  endtask

  task automatic run_stress();
    power_up();
    build_directed_scene();
    clear_counters();
    stress_arrival_codes();
    stress_done_backpressure();
    stress_parent_strays();
    stress_box_strays();
    stress_parent_bursts();
    stress_bank_twins();
    stress_scan_load();
  endtask

  // ------------------------------------------------------------------
  // Run selection, watchdog and verdict

  always @(posedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH ERROR watchdog: %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
    if (errors >= 30) begin
      $display("BENCH FAIL (stopped after %0d errors)", errors);
      $finish;
    end
  end

  initial begin
    longint limit;
    @(negedge core_clk);
    void'($urandom(seed));
    if ($value$plusargs("watchdog=%d", limit)) begin
      watchdog_cycles = limit;
    end
    $display("test %s, core period %0.3f ns, AXI phase %0d, %0d rays", test_name, period_ns,
             axi_phase, RAYS);
    case (test_name)
      "workload": run_workload("workload", 1'b0);
      "octant": run_workload("octant", 1'b1);
      "rules": run_rules();
      "limit": run_limit();
      "load": run_load();
      "parent_stall": run_parent_stall();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "both_resets": run_both_resets();
      "axi_phase": run_axi_phase();
      "latency": run_latency();
      "stress": run_stress();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(1000, "end of run");
    $display("%0d completions, %0d rays ended, %0d compared with the model, %0d dispatches dropped, %0d cycles",
             completions, rays_ended, rays_compared, dispatch_drops, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
