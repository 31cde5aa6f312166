// Two-flop synchronizer for one bit, built from kit flops.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Each stage inverts, so two stages give the input back in its own polarity.
  logic first_qn;

  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK (clk),
    .D   (d),
    .QN  (first_qn)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK (clk),
    .D   (first_qn),
    .QN  (q)
  );

endmodule
