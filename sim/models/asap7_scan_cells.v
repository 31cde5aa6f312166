// Behavioural models of the ASAP7 sequential cells that only the placed netlist contains.

// Rising-edge scan flop, inverted output, SE selects SI
module SDFHx1_ASAP7_75t_R (QN, CLK, D, SE, SI);
  output QN;
  input  CLK;
  input  D;
  input  SE;
  input  SI;
  reg    QN;

  always @(posedge CLK)
    QN <= SE ? ~SI : ~D;
endmodule

// Falling-edge flop, inverted output
module DFFLQNx1_ASAP7_75t_R (QN, CLK, D);
  output QN;
  input  CLK;
  input  D;
  reg    QN;

  always @(negedge CLK)
    QN <= ~D;
endmodule
