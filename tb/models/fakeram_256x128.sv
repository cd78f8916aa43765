// Simulation model of the 256 x 128 SRAM macro, overwrite on write
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = 'x;
    end
  end

  // An unknown write enable or address may hit any word, so the whole array
  // is lost. Read during write returns the old word, as the macro does.
  always @(posedge clk) begin
    if (ce_in) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        for (int word = 0; word < 256; word++) begin
          memory[word] <= 'x;
        end
      end else if (we_in) begin
        memory[addr_in] <= wd_in;
      end

      if ($isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
