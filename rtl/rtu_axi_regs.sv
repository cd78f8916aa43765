// AXI4-Lite register slave on axi_clk. Address and data of a write are held
// as they come, in either order, and the write acts once both are held; the
// next write is taken after its response. A read registers its address and
// answers in the next cycle from the core's counters, which are read directly
// because axi_clk is synchronous to core_clk and these paths are timed.
module rtu_axi_regs
  import rtu_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_rst_n,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 clear_toggle,
  output logic [NODE_W-1:0]    load_start_index,
  output logic                 load_start_toggle,
  input  logic [NODE_W-1:0]    load_node,
  input  logic                 load_half,
  input  logic [7:0]           rays_in_flight,
  input  logic [SLICES-1:0]    overflow_flags,
  input  logic [15:0]          drop_dispatch_count,
  input  logic [15:0]          drop_hit_count,
  input  logic [SLICES*32-1:0] fetch_count,
  input  logic [31:0]          cycle_count
);

  // Register map, word addresses. Responses are OKAY (00) or SLVERR (10).
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h002;
  localparam logic [9:0] ADDRESS_LOAD_START = 10'h003;
  localparam logic [9:0] ADDRESS_LOAD_STATUS = 10'h004;
  localparam logic [9:0] ADDRESS_STATUS = 10'h005;
  localparam logic [9:0] ADDRESS_DROP_DISPATCH = 10'h006;
  localparam logic [9:0] ADDRESS_DROP_HIT = 10'h007;
  localparam logic [9:0] ADDRESS_FETCH0 = 10'h008;
  localparam logic [9:0] ADDRESS_FETCH1 = 10'h009;
  localparam logic [9:0] ADDRESS_FETCH2 = 10'h00a;
  localparam logic [9:0] ADDRESS_FETCH3 = 10'h00b;
  localparam logic [9:0] ADDRESS_CYCLES = 10'h00c;

  localparam logic [31:0] ID_VALUE = 32'h5254_5501;
  localparam logic [31:0] CONFIG_VALUE = {4'd0, 12'(1 << NODE_W), 5'd0, 3'(SLICES), 8'(RAYS)};

  function automatic logic mapped(input logic [11:0] address);
    mapped = (address[1:0] == 2'b00) && (address[11:2] <= ADDRESS_CYCLES);
  endfunction

  // Both RW registers keep all 32 bits as written; only the named fields act
  logic [31:0] control;
  logic [31:0] load_start;

  assign clear_toggle = control[0];
  assign load_start_index = load_start[NODE_W-1:0];
  assign load_start_toggle = load_start[31];

  // Write channel state
  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic write_error;
  logic aw_held;
  logic w_held;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic aw_accept;
  logic w_accept;
  logic b_accept;
  logic write_fire;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign s_axi_awready = awready_q && port_rst_n;
  assign s_axi_wready = wready_q && port_rst_n;
  assign s_axi_bvalid = bvalid_q && port_rst_n;

  assign s_axi_bresp = {write_error, 1'b0};

  assign aw_accept = s_axi_awvalid && s_axi_awready;
  assign w_accept = s_axi_wvalid && s_axi_wready;
  assign b_accept = s_axi_bvalid && s_axi_bready;
  assign write_fire = aw_held && w_held;

  assign aw_held_next = (aw_held && !write_fire) || aw_accept;
  assign w_held_next = (w_held && !write_fire) || w_accept;
  assign bvalid_next = write_fire || (bvalid_q && !b_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      write_error <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      bvalid_q <= bvalid_next;
      awready_q <= !aw_held_next && !bvalid_next;
      wready_q <= !w_held_next && !bvalid_next;
      if (write_fire) begin
        write_error <= !mapped(write_address);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      write_address <= s_axi_awaddr;
    end
    if (w_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // RW registers
  logic control_write;
  logic load_start_write;

  assign control_write = write_fire && (write_address == {ADDRESS_CONTROL, 2'b00});
  assign load_start_write = write_fire && (write_address == {ADDRESS_LOAD_START, 2'b00});

  always_ff @(posedge clk) begin
    if (reset) begin
      control <= '0;
      load_start <= '0;
    end else begin
      for (int part = 0; part < 4; part++) begin
        if (control_write && write_strobe[part]) begin
          control[part*8 +: 8] <= write_data[part*8 +: 8];
        end
        if (load_start_write && write_strobe[part]) begin
          load_start[part*8 +: 8] <= write_data[part*8 +: 8];
        end
      end
    end
  end

  // Read channel state
  logic arready_q;
  logic rvalid_q;
  logic read_error;
  logic ar_held;
  logic [11:0] read_address;
  logic ar_accept;
  logic r_accept;
  logic ar_held_next;
  logic rvalid_next;
  logic [31:0] read_word;

  assign s_axi_arready = arready_q && port_rst_n;
  assign s_axi_rvalid = rvalid_q && port_rst_n;

  assign s_axi_rresp = {read_error, 1'b0};

  assign ar_accept = s_axi_arvalid && s_axi_arready;
  assign r_accept = s_axi_rvalid && s_axi_rready;

  assign ar_held_next = ar_accept;
  assign rvalid_next = ar_held || (rvalid_q && !r_accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_held <= 1'b0;
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
      read_error <= 1'b0;
      s_axi_rdata <= '0;
    end else begin
      ar_held <= ar_held_next;
      rvalid_q <= rvalid_next;
      arready_q <= !ar_held_next && !rvalid_next;
      if (ar_held) begin
        read_error <= !mapped(read_address);
        s_axi_rdata <= mapped(read_address) ? read_word : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      read_address <= s_axi_araddr;
    end
  end

  // Read data
  always_comb begin
    case (read_address[11:2])
      ADDRESS_ID: read_word = ID_VALUE;
      ADDRESS_CONFIG: read_word = CONFIG_VALUE;
      ADDRESS_CONTROL: read_word = control;
      ADDRESS_LOAD_START: read_word = load_start;
      ADDRESS_LOAD_STATUS: read_word = {20'd0, load_half, load_node};
      ADDRESS_STATUS: read_word = {20'd0, overflow_flags, rays_in_flight};
      ADDRESS_DROP_DISPATCH: read_word = {16'd0, drop_dispatch_count};
      ADDRESS_DROP_HIT: read_word = {16'd0, drop_hit_count};
      ADDRESS_FETCH0: read_word = fetch_count[0*32 +: 32];
      ADDRESS_FETCH1: read_word = fetch_count[1*32 +: 32];
      ADDRESS_FETCH2: read_word = fetch_count[2*32 +: 32];
      ADDRESS_FETCH3: read_word = fetch_count[3*32 +: 32];
      ADDRESS_CYCLES: read_word = cycle_count;
      default: read_word = '0;
    endcase
  end

  // One transfer of each kind at a time
  assert property (@(posedge clk) aw_accept |-> !aw_held && !bvalid_q);
  assert property (@(posedge clk) w_accept |-> !w_held && !bvalid_q);
  assert property (@(posedge clk) ar_accept |-> !ar_held && !rvalid_q);

endmodule
