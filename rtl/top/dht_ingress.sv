// =============================================================================
// dht_ingress.sv : request port, decode, barrier hold and skid
// =============================================================================

module dht_ingress
  import dht_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             accept_enable,

  input  logic             noc_valid,
  output logic             noc_ready,
  input  logic [REQ_W-1:0] noc_data,

  output logic             accepted,
  input  logic             peer_accepted,
  output logic             pending,
  output logic             barrier,
  output logic             slot_clear,
  input  logic             older_pending,
  input  logic             older_barrier,
  input  logic             peer_slot_clear,

  input  logic             stage_ready,
  input  logic             barrier_done,
  output logic             barrier_request,

  output logic             op_valid,
  output bank_op_t         op,
  output logic             op_to_csr,
  output logic             op_to_counter
);

  // Two pair slots hold what arrives while ready falls
  localparam int SKID_DEPTH = 2;

  typedef struct packed {
    logic [3:0]          opcode;
    logic [SOURCE_W-1:0] source;
    logic [TAG_W-1:0]    tag;
    logic [KEY_W-1:0]    key;
    logic [DATA_W-1:0]   data;
  } port_entry_t;

  request_t    request;
  logic        transfer;
  logic        port_valid;
  port_entry_t port_entry;
  logic        port_clk;

  logic        [SKID_DEPTH-1:0] skid_valid;
  port_entry_t [SKID_DEPTH-1:0] skid_entry;
  logic        skid_write_ptr;
  logic        skid_read_ptr;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_empty;

  logic        head_valid;
  port_entry_t head;
  logic        taken;
  logic        pair_in;
  logic        pair_pop;
  logic        push;
  logic        go;
  logic        done;

  logic        address_ok;
  logic        counter_address;
  logic        is_config;
  logic [2:0]  kind;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  assign request  = request_t'(noc_data);
  assign transfer = noc_valid & noc_ready;

  // Reserved request bits
  logic unused_reserved;
  assign unused_reserved = ^request.reserved;

  dht_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_entry.opcode <= request.opcode;
    port_entry.source <= request.source;
    port_entry.tag    <= request.tag;
    port_entry.key    <= request.key;
    port_entry.data   <= request.data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= transfer & port_enable;
    end
  end

  assign accepted = port_valid;

  // ---------------------------------------------------------------------------
  // Pair skid
  // ---------------------------------------------------------------------------
  // Both channels push and pop one pair at a time, so a slot keeps the
  // acceptance cycle of its packet. An empty slot is kept with valid low.
  assign skid_empty = (skid_count == 2'd0);
  assign pair_in    = port_valid | peer_accepted;
  assign push       = pair_in & !(skid_empty & pair_pop);

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    logic        skid_clk;
    logic        slot_valid;
    port_entry_t slot_entry;

    dht_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (push & (skid_write_ptr == 1'(i))),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      slot_valid <= port_valid;
      slot_entry <= port_entry;
    end

    assign skid_valid[i] = slot_valid;
    assign skid_entry[i] = slot_entry;
  end

  always_comb begin
    skid_count_next = skid_count;
    if (push & !(pair_pop & !skid_empty)) begin
      skid_count_next = skid_count + 2'd1;
    end else if (!push & pair_pop & !skid_empty) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_write_ptr <= 1'b0;
      skid_read_ptr  <= 1'b0;
      skid_count     <= '0;
    end else begin
      if (push) begin
        skid_write_ptr <= !skid_write_ptr;
      end
      if (pair_pop & !skid_empty) begin
        skid_read_ptr <= !skid_read_ptr;
      end
      skid_count <= skid_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // A transfer can land in the cycle after ready is computed and reach the
  // skid one cycle later. Ready therefore counts the current ready as a
  // transfer already made. Both channels compute the same term from the
  // same state, so the two ready outputs are always equal.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_ready <= 1'b0;
    end else begin
      noc_ready <= port_enable & accept_enable
                 & ((skid_count_next == 2'd0)
                  | ((skid_count_next == 2'd1) & !noc_ready));
    end
  end

  // ---------------------------------------------------------------------------
  // Head of the pair
  // ---------------------------------------------------------------------------
  always_comb begin
    head_valid = skid_empty & port_valid;
    head       = port_entry & {$bits(port_entry_t){skid_empty}};
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (!skid_empty & (skid_read_ptr == 1'(i))) begin
        head_valid = skid_valid[i];
      end
      head = head | (skid_entry[i] & {$bits(port_entry_t){!skid_empty & (skid_read_ptr == 1'(i))}});
    end
  end

  assign pending = head_valid & !taken;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign is_config       = (head.opcode == OPC_CFG_READ) | (head.opcode == OPC_CFG_WRITE);
  assign address_ok      = (head.key[31:12] == '0);
  assign counter_address = address_ok
                         & (head.key[11:8] == CSR_BANK_BASE[11:8])
                         & ((head.key[5:0] == CNT_LOOKUPS) | (head.key[5:0] == CNT_INSERTS)
                          | (head.key[5:0] == CNT_HITS)    | (head.key[5:0] == CNT_PROBES)
                          | (head.key[5:0] == CNT_POOL_VISITS) | (head.key[5:0] == CNT_FULLS));
  assign barrier         = (head.opcode == OPC_CFG_WRITE)
                         & address_ok
                         & ((head.key[11:0] == CSR_SEED) | (head.key[11:0] == CSR_CLEAR));

  always_comb begin
    case (head.opcode)
      OPC_LOOKUP:    kind = KIND_LOOKUP;
      OPC_INSERT:    kind = KIND_INSERT;
      OPC_CFG_READ:  kind = KIND_CFG_READ;
      OPC_CFG_WRITE: kind = KIND_CFG_WRITE;
      default:       kind = KIND_ERROR;
    endcase
  end

  // The bucket is filled in by the hash
  assign op            = {kind, head.source, head.tag, head.key, head.data, LOCAL_INDEX_W'(0)};
  assign op_to_counter = is_config & counter_address;
  assign op_to_csr     = is_config & !counter_address;

  // ---------------------------------------------------------------------------
  // Pair control
  // ---------------------------------------------------------------------------
  // A barrier holds its own slot and every younger one. Channel 1 moves only
  // when channel 0 is done or moves with it. Channel 0 has its older inputs
  // tied low.
  assign go              = pending & !barrier & stage_ready & !(older_pending & older_barrier);
  assign barrier_request = pending & barrier & !older_pending;

  assign done       = barrier_done & barrier_request;
  assign slot_clear = !pending | go | done;
  assign pair_pop   = (!skid_empty | pair_in) & slot_clear & peer_slot_clear;
  assign op_valid   = go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else if (pair_pop) begin
      taken <= 1'b0;
    end else if (go | done) begin
      taken <= 1'b1;
    end
  end

endmodule
