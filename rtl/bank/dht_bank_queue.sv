// =============================================================================
// dht_bank_queue.sv : register queue with up to two writes a cycle
// =============================================================================

module dht_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push_first,
  input  logic [WIDTH-1:0] data_first,
  input  logic             push_second,
  input  logic [WIDTH-1:0] data_second,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  // Pointers wrap by overflow, so DEPTH must be a power of two.
  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [POINTER_W-1:0] second_pointer;

  assign second_pointer = write_pointer + POINTER_W'(push_first);

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_first) + POINTER_W'(push_second);
      read_pointer  <= read_pointer + POINTER_W'(pop);
      count         <= count + COUNT_W'(push_first) + COUNT_W'(push_second) - COUNT_W'(pop);
    end
  end

  assign empty = (count == '0);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic take_first;
    logic take_second;
    logic slot_clk;

    assign take_first  = push_first  && (write_pointer  == POINTER_W'(slot));
    assign take_second = push_second && (second_pointer == POINTER_W'(slot));

    dht_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge slot_clk) begin
      value <= take_first ? data_first : data_second;
    end

    assign storage[slot] = value;
  end

  assign head = storage[read_pointer];

endmodule
