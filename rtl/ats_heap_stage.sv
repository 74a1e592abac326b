// ============================================================================
// ats_heap_stage.sv : compare and select for one heap level
// ============================================================================
module ats_heap_stage #(
  parameter  int LEVEL   = 0,
  localparam int TIME_W  = ats_pkg::TIME_W,
  localparam int ITEM_W  = ats_pkg::ENTRY_W + ats_pkg::LENGTH_W,
  localparam int FREE_W  = ats_pkg::SORTER_LEVELS - 1 - LEVEL,
  localparam int NODE_W  = ITEM_W + 2 * FREE_W,
  localparam int CHILD_W = NODE_W - 2,
  localparam int INDEX_W = (LEVEL > 0) ? LEVEL : 1,
  localparam bit LAST    = LEVEL == ats_pkg::SORTER_LEVELS - 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Operation at this level
  input  logic               op_valid,
  input  logic [1:0]         op_kind,
  input  logic [INDEX_W-1:0] op_index,
  input  logic [ITEM_W-1:0]  op_item,
  input  logic [NODE_W-1:0]  op_node,
  input  logic               op_empty,

  // Children of the node, read from the level below
  input  logic [CHILD_W-1:0] child_left,
  input  logic [CHILD_W-1:0] child_right,

  // Node write
  output logic               node_write,
  output logic [NODE_W-1:0]  node_data,

  // Read of the level two below
  output logic               read_enable,
  output logic [LEVEL:0]     read_addr,

  // Leaf write, last stage only
  output logic [1:0]         leaf_write,
  output logic [ITEM_W-1:0]  leaf_data,

  // Next stage
  output logic               next_valid,
  output logic [1:0]         next_kind,
  output logic [LEVEL:0]     next_index,
  output logic [ITEM_W-1:0]  next_item,
  output logic [CHILD_W-1:0] next_node,
  output logic               next_empty
);

  // ---------------------------------------------------------------- fields
  // Kind bit 0 carries a new item down and bit 1 removes the root
  // (insert 01, extract 10, replace 11)
  logic carry;
  logic hole;

  assign carry = op_kind[0];
  assign hole  = op_kind[1];

  logic [ITEM_W-1:0] node_item;
  logic [FREE_W-1:0] free_left;
  logic [FREE_W-1:0] free_right;
  logic [ITEM_W-1:0] left_item;
  logic [ITEM_W-1:0] right_item;

  assign node_item  = op_node[ITEM_W-1:0];
  assign free_left  = op_node[ITEM_W +: FREE_W];
  assign free_right = op_node[ITEM_W + FREE_W +: FREE_W];
  assign left_item  = child_left[ITEM_W-1:0];
  assign right_item = child_right[ITEM_W-1:0];

  // A child subtree is empty when its free count is all ones
  logic left_used;
  logic right_used;
  logic left_room;

  assign left_used  = ~&free_left;
  assign right_used = ~&free_right;
  assign left_room  = |free_left;

  // ---------------------------------------------------------------- compares
  // Times are compared as signed differences modulo 2^32
  logic [TIME_W-1:0] right_left_diff;
  logic [TIME_W-1:0] left_item_diff;
  logic [TIME_W-1:0] right_item_diff;
  logic [TIME_W-1:0] item_node_diff;

  assign right_left_diff = right_item[TIME_W-1:0] - left_item[TIME_W-1:0];
  assign left_item_diff  = left_item[TIME_W-1:0] - op_item[TIME_W-1:0];
  assign right_item_diff = right_item[TIME_W-1:0] - op_item[TIME_W-1:0];
  assign item_node_diff  = op_item[TIME_W-1:0] - node_item[TIME_W-1:0];

  logic right_first;
  logic left_before_item;
  logic right_before_item;
  logic item_before_node;

  assign right_first       = right_left_diff[TIME_W-1];
  assign left_before_item  = left_item_diff[TIME_W-1];
  assign right_before_item = right_item_diff[TIME_W-1];
  assign item_before_node  = item_node_diff[TIME_W-1];

  // ---------------------------------------------------------------- removal
  // The hole takes the earlier child unless the carried item goes first
  logic              pick_right;
  logic              child_before_item;
  logic              promote;
  logic [ITEM_W-1:0] picked_item;

  assign pick_right        = right_used & (~left_used | right_first);
  // Written as AND-OR rather than a mux, because synthesis would otherwise
  // share one subtractor between the two child compares behind the pick
  // select, which puts the two compares in series on the removal path
  assign child_before_item = (pick_right & right_before_item) | (~pick_right & left_before_item);
  assign promote           = (left_used | right_used) & (~carry | child_before_item);
  assign picked_item       = pick_right ? right_item : left_item;

  // ---------------------------------------------------------------- insert
  // The item steers left while the left subtree has room
  logic insert_right;
  logic keep_item;

  assign insert_right = ~left_room;
  assign keep_item    = op_empty | item_before_node;

  // ---------------------------------------------------------------- node write
  logic              down_right;
  logic              continues;
  logic [ITEM_W-1:0] write_item;
  logic [ITEM_W-1:0] down_item;
  logic [FREE_W-1:0] write_left;
  logic [FREE_W-1:0] write_right;

  assign down_right = hole ? pick_right : insert_right;
  assign continues  = hole ? promote : ~op_empty;

  always_comb begin
    if (hole) begin
      write_item = promote ? picked_item : op_item;
    end else begin
      write_item = keep_item ? op_item : node_item;
    end
  end

  assign down_item = (hole | ~item_before_node) ? op_item : node_item;

  always_comb begin
    write_left  = free_left;
    write_right = free_right;
    if (!hole && op_empty) begin
      write_left  = '1;
      write_right = '1;
    end else if (!hole && insert_right) begin
      write_right = free_right - 1'b1;
    end else if (!hole) begin
      write_left = free_left - 1'b1;
    end else if (!carry && pick_right) begin
      write_right = free_right + 1'b1;
    end else if (!carry) begin
      write_left = free_left + 1'b1;
    end
  end

  // Every valid operation writes its node. An extract that empties the node
  // writes a stale word, which is harmless because the parent's count now
  // marks the node empty.
  assign node_write = op_valid;
  assign node_data  = {write_right, write_left, write_item};

  // ---------------------------------------------------------------- read below
  assign read_enable = op_valid;

  if (LEVEL > 0) begin : g_addr
    assign read_addr = {op_index, down_right};
  end else begin : g_root_addr
    assign read_addr = down_right;
  end

  // ---------------------------------------------------------------- next stage
  if (LAST) begin : g_leaf
    // The leaf below is written at the edge that ends this stage, straight
    // from the compare. An extract only empties it, which the count shows.
    assign leaf_write[0] = op_valid & continues & carry & ~down_right;
    assign leaf_write[1] = op_valid & continues & carry & down_right;
    assign leaf_data     = down_item;

    assign next_valid = 1'b0;
    assign next_kind  = '0;
    assign next_index = '0;
    assign next_item  = '0;
    assign next_node  = '0;
    assign next_empty = 1'b0;
  end else begin : g_pipe
    logic gated_clk;

    assign leaf_write = '0;
    assign leaf_data  = '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        next_valid <= 1'b0;
      end else begin
        next_valid <= op_valid & continues;
      end
    end

    ats_clock_gate u_gate (
      .clk         (clk),
      .enable      (op_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      next_kind  <= op_kind;
      next_index <= read_addr;
      next_item  <= down_item;
      next_node  <= down_right ? child_right : child_left;
      next_empty <= down_right ? &free_right : &free_left;
    end
  end

endmodule
