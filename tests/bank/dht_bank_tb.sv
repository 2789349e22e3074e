// =============================================================================
// dht_bank_tb.sv : self-checking testbench of one bank partition
// =============================================================================

`timescale 1ns/1ps

module dht_bank_tb;

  import dht_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int WATCHDOG_CYCLES  = 20000;
  localparam int DRAIN_CYCLES     = 500;
  localparam int SETTLE_CYCLES    = 32;
  localparam int HOLD_CYCLES      = 60;
  localparam int MAX_ERRORS       = 10;
  localparam int RESET_CYCLES     = 16;
  localparam int SWEEP_START_MAX  = 32;
  localparam int SWEEP_MIN_CYCLES = 256;
  localparam int SWEEP_MAX_CYCLES = 320;
  localparam int DISPATCH_CREDITS = BANK_QUEUE_DEPTH;
  localparam int COLLECT_SLOTS    = RSP_SKID_DEPTH;
  localparam int RING_CREDITS     = RING_QUEUE_DEPTH;
  localparam int RING_BACKLOG     = 2;
  localparam int COUNTERS         = 6;

  // The partition registers rst_n once, so whatever it presents on the first
  // edges of a reset is not judged.
  localparam int RESET_GRACE = 3;

  localparam int PHASE_OFF   = 0;
  localparam int PHASE_QUIET = 1;
  localparam int PHASE_RUN   = 2;

  // Testbench code for an operation that leaves on ring_out. The next
  // partition answers it, so this one gives no response.
  localparam logic [3:0] ST_RING = 4'hF;

  localparam logic [5:0] COUNTER_OFFSET [COUNTERS] = '{
    CNT_LOOKUPS, CNT_INSERTS, CNT_HITS, CNT_PROBES, CNT_POOL_VISITS, CNT_FULLS
  };

  localparam logic [5:0] UNMAPPED_OFFSET [14] = '{
    6'h18, 6'h1C, 6'h20, 6'h24, 6'h28, 6'h2C, 6'h30, 6'h34, 6'h38, 6'h3C,
    6'h01, 6'h02, 6'h07, 6'h0D
  };

  localparam int LOOKUPS     = 0;
  localparam int INSERTS     = 1;
  localparam int HITS        = 2;
  localparam int PROBES      = 3;
  localparam int POOL_VISITS = 4;
  localparam int FULLS       = 5;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  real  period_ns;
  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  logic                      req0_valid           = 1'b0;
  logic [BANK_OP_W-1:0]      req0_data            = '0;
  logic                      req1_valid           = 1'b0;
  logic [BANK_OP_W-1:0]      req1_data            = '0;
  logic                      req_credit;
  logic                      rsp_valid;
  logic [RSP_W-1:0]          rsp_data;
  logic                      rsp_credit           = 1'b0;
  logic                      ring_out_valid;
  logic [RING_OP_W-1:0]      ring_out_data;
  logic                      ring_out_credit      = 1'b0;
  logic                      ring_in_valid        = 1'b0;
  logic [RING_OP_W-1:0]      ring_in_data         = '0;
  logic                      ring_in_credit;
  logic                      pool_req_valid;
  logic [1:0]                pool_req_cmd;
  logic [POOL_INDEX_W-1:0]   pool_req_addr;
  logic [BUCKET_W-1:0]       pool_req_data;
  logic                      pool_req_grant       = 1'b0;
  logic [1:0]                pool_rsp_valid       = '0;
  logic [3:0]                pool_rsp_bank        = '0;
  logic [2*BUCKET_W-1:0]     pool_rsp_data        = '0;
  logic                      pool_rsp_alloc_valid = 1'b0;
  logic [1:0]                pool_rsp_alloc_bank  = '0;
  logic                      pool_rsp_alloc_ok    = 1'b0;
  logic [POOL_INDEX_W-1:0]   pool_rsp_alloc_index = '0;
  logic [3:0]                cfg_probe_limit      = 4'd4;
  logic [3:0]                cfg_enable           = 4'hF;
  logic                      cfg_clear            = 1'b0;
  logic                      cfg_idle;
  logic                      cfg_sweeping;
  logic                      scan_en              = 1'b0;
  logic [3:0]                scan_in              = '0;
  logic [3:0]                scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  dht_bank dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bank_id              (2'd0),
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
  // Bench state
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [3:0]          status;
    logic [SOURCE_W-1:0] source;
    logic [KEY_W-1:0]    key;
    logic [DATA_W-1:0]   data;
  } answer_t;

  typedef struct {
    logic     pair;
    bank_op_t first;
    bank_op_t second;
  } beat_t;

  string          test_name         = "";
  int             cycle             = 0;
  int             errors            = 0;
  int             phase             = PHASE_OFF;
  int             dispatch_credits  = DISPATCH_CREDITS;
  int             skid_used         = 0;
  int             responses         = 0;
  int             answered          = 0;
  logic           rsp_hold          = 1'b0;
  logic           rsp_slow          = 1'b0;
  logic [TAG_W-1:0] next_tag        = 16'h0100;
  logic           holding           = 1'b0;
  bank_op_t       held_op           = '0;
  logic [31:0]    counter_model [COUNTERS];
  answer_t        expected [int];
  ring_op_t       ring_expected [int];
  int             ring_owed         = 0;
  int             ring_sent         = 0;
  logic           ring_hold         = 1'b0;
  beat_t          beats [$];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Response check
  // ---------------------------------------------------------------------------
  task automatic check_response(input logic [RSP_W-1:0] raw);
    response_t rsp;
    answer_t   want;
    int        tag;

    rsp = response_t'(raw);
    tag = int'(rsp.tag);
    if (!expected.exists(tag)) begin
      fail($sformatf("response with unknown tag %04h (status %0d)", rsp.tag, rsp.status));
      return;
    end
    want = expected[tag];
    expected.delete(tag);
    responses++;
    answered++;

    if (rsp.status !== want.status) begin
      fail($sformatf("tag %04h key %08h: status %0d, expected %0d", rsp.tag, want.key, rsp.status, want.status));
    end
    if (rsp.source !== want.source) begin
      fail($sformatf("tag %04h: source %03h, expected %03h", rsp.tag, rsp.source, want.source));
    end
    if (rsp.key !== want.key) begin
      fail($sformatf("tag %04h: key %08h, expected %08h", rsp.tag, rsp.key, want.key));
    end
    if (rsp.data !== want.data) begin
      fail($sformatf("tag %04h key %08h: data %08h, expected %08h", rsp.tag, want.key, rsp.data, want.data));
    end
  endtask

  // A lookup carries no value over the ring, so its value field is not read.
  task automatic check_ring(input logic [RING_OP_W-1:0] raw);
    ring_op_t op;
    ring_op_t want;
    int       tag;

    op  = ring_op_t'(raw);
    tag = int'(op.tag);
    if (!ring_expected.exists(tag)) begin
      fail($sformatf("ring operation with unknown tag %04h, key %08h", op.tag, op.key));
      return;
    end
    want = ring_expected[tag];
    ring_expected.delete(tag);
    ring_sent++;

    if (op.insert !== want.insert || op.source !== want.source || op.key !== want.key
        || op.bucket !== want.bucket || (want.insert && op.value !== want.value)) begin
      fail($sformatf("tag %04h: ring operation %h, expected %h", op.tag, op, want));
    end
  endtask

  // ===========================================================================
  // Collector, ring and pool side
  // ===========================================================================
  // Inputs change on the falling edge, and the partition is sampled here.
  always @(posedge clk) begin
    cycle++;
    if (cycle >= WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    if (phase != PHASE_OFF && $isunknown({req_credit, rsp_valid, ring_out_valid, pool_req_valid})) begin
      fail("unknown valid or credit output");
    end

    // Dispatch credits
    if (req_credit && phase == PHASE_QUIET) fail("req_credit during reset or sweep");
    dispatch_credits = dispatch_credits - int'(req0_valid) - int'(req1_valid) + int'(req_credit);
    if (dispatch_credits > DISPATCH_CREDITS && phase == PHASE_RUN) begin
      fail($sformatf("%0d dispatch credits returned for a queue of %0d", dispatch_credits, DISPATCH_CREDITS));
      dispatch_credits = DISPATCH_CREDITS;
    end

    // Responses
    skid_used = skid_used - int'(rsp_credit);
    if (rsp_valid && phase == PHASE_QUIET) fail("response during reset or sweep");
    if (rsp_valid && phase == PHASE_RUN) begin
      check_response(rsp_data);
      skid_used++;
      if (skid_used > COLLECT_SLOTS) fail("response sent without a collector credit");
    end
    rsp_credit <= (skid_used > 0) && !rsp_hold && (!rsp_slow || cycle % 3 == 0);

    // Ring
    ring_owed = ring_owed - int'(ring_out_credit);
    if (ring_out_valid && phase == PHASE_QUIET) fail("ring operation during reset or sweep");
    if (ring_out_valid && phase == PHASE_RUN) begin
      check_ring(ring_out_data);
      ring_owed++;
      if (ring_owed > RING_CREDITS) fail("ring operation sent without a ring credit");
      if (cfg_idle) fail("cfg_idle high while a ring operation leaves");
    end
    ring_out_credit <= (ring_owed > 0) && !ring_hold;

    // Pool
    if (pool_req_valid && phase != PHASE_OFF) begin
      fail($sformatf("unexpected pool request, command %0d index %0d", pool_req_cmd, pool_req_addr));
    end

    // Collector and dispatch reset with the partition
    if (!rst_n) begin
      dispatch_credits = DISPATCH_CREDITS;
      skid_used        = 0;
      ring_owed        = 0;
      rsp_credit      <= 1'b0;
      ring_out_credit <= 1'b0;
    end
  end

  // ===========================================================================
  // Dispatch side
  // ===========================================================================
  always @(negedge clk) begin : dispatch
    beat_t beat;

    req0_valid = 1'b0;
    req1_valid = 1'b0;
    if (rst_n && phase == PHASE_RUN && beats.size() != 0) begin
      if (dispatch_credits >= (beats[0].pair ? 2 : 1)) begin
        beat       = beats.pop_front();
        req0_valid = 1'b1;
        req0_data  = beat.first;
        req1_valid = beat.pair;
        req1_data  = beat.second;
      end
    end
  end

  // ===========================================================================
  // Operations
  // ===========================================================================
  task automatic count(input int index);
    if (cfg_enable[ENABLE_COUNTERS]) counter_model[index]++;
  endtask

  // A pair goes out on req0 and req1 in one cycle: give with_next to the first.
  task automatic operate(input logic [2:0] kind, input logic [31:0] key, input logic [31:0] data,
                         input logic [8:0] bucket, input logic [3:0] status, input logic [31:0] answer,
                         input logic with_next = 1'b0);
    bank_op_t op;

    op.kind   = kind;
    op.source = SOURCE_W'(next_tag * 16'd37 + 16'd5);
    op.tag    = next_tag;
    op.key    = key;
    op.data   = data;
    op.bucket = bucket;
    next_tag++;
    if (status == ST_RING) begin
      ring_expected[int'(op.tag)] = '{kind == KIND_INSERT, op.source, op.tag, key, data[VALUE_W-1:0], bucket};
    end else begin
      expected[int'(op.tag)] = '{status, op.source, key, answer};
    end

    case (status)
      ST_HIT:     begin count(LOOKUPS); count(HITS); end
      ST_MISS:    count(LOOKUPS);
      ST_STORED:  count(INSERTS);
      ST_UPDATED: begin count(INSERTS); count(HITS); end
      ST_FULL:    begin count(INSERTS); count(FULLS); end
      ST_RING:    begin count(kind == KIND_INSERT ? INSERTS : LOOKUPS); count(PROBES); end
      default:    ;
    endcase

    if (with_next) begin
      held_op = op;
      holding = 1'b1;
    end else if (holding) begin
      beats.push_back('{1'b1, held_op, op});
      holding = 1'b0;
    end else begin
      beats.push_back('{1'b0, op, '0});
    end
  endtask

  task automatic insert(input logic [31:0] key, input logic [8:0] bucket, input logic [31:0] value,
                        input logic [3:0] status, input logic with_next = 1'b0);
    operate(KIND_INSERT, key, value, bucket, status, '0, with_next);
  endtask

  task automatic lookup(input logic [31:0] key, input logic [8:0] bucket, input logic [3:0] status,
                        input logic [26:0] value = '0, input logic with_next = 1'b0);
    operate(KIND_LOOKUP, key, 32'hC0DE_0000, bucket, status, (status == ST_HIT) ? 32'(value) : '0, with_next);
  endtask

  function automatic logic [31:0] counter_address(input logic [5:0] offset);
    return 32'(CSR_BANK_BASE) | 32'(offset);
  endfunction

  task automatic counter_write(input int index, input logic [31:0] value, input logic with_next = 1'b0);
    operate(KIND_CFG_WRITE, counter_address(COUNTER_OFFSET[index]), value, '0, ST_CFG, '0, with_next);
    counter_model[index] = value;
  endtask

  // The data field of a read is not used, so it carries a pattern.
  task automatic counter_read(input int index, input logic with_next = 1'b0);
    operate(KIND_CFG_READ, counter_address(COUNTER_OFFSET[index]), 32'hDEAD_BEEF, 9'h1A5, ST_CFG,
            counter_model[index], with_next);
  endtask

  // ---------------------------------------------------------------------------
  // Waits
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain();
    int waited;

    waited = 0;
    while ((beats.size() != 0 || expected.size() != 0 || ring_expected.size() != 0) && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_CYCLES) begin
      fail($sformatf("%0d operations unsent, %0d responses and %0d ring operations missing",
                     beats.size(), expected.size(), ring_expected.size()));
      finish_run();
    end

    waited = 0;
    while ((dispatch_credits != DISPATCH_CREDITS || skid_used != 0 || ring_owed != 0 || !cfg_idle)
           && waited < SETTLE_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (dispatch_credits != DISPATCH_CREDITS) fail($sformatf("%0d dispatch credits back after drain", dispatch_credits));
    if (!cfg_idle) fail("cfg_idle low after every response was taken");
  endtask

  task automatic check_counters();
    for (int index = 0; index < COUNTERS; index++) counter_read(index);
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Reset and sweep
  // ---------------------------------------------------------------------------
  task automatic apply_reset();
    @(negedge clk);
    rst_n = 1'b0;
    phase = PHASE_OFF;
    beats.delete();
    expected.delete();
    ring_expected.delete();
    holding = 1'b0;
    for (int index = 0; index < COUNTERS; index++) counter_model[index] = '0;

    wait_cycles(RESET_GRACE);
    phase = PHASE_QUIET;
    wait_cycles(RESET_CYCLES - RESET_GRACE);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep(input int cut_after = 0);
    int waited;

    waited = 0;
    while (!cfg_sweeping && waited < SWEEP_START_MAX) begin
      @(negedge clk);
      waited++;
    end
    if (!cfg_sweeping) begin
      fail("no sweep after reset");
      finish_run();
    end

    while (cfg_sweeping && waited < SWEEP_MAX_CYCLES) begin
      if (cut_after != 0 && waited == cut_after) return;
      @(negedge clk);
      waited++;
    end
    if (cfg_sweeping) begin
      fail($sformatf("sweep still running %0d cycles after reset", waited));
      finish_run();
    end
    if (waited < SWEEP_MIN_CYCLES) fail($sformatf("sweep ended %0d cycles after reset", waited));
    phase = PHASE_RUN;
  endtask

  task automatic set_enable(input logic [3:0] value);
    drain();
    cfg_enable = value;
    wait_cycles(4);
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Counters and address decode
  // ---------------------------------------------------------------------------
  task automatic test_csr();
    logic [31:0] address;

    // Reset values
    check_counters();

    // Write and read back
    for (int index = 0; index < COUNTERS; index++) counter_write(index, 32'hA5C3_0F00 ^ (32'h0101_0101 << index));
    drain();
    check_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_write(index, ~counter_model[index]);
      drain();
      counter_read(index);
      drain();
    end

    // Unmapped offsets
    foreach (UNMAPPED_OFFSET[index]) begin
      address = counter_address(UNMAPPED_OFFSET[index]);
      operate(KIND_CFG_READ, address, '0, '0, ST_ERROR, '0);
      operate(KIND_CFG_WRITE, address, 32'h5A5A_0000 | address, '0, ST_ERROR, '0);
      drain();
    end
    check_counters();

    // Bad kind
    operate(KIND_ERROR, 32'h0BAD_C0DE, 32'hFFFF_FFFF, 9'h0F0, ST_ERROR, '0);
    operate(KIND_ERROR, counter_address(CNT_HITS), 32'h0000_0001, '0, ST_ERROR, '0);
    drain();
    check_counters();

    // Pairs
    counter_read(LOOKUPS, 1'b1);
    counter_read(FULLS);
    counter_write(HITS, 32'h1357_9BDF, 1'b1);
    counter_write(INSERTS, 32'h2468_ACE0);
    drain();
    check_counters();

    // Collector full, queue full
    rsp_hold = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < COUNTERS; index++) counter_read(index);
    end
    responses = 0;
    wait_cycles(HOLD_CYCLES);
    if (responses != COLLECT_SLOTS) begin
      fail($sformatf("%0d responses with %0d collector credits held", responses, COLLECT_SLOTS));
    end
    rsp_hold = 1'b0;
    drain();
  endtask

  // ---------------------------------------------------------------------------
  // Ring operations waiting for credits
  // ---------------------------------------------------------------------------
  // Bucket 0x155 must be full. The first probes take every ring credit and
  // the backlog waits in ring_tx. The rest of the pipeline empties, but the
  // partition must not report idle until the credits come back.
  task automatic ring_credit_hold();
    int waited;

    ring_hold = 1'b1;
    ring_sent = 0;
    for (int index = 0; index < RING_CREDITS + RING_BACKLOG; index++) begin
      insert(32'h2222_0100 + index, 9'h155, 32'h0155_0100 + index, ST_RING);
    end

    waited = 0;
    while (ring_sent < RING_CREDITS && waited < DRAIN_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    for (int hold = 0; hold < HOLD_CYCLES; hold++) begin
      @(negedge clk);
      if (cfg_idle) begin
        fail($sformatf("cfg_idle high with %0d ring operations waiting for credits", ring_expected.size()));
        break;
      end
    end
    if (ring_sent != RING_CREDITS || ring_expected.size() != RING_BACKLOG) begin
      fail($sformatf("%0d ring operations sent and %0d waiting with %0d credits held",
                     ring_sent, ring_expected.size(), RING_CREDITS));
    end

    ring_hold = 1'b0;
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Inserts, lookups and their counters
  // ---------------------------------------------------------------------------
  task automatic test_table();
    logic [31:0] key;
    logic [8:0]  bucket;

    // Empty table, one key
    lookup(32'h0000_0001, 9'h000, ST_MISS);
    insert(32'h1111_0001, 9'h000, 32'h0123_4567, ST_STORED);
    drain();
    lookup(32'h1111_0001, 9'h000, ST_HIT, 27'h0123_4567);
    drain();

    // Update keeps 27 bits
    insert(32'h1111_0001, 9'h000, 32'hF876_5432, ST_UPDATED);
    drain();
    lookup(32'h1111_0001, 9'h000, ST_HIT, 27'h076_5432);
    lookup(32'h1111_0001, 9'h001, ST_MISS);
    lookup(32'h1111_0002, 9'h000, ST_MISS);
    drain();
    check_counters();

    // Four keys of one bucket, back to back
    for (int slot = 0; slot < SLOTS; slot++) insert(32'h2222_0000 + slot, 9'h155, 32'h10 + slot, ST_STORED);
    for (int slot = 0; slot < SLOTS; slot++) lookup(32'h2222_0000 + slot, 9'h155, ST_HIT, 27'(32'h10 + slot));
    insert(32'h2222_0002, 9'h155, 32'h0ABC_DEF0, ST_UPDATED);
    lookup(32'h2222_0002, 9'h155, ST_HIT, 27'h2BC_DEF0);
    drain();
    check_counters();

    // Full bucket, probes over the ring
    insert(32'h2222_0004, 9'h155, 32'h0155_0004, ST_RING);
    lookup(32'h2222_0005, 9'h155, ST_RING);
    lookup(32'h2222_0001, 9'h155, ST_HIT, 27'h11);
    insert(32'h2222_0006, 9'h155, 32'h0155_0006, ST_RING, 1'b1);
    lookup(32'h2222_0003, 9'h155, ST_HIT, 27'h13);
    drain();
    check_counters();

    // Ring credits held
    ring_credit_hold();

    // Ring disabled
    set_enable(4'hD);
    insert(32'h2222_0007, 9'h155, 32'h0155_0007, ST_FULL);
    lookup(32'h2222_0007, 9'h155, ST_MISS);
    drain();
    check_counters();
    set_enable(4'hF);

    // Same key on req0 and req1
    insert(32'h3333_0001, 9'h1FF, 32'h0000_7777, ST_STORED, 1'b1);
    lookup(32'h3333_0001, 9'h1FF, ST_HIT, 27'h7777);
    lookup(32'h3333_0002, 9'h100, ST_MISS, '0, 1'b1);
    insert(32'h3333_0002, 9'h100, 32'h0000_8888, ST_STORED);
    insert(32'h3333_0002, 9'h100, 32'h0000_9999, ST_UPDATED, 1'b1);
    lookup(32'h3333_0002, 9'h100, ST_HIT, 27'h9999);
    drain();
    check_counters();

    // Many buckets, slow collector
    rsp_slow = 1'b1;
    for (int index = 0; index < 24; index++) begin
      key    = 32'h4444_0000 + 32'(index) * 32'h0001_0003;
      bucket = 9'(9'h040 + index * 13);
      insert(key, bucket, 32'h4000 + 32'(index), ST_STORED, index[0] == 1'b0);
    end
    for (int index = 0; index < 24; index++) begin
      key    = 32'h4444_0000 + 32'(index) * 32'h0001_0003;
      bucket = 9'(9'h040 + index * 13);
      lookup(key, bucket, ST_HIT, 27'h4000 + 27'(index), index[0] == 1'b0);
    end
    drain();
    rsp_slow = 1'b0;
    check_counters();

    // Counter wrap
    counter_write(LOOKUPS, 32'hFFFF_FFFF);
    drain();
    lookup(32'h1111_0001, 9'h000, ST_HIT, 27'h076_5432);
    drain();
    check_counters();

    // Engine disabled
    set_enable(4'hE);
    insert(32'h5555_0001, 9'h0AA, 32'h0000_1234, ST_DISABLED);
    lookup(32'h1111_0001, 9'h000, ST_DISABLED);
    insert(32'h1111_0001, 9'h000, 32'h0000_0042, ST_DISABLED);
    counter_write(PROBES, 32'h0000_00C3);
    drain();
    check_counters();
    set_enable(4'hF);
    lookup(32'h5555_0001, 9'h0AA, ST_MISS);
    lookup(32'h1111_0001, 9'h000, ST_HIT, 27'h076_5432);
    drain();
    check_counters();

    // Counters disabled
    set_enable(4'h7);
    insert(32'h6666_0001, 9'h0AB, 32'h0000_0066, ST_STORED);
    drain();
    lookup(32'h6666_0001, 9'h0AB, ST_HIT, 27'h66);
    lookup(32'h6666_0002, 9'h0AB, ST_MISS);
    insert(32'h6666_0001, 9'h0AB, 32'h0000_0067, ST_UPDATED);
    counter_write(FULLS, 32'h0000_0F0F);
    drain();
    check_counters();
    set_enable(4'hF);
    lookup(32'h6666_0001, 9'h0AB, ST_HIT, 27'h67);
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Reset in traffic and in the sweep
  // ---------------------------------------------------------------------------
  task automatic test_reset();
    for (int index = 0; index < 4; index++) insert(32'h7777_0000 + index, 9'(index * 64), 32'h70 + index, ST_STORED);
    counter_write(POOL_VISITS, 32'h0000_5555);
    drain();

    // Mid-traffic
    for (int index = 0; index < 12; index++) begin
      insert(32'h8888_0000 + index, 9'(9'h011 + index * 3), 32'h80 + index, ST_STORED, index[0] == 1'b0);
    end
    wait_cycles(5);
    apply_reset();
    wait_sweep();

    // First cycle after the sweep
    lookup(32'h7777_0000, 9'h000, ST_MISS);
    drain();
    check_counters();
    for (int index = 0; index < 4; index++) lookup(32'h7777_0000 + index, 9'(index * 64), ST_MISS);
    for (int index = 0; index < 12; index++) lookup(32'h8888_0000 + index, 9'(9'h011 + index * 3), ST_MISS);
    drain();

    // In the sweep
    insert(32'h9999_0001, 9'h033, 32'h0000_0099, ST_STORED);
    counter_write(HITS, 32'h0000_0777);
    drain();
    apply_reset();
    wait_sweep(100);
    apply_reset();
    wait_sweep();
    lookup(32'h9999_0001, 9'h033, ST_MISS);
    insert(32'h9999_0002, 9'h033, 32'h0000_009A, ST_STORED);
    drain();
    lookup(32'h9999_0002, 9'h033, ST_HIT, 27'h9A);
    drain();
    check_counters();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    for (int index = 0; index < COUNTERS; index++) counter_model[index] = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    $display("test %s, period %0.3f ns", test_name, period_ns);

    apply_reset();
    wait_sweep();

    case (test_name)
      "csr":   test_csr();
      "table": test_table();
      "reset": test_reset();
      "all": begin
        test_csr();
        apply_reset();
        wait_sweep();
        test_table();
        apply_reset();
        wait_sweep();
        test_reset();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("%0d responses checked in %0d cycles", answered, cycle);
    finish_run();
  end

endmodule
