// Node memory: two banks by local index bit 8, each two SRAMs wide
module rtu_slice_memory (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         read,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] bank0_data,
  output logic [255:0] bank1_data
);

  logic [1:0] bank_enable;
  logic [255:0] bank_data [2];

  assign bank_enable[0] = (read || write) && !address[8];
  assign bank_enable[1] = (read || write) && address[8];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    rtu_sram u_low (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_enable[bank]),
      .we(write),
      .addr(address[7:0]),
      .wdata(write_data[127:0]),
      .rdata(bank_data[bank][127:0])
    );

    rtu_sram u_high (
      .clk(clk),
      .scan_en(scan_en),
      .ce(bank_enable[bank]),
      .we(write),
      .addr(address[7:0]),
      .wdata(write_data[255:128]),
      .rdata(bank_data[bank][255:128])
    );
  end

  assign bank0_data = bank_data[0];
  assign bank1_data = bank_data[1];

  // Invariants
  no_read_during_write: assert property (@(posedge clk) !(read && write));

endmodule
