// =============================================================================
// dht_engine.sv : hash-table engine top level
// =============================================================================

module dht_engine
  import dht_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         noc_req0_valid,
  output logic         noc_req0_ready,
  input  logic [127:0] noc_req0_data,
  input  logic         noc_req1_valid,
  output logic         noc_req1_ready,
  input  logic [127:0] noc_req1_data,

  output logic         noc_rsp0_valid,
  input  logic         noc_rsp0_ready,
  output logic [95:0]  noc_rsp0_data,
  output logic         noc_rsp1_valid,
  input  logic         noc_rsp1_ready,
  output logic [95:0]  noc_rsp1_data,

  input  logic [271:0] hif_tx_in,
  output logic [271:0] hif_tx_out,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic top_rst_n;
  logic bank_rst_n;
  logic port_enable;

  dht_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .top_rst_n   (top_rst_n),
    .bank_rst_n  (bank_rst_n),
    .port_enable (port_enable)
  );

  // ---------------------------------------------------------------------------
  // Pass-through bus
  // ---------------------------------------------------------------------------
  dht_passthru u_passthru (
    .clk     (clk),
    .bus_in  (hif_tx_in),
    .bus_out (hif_tx_out)
  );

  // ---------------------------------------------------------------------------
  // Ingress and hash
  // ---------------------------------------------------------------------------
  logic [31:0]     seed;
  logic            accept_enable;
  logic [1:0]      accepted;
  logic [1:0]      pending;
  logic [1:0]      barrier;
  logic [1:0]      slot_clear;
  logic [1:0]      barrier_request;
  logic            barrier_done;
  logic [1:0]      op_valid;
  bank_op_t [1:0]  op;
  logic [1:0]      op_to_csr;
  logic [1:0]      op_to_counter;

  logic            stage1_load;
  logic            stage2_load;
  logic [1:0]      stage1_valid;
  logic [1:0]      stage2_valid;
  bank_op_t [1:0]  stage2_op;
  logic [1:0]      stage2_to_csr;
  logic [1:0]      stage2_to_counter;
  logic [1:0][1:0] stage2_partition;

  dht_ingress u_ingress0 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .accept_enable   (accept_enable),
    .noc_valid       (noc_req0_valid),
    .noc_ready       (noc_req0_ready),
    .noc_data        (noc_req0_data),
    .accepted        (accepted[0]),
    .peer_accepted   (accepted[1]),
    .pending         (pending[0]),
    .barrier         (barrier[0]),
    .slot_clear      (slot_clear[0]),
    .older_pending   (1'b0),
    .older_barrier   (1'b0),
    .peer_slot_clear (slot_clear[1]),
    .stage_ready     (stage1_load),
    .barrier_done    (barrier_done),
    .barrier_request (barrier_request[0]),
    .op_valid        (op_valid[0]),
    .op              (op[0]),
    .op_to_csr       (op_to_csr[0]),
    .op_to_counter   (op_to_counter[0])
  );

  dht_ingress u_ingress1 (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .accept_enable   (accept_enable),
    .noc_valid       (noc_req1_valid),
    .noc_ready       (noc_req1_ready),
    .noc_data        (noc_req1_data),
    .accepted        (accepted[1]),
    .peer_accepted   (accepted[0]),
    .pending         (pending[1]),
    .barrier         (barrier[1]),
    .slot_clear      (slot_clear[1]),
    .older_pending   (pending[0]),
    .older_barrier   (barrier[0]),
    .peer_slot_clear (slot_clear[0]),
    .stage_ready     (stage1_load),
    .barrier_done    (barrier_done),
    .barrier_request (barrier_request[1]),
    .op_valid        (op_valid[1]),
    .op              (op[1]),
    .op_to_csr       (op_to_csr[1]),
    .op_to_counter   (op_to_counter[1])
  );

  dht_hash u_hash0 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .seed           (seed),
    .in_valid       (op_valid[0]),
    .in_op          (op[0]),
    .in_to_csr      (op_to_csr[0]),
    .in_to_counter  (op_to_counter[0]),
    .stage1_load    (stage1_load),
    .stage2_load    (stage2_load),
    .stage1_valid   (stage1_valid[0]),
    .stage2_valid   (stage2_valid[0]),
    .out_op         (stage2_op[0]),
    .out_to_csr     (stage2_to_csr[0]),
    .out_to_counter (stage2_to_counter[0]),
    .out_partition  (stage2_partition[0])
  );

  dht_hash u_hash1 (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .scan_en        (scan_en),
    .seed           (seed),
    .in_valid       (op_valid[1]),
    .in_op          (op[1]),
    .in_to_csr      (op_to_csr[1]),
    .in_to_counter  (op_to_counter[1]),
    .stage1_load    (stage1_load),
    .stage2_load    (stage2_load),
    .stage1_valid   (stage1_valid[1]),
    .stage2_valid   (stage2_valid[1]),
    .out_op         (stage2_op[1]),
    .out_to_csr     (stage2_to_csr[1]),
    .out_to_counter (stage2_to_counter[1]),
    .out_partition  (stage2_partition[1])
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic [1:0]       csr_free;
  logic [1:0]       csr_valid;
  logic [BANKS-1:0] req_credit;
  logic [BANKS-1:0] req0_valid;
  logic [BANKS-1:0] req1_valid;
  bank_op_t         req0_data;
  bank_op_t         req1_data;
  logic             pipeline_idle;

  dht_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .scan_en           (scan_en),
    .stage1_valid      (stage1_valid),
    .stage2_valid      (stage2_valid),
    .stage2_op         (stage2_op),
    .stage2_to_csr     (stage2_to_csr),
    .stage2_to_counter (stage2_to_counter),
    .stage2_partition  (stage2_partition),
    .stage1_load       (stage1_load),
    .stage2_load       (stage2_load),
    .csr_free          (csr_free),
    .csr_valid         (csr_valid),
    .req_credit        (req_credit),
    .req0_valid        (req0_valid),
    .req1_valid        (req1_valid),
    .req0_data         (req0_data),
    .req1_data         (req1_data),
    .idle              (pipeline_idle)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  logic [3:0]       probe_limit;
  logic [3:0]       enable;
  logic             cfg_clear;
  logic             alloc_event;
  logic             pool_idle;
  logic [BANKS-1:0] bank_idle;
  logic [BANKS-1:0] bank_sweeping;
  logic             csr_rsp_valid;
  response_t        csr_rsp_data;
  logic             csr_rsp_pop;
  logic [1:0]       dispatched;

  assign dispatched[0] = (|req0_valid) | csr_valid[0];
  assign dispatched[1] = (|req1_valid) | csr_valid[1];

  dht_csr u_csr (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .dispatched      (dispatched),
    .alloc_event     (alloc_event),
    .csr_valid       (csr_valid),
    .csr_op          ({req1_data, req0_data}),
    .csr_free        (csr_free),
    .barrier_request (barrier_request),
    .barrier_op      (op),
    .barrier_done    (barrier_done),
    .accept_enable   (accept_enable),
    .pipeline_idle   (pipeline_idle),
    .pool_idle       (pool_idle),
    .bank_idle       (bank_idle),
    .bank_sweeping   (bank_sweeping),
    .seed            (seed),
    .probe_limit     (probe_limit),
    .enable          (enable),
    .cfg_clear       (cfg_clear),
    .rsp_valid       (csr_rsp_valid),
    .rsp_data        (csr_rsp_data),
    .rsp_pop         (csr_rsp_pop)
  );

  // ---------------------------------------------------------------------------
  // Response collection
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]            rsp_valid;
  logic [BANKS-1:0][RSP_W-1:0] rsp_data;
  logic [BANKS-1:0]            rsp_credit;
  logic [1:0]                  noc_rsp_valid;
  logic [1:0][RSP_W-1:0]       noc_rsp_data;

  dht_collect u_collect (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit),
    .csr_valid   (csr_rsp_valid),
    .csr_data    (csr_rsp_data),
    .csr_pop     (csr_rsp_pop),
    .noc_valid   (noc_rsp_valid),
    .noc_ready   ({noc_rsp1_ready, noc_rsp0_ready}),
    .noc_data    (noc_rsp_data)
  );

  assign noc_rsp0_valid = noc_rsp_valid[0];
  assign noc_rsp1_valid = noc_rsp_valid[1];
  assign noc_rsp0_data  = noc_rsp_data[0];
  assign noc_rsp1_data  = noc_rsp_data[1];

  // ---------------------------------------------------------------------------
  // Overflow pool
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]                   pool_req_valid;
  logic [BANKS-1:0][1:0]              pool_req_cmd;
  logic [BANKS-1:0][POOL_INDEX_W-1:0] pool_req_addr;
  logic [BANKS-1:0][BUCKET_W-1:0]     pool_req_data;
  logic [BANKS-1:0]                   pool_req_grant;
  logic [1:0]                         pool_rsp_valid;
  logic [1:0][1:0]                    pool_rsp_bank;
  logic [1:0][BUCKET_W-1:0]           pool_rsp_data;
  logic                               alloc_valid;
  logic [1:0]                         alloc_bank;
  logic                               alloc_ok;
  logic [POOL_INDEX_W-1:0]            alloc_index;

  dht_pool u_pool (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .scan_en     (scan_en),
    .clear       (cfg_clear),
    .req_valid   (pool_req_valid),
    .req_cmd     (pool_req_cmd),
    .req_addr    (pool_req_addr),
    .req_data    (pool_req_data),
    .req_grant   (pool_req_grant),
    .rsp_valid   (pool_rsp_valid),
    .rsp_bank    (pool_rsp_bank),
    .rsp_data    (pool_rsp_data),
    .alloc_valid (alloc_valid),
    .alloc_bank  (alloc_bank),
    .alloc_ok    (alloc_ok),
    .alloc_index (alloc_index),
    .alloc_event (alloc_event),
    .idle        (pool_idle)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  // Partition p passes ring operations to partition p+1, and takes its ring
  // credits back from it.
  logic [BANKS-1:0]                ring_valid;
  logic [BANKS-1:0][RING_OP_W-1:0] ring_data;
  logic [BANKS-1:0]                ring_credit;

  dht_bank u_bank0 (
    .clk                  (clk),
    .rst_n                (bank_rst_n),
    .bank_id              (2'd0),
    .req0_valid           (req0_valid[0]),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid[0]),
    .req1_data            (req1_data),
    .req_credit           (req_credit[0]),
    .rsp_valid            (rsp_valid[0]),
    .rsp_data             (rsp_data[0]),
    .rsp_credit           (rsp_credit[0]),
    .ring_out_valid       (ring_valid[0]),
    .ring_out_data        (ring_data[0]),
    .ring_out_credit      (ring_credit[1]),
    .ring_in_valid        (ring_valid[3]),
    .ring_in_data         (ring_data[3]),
    .ring_in_credit       (ring_credit[0]),
    .pool_req_valid       (pool_req_valid[0]),
    .pool_req_cmd         (pool_req_cmd[0]),
    .pool_req_addr        (pool_req_addr[0]),
    .pool_req_data        (pool_req_data[0]),
    .pool_req_grant       (pool_req_grant[0]),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (alloc_valid),
    .pool_rsp_alloc_bank  (alloc_bank),
    .pool_rsp_alloc_ok    (alloc_ok),
    .pool_rsp_alloc_index (alloc_index),
    .cfg_probe_limit      (probe_limit),
    .cfg_enable           (enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (bank_idle[0]),
    .cfg_sweeping         (bank_sweeping[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  dht_bank u_bank1 (
    .clk                  (clk),
    .rst_n                (bank_rst_n),
    .bank_id              (2'd1),
    .req0_valid           (req0_valid[1]),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid[1]),
    .req1_data            (req1_data),
    .req_credit           (req_credit[1]),
    .rsp_valid            (rsp_valid[1]),
    .rsp_data             (rsp_data[1]),
    .rsp_credit           (rsp_credit[1]),
    .ring_out_valid       (ring_valid[1]),
    .ring_out_data        (ring_data[1]),
    .ring_out_credit      (ring_credit[2]),
    .ring_in_valid        (ring_valid[0]),
    .ring_in_data         (ring_data[0]),
    .ring_in_credit       (ring_credit[1]),
    .pool_req_valid       (pool_req_valid[1]),
    .pool_req_cmd         (pool_req_cmd[1]),
    .pool_req_addr        (pool_req_addr[1]),
    .pool_req_data        (pool_req_data[1]),
    .pool_req_grant       (pool_req_grant[1]),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (alloc_valid),
    .pool_rsp_alloc_bank  (alloc_bank),
    .pool_rsp_alloc_ok    (alloc_ok),
    .pool_rsp_alloc_index (alloc_index),
    .cfg_probe_limit      (probe_limit),
    .cfg_enable           (enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (bank_idle[1]),
    .cfg_sweeping         (bank_sweeping[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  dht_bank u_bank2 (
    .clk                  (clk),
    .rst_n                (bank_rst_n),
    .bank_id              (2'd2),
    .req0_valid           (req0_valid[2]),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid[2]),
    .req1_data            (req1_data),
    .req_credit           (req_credit[2]),
    .rsp_valid            (rsp_valid[2]),
    .rsp_data             (rsp_data[2]),
    .rsp_credit           (rsp_credit[2]),
    .ring_out_valid       (ring_valid[2]),
    .ring_out_data        (ring_data[2]),
    .ring_out_credit      (ring_credit[3]),
    .ring_in_valid        (ring_valid[1]),
    .ring_in_data         (ring_data[1]),
    .ring_in_credit       (ring_credit[2]),
    .pool_req_valid       (pool_req_valid[2]),
    .pool_req_cmd         (pool_req_cmd[2]),
    .pool_req_addr        (pool_req_addr[2]),
    .pool_req_data        (pool_req_data[2]),
    .pool_req_grant       (pool_req_grant[2]),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (alloc_valid),
    .pool_rsp_alloc_bank  (alloc_bank),
    .pool_rsp_alloc_ok    (alloc_ok),
    .pool_rsp_alloc_index (alloc_index),
    .cfg_probe_limit      (probe_limit),
    .cfg_enable           (enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (bank_idle[2]),
    .cfg_sweeping         (bank_sweeping[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  dht_bank u_bank3 (
    .clk                  (clk),
    .rst_n                (bank_rst_n),
    .bank_id              (2'd3),
    .req0_valid           (req0_valid[3]),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid[3]),
    .req1_data            (req1_data),
    .req_credit           (req_credit[3]),
    .rsp_valid            (rsp_valid[3]),
    .rsp_data             (rsp_data[3]),
    .rsp_credit           (rsp_credit[3]),
    .ring_out_valid       (ring_valid[3]),
    .ring_out_data        (ring_data[3]),
    .ring_out_credit      (ring_credit[0]),
    .ring_in_valid        (ring_valid[2]),
    .ring_in_data         (ring_data[2]),
    .ring_in_credit       (ring_credit[3]),
    .pool_req_valid       (pool_req_valid[3]),
    .pool_req_cmd         (pool_req_cmd[3]),
    .pool_req_addr        (pool_req_addr[3]),
    .pool_req_data        (pool_req_data[3]),
    .pool_req_grant       (pool_req_grant[3]),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (alloc_valid),
    .pool_rsp_alloc_bank  (alloc_bank),
    .pool_rsp_alloc_ok    (alloc_ok),
    .pool_rsp_alloc_index (alloc_index),
    .cfg_probe_limit      (probe_limit),
    .cfg_enable           (enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (bank_idle[3]),
    .cfg_sweeping         (bank_sweeping[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------
  // The flow stitches the top's own four chains between these pins.
  assign scan_out[19:16] = 4'b0000;

  // Top scan inputs, and the younger channel's status that nothing reads
  logic unused_inputs;
  assign unused_inputs = ^{scan_in[19:16], pending[1], barrier[1]};

endmodule
