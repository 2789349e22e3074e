// =============================================================================
// dht_issue_no_valid.sv : issue, local take without local_valid
// =============================================================================

module dht_issue_no_valid
  import dht_pkg::*;
  import dht_bank_pkg::*;
#(
  parameter int ENTRIES = INFLIGHT_ENTRIES
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [3:0]                            enable,
  input  logic                                  clear,

  // Local operation
  input  logic                                  local_valid,
  input  bank_op_t                              local_op,
  output logic                                  local_take,

  // Ring operation
  input  logic                                  ring_valid,
  input  ring_op_t                              ring_op,
  output logic                                  ring_take,

  // Walker event
  input  logic                                  walker_request,
  input  logic                                  walker_alloc,
  input  logic                                  walker_half,
  input  logic                                  walker_link_pool,
  input  logic                                  walker_alloc_ok,
  input  logic [ENTRIES-1:0]                    walker_entry,
  input  walk_info_t                            walker_info,
  output logic                                  walker_take,

  // Entries
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [ENTRIES-1:0][LOCAL_INDEX_W-1:0] entry_bucket,
  input  logic [ENTRIES-1:0]                    entry_recent,
  input  logic [ENTRIES-1:0]                    entry_ring_hold,
  output logic [ENTRIES-1:0]                    entry_alloc,
  output logic [LOCAL_INDEX_W-1:0]              entry_alloc_bucket,
  output logic [ENTRIES-1:0]                    entry_pin,
  output logic [ENTRIES-1:0]                    entry_ring_set,

  // Write-back request
  input  logic                                  write_valid,
  input  logic [LOCAL_INDEX_W-1:0]              write_bucket,

  // Slot returns
  input  logic                                  rsp_release,
  input  logic                                  rsp_sent,
  input  logic                                  ring_release,
  input  logic                                  ring_sent,

  // Sub-bank commands
  output logic [1:0]                            sram_enable,
  output logic [1:0]                            sram_write,
  output logic [1:0][ROW_W-1:0]                 sram_row,

  // Stage A
  output logic                                  a_valid,
  output pipe_op_t                              a_op,
  output logic [ENTRIES+3:0]                    a_select,
  output logic [ENTRIES-1:0]                    a_dest,
  output logic                                  sweeping
);

  localparam int RSP_SLOT_W  = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int RING_SLOT_W = $clog2(RING_TX_DEPTH + 1);
  localparam int STARVE_W    = $clog2(STARVE_LIMIT + 1);
  localparam int SELECT_SRAM = ENTRIES;
  localparam int SELECT_POOL = ENTRIES + 2;

  logic [RSP_SLOT_W-1:0]  rsp_free;
  logic [RING_SLOT_W-1:0] ring_free;
  logic [STARVE_W-1:0]    starve_count;
  logic [ROW_W-1:0]       sweep_row;

  // ---------------------------------------------------------------------------
  // Hazard check
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] ring_match;
  logic [ENTRIES-1:0] local_match;
  logic [ENTRIES-1:0] free_mask;
  logic [ENTRIES-1:0] free_first;
  logic               free_one;
  logic               free_two;
  logic               ring_has_entry;
  logic               local_has_entry;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign ring_match[entry]  = entry_valid[entry] && (entry_bucket[entry] == ring_op.bucket);
    assign local_match[entry] = entry_valid[entry] && (entry_bucket[entry] == local_op.bucket);
  end

  assign ring_has_entry  = |ring_match;
  assign local_has_entry = |local_match;

  assign free_mask  = ~entry_valid;
  assign free_first = free_mask & ~(free_mask - ENTRIES'(1));
  assign free_one   = |free_mask;
  assign free_two   = |(free_mask & ~free_first);

  // ---------------------------------------------------------------------------
  // Local operation decode
  // ---------------------------------------------------------------------------
  logic local_lookup;
  logic local_insert;
  logic local_table;
  logic local_cfg_read;
  logic local_cfg_write;

  assign local_lookup    = (local_op.kind == KIND_LOOKUP);
  assign local_insert    = (local_op.kind == KIND_INSERT);
  assign local_table     = (local_lookup || local_insert) && enable[ENABLE_ENGINE];
  assign local_cfg_read  = (local_op.kind == KIND_CFG_READ);
  assign local_cfg_write = (local_op.kind == KIND_CFG_WRITE);

  // ---------------------------------------------------------------------------
  // Arbitration: walker event, then ring, then local
  // ---------------------------------------------------------------------------
  logic sram_busy_ring;
  logic sram_busy_local;
  logic ring_entry_ok;
  logic local_entry_ok;
  logic ring_go;
  logic local_go;
  logic starved;
  logic walker_link_entry;

  // A write-back takes its sub-bank port ahead of any read.
  assign sram_busy_ring  = write_valid && (write_bucket[0] == ring_op.bucket[0]);
  assign sram_busy_local = write_valid && (write_bucket[0] == local_op.bucket[0]);

  assign ring_entry_ok = ring_has_entry ? !(|(ring_match & (entry_recent | entry_ring_hold)))
                                        : (free_one && !sram_busy_ring);

  always_comb begin
    if (!local_table) begin
      local_entry_ok = 1'b1;
    end else if (local_has_entry) begin
      local_entry_ok = !(|(local_match & entry_recent));
    end else begin
      local_entry_ok = (!local_insert || free_two) && !sram_busy_local;
    end
  end

  assign starved = (starve_count == STARVE_W'(STARVE_LIMIT));

  // An allocation answer that links into an entry keeps the two-cycle
  // spacing on that entry like any other claim.
  assign walker_link_entry = walker_alloc && walker_alloc_ok && !walker_link_pool;
  assign walker_take       = walker_request && !(walker_link_entry && |(walker_entry & entry_recent));

  assign ring_go  = ring_valid && !walker_request && !sweeping && (rsp_free != '0) && ring_entry_ok;
  assign local_go = !walker_request && !sweeping && !ring_go && !starved
                    && (rsp_free != '0) && (!local_table || (ring_free != '0)) && local_entry_ok;

  assign ring_take  = ring_go;
  assign local_take = local_go;

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]       issue_dest;
  logic                     sram_read;
  logic [LOCAL_INDEX_W-1:0] issue_bucket;

  always_comb begin
    issue_dest = '0;
    if (walker_take) begin
      issue_dest = walker_link_entry ? walker_entry : '0;
    end else if (ring_go) begin
      issue_dest = ring_has_entry ? ring_match : free_first;
    end else if (local_go && local_table) begin
      if (local_has_entry) begin
        issue_dest = local_match;
      end else if (local_insert) begin
        issue_dest = free_first;
      end
    end
  end

  assign issue_bucket = ring_go ? ring_op.bucket : local_op.bucket;
  assign sram_read    = (ring_go && !ring_has_entry) || (local_go && local_table && !local_has_entry);

  assign entry_alloc        = ((ring_go && !ring_has_entry) || (local_go && local_table && local_insert && !local_has_entry))
                              ? free_first : '0;
  assign entry_alloc_bucket = issue_bucket;
  assign entry_pin          = issue_dest;
  assign entry_ring_set     = ring_go ? issue_dest : '0;

  // ---------------------------------------------------------------------------
  // Stage A register
  // ---------------------------------------------------------------------------
  pipe_op_t                 next_op;
  logic [ENTRIES+3:0]       next_select;
  logic [ENTRIES-1:0]       next_dest;
  logic                     next_valid;
  logic                     a_clk;

  always_comb begin
    next_op     = '0;
    next_select = '0;
    next_dest   = issue_dest;
    if (walker_take) begin
      next_op.pool_read  = !walker_alloc;
      next_op.pool_alloc = walker_alloc;
      next_op.insert     = walker_info.insert;
      next_op.source     = walker_info.source;
      next_op.tag        = walker_info.tag;
      next_op.key        = walker_info.key;
      next_op.data       = DATA_W'(walker_info.value);
      if (walker_link_entry) begin
        next_select[ENTRIES-1:0] = walker_entry;
      end else begin
        next_select[SELECT_POOL + int'(walker_half)] = 1'b1;
      end
    end else if (ring_go) begin
      next_op.ring_op = 1'b1;
      next_op.insert  = ring_op.insert;
      next_op.source  = ring_op.source;
      next_op.tag     = ring_op.tag;
      next_op.key     = ring_op.key;
      next_op.data    = DATA_W'(ring_op.value);
      next_op.bucket  = ring_op.bucket;
      if (ring_has_entry) begin
        next_select[ENTRIES-1:0] = ring_match;
      end else begin
        next_select[SELECT_SRAM + int'(ring_op.bucket[0])] = 1'b1;
      end
    end else begin
      next_op.local_op  = local_table;
      next_op.cfg_read  = local_cfg_read;
      next_op.cfg_write = local_cfg_write;
      next_op.error     = !local_lookup && !local_insert && !local_cfg_read && !local_cfg_write;
      next_op.disabled  = (local_lookup || local_insert) && !enable[ENABLE_ENGINE];
      next_op.insert    = local_insert;
      next_op.source    = local_op.source;
      next_op.tag       = local_op.tag;
      next_op.key       = local_op.key;
      next_op.data      = local_op.data;
      next_op.bucket    = local_op.bucket;
      if (local_has_entry) begin
        next_select[ENTRIES-1:0] = local_match;
      end else begin
        next_select[SELECT_SRAM + int'(local_op.bucket[0])] = 1'b1;
      end
    end
  end

  assign next_valid = walker_take || ring_go || local_go;

  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= next_valid;
    end
  end

  dht_clock_gate u_a_gate (
    .clk       (clk),
    .enable    (next_valid),
    .scan_en   (scan_en),
    .gated_clk (a_clk)
  );

  always_ff @(posedge a_clk) begin
    a_op     <= next_op;
    a_select <= next_select;
    a_dest   <= next_dest;
  end

  // ---------------------------------------------------------------------------
  // Slot reservations
  // ---------------------------------------------------------------------------
  logic                   rsp_reserve;
  logic                   ring_reserve;
  logic [RSP_SLOT_W-1:0]  rsp_returned;
  logic [RING_SLOT_W-1:0] ring_returned;

  assign rsp_reserve   = ring_go || local_go;
  assign ring_reserve  = local_go && local_table;
  assign rsp_returned  = rsp_free + RSP_SLOT_W'(rsp_release) + RSP_SLOT_W'(rsp_sent);
  assign ring_returned = ring_free + RING_SLOT_W'(ring_release) + RING_SLOT_W'(ring_sent);

  // The reservation is the latest signal of the stage, so it only selects.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_free  <= RSP_SLOT_W'(RSP_QUEUE_DEPTH);
      ring_free <= RING_SLOT_W'(RING_TX_DEPTH);
    end else begin
      rsp_free  <= rsp_reserve ? rsp_returned - RSP_SLOT_W'(1) : rsp_returned;
      ring_free <= ring_reserve ? ring_returned - RING_SLOT_W'(1) : ring_returned;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring starvation guard
  // ---------------------------------------------------------------------------
  // Every cycle in which the ring head cannot issue counts as waiting. Local
  // pins can keep every entry alive, and local write-backs can hold the ring
  // head's sub-bank port, so either alone could starve it.
  always_ff @(posedge clk) begin
    if (reset || !ring_valid || ring_go) begin
      starve_count <= '0;
    end else if (!starved) begin
      starve_count <= starve_count + STARVE_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      sweeping  <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweeping  <= (sweep_row != '1);
      sweep_row <= sweep_row + ROW_W'(1);
    end
  end

  // ---------------------------------------------------------------------------
  // Sub-bank commands
  // ---------------------------------------------------------------------------
  for (genvar subbank = 0; subbank < 2; subbank++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_bucket[0] == 1'(subbank));
    assign read_here  = sram_read && (issue_bucket[0] == 1'(subbank));

    assign sram_enable[subbank] = sweeping || write_here || read_here;
    assign sram_write[subbank]  = sweeping || write_here;
    assign sram_row[subbank]    = sweeping   ? sweep_row
                                : write_here ? write_bucket[LOCAL_INDEX_W-1:1]
                                :              issue_bucket[LOCAL_INDEX_W-1:1];
  end

endmodule
