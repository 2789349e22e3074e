// =============================================================================
// dht_ring_tx.sv : ring output queue and credit counter
// =============================================================================

module dht_ring_tx
  import dht_pkg::*;
  import dht_bank_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 push,
  input  ring_op_t             data,
  output logic                 sent,

  output logic                 ring_out_valid,
  output logic [RING_OP_W-1:0] ring_out_data,
  input  logic                 ring_out_credit,
  output logic                 busy
);

  localparam int CREDIT_W = $clog2(RING_QUEUE_DEPTH + 1);

  logic                 queue_empty;
  logic [RING_OP_W-1:0] queue_head;
  logic [CREDIT_W-1:0]  credit;
  logic                 out_clk;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  dht_bank_queue #(
    .WIDTH (RING_OP_W),
    .DEPTH (RING_TX_DEPTH)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (push),
    .data_first  (data),
    .push_second (1'b0),
    .data_second (data),
    .pop         (sent),
    .head        (queue_head),
    .empty       (queue_empty)
  );

  assign sent = !queue_empty && (credit != '0);

  // ---------------------------------------------------------------------------
  // Credits and output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credit         <= CREDIT_W'(RING_QUEUE_DEPTH);
      ring_out_valid <= 1'b0;
    end else begin
      credit         <= credit - CREDIT_W'(sent) + CREDIT_W'(ring_out_credit);
      ring_out_valid <= sent;
    end
  end

  dht_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sent),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_data <= queue_head;
  end

  assign busy = !queue_empty || ring_out_valid;

endmodule
