// =============================================================================
// dht_csr.sv : top registers, counters and barrier sequence
// =============================================================================

module dht_csr
  import dht_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [1:0]       dispatched,
  input  logic             alloc_event,

  input  logic [1:0]       csr_valid,
  input  bank_op_t [1:0]   csr_op,
  output logic [1:0]       csr_free,

  input  logic [1:0]       barrier_request,
  input  bank_op_t [1:0]   barrier_op,
  output logic             barrier_done,
  output logic             accept_enable,

  input  logic             pipeline_idle,
  input  logic             pool_idle,
  input  logic [BANKS-1:0] bank_idle,
  input  logic [BANKS-1:0] bank_sweeping,

  output logic [31:0]      seed,
  output logic [3:0]       probe_limit,
  output logic [3:0]       enable,
  output logic             cfg_clear,

  output logic             rsp_valid,
  output response_t        rsp_data,
  input  logic             rsp_pop
);

  localparam logic [2:0] IDLE_WINDOW = 3'd4;

  typedef enum logic [2:0] {
    S_RESET_SWEEP,
    S_IDLE,
    S_DRAIN,
    S_SWEEP,
    S_ANSWER
  } state_t;

  state_t           state;
  logic [BANKS-1:0] idle_sample;
  logic [BANKS-1:0] sweeping_sample;
  logic [BANKS-1:0] sweep_seen;
  logic [2:0]       idle_count;
  logic             all_idle;
  logic             sweep_over;
  logic             answer_push;
  logic [1:0]       slot_valid;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  function automatic logic mapped(input logic [KEY_W-1:0] key);
    return (key[31:12] == '0)
         & ((key[11:0] == CSR_SEED)     | (key[11:0] == CSR_PROBE_LIMIT)
          | (key[11:0] == CSR_ENABLE)   | (key[11:0] == CSR_CLEAR)
          | (key[11:0] == CSR_ACCEPTED) | (key[11:0] == CSR_POOL_ALLOCS));
  endfunction

  function automatic logic writes(input logic [2:0]       kind,
                                  input logic [KEY_W-1:0] key,
                                  input logic [11:0]      address);
    return (kind == KIND_CFG_WRITE) & (key[31:12] == '0) & (key[11:0] == address);
  endfunction

  logic [1:0] write_limit;
  logic [1:0] write_enable;
  logic [1:0] write_accepted;
  logic [1:0] write_allocs;

  for (genvar c = 0; c < 2; c++) begin : g_decode
    assign write_limit[c]    = csr_valid[c] & writes(csr_op[c].kind, csr_op[c].key, CSR_PROBE_LIMIT);
    assign write_enable[c]   = csr_valid[c] & writes(csr_op[c].kind, csr_op[c].key, CSR_ENABLE);
    assign write_accepted[c] = csr_valid[c] & writes(csr_op[c].kind, csr_op[c].key, CSR_ACCEPTED);
    assign write_allocs[c]   = csr_valid[c] & writes(csr_op[c].kind, csr_op[c].key, CSR_POOL_ALLOCS);
  end

  // ---------------------------------------------------------------------------
  // Registers and counters
  // ---------------------------------------------------------------------------
  // Channel 0 takes effect first, so channel 1 reads the value that channel
  // 0 leaves in the same cycle.
  logic [31:0] accepted_count;
  logic [31:0] alloc_count;
  logic [3:0]  limit_after0;
  logic [3:0]  enable_after0;
  logic [31:0] allocs_after0;
  logic [31:0] allocs_counted;

  assign limit_after0  = write_limit[0]  ? csr_op[0].data[3:0] : probe_limit;
  assign enable_after0 = write_enable[0] ? csr_op[0].data[3:0] : enable;
  assign allocs_after0 = write_allocs[0] ? csr_op[0].data      : alloc_count;

  assign allocs_counted = alloc_count + 32'd1;

  // ACCEPTED counts a request as it leaves the dispatch register and a
  // barrier as it is answered. Writes of ACCEPTED arrive here in that same
  // order, so a write never overwrites the count of a request accepted
  // after it, as a count taken at the request port would.
  logic [1:0]  counted;
  logic [1:0]  pair_count;
  logic        barrier_counted;
  logic [31:0] accepted_view0;
  logic [31:0] accepted_view1;
  logic [31:0] accepted_next;

  assign counted         = dispatched & {2{enable[ENABLE_COUNTERS]}};
  assign pair_count      = {1'b0, counted[0]} + {1'b0, counted[1]};
  assign barrier_counted = answer_push & enable[ENABLE_COUNTERS];

  assign accepted_view0 = accepted_count + {31'b0, counted[0]};
  assign accepted_view1 = write_accepted[0] ? csr_op[0].data + {31'b0, counted[1]}
                                            : accepted_count + {30'b0, pair_count};

  always_comb begin
    if (write_accepted[1]) begin
      accepted_next = csr_op[1].data;
    end else if (write_accepted[0]) begin
      accepted_next = accepted_view1;
    end else begin
      accepted_next = accepted_count + {30'b0, pair_count} + {31'b0, barrier_counted};
    end
  end

  logic        seed_write;
  logic        apply;
  bank_op_t    barrier_head;

  // The barrier stays at the head of its channel until barrier_done, so its
  // fields are read straight from decode.
  assign barrier_head = barrier_request[0] ? barrier_op[0] : barrier_op[1];
  assign seed_write   = (barrier_head.key[11:0] == CSR_SEED);
  assign apply        = (state == S_DRAIN) & (idle_count == IDLE_WINDOW);

  // Barrier fields not needed here
  logic unused_barrier;
  assign unused_barrier = ^{barrier_head.kind, barrier_head.bucket};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed           <= SEED_RESET;
      probe_limit    <= PROBE_LIMIT_RESET;
      enable         <= ENABLE_RESET;
      accepted_count <= '0;
      alloc_count    <= '0;
    end else begin
      if (apply & seed_write) begin
        seed <= barrier_head.data;
      end

      probe_limit <= write_limit[1]  ? csr_op[1].data[3:0] : limit_after0;
      enable      <= write_enable[1] ? csr_op[1].data[3:0] : enable_after0;

      accepted_count <= accepted_next;

      if (write_allocs[1]) begin
        alloc_count <= csr_op[1].data;
      end else if (write_allocs[0]) begin
        alloc_count <= csr_op[0].data;
      end else if (enable[ENABLE_COUNTERS] & alloc_event) begin
        alloc_count <= allocs_counted;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  response_t [1:0] answer;

  for (genvar c = 0; c < 2; c++) begin : g_answer
    logic [3:0]  view_limit;
    logic [3:0]  view_enable;
    logic [31:0] view_accepted;
    logic [31:0] view_allocs;
    logic [31:0] value;

    if (c == 0) begin : g_first
      assign view_limit    = probe_limit;
      assign view_enable   = enable;
      assign view_accepted = accepted_view0;
      assign view_allocs   = alloc_count;
    end else begin : g_second
      assign view_limit    = limit_after0;
      assign view_enable   = enable_after0;
      assign view_accepted = accepted_view1;
      assign view_allocs   = allocs_after0;
    end

    always_comb begin
      case (csr_op[c].key[11:0])
        CSR_SEED:        value = seed;
        CSR_PROBE_LIMIT: value = {28'b0, view_limit};
        CSR_ENABLE:      value = {28'b0, view_enable};
        CSR_ACCEPTED:    value = view_accepted;
        CSR_POOL_ALLOCS: value = view_allocs;
        default:         value = '0;
      endcase
    end

    assign answer[c].status = mapped(csr_op[c].key) ? ST_CFG : ST_ERROR;
    assign answer[c].source = csr_op[c].source;
    assign answer[c].tag    = csr_op[c].tag;
    assign answer[c].key    = csr_op[c].key;
    assign answer[c].data   = (mapped(csr_op[c].key) & (csr_op[c].kind == KIND_CFG_READ)) ? value : '0;
  end

  // ---------------------------------------------------------------------------
  // Barrier sequence
  // ---------------------------------------------------------------------------
  // Partition idle flags and credits come back through two registers, so
  // the drain waits for IDLE_WINDOW consecutive idle cycles. The sweep is
  // taken as ended only after every partition has been seen sweeping.
  always_ff @(posedge clk) begin
    idle_sample     <= bank_idle;
    sweeping_sample <= bank_sweeping;
  end

  assign all_idle    = pipeline_idle & pool_idle & (&idle_sample);
  assign sweep_over  = (&sweep_seen) & !(|sweeping_sample);
  assign answer_push = (state == S_ANSWER) & !slot_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= S_RESET_SWEEP;
      idle_count <= '0;
      sweep_seen <= '0;
      cfg_clear  <= 1'b0;
    end else begin
      cfg_clear <= apply;

      if (apply) begin
        sweep_seen <= '0;
      end else begin
        sweep_seen <= sweep_seen | sweeping_sample;
      end

      if ((state == S_DRAIN) & all_idle & (idle_count != IDLE_WINDOW)) begin
        idle_count <= idle_count + 3'd1;
      end else begin
        idle_count <= '0;
      end

      if ((state == S_RESET_SWEEP) & sweep_over) begin
        state <= S_IDLE;
      end else if ((state == S_IDLE) & (|barrier_request)) begin
        state <= S_DRAIN;
      end else if (apply) begin
        state <= S_SWEEP;
      end else if ((state == S_SWEEP) & sweep_over) begin
        state <= S_ANSWER;
      end else if (answer_push) begin
        state <= S_IDLE;
      end
    end
  end

  assign barrier_done  = answer_push;
  assign accept_enable = (state != S_RESET_SWEEP);

  // ---------------------------------------------------------------------------
  // Response slots
  // ---------------------------------------------------------------------------
  // One slot per channel. The barrier answers only with the dispatch
  // register empty, and takes slot 0. A new pair is let in only when both
  // slots are empty, which is enough for configuration traffic.
  response_t        barrier_answer;
  logic [1:0]       slot_load;
  response_t [1:0]  slot;
  logic [1:0]       slot_pop;

  assign barrier_answer.status = ST_CFG;
  assign barrier_answer.source = barrier_head.source;
  assign barrier_answer.tag    = barrier_head.tag;
  assign barrier_answer.key    = barrier_head.key;
  assign barrier_answer.data   = '0;

  assign slot_load[0] = csr_valid[0] | answer_push;
  assign slot_load[1] = csr_valid[1];
  assign slot_pop[0]  = rsp_pop & slot_valid[0];
  assign slot_pop[1]  = rsp_pop & !slot_valid[0];

  for (genvar c = 0; c < 2; c++) begin : g_slot
    logic      slot_clk;
    response_t value;

    dht_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (slot_load[c]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    if (c == 0) begin : g_first
      always_ff @(posedge slot_clk) begin
        value <= csr_valid[0] ? answer[0] : barrier_answer;
      end
    end else begin : g_second
      always_ff @(posedge slot_clk) begin
        value <= answer[1];
      end
    end

    assign slot[c] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_pop) | slot_load;
    end
  end

  assign rsp_valid = |slot_valid;
  assign rsp_data  = slot_valid[0] ? slot[0] : slot[1];
  assign csr_free  = ((slot_valid == 2'b00) & (csr_valid == 2'b00)) ? 2'd2 : 2'd0;

endmodule
