// Behavioural models of the ASAP7 kit cells instantiated by the RTL, for simulation only.

// Rising-edge flop, inverted output
module DFFHQNx1_ASAP7_75t_R (QN, CLK, D);
  output QN;
  input  CLK;
  input  D;
  reg    QN;

  always @(posedge CLK)
    QN <= ~D;
endmodule

// Rising-edge flop with asynchronous reset and set, inverted output
// Both pins low gives QN low, as the Liberty clear_preset_var says.
module DFFASRHQNx1_ASAP7_75t_R (QN, CLK, D, RESETN, SETN);
  output QN;
  input  CLK;
  input  D;
  input  RESETN;
  input  SETN;
  reg    QN;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

// Latch-based clock gate, enable or scan enable captured while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;
  reg    enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule

// Latch transparent while CLK is low, used as a scan lockup latch
module DLLx1_ASAP7_75t_R (Q, CLK, D);
  output Q;
  input  CLK;
  input  D;
  reg    Q;

  always @(CLK or D)
    if (!CLK)
      Q <= D;
endmodule
