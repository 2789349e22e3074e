// =============================================================================
// dht_dispatch_miter.sv : dispatch against a mutated copy
// =============================================================================

`ifndef MUTANT
`define MUTANT dht_dispatch_mutant24
`endif

module dht_dispatch_miter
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

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  // Reset is low through the first rising edge. Both copies start from one
  // power-up state, so registers without reset agree until they load.
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk     (clk),
    .started (started)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic             original_stage1_load;
  logic             original_stage2_load;
  logic [1:0]       original_csr_valid;
  logic [BANKS-1:0] original_req0_valid;
  logic [BANKS-1:0] original_req1_valid;
  bank_op_t         original_req0_data;
  bank_op_t         original_req1_data;
  logic             original_idle;

  logic             mutant_stage1_load;
  logic             mutant_stage2_load;
  logic [1:0]       mutant_csr_valid;
  logic [BANKS-1:0] mutant_req0_valid;
  logic [BANKS-1:0] mutant_req1_valid;
  bank_op_t         mutant_req0_data;
  bank_op_t         mutant_req1_data;
  logic             mutant_idle;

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
    .stage1_load       (original_stage1_load),
    .stage2_load       (original_stage2_load),
    .csr_free          (csr_free),
    .csr_valid         (original_csr_valid),
    .req_credit        (req_credit),
    .req0_valid        (original_req0_valid),
    .req1_valid        (original_req1_valid),
    .req0_data         (original_req0_data),
    .req1_data         (original_req1_data),
    .idle              (original_idle)
  );

  `MUTANT u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .stage1_valid      (stage1_valid),
    .stage2_valid      (stage2_valid),
    .stage2_op         (stage2_op),
    .stage2_to_csr     (stage2_to_csr),
    .stage2_to_counter (stage2_to_counter),
    .stage2_partition  (stage2_partition),
    .stage1_load       (mutant_stage1_load),
    .stage2_load       (mutant_stage2_load),
    .csr_free          (csr_free),
    .csr_valid         (mutant_csr_valid),
    .req_credit        (req_credit),
    .req0_valid        (mutant_req0_valid),
    .req1_valid        (mutant_req1_valid),
    .req0_data         (mutant_req0_data),
    .req1_data         (mutant_req1_data),
    .idle              (mutant_idle)
  );

  // ---------------------------------------------------------------------------
  // First cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (u_mutant.credit_return == u_original.credit_return);
      for (int p = 0; p < BANKS; p++) begin
        assume (u_mutant.credit[p] == u_original.credit[p]);
      end
      assume (u_mutant.req0_valid == u_original.req0_valid);
      assume (u_mutant.req1_valid == u_original.req1_valid);
      assume (u_mutant.csr_valid  == u_original.csr_valid);
      assume (u_mutant.req0_data  == u_original.req0_data);
      assume (u_mutant.req1_data  == u_original.req1_data);
    end
  end

  // ---------------------------------------------------------------------------
  // Equal outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      assert (mutant_stage1_load == original_stage1_load);
      assert (mutant_stage2_load == original_stage2_load);
      assert (mutant_csr_valid   == original_csr_valid);
      assert (mutant_req0_valid  == original_req0_valid);
      assert (mutant_req1_valid  == original_req1_valid);
      assert (mutant_req0_data   == original_req0_data);
      assert (mutant_req1_data   == original_req1_data);
      assert (mutant_idle        == original_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // Equal state
  // ---------------------------------------------------------------------------
  // The mutation leaves the registers alone, so both copies hold the same
  // credits. Asserting it gives the induction a state that it can close on.
  // The bad-input runs leave it out, so that they fail on an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (started) begin
      assert (u_mutant.credit_return == u_original.credit_return);
      for (int p = 0; p < BANKS; p++) begin
        assert (u_mutant.credit[p] == u_original.credit[p]);
      end
    end
  end
`endif

`ifdef CREDIT_RULE
  // ---------------------------------------------------------------------------
  // Partition credit rule
  // ---------------------------------------------------------------------------
  // The invariant is assumed here because dht_dispatch_credit_invariant.sby
  // proves it on the original alone.
  dht_dispatch_credit_rule #(
    .PROVE (1'b0)
  ) u_rule (
    .clk           (clk),
    .rst_n         (rst_n),
    .started       (started),
    .req0_valid    (original_req0_valid),
    .req1_valid    (original_req1_valid),
    .req_credit    (req_credit),
    .credit_return (u_original.credit_return),
    .credit        ({u_original.credit[3], u_original.credit[2], u_original.credit[1], u_original.credit[0]})
  );
`endif

endmodule
