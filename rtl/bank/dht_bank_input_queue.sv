// =============================================================================
// dht_bank_input_queue.sv : input queue with a registered head field
// =============================================================================

module dht_bank_input_queue #(
  parameter int WIDTH  = 8,
  parameter int DEPTH  = 8,
  parameter int FAST_W = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  push_first,
  input  logic [WIDTH-1:0]      data_first,
  input  logic                  push_second,
  input  logic [WIDTH-1:0]      data_second,
  input  logic                  pop,
  output logic [WIDTH-1:FAST_W] head_slow,
  output logic [FAST_W-1:0]     head_fast,
  output logic                  empty
);

  // Pointers wrap by overflow, so DEPTH must be a power of two.
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] next_pointer;
  logic [POINTER_W-1:0] second_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_pushed;

  assign next_pointer   = read_pointer + POINTER_W'(1);
  assign second_pointer = write_pointer + POINTER_W'(push_first);
  assign count_pushed   = count + COUNT_W'(push_first) + COUNT_W'(push_second);

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  // The pop comes late from issue, so it only selects between values that
  // are ready before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= second_pointer + POINTER_W'(push_second);
      read_pointer  <= pop ? next_pointer : read_pointer;
      count         <= pop ? count_pushed - COUNT_W'(1) : count_pushed;
    end
  end

  assign empty = (count == '0);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic             take_first;
    logic             take_second;
    logic             slot_clk;
    logic [WIDTH-1:0] value;

    assign take_first  = push_first  && (write_pointer  == POINTER_W'(slot));
    assign take_second = push_second && (second_pointer == POINTER_W'(slot));

    dht_clock_gate u_gate (
      .clk       (clk),
      .enable    (take_first || take_second),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= take_first ? data_first : data_second;
    end

    assign storage[slot] = value;
  end

  logic [WIDTH-1:0] head;

  assign head      = storage[read_pointer];
  assign head_slow = head[WIDTH-1:FAST_W];

  // ---------------------------------------------------------------------------
  // Registered head field
  // ---------------------------------------------------------------------------
  // Issue decides on these bits, so they are kept in a register that holds
  // the field of the entry at the read pointer after each update.
  logic [FAST_W-1:0] incoming;
  logic [FAST_W-1:0] stay_value;
  logic [FAST_W-1:0] pop_value;
  logic [FAST_W-1:0] storage_next;

  assign incoming     = push_first ? data_first[FAST_W-1:0] : data_second[FAST_W-1:0];
  assign storage_next = storage[next_pointer][FAST_W-1:0];
  assign stay_value   = (count == '0) ? incoming : head[FAST_W-1:0];

  always_comb begin
    if (count == '0) begin
      pop_value = data_second[FAST_W-1:0];
    end else if (count == COUNT_W'(1)) begin
      pop_value = incoming;
    end else begin
      pop_value = storage_next;
    end
  end

  always_ff @(posedge clk) begin
    head_fast <= pop ? pop_value : stay_value;
  end

endmodule
