// rtu_top's ports around one fault: ray_ready comes from a register without a reset
module rtu_top (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         ray_valid,
  output logic         ray_ready,
  input  logic [63:0]  ray_data,
  output logic         done_valid,
  input  logic         done_ready,
  output logic [31:0]  done_data,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         link0_valid,
  output logic [271:0] link0_data,
  input  logic         link0_credit,
  output logic         link1_valid,
  output logic [271:0] link1_data,
  input  logic         link1_credit,
  output logic         link2_valid,
  output logic [271:0] link2_data,
  input  logic         link2_credit,
  output logic         link3_valid,
  output logic [271:0] link3_data,
  input  logic         link3_credit,
  input  logic         hit0_valid,
  input  logic [15:0]  hit0_data,
  input  logic         hit1_valid,
  input  logic [15:0]  hit1_data,
  input  logic         hit2_valid,
  input  logic [15:0]  hit2_data,
  input  logic         hit3_valid,
  input  logic [15:0]  hit3_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic ready_q;

  always_ff @(posedge core_clk) begin
    ready_q <= ready_q;
  end

  assign ray_ready = ready_q;
  assign done_valid = 1'b0;
  assign done_data = '0;
  assign load_ready = core_rst_n;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_arready = 1'b0;
  assign s_axi_rvalid = 1'b0;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign link0_valid = 1'b0;
  assign link1_valid = 1'b0;
  assign link2_valid = 1'b0;
  assign link3_valid = 1'b0;
  assign link0_data = '0;
  assign link1_data = '0;
  assign link2_data = '0;
  assign link3_data = '0;
  assign scan_out = '0;

endmodule
