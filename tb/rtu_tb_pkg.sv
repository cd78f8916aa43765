// Testbench data: case tables, word fields and error reporting
package rtu_tb_pkg;
  import rtu_pkg::*;

  localparam int MAX_NODES = 2048;
  localparam int MAX_CASE_RAYS = 1024;
  localparam int TAGS = 128;

  // Box-test lane: cycles from the link transfer to the hit-order return
  localparam int LANE_LATENCY = 6;

  // Errors and the core cycle count
  int errors = 0;
  longint cycle = 0;

  function automatic void bench_error(input string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Case tables as read from tests/cases/NAME
  int case_node_count = 0;
  int case_ray_count = 0;
  logic [31:0] case_meta [0:7];
  logic [NODE_BITS-1:0] case_nodes [0:MAX_NODES-1];
  logic [RAY_W-1:0] case_rays [0:MAX_CASE_RAYS-1];
  logic [MAX_NODES-1:0] case_hits [0:MAX_CASE_RAYS-1];
  logic [MAX_NODES-1:0] case_terms [0:MAX_CASE_RAYS-1];
  logic [63:0] case_expect [0:MAX_CASE_RAYS-1];

  // Table row of each tag (-1: the lane answers miss) and its ray mask
  int tag_ray [0:TAGS-1];
  logic [MASK_W-1:0] tag_mask [0:TAGS-1];

  function automatic void clear_case();
    for (int i = 0; i < MAX_NODES; i++) begin
      case_nodes[i] = '0;
    end
    for (int i = 0; i < MAX_CASE_RAYS; i++) begin
      case_rays[i] = '0;
      case_hits[i] = '0;
      case_terms[i] = '0;
      case_expect[i] = '0;
    end
    for (int i = 0; i < 8; i++) begin
      case_meta[i] = '0;
    end
  endfunction

  // The scene tables take a suffix ("" or "2") for a case with a second scene
  function automatic void read_case(input string name, input string suffix);
    string folder;
    folder = {"tests/cases/", name, "/"};
    clear_case();
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "nodes", suffix, ".hex"}, case_nodes);
    $readmemh({folder, "rays.hex"}, case_rays);
    $readmemh({folder, "hits", suffix, ".hex"}, case_hits);
    $readmemh({folder, "terms", suffix, ".hex"}, case_terms);
    $readmemh({folder, "expect", suffix, ".hex"}, case_expect);
    case_node_count = int'(case_meta[0]);
    case_ray_count = int'(case_meta[1]);
    if (case_node_count < 1 || case_node_count > MAX_NODES || case_ray_count < 1
        || case_ray_count > MAX_CASE_RAYS) begin
      bench_error($sformatf("case %s%s unreadable: %0d nodes, %0d rays", name, suffix,
                            case_node_count, case_ray_count));
      case_node_count = 0;
      case_ray_count = 0;
    end
    $display("case %s%s: %0d nodes, %0d rays", name, suffix, case_node_count, case_ray_count);
  endfunction

  // Node fields
  function automatic logic [NODE_W-1:0] node_parent(input logic [NODE_BITS-1:0] node);
    return node[NODE_PARENT_LSB +: NODE_W];
  endfunction

  function automatic logic [NODE_W-1:0] node_sibling(input logic [NODE_BITS-1:0] node);
    return node[NODE_SIBLING_LSB +: NODE_W];
  endfunction

  function automatic logic [NODE_W-1:0] node_child(input logic [NODE_BITS-1:0] node);
    return node[NODE_CHILD_LSB +: NODE_W];
  endfunction

  function automatic logic node_leaf(input logic [NODE_BITS-1:0] node);
    return node[NODE_LEAF_BIT];
  endfunction

  function automatic logic [1:0] node_axis(input logic [NODE_BITS-1:0] node);
    return node[NODE_AXIS_LSB +: 2];
  endfunction

  function automatic logic [1:0] node_parent_axis(input logic [NODE_BITS-1:0] node);
    return node[NODE_PARENT_AXIS_LSB +: 2];
  endfunction

  function automatic logic [MASK_W-1:0] node_mask(input logic [NODE_BITS-1:0] node);
    return node[NODE_MASK_LSB +: MASK_W];
  endfunction

  // Test scenes carry the node's own index in the primitive base field
  function automatic int node_label(input logic [NODE_BITS-1:0] node);
    return int'(node[NODE_PRIM_LSB +: 14]);
  endfunction

  // Axis code 3 takes a sign of 0, whatever the ray's signs
  function automatic logic sign_on(input logic [2:0] signs, input logic [1:0] axis);
    return axis == 2'd3 ? 1'b0 : signs[axis];
  endfunction

  // Dispatch word fields
  function automatic logic [TAG_W-1:0] ray_tag(input logic [RAY_W-1:0] word);
    return word[RAY_TAG_LSB +: TAG_W];
  endfunction

  function automatic logic [1:0] ray_query(input logic [RAY_W-1:0] word);
    return word[RAY_QUERY_LSB +: 2];
  endfunction

  function automatic logic [2:0] ray_signs(input logic [RAY_W-1:0] word);
    return word[RAY_SIGN_LSB +: 3];
  endfunction

  function automatic logic [NODE_W-1:0] ray_root(input logic [RAY_W-1:0] word);
    return word[RAY_ROOT_LSB +: NODE_W];
  endfunction

  function automatic logic [NODE_W-1:0] ray_start(input logic [RAY_W-1:0] word);
    return word[RAY_START_LSB +: NODE_W];
  endfunction

  function automatic logic [1:0] ray_arrival(input logic [RAY_W-1:0] word);
    return word[RAY_ARRIVAL_LSB +: 2];
  endfunction

  function automatic logic [MASK_W-1:0] ray_mask(input logic [RAY_W-1:0] word);
    return word[RAY_MASK_LSB +: MASK_W];
  endfunction

  function automatic logic [COUNT_W-1:0] ray_limit(input logic [RAY_W-1:0] word);
    return word[RAY_LIMIT_LSB +: COUNT_W];
  endfunction

  function automatic logic [COUNT_W-1:0] ray_spent(input logic [RAY_W-1:0] word);
    return word[RAY_SPENT_LSB +: COUNT_W];
  endfunction

  function automatic logic [RAY_W-1:0] with_tag(input logic [RAY_W-1:0] word,
                                                 input int tag);
    logic [RAY_W-1:0] result;
    result = word;
    result[RAY_TAG_LSB +: TAG_W] = TAG_W'(tag);
    return result;
  endfunction

  // A dispatch word built from its fields
  function automatic logic [RAY_W-1:0] make_ray(input int tag, input int query, input int signs,
                                                 input int root, input int start,
                                                 input int arrival, input int mask,
                                                 input int limit, input int spent);
    logic [RAY_W-1:0] word;
    word = '0;
    word[RAY_TAG_LSB +: TAG_W] = TAG_W'(tag);
    word[RAY_QUERY_LSB +: 2] = 2'(query);
    word[RAY_SIGN_LSB +: 3] = 3'(signs);
    word[RAY_ROOT_LSB +: NODE_W] = NODE_W'(root);
    word[RAY_START_LSB +: NODE_W] = NODE_W'(start);
    word[RAY_ARRIVAL_LSB +: 2] = 2'(arrival);
    word[RAY_MASK_LSB +: MASK_W] = MASK_W'(mask);
    word[RAY_LIMIT_LSB +: COUNT_W] = COUNT_W'(limit);
    word[RAY_SPENT_LSB +: COUNT_W] = COUNT_W'(spent);
    return word;
  endfunction

  // Completion word
  function automatic logic [DONE_W-1:0] make_done(input int tag, input logic [1:0] status,
                                                   input logic [NODE_W-1:0] node,
                                                   input logic [1:0] arrival,
                                                   input int total);
    logic [DONE_W-1:0] word;
    word = '0;
    word[DONE_TAG_LSB +: TAG_W] = TAG_W'(tag);
    word[DONE_STATUS_LSB +: 2] = status;
    word[DONE_NODE_LSB +: NODE_W] = node;
    word[DONE_ARRIVAL_LSB +: 2] = arrival;
    word[DONE_TOTAL_LSB +: COUNT_W] = COUNT_W'(total);
    return word;
  endfunction

  function automatic string done_text(input logic [DONE_W-1:0] word);
    return $sformatf("tag %0d status %0d node %0d arrival %0d total %0d",
                     word[DONE_TAG_LSB +: TAG_W], word[DONE_STATUS_LSB +: 2],
                     word[DONE_NODE_LSB +: NODE_W], word[DONE_ARRIVAL_LSB +: 2],
                     word[DONE_TOTAL_LSB +: COUNT_W]);
  endfunction

  // Lane answer for a node sent on a link
  function automatic logic [1:0] lane_answer(input logic [LINK_W-1:0] link);
    int tag;
    int row;
    int label;
    tag = int'(link[LINK_TAG_LSB +: TAG_W]);
    row = tag_ray[tag];
    label = node_label(link[NODE_BITS-1:0]);
    if (row < 0 || row >= MAX_CASE_RAYS || label >= MAX_NODES) begin
      return 2'b00;
    end
    return {case_terms[row][label], case_hits[row][label]};
  endfunction

endpackage
