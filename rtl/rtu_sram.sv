// 256 x 128 single-port SRAM macro with scan hold-off
module rtu_sram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro is not on a scan chain, so its chip enable is held low while
  // shifting to keep the random shift data from writing into it.
  logic chip_enable;

  assign chip_enable = ce & ~scan_en;

  fakeram_256x128 u_macro (
    .rd_out(rdata),
    .addr_in(addr),
    .we_in(we),
    .wd_in(wdata),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
