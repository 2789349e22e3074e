// =============================================================================
// dht_dispatch_no_return.sv : dispatch that drops returned credits
// =============================================================================

module dht_dispatch_no_return
  import dht_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [1:0]           stage1_valid,
  input  logic [1:0]           stage2_valid,
  input  bank_op_t [1:0]       stage2_op,
  input  logic [1:0]           stage2_to_csr,
  input  logic [1:0]           stage2_to_counter,
  input  logic [1:0][1:0]      stage2_partition,
  output logic                 stage1_load,
  output logic                 stage2_load,

  input  logic [1:0]           csr_free,
  output logic [1:0]           csr_valid,

  input  logic [BANKS-1:0]     req_credit,
  output logic [BANKS-1:0]     req0_valid,
  output logic [BANKS-1:0]     req1_valid,
  output bank_op_t             req0_data,
  output bank_op_t             req1_data,

  output logic                 idle
);

  localparam logic [3:0] CREDITS    = 4'(BANK_QUEUE_DEPTH);
  localparam int         BANK_SHIFT = $clog2(CSR_BANK_STRIDE);

  logic [1:0][1:0]       target;
  logic [1:0][BANKS-1:0] to_bank;
  logic [1:0]            csr_need;
  logic [BANKS-1:0]      bank_ok;
  logic                  csr_ok;
  logic                  go;

  logic [BANKS-1:0]      credit_return;
  logic [3:0]            credit [BANKS];
  logic [BANKS-1:0]      credit_full;

  // ---------------------------------------------------------------------------
  // Route
  // ---------------------------------------------------------------------------
  // Counter accesses go to the partition that their address names, every
  // other operation to the partition of its bucket index.
  for (genvar c = 0; c < 2; c++) begin : g_route
    assign target[c] = stage2_to_counter[c] ? stage2_op[c].key[BANK_SHIFT +: 2] : stage2_partition[c];

    for (genvar p = 0; p < BANKS; p++) begin : g_bank
      assign to_bank[c][p] = stage2_valid[c] & !stage2_to_csr[c] & (target[c] == 2'(p));
    end
  end

  // ---------------------------------------------------------------------------
  // Credit check
  // ---------------------------------------------------------------------------
  // A pair leaves whole or not at all, so two operations for one partition
  // need two credits there.
  for (genvar p = 0; p < BANKS; p++) begin : g_check
    assign bank_ok[p] = !(to_bank[0][p] & to_bank[1][p] & (credit[p] < 4'd2))
                      & !((to_bank[0][p] | to_bank[1][p]) & (credit[p] == 4'd0));
  end

  assign csr_need    = {1'b0, stage2_valid[0] & stage2_to_csr[0]}
                     + {1'b0, stage2_valid[1] & stage2_to_csr[1]};
  assign csr_ok      = (csr_need <= csr_free);
  assign go          = (|stage2_valid) & (&bank_ok) & csr_ok;
  assign stage2_load = !(|stage2_valid) | go;
  assign stage1_load = !(|stage1_valid) | stage2_load;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= req_credit;
    end
  end

  for (genvar p = 0; p < BANKS; p++) begin : g_credit
    logic [3:0] sent;

    assign sent = go ? ({3'b0, to_bank[0][p]} + {3'b0, to_bank[1][p]}) : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[p] <= CREDITS;
      end else begin
        credit[p] <= credit[p] - sent;
      end
    end

    assign credit_full[p] = (credit[p] == CREDITS);
  end

  // ---------------------------------------------------------------------------
  // Dispatch register
  // ---------------------------------------------------------------------------
  logic req0_clk;
  logic req1_clk;

  dht_clock_gate u_req0_gate (
    .clk       (clk),
    .enable    (go & stage2_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (req0_clk)
  );

  dht_clock_gate u_req1_gate (
    .clk       (clk),
    .enable    (go & stage2_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (req1_clk)
  );

  always_ff @(posedge req0_clk) begin
    req0_data <= stage2_op[0];
  end

  always_ff @(posedge req1_clk) begin
    req1_data <= stage2_op[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req0_valid <= '0;
      req1_valid <= '0;
      csr_valid  <= '0;
    end else begin
      req0_valid <= go ? to_bank[0] : '0;
      req1_valid <= go ? to_bank[1] : '0;
      csr_valid  <= go ? (stage2_valid & stage2_to_csr) : 2'b00;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = !(|stage1_valid) & !(|stage2_valid)
              & !(|req0_valid) & !(|req1_valid) & !(|csr_valid)
              & (&credit_full);

endmodule
