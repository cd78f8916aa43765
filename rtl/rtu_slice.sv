// Node slice. Requests from the scheduler land in the request register and
// either go straight to the SRAMs or wait in the box or parent queue. Each
// cycle one read is issued, parent requests first, and box reads only while a
// link credit is left. A load high beat takes the SRAM port ahead of any read.
// The read-data register returns the node's links for every read and sends
// the node to the lane for every box read that passes the mask test.
module rtu_slice (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out,
  input  logic         req_valid,
  input  logic [33:0]  req_data,
  output logic         box_credit,
  output logic         parent_credit,
  output logic         ret_valid,
  output logic [53:0]  ret_data,
  output logic         link_valid,
  output logic [271:0] link_data,
  input  logic         link_credit,
  input  logic         load_valid,
  input  logic         load_high,
  input  logic [8:0]   load_index,
  input  logic [127:0] load_data,
  output logic         credit_overflow,
  output logic         fetch_pulse
);

  import rtu_pkg::*;

  localparam int ENTRY_W = REQ_W - 1;

  // Scan chain is stitched in the layout
  logic scan_unused;

  assign scan_unused = scan_in;
  assign scan_out = 1'b0;

  // Local reset
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !rst_n;
  end

  // Request register
  logic request_valid;
  logic [REQ_W-1:0] request;
  logic request_clk;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= req_valid;
    end
  end

  rtu_clock_gate u_request_gate (
    .clk(core_clk),
    .enable(req_valid || reset),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= req_data;
  end

  // Queues
  logic request_parent;
  logic parent_push;
  logic parent_pop;
  logic parent_empty;
  logic [ENTRY_W-1:0] parent_head;
  logic box_push;
  logic box_pop;
  logic box_empty;
  logic [ENTRY_W-1:0] box_head;

  assign request_parent = (request[REQ_KIND_BIT] == KIND_PARENT);

  rtu_slice_queue #(
    .DEPTH(PARENT_QUEUE_DEPTH),
    .WIDTH(ENTRY_W)
  ) u_parent_queue (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(parent_push),
    .push_data(request[ENTRY_W-1:0]),
    .pop(parent_pop),
    .head_data(parent_head),
    .empty(parent_empty)
  );

  rtu_slice_queue #(
    .DEPTH(BOX_QUEUE_DEPTH),
    .WIDTH(ENTRY_W)
  ) u_box_queue (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(box_push),
    .push_data(request[ENTRY_W-1:0]),
    .pop(box_pop),
    .head_data(box_head),
    .empty(box_empty)
  );

  // Node load
  logic high_beat;
  logic write;
  logic [LOCAL_W-1:0] write_index;
  logic [NODE_BITS-1:0] write_data;

  rtu_slice_load u_load (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_high(load_high),
    .load_index(load_index),
    .load_data(load_data),
    .high_beat(high_beat),
    .write(write),
    .write_index(write_index),
    .write_data(write_data)
  );

  // Read issue. A request found in the request register goes straight to the
  // SRAMs when its queue is empty, otherwise it joins the queue. Reads stop on
  // every high beat, matched or not, so the port select needs no index compare.
  logic credit_available;
  logic parent_ready;
  logic box_ready;
  logic issue_parent;
  logic issue_box;
  logic issue;
  logic [ENTRY_W-1:0] issue_entry;
  logic [REQ_W-1:0] issue_request;

  assign parent_ready = !parent_empty || (request_valid && request_parent);
  assign box_ready = credit_available && (!box_empty || (request_valid && !request_parent));

  assign issue_parent = !high_beat && parent_ready;
  assign issue_box = !high_beat && !parent_ready && box_ready;
  assign issue = issue_parent || issue_box;

  assign parent_pop = issue_parent && !parent_empty;
  assign box_pop = issue_box && !box_empty;
  assign parent_push = request_valid && request_parent && !(issue_parent && parent_empty);
  assign box_push = request_valid && !request_parent && !(issue_box && box_empty);

  always_comb begin
    if (parent_ready) begin
      issue_entry = parent_empty ? request[ENTRY_W-1:0] : parent_head;
    end else begin
      issue_entry = box_empty ? request[ENTRY_W-1:0] : box_head;
    end
  end

  assign issue_request = {parent_ready ? KIND_PARENT : KIND_BOX, issue_entry};

  // Node memory
  logic [LOCAL_W-1:0] address;
  logic [NODE_BITS-1:0] bank0_data;
  logic [NODE_BITS-1:0] bank1_data;

  assign address = high_beat ? write_index : issue_entry[REQ_LOCAL_LSB +: LOCAL_W];

  rtu_slice_memory u_memory (
    .clk(core_clk),
    .scan_en(scan_en),
    .read(issue),
    .write(write),
    .address(address),
    .write_data(write_data),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data)
  );

  // Read data and returns
  logic culled_return;

  rtu_slice_readout u_readout (
    .clk(core_clk),
    .reset(reset),
    .scan_en(scan_en),
    .issue(issue),
    .issue_request(issue_request),
    .bank0_data(bank0_data),
    .bank1_data(bank1_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .link_valid(link_valid),
    .link_data(link_data),
    .culled_return(culled_return)
  );

  // Link credits
  rtu_slice_credit u_credit (
    .clk(core_clk),
    .reset(reset),
    .take(issue_box),
    .culled_return(culled_return),
    .link_credit(link_credit),
    .available(credit_available),
    .overflow(credit_overflow)
  );

  // Request credits and fetch count
  always_ff @(posedge core_clk) begin
    if (reset) begin
      box_credit <= 1'b0;
      parent_credit <= 1'b0;
      fetch_pulse <= 1'b0;
    end else begin
      box_credit <= issue_box;
      parent_credit <= issue_parent;
      fetch_pulse <= issue;
    end
  end

endmodule
