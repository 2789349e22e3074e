// =============================================================================
// formal_clock.v : core clock for the multiclock proofs
// =============================================================================

// Yosys reads this file without the SystemVerilog frontend, because only its
// own Verilog frontend has $global_clock. A solver step is half a period.
module formal_clock (
  output reg clk,
  output reg started
);

  initial clk     = 1'b0;
  initial started = 1'b0;

  always @($global_clock) begin
    clk     <= !clk;
    started <= 1'b1;
  end

endmodule
