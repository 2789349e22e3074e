// =============================================================================
// dht_dispatch_credit_rule.sv : partition credit rule and credit invariant
// =============================================================================

// With PROVE set the invariant is asserted, otherwise it is assumed. It may
// be assumed only where the original dispatch drives these signals. NO_RULE
// drops the rule for the bad-input run.
module dht_dispatch_credit_rule
  import dht_pkg::*;
#(
  parameter bit PROVE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  started,
  input  logic [BANKS-1:0]      req0_valid,
  input  logic [BANKS-1:0]      req1_valid,
  input  logic [BANKS-1:0]      req_credit,
  input  logic [BANKS-1:0]      credit_return,
  input  logic [BANKS-1:0][3:0] credit
);

  // ---------------------------------------------------------------------------
  // Operations held by each partition
  // ---------------------------------------------------------------------------
  // A partition returns a credit only for an operation that it has received.
  // A return in the cycle that the operation arrives is allowed, which is
  // earlier than the input queue can manage.
  for (genvar p = 0; p < BANKS; p++) begin : g_bank
    logic [4:0] received;
    logic [4:0] arriving;
    logic [4:0] total;

    assign arriving = 5'(req0_valid[p]) + 5'(req1_valid[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        received <= '0;
      end else begin
        received <= received + arriving - 5'(req_credit[p]);
      end
    end

`ifndef NO_RULE
    always_comb begin
      if (started & rst_n & req_credit[p]) begin
        assume (received + arriving != 5'd0);
      end
    end
`endif

    // Invariant
    assign total = 5'(credit[p]) + received + arriving + 5'(credit_return[p]);

    always_comb begin
      if (started) begin
        if (PROVE) begin
          assert (received <= 5'(BANK_QUEUE_DEPTH));
          assert (total == 5'(BANK_QUEUE_DEPTH));
        end else begin
          assume (received <= 5'(BANK_QUEUE_DEPTH));
          assume (total == 5'(BANK_QUEUE_DEPTH));
        end
      end
    end
  end

endmodule
