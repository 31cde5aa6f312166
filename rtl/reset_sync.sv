// Reset synchronizer giving an asynchronously asserted and a fully synchronous reset.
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
  assign rst_async_n = test_mode ? rst_pin_n : released_n;
  assign rst_sync_n  = test_mode ? rst_pin_n : sync_n;

endmodule
