// =============================================================================
// dht_bank.sv : bank partition, 512 buckets in two sub-banks
// =============================================================================

module dht_bank
  import dht_pkg::BANK_OP_W, dht_pkg::RSP_W, dht_pkg::RING_OP_W, dht_pkg::POOL_INDEX_W, dht_pkg::BUCKET_W;
#(
  parameter int INFLIGHT_ENTRIES = dht_pkg::INFLIGHT_ENTRIES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                bank_id,

  // Operations from dispatch
  input  logic                      req0_valid,
  input  logic [BANK_OP_W-1:0]      req0_data,
  input  logic                      req1_valid,
  input  logic [BANK_OP_W-1:0]      req1_data,
  output logic                      req_credit,

  // Responses to the collector
  output logic                      rsp_valid,
  output logic [RSP_W-1:0]          rsp_data,
  input  logic                      rsp_credit,

  // Partition ring
  output logic                      ring_out_valid,
  output logic [RING_OP_W-1:0]      ring_out_data,
  input  logic                      ring_out_credit,
  input  logic                      ring_in_valid,
  input  logic [RING_OP_W-1:0]      ring_in_data,
  output logic                      ring_in_credit,

  // Overflow pool
  output logic                      pool_req_valid,
  output logic [1:0]                pool_req_cmd,
  output logic [POOL_INDEX_W-1:0]   pool_req_addr,
  output logic [BUCKET_W-1:0]       pool_req_data,
  input  logic                      pool_req_grant,
  input  logic [1:0]                pool_rsp_valid,
  input  logic [3:0]                pool_rsp_bank,
  input  logic [2*BUCKET_W-1:0]     pool_rsp_data,
  input  logic                      pool_rsp_alloc_valid,
  input  logic [1:0]                pool_rsp_alloc_bank,
  input  logic                      pool_rsp_alloc_ok,
  input  logic [POOL_INDEX_W-1:0]   pool_rsp_alloc_index,

  // Configuration
  input  logic [3:0]                cfg_probe_limit,
  input  logic [3:0]                cfg_enable,
  input  logic                      cfg_clear,
  output logic                      cfg_idle,
  output logic                      cfg_sweeping,

  // Scan
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  import dht_pkg::bank_op_t;
  import dht_pkg::ring_op_t;
  import dht_pkg::response_t;
  import dht_pkg::LOCAL_INDEX_W;
  import dht_pkg::ROW_W;
  import dht_pkg::POINTER_LSB;
  import dht_pkg::ENABLE_COUNTERS;
  import dht_bank_pkg::pipe_op_t;
  import dht_bank_pkg::walk_info_t;

  localparam int ENTRIES = INFLIGHT_ENTRIES;
  localparam int ENTRY_W = $clog2(ENTRIES);

  // ===========================================================================
  // Reset and configuration registers
  // ===========================================================================
  logic       rst_n_q;
  logic       reset;
  logic [1:0] bank_id_q;
  logic [3:0] probe_limit_q;
  logic [3:0] enable_q;
  logic       clear_q;

  always_ff @(posedge clk) begin
    rst_n_q       <= rst_n;
    bank_id_q     <= bank_id;
    probe_limit_q <= cfg_probe_limit;
    enable_q      <= cfg_enable;
  end

  assign reset = !rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= cfg_clear;
    end
  end

  // Chains are inserted and stitched by the flow.
  assign scan_out = '0;

  // ===========================================================================
  // Interconnect
  // ===========================================================================
  logic                                  local_valid;
  bank_op_t                              local_op;
  logic                                  local_take;
  logic                                  ingress_busy;

  logic                                  ring_valid;
  ring_op_t                              ring_op;
  logic                                  ring_take;
  logic                                  ring_rx_busy;
  logic                                  ring_tx_busy;
  logic                                  ring_sent;

  logic                                  walker_request;
  logic                                  walker_alloc;
  logic                                  walker_half;
  logic                                  walker_link_pool;
  logic                                  walker_alloc_ok;
  logic                                  walker_take;
  logic [ENTRIES-1:0]                    walker_entry;
  walk_info_t                            walker_info;
  logic [BUCKET_W-1:POINTER_LSB]         walker_pointer;
  logic [ENTRIES-1:0]                    walk_end;
  logic                                  walker_visits_ok;
  logic [POOL_INDEX_W-1:0]               walker_current;
  logic [POOL_INDEX_W-1:0]               walker_alloc_index;
  logic                                  pool_busy;
  logic [1:0][BUCKET_W-1:0]              pool_data;

  logic [ENTRIES-1:0]                    entry_valid;
  logic [ENTRIES-1:0][LOCAL_INDEX_W-1:0] entry_bucket;
  logic [ENTRIES-1:0]                    entry_recent;
  logic [ENTRIES-1:0]                    entry_ring_hold;
  logic [ENTRIES-1:0]                    entry_alloc;
  logic [LOCAL_INDEX_W-1:0]              entry_alloc_bucket;
  logic [ENTRIES-1:0]                    entry_pin;
  logic [ENTRIES-1:0]                    entry_ring_set;
  logic [ENTRIES-1:0][BUCKET_W-1:0]      entry_copy;
  logic                                  entry_busy;

  logic                                  write_valid;
  logic [LOCAL_INDEX_W-1:0]              write_bucket;
  logic [BUCKET_W-1:0]                   write_data;
  logic [1:0]                            sram_enable;
  logic [1:0]                            sram_write;
  logic [1:0][ROW_W-1:0]                 sram_row;
  logic [1:0][BUCKET_W-1:0]              sram_data;

  logic                                  a_valid;
  pipe_op_t                              a_op;
  logic [ENTRIES+3:0]                    a_select;
  logic [ENTRIES-1:0]                    a_dest;
  logic                                  sweeping;

  logic [ENTRIES-1:0]                    copy_load;
  logic [ENTRIES-1:0]                    copy_dirty;
  logic [BUCKET_W-1:0]                   result;
  logic [ENTRIES-1:0]                    ring_clear;
  logic [ENTRIES-1:0]                    info_load;
  walk_info_t                            info;
  logic                                  walk_push;
  logic [ENTRY_W-1:0]                    walk_push_entry;
  logic                                  claim_pool_load;
  logic [1:0]                            claim_pool_cmd;
  logic [POOL_INDEX_W-1:0]               claim_pool_addr;
  logic                                  claim_pool_new;
  logic                                  walker_claim;
  logic                                  walker_next_read;
  logic                                  walker_next_alloc;
  logic                                  walker_new_write;
  logic [POOL_INDEX_W-1:0]               walker_next_index;
  logic                                  claim_busy;

  logic [31:0]                           csr_read_data;
  logic                                  csr_unmapped;
  logic                                  csr_access;
  logic                                  csr_write;
  logic [5:0]                            csr_offset;
  logic [31:0]                           csr_write_data;
  logic                                  count_lookup;
  logic                                  count_insert;
  logic                                  count_hit;
  logic                                  count_probe;
  logic                                  count_visit;
  logic                                  count_full;

  logic                                  rsp_push;
  response_t                             rsp_next;
  logic                                  rsp_sent;
  logic                                  ring_push;
  ring_op_t                              ring_next;
  logic                                  rsp_release;
  logic                                  ring_release;

  // ===========================================================================
  // Input queues
  // ===========================================================================
  dht_bank_ingress u_ingress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req0_valid (req0_valid),
    .req0_data  (req0_data),
    .req1_valid (req1_valid),
    .req1_data  (req1_data),
    .req_credit (req_credit),
    .head_valid (local_valid),
    .head       (local_op),
    .take       (local_take),
    .busy       (ingress_busy)
  );

  dht_ring_rx u_ring_rx (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_credit (ring_in_credit),
    .head_valid     (ring_valid),
    .head           (ring_op),
    .take           (ring_take),
    .busy           (ring_rx_busy)
  );

  // ===========================================================================
  // Issue
  // ===========================================================================
  dht_issue #(
    .ENTRIES (ENTRIES)
  ) u_issue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .enable             (enable_q),
    .clear              (clear_q),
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

  // ===========================================================================
  // In-flight entries and sub-banks
  // ===========================================================================
  dht_inflight #(
    .ENTRIES (ENTRIES)
  ) u_inflight (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .alloc           (entry_alloc),
    .alloc_bucket    (entry_alloc_bucket),
    .pin             (entry_pin),
    .ring_set        (entry_ring_set),
    .entry_valid     (entry_valid),
    .entry_bucket    (entry_bucket),
    .entry_recent    (entry_recent),
    .entry_ring_hold (entry_ring_hold),
    .copy_load       (copy_load),
    .copy_dirty      (copy_dirty),
    .result          (result),
    .ring_clear      (ring_clear),
    .info_load       (info_load),
    .info            (info),
    .entry_copy      (entry_copy),
    .walker_entry    (walker_entry),
    .walk_end        (walk_end),
    .walker_info     (walker_info),
    .walker_pointer  (walker_pointer),
    .write_valid     (write_valid),
    .write_bucket    (write_bucket),
    .write_data      (write_data),
    .busy            (entry_busy)
  );

  for (genvar subbank = 0; subbank < 2; subbank++) begin : g_subbank
    dht_subbank u_subbank (
      .clk        (clk),
      .reset      (reset),
      .enable     (sram_enable[subbank]),
      .write      (sram_write[subbank]),
      .row        (sram_row[subbank]),
      .write_data (write_data),
      .read_data  (sram_data[subbank])
    );
  end

  // ===========================================================================
  // Claim
  // ===========================================================================
  dht_claim #(
    .ENTRIES (ENTRIES)
  ) u_claim (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .enable             (enable_q),
    .probe_limit        (probe_limit_q),
    .bank_id            (bank_id_q),
    .a_valid            (a_valid),
    .a_op               (a_op),
    .a_select           (a_select),
    .a_dest             (a_dest),
    .entry_copy         (entry_copy),
    .sram_data          (sram_data),
    .pool_data          (pool_data),
    .walker_visits_ok   (walker_visits_ok),
    .walker_link_pool   (walker_link_pool),
    .walker_alloc_ok    (walker_alloc_ok),
    .walker_current     (walker_current),
    .walker_alloc_index (walker_alloc_index),
    .copy_load          (copy_load),
    .copy_dirty         (copy_dirty),
    .result             (result),
    .ring_clear         (ring_clear),
    .info_load          (info_load),
    .info               (info),
    .walk_push          (walk_push),
    .walk_push_entry    (walk_push_entry),
    .pool_load          (claim_pool_load),
    .pool_cmd           (claim_pool_cmd),
    .pool_addr          (claim_pool_addr),
    .pool_new           (claim_pool_new),
    .walker_claim       (walker_claim),
    .walker_next_read   (walker_next_read),
    .walker_next_alloc  (walker_next_alloc),
    .walker_new_write   (walker_new_write),
    .walker_next_index  (walker_next_index),
    .csr_read_data      (csr_read_data),
    .csr_unmapped       (csr_unmapped),
    .csr_access         (csr_access),
    .csr_write          (csr_write),
    .csr_offset         (csr_offset),
    .csr_write_data     (csr_write_data),
    .count_lookup       (count_lookup),
    .count_insert       (count_insert),
    .count_hit          (count_hit),
    .count_probe        (count_probe),
    .count_visit        (count_visit),
    .count_full         (count_full),
    .rsp_push           (rsp_push),
    .rsp_data           (rsp_next),
    .ring_push          (ring_push),
    .ring_data          (ring_next),
    .rsp_release        (rsp_release),
    .ring_release       (ring_release),
    .busy               (claim_busy)
  );

  // ===========================================================================
  // Pool port
  // ===========================================================================
  dht_pool_port #(
    .ENTRIES (ENTRIES)
  ) u_pool_port (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .bank_id              (bank_id_q),
    .probe_limit          (probe_limit_q),
    .pool_req_valid       (pool_req_valid),
    .pool_req_cmd         (pool_req_cmd),
    .pool_req_addr        (pool_req_addr),
    .pool_req_data        (pool_req_data),
    .pool_req_grant       (pool_req_grant),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (pool_rsp_alloc_valid),
    .pool_rsp_alloc_bank  (pool_rsp_alloc_bank),
    .pool_rsp_alloc_ok    (pool_rsp_alloc_ok),
    .pool_rsp_alloc_index (pool_rsp_alloc_index),
    .pool_data            (pool_data),
    .walk_push            (walk_push),
    .walk_push_entry      (walk_push_entry),
    .walker_entry         (walker_entry),
    .walker_key           (walker_info.key),
    .walker_value         (walker_info.value),
    .walker_pointer       (walker_pointer),
    .walk_end             (walk_end),
    .walker_request       (walker_request),
    .walker_alloc         (walker_alloc),
    .walker_half          (walker_half),
    .walker_link_pool     (walker_link_pool),
    .walker_alloc_ok      (walker_alloc_ok),
    .walker_take          (walker_take),
    .claim_pool_load      (claim_pool_load),
    .claim_pool_cmd       (claim_pool_cmd),
    .claim_pool_addr      (claim_pool_addr),
    .claim_pool_new       (claim_pool_new),
    .claim_result         (result),
    .walker_claim         (walker_claim),
    .walker_next_read     (walker_next_read),
    .walker_next_alloc    (walker_next_alloc),
    .walker_new_write     (walker_new_write),
    .walker_next_index    (walker_next_index),
    .walker_visits_ok     (walker_visits_ok),
    .walker_current       (walker_current),
    .walker_alloc_index   (walker_alloc_index),
    .busy                 (pool_busy)
  );

  // ===========================================================================
  // Counters, responses and ring output
  // ===========================================================================
  dht_bank_csr u_csr (
    .clk          (clk),
    .reset        (reset),
    .count_enable (enable_q[ENABLE_COUNTERS]),
    .count_lookup (count_lookup),
    .count_insert (count_insert),
    .count_hit    (count_hit),
    .count_probe  (count_probe),
    .count_visit  (count_visit),
    .count_full   (count_full),
    .access       (csr_access),
    .write        (csr_write),
    .offset       (csr_offset),
    .write_data   (csr_write_data),
    .read_data    (csr_read_data),
    .unmapped     (csr_unmapped)
  );

  dht_bank_rsp u_rsp (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (rsp_push),
    .data       (rsp_next),
    .sent       (rsp_sent),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .rsp_credit (rsp_credit)
  );

  dht_ring_tx u_ring_tx (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .push            (ring_push),
    .data            (ring_next),
    .sent            (ring_sent),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_credit (ring_out_credit),
    .busy            (ring_tx_busy)
  );

  // ===========================================================================
  // Status
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_idle     <= 1'b0;
      cfg_sweeping <= 1'b1;
    end else begin
      cfg_idle     <= !(ingress_busy || ring_rx_busy || ring_tx_busy || a_valid || claim_busy
                        || entry_busy || pool_busy);
      cfg_sweeping <= sweeping;
    end
  end

endmodule
