`timescale 1ns/1ps

// the kit's flop models switch QN in the time step of the clock edge, so a flop on a later
// branch of the clock tree would capture its neighbour's new value. 10 ps on QN avoids that
module SDFHx1_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire model_QN;
  SDFHx1_ASAP7_75t_R u_model (.QN(model_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_QN;
endmodule

module SDFHx2_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire model_QN;
  SDFHx2_ASAP7_75t_R u_model (.QN(model_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_QN;
endmodule

module SDFHx3_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire model_QN;
  SDFHx3_ASAP7_75t_R u_model (.QN(model_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_QN;
endmodule

module SDFHx4_delayed (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  wire model_QN;
  SDFHx4_ASAP7_75t_R u_model (.QN(model_QN), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_QN;
endmodule
