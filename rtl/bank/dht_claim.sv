// =============================================================================
// dht_claim.sv : key compare, free-slot select and bucket update
// =============================================================================

module dht_claim
  import dht_pkg::*;
  import dht_bank_pkg::*;
#(
  parameter int ENTRIES = INFLIGHT_ENTRIES,
  parameter int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [3:0]                       enable,
  input  logic [3:0]                       probe_limit,
  input  logic [1:0]                       bank_id,

  // Stage A
  input  logic                             a_valid,
  input  pipe_op_t                         a_op,
  input  logic [ENTRIES+3:0]               a_select,
  input  logic [ENTRIES-1:0]               a_dest,

  // Bucket sources
  input  logic [ENTRIES-1:0][BUCKET_W-1:0] entry_copy,
  input  logic [1:0][BUCKET_W-1:0]         sram_data,
  input  logic [1:0][BUCKET_W-1:0]         pool_data,

  // Walker state
  input  logic                             walker_visits_ok,
  input  logic                             walker_link_pool,
  input  logic                             walker_alloc_ok,
  input  logic [POOL_INDEX_W-1:0]          walker_current,
  input  logic [POOL_INDEX_W-1:0]          walker_alloc_index,

  // Entry updates
  output logic [ENTRIES-1:0]               copy_load,
  output logic [ENTRIES-1:0]               copy_dirty,
  output logic [BUCKET_W-1:0]              result,
  output logic [ENTRIES-1:0]               ring_clear,
  output logic [ENTRIES-1:0]               info_load,
  output walk_info_t                       info,
  output logic                             walk_push,
  output logic [ENTRY_W-1:0]               walk_push_entry,

  // Pool request and walker outcome
  output logic                             pool_load,
  output logic [1:0]                       pool_cmd,
  output logic [POOL_INDEX_W-1:0]          pool_addr,
  output logic                             pool_new,
  output logic                             walker_claim,
  output logic                             walker_next_read,
  output logic                             walker_next_alloc,
  output logic                             walker_new_write,
  output logic [POOL_INDEX_W-1:0]          walker_next_index,

  // Counters
  input  logic [31:0]                      csr_read_data,
  input  logic                             csr_unmapped,
  output logic                             csr_access,
  output logic                             csr_write,
  output logic [5:0]                       csr_offset,
  output logic [31:0]                      csr_write_data,
  output logic                             count_lookup,
  output logic                             count_insert,
  output logic                             count_hit,
  output logic                             count_probe,
  output logic                             count_visit,
  output logic                             count_full,

  // Response and ring
  output logic                             rsp_push,
  output response_t                        rsp_data,
  output logic                             ring_push,
  output ring_op_t                         ring_data,
  output logic                             rsp_release,
  output logic                             ring_release,
  output logic                             busy
);

  // ===========================================================================
  // Stage B register
  // ===========================================================================
  // Entry copies and the pool capture cannot change while an operation waits
  // in stage A, because claims on one entry are at least two cycles apart.
  // Their bucket is therefore selected one cycle early, and only the SRAM
  // read data is selected in the claim cycle. The early bucket register is
  // zero for an SRAM read, so that it joins the source without a select.
  logic                  b_valid;
  pipe_op_t              b_op;
  logic [1:0]            b_sram;
  logic                  b_loaded;
  logic [BUCKET_W-1:0]   b_bucket;
  logic [ENTRIES-1:0]    b_dest;
  logic [BUCKET_W-1:0]   early_bucket;
  logic                  a_early;
  logic                  b_clk;
  logic                  bucket_clk;

  assign a_early = |{a_select[ENTRIES+3:ENTRIES+2], a_select[ENTRIES-1:0]};

  always_comb begin
    early_bucket = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      early_bucket |= a_select[entry] ? entry_copy[entry] : '0;
    end
    for (int bank = 0; bank < 2; bank++) begin
      early_bucket |= a_select[ENTRIES + 2 + bank] ? pool_data[bank] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      b_valid  <= 1'b0;
      b_loaded <= 1'b1;
    end else begin
      b_valid <= a_valid;
      if (a_valid) begin
        b_loaded <= a_early;
      end
    end
  end

  dht_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    b_op   <= a_op;
    b_sram <= a_select[ENTRIES+1:ENTRIES];
    b_dest <= a_dest;
  end

  dht_clock_gate u_bucket_gate (
    .clk       (clk),
    .enable    (a_valid && (a_early || b_loaded)),
    .scan_en   (scan_en),
    .gated_clk (bucket_clk)
  );

  always_ff @(posedge bucket_clk) begin
    b_bucket <= early_bucket;
  end

  // ===========================================================================
  // Claim
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Bucket source
  // ---------------------------------------------------------------------------
  logic [BUCKET_W-1:0] source;

  assign source = b_bucket
                | (b_sram[0] ? sram_data[0] : '0)
                | (b_sram[1] ? sram_data[1] : '0);

  // ---------------------------------------------------------------------------
  // Key compare and free slots
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]   match;
  logic [SLOTS-1:0]   free;
  logic [SLOTS-1:0]   free_first;
  logic [SLOTS-1:0]   write_slot;
  logic [VALUE_W-1:0] hit_value;
  logic               hit;
  logic               has_free;
  logic               full;
  logic               table_op;
  logic               link;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_compare
    assign free[slot]  = !source[SLOT_W*slot + SLOT_W - 1];
    assign match[slot] = !free[slot] && (source[SLOT_W*slot + VALUE_W +: KEY_W] == b_op.key);
  end

  assign free_first = free & ~(free - SLOTS'(1));
  assign hit        = |match;
  assign has_free   = |free;
  assign full       = !hit && !has_free;
  assign table_op   = b_op.local_op || b_op.ring_op || b_op.pool_read;

  // Keys are unique along a probe path, so at most one slot matches.
  assign write_slot = (table_op && b_op.insert) ? (hit ? match : free_first) : '0;

  always_comb begin
    hit_value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      hit_value |= match[slot] ? source[SLOT_W*slot +: VALUE_W] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket update
  // ---------------------------------------------------------------------------
  assign link = b_op.pool_alloc && walker_alloc_ok;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_update
    assign result[SLOT_W*slot +: SLOT_W] = write_slot[slot] ? {1'b1, b_op.key, b_op.data[VALUE_W-1:0]}
                                                            : source[SLOT_W*slot +: SLOT_W];
  end

  assign result[BUCKET_W-1:POINTER_LSB] = link ? {1'b1, 6'b0, walker_alloc_index}
                                               : source[BUCKET_W-1:POINTER_LSB];

  // ---------------------------------------------------------------------------
  // Outcome
  // ---------------------------------------------------------------------------
  logic                    pointer_valid;
  logic [POOL_INDEX_W-1:0] pointer_index;
  logic                    write_done;
  logic                    ring_walk;
  logic                    pool_next_read;
  logic                    pool_next_alloc;
  logic                    pool_write_slot;
  logic                    pool_alloc_new;
  logic                    pool_alloc_link;
  logic                    to_ring;
  logic                    respond;
  logic [3:0]              status;
  logic [DATA_W-1:0]       data;

  assign pointer_valid = source[BUCKET_W-1];
  assign pointer_index = source[POINTER_LSB +: POOL_INDEX_W];

  assign write_done      = table_op && b_op.insert && !full;
  assign to_ring         = b_op.local_op && full && enable[ENABLE_RING];
  // A new pool bucket counts as a visit, so reads and allocations share the
  // probe limit.
  assign ring_walk       = b_op.ring_op && full && enable[ENABLE_OVERFLOW] && (probe_limit != 4'd0)
                           && (pointer_valid || b_op.insert);
  assign pool_next_read  = b_op.pool_read && full && walker_visits_ok && pointer_valid;
  assign pool_next_alloc = b_op.pool_read && full && walker_visits_ok && !pointer_valid && b_op.insert;
  assign pool_write_slot = b_op.pool_read && write_done;
  assign pool_alloc_new  = link && !walker_link_pool;
  assign pool_alloc_link = link && walker_link_pool;
  assign respond         = !(to_ring || ring_walk || pool_next_read || pool_next_alloc);

  always_comb begin
    if (b_op.disabled) begin
      status = ST_DISABLED;
    end else if (b_op.error) begin
      status = ST_ERROR;
    end else if (b_op.cfg_read || b_op.cfg_write) begin
      status = ST_CFG;
    end else if (b_op.pool_alloc) begin
      status = walker_alloc_ok ? ST_STORED : ST_FULL;
    end else if (hit) begin
      status = b_op.insert ? ST_UPDATED : ST_HIT;
    end else if (has_free) begin
      status = b_op.insert ? ST_STORED : ST_MISS;
    end else begin
      status = b_op.insert ? ST_FULL : ST_MISS;
    end
  end

  always_comb begin
    if (table_op && hit && !b_op.insert) begin
      data = DATA_W'(hit_value);
    end else if (to_ring || b_op.cfg_write) begin
      data = b_op.data;
    end else begin
      data = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry updates
  // ---------------------------------------------------------------------------
  assign copy_load  = b_valid ? b_dest : '0;
  assign copy_dirty = (write_done || b_op.pool_alloc) ? copy_load : '0;
  assign ring_clear = (b_valid && b_op.ring_op && !ring_walk) ? b_dest : '0;
  assign info_load  = (b_valid && b_op.ring_op) ? b_dest : '0;
  assign walk_push  = b_valid && ring_walk;

  assign info.insert = b_op.insert;
  assign info.source = b_op.source;
  assign info.tag    = b_op.tag;
  assign info.key    = b_op.key;
  assign info.value  = b_op.data[VALUE_W-1:0];

  always_comb begin
    walk_push_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      walk_push_entry |= b_dest[entry] ? ENTRY_W'(entry) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pool request and walker outcome
  // ---------------------------------------------------------------------------
  assign pool_load = b_valid && (pool_write_slot || pool_next_read || pool_next_alloc
                                 || pool_alloc_new || pool_alloc_link);
  assign pool_cmd  = pool_next_read  ? POOL_READ
                   : pool_next_alloc ? POOL_ALLOC
                   :                   POOL_WRITE;
  assign pool_addr = pool_next_read ? pointer_index
                   : pool_alloc_new ? walker_alloc_index
                   :                  walker_current;
  assign pool_new  = pool_alloc_new;

  assign walker_claim      = b_valid && (b_op.pool_read || b_op.pool_alloc);
  assign walker_next_read  = b_valid && pool_next_read;
  assign walker_next_alloc = b_valid && pool_next_alloc;
  assign walker_new_write  = b_valid && pool_alloc_link;
  assign walker_next_index = pointer_index;

  // ===========================================================================
  // Claim result register
  // ===========================================================================
  logic                     r_valid;
  logic                     r_respond;
  logic [3:0]               r_status;
  logic [SOURCE_W-1:0]      r_source;
  logic [TAG_W-1:0]         r_tag;
  logic [KEY_W-1:0]         r_key;
  logic [DATA_W-1:0]        r_data;
  logic [LOCAL_INDEX_W-1:0] r_bucket;
  logic                     r_to_ring;
  logic                     r_local_op;
  logic                     r_insert;
  logic                     r_pool_read;
  logic                     r_cfg_read;
  logic                     r_cfg_write;
  logic                     r_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= b_valid;
    end
  end

  dht_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (b_valid),
    .scan_en   (scan_en),
    .gated_clk (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_respond   <= respond;
    r_status    <= status;
    r_source    <= b_op.source;
    r_tag       <= b_op.tag;
    r_key       <= b_op.key;
    r_data      <= data;
    r_bucket    <= b_op.bucket;
    r_to_ring   <= to_ring;
    r_local_op  <= b_op.local_op;
    r_insert    <= b_op.insert;
    r_pool_read <= b_op.pool_read;
    r_cfg_read  <= b_op.cfg_read;
    r_cfg_write <= b_op.cfg_write;
  end

  // ===========================================================================
  // Write-back stage: response, ring, counters
  // ===========================================================================
  logic r_cfg;

  assign r_cfg = r_cfg_read || r_cfg_write;

  assign csr_access     = r_valid && r_cfg;
  assign csr_write      = r_cfg_write;
  assign csr_offset     = r_key[5:0];
  assign csr_write_data = r_data;

  assign rsp_push        = r_valid && r_respond;
  assign rsp_data.status = r_cfg ? (csr_unmapped ? ST_ERROR : ST_CFG) : r_status;
  assign rsp_data.source = r_source;
  assign rsp_data.tag    = r_tag;
  assign rsp_data.key    = r_key;
  assign rsp_data.data   = r_cfg_read ? csr_read_data : (r_cfg_write ? '0 : r_data);

  // Partition 3 probes into partition 0 at the next local index, because the
  // bucket index carries into bits 10:2.
  assign ring_push        = r_valid && r_to_ring;
  assign ring_data.insert = r_insert;
  assign ring_data.source = r_source;
  assign ring_data.tag    = r_tag;
  assign ring_data.key    = r_key;
  assign ring_data.value  = r_data[VALUE_W-1:0];
  assign ring_data.bucket = (bank_id == 2'd3) ? r_bucket + LOCAL_INDEX_W'(1) : r_bucket;

  assign count_lookup = r_valid && r_local_op && !r_insert;
  assign count_insert = r_valid && r_local_op && r_insert;
  assign count_hit    = rsp_push && !r_cfg && ((r_status == ST_HIT) || (r_status == ST_UPDATED));
  assign count_probe  = ring_push;
  assign count_visit  = r_valid && r_pool_read;
  assign count_full   = rsp_push && !r_cfg && (r_status == ST_FULL);

  assign rsp_release  = ring_push;
  assign ring_release = r_valid && r_local_op && !r_to_ring;

  assign busy = b_valid || r_valid;

endmodule
