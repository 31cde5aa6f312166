// Four-state reset testbench: no control output may be unknown once the resets have acted.
`timescale 1ns/1ps

module reset_x_sim;

  localparam real CORE_PERIOD = 0.943;
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam int CHECK_CYCLES = 400;        // core cycles after the last release

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic trst_n = 1'b0;

  logic [7:0] in_ready;
  logic [7:0] out_valid;
  logic [7:0] out_first;
  logic [7:0] out_last;
  logic [7:0] out_err;
  logic       apb_pready;
  logic       apb_pslverr;
  logic       tap_tdo;

  // DESIGN
  // Valid, select and mode inputs are held low. Data, header and address
  // inputs are left unknown, so that they cannot hide a missing reset.
  isar_sbuf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    ('0),
    .in_ready    (in_ready),
    .in_first    ('0),
    .in_data     ('x),
    .in_mcast    ('x),
    .in_dest     ('x),
    .in_len      ('x),
    .in_class    ('x),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_data    (),
    .out_mcast   (),
    .out_dest    (),
    .out_len     (),
    .out_class   (),
    .out_src     (),
    .out_err     (out_err),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('x),
    .apb_pwdata  ('x),
    .apb_prdata  (),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tck),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (trst_n),
    .scan_in     ('0),
    .scan_out    (),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // RESETS
  // Each pin is held for a few cycles of its own clock and released apart.
  initial begin
    #(4 * TCK_PERIOD);
    rst_n = 1'b1;
    #(APB_PERIOD);
    apb_presetn = 1'b1;
    #(TCK_PERIOD);
    trst_n = 1'b1;
  end

  // CHECK
  // Outputs are checked from the second TCK edge, while every reset is still
  // asserted, through the releases and for CHECK_CYCLES core cycles after.
  initial begin
    int unknown;
    int checked;
    unknown = 0;
    checked = 0;
    #(2 * TCK_PERIOD);
    while (!(rst_n && apb_presetn && trst_n) || checked < CHECK_CYCLES) begin
      @(negedge clk);
      if (rst_n && apb_presetn && trst_n) begin
        checked++;
      end
      if ((^{in_ready, out_valid, out_first, out_last, out_err, apb_pready, apb_pslverr, tap_tdo}) === 1'bx) begin
        if (unknown < 10) begin
          $display("%t unknown: in_ready %b out_valid %b out_first %b out_last %b out_err %b pready %b pslverr %b tdo %b",
                   $time, in_ready, out_valid, out_first, out_last, out_err, apb_pready, apb_pslverr, tap_tdo);
        end
        unknown++;
      end
    end
    if (unknown == 0) begin
      $display("RESET X PASS (%0d core cycles checked)", CHECK_CYCLES);
    end else begin
      $display("RESET X FAIL (%0d cycles with an unknown output)", unknown);
    end
    $finish;
  end

endmodule
