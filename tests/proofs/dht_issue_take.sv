// =============================================================================
// dht_issue_take.sv : issue takes a local operation only when valid
// =============================================================================

`ifndef ISSUE
`define ISSUE dht_issue
`endif

module dht_issue_take
  import dht_pkg::*;
  import dht_bank_pkg::*;
#(
  parameter int ENTRIES = INFLIGHT_ENTRIES
) (
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic [3:0]                            enable,
  input  logic                                  clear,
  input  logic                                  local_valid,
  input  bank_op_t                              local_op,
  input  logic                                  ring_valid,
  input  ring_op_t                              ring_op,
  input  logic                                  walker_request,
  input  logic                                  walker_alloc,
  input  logic                                  walker_half,
  input  logic                                  walker_link_pool,
  input  logic                                  walker_alloc_ok,
  input  logic [ENTRIES-1:0]                    walker_entry,
  input  walk_info_t                            walker_info,
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [ENTRIES-1:0][LOCAL_INDEX_W-1:0] entry_bucket,
  input  logic [ENTRIES-1:0]                    entry_recent,
  input  logic [ENTRIES-1:0]                    entry_ring_hold,
  input  logic                                  write_valid,
  input  logic [LOCAL_INDEX_W-1:0]              write_bucket,
  input  logic                                  rsp_release,
  input  logic                                  rsp_sent,
  input  logic                                  ring_release,
  input  logic                                  ring_sent
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk     (clk),
    .started (started)
  );

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic                     local_take;
  logic                     ring_take;
  logic                     walker_take;
  logic [ENTRIES-1:0]       entry_alloc;
  logic [LOCAL_INDEX_W-1:0] entry_alloc_bucket;
  logic [ENTRIES-1:0]       entry_pin;
  logic [ENTRIES-1:0]       entry_ring_set;
  logic [1:0]               sram_enable;
  logic [1:0]               sram_write;
  logic [1:0][ROW_W-1:0]    sram_row;
  logic                     a_valid;
  pipe_op_t                 a_op;
  logic [ENTRIES+3:0]       a_select;
  logic [ENTRIES-1:0]       a_dest;
  logic                     sweeping;

  `ISSUE #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .enable             (enable),
    .clear              (clear),
    .local_valid        (local_valid),
    .local_op           (local_op),
    .local_take         (local_take),
    .ring_valid         (ring_valid),
    .ring_op            (ring_op),
    .ring_take          (ring_take),
    .walker_request     (walker_request),
    .walker_alloc       (walker_alloc),
    .walker_half        (walker_half),
    .walker_link_pool   (walker_link_pool),
    .walker_alloc_ok    (walker_alloc_ok),
    .walker_entry       (walker_entry),
    .walker_info        (walker_info),
    .walker_take        (walker_take),
    .entry_valid        (entry_valid),
    .entry_bucket       (entry_bucket),
    .entry_recent       (entry_recent),
    .entry_ring_hold    (entry_ring_hold),
    .entry_alloc        (entry_alloc),
    .entry_alloc_bucket (entry_alloc_bucket),
    .entry_pin          (entry_pin),
    .entry_ring_set     (entry_ring_set),
    .write_valid        (write_valid),
    .write_bucket       (write_bucket),
    .rsp_release        (rsp_release),
    .rsp_sent           (rsp_sent),
    .ring_release       (ring_release),
    .ring_sent          (ring_sent),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_row           (sram_row),
    .a_valid            (a_valid),
    .a_op               (a_op),
    .a_select           (a_select),
    .a_dest             (a_dest),
    .sweeping           (sweeping)
  );

  // ---------------------------------------------------------------------------
  // Take only a valid head
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      assert (!local_take || local_valid);
    end
  end

endmodule
