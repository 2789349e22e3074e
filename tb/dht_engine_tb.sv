// =============================================================================
// dht_engine_tb.sv : self-checking testbench of dht_engine
// =============================================================================

`timescale 1ns/1ps

module dht_engine_tb;

  import dht_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  localparam int MAX_OPS          = 32768;
  localparam int MAX_ERRORS       = 5;
  localparam int HANG_CYCLES      = 3000;
  localparam int SWEEP_MIN_CYCLES = 268;
  localparam int SWEEP_MAX_CYCLES = 320;
  localparam int BUS_STAGES       = 4;
  localparam int LATENCY_LIMIT    = 13;
  localparam real HOT_LIMIT       = 2.0;
  localparam real OPS_LIMIT       = (INFLIGHT_ENTRIES >= 3) ? 1.8 : 1.5;

  // Check modes of the case files
  localparam logic [1:0] MODE_EXACT           = 2'd0;
  localparam logic [1:0] MODE_ANY_DATA        = 2'd1;
  localparam logic [1:0] MODE_CONSISTENT      = 2'd2;
  localparam logic [1:0] MODE_CONSISTENT_FULL = 2'd3;

  localparam int STATE_IDLE     = 0;
  localparam int STATE_PENDING  = 1;
  localparam int STATE_ANSWERED = 2;
  localparam int STATE_LOST     = 3;

  // ---------------------------------------------------------------------------
  // Clock and ports
  // ---------------------------------------------------------------------------
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                noc_req0_valid = 1'b0;
  logic                noc_req0_ready;
  logic [REQ_W-1:0]    noc_req0_data  = '0;
  logic                noc_req1_valid = 1'b0;
  logic                noc_req1_ready;
  logic [REQ_W-1:0]    noc_req1_data  = '0;
  logic                noc_rsp0_valid;
  logic                noc_rsp0_ready = 1'b1;
  logic [RSP_W-1:0]    noc_rsp0_data;
  logic                noc_rsp1_valid;
  logic                noc_rsp1_ready = 1'b1;
  logic [RSP_W-1:0]    noc_rsp1_data;
  logic [271:0]        hif_tx_in      = '0;
  logic [271:0]        hif_tx_out;
  logic                scan_en        = 1'b0;
  logic [19:0]         scan_in        = '0;
  logic [19:0]         scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  dht_engine dut (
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
  // Bench state
  // ---------------------------------------------------------------------------
  string test_name;
  string case_folder;
  logic  verbose;
  int    cycle;
  int    watchdog_cycles;
  int    errors;
  logic  finished = 1'b0;
  int    last_progress;

  // Requests in file order, which is acceptance order
  logic [REQ_W-1:0] op_request    [MAX_OPS];
  logic [3:0]       op_mode       [MAX_OPS];
  logic [3:0]       op_status     [MAX_OPS];
  logic [31:0]      op_data       [MAX_OPS];
  int               op_state      [MAX_OPS];
  int               op_accepted   [MAX_OPS];
  logic [3:0]       seen_status   [MAX_OPS];
  logic [31:0]      seen_data     [MAX_OPS];
  int               op_latency    [MAX_OPS];
  int               op_limit      [MAX_OPS];
  int               op_companion  [MAX_OPS];
  logic             op_limited    [MAX_OPS];
  int               op_count;
  int               accept_count;
  int               check_from;
  int               pending_count;
  int               consistency_checks;
  int               pending [logic [27:0]];

  // Driver
  int present_index [2];
  logic present_valid [2];

  // Reset and sweep
  logic armed;
  int   reset_samples;
  logic reset_sampled;
  logic in_sweep;
  int   since_reset;
  int   sweep_cycles_max;
  int   sweep_cycles_min;

  int   reset_timer;
  int   reset_left;
  int   reset_length;

  // Response channels
  logic            hold_valid [2];
  logic [RSP_W-1:0] hold_data [2];
  int  low_cycles [2];
  int  low_percent;

  // Bus
  logic [271:0] bus_history [16];
  int bus_lag_max;

  // Figures
  int  latency_max;
  int  hot_first;
  int  hot_last;
  int  hot_count;
  real hot_worst;
  int  window_cycle;
  int  window_accepts;
  real ops_per_cycle;

  // Consistency map: key to value, for keys known to be stored
  logic [26:0] stored [logic [31:0]];

  // ---------------------------------------------------------------------------
  // Reporting
  // ---------------------------------------------------------------------------
  function automatic string status_name(input logic [3:0] status);
    case (status)
      ST_STORED:   return "STORED";
      ST_UPDATED:  return "UPDATED";
      ST_HIT:      return "HIT";
      ST_MISS:     return "MISS";
      ST_FULL:     return "FULL";
      ST_DISABLED: return "DISABLED";
      ST_ERROR:    return "ERROR";
      ST_CFG:      return "CFG";
      default:     return $sformatf("0x%0h", status);
    endcase
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
    wait (0);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  function automatic string describe(input int index);
    request_t request;
    request = request_t'(op_request[index]);
    return $sformatf("op %0d (opcode %0d key %08h data %08h source %03h tag %04h)", index,
                     request.opcode, request.key, request.data, request.source, request.tag);
  endfunction

  // ---------------------------------------------------------------------------
  // Response checks
  // ---------------------------------------------------------------------------
  task automatic check_response(input int channel, input logic [RSP_W-1:0] word);
    response_t response;
    request_t  request;
    logic [27:0] id;
    int index;
    logic [1:0] mode;

    response = response_t'(word);
    id = {response.source, response.tag};
    if (verbose) $display("cycle %0d: channel %0d responds %s %08h to %03h/%04h", cycle, channel,
                          status_name(response.status), response.data, response.source, response.tag);
    if (!pending.exists(id)) begin
      fail($sformatf("channel %0d: response %024h matches no request in flight", channel, word));
      return;
    end
    index = pending[id];
    pending.delete(id);
    pending_count--;
    op_state[index] = STATE_ANSWERED;
    seen_status[index] = response.status;
    seen_data[index] = response.data;
    request = request_t'(op_request[index]);
    mode = op_mode[index][1:0];

    if (response.key != request.key) begin
      fail($sformatf("%s: response key %08h", describe(index), response.key));
    end

    case (mode)
      MODE_EXACT: begin
        if (response.status != op_status[index] || response.data != op_data[index]) begin
          fail($sformatf("%s on channel %0d: expected %s %08h, seen %s %08h", describe(index), channel,
                         status_name(op_status[index]), op_data[index],
                         status_name(response.status), response.data));
        end
      end
      MODE_ANY_DATA: begin
        if (response.status != op_status[index]) begin
          fail($sformatf("%s: expected %s, seen %s", describe(index),
                         status_name(op_status[index]), status_name(response.status)));
        end
      end
      default: begin
        if (request.opcode == OPC_INSERT) begin
          if (!(response.status inside {ST_STORED, ST_UPDATED}) &&
              !(response.status == ST_FULL && mode == MODE_CONSISTENT_FULL)) begin
            fail($sformatf("%s: insert answered %s", describe(index), status_name(response.status)));
          end else if (response.data != 0) begin
            fail($sformatf("%s: insert answered with data %08h", describe(index), response.data));
          end
        end else if (response.status == ST_HIT) begin
          if (response.data[31:VALUE_W] != 0) begin
            fail($sformatf("%s: HIT data %08h is wider than a value", describe(index), response.data));
          end
        end else if (response.status != ST_MISS || response.data != 0) begin
          fail($sformatf("%s: lookup answered %s %08h", describe(index),
                         status_name(response.status), response.data));
        end
      end
    endcase

    op_latency[index] = cycle - op_accepted[index];
    if (op_limited[index]) check_limit(index);

    if (op_mode[index][2]) begin
      if (cycle - op_accepted[index] > latency_max) latency_max = cycle - op_accepted[index];
    end
    if (op_mode[index][3]) begin
      if (hot_count == 0) hot_first = cycle;
      hot_last = cycle;
      hot_count++;
    end
  endtask

  // Replays the operations since the last check in acceptance order, to
  // judge the answers whose order is free.
  task automatic check_consistency();
    request_t request;
    logic [26:0] value;
    logic present;

    for (int index = check_from; index < accept_count; index++) begin
      if (op_state[index] != STATE_ANSWERED) continue;
      request = request_t'(op_request[index]);
      value = request.data[VALUE_W-1:0];
      present = stored.exists(request.key);

      if (request.opcode == OPC_CFG_WRITE && seen_status[index] == ST_CFG &&
          (request.key == 32'(CSR_SEED) || request.key == 32'(CSR_CLEAR))) begin
        stored.delete();
        continue;
      end
      if (request.opcode != OPC_INSERT && request.opcode != OPC_LOOKUP) continue;

      if (op_mode[index][1]) begin
        consistency_checks++;
        if (request.opcode == OPC_INSERT) begin
          if (seen_status[index] == ST_STORED && present) begin
            fail($sformatf("%s: STORED, but the key was already stored", describe(index)));
          end else if (seen_status[index] == ST_UPDATED && !present) begin
            fail($sformatf("%s: UPDATED, but the key was not stored", describe(index)));
          end
        end else if (seen_status[index] == ST_HIT) begin
          if (!present) begin
            fail($sformatf("%s: HIT on a key that no insert stored", describe(index)));
          end else if (seen_data[index][VALUE_W-1:0] != stored[request.key]) begin
            fail($sformatf("%s: HIT %07h, the last stored value is %07h", describe(index),
                           seen_data[index][VALUE_W-1:0], stored[request.key]));
          end
        end else if (present) begin
          fail($sformatf("%s: MISS on a stored key", describe(index)));
        end
      end

      if (request.opcode == OPC_INSERT && seen_status[index] inside {ST_STORED, ST_UPDATED}) begin
        stored[request.key] = value;
      end
    end
    check_from = accept_count;
  endtask

  // ---------------------------------------------------------------------------
  // One clock cycle
  // ---------------------------------------------------------------------------
  // Everything is sampled and driven at the falling edge, so the values seen
  // here are those that the next rising edge transfers.
  task automatic monitor();
    logic [RSP_W-1:0] data [2];
    logic valid [2];
    logic ready [2];
    int lag;

    // Pass-through bus
    bus_history[cycle % 16] = hif_tx_in;
    if (cycle >= 16) begin
      lag = -1;
      for (int d = 1; d < 16; d++) begin
        if (lag < 0 && hif_tx_out == bus_history[(cycle - d) % 16]) lag = d;
      end
      if (lag < 0) begin
        fail($sformatf("hif_tx_out %068h matches no recent hif_tx_in", hif_tx_out));
      end else begin
        if (lag > bus_lag_max) bus_lag_max = lag;
        if (lag != BUS_STAGES) fail($sformatf("hif_tx_out follows hif_tx_in by %0d cycles", lag));
      end
    end

    if (!armed) return;

    valid[0] = noc_rsp0_valid;
    valid[1] = noc_rsp1_valid;
    ready[0] = noc_rsp0_ready;
    ready[1] = noc_rsp1_ready;
    data[0]  = noc_rsp0_data;
    data[1]  = noc_rsp1_data;

    // Reset and sweep
    if (reset_sampled) begin
      in_sweep = 1'b1;
      since_reset = 0;
      for (int c = 0; c < 2; c++) hold_valid[c] = 1'b0;
    end else if (in_sweep) begin
      since_reset++;
    end
    if (in_sweep) begin
      if (noc_req0_ready || noc_req1_ready) begin
        if (reset_sampled) begin
          fail("request ready is high after rst_n was sampled low");
        end else if (since_reset < SWEEP_MIN_CYCLES) begin
          fail($sformatf("request ready rose %0d cycles after reset, before the sweep can end", since_reset));
        end
        in_sweep = 1'b0;
        if (since_reset > sweep_cycles_max) sweep_cycles_max = since_reset;
        if (since_reset < sweep_cycles_min) sweep_cycles_min = since_reset;
        last_progress = cycle;
      end else if (since_reset > SWEEP_MAX_CYCLES) begin
        fail($sformatf("request ready still low %0d cycles after reset", since_reset));
        in_sweep = 1'b0;
      end
      if (valid[0] || valid[1]) fail("response valid during reset or the sweep");
    end
    if (noc_req0_ready !== noc_req1_ready) begin
      fail($sformatf("request ready differs between channels (%b %b)", noc_req0_ready, noc_req1_ready));
    end

    // Responses hold until they transfer
    for (int c = 0; c < 2; c++) begin
      if (hold_valid[c] && (!valid[c] || data[c] !== hold_data[c])) begin
        fail($sformatf("channel %0d: response %024h changed to %b %024h before its transfer", c,
                       hold_data[c], valid[c], data[c]));
      end
      hold_valid[c] = valid[c] && !ready[c] && !in_sweep;
      hold_data[c] = data[c];
    end

    // Request transfers, channel 0 first
    if (!in_sweep && noc_req0_ready && noc_req0_valid) begin
      accept(0);
    end
    if (!in_sweep && noc_req1_ready && noc_req1_valid) begin
      accept(1);
    end

    // Response transfers
    if (!in_sweep) begin
      for (int c = 0; c < 2; c++) begin
        if (valid[c] && ready[c]) begin
          check_response(c, data[c]);
          last_progress = cycle;
        end
      end
    end
  endtask

  task automatic accept(input int channel);
    int index;
    request_t request;
    index = present_index[channel];
    if (!present_valid[channel] || index < 0) begin
      fail($sformatf("channel %0d transferred a request that was not presented", channel));
      return;
    end
    if (index != accept_count) begin
      fail($sformatf("channel %0d accepted op %0d out of order, %0d expected next", channel, index, accept_count));
    end
    request = request_t'(op_request[index]);
    accept_count = index + 1;
    op_state[index] = STATE_PENDING;
    op_accepted[index] = cycle;
    if (pending.exists({request.source, request.tag})) begin
      fail($sformatf("%s: source and tag already in flight", describe(index)));
    end
    pending[{request.source, request.tag}] = index;
    if (verbose) $display("cycle %0d: channel %0d accepts %s", cycle, channel, describe(index));
    pending_count++;
    present_valid[channel] = 1'b0;
    last_progress = cycle;
  endtask

  task automatic drive_channels();
    noc_req0_valid = present_valid[0];
    noc_req1_valid = present_valid[1];
    noc_req0_data  = present_valid[0] ? op_request[present_index[0]] : noc_req0_data;
    noc_req1_data  = present_valid[1] ? op_request[present_index[1]] : noc_req1_data;
  endtask

  task automatic step();
    logic reset_starts;

    // Timed reset, which can fall while a request waits for ready
    reset_starts = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) rst_n = 1'b1;
    end
    if (reset_timer > 0) begin
      reset_timer--;
      if (reset_timer == 0) begin
        rst_n = 1'b0;
        reset_left = reset_length;
        reset_starts = 1'b1;
      end
    end

    for (int word = 0; word < 8; word++) hif_tx_in[word * 32 +: 32] = $urandom();
    hif_tx_in[271:256] = 16'($urandom());
    for (int c = 0; c < 2; c++) begin
      logic ready;
      if (low_cycles[c] > 0) begin
        ready = 1'b0;
        low_cycles[c]--;
      end else begin
        ready = $urandom_range(99) >= low_percent;
      end
      if (c == 0) noc_rsp0_ready = ready;
      else noc_rsp1_ready = ready;
    end
    drive_channels();

    // Nothing is offered at the edge that first samples the reset, so that
    // no transfer is left half counted.
    if (reset_starts) begin
      noc_req0_valid = 1'b0;
      noc_req1_valid = 1'b0;
    end

    monitor();

    // The first reset is given a few cycles to act, because the state is
    // arbitrary before it. Later resets are judged from their first sample.
    reset_sampled = !rst_n;
    if (!rst_n) begin
      reset_samples++;
      if (reset_samples >= 4) armed = 1'b1;
      lose_pending();
    end

    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles", cycle));
      finish_run();
    end
    if (pending_count == 0 && !present_valid[0] && !present_valid[1] && !in_sweep) last_progress = cycle;
    if (cycle - last_progress > HANG_CYCLES) begin
      fail($sformatf("no transfer for %0d cycles with %0d responses outstanding", HANG_CYCLES, pending_count));
      finish_run();
    end

    @(negedge clk);
    cycle++;
    drive_channels();
  endtask

  task automatic lose_pending();
    for (int index = check_from; index < accept_count; index++) begin
      if (op_state[index] == STATE_PENDING) op_state[index] = STATE_LOST;
    end
    pending.delete();
    pending_count = 0;
    stored.delete();
    check_from = accept_count;
  endtask

  // ---------------------------------------------------------------------------
  // Case file commands
  // ---------------------------------------------------------------------------
  task automatic present_pair(input string line);
    string command;
    int valid [2];
    logic [REQ_W-1:0] request [2];
    int mode [2];
    int status [2];
    logic [31:0] data [2];
    int fields;

    fields = $sscanf(line, "%s %d %h %h %h %h %d %h %h %h %h", command,
                     valid[0], request[0], mode[0], status[0], data[0],
                     valid[1], request[1], mode[1], status[1], data[1]);
    if (fields != 11) begin
      fail($sformatf("bad case line: %s", line));
      finish_run();
    end
    for (int c = 0; c < 2; c++) begin
      present_valid[c] = 1'b0;
      present_index[c] = -1;
      if (valid[c] != 0) begin
        if (op_count >= MAX_OPS) begin
          fail("case file holds too many requests");
          finish_run();
        end
        op_request[op_count]   = request[c];
        op_mode[op_count]      = 4'(mode[c]);
        op_status[op_count]    = 4'(status[c]);
        op_data[op_count]      = data[c];
        op_state[op_count]     = STATE_IDLE;
        op_limited[op_count]   = 1'b0;
        op_companion[op_count] = -1;
        present_index[c] = op_count;
        present_valid[c] = 1'b1;
        op_count++;
      end
    end
    drive_channels();
    while (present_valid[0] || present_valid[1]) step();
  endtask

  task automatic quiesce();
    present_valid[0] = 1'b0;
    present_valid[1] = 1'b0;
    while (pending_count > 0 || in_sweep || reset_timer > 0 || reset_left > 0) step();
    check_consistency();
  endtask

  task automatic apply_reset(input int cycles);
    present_valid[0] = 1'b0;
    present_valid[1] = 1'b0;
    rst_n = 1'b0;
    step();
    // A request stays offered through the rest of the reset.
    present_index[0] = op_count;
    op_request[op_count] = {OPC_LOOKUP, 12'hFFF, 16'hFFFF, 32'h0, 32'h0, 32'h0};
    present_valid[0] = cycles > 1;
    for (int i = 1; i < cycles; i++) step();
    present_valid[0] = 1'b0;
    present_index[0] = -1;
    rst_n = 1'b1;
  endtask

  task automatic end_hot_sequence();
    real interval;
    if (hot_count < 2) begin
      fail("hot-bucket sequence has fewer than two completions");
      return;
    end
    interval = real'(hot_last - hot_first) / real'(hot_count - 1);
    $display("hot-bucket sequence: %0d completions, %0.3f cycles apart", hot_count, interval);
    if (interval > hot_worst) hot_worst = interval;
    hot_count = 0;
  endtask

  // A latency limit relative to a reference request answered earlier on the
  // same path, so that it holds at any pipeline depth. With a companion, the
  // limit counts from the companion's latency instead, because operations
  // that share a pair leave dispatch together and a stall ahead of the
  // partitions then delays both alike.
  task automatic set_limit(input int index, input int reference, input int extra,
                           input int companion, input int reference_companion);
    int base;
    base = 0;
    if (reference >= 0) begin
      if (op_state[reference] != STATE_ANSWERED ||
          (reference_companion >= 0 && op_state[reference_companion] != STATE_ANSWERED)) begin
        fail($sformatf("%s: reference for a latency limit has no answer", describe(reference)));
        return;
      end
      base = op_latency[reference];
      if (reference_companion >= 0) base -= op_latency[reference_companion];
    end
    op_limit[index]     = base + extra;
    op_limited[index]   = 1'b1;
    op_companion[index] = companion;
    if (op_state[index] == STATE_ANSWERED) check_limit(index);
  endtask

  task automatic check_limit(input int index);
    int limit;
    limit = op_limit[index];
    if (op_companion[index] >= 0) begin
      // Answered ahead of its companion, so within any limit above it
      if (op_state[op_companion[index]] != STATE_ANSWERED) return;
      limit += op_latency[op_companion[index]];
    end
    $display("op %0d: answered after %0d cycles, limit %0d", index, op_latency[index], limit);
    if (op_latency[index] > limit) begin
      fail($sformatf("%s: answered after %0d cycles, the limit is %0d", describe(index),
                     op_latency[index], limit));
    end
  endtask

  task automatic run_case(input string path);
    int file;
    string line;
    string command;
    int argument [5];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      finish_run();
    end

    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      argument[3] = -1;
      argument[4] = -1;
      void'($sscanf(line, "%s %d %d %d %d %d", command, argument[0], argument[1], argument[2],
                    argument[3], argument[4]));
      case (command)
        "P": present_pair(line);
        "I": begin
          present_valid[0] = 1'b0;
          present_valid[1] = 1'b0;
          for (int i = 0; i < argument[0]; i++) step();
        end
        "Q": quiesce();
        "R": apply_reset(argument[0]);
        "T": begin
          reset_timer = argument[0];
          reset_length = argument[1];
        end
        "B": begin
          low_cycles[0] = argument[0];
          low_cycles[1] = argument[1];
          low_percent = argument[2];
        end
        "L": set_limit(argument[0], argument[1], argument[2], argument[3], argument[4]);
        "D": begin
          if (op_state[argument[0]] != STATE_ANSWERED) begin
            fail($sformatf("%s has not been answered by its deadline", describe(argument[0])));
          end
        end
        "G": begin
          if (op_accepted[argument[0]] - op_accepted[argument[1]] != argument[2]) begin
            fail($sformatf("%s transferred %0d cycles after op %0d, %0d expected", describe(argument[0]),
                           op_accepted[argument[0]] - op_accepted[argument[1]], argument[1], argument[2]));
          end
        end
        "M": begin
          if (argument[0] == 1) begin
            window_cycle = cycle;
            window_accepts = accept_count;
          end else if (argument[0] == 2) begin
            ops_per_cycle = real'(accept_count - window_accepts) / real'(cycle - window_cycle);
            $display("FIGURE ops_per_cycle %0.3f", ops_per_cycle);
            if (ops_per_cycle < OPS_LIMIT) begin
              fail($sformatf("ops_per_cycle %0.3f is below %0.2f", ops_per_cycle, OPS_LIMIT));
            end
          end else begin
            end_hot_sequence();
          end
        end
        "X": watchdog_cycles = argument[0];
        "E": begin
          quiesce();
          for (int i = 0; i < 32; i++) step();
          $fclose(file);
          return;
        end
        default: begin
          fail($sformatf("unknown case command: %s", line));
          finish_run();
        end
      endcase
    end
    $fclose(file);
    fail("case file ends without E");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    cycle = 0;
    errors = 0;
    watchdog_cycles = 100000;
    last_progress = 0;
    op_count = 0;
    accept_count = 0;
    check_from = 0;
    pending_count = 0;
    consistency_checks = 0;
    armed = 1'b0;
    reset_samples = 0;
    reset_timer = 0;
    reset_left = 0;
    reset_length = 0;
    reset_sampled = 1'b0;
    in_sweep = 1'b0;
    since_reset = 0;
    sweep_cycles_max = 0;
    sweep_cycles_min = 1 << 30;
    low_cycles[0] = 0;
    low_cycles[1] = 0;
    low_percent = 0;
    bus_lag_max = 0;
    latency_max = 0;
    hot_count = 0;
    hot_worst = 0.0;
    for (int c = 0; c < 2; c++) begin
      present_valid[c] = 1'b0;
      present_index[c] = -1;
      hold_valid[c] = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    verbose = $test$plusargs("verbose");
    $display("test %s, period %0.3f ns, %0d in-flight entries", test_name, period_ns, INFLIGHT_ENTRIES);

    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";

    @(negedge clk);
    run_case({case_folder, "/", test_name, ".txt"});

    // Figures
    if (bus_lag_max == 0) fail("the pass-through bus was never checked");
    $display("FIGURE bus_latency %0d", bus_lag_max);
    if (sweep_cycles_max > 0) $display("reset to ready: %0d to %0d cycles", sweep_cycles_min, sweep_cycles_max);
    if (latency_max > 0) begin
      $display("FIGURE first_bucket_latency %0d", latency_max);
      if (latency_max > LATENCY_LIMIT) fail($sformatf("first-bucket latency %0d exceeds %0d", latency_max, LATENCY_LIMIT));
    end
    if (hot_worst > 0.0) begin
      $display("FIGURE hot_bucket_interval %0.3f", hot_worst);
      if (hot_worst > HOT_LIMIT) fail($sformatf("hot-bucket interval %0.3f exceeds %0.1f", hot_worst, HOT_LIMIT));
    end
    if (consistency_checks > 0) $display("%0d order-free answers checked for consistency", consistency_checks);
    $display("%0d requests accepted in %0d cycles", accept_count, cycle);
    finish_run();
  end

endmodule
