// =============================================================================
// dht_reset.sv : reset stretcher and partition reset sequencing
// =============================================================================

module dht_reset (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic bank_rst_n,
  output logic port_enable
);

  // The partitions come out of reset at this count, the top at 15. One more
  // register inside each partition puts its release four cycles ahead of the
  // top's.
  localparam logic [3:0] BANK_RELEASE = 4'd10;

  logic       rst_sample_n;
  logic [3:0] stretch_count;

  // ---------------------------------------------------------------------------
  // Stretch
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_sample_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_sample_n) begin
      stretch_count <= '0;
    end else if (stretch_count != 4'hF) begin
      stretch_count <= stretch_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    top_rst_n  <= rst_sample_n & (stretch_count == 4'hF);
    bank_rst_n <= rst_sample_n & (stretch_count >= BANK_RELEASE);
  end

  // ---------------------------------------------------------------------------
  // Port quiet
  // ---------------------------------------------------------------------------
  // The raw rst_n closes the request and response ports at the very edge
  // that first samples 0, two cycles before the stretched reset reaches the
  // rest of the top.
  assign port_enable = rst_n & rst_sample_n & top_rst_n;

endmodule
