// =============================================================================
// pool_sram_cut.v : pool SRAM macro as a free read port
// =============================================================================

// The read data is any value at every step. The pool miter ties the two
// copies' read data together and asserts that their macro inputs agree.
module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);

  assign rd_out = $anyseq;

endmodule
