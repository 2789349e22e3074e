// =============================================================================
// dht_hash.sv : seeded bucket hash, two pipeline stages
// =============================================================================

module dht_hash
  import dht_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [31:0] seed,

  input  logic        in_valid,
  input  bank_op_t    in_op,
  input  logic        in_to_csr,
  input  logic        in_to_counter,

  input  logic        stage1_load,
  input  logic        stage2_load,
  output logic        stage1_valid,
  output logic        stage2_valid,

  output bank_op_t    out_op,
  output logic        out_to_csr,
  output logic        out_to_counter,
  output logic [1:0]  out_partition
);

  // ---------------------------------------------------------------------------
  // Multiplier layout
  // ---------------------------------------------------------------------------
  function automatic int count_terms();
    int count;
    count = 0;
    for (int b = 0; b < 32; b++) begin
      if (HASH_MULTIPLIER[b]) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int term_shift(input int term);
    int seen;
    int shift;
    seen  = 0;
    shift = 0;
    for (int b = 0; b < 32; b++) begin
      if (HASH_MULTIPLIER[b]) begin
        if (seen == term) begin
          shift = b;
        end
        seen++;
      end
    end
    return shift;
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = count_terms();
    for (int l = 0; l < level; l++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int count_levels();
    int rows;
    int levels;
    rows   = count_terms();
    levels = 0;
    while (rows > 2) begin
      rows = (rows / 3) * 2 + rows % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int TERMS  = count_terms();
  localparam int LEVELS = count_levels();

  // ---------------------------------------------------------------------------
  // Stage 1: seed, fold and carry-save reduction
  // ---------------------------------------------------------------------------
  logic [31:0] seeded;
  logic [31:0] mixed;
  logic [31:0] terms [TERMS];

  // The bucket arrives empty and is filled in stage 2
  logic unused_bucket;
  assign unused_bucket = ^in_op.bucket;

  assign seeded = in_op.key ^ seed;
  assign mixed  = seeded ^ (seeded >> 16);

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    assign terms[t] = mixed << term_shift(t);
  end

  // Wallace reduction. Each full-adder row turns three rows into a sum row
  // and a carry row. Only bits 31:0 of the product are kept.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int ROWS   = rows_at(l);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = rows_at(l + 1);

    logic [31:0] rows_in  [ROWS];
    logic [31:0] rows_out [NEXT];

    for (genvar r = 0; r < ROWS; r++) begin : g_in
      if (l == 0) begin : g_first
        assign rows_in[r] = terms[r];
      end else begin : g_next
        assign rows_in[r] = g_level[l-1].rows_out[r];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;

      assign a = rows_in[3*g];
      assign b = rows_in[3*g+1];
      assign c = rows_in[3*g+2];
      assign rows_out[2*g]   = a ^ b ^ c;
      assign rows_out[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_carry_over
      assign rows_out[2*GROUPS+r-3*GROUPS] = rows_in[r];
    end
  end

  logic [2:0]          stage1_kind;
  logic [SOURCE_W-1:0] stage1_source;
  logic [TAG_W-1:0]    stage1_tag;
  logic [KEY_W-1:0]    stage1_key;
  logic [DATA_W-1:0]   stage1_data;
  logic                stage1_to_csr;
  logic                stage1_to_counter;
  logic [31:0]         stage1_sum;
  logic [31:0]         stage1_carry;
  logic                stage1_clk;

  dht_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (stage1_load & in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_kind       <= in_op.kind;
    stage1_source     <= in_op.source;
    stage1_tag        <= in_op.tag;
    stage1_key        <= in_op.key;
    stage1_data       <= in_op.data;
    stage1_to_csr     <= in_to_csr;
    stage1_to_counter <= in_to_counter;
    stage1_sum        <= g_level[LEVELS-1].rows_out[0];
    stage1_carry      <= g_level[LEVELS-1].rows_out[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid <= in_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: carry-propagate add and bucket index
  // ---------------------------------------------------------------------------
  logic [BUCKET_INDEX_W-1:0] index;
  logic                      stage2_clk;

  assign index = BUCKET_INDEX_W'((stage1_sum + stage1_carry) >> (32 - BUCKET_INDEX_W));

  dht_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage2_load & stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_op.kind    <= stage1_kind;
    out_op.source  <= stage1_source;
    out_op.tag     <= stage1_tag;
    out_op.key     <= stage1_key;
    out_op.data    <= stage1_data;
    out_op.bucket  <= index[BUCKET_INDEX_W-1:2];
    out_to_csr     <= stage1_to_csr;
    out_to_counter <= stage1_to_counter;
    out_partition  <= index[1:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_load) begin
      stage2_valid <= stage1_valid;
    end
  end

endmodule
