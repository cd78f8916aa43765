// Dispatch order at the pickers, seen on the links of rtu_top
//
// Each slice in turn: its lane holds every credit while 32 rays that box-fetch
// one node of that slice are dispatched, so that at least 12 of them wait at
// the picker behind the 12-entry lane and the 8-entry box queue. Their tags
// are out of order. Once the lane lets go, the link must show the rays in the
// order of their dispatches, as the oldest ready ray goes first.
module rtu_order_tb;
  import rtu_pkg::*;
  import rtu_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int PROBES = 32;
  localparam int SCENE_NODES = 64;
  localparam int WATCHDOG_CYCLES = 20000;

  // Tag multipliers of the four passes, each odd, so each gives a permutation
  localparam int STRIDE [0:3] = '{13, 7, 19, 11};

  real period_ns = 1.176;

  // Clocks: axi_clk rises on every other core rising edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5ns);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns * 0.5ns);
      core_clk = 1'b0;
    end
  end

  // The design's assertions wait for the first reset to reach every register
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
  logic done_ready = 1'b1;
  logic [DONE_W-1:0] done_data;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [3:0] link_valid;
  logic [LINK_W-1:0] link_data [0:3];
  logic [3:0] link_credit;
  logic [3:0] hit_valid;
  logic [HIT_W-1:0] hit_data [0:3];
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
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'h000),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'h000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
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
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // Box-test lanes, which answer miss to every node
  logic [3:0] lane_hold = '0;
  int lane_occupancy [0:3];

  for (genvar k = 0; k < SLICES; k++) begin : g_lane
    rtu_tb_lane u_lane (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .lane(2'(k)),
      .link_valid(link_valid[k]),
      .link_data(link_data[k]),
      .hold(lane_hold[k]),
      .extra_credit(1'b0),
      .inject_valid(1'b0),
      .inject_data('0),
      .credit(link_credit[k]),
      .hit_valid(hit_valid[k]),
      .hit_data(hit_data[k]),
      .occupancy(lane_occupancy[k])
    );
  end

  // Port monitor: link transfers and completions in the order they happen
  int link_tags [0:3][$];
  int done_tags [$];
  int loads_taken = 0;
  int rays_taken = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (core_rst_n === 1'b1) begin
      for (int k = 0; k < SLICES; k++) begin
        if (link_valid[k] === 1'b1) begin
          link_tags[k].push_back(int'(link_data[k][LINK_TAG_LSB +: TAG_W]));
        end
      end
      if (done_valid === 1'b1 && done_ready) begin
        done_tags.push_back(int'(done_data[DONE_TAG_LSB +: TAG_W]));
      end
      if (load_valid && load_ready === 1'b1) begin
        loads_taken++;
      end
      if (ray_valid && ray_ready === 1'b1) begin
        rays_taken++;
      end
    end
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    bench_error($sformatf("watchdog: %0d cycles", WATCHDOG_CYCLES));
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Drivers, on the core falling edge
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic send_beat(input logic [127:0] beat);
    int seen;
    int waited;
    seen = loads_taken;
    load_data = beat;
    load_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (loads_taken == seen && waited < 1000);
    load_valid = 1'b0;
    if (loads_taken == seen) begin
      bench_error("load beat not taken in 1000 cycles");
    end
  endtask

  task automatic dispatch(input logic [RAY_W-1:0] word);
    int seen;
    int waited;
    seen = rays_taken;
    ray_data = word;
    ray_valid = 1'b1;
    waited = 0;
    do begin
      @(negedge core_clk);
      waited++;
    end while (rays_taken == seen && waited < 100);
    ray_valid = 1'b0;
    if (rays_taken == seen) begin
      bench_error("dispatch not taken in 100 cycles");
    end
  endtask

  // Scene: leaves 0 to 63, each its own root, mask 0xFF, labelled with its index
  function automatic logic [NODE_BITS-1:0] leaf_node(input int index);
    logic [NODE_BITS-1:0] word;
    word = '0;
    word[31:0] = 32'h3f80_0000;
    word[127:96] = 32'h4000_0000;
    word[NODE_LEAF_BIT] = 1'b1;
    word[NODE_MASK_LSB +: MASK_W] = '1;
    word[NODE_PRIM_LSB +: 14] = 14'(index);
    return word;
  endfunction

  function automatic int node_in_slice(input int slice);
    for (int node = 0; node < SCENE_NODES; node++) begin
      if (int'(slice_of(NODE_W'(node))) == slice) begin
        return node;
      end
    end
    return 0;
  endfunction

  // One pass on one slice
  task automatic run_slice(input int slice);
    int node;
    int base;
    int tags [$];
    int seen [$];
    int held;
    int waited;
    node = node_in_slice(slice);
    base = (slice % 2) * PROBES;
    for (int k = 0; k < SLICES; k++) begin
      link_tags[k].delete();
    end
    done_tags.delete();

    // Dispatch behind a holding lane
    lane_hold[slice] = 1'b1;
    for (int i = 0; i < PROBES; i++) begin
      tags.push_back(base + (i * STRIDE[slice]) % PROBES);
      tag_mask[tags[i]] = '1;
      dispatch(make_ray(tags[i], 0, 0, node, node, int'(ARRIVE_PARENT), 255, 0, 0));
    end
    waited = 0;
    while (lane_occupancy[slice] < LINK_CREDITS && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(20);
    held = link_tags[slice].size();
    if (held != LINK_CREDITS) begin
      bench_error($sformatf("slice %0d: %0d link transfers behind the holding lane, expected %0d",
                            slice, held, LINK_CREDITS));
    end

    // Let go, and wait for every completion
    lane_hold[slice] = 1'b0;
    waited = 0;
    while (done_tags.size() < PROBES && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    wait_cycles(20);

    // Oldest dispatch first
    for (int i = 0; i < PROBES; i++) begin
      if (i >= link_tags[slice].size()) begin
        bench_error($sformatf("slice %0d: %0d link transfers, expected %0d", slice,
                              link_tags[slice].size(), PROBES));
        break;
      end
      if (link_tags[slice][i] != tags[i]) begin
        bench_error($sformatf("slice %0d: out of dispatch order at link transfer %0d, tag %0d where dispatch %0d was tag %0d",
                              slice, i, link_tags[slice][i], i, tags[i]));
        break;
      end
    end
    if (link_tags[slice].size() > PROBES) begin
      bench_error($sformatf("slice %0d: %0d link transfers, expected %0d", slice,
                            link_tags[slice].size(), PROBES));
    end
    for (int k = 0; k < SLICES; k++) begin
      if (k != slice && link_tags[k].size() != 0) begin
        bench_error($sformatf("slice %0d: %0d transfers on link %0d", slice,
                              link_tags[k].size(), k));
      end
    end
    seen = done_tags;
    seen.sort();
    tags.sort();
    if (seen != tags) begin
      bench_error($sformatf("slice %0d: completions of tags %p, expected one each of %p", slice,
                            seen, tags));
    end
    $display("slice %0d: %0d rays through node %0d, %0d held at the lane", slice,
             PROBES, node, held);
  endtask

  initial begin
    for (int tag = 0; tag < TAGS; tag++) begin
      tag_ray[tag] = -1;
    end
    $display("test order, core period %0.3f ns, %0d rays", period_ns, RAYS);
    if (PROBES <= LINK_CREDITS + BOX_QUEUE_DEPTH || 2 * PROBES > RAYS) begin
      bench_error($sformatf("%0d rays per pass do not fit the lane, queue and ray table", PROBES));
    end

    // Both resets from time zero, each longer than its minimum
    wait_cycles(2 * AXI_RESET_CYCLES);
    axi_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    wait_cycles(10);
    if (ray_ready !== 1'b1 || load_ready !== 1'b1) begin
      bench_error("ray_ready or load_ready low 10 cycles after core_rst_n rose");
    end

    // The load stream starts at node 0 after a reset
    for (int i = 0; i < SCENE_NODES; i++) begin
      send_beat(leaf_node(i)[127:0]);
      send_beat(leaf_node(i)[255:128]);
    end
    wait_cycles(8);

    for (int slice = 0; slice < SLICES; slice++) begin
      run_slice(slice);
    end

    $display("%0d cycles", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
