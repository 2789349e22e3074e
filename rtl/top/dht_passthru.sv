// =============================================================================
// dht_passthru.sv : host-interface bus, four register stages
// =============================================================================

module dht_passthru #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;
  logic [WIDTH-1:0] stage4;

  always_ff @(posedge clk) begin
    stage1 <= bus_in;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
  end

  assign bus_out = stage4;

endmodule
