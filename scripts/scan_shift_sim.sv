// Shift testbench for the scan-stitched netlist: random bits through all 16 chains at once.
`timescale 1ns/1ps

module scan_shift_sim;

  `include "chains.svh"                     // LONGEST, chain_length(), chain_inverted()

  localparam int CHAINS = 16;
  localparam int CYCLES = 2 * LONGEST + 64;
  localparam int PERIOD = 10;               // shift clock, ns

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [CYCLES-1:0] applied [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // DESIGN
  // clk and apb_pclk come from one tester clock in shift. Resets are held
  // inactive, which test mode passes straight to the reset nets.
  isar_sbuf dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .in_valid    ('0),
    .in_first    ('0),
    .in_data     ('0),
    .in_mcast    ('0),
    .in_dest     ('0),
    .in_len      ('0),
    .in_class    ('0),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .tap_tck     (1'b0),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_trst_n  (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (1'b1),
    .test_mode   (1'b1)
  );

  always #(PERIOD / 2) clk = ~clk;

  // SHIFT
  // A new bit is applied after every falling edge, and scan_out is sampled at
  // the same moment, half a cycle after the rising edge that moved it.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        applied[chain][cycle] = $urandom_range(1);
        scan_in[chain] = applied[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // CHECK
  // The bit applied in cycle t is captured at the end of t and reaches
  // scan_out after LENGTH rising edges, inverted when the length is odd. The
  // length is measured as the delay at which every sampled bit matches.
  task automatic check();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int measured = -1;
      for (int delay = 1; delay <= LONGEST + 32 && measured < 0; delay++) begin
        bit match = 1;
        for (int cycle = delay; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (applied[chain][cycle - delay] ^ chain_inverted(chain))) begin
            match = 0;
            break;
          end
        end
        if (match) begin
          measured = delay;
        end
      end
      if (measured == chain_length(chain)) begin
        $display("chain %2d  length %4d  out inverted %0d  PASS", chain, measured, chain_inverted(chain));
      end else begin
        $display("chain %2d  length %4d  measured %4d  FAIL", chain, chain_length(chain), measured);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d chains)", failures);
    end
  endtask

endmodule
