// =============================================================================
// dht_engine_unreset.sv : dht_engine with an unreset counter on noc_rsp1_valid
// =============================================================================

module dht_engine_unreset (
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

  logic       engine_rsp1_valid;
  logic [1:0] rsp1_pending;

  dht_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .noc_req0_valid (noc_req0_valid),
    .noc_req0_ready (noc_req0_ready),
    .noc_req0_data  (noc_req0_data),
    .noc_req1_valid (noc_req1_valid),
    .noc_req1_ready (noc_req1_ready),
    .noc_req1_data  (noc_req1_data),
    .noc_rsp0_valid (noc_rsp0_valid),
    .noc_rsp0_ready (noc_rsp0_ready),
    .noc_rsp0_data  (noc_rsp0_data),
    .noc_rsp1_valid (engine_rsp1_valid),
    .noc_rsp1_ready (noc_rsp1_ready),
    .noc_rsp1_data  (noc_rsp1_data),
    .hif_tx_in      (hif_tx_in),
    .hif_tx_out     (hif_tx_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pending count with no reset, so it starts and stays unknown
  always_ff @(posedge clk) begin
    rsp1_pending <= rsp1_pending + {1'b0, engine_rsp1_valid} - {1'b0, noc_rsp1_valid & noc_rsp1_ready};
  end

  assign noc_rsp1_valid = rsp1_pending != 2'd0;

endmodule
