// =============================================================================
// scan_shift_tb.sv : pattern shift through the scan chains of a netlist
// =============================================================================

`timescale 1ns/1ps

`ifndef SCAN_DUT
`define SCAN_DUT dht_bank
`endif

`define SCAN_TEXT(name) `"name`"

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Chains and window
  // ---------------------------------------------------------------------------
  parameter int   WIDTH       = 4;
  parameter int   FIRST       = 0;
  parameter int   LAST        = 3;
  localparam int  MAX_LENGTH  = 4096;
  localparam int  WINDOW      = 200;
  localparam int  MAX_REPORTS = 5;
  localparam real HALF_PERIOD = 5.0;

  // ---------------------------------------------------------------------------
  // Netlist
  // ---------------------------------------------------------------------------
  // Only the clock, reset and scan ports are driven. With scan_en at 1 every
  // flop takes SI and every clock gate is open, so the other inputs stay
  // open.
  logic             clk = 1'b0;
  logic             scan_en = 1'b1;
  logic [WIDTH-1:0] scan_in = '0;
  wire  [WIDTH-1:0] scan_out;

  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // ---------------------------------------------------------------------------
  int length   [WIDTH];
  int invert   [WIDTH];
  int longest  = 0;
  int failures = 0;

  initial begin
    int flops;
    int inversion;
    for (int chain = FIRST; chain <= LAST; chain++) begin
      length[chain] = -1;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), flops) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inversion)) begin
        $display("SCAN-SHIFT FAIL chain %0d: no length from the netlist trace", chain);
        failures++;
        continue;
      end
      length[chain] = flops;
      invert[chain] = inversion;
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN-SHIFT FAIL chain %0d: length %0d out of range", chain, length[chain]);
        length[chain] = -1;
        failures++;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // Each chain gets its own pseudo-random bit stream, so that a chain fed
  // from another chain's input fails as well as one of the wrong length.
  // Every flop starts unknown, so an output must stay unknown until the
  // first bit arrives. The cell models have no delays, and a flop that took
  // its neighbour's new value would shorten its chain, which fails too.
  logic [30:0]                  lfsr        [WIDTH];
  logic [MAX_LENGTH+WINDOW-1:0] applied     [WIDTH];
  int                           first_known [WIDTH];
  int                           matched     [WIDTH];
  int                           mismatched  [WIDTH];

  initial begin
    #1;
    for (int chain = FIRST; chain <= LAST; chain++) begin
      lfsr[chain]        = 31'h5A5A_0001 + 31'(chain) * 31'h0123_4567;
      first_known[chain] = -1;
      matched[chain]     = 0;
      mismatched[chain]  = 0;
    end

    for (int cycle = 0; cycle <= longest + WINDOW; cycle++) begin
      for (int chain = FIRST; chain <= LAST; chain++) begin
        if (length[chain] > 0) begin
          if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
            first_known[chain] = cycle;
          end
          if (cycle >= length[chain] && cycle < length[chain] + WINDOW) begin
            if (scan_out[chain] === (applied[chain][cycle - length[chain]] ^ invert[chain][0])) begin
              matched[chain]++;
            end else begin
              if (mismatched[chain] < MAX_REPORTS) begin
                $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                         applied[chain][cycle - length[chain]] ^ invert[chain][0]);
              end
              mismatched[chain]++;
            end
          end
          lfsr[chain]            = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
          scan_in[chain]         = lfsr[chain][0];
          applied[chain][cycle]  = lfsr[chain][0];
        end
      end
      #(HALF_PERIOD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    for (int chain = FIRST; chain <= LAST; chain++) begin
      if (length[chain] > 0) begin
        if (mismatched[chain] == 0 && first_known[chain] == length[chain]) begin
          $display("chain %0d: %0d flops, pattern out after %0d cycles, %0d bits match",
                   chain, length[chain], first_known[chain], matched[chain]);
        end else begin
          $display("SCAN-SHIFT FAIL chain %0d: %0d flops, output known after %0d cycles, %0d of %0d bits wrong",
                   chain, length[chain], first_known[chain], mismatched[chain], WINDOW);
          failures++;
        end
      end
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS %s: chains %0d to %0d", `SCAN_TEXT(`SCAN_DUT), FIRST, LAST);
      $finish;
    end
    $display("SCAN-SHIFT FAIL %s: %0d of %0d chains", `SCAN_TEXT(`SCAN_DUT), failures, LAST - FIRST + 1);
    $fatal(1);
  end

endmodule
