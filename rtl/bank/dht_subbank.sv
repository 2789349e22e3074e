// =============================================================================
// dht_subbank.sv : one sub-bank, two SRAMs and their port registers
// =============================================================================

module dht_subbank
  import dht_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  input  logic                enable,
  input  logic                write,
  input  logic [ROW_W-1:0]    row,
  input  logic [BUCKET_W-1:0] write_data,
  output logic [BUCKET_W-1:0] read_data
);

  logic             enable_q;
  logic             write_q;
  logic [ROW_W-1:0] row_q;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q  <= write;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= row;
  end

  // ---------------------------------------------------------------------------
  // SRAMs, bucket bits 127:0 and 255:128
  // ---------------------------------------------------------------------------
  dht_sram_256x128 u_sram_low (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (row_q),
    .wd_in   (write_data[127:0]),
    .rd_out  (read_data[127:0])
  );

  dht_sram_256x128 u_sram_high (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (row_q),
    .wd_in   (write_data[255:128]),
    .rd_out  (read_data[255:128])
  );

endmodule
