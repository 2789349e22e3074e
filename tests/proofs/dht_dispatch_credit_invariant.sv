// =============================================================================
// dht_dispatch_credit_invariant.sv : credit invariant of the original dispatch
// =============================================================================

module dht_dispatch_credit_invariant
  import dht_pkg::*;
(
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           stage1_valid,
  input  logic [1:0]           stage2_valid,
  input  bank_op_t [1:0]       stage2_op,
  input  logic [1:0]           stage2_to_csr,
  input  logic [1:0]           stage2_to_counter,
  input  logic [1:0][1:0]      stage2_partition,
  input  logic [1:0]           csr_free,
  input  logic [BANKS-1:0]     req_credit
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk     (clk),
    .started (started)
  );

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Original
  // ---------------------------------------------------------------------------
  logic             stage1_load;
  logic             stage2_load;
  logic [1:0]       csr_valid;
  logic [BANKS-1:0] req0_valid;
  logic [BANKS-1:0] req1_valid;
  bank_op_t         req0_data;
  bank_op_t         req1_data;
  logic             idle;

  dht_dispatch u_original (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .idle              (idle)
  );

  // ---------------------------------------------------------------------------
  // Rule and invariant
  // ---------------------------------------------------------------------------
  dht_dispatch_credit_rule #(
    .PROVE (1'b1)
  ) u_rule (
    .clk           (clk),
    .rst_n         (rst_n),
    .started       (started),
    .req0_valid    (req0_valid),
    .req1_valid    (req1_valid),
    .req_credit    (req_credit),
    .credit_return (u_original.credit_return),
    .credit        ({u_original.credit[3], u_original.credit[2], u_original.credit[1], u_original.credit[0]})
  );

endmodule
