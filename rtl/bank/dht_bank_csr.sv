// =============================================================================
// dht_bank_csr.sv : partition counters
// =============================================================================

module dht_bank_csr
  import dht_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  logic              count_enable,
  input  logic              count_lookup,
  input  logic              count_insert,
  input  logic              count_hit,
  input  logic              count_probe,
  input  logic              count_visit,
  input  logic              count_full,

  input  logic              access,
  input  logic              write,
  input  logic [5:0]        offset,
  input  logic [31:0]       write_data,
  output logic [31:0]       read_data,
  output logic              unmapped
);

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];
  logic [2:0]          select;
  logic                mapped;

  assign event_pulse = {count_full, count_visit, count_probe, count_hit, count_insert, count_lookup};

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  assign select   = offset[4:2];
  assign mapped   = (offset[1:0] == 2'b00) && !offset[5] && (select < 3'(COUNTERS));
  assign unmapped = !mapped;

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (access && write && mapped && (select == 3'(index))) begin
        counter[index] <= write_data;
      end else if (count_enable && event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  assign read_data = mapped ? counter[select] : '0;

endmodule
