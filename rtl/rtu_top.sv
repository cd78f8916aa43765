// Ray traversal unit. The top holds the register slave, the node load path,
// the dispatch and completion queues and one register on every channel
// between the scheduler, the four node slices and the box-test lanes. Its own
// logic and the partitions run from the second stage of the core reset
// pipeline, and no port takes a transfer while its reset port is low.
module rtu_top
  import rtu_pkg::*;
(
  input  logic               core_clk,
  input  logic               axi_clk,
  input  logic               core_rst_n,
  input  logic               axi_rst_n,
  input  logic               ray_valid,
  output logic               ray_ready,
  input  logic [RAY_W-1:0]   ray_data,
  output logic               done_valid,
  input  logic               done_ready,
  output logic [DONE_W-1:0]  done_data,
  input  logic               load_valid,
  output logic               load_ready,
  input  logic [127:0]       load_data,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [11:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               link0_valid,
  output logic [LINK_W-1:0]  link0_data,
  input  logic               link0_credit,
  output logic               link1_valid,
  output logic [LINK_W-1:0]  link1_data,
  input  logic               link1_credit,
  output logic               link2_valid,
  output logic [LINK_W-1:0]  link2_data,
  input  logic               link2_credit,
  output logic               link3_valid,
  output logic [LINK_W-1:0]  link3_data,
  input  logic               link3_credit,
  input  logic               hit0_valid,
  input  logic [HIT_W-1:0]   hit0_data,
  input  logic               hit1_valid,
  input  logic [HIT_W-1:0]   hit1_data,
  input  logic               hit2_valid,
  input  logic [HIT_W-1:0]   hit2_data,
  input  logic               hit3_valid,
  input  logic [HIT_W-1:0]   hit3_data,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // Reset pipelines
  logic [1:0] core_reset_pipe;
  logic [1:0] axi_reset_pipe;
  logic core_rst_sync_n;
  logic core_reset;
  logic axi_reset;

  always_ff @(posedge core_clk) begin
    core_reset_pipe <= {core_reset_pipe[0], core_rst_n};
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_pipe <= {axi_reset_pipe[0], axi_rst_n};
  end

  assign core_rst_sync_n = core_reset_pipe[1];
  assign core_reset = !core_rst_sync_n;
  assign axi_reset = !axi_reset_pipe[1];

  // Scan. The top's own chains are stitched in the layout.
  logic [1:0] scan_unused;
  logic [SLICES-1:0] slice_scan_out;
  logic [1:0] sched_scan_out;

  assign scan_unused = scan_in[1:0];
  assign scan_out = {sched_scan_out, slice_scan_out, 2'b00};

  // Scheduler side of the channels
  logic disp_valid;
  logic [RAY_W-1:0] disp_data;
  logic sched_done_valid;
  logic [DONE_W-1:0] sched_done_data;
  logic done_credit;
  logic [SLICES-1:0] sched_req_valid;
  logic [SLICES*REQ_W-1:0] sched_req_data;
  logic [SLICES-1:0] sched_box_credit;
  logic [SLICES-1:0] sched_parent_credit;
  logic [SLICES-1:0] sched_ret_valid;
  logic [SLICES*RET_W-1:0] sched_ret_data;
  logic [SLICES-1:0] sched_hit_valid;
  logic [SLICES*HIT_W-1:0] sched_hit_data;
  logic drop_dispatch;
  logic [SLICES-1:0] drop_hit;
  logic [7:0] rays_in_flight;

  // Slice side of the channels
  logic [SLICES-1:0] slice_req_valid;
  logic [SLICES*REQ_W-1:0] slice_req_data;
  logic [SLICES-1:0] slice_box_credit;
  logic [SLICES-1:0] slice_parent_credit;
  logic [SLICES-1:0] slice_ret_valid;
  logic [SLICES*RET_W-1:0] slice_ret_data;
  logic [SLICES-1:0] slice_link_valid;
  logic [SLICES*LINK_W-1:0] slice_link_data;
  logic [SLICES-1:0] slice_link_credit;
  logic [SLICES-1:0] slice_load_valid;
  logic slice_load_high;
  logic [LOCAL_W-1:0] slice_load_index;
  logic [127:0] slice_load_data;
  logic [SLICES-1:0] credit_overflow;
  logic [SLICES-1:0] fetch_pulse;

  // Register slave
  logic clear_toggle;
  logic [NODE_W-1:0] load_start_index;
  logic load_start_toggle;
  logic [NODE_W-1:0] load_node;
  logic load_half;
  logic [15:0] drop_dispatch_count;
  logic [15:0] drop_hit_count;
  logic [SLICES-1:0] overflow_flags;
  logic [SLICES*32-1:0] fetch_count;
  logic [31:0] cycle_count;

  rtu_axi_regs u_axi_regs (
    .clk(axi_clk),
    .reset(axi_reset),
    .port_rst_n(axi_rst_n),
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
    .clear_toggle(clear_toggle),
    .load_start_index(load_start_index),
    .load_start_toggle(load_start_toggle),
    .load_node(load_node),
    .load_half(load_half),
    .rays_in_flight(rays_in_flight),
    .overflow_flags(overflow_flags),
    .drop_dispatch_count(drop_dispatch_count),
    .drop_hit_count(drop_hit_count),
    .fetch_count(fetch_count),
    .cycle_count(cycle_count)
  );

  // Counters and flags
  rtu_top_counters u_counters (
    .clk(core_clk),
    .reset(core_reset),
    .clear_toggle(clear_toggle),
    .drop_dispatch(drop_dispatch),
    .drop_hit(drop_hit),
    .credit_overflow(credit_overflow),
    .fetch_pulse(fetch_pulse),
    .drop_dispatch_count(drop_dispatch_count),
    .drop_hit_count(drop_hit_count),
    .overflow_flags(overflow_flags),
    .fetch_count(fetch_count),
    .cycle_count(cycle_count)
  );

  // Node load path
  rtu_top_load u_load (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .start_index(load_start_index),
    .start_toggle(load_start_toggle),
    .position_node(load_node),
    .position_half(load_half),
    .slice_load_valid(slice_load_valid),
    .slice_load_high(slice_load_high),
    .slice_load_index(slice_load_index),
    .slice_load_data(slice_load_data)
  );

  // Dispatch queue
  rtu_top_dispatch u_dispatch (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .disp_valid(disp_valid),
    .disp_data(disp_data)
  );

  // Completion queue
  rtu_top_done_queue u_done_queue (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .scan_en(scan_en),
    .sched_done_valid(sched_done_valid),
    .sched_done_data(sched_done_data),
    .done_credit(done_credit),
    .done_valid(done_valid),
    .done_ready(done_ready),
    .done_data(done_data)
  );

  // Scheduler
  rtu_sched u_sched (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(sched_scan_out),
    .disp_valid(disp_valid),
    .disp_data(disp_data),
    .done_valid(sched_done_valid),
    .done_data(sched_done_data),
    .done_credit(done_credit),
    .req_valid(sched_req_valid),
    .req_data(sched_req_data),
    .box_credit(sched_box_credit),
    .parent_credit(sched_parent_credit),
    .ret_valid(sched_ret_valid),
    .ret_data(sched_ret_data),
    .hit_valid(sched_hit_valid),
    .hit_data(sched_hit_data),
    .drop_dispatch(drop_dispatch),
    .drop_hit(drop_hit),
    .rays_in_flight(rays_in_flight)
  );

  // Channel registers, one set per slice
  rtu_top_channel u_channel0 (
    .clk(core_clk),
    .reset(core_reset),
    .sched_req_valid(sched_req_valid[0]),
    .sched_req_data(sched_req_data[0*REQ_W +: REQ_W]),
    .slice_req_valid(slice_req_valid[0]),
    .slice_req_data(slice_req_data[0*REQ_W +: REQ_W]),
    .slice_ret_valid(slice_ret_valid[0]),
    .slice_ret_data(slice_ret_data[0*RET_W +: RET_W]),
    .sched_ret_valid(sched_ret_valid[0]),
    .sched_ret_data(sched_ret_data[0*RET_W +: RET_W]),
    .slice_box_credit(slice_box_credit[0]),
    .slice_parent_credit(slice_parent_credit[0]),
    .sched_box_credit(sched_box_credit[0]),
    .sched_parent_credit(sched_parent_credit[0])
  );

  rtu_top_channel u_channel1 (
    .clk(core_clk),
    .reset(core_reset),
    .sched_req_valid(sched_req_valid[1]),
    .sched_req_data(sched_req_data[1*REQ_W +: REQ_W]),
    .slice_req_valid(slice_req_valid[1]),
    .slice_req_data(slice_req_data[1*REQ_W +: REQ_W]),
    .slice_ret_valid(slice_ret_valid[1]),
    .slice_ret_data(slice_ret_data[1*RET_W +: RET_W]),
    .sched_ret_valid(sched_ret_valid[1]),
    .sched_ret_data(sched_ret_data[1*RET_W +: RET_W]),
    .slice_box_credit(slice_box_credit[1]),
    .slice_parent_credit(slice_parent_credit[1]),
    .sched_box_credit(sched_box_credit[1]),
    .sched_parent_credit(sched_parent_credit[1])
  );

  rtu_top_channel u_channel2 (
    .clk(core_clk),
    .reset(core_reset),
    .sched_req_valid(sched_req_valid[2]),
    .sched_req_data(sched_req_data[2*REQ_W +: REQ_W]),
    .slice_req_valid(slice_req_valid[2]),
    .slice_req_data(slice_req_data[2*REQ_W +: REQ_W]),
    .slice_ret_valid(slice_ret_valid[2]),
    .slice_ret_data(slice_ret_data[2*RET_W +: RET_W]),
    .sched_ret_valid(sched_ret_valid[2]),
    .sched_ret_data(sched_ret_data[2*RET_W +: RET_W]),
    .slice_box_credit(slice_box_credit[2]),
    .slice_parent_credit(slice_parent_credit[2]),
    .sched_box_credit(sched_box_credit[2]),
    .sched_parent_credit(sched_parent_credit[2])
  );

  rtu_top_channel u_channel3 (
    .clk(core_clk),
    .reset(core_reset),
    .sched_req_valid(sched_req_valid[3]),
    .sched_req_data(sched_req_data[3*REQ_W +: REQ_W]),
    .slice_req_valid(slice_req_valid[3]),
    .slice_req_data(slice_req_data[3*REQ_W +: REQ_W]),
    .slice_ret_valid(slice_ret_valid[3]),
    .slice_ret_data(slice_ret_data[3*RET_W +: RET_W]),
    .sched_ret_valid(sched_ret_valid[3]),
    .sched_ret_data(sched_ret_data[3*RET_W +: RET_W]),
    .slice_box_credit(slice_box_credit[3]),
    .slice_parent_credit(slice_parent_credit[3]),
    .sched_box_credit(sched_box_credit[3]),
    .sched_parent_credit(sched_parent_credit[3])
  );

  // Node slices
  rtu_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[2]),
    .scan_out(slice_scan_out[0]),
    .req_valid(slice_req_valid[0]),
    .req_data(slice_req_data[0*REQ_W +: REQ_W]),
    .box_credit(slice_box_credit[0]),
    .parent_credit(slice_parent_credit[0]),
    .ret_valid(slice_ret_valid[0]),
    .ret_data(slice_ret_data[0*RET_W +: RET_W]),
    .link_valid(slice_link_valid[0]),
    .link_data(slice_link_data[0*LINK_W +: LINK_W]),
    .link_credit(slice_link_credit[0]),
    .load_valid(slice_load_valid[0]),
    .load_high(slice_load_high),
    .load_index(slice_load_index),
    .load_data(slice_load_data),
    .credit_overflow(credit_overflow[0]),
    .fetch_pulse(fetch_pulse[0])
  );

  rtu_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3]),
    .scan_out(slice_scan_out[1]),
    .req_valid(slice_req_valid[1]),
    .req_data(slice_req_data[1*REQ_W +: REQ_W]),
    .box_credit(slice_box_credit[1]),
    .parent_credit(slice_parent_credit[1]),
    .ret_valid(slice_ret_valid[1]),
    .ret_data(slice_ret_data[1*RET_W +: RET_W]),
    .link_valid(slice_link_valid[1]),
    .link_data(slice_link_data[1*LINK_W +: LINK_W]),
    .link_credit(slice_link_credit[1]),
    .load_valid(slice_load_valid[1]),
    .load_high(slice_load_high),
    .load_index(slice_load_index),
    .load_data(slice_load_data),
    .credit_overflow(credit_overflow[1]),
    .fetch_pulse(fetch_pulse[1])
  );

  rtu_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[4]),
    .scan_out(slice_scan_out[2]),
    .req_valid(slice_req_valid[2]),
    .req_data(slice_req_data[2*REQ_W +: REQ_W]),
    .box_credit(slice_box_credit[2]),
    .parent_credit(slice_parent_credit[2]),
    .ret_valid(slice_ret_valid[2]),
    .ret_data(slice_ret_data[2*RET_W +: RET_W]),
    .link_valid(slice_link_valid[2]),
    .link_data(slice_link_data[2*LINK_W +: LINK_W]),
    .link_credit(slice_link_credit[2]),
    .load_valid(slice_load_valid[2]),
    .load_high(slice_load_high),
    .load_index(slice_load_index),
    .load_data(slice_load_data),
    .credit_overflow(credit_overflow[2]),
    .fetch_pulse(fetch_pulse[2])
  );

  rtu_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5]),
    .scan_out(slice_scan_out[3]),
    .req_valid(slice_req_valid[3]),
    .req_data(slice_req_data[3*REQ_W +: REQ_W]),
    .box_credit(slice_box_credit[3]),
    .parent_credit(slice_parent_credit[3]),
    .ret_valid(slice_ret_valid[3]),
    .ret_data(slice_ret_data[3*RET_W +: RET_W]),
    .link_valid(slice_link_valid[3]),
    .link_data(slice_link_data[3*LINK_W +: LINK_W]),
    .link_credit(slice_link_credit[3]),
    .load_valid(slice_load_valid[3]),
    .load_high(slice_load_high),
    .load_index(slice_load_index),
    .load_data(slice_load_data),
    .credit_overflow(credit_overflow[3]),
    .fetch_pulse(fetch_pulse[3])
  );

  // South band: link and hit registers
  rtu_top_link_stage u_link_stage0 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .slice_link_valid(slice_link_valid[0]),
    .slice_link_data(slice_link_data[0*LINK_W +: LINK_W]),
    .slice_link_credit(slice_link_credit[0]),
    .link_valid(link0_valid),
    .link_data(link0_data),
    .link_credit(link0_credit)
  );

  rtu_top_link_stage u_link_stage1 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .slice_link_valid(slice_link_valid[1]),
    .slice_link_data(slice_link_data[1*LINK_W +: LINK_W]),
    .slice_link_credit(slice_link_credit[1]),
    .link_valid(link1_valid),
    .link_data(link1_data),
    .link_credit(link1_credit)
  );

  rtu_top_link_stage u_link_stage2 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .slice_link_valid(slice_link_valid[2]),
    .slice_link_data(slice_link_data[2*LINK_W +: LINK_W]),
    .slice_link_credit(slice_link_credit[2]),
    .link_valid(link2_valid),
    .link_data(link2_data),
    .link_credit(link2_credit)
  );

  rtu_top_link_stage u_link_stage3 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .slice_link_valid(slice_link_valid[3]),
    .slice_link_data(slice_link_data[3*LINK_W +: LINK_W]),
    .slice_link_credit(slice_link_credit[3]),
    .link_valid(link3_valid),
    .link_data(link3_data),
    .link_credit(link3_credit)
  );

  rtu_top_hit_stage u_hit_stage0 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .hit_valid(hit0_valid),
    .hit_data(hit0_data),
    .sched_hit_valid(sched_hit_valid[0]),
    .sched_hit_data(sched_hit_data[0*HIT_W +: HIT_W])
  );

  rtu_top_hit_stage u_hit_stage1 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .hit_valid(hit1_valid),
    .hit_data(hit1_data),
    .sched_hit_valid(sched_hit_valid[1]),
    .sched_hit_data(sched_hit_data[1*HIT_W +: HIT_W])
  );

  rtu_top_hit_stage u_hit_stage2 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .hit_valid(hit2_valid),
    .hit_data(hit2_data),
    .sched_hit_valid(sched_hit_valid[2]),
    .sched_hit_data(sched_hit_data[2*HIT_W +: HIT_W])
  );

  rtu_top_hit_stage u_hit_stage3 (
    .clk(core_clk),
    .reset(core_reset),
    .port_rst_n(core_rst_n),
    .hit_valid(hit3_valid),
    .hit_data(hit3_data),
    .sched_hit_valid(sched_hit_valid[3]),
    .sched_hit_data(sched_hit_data[3*HIT_W +: HIT_W])
  );

endmodule
