// =============================================================================
// four_state_engine_tb.sv : unknown control outputs of dht_engine after reset
// =============================================================================

`timescale 1ns/1ps

`ifndef FOUR_STATE_DUT
`define FOUR_STATE_DUT dht_engine
`endif

module four_state_engine_tb;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Cycle 1 is the first edge that samples rst_n at 0. The raw rst_n closes
  // the ports at that edge, so the outputs are judged from cycle 1 on, even
  // though the top's own registers are reset only at edge 3 and the
  // partitions' at edge 4. Ready may rise only once the partitions have swept
  // their 256 rows after the last sample of 0.
  localparam int  RESET_CYCLES = 4;
  localparam int  SWEEP_CYCLES = 256;
  localparam int  FIRST_CYCLE  = 1;
  localparam int  LAST_CYCLE   = 600;
  localparam int  MAX_REPORTS  = 10;
  localparam real HALF_PERIOD  = 0.625;

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         noc_req0_valid = 1'b0;
  logic [127:0] noc_req0_data = '0;
  logic         noc_req1_valid = 1'b0;
  logic [127:0] noc_req1_data = '0;
  logic         noc_rsp0_ready = 1'b1;
  logic         noc_rsp1_ready = 1'b1;
  logic [271:0] hif_tx_in = '0;
  logic         scan_en = 1'b0;
  logic [19:0]  scan_in = '0;

  wire          noc_req0_ready;
  wire          noc_req1_ready;
  wire          noc_rsp0_valid;
  wire          noc_rsp1_valid;
  wire [95:0]   noc_rsp0_data;
  wire [95:0]   noc_rsp1_data;
  wire [271:0]  hif_tx_out;
  wire [19:0]   scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  `FOUR_STATE_DUT dut (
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
    .noc_rsp1_valid (noc_rsp1_valid),
    .noc_rsp1_ready (noc_rsp1_ready),
    .noc_rsp1_data  (noc_rsp1_data),
    .hif_tx_in      (hif_tx_in),
    .hif_tx_out     (hif_tx_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int unknown_samples = 0;
  int ready_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (cycle == RESET_CYCLES - 1) begin
      rst_n <= 1'b1;
    end
  end

  task automatic check_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknown_samples < MAX_REPORTS) begin
        $display("cycle %0d: %s is %0b", cycle, name, value);
      end
      unknown_samples++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= FIRST_CYCLE && cycle <= LAST_CYCLE) begin
      check_known("noc_req0_ready", noc_req0_ready);
      check_known("noc_req1_ready", noc_req1_ready);
      check_known("noc_rsp0_valid", noc_rsp0_valid);
      check_known("noc_rsp1_valid", noc_rsp1_valid);
      check_known("scan_out", scan_out);
      if (ready_cycle == 0 && noc_req0_ready === 1'b1 && noc_req1_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    wait (cycle == LAST_CYCLE + 1);
    if (unknown_samples == 0 && ready_cycle > RESET_CYCLES + SWEEP_CYCLES) begin
      $display("FOUR-STATE PASS dht_engine: control outputs known in cycles %0d to %0d, ready from cycle %0d",
               FIRST_CYCLE, LAST_CYCLE, ready_cycle);
      $finish;
    end
    if (unknown_samples != 0) begin
      $display("FOUR-STATE FAIL dht_engine: %0d unknown control output samples in cycles %0d to %0d",
               unknown_samples, FIRST_CYCLE, LAST_CYCLE);
    end
    if (ready_cycle == 0) begin
      $display("FOUR-STATE FAIL dht_engine: ready did not rise by cycle %0d", LAST_CYCLE);
    end else if (ready_cycle <= RESET_CYCLES + SWEEP_CYCLES) begin
      $display("FOUR-STATE FAIL dht_engine: ready rose in cycle %0d, before the sweep could end", ready_cycle);
    end
    $fatal(1);
  end

endmodule
