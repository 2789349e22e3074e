// =============================================================================
// dht_ring_rx.sv : ring input register and queue
// =============================================================================

module dht_ring_rx
  import dht_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 ring_in_valid,
  input  logic [RING_OP_W-1:0] ring_in_data,
  output logic                 ring_in_credit,

  output logic                 head_valid,
  output ring_op_t             head,
  input  logic                 take,
  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic                 input_valid;
  logic [RING_OP_W-1:0] input_data;
  logic                 input_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ring_in_valid;
    end
  end

  dht_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ring_in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= ring_in_data;
  end

  // ---------------------------------------------------------------------------
  // Queue with bypass
  // ---------------------------------------------------------------------------
  // The input register is always written into the queue, so a bypassed
  // operation is pushed and popped in the same cycle. The bucket is the
  // bottom field, and the queue keeps a registered copy of it for issue.
  logic                             queue_empty;
  logic [RING_OP_W-1:LOCAL_INDEX_W] queue_slow;
  logic [LOCAL_INDEX_W-1:0]         queue_bucket;

  dht_bank_input_queue #(
    .WIDTH  (RING_OP_W),
    .DEPTH  (RING_QUEUE_DEPTH),
    .FAST_W (LOCAL_INDEX_W)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (input_valid),
    .data_first  (input_data),
    .push_second (1'b0),
    .data_second (input_data),
    .pop         (take),
    .head_slow   (queue_slow),
    .head_fast   (queue_bucket),
    .empty       (queue_empty)
  );

  assign head_valid = !queue_empty || input_valid;

  assign {head.insert, head.source, head.tag, head.key, head.value} = queue_empty ? input_data[RING_OP_W-1:LOCAL_INDEX_W]
                                                                                  : queue_slow;

  assign head.bucket = queue_empty ? input_data[LOCAL_INDEX_W-1:0] : queue_bucket;
  assign busy        = head_valid;

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_in_credit <= 1'b0;
    end else begin
      ring_in_credit <= take;
    end
  end

endmodule
