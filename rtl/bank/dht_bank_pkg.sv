// =============================================================================
// dht_bank_pkg.sv : bank partition internal types and sizes
// =============================================================================

package dht_bank_pkg;

  import dht_pkg::*;

  // ---------------------------------------------------------------------------
  // Queue sizes
  // ---------------------------------------------------------------------------
  localparam int RSP_QUEUE_DEPTH = 4;
  localparam int RING_TX_DEPTH   = 4;
  localparam int STARVE_LIMIT    = 8;

  // ---------------------------------------------------------------------------
  // Operation in the issue and claim stages
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     local_op;
    logic                     ring_op;
    logic                     pool_read;
    logic                     pool_alloc;
    logic                     cfg_read;
    logic                     cfg_write;
    logic                     error;
    logic                     disabled;
    logic                     insert;
    logic [SOURCE_W-1:0]      source;
    logic [TAG_W-1:0]         tag;
    logic [KEY_W-1:0]         key;
    logic [DATA_W-1:0]        data;
    logic [LOCAL_INDEX_W-1:0] bucket;
  } pipe_op_t;

  // ---------------------------------------------------------------------------
  // Ring operation parked in its entry for a pool walk
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                insert;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [KEY_W-1:0]    key;
    logic [VALUE_W-1:0]  value;
  } walk_info_t;

endpackage
