// Four-state reset bench of rtu_top, for the RTL and its netlists
`timescale 1ns/1ps

`ifndef RESET_X_CORE_PERIOD
`define RESET_X_CORE_PERIOD 1.176
`endif

module reset_x_bench;

  localparam realtime CORE_HALF_PERIOD = `RESET_X_CORE_PERIOD / 2;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int WATCH_CYCLES = 64;
  localparam realtime INPUT_DELAY = 0.1;

  // Clocks: axi_clk rises with every second core_clk edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_HALF_PERIOD);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // Inputs start unknown. scan_en stays low, because the check is of the
  // functional mode, and data inputs stay unknown throughout.
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in;
  logic ray_valid;
  logic [63:0] ray_data;
  logic done_ready;
  logic load_valid;
  logic [127:0] load_data;
  logic s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bready;
  logic s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic s_axi_rready;
  logic [3:0] link_credit;
  logic [3:0] hit_valid;
  logic [15:0] hit_data [4];

  wire ray_ready;
  wire done_valid;
  wire [31:0] done_data;
  wire load_ready;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [3:0] link_valid;
  wire [271:0] link_data [4];
  wire [7:0] scan_out;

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

  // Minimum resets from time zero. Valid and ready inputs are unknown while
  // their domain is in reset and low after it. The design's assertions are
  // off until both resets end, because from all X they fire on the first edge.
  initial begin
    $assertoff(0, dut);
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(INPUT_DELAY);
        core_rst_n = 1'b1;
        ray_valid = 1'b0;
        done_ready = 1'b0;
        load_valid = 1'b0;
        link_credit = '0;
        hit_valid = '0;
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        #(INPUT_DELAY);
        axi_rst_n = 1'b1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
    $asserton(0, dut);
  end

  // Control outputs. Data outputs count only with their valid, and scan_out
  // shows the last flop of a chain, which may hold data without a reset.
  int unknown_samples = 0;
  int checked = 0;

  function automatic void check(string name, logic [1:0] value, int cycle);
    checked++;
    if ($isunknown(value)) begin
      unknown_samples++;
      $display("RESET_X UNKNOWN %s in cycle %0d after reset", name, cycle);
    end
  endfunction

  // Watch from the first falling edge after both resets end
  initial begin
    wait (core_rst_n === 1'b1 && axi_rst_n === 1'b1);
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(negedge core_clk);
      check("ray_ready", ray_ready, cycle);
      check("done_valid", done_valid, cycle);
      check("load_ready", load_ready, cycle);
      check("link0_valid", link_valid[0], cycle);
      check("link1_valid", link_valid[1], cycle);
      check("link2_valid", link_valid[2], cycle);
      check("link3_valid", link_valid[3], cycle);
      check("s_axi_awready", s_axi_awready, cycle);
      check("s_axi_wready", s_axi_wready, cycle);
      check("s_axi_bvalid", s_axi_bvalid, cycle);
      check("s_axi_bresp", s_axi_bresp, cycle);
      check("s_axi_arready", s_axi_arready, cycle);
      check("s_axi_rvalid", s_axi_rvalid, cycle);
      check("s_axi_rresp", s_axi_rresp, cycle);
    end
    if (unknown_samples == 0) begin
      $display("RESET_X PASS %0d samples of 14 control outputs over %0d cycles, none unknown", checked, WATCH_CYCLES);
    end else begin
      $display("RESET_X FAIL %0d of %0d samples of control outputs unknown", unknown_samples, checked);
    end
    $finish;
  end

endmodule
