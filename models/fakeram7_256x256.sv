// =============================================================================
// fakeram7_256x256.sv : write-through behavioural model of the pool SRAM
// =============================================================================

// The kit's own model ORs new data into old on a write. This model stores
// the written word and shows it on rd_out, as the macro does.

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
