// =============================================================================
// clock_gate_cell.sv : latch and AND model of the ASAP7 clock gate
// =============================================================================

// The library's own model uses a UDP latch that Yosys cannot read. This one
// keeps its function: the enable passes while the clock is low and is held
// while it is high.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
