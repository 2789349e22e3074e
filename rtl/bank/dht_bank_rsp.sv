// =============================================================================
// dht_bank_rsp.sv : response queue and collector credits
// =============================================================================

module dht_bank_rsp
  import dht_pkg::*;
  import dht_bank_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             push,
  input  response_t        data,
  output logic             sent,

  output logic             rsp_valid,
  output logic [RSP_W-1:0] rsp_data,
  input  logic             rsp_credit
);

  localparam int CREDIT_W = $clog2(RSP_SKID_DEPTH + 1);

  logic             queue_empty;
  logic [RSP_W-1:0] queue_head;
  logic [CREDIT_W-1:0] credit;
  logic             can_send;
  logic             out_clk;

  assign can_send = (credit != '0);

  // ---------------------------------------------------------------------------
  // Queue, bypassed when empty
  // ---------------------------------------------------------------------------
  dht_bank_queue #(
    .WIDTH (RSP_W),
    .DEPTH (RSP_QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (push && !(queue_empty && can_send)),
    .data_first  (data),
    .push_second (1'b0),
    .data_second (data),
    .pop         (!queue_empty && can_send),
    .head        (queue_head),
    .empty       (queue_empty)
  );

  assign sent = can_send && (!queue_empty || push);

  // ---------------------------------------------------------------------------
  // Credits and output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      credit    <= CREDIT_W'(RSP_SKID_DEPTH);
      rsp_valid <= 1'b0;
    end else begin
      credit    <= credit - CREDIT_W'(sent) + CREDIT_W'(rsp_credit);
      rsp_valid <= sent;
    end
  end

  dht_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (sent),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    rsp_data <= queue_empty ? data : queue_head;
  end

endmodule
