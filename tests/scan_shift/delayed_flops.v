// =============================================================================
// delayed_flops.v : scan flops with a clock-to-output delay
// =============================================================================

`timescale 1ns/10ps

// The kit's models have no delays, so a flop whose clock passes more
// buffers than its scan predecessor's can take the value that the
// predecessor launched on the same edge. The 10 ps output delay makes
// every flop sample before any flop output changes. Hold is checked by
// static timing, not here.

module SDFHx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFHx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFHx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFHx2_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFHx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFHx3_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFHx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFHx4_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFLx1_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFLx1_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFLx2_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFLx2_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFLx3_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFLx3_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule

module SDFLx4_ASAP7_75t_R_delayed (QN, D, SE, SI, CLK);
  output QN;
  input  D, SE, SI, CLK;
  wire   flop_qn;

  SDFLx4_ASAP7_75t_R u_flop (.QN(flop_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.01 QN = flop_qn;
endmodule
