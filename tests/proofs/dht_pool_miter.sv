// =============================================================================
// dht_pool_miter.sv : overflow pool against a mutated copy
// =============================================================================

`ifndef MUTANT
`define MUTANT dht_pool_mutant98
`endif

module dht_pool_miter
  import dht_pkg::*;
(
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               clear,
  input  logic [BANKS-1:0]                   req_valid,
  input  logic [BANKS-1:0][1:0]              req_cmd,
  input  logic [BANKS-1:0][POOL_INDEX_W-1:0] req_addr,
  input  logic [BANKS-1:0][BUCKET_W-1:0]     req_data
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  // Reset is low through the first rising edge. Both copies start from one
  // power-up state, so registers without reset agree until they load.
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk     (clk),
    .started (started)
  );

  // ---------------------------------------------------------------------------
  // Original and mutant
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]              original_req_grant;
  logic [1:0]                    original_rsp_valid;
  logic [1:0][1:0]               original_rsp_bank;
  logic [1:0][BUCKET_W-1:0]      original_rsp_data;
  logic                          original_alloc_valid;
  logic [1:0]                    original_alloc_bank;
  logic                          original_alloc_ok;
  logic [POOL_INDEX_W-1:0]       original_alloc_index;
  logic                          original_alloc_event;
  logic                          original_idle;

  logic [BANKS-1:0]              mutant_req_grant;
  logic [1:0]                    mutant_rsp_valid;
  logic [1:0][1:0]               mutant_rsp_bank;
  logic [1:0][BUCKET_W-1:0]      mutant_rsp_data;
  logic                          mutant_alloc_valid;
  logic [1:0]                    mutant_alloc_bank;
  logic                          mutant_alloc_ok;
  logic [POOL_INDEX_W-1:0]       mutant_alloc_index;
  logic                          mutant_alloc_event;
  logic                          mutant_idle;

  dht_pool u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .req_valid   (req_valid),
    .req_cmd     (req_cmd),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_grant   (original_req_grant),
    .rsp_valid   (original_rsp_valid),
    .rsp_bank    (original_rsp_bank),
    .rsp_data    (original_rsp_data),
    .alloc_valid (original_alloc_valid),
    .alloc_bank  (original_alloc_bank),
    .alloc_ok    (original_alloc_ok),
    .alloc_index (original_alloc_index),
    .alloc_event (original_alloc_event),
    .idle        (original_idle)
  );

  `MUTANT u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .req_valid   (req_valid),
    .req_cmd     (req_cmd),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_grant   (mutant_req_grant),
    .rsp_valid   (mutant_rsp_valid),
    .rsp_bank    (mutant_rsp_bank),
    .rsp_data    (mutant_rsp_data),
    .alloc_valid (mutant_alloc_valid),
    .alloc_bank  (mutant_alloc_bank),
    .alloc_ok    (mutant_alloc_ok),
    .alloc_index (mutant_alloc_index),
    .alloc_event (mutant_alloc_event),
    .idle        (mutant_idle)
  );

  // ---------------------------------------------------------------------------
  // Shared SRAM read data
  // ---------------------------------------------------------------------------
  // Each macro is a free read port. Both copies get the same read data, which
  // holds for the real macros while their inputs agree, and that is asserted
  // below with the rest of the state.
  always_comb begin
    assume (u_mutant.g_sram[0].rdata == u_original.g_sram[0].rdata);
    assume (u_mutant.g_sram[1].rdata == u_original.g_sram[1].rdata);
  end

  // ---------------------------------------------------------------------------
  // State relation
  // ---------------------------------------------------------------------------
  // Every register but alloc_wait is compared. From the hold value 0 the
  // mutant steps to 1 and back, so it may read 1 where the original reads 0.
  logic state_equal;
  logic wait_related;

  assign state_equal = (u_mutant.access_select == u_original.access_select)
                     & (u_mutant.alloc_select  == u_original.alloc_select)
                     & (u_mutant.access_start  == u_original.access_start)
                     & (u_mutant.alloc_start   == u_original.alloc_start)
                     & (u_mutant.sram_ce       == u_original.sram_ce)
                     & (u_mutant.read_pending  == u_original.read_pending)
                     & (u_mutant.free_map      == u_original.free_map)
                     & (u_mutant.summary       == u_original.summary)
                     & (u_mutant.first_group   == u_original.first_group)
                     & (u_mutant.group_found   == u_original.group_found)
                     & (u_mutant.next_index    == u_original.next_index)
                     & (u_mutant.next_ok       == u_original.next_ok)
                     & (u_mutant.g_sram[0].we        == u_original.g_sram[0].we)
                     & (u_mutant.g_sram[0].addr      == u_original.g_sram[0].addr)
                     & (u_mutant.g_sram[0].wdata     == u_original.g_sram[0].wdata)
                     & (u_mutant.g_sram[0].bank      == u_original.g_sram[0].bank)
                     & (u_mutant.g_sram[0].read_bank == u_original.g_sram[0].read_bank)
                     & (u_mutant.g_sram[0].read_data == u_original.g_sram[0].read_data)
                     & (u_mutant.g_sram[1].we        == u_original.g_sram[1].we)
                     & (u_mutant.g_sram[1].addr      == u_original.g_sram[1].addr)
                     & (u_mutant.g_sram[1].wdata     == u_original.g_sram[1].wdata)
                     & (u_mutant.g_sram[1].bank      == u_original.g_sram[1].bank)
                     & (u_mutant.g_sram[1].read_bank == u_original.g_sram[1].read_bank)
                     & (u_mutant.g_sram[1].read_data == u_original.g_sram[1].read_data);

  assign wait_related = (u_mutant.alloc_wait == u_original.alloc_wait)
                      | ((u_original.alloc_wait == 2'd0) & (u_mutant.alloc_wait == 2'd1));

  // ---------------------------------------------------------------------------
  // First cycle
  // ---------------------------------------------------------------------------
  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (state_equal);
      assume (u_mutant.alloc_wait  == u_original.alloc_wait);
      assume (mutant_req_grant     == original_req_grant);
      assume (mutant_rsp_valid     == original_rsp_valid);
      assume (mutant_rsp_bank      == original_rsp_bank);
      assume (mutant_alloc_valid   == original_alloc_valid);
      assume (mutant_alloc_bank    == original_alloc_bank);
      assume (mutant_alloc_ok      == original_alloc_ok);
      assume (mutant_alloc_index   == original_alloc_index);
    end
  end

  // ---------------------------------------------------------------------------
  // Equal outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      assert (mutant_req_grant   == original_req_grant);
      assert (mutant_rsp_valid   == original_rsp_valid);
      assert (mutant_rsp_bank    == original_rsp_bank);
      assert (mutant_rsp_data    == original_rsp_data);
      assert (mutant_alloc_valid == original_alloc_valid);
      assert (mutant_alloc_bank  == original_alloc_bank);
      assert (mutant_alloc_ok    == original_alloc_ok);
      assert (mutant_alloc_index == original_alloc_index);
      assert (mutant_alloc_event == original_alloc_event);
      assert (mutant_idle        == original_idle);
    end
  end

  // ---------------------------------------------------------------------------
  // Equal state
  // ---------------------------------------------------------------------------
  // The bad-input run leaves this out, so that it fails on an output.
`ifndef OUTPUTS_ONLY
  always_comb begin
    if (started) begin
      assert (state_equal);
      assert (wait_related);
    end
  end
`endif

endmodule
