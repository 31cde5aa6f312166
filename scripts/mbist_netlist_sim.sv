// MBIST testbench for the routed netlist: a March C- run started and read back through the TAP.
`timescale 1ns/1ps

module mbist_netlist_sim;

  localparam real CORE_PERIOD = 1.0;        // ns, cycle-based netlist run
  localparam real APB_PERIOD = 10.0;
  localparam real TCK_PERIOD = 20.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE = 32'h1B5F_0C4D;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  // DESIGN
  isar_sbuf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    ('0),
    .in_first    ('0),
    .in_data     ('0),
    .in_mcast    ('0),
    .in_dest     ('0),
    .in_len      ('0),
    .in_class    ('0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .tap_tck     (tck),
    .tap_tms     (tms),
    .tap_tdi     (tdi),
    .tap_tdo     (tdo),
    .tap_trst_n  (trst_n),
    .scan_in     ('0),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // TAP ACCESS
  // TMS and TDI change on the falling edge of TCK, and TDO is sampled on the
  // rising edge, as a tester does.
  logic tdo_sample;

  task automatic step(input logic tms_value, input logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_sample = tdo;
  endtask

  logic [31:0] captured;

  task automatic scan(input logic ir, input int bits, input logic [31:0] data_in);
    step(1'b1, 1'b0);                       // Select-DR
    if (ir) begin
      step(1'b1, 1'b0);                     // Select-IR
    end
    step(1'b0, 1'b0);                       // Capture
    step(1'b0, 1'b0);                       // Shift
    captured = '0;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      step(bit_index == bits - 1, data_in[bit_index]);
      captured = {tdo_sample, captured[31:1]};
    end
    captured = captured >> (32 - bits);
    step(1'b1, 1'b0);                       // Update
    step(1'b0, 1'b0);                       // Run-Test/Idle
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      step(1'b0, 1'b0);
    end
  endtask

  // RUN
  logic [10:0] expected_fail;
  int failures;

  initial begin
    failures = 0;
    if (!$value$plusargs("expect_fail=%h", expected_fail)) begin
      expected_fail = '0;
    end

    repeat (20) @(posedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    trst_n = 1'b1;

    // Test-Logic-Reset, then the IDCODE selected by it
    repeat (5) begin
      step(1'b1, 1'b0);
    end
    step(1'b0, 1'b0);
    scan(1'b0, 32, '0);
    if (captured !== IDCODE) begin
      $display("IDCODE %h, expected %h", captured, IDCODE);
      failures++;
    end

    // Core-reset flag exchange with the TAP requester, then the start
    idle(20);
    scan(1'b1, 4, IR_MBIST_CTRL);
    scan(1'b0, 12, {20'h0, 11'h7FF, 1'b1});

    // March C- takes 2,634 core cycles from the start.
    idle(int'(3200 * CORE_PERIOD / TCK_PERIOD) + 10);
    scan(1'b1, 4, IR_MBIST_STATUS);
    scan(1'b0, 12, '0);
    $display("MBIST_STATUS done %b fail %03h (expected %03h)", captured[0], captured[11:1], expected_fail);
    if (captured[0] !== 1'b1 || captured[11:1] !== expected_fail) begin
      failures++;
    end
    for (int macro_index = 0; macro_index < 11; macro_index++) begin
      $display("macro %2d %0s", macro_index, captured[1 + macro_index] === 1'b0 ? "pass" :
               captured[1 + macro_index] === 1'b1 ? "FAIL" : "unknown");
    end

    if (failures == 0) begin
      $display("MBIST NETLIST PASS");
    end else begin
      $display("MBIST NETLIST FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("MBIST NETLIST FAIL (watchdog)");
    $finish;
  end

endmodule
