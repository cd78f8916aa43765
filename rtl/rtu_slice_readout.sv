// Read pipeline after issue: request fields beside the SRAM, then the read-data register
module rtu_slice_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         issue,
  input  logic [33:0]  issue_request,
  input  logic [255:0] bank0_data,
  input  logic [255:0] bank1_data,
  output logic         ret_valid,
  output logic [53:0]  ret_data,
  output logic         link_valid,
  output logic [271:0] link_data,
  output logic         culled_return
);

  import rtu_pkg::*;

  logic read_valid;
  logic read_kind;
  logic read_bank;
  logic [TAG_W-1:0] read_tag;
  logic [SERIAL_W-1:0] read_serial;
  logic [1:0] read_query;
  logic [MASK_W-1:0] read_mask;
  logic read_clk;

  // Request fields, captured with the SRAM address
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  rtu_clock_gate u_read_gate (
    .clk(clk),
    .enable(issue || reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_kind <= issue_request[REQ_KIND_BIT];
    read_bank <= issue_request[REQ_LOCAL_LSB + 8];
    read_tag <= issue_request[REQ_TAG_LSB +: TAG_W];
    read_serial <= issue_request[REQ_SERIAL_LSB +: SERIAL_W];
    read_query <= issue_request[REQ_QUERY_LSB +: 2];
    read_mask <= issue_request[REQ_MASK_LSB +: MASK_W];
  end

  // Bank select and mask test
  logic [NODE_BITS-1:0] node;
  logic is_box;
  logic culled;

  assign node = read_bank ? bank1_data : bank0_data;
  assign is_box = (read_kind == KIND_BOX);
  assign culled = is_box && ((node[NODE_MASK_LSB +: MASK_W] & read_mask) == '0);

  // Read-data register, loaded only when a read was issued the cycle before
  logic box_valid;
  logic ret_clk;
  logic link_clk;

  assign box_valid = read_valid && is_box;

  always_ff @(posedge clk) begin
    if (reset) begin
      ret_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      ret_valid <= read_valid;
      link_valid <= box_valid && !culled;
    end
  end

  rtu_clock_gate u_ret_gate (
    .clk(clk),
    .enable(read_valid || reset),
    .test_enable(scan_en),
    .gated_clk(ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    ret_data[RET_TAG_LSB +: TAG_W] <= read_tag;
    ret_data[RET_SERIAL_LSB +: SERIAL_W] <= read_serial;
    ret_data[RET_KIND_BIT] <= read_kind;
    ret_data[RET_CULLED_BIT] <= culled;
    ret_data[RET_LEAF_BIT] <= node[NODE_LEAF_BIT];
    ret_data[RET_AXIS_LSB +: 2] <= node[NODE_AXIS_LSB +: 2];
    ret_data[RET_PARENT_AXIS_LSB +: 2] <= node[NODE_PARENT_AXIS_LSB +: 2];
    ret_data[RET_PARENT_LSB +: NODE_W] <= node[NODE_PARENT_LSB +: NODE_W];
    ret_data[RET_SIBLING_LSB +: NODE_W] <= node[NODE_SIBLING_LSB +: NODE_W];
    ret_data[RET_CHILD_LSB +: NODE_W] <= node[NODE_CHILD_LSB +: NODE_W];
  end

  // Parent reads leave the link word as it was
  rtu_clock_gate u_link_gate (
    .clk(clk),
    .enable(box_valid || reset),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data[NODE_BITS-1:0] <= node;
    link_data[LINK_TAG_LSB +: TAG_W] <= read_tag;
    link_data[LINK_SERIAL_LSB +: SERIAL_W] <= read_serial;
    link_data[LINK_QUERY_LSB +: 2] <= read_query;
  end

  // A culled box read gives its link credit back on the cycle after the
  // read-data register, to keep the counter off the SRAM output path.
  assign culled_return = ret_valid && ret_data[RET_CULLED_BIT];

endmodule
