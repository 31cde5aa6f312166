// Directed bench that measures how drops for a full buffer and a full multicast queue are shared among the inputs.
module mcast_share_tb;

  // CLOCKS
  real  clk_period;
  logic clk;
  logic apb_pclk;
  logic tap_tck;

  initial begin
    real high;
    clk = 0;
    clk_period = 0.943;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $rtoi(clk_period * 500.0) / 1000.0;
    #0.3137;
    forever begin
      clk = 1;
      #(high);
      clk = 0;
      #(clk_period - high);
    end
  end

  initial begin
    apb_pclk = 0;
    #1.7291;
    forever begin
      apb_pclk = 1;
      #5.0;
      apb_pclk = 0;
      #5.0;
    end
  end

  initial begin
    tap_tck = 0;
    forever begin
      #10.0;
      tap_tck = ~tap_tck;
    end
  end

  // DUT
  logic         rst_n;
  logic [7:0]   in_valid;
  logic [7:0]   in_ready;
  logic [7:0]   in_first;
  logic [511:0] in_data;
  logic [7:0]   in_mcast;
  logic [79:0]  in_dest;
  logic [63:0]  in_len;
  logic [23:0]  in_class;
  logic [7:0]   out_valid;
  logic [7:0]   out_first;
  logic [7:0]   out_last;
  logic [511:0] out_data;
  logic [7:0]   out_mcast;
  logic [79:0]  out_dest;
  logic [63:0]  out_len;
  logic [23:0]  out_class;
  logic [23:0]  out_src;
  logic [7:0]   out_err;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tdo;
  logic         tap_trst_n;
  logic [15:0]  scan_out;

  isar_sbuf dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_first    (in_first),
    .in_data     (in_data),
    .in_mcast    (in_mcast),
    .in_dest     (in_dest),
    .in_len      (in_len),
    .in_class    (in_class),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_data    (out_data),
    .out_mcast   (out_mcast),
    .out_dest    (out_dest),
    .out_len     (out_len),
    .out_class   (out_class),
    .out_src     (out_src),
    .out_err     (out_err),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tap_tck     (tap_tck),
    .tap_tms     (1'b1),
    .tap_tdi     (1'b0),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .scan_in     (16'h0),
    .scan_out    (scan_out),
    .scan_en     (1'b0),
    .test_mode   (1'b0)
  );

  // REGISTER MAP
  localparam bit [11:0] A_CTRL     = 12'h004;
  localparam bit [11:0] A_COUNTERS = 12'h100;
  localparam bit [11:0] A_GROUP    = 12'h400;

  localparam int C_IN    = 0;
  localparam int C_OUT   = 1;
  localparam int C_NOBUF = 2;
  localparam int C_MCQ   = 3;

  // GROUPS (words 0 to 3)
  // Group 0 is output 3 alone, so the window releases one cell a frame. Groups 1 to 12
  // have two to four outputs, so it releases one to four.
  localparam bit [7:0] GROUP_MAP [16] = '{8'h08, 8'h03, 8'h0C, 8'h30, 8'hC0, 8'h06, 8'h18,
                                          8'h60, 8'h81, 8'h0F, 8'hF0, 8'h15, 8'h2A,
                                          8'h00, 8'h00, 8'h00};
  localparam int G_SINGLE = 0;
  localparam int G_MIXED_FIRST = 1;
  localparam int G_MIXED_COUNT = 12;

  // TRAFFIC KINDS
  localparam int TR_HOT    = 0;                 // unicast, input i to output i % 2
  localparam int TR_SINGLE = 1;                 // multicast to group 0
  localparam int TR_MIXED  = 2;                 // multicast to groups 1 to 12

  // SOURCES
  // Each input sends back-to-back cells while its source is on, and stops only between
  // cells, so no beat is ever missing.
  int       traffic;
  bit [7:0] source_on;
  int       beat [8];
  int       seq [8];
  bit [9:0] dest [8];
  int unsigned lfsr [8];

  function automatic bit [9:0] next_dest(int i);
    lfsr[i] = lfsr[i] * 32'd1664525 + 32'd1013904223;
    case (traffic)
      TR_HOT:    return 10'(i % 2);
      TR_SINGLE: return 10'(G_SINGLE);
      default:   return 10'(G_MIXED_FIRST + (lfsr[i] >> 16) % G_MIXED_COUNT);
    endcase
  endfunction

  always @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (in_valid[i] && in_ready[i]) begin
        beat[i] = (beat[i] + 1) % 16;
        if (beat[i] == 1) begin
          seq[i]++;
          dest[i] = next_dest(i);
        end
      end
      in_valid[i] <= (beat[i] != 0) || source_on[i];
      in_first[i] <= (beat[i] == 0);
      in_data[64*i +: 64] <= {8'(i), 24'(seq[i]), 32'(beat[i])};
      if (beat[i] == 0) begin
        in_mcast[i] <= (traffic != TR_HOT);
        in_dest[10*i +: 10] <= dest[i];
        in_len[8*i +: 8] <= 8'd128;
        in_class[3*i +: 3] <= 3'(i);
      end
    end
  end

  // APB MASTER
  // Entered on a falling edge, where the master drives. The slave samples on the rising one.
  task automatic apb_transfer(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit err);
    int waits;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1;
    waits = 0;
    err = 1;
    rdata = '0;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      waits++;
      if (waits == 300) begin
        fail($sformatf("APB transfer to %03h hangs (300 pclk without pready)", addr));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit        err;
    apb_transfer(1, addr, data, unused, err);
    if (err) fail($sformatf("APB write to %03h ended with pslverr", addr));
  endtask

  task automatic counter_read(input int p, input int c, output int value);
    bit [31:0] data;
    bit        err;
    apb_transfer(0, A_COUNTERS + 12'(32 * p + 4 * c), '0, data, err);
    if (err) fail($sformatf("counter %0d of port %0d: read ended with pslverr", c, p));
    value = int'(data);
  endtask

  // RUN CONTROL
  string test_name;
  int    errors;
  int    unfair;
  int    frames;                        // overload frames of each multicast run

  function automatic void fail(string msg);
    errors++;
    $display("BENCH FAIL [%s] %s", test_name, msg);
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // A core reset empties the buffer and the queues and clears the counters. The group
  // table keeps its contents. Core registers answer again eight pclk cycles after release.
  task automatic core_reset();
    @(posedge clk);
    #0.3;
    rst_n = 0;
    wait_cycles(20);
    @(posedge clk);
    #0.3;
    rst_n = 1;
    repeat (16) @(posedge apb_pclk);
  endtask

  task automatic overload(input int kind, input int frames);
    traffic = kind;
    for (int i = 0; i < 8; i++) dest[i] = next_dest(i);
    source_on = 8'hFF;
    wait_cycles(16 * frames);
    source_on = 8'h00;
    wait_cycles(16 * 4);
  endtask

  // SHARES
  // An input counts as fairly treated when it takes at least half of an even share of
  // the drops. Overload that gives no drops at all means the run measured nothing.
  task automatic shares(input int c, input string what);
    int in_count [8];
    int drops [8];
    int other [8];
    int taken [8];
    int total;
    int cells;
    int taken_total;
    int fewest;
    int least;
    total = 0;
    cells = 0;
    taken_total = 0;
    for (int p = 0; p < 8; p++) begin
      counter_read(p, C_IN, in_count[p]);
      counter_read(p, c, drops[p]);
      counter_read(p, c == C_MCQ ? C_NOBUF : C_MCQ, other[p]);
      taken[p] = in_count[p] - drops[p] - other[p];
      total += drops[p];
      cells += in_count[p];
      taken_total += taken[p];
    end
    for (int p = 0; p < 8; p++)
      $display("%s drop share, input %0d: %0d of %0d (%0.1f %%), %0d cells in", what, p, drops[p], total,
               total == 0 ? 0.0 : 100.0 * real'(drops[p]) / real'(total), in_count[p]);
    if (total == 0) begin
      fail({what, ": no drops, so the overload was not reached and nothing was measured"});
      return;
    end
    least = 0;
    for (int p = 1; p < 8; p++) if (drops[p] < drops[least]) least = p;
    $display("%s: input 6 %s", what, drops[6] == 0 ? "never dropped" : $sformatf("dropped %0d cells", drops[6]));
    if (16 * drops[least] < total) begin
      unfair++;
      $display("%s: NOT FAIR, input %0d took %0d of %0d drops, under half of an even share", what, least,
               drops[least], total);
    end
    else $display("%s: fair, every input took at least half of an even share", what);

    // Long runs (+frames above 64) also judge the cells taken in: each input at least 80% of
    // an even share of them, so that freed entries that go out of place order show.
    if (frames > 64 && c == C_MCQ) begin
      fewest = 0;
      for (int p = 1; p < 8; p++) if (taken[p] < taken[fewest]) fewest = p;
      for (int p = 0; p < 8; p++)
        $display("%s cells taken, input %0d: %0d of %0d", what, p, taken[p], taken_total);
      if (10 * 8 * taken[fewest] < 8 * taken_total) begin
        unfair++;
        $display("%s: NOT FAIR, input %0d took %0d of %0d cells in, under 80%% of an even share",
                 what, fewest, taken[fewest], taken_total);
      end
      else $display("%s: fair, every input took at least 80%% of an even share of the cells in", what);
    end
  endtask

  // RUN
  initial begin
    errors = 0;
    unfair = 0;
    traffic = TR_HOT;
    source_on = '0;
    for (int i = 0; i < 8; i++) begin
      beat[i] = 0;
      seq[i] = 0;
      dest[i] = '0;
      lfsr[i] = 32'h9E37_79B9 * (i + 1);
    end
    in_valid = '0;
    in_first = '0;
    in_data = '0;
    in_mcast = '0;
    in_dest = '0;
    in_len = '0;
    in_class = '0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "mcast_share";
    // mcast_share_long runs 512 frames of each multicast overload, mcast_share 64;
    // +frames=N sets another length
    if (!$value$plusargs("frames=%d", frames)) frames = test_name == "mcast_share_long" ? 512 : 64;

    rst_n = 0;
    apb_presetn = 0;
    tap_trst_n = 0;
    #60.0;
    rst_n = 1;
    #13.7;
    apb_presetn = 1;
    #9.2;
    tap_trst_n = 1;
    repeat (16) @(posedge apb_pclk);
    for (int w = 0; w < 4; w++)
      apb_write(A_GROUP + 12'(4 * w), {GROUP_MAP[4*w + 3], GROUP_MAP[4*w + 2], GROUP_MAP[4*w + 1], GROUP_MAP[4*w]});

    // buffer full, unicast to outputs 0 and 1: the rotating join place shares these out
    overload(TR_HOT, 160);
    shares(C_NOBUF, "buffer full");

    // multicast queue full, one cell released a frame
    core_reset();
    overload(TR_SINGLE, frames);
    shares(C_MCQ, "multicast queue full, group {3}");

    // multicast queue full, one to four cells released a frame
    core_reset();
    overload(TR_MIXED, frames);
    shares(C_MCQ, "multicast queue full, groups of 2 to 4 outputs");

    if (errors > 0 || unfair > 0) $display("BENCH FAIL %0d errors, %0d unfair shares", errors, unfair);
    else $display("BENCH PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("BENCH FAIL [%s] watchdog: run did not finish within 200 us", test_name);
    $finish;
  end

endmodule
