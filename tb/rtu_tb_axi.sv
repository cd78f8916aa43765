// AXI4-Lite master and protocol checks on the register port
module rtu_tb_axi
  import rtu_tb_pkg::*;
(
  input  logic        axi_clk,
  input  logic        core_clk,
  input  logic        axi_rst_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  timeunit 1ns;
  timeprecision 1ps;

  // Handshake counts, kept on axi_clk
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  int reset_count = 0;
  logic [1:0] last_bresp = '0;
  logic [31:0] last_rdata = '0;
  logic [1:0] last_rresp = '0;
  longint last_r_cycle = 0;

  // Response channel pacing: ready is withheld for this many cycles per response
  int b_delay = 0;
  int r_delay = 0;
  int b_wait = 0;
  int r_wait = 0;

  // Outstanding requests, for the response checks
  int writes_open = 0;
  int reads_open = 0;

  // Previous cycle, for the hold checks
  logic prev_awvalid = 1'b0;
  logic prev_awready = 1'b0;
  logic prev_wvalid = 1'b0;
  logic prev_wready = 1'b0;
  logic prev_arvalid = 1'b0;
  logic prev_arready = 1'b0;
  logic prev_bvalid = 1'b0;
  logic prev_bready = 1'b0;
  logic prev_rvalid = 1'b0;
  logic prev_rready = 1'b0;
  logic [1:0] prev_bresp = '0;
  logic [31:0] prev_rdata = '0;
  logic [1:0] prev_rresp = '0;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b1;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b1;
  end

  always @(posedge axi_clk) begin
    if (axi_rst_n !== 1'b1) begin
      // No channel may take or offer a transfer while the AXI side is in reset
      assert (awready === 1'b0 && wready === 1'b0 && arready === 1'b0)
        else bench_error("AXI ready high during axi_rst_n");
      assert (bvalid === 1'b0 && rvalid === 1'b0)
        else bench_error("AXI response valid during axi_rst_n");
      reset_count <= reset_count + 1;
      writes_open <= 0;
      reads_open <= 0;
      prev_awvalid <= 1'b0;
      prev_wvalid <= 1'b0;
      prev_arvalid <= 1'b0;
      prev_bvalid <= 1'b0;
      prev_rvalid <= 1'b0;
    end else begin
      // Master side holds its requests until taken
      if (prev_awvalid && !prev_awready) begin
        assert (awvalid) else bench_error("AWVALID dropped before AWREADY");
      end
      if (prev_wvalid && !prev_wready) begin
        assert (wvalid) else bench_error("WVALID dropped before WREADY");
      end
      if (prev_arvalid && !prev_arready) begin
        assert (arvalid) else bench_error("ARVALID dropped before ARREADY");
      end

      // Slave side holds its responses, unchanged, until taken
      if (prev_bvalid && !prev_bready) begin
        assert (bvalid === 1'b1 && bresp === prev_bresp)
          else bench_error("BVALID or BRESP changed before BREADY");
      end
      if (prev_rvalid && !prev_rready) begin
        assert (rvalid === 1'b1 && rdata === prev_rdata && rresp === prev_rresp)
          else bench_error("RVALID, RDATA or RRESP changed before RREADY");
      end
      assert (!$isunknown({awready, wready, arready, bvalid, rvalid}))
        else bench_error("AXI handshake output unknown after reset");

      if (awvalid && awready) begin
        aw_count <= aw_count + 1;
      end
      if (wvalid && wready) begin
        w_count <= w_count + 1;
      end
      if (arvalid && arready) begin
        ar_count <= ar_count + 1;
      end
      if (bvalid === 1'b1 && bready) begin
        assert (writes_open > 0 || (awvalid && awready && wvalid && wready))
          else bench_error("write response without a write");
        b_count <= b_count + 1;
        last_bresp <= bresp;
      end
      if (rvalid === 1'b1 && rready) begin
        assert (reads_open > 0) else bench_error("read data without a read");
        r_count <= r_count + 1;
        last_rdata <= rdata;
        last_rresp <= rresp;
        last_r_cycle <= cycle;
      end
      writes_open <= writes_open + ((wvalid && wready) ? 1 : 0)
                     - ((bvalid === 1'b1 && bready) ? 1 : 0);
      reads_open <= reads_open + ((arvalid && arready) ? 1 : 0)
                    - ((rvalid === 1'b1 && rready) ? 1 : 0);

      prev_awvalid <= awvalid;
      prev_awready <= awready;
      prev_wvalid <= wvalid;
      prev_wready <= wready;
      prev_arvalid <= arvalid;
      prev_arready <= arready;
      prev_bvalid <= bvalid;
      prev_bready <= bready;
      prev_rvalid <= rvalid;
      prev_rready <= rready;
      prev_bresp <= bresp;
      prev_rdata <= rdata;
      prev_rresp <= rresp;
    end
  end

  // Signals change at the core falling edge that follows an AXI rising edge,
  // well away from both clocks' sampling edges.
  task automatic tick();
    @(posedge axi_clk);
    @(negedge core_clk);
  endtask

  // Response readiness: with a delay d, ready rises d cycles after valid
  always @(negedge core_clk) begin
    if (axi_clk) begin
      if (b_delay == 0) begin
        bready = 1'b1;
      end else if (bvalid === 1'b1 && !bready) begin
        b_wait = b_wait + 1;
        bready = (b_wait >= b_delay);
      end else begin
        bready = 1'b0;
        b_wait = 0;
      end
      if (r_delay == 0) begin
        rready = 1'b1;
      end else if (rvalid === 1'b1 && !rready) begin
        r_wait = r_wait + 1;
        rready = (r_wait >= r_delay);
      end else begin
        rready = 1'b0;
        r_wait = 0;
      end
    end
  end

  // Write. order 0 sends address and data together, 1 the address three
  // cycles ahead of the data, 2 the data three cycles ahead of the address.
  // ok is 0 when an AXI reset ended the transfer.
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       input int order, output logic [1:0] resp, output bit ok);
    int aw_seen;
    int w_seen;
    int b_seen;
    int resets;
    int waited;
    bit aw_done;
    bit w_done;
    tick();
    aw_seen = aw_count;
    w_seen = w_count;
    b_seen = b_count;
    resets = reset_count;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    resp = 2'b11;
    ok = 1'b0;
    awaddr = addr;
    wdata = data;
    wstrb = strb;
    awvalid = (order != 2);
    wvalid = (order != 1);
    while (waited < 200) begin
      tick();
      waited++;
      if (reset_count != resets || axi_rst_n !== 1'b1) begin
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
      if (awvalid && aw_count != aw_seen) begin
        awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (wvalid && w_count != w_seen) begin
        wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (order == 1 && waited == 3 && !w_done) begin
        wvalid = 1'b1;
      end
      if (order == 2 && waited == 3 && !aw_done) begin
        awvalid = 1'b1;
      end
      if (b_count != b_seen) begin
        if (!aw_done || !w_done) begin
          bench_error($sformatf("write 0x%03x answered before both address and data", addr));
        end
        resp = last_bresp;
        ok = 1'b1;
        return;
      end
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bench_error($sformatf("write 0x%03x not answered in 200 AXI cycles", addr));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output bit ok);
    int ar_seen;
    int r_seen;
    int resets;
    int waited;
    tick();
    ar_seen = ar_count;
    r_seen = r_count;
    resets = reset_count;
    waited = 0;
    data = '0;
    resp = 2'b11;
    ok = 1'b0;
    araddr = addr;
    arvalid = 1'b1;
    while (waited < 200) begin
      tick();
      waited++;
      if (reset_count != resets || axi_rst_n !== 1'b1) begin
        arvalid = 1'b0;
        return;
      end
      if (arvalid && ar_count != ar_seen) begin
        arvalid = 1'b0;
      end
      if (r_count != r_seen) begin
        data = last_rdata;
        resp = last_rresp;
        ok = 1'b1;
        return;
      end
    end
    arvalid = 1'b0;
    bench_error($sformatf("read 0x%03x not answered in 200 AXI cycles", addr));
  endtask

endmodule
