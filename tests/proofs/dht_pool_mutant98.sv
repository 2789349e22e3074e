// =============================================================================
// dht_pool_mutant98.sv : pool, alloc_wait hold arm with bit 0 stuck high
// =============================================================================

module dht_pool_mutant98
  import dht_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               clear,

  input  logic [BANKS-1:0]                   req_valid,
  input  logic [BANKS-1:0][1:0]              req_cmd,
  input  logic [BANKS-1:0][POOL_INDEX_W-1:0] req_addr,
  input  logic [BANKS-1:0][BUCKET_W-1:0]     req_data,
  output logic [BANKS-1:0]                   req_grant,

  output logic [1:0]                         rsp_valid,
  output logic [1:0][1:0]                    rsp_bank,
  output logic [1:0][BUCKET_W-1:0]           rsp_data,

  output logic                               alloc_valid,
  output logic [1:0]                         alloc_bank,
  output logic                               alloc_ok,
  output logic [POOL_INDEX_W-1:0]            alloc_index,

  output logic                               alloc_event,
  output logic                               idle
);

  localparam int POOL_BUCKETS = 1 << POOL_INDEX_W;
  localparam int GROUP_W      = 16;
  localparam int GROUPS       = POOL_BUCKETS / GROUP_W;
  localparam int GROUP_SEL_W  = $clog2(GROUPS);
  localparam int OFFSET_W     = $clog2(GROUP_W);

  function automatic logic [BANKS-1:0] rotate_pick(input logic [BANKS-1:0] requests,
                                                   input logic [1:0]       start);
    logic [BANKS-1:0] grant;
    logic             found;
    grant = '0;
    found = 1'b0;
    for (int step = 0; step < BANKS; step++) begin
      logic [1:0] candidate;
      candidate = start + 2'(step);
      if (requests[candidate] & !found) begin
        grant[candidate] = 1'b1;
        found            = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] encode(input logic [BANKS-1:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int p = 0; p < BANKS; p++) begin
      if (onehot[p]) begin
        index = index | 2'(p);
      end
    end
    return index;
  endfunction

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // One winner for the SRAMs and one for the allocator. A partition granted
  // in this cycle changes its request in the next, so it is not granted
  // again until the cycle after.
  logic [BANKS-1:0] access_requests;
  logic [BANKS-1:0] access_winner;
  logic [BANKS-1:0] access_select;
  logic [1:0]       access_start;
  logic [BANKS-1:0] alloc_requests;
  logic [BANKS-1:0] alloc_winner;
  logic [BANKS-1:0] alloc_select;
  logic [1:0]       alloc_start;
  logic             alloc_ready;
  logic             alloc_take;

  for (genvar p = 0; p < BANKS; p++) begin : g_request
    logic eligible;

    assign eligible           = req_valid[p] & !req_grant[p];
    assign access_requests[p] = eligible & (req_cmd[p] != POOL_ALLOC);
    assign alloc_requests[p]  = eligible & (req_cmd[p] == POOL_ALLOC) & alloc_ready;
  end

  assign access_winner = rotate_pick(access_requests, access_start);
  assign alloc_winner  = rotate_pick(alloc_requests, alloc_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_select <= '0;
      alloc_select  <= '0;
      req_grant     <= '0;
      access_start  <= '0;
      alloc_start   <= '0;
    end else begin
      access_select <= access_winner;
      alloc_select  <= alloc_winner;
      req_grant     <= access_winner | alloc_winner;
      if (|access_winner) begin
        access_start <= encode(access_winner) + 2'd1;
      end
      if (|alloc_winner) begin
        alloc_start <= encode(alloc_winner) + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request select
  // ---------------------------------------------------------------------------
  // The granted request goes from the partition's output register through
  // one four-to-one select straight into the input register of the SRAM
  // that holds the bucket (index bit 8).
  logic                    select_write;
  logic [POOL_INDEX_W-1:0] select_addr;
  logic [BUCKET_W-1:0]     select_data;
  logic [1:0]              select_bank;
  logic                    access;

  always_comb begin
    select_write = 1'b0;
    select_addr  = '0;
    select_data  = '0;
    for (int p = 0; p < BANKS; p++) begin
      select_write = select_write | (access_select[p] & (req_cmd[p] == POOL_WRITE));
      select_addr  = select_addr | (req_addr[p] & {POOL_INDEX_W{access_select[p]}});
      select_data  = select_data | (req_data[p] & {BUCKET_W{access_select[p]}});
    end
  end

  assign access      = |access_select;
  assign select_bank = encode(access_select);

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  logic [1:0] sram_ce;
  logic [1:0] read_pending;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic                we;
    logic [ROW_W-1:0]    addr;
    logic [BUCKET_W-1:0] wdata;
    logic [1:0]          bank;
    logic [BUCKET_W-1:0] rdata;
    logic [1:0]          read_bank;
    logic [BUCKET_W-1:0] read_data;
    logic                hit;
    logic                input_clk;
    logic                output_clk;

    assign hit = access & (select_addr[ROW_W] == 1'(s));

    dht_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (hit),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      we    <= select_write;
      addr  <= select_addr[ROW_W-1:0];
      wdata <= select_data;
      bank  <= select_bank;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ce[s] <= 1'b0;
      end else begin
        sram_ce[s] <= hit;
      end
    end

    dht_sram_256x256 u_sram (
      .clk   (clk),
      .ce    (sram_ce[s]),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pending[s] <= 1'b0;
        rsp_valid[s]    <= 1'b0;
      end else begin
        read_pending[s] <= sram_ce[s] & !we;
        rsp_valid[s]    <= read_pending[s];
      end
    end

    always_ff @(posedge clk) begin
      read_bank   <= bank;
      rsp_bank[s] <= read_bank;
    end

    dht_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (read_pending[s]),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      read_data <= rdata;
    end

    assign rsp_data[s] = read_data;
  end

  // ---------------------------------------------------------------------------
  // Free bitmap and allocator
  // ---------------------------------------------------------------------------
  // The search runs over three registers: a summary of 32 groups, the first
  // group with a free bucket, and the candidate index. After an allocation
  // or a clear the candidate is held back for three cycles until all three
  // are fresh again.
  logic [POOL_BUCKETS-1:0]  free_map;
  logic [GROUPS-1:0]        summary;
  logic [POOL_INDEX_W-1:0]  next_index;
  logic                     next_ok;
  logic                     group_found;
  logic [1:0]               alloc_wait;
  logic [GROUP_SEL_W-1:0]   group;
  logic [GROUP_SEL_W-1:0]   first_group;
  logic [GROUP_W-1:0]       group_bits;
  logic [OFFSET_W-1:0]      offset;

  assign alloc_take  = |alloc_select;
  assign alloc_ready = (alloc_wait <= 2'd1) & !alloc_take;

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      free_map <= '1;
    end else if (alloc_take & next_ok) begin
      free_map[next_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      summary[g] <= |free_map[g*GROUP_W +: GROUP_W];
    end
  end

  always_comb begin
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (summary[g]) begin
        group = GROUP_SEL_W'(g);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_group <= group;
    group_found <= |summary;
  end

  assign group_bits = free_map[first_group*GROUP_W +: GROUP_W];

  always_comb begin
    offset = '0;
    for (int i = GROUP_W - 1; i >= 0; i--) begin
      if (group_bits[i]) begin
        offset = OFFSET_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    next_index <= {first_group, offset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      alloc_wait <= 2'd3;
      next_ok    <= 1'b0;
    end else begin
      next_ok <= group_found;
      if (alloc_take) begin
        alloc_wait <= 2'd3;
      end else if (alloc_wait != 2'd0) begin
        alloc_wait <= alloc_wait - 2'd1;
      end else begin
        alloc_wait <= {alloc_wait[1], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_ok    <= 1'b0;
    end else begin
      alloc_valid <= alloc_take;
      alloc_ok    <= next_ok;
    end
  end

  always_ff @(posedge clk) begin
    alloc_bank  <= encode(alloc_select);
    alloc_index <= next_index;
  end

  assign alloc_event = alloc_valid & alloc_ok;

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  assign idle = !(|req_grant) & !access & !alloc_take
              & !(|sram_ce)
              & !(|read_pending) & !(|rsp_valid) & !alloc_valid;

endmodule
