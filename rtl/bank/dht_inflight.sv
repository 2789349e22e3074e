// =============================================================================
// dht_inflight.sv : in-flight bucket entries and write-back
// =============================================================================

module dht_inflight
  import dht_pkg::*;
  import dht_bank_pkg::*;
#(
  parameter int ENTRIES = INFLIGHT_ENTRIES
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // Issue
  input  logic [ENTRIES-1:0]                      alloc,
  input  logic [LOCAL_INDEX_W-1:0]                alloc_bucket,
  input  logic [ENTRIES-1:0]                      pin,
  input  logic [ENTRIES-1:0]                      ring_set,
  output logic [ENTRIES-1:0]                      entry_valid,
  output logic [ENTRIES-1:0][LOCAL_INDEX_W-1:0]   entry_bucket,
  output logic [ENTRIES-1:0]                      entry_recent,
  output logic [ENTRIES-1:0]                      entry_ring_hold,

  // Claim
  input  logic [ENTRIES-1:0]                      copy_load,
  input  logic [ENTRIES-1:0]                      copy_dirty,
  input  logic [BUCKET_W-1:0]                     result,
  input  logic [ENTRIES-1:0]                      ring_clear,
  input  logic [ENTRIES-1:0]                      info_load,
  input  walk_info_t                              info,
  output logic [ENTRIES-1:0][BUCKET_W-1:0]        entry_copy,

  // Walker
  input  logic [ENTRIES-1:0]                      walker_entry,
  input  logic [ENTRIES-1:0]                      walk_end,
  output walk_info_t                              walker_info,
  output logic [BUCKET_W-1:POINTER_LSB]           walker_pointer,

  // Write-back
  output logic                                    write_valid,
  output logic [LOCAL_INDEX_W-1:0]                write_bucket,
  output logic [BUCKET_W-1:0]                     write_data,
  output logic                                    busy
);

  logic [ENTRIES-1:0] claiming;
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] writing;
  logic [ENTRIES-1:0] release_now;
  logic [ENTRIES-1:0] write_pick;
  walk_info_t         walk_store [ENTRIES];

  logic [ENTRIES-1:0][BUCKET_W-1:POINTER_LSB] entry_pointer;

  // ---------------------------------------------------------------------------
  // Entry release
  // ---------------------------------------------------------------------------
  // An entry is released when no operation is between issue and claim and no
  // ring operation holds it, in the cycle its last write enters the sub-bank
  // port register. The write is then ahead of every later read of the row.
  assign release_now = entry_valid & ~(entry_recent | claiming | (dirty & ~write_pick) | entry_ring_hold | pin);

  // ---------------------------------------------------------------------------
  // Write-back selection, lowest dirty entry first
  // ---------------------------------------------------------------------------
  assign write_pick  = dirty & ~(dirty - ENTRIES'(1));
  assign write_valid = |dirty;

  always_comb begin
    write_bucket = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_bucket |= write_pick[entry] ? entry_bucket[entry] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid     <= '0;
      entry_recent    <= '0;
      claiming        <= '0;
      dirty           <= '0;
      writing         <= '0;
      entry_ring_hold <= '0;
    end else begin
      entry_valid     <= alloc | (entry_valid & ~release_now);
      entry_recent    <= pin;
      claiming        <= entry_recent;
      dirty           <= copy_dirty | (dirty & ~write_pick);
      writing         <= write_pick;
      entry_ring_hold <= ring_set | (entry_ring_hold & ~(ring_clear | walk_end));
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket index, copy and parked ring operation
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                copy_clk;
    logic                info_clk;
    logic [BUCKET_W-1:0] copy;
    walk_info_t          parked;

    always_ff @(posedge clk) begin
      if (alloc[entry]) begin
        entry_bucket[entry] <= alloc_bucket;
      end
    end

    dht_clock_gate u_copy_gate (
      .clk       (clk),
      .enable    (copy_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      copy <= result;
    end

    assign entry_copy[entry]    = copy;
    assign entry_pointer[entry] = copy[BUCKET_W-1:POINTER_LSB];

    dht_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (info_load[entry]),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      parked <= info;
    end

    assign walk_store[entry] = parked;
  end

  // ---------------------------------------------------------------------------
  // Selected copies
  // ---------------------------------------------------------------------------
  always_comb begin
    write_data     = '0;
    walker_info    = '0;
    walker_pointer = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_data     |= writing[entry] ? entry_copy[entry] : '0;
      walker_info    |= walker_entry[entry] ? walk_store[entry] : '0;
      walker_pointer |= walker_entry[entry] ? entry_pointer[entry] : '0;
    end
  end

  assign busy = |entry_valid;

endmodule
