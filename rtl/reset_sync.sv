// Reset synchronizer giving an asynchronously asserted port gate and a fully synchronous reset.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  // ASYNCHRONOUS ASSERTION, SYNCHRONOUS RELEASE
  // RESETN low forces QN high, so each stage holds the inverse of its reset level.
  logic first_qn;
  logic second_qn;
  logic released_n;

  DFFASRHQNx1_ASAP7_75t_R u_async_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_async_second (
    .CLK    (clk),
    .D      (~first_qn),
    .RESETN (rst_pin_n),
    .SETN   (1'b1),
    .QN     (second_qn)
  );

  assign released_n = ~second_qn;

  // PORT GATE
  // Two more stages, reset by the synchronizer's output, release the gate two edges after it,
  // at the edge at which rst_sync_n is released. The gate therefore stays closed until the
  // synchronous reset has cleared the flops behind it, also when the pin pulse holds no clock
  // edge and rst_sync_n only falls as the synchronizer releases.
  logic gate_first_qn;
  logic gate_second_qn;
  logic gate_n;

  DFFASRHQNx1_ASAP7_75t_R u_gate_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (released_n),
    .SETN   (1'b1),
    .QN     (gate_first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_gate_second (
    .CLK    (clk),
    .D      (~gate_first_qn),
    .RESETN (released_n),
    .SETN   (1'b1),
    .QN     (gate_second_qn)
  );

  assign gate_n = ~gate_second_qn;

  // SYNCHRONOUS ASSERTION AND RELEASE
  // The asynchronous level is resampled, so a pin pulse shorter than a cycle still gives
  // at least two cycles of synchronous reset.
  logic sync_n;

  sync_2ff u_sync (
    .clk (clk),
    .d   (released_n),
    .q   (sync_n)
  );

  // TEST BYPASS
  assign rst_async_n = test_mode ? rst_pin_n : gate_n;
  assign rst_sync_n  = test_mode ? rst_pin_n : sync_n;

endmodule
