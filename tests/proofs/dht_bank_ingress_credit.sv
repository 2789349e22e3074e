// =============================================================================
// dht_bank_ingress_credit.sv : partition credit rule on the ingress
// =============================================================================

`ifndef INGRESS
`define INGRESS dht_bank_ingress
`endif

module dht_bank_ingress_credit
  import dht_pkg::*;
(
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 req0_valid,
  input  logic [BANK_OP_W-1:0] req0_data,
  input  logic                 req1_valid,
  input  logic [BANK_OP_W-1:0] req1_data,
  input  logic                 take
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
  // Ingress
  // ---------------------------------------------------------------------------
  logic     req_credit;
  logic     head_valid;
  bank_op_t head;
  logic     busy;

  `INGRESS u_ingress (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .req0_valid (req0_valid),
    .req0_data  (req0_data),
    .req1_valid (req1_valid),
    .req1_data  (req1_data),
    .req_credit (req_credit),
    .head_valid (head_valid),
    .head       (head),
    .take       (take),
    .busy       (busy)
  );

  // Issue takes only a valid head. dht_issue_take.sby proves this on dht_issue,
  // which drives take in the partition.
  always_comb begin
    if (take) begin
      assume (head_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Operations held
  // ---------------------------------------------------------------------------
  // Dispatch counts req0_valid and req1_valid, one credit each.
  logic [4:0] received;
  logic [4:0] arriving;

  assign arriving = 5'(req0_valid) + 5'(req1_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      received <= '0;
    end else begin
      received <= received + arriving - 5'(req_credit);
    end
  end

  // Dispatch limit
  // Dispatch starts with 8 credits, sends only against a credit that it
  // holds and sees a returned credit no earlier than req_credit. The partition
  // therefore never holds more than 8 operations without a credit returned.
  always_comb begin
    if (started) begin
      assume (received + arriving <= 5'(BANK_QUEUE_DEPTH));
    end
  end

  // ---------------------------------------------------------------------------
  // Credit rule
  // ---------------------------------------------------------------------------
  // A credit comes back only for an operation already received, counting the
  // cycle in which it arrives. The assertion holds through a reset too.
  always_comb begin
    if (started) begin
      assert (received + arriving >= 5'(req_credit));
    end
  end

  // ---------------------------------------------------------------------------
  // Invariant
  // ---------------------------------------------------------------------------
  // Every operation received and not yet credited sits in an input register or
  // the queue, or its credit is on req_credit now. The bad-input run leaves
  // this out, so that it fails on the rule itself.
`ifndef RULE_ONLY
  always_comb begin
    if (started) begin
      assert (received == 5'(u_ingress.u_queue.count) + 5'(u_ingress.first_valid)
                        + 5'(u_ingress.second_valid) + 5'(req_credit));
    end
  end
`endif

endmodule
