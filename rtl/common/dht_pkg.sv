// =============================================================================
// dht_pkg.sv : shared widths, codes and packet layouts
// =============================================================================

`ifndef DHT_INFLIGHT_ENTRIES
`define DHT_INFLIGHT_ENTRIES 3
`endif

package dht_pkg;

  // ---------------------------------------------------------------------------
  // Build size
  // ---------------------------------------------------------------------------
  localparam int INFLIGHT_ENTRIES = `DHT_INFLIGHT_ENTRIES;

  // ---------------------------------------------------------------------------
  // Table geometry
  // ---------------------------------------------------------------------------
  localparam int BANKS          = 4;
  localparam int BUCKET_INDEX_W = 11;
  localparam int LOCAL_INDEX_W  = 9;
  localparam int ROW_W          = 8;
  localparam int POOL_INDEX_W   = 9;
  localparam int SLOTS          = 4;
  localparam int KEY_W          = 32;
  localparam int VALUE_W        = 27;
  localparam int SLOT_W         = 60;
  localparam int BUCKET_W       = 256;
  localparam int POINTER_LSB    = 240;

  // ---------------------------------------------------------------------------
  // NoC packets
  // ---------------------------------------------------------------------------
  localparam int REQ_W    = 128;
  localparam int RSP_W    = 96;
  localparam int SOURCE_W = 12;
  localparam int TAG_W    = 16;
  localparam int DATA_W   = 32;

  localparam logic [3:0] OPC_LOOKUP    = 4'd1;
  localparam logic [3:0] OPC_INSERT    = 4'd2;
  localparam logic [3:0] OPC_CFG_READ  = 4'd3;
  localparam logic [3:0] OPC_CFG_WRITE = 4'd4;

  localparam logic [3:0] ST_STORED   = 4'd0;
  localparam logic [3:0] ST_UPDATED  = 4'd1;
  localparam logic [3:0] ST_HIT      = 4'd2;
  localparam logic [3:0] ST_MISS     = 4'd3;
  localparam logic [3:0] ST_FULL     = 4'd4;
  localparam logic [3:0] ST_DISABLED = 4'd5;
  localparam logic [3:0] ST_ERROR    = 4'd6;
  localparam logic [3:0] ST_CFG      = 4'd7;

  typedef struct packed {
    logic [3:0]          opcode;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [KEY_W-1:0]    key;
    logic [31:0]         reserved;
    logic [DATA_W-1:0]   data;
  } request_t;

  typedef struct packed {
    logic [3:0]          status;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [KEY_W-1:0]    key;
    logic [DATA_W-1:0]   data;
  } response_t;

  // ---------------------------------------------------------------------------
  // Configuration address map (key field of a configuration packet)
  // ---------------------------------------------------------------------------
  localparam logic [11:0] CSR_SEED        = 12'h000;
  localparam logic [11:0] CSR_PROBE_LIMIT = 12'h004;
  localparam logic [11:0] CSR_ENABLE      = 12'h008;
  localparam logic [11:0] CSR_CLEAR       = 12'h00C;
  localparam logic [11:0] CSR_ACCEPTED    = 12'h010;
  localparam logic [11:0] CSR_POOL_ALLOCS = 12'h014;
  localparam logic [11:0] CSR_BANK_BASE   = 12'h100;
  localparam int          CSR_BANK_STRIDE = 'h40;

  localparam logic [5:0] CNT_LOOKUPS     = 6'h00;
  localparam logic [5:0] CNT_INSERTS     = 6'h04;
  localparam logic [5:0] CNT_HITS        = 6'h08;
  localparam logic [5:0] CNT_PROBES      = 6'h0C;
  localparam logic [5:0] CNT_POOL_VISITS = 6'h10;
  localparam logic [5:0] CNT_FULLS       = 6'h14;

  localparam int ENABLE_ENGINE   = 0;
  localparam int ENABLE_RING     = 1;
  localparam int ENABLE_OVERFLOW = 2;
  localparam int ENABLE_COUNTERS = 3;

  localparam logic [31:0] SEED_RESET        = 32'h0000_0000;
  localparam logic [3:0]  PROBE_LIMIT_RESET = 4'd4;
  localparam logic [3:0]  ENABLE_RESET      = 4'hF;

  // ---------------------------------------------------------------------------
  // Hash
  // ---------------------------------------------------------------------------
  localparam logic [31:0] HASH_MULTIPLIER = 32'h9E37_79B1;

  // ---------------------------------------------------------------------------
  // Dispatch to a partition
  // ---------------------------------------------------------------------------
  localparam logic [2:0] KIND_LOOKUP    = 3'd0;
  localparam logic [2:0] KIND_INSERT    = 3'd1;
  localparam logic [2:0] KIND_CFG_READ  = 3'd2;
  localparam logic [2:0] KIND_CFG_WRITE = 3'd3;
  localparam logic [2:0] KIND_ERROR     = 3'd4;

  typedef struct packed {
    logic [2:0]               kind;
    logic [SOURCE_W-1:0]      source;
    logic [TAG_W-1:0]         tag;
    logic [KEY_W-1:0]         key;
    logic [DATA_W-1:0]        data;
    logic [LOCAL_INDEX_W-1:0] bucket;
  } bank_op_t;

  localparam int BANK_OP_W        = $bits(bank_op_t);
  localparam int BANK_QUEUE_DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Partition ring
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                     insert;
    logic [SOURCE_W-1:0]      source;
    logic [TAG_W-1:0]         tag;
    logic [KEY_W-1:0]         key;
    logic [VALUE_W-1:0]       value;
    logic [LOCAL_INDEX_W-1:0] bucket;
  } ring_op_t;

  localparam int RING_OP_W       = $bits(ring_op_t);
  localparam int RING_QUEUE_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Response stream from a partition to the collector
  // ---------------------------------------------------------------------------
  localparam int RSP_SKID_DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Overflow pool
  // ---------------------------------------------------------------------------
  localparam logic [1:0] POOL_READ  = 2'd0;
  localparam logic [1:0] POOL_WRITE = 2'd1;
  localparam logic [1:0] POOL_ALLOC = 2'd2;

endpackage
