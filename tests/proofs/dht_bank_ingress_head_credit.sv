// =============================================================================
// dht_bank_ingress_head_credit.sv : ingress with the credit on head_valid
// =============================================================================

module dht_bank_ingress_head_credit
  import dht_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 req0_valid,
  input  logic [BANK_OP_W-1:0] req0_data,
  input  logic                 req1_valid,
  input  logic [BANK_OP_W-1:0] req1_data,
  output logic                 req_credit,

  output logic                 head_valid,
  output bank_op_t             head,
  input  logic                 take,
  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic                 first_valid;
  logic                 second_valid;
  logic [BANK_OP_W-1:0] first_data;
  logic [BANK_OP_W-1:0] second_data;
  logic                 first_clk;
  logic                 second_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid  <= req0_valid;
      second_valid <= req1_valid;
    end
  end

  dht_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (req0_valid),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  dht_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (req1_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= req0_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= req1_data;
  end

  // ---------------------------------------------------------------------------
  // Queue with bypass
  // ---------------------------------------------------------------------------
  // Both input registers are always written into the queue, and an empty
  // queue hands the older one to issue and retires it with the same pop.
  // This keeps the issue decision off the slot write enables. Kind and
  // bucket sit at the bottom of a queue word, which the queue also keeps in
  // a register for issue.
  localparam int FAST_W = 3 + LOCAL_INDEX_W;

  bank_op_t                  first_op;
  bank_op_t                  second_op;
  logic [BANK_OP_W-1:0]      first_word;
  logic [BANK_OP_W-1:0]      second_word;
  logic [BANK_OP_W-1:FAST_W] queue_slow;
  logic [FAST_W-1:0]         queue_fast;
  logic                      queue_empty;

  assign first_op    = first_data;
  assign second_op   = second_data;
  assign first_word  = {first_op.source, first_op.tag, first_op.key, first_op.data, first_op.kind, first_op.bucket};
  assign second_word = {second_op.source, second_op.tag, second_op.key, second_op.data, second_op.kind, second_op.bucket};

  dht_bank_input_queue #(
    .WIDTH  (BANK_OP_W),
    .DEPTH  (BANK_QUEUE_DEPTH),
    .FAST_W (FAST_W)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (first_valid),
    .data_first  (first_word),
    .push_second (second_valid),
    .data_second (second_word),
    .pop         (take),
    .head_slow   (queue_slow),
    .head_fast   (queue_fast),
    .empty       (queue_empty)
  );

  assign head_valid = !queue_empty || first_valid || second_valid;

  assign {head.source, head.tag, head.key, head.data} = !queue_empty ? queue_slow
                                                      : first_valid  ? first_word[BANK_OP_W-1:FAST_W]
                                                      :                second_word[BANK_OP_W-1:FAST_W];

  assign {head.kind, head.bucket} = !queue_empty ? queue_fast
                                  : first_valid  ? first_word[FAST_W-1:0]
                                  :                second_word[FAST_W-1:0];

  assign busy = head_valid;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_valid;
    end
  end

endmodule
