// =============================================================================
// dht_collect.sv : response skids and the two response channels
// =============================================================================

module dht_collect
  import dht_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        port_enable,

  input  logic [BANKS-1:0]            rsp_valid,
  input  logic [BANKS-1:0][RSP_W-1:0] rsp_data,
  output logic [BANKS-1:0]            rsp_credit,

  input  logic                        csr_valid,
  input  response_t                   csr_data,
  output logic                        csr_pop,

  output logic [1:0]                  noc_valid,
  input  logic [1:0]                  noc_ready,
  output logic [1:0][RSP_W-1:0]       noc_data
);

  localparam int SOURCES = BANKS + 1;

  logic [SOURCES-1:0]            request;
  logic [SOURCES-1:0][RSP_W-1:0] source_data;
  logic [SOURCES-1:0]            granted;

  // ---------------------------------------------------------------------------
  // Partition skids
  // ---------------------------------------------------------------------------
  // The partition sends only against a credit, so a skid never overflows.
  // Pointers are one-hot to keep the read select a single AND-OR level.
  for (genvar p = 0; p < BANKS; p++) begin : g_skid
    logic [RSP_SKID_DEPTH-1:0][RSP_W-1:0] entry;
    logic [RSP_W-1:0]                     head;
    logic [RSP_SKID_DEPTH-1:0]            write_slot;
    logic [RSP_SKID_DEPTH-1:0]            read_slot;
    logic [2:0]                           count;

    for (genvar i = 0; i < RSP_SKID_DEPTH; i++) begin : g_entry
      logic             entry_clk;
      logic [RSP_W-1:0] value;

      dht_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (rsp_valid[p] & write_slot[i]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= rsp_data[p];
      end

      assign entry[i] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= RSP_SKID_DEPTH'(1);
        read_slot  <= RSP_SKID_DEPTH'(1);
        count      <= '0;
      end else begin
        if (rsp_valid[p]) begin
          write_slot <= {write_slot[RSP_SKID_DEPTH-2:0], write_slot[RSP_SKID_DEPTH-1]};
        end
        if (granted[p]) begin
          read_slot <= {read_slot[RSP_SKID_DEPTH-2:0], read_slot[RSP_SKID_DEPTH-1]};
        end
        count <= count + {2'b0, rsp_valid[p]} - {2'b0, granted[p]};
      end
    end

    always_comb begin
      head = '0;
      for (int i = 0; i < RSP_SKID_DEPTH; i++) begin
        head = head | (entry[i] & {RSP_W{read_slot[i]}});
      end
    end

    assign source_data[p] = head;
    assign request[p]     = (count != 3'd0);
  end

  assign request[BANKS]     = csr_valid;
  assign source_data[BANKS] = csr_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= '0;
    end else begin
      rsp_credit <= granted[BANKS-1:0];
    end
  end

  assign csr_pop = granted[BANKS];

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // Up to two sources are taken per cycle in rotating order, the first to
  // the lower channel with room. The rotation is kept as a mask of the
  // sources above the last grant. Those come first, then the rest, so one
  // priority scan over twice the sources finds both winners.
  logic [1:0]                room;
  logic [SOURCES-1:0]        upper;
  logic [2*SOURCES-1:0]      ordered;
  logic [2*SOURCES-1:0]      ordered_first;
  logic [2*SOURCES-1:0]      ordered_second;
  logic [SOURCES-1:0]        first;
  logic [SOURCES-1:0]        second;
  logic [1:0][SOURCES-1:0]   select;
  logic [1:0]                push;
  logic [SOURCES-1:0]        last;
  logic [SOURCES-1:0]        above_last;

  assign ordered = {request & ~upper, request & upper};

  always_comb begin
    logic any_below;
    logic two_below;
    any_below = 1'b0;
    two_below = 1'b0;
    for (int i = 0; i < 2 * SOURCES; i++) begin
      ordered_first[i]  = ordered[i] & !any_below;
      ordered_second[i] = ordered[i] & any_below & !two_below;
      two_below         = two_below | (any_below & ordered[i]);
      any_below         = any_below | ordered[i];
    end
  end

  assign first  = ordered_first[SOURCES-1:0] | ordered_first[2*SOURCES-1:SOURCES];
  assign second = ordered_second[SOURCES-1:0] | ordered_second[2*SOURCES-1:SOURCES];

  always_comb begin
    select = '0;
    if (room[0]) begin
      select[0] = first;
      if (room[1]) begin
        select[1] = second;
      end
    end else if (room[1]) begin
      select[1] = first;
    end
  end

  assign push    = {|select[1], |select[0]};
  assign granted = select[0] | select[1];
  assign last    = push[1] ? select[1] : select[0];

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      above_last[i] = seen;
      seen          = seen | last[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (|push) begin
      upper <= above_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Output channels
  // ---------------------------------------------------------------------------
  // Each channel holds its port register and one spare, and takes a new
  // response only while the spare is empty. The ready input then steers
  // only the port register, not the arbitration.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic             head_valid;
    logic [RSP_W-1:0] head;
    logic             spare_valid;
    logic [RSP_W-1:0] spare;
    logic [RSP_W-1:0] incoming;
    logic             pop;
    logic             head_load;
    logic             spare_load;
    logic             head_clk;
    logic             spare_clk;

    always_comb begin
      incoming = '0;
      for (int s = 0; s < SOURCES; s++) begin
        incoming = incoming | (source_data[s] & {RSP_W{select[c][s]}});
      end
    end

    assign room[c]    = !spare_valid;
    assign pop        = head_valid & noc_ready[c];
    assign head_load  = (!head_valid | pop) & (spare_valid | push[c]);
    assign spare_load = push[c] & head_valid & !pop;

    dht_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_load),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    dht_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (spare_load),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge head_clk) begin
      head <= spare_valid ? spare : incoming;
    end

    always_ff @(posedge spare_clk) begin
      spare <= incoming;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_valid  <= 1'b0;
        spare_valid <= 1'b0;
      end else begin
        head_valid  <= port_enable & ((head_valid & !pop) | head_load);
        spare_valid <= (spare_valid & head_valid & !pop) | spare_load;
      end
    end

    assign noc_valid[c] = head_valid;
    assign noc_data[c]  = head;
  end

endmodule
