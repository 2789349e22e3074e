// =============================================================================
// dht_bank_floating_reset.sv : dht_bank with its reset input left open
// =============================================================================

module dht_bank_floating_reset
  import dht_pkg::BANK_OP_W, dht_pkg::RSP_W, dht_pkg::RING_OP_W, dht_pkg::POOL_INDEX_W, dht_pkg::BUCKET_W;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              bank_id,
  input  logic                    req0_valid,
  input  logic [BANK_OP_W-1:0]    req0_data,
  input  logic                    req1_valid,
  input  logic [BANK_OP_W-1:0]    req1_data,
  output logic                    req_credit,
  output logic                    rsp_valid,
  output logic [RSP_W-1:0]        rsp_data,
  input  logic                    rsp_credit,
  output logic                    ring_out_valid,
  output logic [RING_OP_W-1:0]    ring_out_data,
  input  logic                    ring_out_credit,
  input  logic                    ring_in_valid,
  input  logic [RING_OP_W-1:0]    ring_in_data,
  output logic                    ring_in_credit,
  output logic                    pool_req_valid,
  output logic [1:0]              pool_req_cmd,
  output logic [POOL_INDEX_W-1:0] pool_req_addr,
  output logic [BUCKET_W-1:0]     pool_req_data,
  input  logic                    pool_req_grant,
  input  logic [1:0]              pool_rsp_valid,
  input  logic [3:0]              pool_rsp_bank,
  input  logic [2*BUCKET_W-1:0]   pool_rsp_data,
  input  logic                    pool_rsp_alloc_valid,
  input  logic [1:0]              pool_rsp_alloc_bank,
  input  logic                    pool_rsp_alloc_ok,
  input  logic [POOL_INDEX_W-1:0] pool_rsp_alloc_index,
  input  logic [3:0]              cfg_probe_limit,
  input  logic [3:0]              cfg_enable,
  input  logic                    cfg_clear,
  output logic                    cfg_idle,
  output logic                    cfg_sweeping,
  input  logic                    scan_en,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  // rst_n is not passed on, so the partition sees Z on its reset
  logic unused_reset;
  assign unused_reset = rst_n;

  dht_bank u_bank (
    .clk                  (clk),
    .rst_n                (),
    .bank_id              (bank_id),
    .req0_valid           (req0_valid),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid),
    .req1_data            (req1_data),
    .req_credit           (req_credit),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_credit           (rsp_credit),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_credit      (ring_out_credit),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_in_credit       (ring_in_credit),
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
    .cfg_probe_limit      (cfg_probe_limit),
    .cfg_enable           (cfg_enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (cfg_idle),
    .cfg_sweeping         (cfg_sweeping),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

endmodule
