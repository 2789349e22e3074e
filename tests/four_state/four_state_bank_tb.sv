// =============================================================================
// four_state_bank_tb.sv : unknown control outputs of dht_bank after reset
// =============================================================================

`timescale 1ns/1ps

`ifndef FOUR_STATE_BANK
`define FOUR_STATE_BANK dht_bank
`endif

module four_state_bank_tb;

  import dht_pkg::BANK_OP_W;
  import dht_pkg::RSP_W;
  import dht_pkg::RING_OP_W;
  import dht_pkg::POOL_INDEX_W;
  import dht_pkg::BUCKET_W;

  // ---------------------------------------------------------------------------
  // Window
  // ---------------------------------------------------------------------------
  // Cycle 1 is the first edge that samples rst_n at 0. The partition
  // registers rst_n once, so its own registers are reset from edge 2 on. The
  // sweep of 256 rows follows the last sample of 0.
  localparam int  RESET_CYCLES = 4;
  localparam int  SWEEP_CYCLES = 256;
  localparam int  FIRST_CYCLE  = 2;
  localparam int  LAST_CYCLE   = 600;
  localparam int  MAX_REPORTS  = 10;
  localparam real HALF_PERIOD  = 0.625;

  // ---------------------------------------------------------------------------
  // Stimulus, every input idle
  // ---------------------------------------------------------------------------
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [1:0]              bank_id = 2'd1;
  logic                    req0_valid = 1'b0;
  logic [BANK_OP_W-1:0]    req0_data = '0;
  logic                    req1_valid = 1'b0;
  logic [BANK_OP_W-1:0]    req1_data = '0;
  logic                    rsp_credit = 1'b0;
  logic                    ring_out_credit = 1'b0;
  logic                    ring_in_valid = 1'b0;
  logic [RING_OP_W-1:0]    ring_in_data = '0;
  logic                    pool_req_grant = 1'b0;
  logic [1:0]              pool_rsp_valid = '0;
  logic [3:0]              pool_rsp_bank = '0;
  logic [2*BUCKET_W-1:0]   pool_rsp_data = '0;
  logic                    pool_rsp_alloc_valid = 1'b0;
  logic [1:0]              pool_rsp_alloc_bank = '0;
  logic                    pool_rsp_alloc_ok = 1'b0;
  logic [POOL_INDEX_W-1:0] pool_rsp_alloc_index = '0;
  logic [3:0]              cfg_probe_limit = 4'd4;
  logic [3:0]              cfg_enable = 4'hF;
  logic                    cfg_clear = 1'b0;
  logic                    scan_en = 1'b0;
  logic [3:0]              scan_in = '0;

  wire                     req_credit;
  wire                     rsp_valid;
  wire [RSP_W-1:0]         rsp_data;
  wire                     ring_out_valid;
  wire [RING_OP_W-1:0]     ring_out_data;
  wire                     ring_in_credit;
  wire                     pool_req_valid;
  wire [1:0]               pool_req_cmd;
  wire [POOL_INDEX_W-1:0]  pool_req_addr;
  wire [BUCKET_W-1:0]      pool_req_data;
  wire                     cfg_idle;
  wire                     cfg_sweeping;
  wire [3:0]               scan_out;

  always #(HALF_PERIOD) clk = ~clk;

  `FOUR_STATE_BANK dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bank_id              (bank_id),
    .req0_valid           (req0_valid),
    .req0_data            (req0_data),
    .req1_valid           (req1_valid),
    .req1_data            (req1_data),
    .req_credit           (req_credit),
    .rsp_valid            (rsp_valid),
    .rsp_data             (rsp_data),
    .rsp_credit           (rsp_credit),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_credit      (ring_out_credit),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_in_credit       (ring_in_credit),
    .pool_req_valid       (pool_req_valid),
    .pool_req_cmd         (pool_req_cmd),
    .pool_req_addr        (pool_req_addr),
    .pool_req_data        (pool_req_data),
    .pool_req_grant       (pool_req_grant),
    .pool_rsp_valid       (pool_rsp_valid),
    .pool_rsp_bank        (pool_rsp_bank),
    .pool_rsp_data        (pool_rsp_data),
    .pool_rsp_alloc_valid (pool_rsp_alloc_valid),
    .pool_rsp_alloc_bank  (pool_rsp_alloc_bank),
    .pool_rsp_alloc_ok    (pool_rsp_alloc_ok),
    .pool_rsp_alloc_index (pool_rsp_alloc_index),
    .cfg_probe_limit      (cfg_probe_limit),
    .cfg_enable           (cfg_enable),
    .cfg_clear            (cfg_clear),
    .cfg_idle             (cfg_idle),
    .cfg_sweeping         (cfg_sweeping),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int unknown_samples = 0;
  int sweep_start = 0;
  int sweep_end = 0;
  int idle_cycle = 0;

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
      check_known("req_credit", req_credit);
      check_known("rsp_valid", rsp_valid);
      check_known("ring_out_valid", ring_out_valid);
      check_known("ring_in_credit", ring_in_credit);
      check_known("pool_req_valid", pool_req_valid);
      check_known("cfg_idle", cfg_idle);
      check_known("cfg_sweeping", cfg_sweeping);
      check_known("scan_out", scan_out);
      if (sweep_start == 0 && cfg_sweeping === 1'b1) begin
        sweep_start = cycle;
      end
      if (sweep_start != 0 && sweep_end == 0 && cfg_sweeping === 1'b0) begin
        sweep_end = cycle;
      end
      if (sweep_end != 0 && idle_cycle == 0 && cfg_idle === 1'b1) begin
        idle_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    wait (cycle == LAST_CYCLE + 1);
    if (unknown_samples == 0 && idle_cycle != 0 && sweep_end > RESET_CYCLES + SWEEP_CYCLES) begin
      $display("FOUR-STATE PASS dht_bank: control outputs known in cycles %0d to %0d, sweeping in cycles %0d to %0d, idle from cycle %0d",
               FIRST_CYCLE, LAST_CYCLE, sweep_start, sweep_end - 1, idle_cycle);
      $finish;
    end
    if (unknown_samples != 0) begin
      $display("FOUR-STATE FAIL dht_bank: %0d unknown control output samples in cycles %0d to %0d",
               unknown_samples, FIRST_CYCLE, LAST_CYCLE);
    end
    if (idle_cycle == 0) begin
      $display("FOUR-STATE FAIL dht_bank: the sweep did not end with the partition idle by cycle %0d", LAST_CYCLE);
    end else if (sweep_end <= RESET_CYCLES + SWEEP_CYCLES) begin
      $display("FOUR-STATE FAIL dht_bank: the sweep ended in cycle %0d, too early for 256 rows", sweep_end);
    end
    $fatal(1);
  end

endmodule
