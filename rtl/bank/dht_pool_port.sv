// =============================================================================
// dht_pool_port.sv : pool walker, request register and read capture
// =============================================================================

module dht_pool_port
  import dht_pkg::*;
  import dht_bank_pkg::*;
#(
  parameter int ENTRIES = INFLIGHT_ENTRIES,
  parameter int ENTRY_W = $clog2(ENTRIES)
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic [1:0]                     bank_id,
  input  logic [3:0]                     probe_limit,

  // Pool request
  output logic                           pool_req_valid,
  output logic [1:0]                     pool_req_cmd,
  output logic [POOL_INDEX_W-1:0]        pool_req_addr,
  output logic [BUCKET_W-1:0]            pool_req_data,
  input  logic                           pool_req_grant,

  // Pool answers
  input  logic [1:0]                     pool_rsp_valid,
  input  logic [3:0]                     pool_rsp_bank,
  input  logic [2*BUCKET_W-1:0]          pool_rsp_data,
  input  logic                           pool_rsp_alloc_valid,
  input  logic [1:0]                     pool_rsp_alloc_bank,
  input  logic                           pool_rsp_alloc_ok,
  input  logic [POOL_INDEX_W-1:0]        pool_rsp_alloc_index,
  output logic [1:0][BUCKET_W-1:0]       pool_data,

  // Walk queue
  input  logic                           walk_push,
  input  logic [ENTRY_W-1:0]             walk_push_entry,

  // Entry of the walking operation
  output logic [ENTRIES-1:0]             walker_entry,
  input  logic [KEY_W-1:0]               walker_key,
  input  logic [VALUE_W-1:0]             walker_value,
  input  logic [BUCKET_W-1:POINTER_LSB]  walker_pointer,
  output logic [ENTRIES-1:0]             walk_end,

  // Issue
  output logic                           walker_request,
  output logic                           walker_alloc,
  output logic                           walker_half,
  output logic                           walker_link_pool,
  output logic                           walker_alloc_ok,
  input  logic                           walker_take,

  // Claim
  input  logic                           claim_pool_load,
  input  logic [1:0]                     claim_pool_cmd,
  input  logic [POOL_INDEX_W-1:0]        claim_pool_addr,
  input  logic                           claim_pool_new,
  input  logic [BUCKET_W-1:0]            claim_result,
  input  logic                           walker_claim,
  input  logic                           walker_next_read,
  input  logic                           walker_next_alloc,
  input  logic                           walker_new_write,
  input  logic [POOL_INDEX_W-1:0]        walker_next_index,
  output logic                           walker_visits_ok,
  output logic [POOL_INDEX_W-1:0]        walker_current,
  output logic [POOL_INDEX_W-1:0]        walker_alloc_index,
  output logic                           busy
);

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_START,
    WALK_READ_WAIT,
    WALK_READ_READY,
    WALK_ALLOC_WAIT,
    WALK_ALLOC_READY,
    WALK_ISSUED,
    WALK_NEW_WRITE
  } walk_state_t;

  walk_state_t        state;
  logic [ENTRY_W-1:0] walker_index;
  logic [3:0]         visits;

  // ===========================================================================
  // Answer capture
  // ===========================================================================
  logic [1:0]                rsp_valid_q;
  logic [3:0]                rsp_bank_q;
  logic                      alloc_valid_q;
  logic [1:0]                alloc_bank_q;
  logic                      alloc_ok_q;
  logic [POOL_INDEX_W-1:0]   alloc_index_q;
  logic [1:0]                read_hit;
  logic                      alloc_hit;
  logic                      capture_enable;
  logic                      capture_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q   <= '0;
      alloc_valid_q <= 1'b0;
    end else begin
      rsp_valid_q   <= pool_rsp_valid;
      alloc_valid_q <= pool_rsp_alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_bank_q    <= pool_rsp_bank;
    alloc_bank_q  <= pool_rsp_alloc_bank;
    alloc_ok_q    <= pool_rsp_alloc_ok;
    alloc_index_q <= pool_rsp_alloc_index;
  end

  assign read_hit[0] = rsp_valid_q[0] && (rsp_bank_q[1:0] == bank_id);
  assign read_hit[1] = rsp_valid_q[1] && (rsp_bank_q[3:2] == bank_id);
  assign alloc_hit   = alloc_valid_q && (alloc_bank_q == bank_id);

  // Both read buses are captured whole while a read is outstanding, and the
  // capture stops in the cycle that finds this partition's answer in it.
  assign capture_enable = (state == WALK_READ_WAIT) && !(|read_hit);

  dht_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    pool_data <= pool_rsp_data;
  end

  // ===========================================================================
  // Walk queue
  // ===========================================================================
  logic               queue_empty;
  logic [ENTRY_W-1:0] queue_head;
  logic               walk_begin;

  assign walk_begin = (state == WALK_IDLE) && !queue_empty && !pool_req_valid;

  dht_bank_queue #(
    .WIDTH (ENTRY_W),
    .DEPTH (1 << ENTRY_W)
  ) u_walk_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .push_first  (walk_push),
    .data_first  (walk_push_entry),
    .push_second (1'b0),
    .data_second (walk_push_entry),
    .pop         (walk_begin),
    .head        (queue_head),
    .empty       (queue_empty)
  );

  // ===========================================================================
  // Walker
  // ===========================================================================
  logic start_load;
  logic new_write_load;
  logic walk_done;

  assign start_load     = (state == WALK_START);
  assign new_write_load = (state == WALK_NEW_WRITE) && !pool_req_valid;
  assign walk_done      = new_write_load
                          || ((state == WALK_ISSUED) && walker_claim
                              && !walker_next_read && !walker_next_alloc && !walker_new_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_begin) begin
            state <= WALK_START;
          end
        end
        WALK_START: begin
          if (walker_pointer[BUCKET_W-1]) begin
            state <= WALK_READ_WAIT;
          end else begin
            state <= WALK_ALLOC_WAIT;
          end
        end
        WALK_READ_WAIT: begin
          if (|read_hit) begin
            state <= WALK_READ_READY;
          end
        end
        WALK_READ_READY: begin
          if (walker_take) begin
            state <= WALK_ISSUED;
          end
        end
        WALK_ALLOC_WAIT: begin
          if (alloc_hit) begin
            state <= WALK_ALLOC_READY;
          end
        end
        WALK_ALLOC_READY: begin
          if (walker_take) begin
            state <= WALK_ISSUED;
          end
        end
        WALK_ISSUED: begin
          if (walker_claim) begin
            if (walker_next_read) begin
              state <= WALK_READ_WAIT;
            end else if (walker_next_alloc) begin
              state <= WALK_ALLOC_WAIT;
            end else if (walker_new_write) begin
              state <= WALK_NEW_WRITE;
            end else begin
              state <= WALK_IDLE;
            end
          end
        end
        default: begin
          if (new_write_load) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Walk position
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (walk_begin) begin
      walker_index <= queue_head;
    end

    if (start_load) begin
      walker_current   <= walker_pointer[POINTER_LSB +: POOL_INDEX_W];
      visits           <= 4'd1;
      walker_link_pool <= 1'b0;
    end else if (walker_next_read) begin
      walker_current <= walker_next_index;
      visits         <= visits + 4'd1;
    end else if (walker_next_alloc) begin
      walker_link_pool <= 1'b1;
    end

    if ((state == WALK_READ_WAIT) && (|read_hit)) begin
      walker_half <= read_hit[1];
    end

    if ((state == WALK_ALLOC_WAIT) && alloc_hit) begin
      walker_alloc_ok    <= alloc_ok_q;
      walker_alloc_index <= alloc_index_q;
    end
  end

  assign walker_visits_ok = (visits < probe_limit);
  assign walker_request   = (state == WALK_READ_READY) || (state == WALK_ALLOC_READY);
  assign walker_alloc     = (state == WALK_ALLOC_READY);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    assign walker_entry[entry] = (walker_index == ENTRY_W'(entry));
    assign walk_end[entry]     = walk_done && walker_entry[entry];
  end

  // ===========================================================================
  // Request register
  // ===========================================================================
  logic                load;
  logic                data_load;
  logic                use_new;
  logic [BUCKET_W-1:0] new_bucket;
  logic                data_clk;

  // Every claim of the walk loads the data register, whatever its outcome,
  // so that the enable does not wait for the compare.
  assign load      = claim_pool_load || start_load || new_write_load;
  assign use_new   = claim_pool_new || new_write_load;
  assign data_load = walker_claim || new_write_load;

  // A new pool bucket holds the key in slot 0 and nothing else.
  assign new_bucket = {{(BUCKET_W - SLOT_W){1'b0}}, 1'b1, walker_key, walker_value};

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_req_valid <= 1'b0;
    end else begin
      pool_req_valid <= load || (pool_req_valid && !pool_req_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (claim_pool_load) begin
      pool_req_cmd  <= claim_pool_cmd;
      pool_req_addr <= claim_pool_addr;
    end else if (start_load) begin
      pool_req_cmd  <= walker_pointer[BUCKET_W-1] ? POOL_READ : POOL_ALLOC;
      pool_req_addr <= walker_pointer[POINTER_LSB +: POOL_INDEX_W];
    end else if (new_write_load) begin
      pool_req_cmd  <= POOL_WRITE;
      pool_req_addr <= walker_alloc_index;
    end
  end

  dht_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pool_req_data <= use_new ? new_bucket : claim_result;
  end

  assign busy = (state != WALK_IDLE) || !queue_empty || pool_req_valid;

endmodule
