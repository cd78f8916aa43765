// Shared sizes and word layouts of the ray traversal unit
package rtu_pkg;

  // Sizing
  localparam int RAYS = 64;
  localparam int TAG_W = 7;
  localparam int NODE_W = 11;
  localparam int LOCAL_W = 9;
  localparam int SLICES = 4;
  localparam int SERIAL_W = 7;
  localparam int COUNT_W = 10;
  localparam int MASK_W = 8;

  // Queue depths and credits
  localparam int BOX_QUEUE_DEPTH = 8;
  localparam int PARENT_QUEUE_DEPTH = 2;
  localparam int LINK_CREDITS = 12;
  localparam int DONE_QUEUE_DEPTH = 8;

  // Arrival codes
  localparam logic [1:0] ARRIVE_PARENT = 2'd0;
  localparam logic [1:0] ARRIVE_SIBLING = 2'd1;
  localparam logic [1:0] ARRIVE_CHILD = 2'd2;

  // Completion status codes
  localparam logic [1:0] STATUS_FINISHED = 2'd0;
  localparam logic [1:0] STATUS_TERMINATED = 2'd1;
  localparam logic [1:0] STATUS_SUSPENDED = 2'd2;

  // Fetch kinds
  localparam logic KIND_BOX = 1'b0;
  localparam logic KIND_PARENT = 1'b1;

  // Node word (256 bits)
  localparam int NODE_BITS = 256;
  localparam int NODE_PARENT_LSB = 192;
  localparam int NODE_SIBLING_LSB = 203;
  localparam int NODE_CHILD_LSB = 214;
  localparam int NODE_LEAF_BIT = 225;
  localparam int NODE_AXIS_LSB = 226;
  localparam int NODE_PARENT_AXIS_LSB = 228;
  localparam int NODE_MASK_LSB = 230;
  localparam int NODE_PRIM_LSB = 238;

  // Dispatch word (64 bits)
  localparam int RAY_W = 64;
  localparam int RAY_TAG_LSB = 0;
  localparam int RAY_QUERY_LSB = 7;
  localparam int RAY_SIGN_LSB = 9;
  localparam int RAY_ROOT_LSB = 12;
  localparam int RAY_START_LSB = 23;
  localparam int RAY_ARRIVAL_LSB = 34;
  localparam int RAY_MASK_LSB = 36;
  localparam int RAY_LIMIT_LSB = 44;
  localparam int RAY_SPENT_LSB = 54;

  // Completion word (32 bits)
  localparam int DONE_W = 32;
  localparam int DONE_TAG_LSB = 0;
  localparam int DONE_STATUS_LSB = 7;
  localparam int DONE_NODE_LSB = 9;
  localparam int DONE_ARRIVAL_LSB = 20;
  localparam int DONE_TOTAL_LSB = 22;

  // Link word (272 bits): node, then the tag field
  localparam int LINK_W = 272;
  localparam int LINK_TAG_LSB = 256;
  localparam int LINK_SERIAL_LSB = 263;
  localparam int LINK_QUERY_LSB = 270;

  // Hit-order return (16 bits)
  localparam int HIT_W = 16;
  localparam int HIT_TAG_LSB = 0;
  localparam int HIT_SERIAL_LSB = 7;
  localparam int HIT_HIT_BIT = 14;
  localparam int HIT_TERMINATE_BIT = 15;

  // Request from the scheduler to a slice (34 bits)
  localparam int REQ_W = 34;
  localparam int REQ_LOCAL_LSB = 0;
  localparam int REQ_TAG_LSB = 9;
  localparam int REQ_SERIAL_LSB = 16;
  localparam int REQ_QUERY_LSB = 23;
  localparam int REQ_MASK_LSB = 25;
  localparam int REQ_KIND_BIT = 33;

  // Link return from a slice to the scheduler (54 bits)
  localparam int RET_W = 54;
  localparam int RET_TAG_LSB = 0;
  localparam int RET_SERIAL_LSB = 7;
  localparam int RET_KIND_BIT = 14;
  localparam int RET_CULLED_BIT = 15;
  localparam int RET_LEAF_BIT = 16;
  localparam int RET_AXIS_LSB = 17;
  localparam int RET_PARENT_AXIS_LSB = 19;
  localparam int RET_PARENT_LSB = 21;
  localparam int RET_SIBLING_LSB = 32;
  localparam int RET_CHILD_LSB = 43;

  // Node placement across the slices
  function automatic logic [1:0] slice_of(input logic [NODE_W-1:0] node);
    slice_of = {node[1], node[0] ^ node[2]};
  endfunction

  function automatic logic [LOCAL_W-1:0] local_of(input logic [NODE_W-1:0] node);
    local_of = node[10:2];
  endfunction

endpackage
