// ============================================================================
// l2p_slice_pkg.sv : slice operation, slot and record types
// ============================================================================

package l2p_slice_pkg;

  // ==========================================================================
  // Pipeline operations
  // ==========================================================================

  typedef enum logic [3:0] {
    OP_NONE          = 4'd0,
    OP_LOOKUP        = 4'd1,
    OP_REPLAY_LOOKUP = 4'd2,
    OP_UPDATE        = 4'd3,
    OP_REPLAY_UPDATE = 4'd4,
    OP_RETAG         = 4'd5,
    OP_WB_READ       = 4'd6,
    OP_FLUSH_TAG     = 4'd7,
    OP_OWNER_REWRITE = 4'd8
  } operation_t;

  // ==========================================================================
  // Miss slot states
  // ==========================================================================

  typedef enum logic [2:0] {
    SLOT_IDLE    = 3'd0,
    SLOT_VICTIM  = 3'd1,
    SLOT_QUEUED  = 3'd2,
    SLOT_REFETCH = 3'd3,
    SLOT_FILLING = 3'd4,
    SLOT_REPLAY  = 3'd5
  } slot_state_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  // Lookup fields carried to the request
  typedef struct packed {
    logic        phase;
    logic [7:0]  opcode;
    logic [15:0] tag;
    logic [3:0]  entry;
    logic [3:0]  owner;
  } lookup_t;

  // Hold list entry
  typedef struct packed {
    logic        is_update;
    logic [2:0]  buffer;
    lookup_t     lookup;
  } hold_entry_t;

  // Hold SRAM word
  typedef struct packed {
    logic [26:0] spare;
    hold_entry_t entry;
  } hold_word_t;

  // Operation word of the read pipeline
  typedef struct packed {
    operation_t  op;
    logic [5:0]  set;
    logic [27:0] seg_tag;
    logic [1:0]  row;
    logic [2:0]  way;
    logic [2:0]  slot;
    logic [2:0]  buffer;
    lookup_t     lookup;
  } operation_word_t;

  // Queued UPDATE
  typedef struct packed {
    logic [3:0]  ctrl;
    logic [35:0] segment;
    logic [3:0]  entry;
    logic [31:0] codeword;
    logic [33:0] hash;
  } update_t;

  // Map-out descriptor
  typedef enum logic [1:0] {
    DESC_FETCH         = 2'd0,
    DESC_WRITE_THROUGH = 2'd1,
    DESC_FLUSH_WB      = 2'd2
  } descriptor_kind_t;

  typedef struct packed {
    descriptor_kind_t kind;
    logic             with_wb;
    logic [2:0]       slot;
    logic [3:0]       dest;
    logic [65:0]      payload;
  } descriptor_t;

  // Translated request
  typedef struct packed {
    logic [3:0]  dest;
    logic [7:0]  opcode;
    logic [15:0] tag;
    logic [39:0] lba;
    logic [1:0]  status;
    logic [25:0] ppa;
  } request_t;

  // Data row write
  typedef struct packed {
    logic         valid;
    logic [2:0]   way;
    logic [5:0]   set;
    logic [1:0]   row;
    logic [127:0] data;
  } row_write_t;

  // ==========================================================================
  // Tree pseudo-LRU over eight leaves
  // ==========================================================================

  // A set bit points the next victim to the upper half below that node. With
  // fewer than eight ways, a half that holds no way is never chosen.
  function automatic logic [2:0] plru_victim(input logic [6:0] tree, input int ways);
    logic [2:0] way;
    way[2] = tree[0] && ways > 4;
    way[1] = tree[1 + way[2]] && int'({way[2], 2'b10}) < ways;
    way[0] = tree[3 + {way[2], way[1]}] && int'({way[2], way[1], 1'b1}) < ways;
    return way;
  endfunction

  function automatic logic [6:0] plru_touch(input logic [6:0] tree, input logic [2:0] way);
    logic [6:0] next;
    next                       = tree;
    next[0]                    = ~way[2];
    next[1 + way[2]]           = ~way[1];
    next[3 + {way[2], way[1]}] = ~way[0];
    return next;
  endfunction

endpackage
