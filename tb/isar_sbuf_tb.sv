module isar_sbuf_tb;
  import isar_sbuf_ref_pkg::*;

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
    #3.1415;
    forever begin
      tap_tck = 1;
      #10.0;
      tap_tck = 0;
      #10.0;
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
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_trst_n;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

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
    .tap_tms     (tap_tms),
    .tap_tdi     (tap_tdi),
    .tap_tdo     (tap_tdo),
    .tap_trst_n  (tap_trst_n),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode)
  );

  // REGISTER MAP
  localparam bit [11:0] A_ID         = 12'h000;
  localparam bit [11:0] A_CTRL       = 12'h004;
  localparam bit [11:0] A_MBIST_CTRL = 12'h010;
  localparam bit [11:0] A_MBIST_STAT = 12'h014;
  localparam bit [11:0] A_DISCARDS   = 12'h020;
  localparam bit [11:0] A_COUNTERS   = 12'h100;
  localparam bit [11:0] A_GROUP      = 12'h400;
  localparam bit [31:0] ID_VALUE     = 32'h15B0_0001;
  localparam bit [31:0] IDCODE_VALUE = 32'h1B5F_0C4D;

  localparam int C_IN      = 0;
  localparam int C_OUT     = 1;
  localparam int C_NOBUF   = 2;
  localparam int C_MCQ     = 3;
  localparam int C_ZERO    = 4;
  localparam int C_MISSING = 5;
  localparam int C_MISALIGNED = 6;

  // DIRECTED GROUPS (words 32 to 36)
  localparam int G_ONE  = 128;                // {j} is group 128+j
  localparam int G_ALL  = 136;
  localparam int G_PAIR = 137;                // {k,k+1} is group 137+k
  localparam int G_ZERO = 144;
  localparam int G_ZERO_TWO = 145;            // {0,2}
  localparam int G_LOW4 = 146;
  localparam int G_HIGH4 = 147;

  // TRAFFIC KINDS
  localparam int TR_MIX   = 0;                // half multicast, 2 to 8 outputs
  localparam int TR_UNI   = 1;
  localparam int TR_PERM  = 2;
  localparam int TR_HOT   = 3;                // unicast to hot_out[i]
  localparam int TR_MCONE = 4;                // multicast to hot_group
  localparam int TR_SMALL = 5;                // multicast to one to three outputs, some unicast
  localparam int TR_WORKLOAD = 6;             // half multicast over all 1,024 groups
  localparam int TR_HALVES = 7;               // 40% multicast to outputs 0-3 or 4-7

  // TAP STATES
  localparam int TLR = 0, RTI = 1, SELDR = 2, CAPDR = 3, SHDR = 4, EX1DR = 5, PAUDR = 6, EX2DR = 7;
  localparam int UPDDR = 8, SELIR = 9, CAPIR = 10, SHIR = 11, EX1IR = 12, PAUIR = 13, EX2IR = 14, UPDIR = 15;

  // RUN STATE
  string test_name;
  string test_names [$];
  int    seed;
  int    errors;
  int    cyc;                   // cycle ending at the next clk edge
  bit    reset_seen;
  bit    in_reset;
  bit    rst_fell;              // rst_n asserted since the last clk edge
  bit    check_offers;          // every input offers a first beat after the release
  int    release_cyc;
  bit    slot_known;
  int    frame_base;
  int    cur_slot;
  sbuf_ref  model;
  sbuf_cell cells [$];

  // sources
  typedef struct packed {
    bit        bubble;
    bit        first;
    bit        mcast;
    bit [9:0]  dest;
    bit [7:0]  len;
    bit [2:0]  cls;
    bit [63:0] data;
  } beat_t;

  beat_t src_q [8][$];
  bit    presented [8];
  int    src_seq [8];
  bit    gen_on [8];
  int    gen_load [8];
  int    traffic;
  int    gen_bubble;           // percent of generated cells with a missing beat
  int    perm_set [4][8];      // cells of one sequence number leave every input in one frame
  int    hot_out [8];
  int    hot_group;
  bit [7:0] grp_map [1024];
  bit    probe_on;

  // ingress monitor
  int    ing_beat [8];
  int    ing_id [8];            // index in cells of the cell being received

  // counter events since the last reset or clear
  int    ev_in [8][$];
  int    ev_out [8][$];
  int    ev_miss [8][$];
  int    ev_mis [8][$];
  int    ctr_lo;
  int    ctr_hi;
  int    ctr_margin;

  // egress statistics
  int    last_seq [2][8][8];    // per kind (unicast, multicast), input and output
  bit    tp_on;
  longint tp_beats;
  longint tp_cycles;
  real   tp_from_ns;
  real   tp_tail_ns;
  real   tp_to_ns;
  int    lat_worst;
  int    lat_probes;
  int    first_out [int];       // cycle of out_first per cell id and output
  int    max_alive;

  // MBIST bookkeeping
  int    mbist_state;           // 0 none, 1 requested, 2 ingress closed, 3 reopened
  int    mbist_req_cyc;
  int    mbist_close_cyc;
  int    mbist_reopen_cyc;
  bit    mbist_group_sel;

  // TAP bookkeeping
  int    tap_state;
  bit    tap_reset_seen;
  bit    tap_sampled;

  // Random numbers and beat patterns live in a class, whose methods are compiled once and
  // not expanded at every call.
  class bench_util;
    longint unsigned state;

    function new();
      reseed(0);
    endfunction

    function void reseed(int value);
      state = 64'h2545_F491_4F6C_DD1D ^ 64'(value) * 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function bit [63:0] pattern(int port, int seq, int b);
      bit [63:0] h;
      h = {32'(port), 32'(seq)} * 64'h9E37_79B9_7F4A_7C15 + 64'(b + 1) * 64'hC2B2_AE3D_27D4_EB4F;
      h ^= h >> 29;
      return {port[2:0], seq[16:0], b[3:0], h[39:0]};
    endfunction
  endclass

  bench_util util;

  function automatic int unsigned rnd();
    return util.next();
  endfunction

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) $display("BENCH FAIL [cycle %0d, %s] %s", cyc, test_name, msg);
  endfunction

  function automatic int slot_of(int t);
    return (t - frame_base) & 15;
  endfunction

  function automatic bit [63:0] pattern(int port, int seq, int b);
    return util.pattern(port, seq, b);
  endfunction

  // SOURCES
  // The sequencer posts cells, and the core-clock driver turns them into beats, so that the
  // beat loop exists once in the compiled bench.
  localparam int SRC_CELL = 0;
  localparam int SRC_FRAGMENT = 1;
  localparam int SRC_IDLE = 2;
  localparam int SRC_GAPPED = 3;

  int        cq_kind [8][$];
  int        cq_seq [8][$];
  bit        cq_mcast [8][$];
  bit [9:0]  cq_dest [8][$];
  bit [15:0] cq_bubble [8][$];
  bit [15:0] cq_first [8][$];

  function automatic void post(int i, int kind, bit mcast, bit [9:0] dest, bit [15:0] bubble,
                               bit [15:0] first);
    cq_kind[i].push_back(kind);
    cq_seq[i].push_back(src_seq[i]);
    cq_mcast[i].push_back(mcast);
    cq_dest[i].push_back(dest);
    cq_bubble[i].push_back(bubble);
    cq_first[i].push_back(first);
    if (kind != SRC_IDLE) src_seq[i]++;
  endfunction

  function automatic void push_beats(int i, bit mcast, bit [9:0] dest, bit [15:0] bubble_before,
                                     bit [15:0] first_inside);
    post(i, SRC_CELL, mcast, dest, bubble_before, first_inside);
  endfunction

  function automatic void push_cell(int i, bit mcast, bit [9:0] dest);
    post(i, SRC_CELL, mcast, dest, '0, '0);
  endfunction

  function automatic void push_unicast(int i, int j);
    post(i, SRC_CELL, 0, {7'(rnd()), 3'(j)}, '0, '0);
  endfunction

  // beats without a first flag, as left over from a broken cell (n in the bubble field)
  function automatic void push_fragment(int i, int n);
    post(i, SRC_FRAGMENT, 0, '0, 16'(n), '0);
  endfunction

  // cell with in_valid low in place of the beats marked in gaps (beat 0 is always sent)
  function automatic void push_gapped(int i, int j, bit [15:0] gaps);
    post(i, SRC_GAPPED, 0, {7'(rnd()), 3'(j)}, gaps & 16'hFFFE, '0);
  endfunction

  function automatic void push_idle(int i, int n);
    post(i, SRC_IDLE, 0, '0, 16'(n), '0);
  endfunction

  function automatic void flush_source(int i);
    src_q[i].delete();
    cq_kind[i].delete();
    cq_seq[i].delete();
    cq_mcast[i].delete();
    cq_dest[i].delete();
    cq_bubble[i].delete();
    cq_first[i].delete();
  endfunction

  function automatic void expand(int i);
    beat_t     b;
    int        kind;
    int        seq;
    bit        mcast;
    bit [9:0]  dest;
    bit [15:0] bubble;
    bit [15:0] first;
    kind   = cq_kind[i].pop_front();
    seq    = cq_seq[i].pop_front();
    mcast  = cq_mcast[i].pop_front();
    dest   = cq_dest[i].pop_front();
    bubble = cq_bubble[i].pop_front();
    first  = cq_first[i].pop_front();
    if (kind == SRC_IDLE) begin
      b = '0;
      b.bubble = 1;
      for (int k = 0; k < int'(bubble); k++) src_q[i].push_back(b);
      return;
    end
    if (kind == SRC_FRAGMENT) begin
      for (int k = 0; k < int'(bubble); k++) begin
        b = '0;
        b.data = pattern(i, seq, 15 - k);
        b.mcast = 1'(rnd());
        b.dest = 10'(rnd());
        src_q[i].push_back(b);
      end
      return;
    end
    for (int k = 0; k < 16; k++) begin
      if (bubble[k]) begin
        b = '0;
        b.bubble = 1;
        src_q[i].push_back(b);
        if (kind == SRC_GAPPED) continue;
      end
      b.bubble = 0;
      b.first  = (k == 0) || first[k];
      b.data   = pattern(i, seq, k);
      b.mcast  = (k == 0) ? mcast : 1'(rnd());
      b.dest   = (k == 0) ? dest : 10'(rnd());
      b.len    = (k == 0) ? 8'(1 + rnd() % 128) : 8'(rnd());
      b.cls    = 3'(rnd());
      src_q[i].push_back(b);
    end
  endfunction

  function automatic int mix_group(int outputs);
    int g;
    if (rnd() % 4 == 0) g = 992 + (outputs - 2) + 7 * (rnd() % 4);
    else g = (outputs - 2) + 7 * (rnd() % 9);
    return g;
  endfunction

  function automatic void generate_cell(int i);
    bit        mcast;
    bit [9:0]  dest;
    bit [15:0] bubble;
    int        k;
    mcast = 0;
    dest = {7'(rnd()), 3'(rnd())};
    case (traffic)
      TR_MIX: begin
        if (rnd() % 2 == 0) begin
          mcast = 1;
          dest = 10'(mix_group(2 + rnd() % 7));
        end
      end
      TR_WORKLOAD: begin
        if (rnd() % 2 == 0) begin
          mcast = 1;
          dest = 10'(rnd());
        end
      end
      TR_HALVES: begin
        if (rnd() % 100 < 40) begin
          mcast = 1;
          dest = 10'(G_LOW4 + rnd() % 2);
        end
      end
      TR_PERM: dest[2:0] = 3'(perm_set[(src_seq[i] / 16) % 4][i]);
      TR_HOT: dest[2:0] = 3'(hot_out[i]);
      TR_MCONE: begin
        mcast = 1;
        dest = 10'(hot_group);
      end
      TR_SMALL: begin
        k = rnd() % 10;
        if (k >= 3) mcast = 1;
        if (k >= 6) dest = 10'(G_PAIR + rnd() % 7);
        else if (k >= 3) dest = 10'(G_ONE + rnd() % 8);
      end
      default: ;
    endcase
    bubble = (rnd() % 100 < gen_bubble) ? 16'(1 << (1 + rnd() % 15)) : '0;
    post(i, SRC_CELL, mcast, dest, bubble, '0);
  endfunction

  // GROUP BITMAPS
  // Mixed groups have 2 + g%7 outputs: groups 0 to 63 and 992 to 1023.
  function automatic bit [7:0] random_bitmap(int outputs);
    bit [7:0] m;
    m = '0;
    while ($countones(m) < outputs) m[rnd() % 8] = 1;
    return m;
  endfunction

  function automatic void plan_groups();
    foreach (grp_map[g]) grp_map[g] = random_bitmap(2 + g % 7);
    for (int j = 0; j < 8; j++) grp_map[G_ONE + j] = 8'(1 << j);
    grp_map[G_ALL] = 8'hFF;
    for (int k = 0; k < 7; k++) grp_map[G_PAIR + k] = 8'(3 << k);
    grp_map[G_ZERO] = 8'h00;
    grp_map[G_ZERO_TWO] = 8'h05;
    grp_map[G_LOW4] = 8'h0F;
    grp_map[G_HIGH4] = 8'hF0;
  endfunction

  function automatic void workload_groups();
    foreach (grp_map[g]) grp_map[g] = random_bitmap(2 + rnd() % 7);
  endfunction

  function automatic bit [31:0] group_word(int w);
    return {grp_map[4*w + 3], grp_map[4*w + 2], grp_map[4*w + 1], grp_map[4*w]};
  endfunction

  // CORE CLOCK CHECKS AND DRIVERS
  // A pin pulse between two edges is a reset in the cycle that holds it, which is also the
  // release cycle.
  always @(posedge clk) begin
    int now;
    bit held;
    now = cyc;
    cyc = cyc + 1;
    held = !rst_n || rst_fell;
    rst_fell = 0;
    if (held) core_reset_cycle(now);
    if (rst_n && in_reset) begin
      in_reset = 0;
      release_cyc = now;
      ctr_lo = now;
      ctr_hi = now;
      ctr_margin = 0;
    end
    if (rst_n && reset_seen && !held) begin
      if (now - release_cyc < 4) reset_exit_cycle(now);
      else begin
        ingress_cycle(now);
        if (slot_known && slot_of(now) == 15 && model.running) step_model(now - 15);
        egress_cycle(now);
      end
    end
    drive_sources();
    cur_slot = slot_known ? slot_of(cyc) : -1;
    if (errors > 60) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  end

  function automatic void core_reset_cycle(int now);
    reset_seen = 1;
    if (!in_reset) begin
      in_reset = 1;
      slot_known = 0;
      model.halt();
      for (int i = 0; i < 8; i++) begin
        ing_beat[i] = 0;
        ing_id[i] = -1;
        ev_in[i].delete();
        ev_out[i].delete();
        ev_miss[i].delete();
        ev_mis[i].delete();
      end
      mbist_state = 0;
    end
    if (in_ready !== 8'h00) fail($sformatf("in_ready %02h during core reset", in_ready));
    if (!egress_zero()) fail("egress outputs not zero during core reset");
  endfunction

  function automatic bit egress_zero();
    return out_valid === 0 && out_first === 0 && out_last === 0 && out_err === 0 && out_data === 0 &&
           out_mcast === 0 && out_dest === 0 && out_len === 0 && out_class === 0 && out_src === 0;
  endfunction

  // Cycle 0 holds the release. The synchronous reset has cleared the core only by cycle 4
  // (slot 0), so the port gates stay closed in cycles 0 to 3.
  function automatic void reset_exit_cycle(int now);
    int       k;
    int       first;
    bit [7:0] busy;
    k = now - release_cyc;
    if (check_offers && (in_valid & in_first) !== 8'hFF)
      fail($sformatf("bench: first beats offered at inputs %02h only, in cycle %0d after the core reset release",
                     in_valid & in_first, k));
    if ((in_valid & in_ready) !== 8'h00) begin
      fail($sformatf("beats taken at inputs %02h in cycle %0d after the core reset release, still in reset",
                     in_valid & in_ready, k));
      check_offers = 0;
    end
    else if (in_ready !== 8'h00)
      fail($sformatf("in_ready %02h in cycle %0d after the core reset release, still in reset", in_ready, k));
    busy = '0;
    first = 0;
    for (int j = 7; j >= 0; j--) begin
      busy[j] = seen_out(j) !== '0;
      if (busy[j]) first = j;
    end
    if (busy != 0)
      fail($sformatf("egress outputs %02h active in cycle %0d after the core reset release, still in reset; output %0d: %s",
                     busy, k, first, describe(seen_out(first))));
  endfunction

  always @(negedge rst_n) begin
    rst_fell = 1;
    #0.01;
    if (in_ready !== 8'h00 || !egress_zero())
      fail($sformatf("in_ready %02h or egress outputs still up 10 ps after rst_n asserts", in_ready));
  end

  // INGRESS MONITOR
  function automatic void ingress_cycle(int now);
    int s;
    if (!slot_known) begin
      int seen;
      seen = -1;
      for (int i = 0; i < 8; i++) begin
        if (in_ready[i]) begin
          if (seen >= 0) fail($sformatf("in_ready %02h: two ports open after reset", in_ready));
          else seen = i;
        end
      end
      if (seen < 0) begin
        if (now - release_cyc == 48) fail("no in_ready within 48 cycles of the core reset release");
        return;
      end
      frame_base = now - 2 * seen;
      slot_known = 1;
      model.start((frame_base - release_cyc - 4) >>> 4);

      // slot 0 is the cycle that starts at the fourth clk edge after the pin rises
      if (((frame_base - release_cyc - 4) & 15) != 0)
        fail($sformatf("slot counter phase: slot 0 falls %0d cycles after the reset release, expected 4 (mod 16)",
                       (frame_base - release_cyc) & 15));
    end

    s = slot_of(now);
    for (int i = 0; i < 8; i++) begin
      if (ing_beat[i] > 0) begin
        if (!in_ready[i]) fail($sformatf("in_ready[%0d] low at beat %0d of a cell", i, ing_beat[i]));
      end
      else if (s == 2 * i) begin
        if (in_ready[i]) begin
          if (mbist_state == 2) begin
            mbist_state = 3;
            mbist_reopen_cyc = now;
            model.mbist_discard();
            if (mbist_group_sel) model.groups.mbist_overwrite(mbist_req_cyc, now - 8);
          end
        end
        else if (mbist_state == 1 || mbist_state == 2) begin
          if (mbist_state == 1) mbist_close_cyc = now;
          mbist_state = 2;
        end
        else fail($sformatf("in_ready[%0d] low at its phase while idle", i));
      end
      else if (in_ready[i]) fail($sformatf("in_ready[%0d] high at slot %0d while idle", i, s));

      if (ing_beat[i] == 0) begin
        if (s == 2 * i && in_ready[i] && in_valid[i]) begin
          if (in_first[i]) start_cell(i, now);
          else ev_mis[i].push_back(now);
        end
      end
      else begin
        int k;
        k = ing_beat[i];
        if (in_valid[i] && in_ready[i]) cells[ing_id[i]].beat[k] = in_data[64*i +: 64];
        else begin
          cells[ing_id[i]].beat[k] = '0;
          cells[ing_id[i]].err = 1;
          ev_miss[i].push_back(now);
        end
        ing_beat[i] = (k == 15) ? 0 : k + 1;
      end
    end
  endfunction

  function automatic void start_cell(int i, int now);
    sbuf_cell c;
    c = new();
    c.id    = cells.size();
    c.port  = i;
    c.t0    = now;
    c.mcast = in_mcast[i];
    c.dest  = in_dest[10*i +: 10];
    c.len   = in_len[8*i +: 8];
    c.cls   = in_class[3*i +: 3];
    c.beat[0] = in_data[64*i +: 64];
    c.seq   = int'(in_data[64*i + 44 +: 17]);
    c.probe = probe_on;
    cells.push_back(c);
    model.accept(c);
    ev_in[i].push_back(now);
    ing_id[i] = c.id;
    ing_beat[i] = 1;
  endfunction

  function automatic void step_model(int fs);
    int r;
    r = model.step(fs);
    if (r == -1) fail($sformatf("no reference history is left at the frame starting at cycle %0d", fs));
    if (r == -2) fail($sformatf("%0d reference histories open, past the limit", model.alive.size()));
    if (model.alive.size() > max_alive) max_alive = model.alive.size();
    if (model.groups.unknown_uses > 0) begin
      fail("a multicast cell used a group word that was never written");
      model.groups.unknown_uses = 0;
    end
  endfunction

  // EGRESS CHECK
  // Every output is compared in every cycle, valid or not, with each open reference history.
  // Histories that disagree are dropped, and a cycle that no history explains fails.
  function automatic bit [92:0] seen_out(int j);
    return {out_valid[j], out_first[j], out_last[j], out_err[j], out_data[64*j +: 64],
            out_mcast[j], out_dest[10*j +: 10], out_len[8*j +: 8], out_class[3*j +: 3],
            out_src[3*j +: 3]};
  endfunction

  function automatic bit [92:0] expected_out(sbuf_cell c, int beat);
    if (c == null) return '0;
    return {1'b1, beat == 0, beat == 15, beat == 15 && c.err, c.beat[beat], c.mcast, c.dest,
            c.len, c.cls, 3'(c.port)};
  endfunction

  function automatic string describe(bit [92:0] v);
    return $sformatf("valid %0b first %0b last %0b err %0b data %016h mcast %0b dest %03h len %0d class %0d src %0d",
                     v[92], v[91], v[90], v[89], v[88:25], v[24], v[23:14], v[13:6], v[5:3], v[2:0]);
  endfunction

  function automatic void egress_cycle(int now);
    bit [92:0] seen [8];
    sbuf_model keep [$];
    string     first_msg;
    sbuf_cell  lead [8];

    for (int j = 0; j < 8; j++) seen[j] = seen_out(j);

    if (!model.running) begin
      for (int j = 0; j < 8; j++)
        if (seen[j] !== '0) fail($sformatf("output %0d active with no cell scheduled: %s", j, describe(seen[j])));
      return;
    end

    first_msg = "";
    foreach (model.alive[k]) begin
      bit ok;
      ok = 1;
      for (int j = 0; j < 8; j++) begin
        sbuf_cell  c;
        int        beat;
        bit [92:0] want;
        c = model.alive[k].expect_at(j, now, beat);
        want = expected_out(c, beat);
        if (k == 0) lead[j] = (c != null && beat == 0) ? c : null;
        if (want !== seen[j]) begin
          if (ok && k == 0)
            first_msg = $sformatf("output %0d (slot %0d)\n    expected %s\n    seen     %s%s", j, slot_of(now),
                                  describe(want), describe(seen[j]),
                                  c == null ? "" : $sformatf("\n    cell: input %0d seq %0d beat %0d, in at cycle %0d",
                                                             c.port, c.seq, beat, c.t0));
          ok = 0;
        end
      end
      if (ok) keep.push_back(model.alive[k]);
    end
    if (keep.size() == 0) fail({"egress differs from the reference: ", first_msg});
    else if (keep.size() < model.alive.size()) begin
      model.alive = keep;
      for (int j = 0; j < 8; j++) begin
        sbuf_cell c;
        int  beat;
        c = model.alive[0].expect_at(j, now, beat);
        lead[j] = (c != null && beat == 0) ? c : null;
      end
    end

    // statistics on the surviving history
    for (int j = 0; j < 8; j++) begin
      if (out_valid[j] && out_first[j]) ev_out[j].push_back(now);
      if (lead[j] != null && out_valid[j] && out_first[j]) begin
        sbuf_cell c;
        c = lead[j];
        first_out[c.id * 8 + j] = now;
        if (c.probe) begin
          lat_probes++;
          if (now - c.t0 > lat_worst) lat_worst = now - c.t0;
        end
        if (c.seq <= last_seq[c.mcast][c.port][j])
          fail($sformatf("order: input %0d seq %0d on output %0d after seq %0d", c.port, c.seq, j, last_seq[c.mcast][c.port][j]));
        last_seq[c.mcast][c.port][j] = c.seq;
      end
    end
    if (tp_on) begin
      tp_beats += $countones(out_valid);
      tp_cycles++;
    end
  endfunction

  // SOURCE DRIVERS
  function automatic void drive_sources();
    for (int i = 0; i < 8; i++) begin
      if (presented[i] && src_q[i].size() > 0) begin
        if (src_q[i][0].bubble) void'(src_q[i].pop_front());
        else if (in_valid[i] && in_ready[i]) void'(src_q[i].pop_front());
      end
      if (gen_on[i] && src_q[i].size() < 16 && cq_kind[i].size() == 0) begin
        if (rnd() % 100 < gen_load[i]) generate_cell(i);
        else push_idle(i, 16);
      end
      if (src_q[i].size() < 16 && cq_kind[i].size() > 0) expand(i);
      if (src_q[i].size() > 0) begin
        beat_t b;
        b = src_q[i][0];
        presented[i] = 1;
        in_valid[i] <= !b.bubble;
        in_first[i] <= b.bubble ? 1'(rnd()) : b.first;
        in_data[64*i +: 64] <= b.bubble ? {rnd(), rnd()} : b.data;
        in_mcast[i] <= b.bubble ? 1'(rnd()) : b.mcast;
        in_dest[10*i +: 10] <= b.bubble ? 10'(rnd()) : b.dest;
        in_len[8*i +: 8] <= b.bubble ? 8'(rnd()) : b.len;
        in_class[3*i +: 3] <= b.bubble ? 3'(rnd()) : b.cls;
      end
      else begin
        presented[i] = 0;
        in_valid[i] <= 0;
        in_first[i] <= 1'(rnd());
        in_data[64*i +: 64] <= {rnd(), rnd()};
        in_mcast[i] <= 1'(rnd());
        in_dest[10*i +: 10] <= 10'(rnd());
        in_len[8*i +: 8] <= 8'(rnd());
        in_class[3*i +: 3] <= 3'(rnd());
      end
    end
  endfunction

  // TAP MONITOR
  function automatic int tap_next(int s, bit tms);
    case (s)
      TLR:   return tms ? TLR : RTI;
      RTI:   return tms ? SELDR : RTI;
      SELDR: return tms ? SELIR : CAPDR;
      CAPDR: return tms ? EX1DR : SHDR;
      SHDR:  return tms ? EX1DR : SHDR;
      EX1DR: return tms ? UPDDR : PAUDR;
      PAUDR: return tms ? EX2DR : PAUDR;
      EX2DR: return tms ? UPDDR : SHDR;
      UPDDR: return tms ? SELDR : RTI;
      SELIR: return tms ? TLR : CAPIR;
      CAPIR: return tms ? EX1IR : SHIR;
      SHIR:  return tms ? EX1IR : SHIR;
      EX1IR: return tms ? UPDIR : PAUIR;
      PAUIR: return tms ? EX2IR : PAUIR;
      EX2IR: return tms ? UPDIR : SHIR;
      UPDIR: return tms ? SELDR : RTI;
      default: return TLR;
    endcase
  endfunction

  // The TAP follows TMS from the first tck edge after tap_trst_n rises.
  always @(posedge tap_tck) begin
    tap_sampled = tap_tdo;
    if (tap_reset_seen && tap_state != SHDR && tap_state != SHIR && tap_tdo !== 1'b0)
      fail($sformatf("tap_tdo high outside Shift-IR and Shift-DR (state %0d)", tap_state));
    if (!tap_trst_n) begin
      tap_state = TLR;
      tap_reset_seen = 1;
    end
    else tap_state = tap_next(tap_state, tap_tms);

    // tap_tdo moves on the falling edge only
    #2;
    if (tap_reset_seen && tap_trst_n && tap_tdo !== tap_sampled) fail("tap_tdo changed after a rising tck edge");
  end

  // TEST LIST
  function automatic void split_list(input string text, ref string names [$]);
    int start;
    start = 0;
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        names.push_back(text.substr(start, k - 1));
        start = k + 1;
      end
    end
  endfunction

  // WATCHDOG
  initial begin
    #2000000;
    $display("BENCH FAIL [%s] watchdog: run did not finish within 2 ms", test_name);
    $finish;
  end

  // APB MASTER
  // One agent process runs every transfer, with its checks, so that the protocol code exists
  // once. The sequencer posts an operation and waits for it.
  localparam int OP_RAW = 0;
  localparam int OP_EXPECT = 1;
  localparam int OP_EXPECT_ERR = 2;
  localparam int OP_COUNTER = 3;
  localparam int OP_GROUP_WRITE = 4;
  localparam int OP_GROUP_SETTLE = 5;
  localparam int OP_GROUP_CHECK = 6;

  int        rq_op [$];
  bit        rq_write [$];
  bit [11:0] rq_addr [$];
  bit [31:0] rq_data [$];
  bit [31:0] rq_mask [$];
  int        rq_arg [$];
  string     rq_what [$];
  int        apb_issued;
  int        apb_completed;
  int        apb_waits;         // wait states of the last transfer
  real       apb_setup_ns;      // setup edge of the last transfer
  bit [31:0] rs_data;
  bit        rs_err;
  bit        rs_done;
  int        rs_lo;
  int        rs_hi;
  int        rs_id;

  task automatic apb_do(input int op, input bit write, input bit [11:0] addr, input bit [31:0] data,
                        input bit [31:0] mask, input int arg, input string what);
    int ticket;
    rq_op.push_back(op);
    rq_write.push_back(write);
    rq_addr.push_back(addr);
    rq_data.push_back(data);
    rq_mask.push_back(mask);
    rq_arg.push_back(arg);
    rq_what.push_back(what);
    apb_issued++;
    ticket = apb_issued;
    while (apb_completed < ticket) @(posedge apb_pclk);
    #1;
  endtask

  // just after a rising edge, so that a posted transfer starts its setup phase on the next one
  task automatic apb_align();
    @(posedge apb_pclk);
    #1;
  endtask

  task automatic apb_raw(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                         output bit [31:0] rdata, output bit err, output int lo, output int hi,
                         output bit done);
    apb_do(OP_RAW, write, addr, wdata, '0, 0, "");
    rdata = rs_data;
    err = rs_err;
    lo = rs_lo;
    hi = rs_hi;
    done = rs_done;
  endtask

  task automatic apb_read(input bit [11:0] addr, output bit [31:0] data, output bit err);
    apb_do(OP_RAW, 0, addr, '0, '0, 0, "");
    data = rs_data;
    err = rs_err || !rs_done;
  endtask

  task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, output bit err);
    apb_do(OP_RAW, 1, addr, data, '0, 0, "");
    err = rs_err || !rs_done;
  endtask

  task automatic apb_expect(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask, input string what);
    apb_do(OP_EXPECT, 0, addr, value, mask, 0, what);
  endtask

  task automatic apb_expect_error(input bit write, input bit [11:0] addr, input string what);
    apb_do(OP_EXPECT_ERR, write, addr, rnd(), '0, 0, what);
  endtask

  // group word write, kept in the reference with the interval in which it can land
  task automatic group_write(input int w, input bit [31:0] value, output bit err, output int id);
    apb_do(OP_GROUP_WRITE, 1, A_GROUP + 12'(4 * w), value, '0, w, "");
    err = rs_err || !rs_done;
    id = rs_id;
  endtask

  task automatic write_group_words(input int first, input int last);
    for (int w = first; w <= last; w++) apb_do(OP_GROUP_WRITE, 1, A_GROUP + 12'(4 * w), group_word(w), '1, w, "group write");
  endtask

  // the outcome of an interrupted group write is read back and settled
  task automatic group_settle(input int id, input int w);
    apb_do(OP_GROUP_SETTLE, 0, A_GROUP + 12'(4 * w), '0, '0, id, "");
  endtask

  task automatic group_check(input int first, input int last, input string what);
    for (int w = first; w <= last; w++) apb_do(OP_GROUP_CHECK, 0, A_GROUP + 12'(4 * w), '0, '1, w, what);
  endtask

  task automatic counter_check(input int p, input int c);
    apb_do(OP_COUNTER, 0, A_COUNTERS + 12'(32 * p + 4 * c), '0, '0, 8 * p + c, "");
  endtask

  task automatic apb_cycle(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                           output bit [31:0] rdata, output bit err, output int lo, output int hi,
                           output bit done);
    int waits;
    done = 0;
    err = 0;
    rdata = '0;
    waits = 0;

    // entered on a falling edge, where the master drives, and the slave samples on the rising one
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : rnd();
    // The master shares apb_presetn and drops the transfer as the pin asserts, since a pulse
    // may hold no clock edge.
    lo = cyc;
    @(posedge apb_pclk or negedge apb_presetn);
    apb_setup_ns = $realtime;
    if (apb_presetn) begin
      @(negedge apb_pclk);
      apb_penable = 1;
      forever begin
        @(posedge apb_pclk or negedge apb_presetn);
        if (!apb_presetn) break;
        if (apb_pready) begin
          done = 1;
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
    end
    hi = cyc;
    apb_waits = waits;
    if (apb_presetn) @(negedge apb_pclk);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 1'(rnd());
    apb_paddr = 12'(rnd());
    apb_pwdata = rnd();
  endtask

  initial begin : apb_agent
    int        op;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] mask;
    int        arg;
    string     what;
    bit [31:0] rdata;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    int        id;
    string     range;
    apb_issued = 0;
    apb_completed = 0;
    forever begin
      @(negedge apb_pclk);
      while (rq_op.size() > 0) begin
        op    = rq_op.pop_front();
        write = rq_write.pop_front();
        addr  = rq_addr.pop_front();
        data  = rq_data.pop_front();
        mask  = rq_mask.pop_front();
        arg   = rq_arg.pop_front();
        what  = rq_what.pop_front();
        id = -1;
        if (op == OP_GROUP_WRITE) id = model.groups.write_start(arg, data, cyc);
        apb_cycle(write, addr, data, rdata, err, lo, hi, done);
        case (op)
          OP_EXPECT: begin
            if (!done) fail($sformatf("%s: access to %03h did not complete", what, addr));
            else if (err) fail($sformatf("%s: read of %03h ended with pslverr", what, addr));
            else if ((rdata & mask) !== (data & mask))
              fail($sformatf("%s: read %03h gave %08h, expected %08h (mask %08h)", what, addr, rdata, data, mask));
          end
          OP_EXPECT_ERR: begin
            if (!done) fail($sformatf("%s: access to %03h did not complete", what, addr));
            else if (!err) fail($sformatf("%s: access to %03h gave no pslverr", what, addr));
          end
          OP_COUNTER: begin
            if (!done || err) fail($sformatf("counter %0d of port %0d: read ended with pslverr", arg % 8, arg / 8));
            else if (!counter_fits(arg / 8, arg % 8, rdata, lo, hi, range))
              fail($sformatf("counter %0d of port %0d reads %0d, expected %s", arg % 8, arg / 8, rdata, range));
          end
          OP_GROUP_WRITE: begin
            if (done && !err) model.groups.write_done(id, hi);
            else if (mask != 0) fail($sformatf("group word %0d write ended with pslverr", arg));
          end
          OP_GROUP_SETTLE: begin
            if (!done || err) fail($sformatf("read back of group word %0d ended with pslverr", addr[11:2]));
            else if (!model.groups.resolve(arg, rdata, cyc))
              fail($sformatf("group word %0d reads %08h after an interrupted write: neither old nor new value", addr[9:2], rdata));
            else if (rdata == model.groups.wr_new[arg]) $display("interrupted write of group word %0d took effect", addr[9:2]);
            else $display("interrupted write of group word %0d had no effect", addr[9:2]);
          end
          OP_GROUP_CHECK: begin
            if (!done || err) fail($sformatf("%s: group word %0d read ended with pslverr", what, arg));
            else if (rdata !== model.groups.current(arg))
              fail($sformatf("%s: group word %0d reads %08h, expected %08h", what, arg, rdata, model.groups.current(arg)));
          end
          default: ;
        endcase
        rs_data = rdata;
        rs_err = err;
        rs_done = done;
        rs_lo = lo;
        rs_hi = hi;
        rs_id = id;
        apb_completed++;
      end
    end
  end

  // APB RESET MONITOR
  // outputs low up to the fourth apb_pclk edge after the release
  bit apb_gate_closed;
  int apb_release_edges;

  function automatic void apb_gate_check(string when);
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
      fail($sformatf("APB slave outputs up %s: pready %0b pslverr %0b prdata %08h", when, apb_pready,
                     apb_pslverr, apb_prdata));
  endfunction

  always @(negedge apb_presetn) begin
    apb_gate_closed = 1;
    apb_release_edges = 0;
    #0.01;
    apb_gate_check("10 ps after apb_presetn asserts");
  end

  always @(posedge apb_pclk) begin
    if (apb_gate_closed) begin
      if (!apb_presetn) apb_gate_check("during the APB reset");
      else begin
        apb_release_edges++;
        apb_gate_check($sformatf("in the apb_pclk cycle before edge %0d after the APB reset release",
                                 apb_release_edges));
        if (apb_release_edges == 4) apb_gate_closed = 0;
      end
    end
  end

  // COUNTERS
  function automatic int events_between(int c, int p, int from, int upto);
    int n;
    n = 0;
    case (c)
      C_IN:        foreach (ev_in[p][k]) if (ev_in[p][k] > from && ev_in[p][k] < upto) n++;
      C_OUT:       foreach (ev_out[p][k]) if (ev_out[p][k] > from && ev_out[p][k] < upto) n++;
      C_MISSING:   foreach (ev_miss[p][k]) if (ev_miss[p][k] > from && ev_miss[p][k] < upto) n++;
      C_MISALIGNED: foreach (ev_mis[p][k]) if (ev_mis[p][k] > from && ev_mis[p][k] < upto) n++;
      default: n = 0;
    endcase
    return n;
  endfunction

  // A counter read samples the counter somewhere inside the transfer, and an event pulse trails
  // the bench's view of it by a few cycles, so a read racing events is held to a range.
  function automatic bit counter_fits(int p, int c, bit [31:0] value, int lo, int hi, output string range);
    localparam int D = 24;
    int from_min;
    int from_max;
    int min;
    int max;
    sbuf_model keep [$];
    from_min = ctr_hi + ctr_margin;
    from_max = ctr_lo - ctr_margin - 1;
    if (c == C_NOBUF || c == C_MCQ || c == C_ZERO) begin
      int kind;
      kind = c - C_NOBUF;
      range = "";
      foreach (model.alive[k]) begin
        sbuf_model m;
        m = model.alive[k];
        min = m.drops_between(p, kind, from_min, lo - D);
        max = m.drops_between(p, kind, from_max, hi + D);
        if (k == 0) range = $sformatf("%0d..%0d", min, max);
        if (value >= min && value <= max) keep.push_back(m);
      end
      if (keep.size() == 0) return 0;
      model.alive = keep;
      return 1;
    end
    min = events_between(c, p, from_min, lo - D);
    max = events_between(c, p, from_max, hi + D);
    range = $sformatf("%0d..%0d", min, max);
    return value >= min && value <= max;
  endfunction

  task automatic counters_check(input bit [7:0] ports, input bit [6:0] kinds);
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 7; c++)
        if (ports[p] && kinds[c]) counter_check(p, c);
  endtask

  task automatic counters_clear();
    apb_do(OP_RAW, 1, A_CTRL, 32'h1, '0, 0, "");
    if (rs_err || !rs_done) fail("CTRL counter clear ended with pslverr");
    ctr_lo = rs_lo;
    ctr_hi = rs_hi;
    ctr_margin = 24;
  endtask

  // TAP DRIVER
  // Operations are strings of TMS and TDI bits, LSB first, run by one agent process.
  bit [63:0] tq_tms [$];
  bit [63:0] tq_tdi [$];
  int        tq_n [$];
  int        tap_issued;
  int        tap_completed;
  bit [63:0] tap_out;

  task automatic tap_bits(input int n, input bit [63:0] tms, input bit [63:0] tdi, output bit [63:0] tdo);
    int ticket;
    tq_tms.push_back(tms);
    tq_tdi.push_back(tdi);
    tq_n.push_back(n);
    tap_issued++;
    ticket = tap_issued;
    while (tap_completed < ticket) @(posedge tap_tck);
    #2;
    tdo = tap_out;
  endtask

  initial begin : tap_agent
    bit [63:0] tms;
    bit [63:0] tdi;
    bit [63:0] tdo;
    int        n;
    tap_issued = 0;
    tap_completed = 0;
    forever begin
      @(negedge tap_tck);
      if (tq_n.size() > 0) begin
        tms = tq_tms.pop_front();
        tdi = tq_tdi.pop_front();
        n = tq_n.pop_front();
        tdo = '0;
        for (int k = 0; k < n; k++) begin
          if (k > 0) @(negedge tap_tck);
          tap_tms = tms[k];
          tap_tdi = tdi[k];
          @(posedge tap_tck);
          #1;
          tdo[k] = tap_sampled;
        end
        tap_out = tdo;
        tap_completed++;
      end
    end
  end

  task automatic tap_idle(input int n);
    bit [63:0] unused;
    tap_bits(n, '0, '0, unused);
  endtask

  task automatic tap_logic_reset();
    bit [63:0] unused;
    tap_bits(6, 64'h1F, '0, unused);
  endtask

  task automatic tap_to_idle();
    for (int k = 0; k < 4 && tap_state != RTI; k++) begin
      if (tap_state != TLR) tap_logic_reset();
      else tap_idle(1);
    end
    if (tap_state != RTI) fail("TAP does not reach Run-Test/Idle");
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input bit [3:0] ir, output bit [3:0] captured);
    bit [63:0] tdo;
    tap_to_idle();
    tap_bits(10, 64'b01_1000_0011, {54'h0, 2'b00, ir, 4'b0000}, tdo);
    captured = tdo[7:4];
    if (captured[1:0] !== 2'b01) fail($sformatf("Capture-IR gave %04b, bits 1:0 must be 01", captured));
  endtask

  task automatic tap_dr(input int n, input bit [31:0] din, output bit [31:0] dout);
    bit [63:0] tdo;
    tap_to_idle();
    tap_bits(n + 5, 64'h1 | (64'h1 << (2 + n)) | (64'h1 << (3 + n)), {29'h0, din, 3'b000}, tdo);
    dout = 32'(tdo >> 3);
    if (n < 32) dout &= (32'h1 << n) - 1;
  endtask

  // IDCODE in two halves with a Pause-DR between them, after an IR scan through Pause-IR that
  // loads IDCODE, and a pass through Select-IR-Scan back to Test-Logic-Reset
  task automatic tap_pause_walk(input string what);
    bit [63:0] tdo;
    bit [31:0] value;
    tap_bits(14, 64'b01_1010_0100_0011, 64'h10, tdo);
    if (tdo[5:4] !== 2'b01) fail($sformatf("%s: Capture-IR through Pause-IR gave %02b in bits 1:0", what, tdo[5:4]));
    tap_bits(20, 64'h4_0001, '0, tdo);
    value[15:0] = tdo[18:3];
    tap_bits(21, 64'hC_0002, '0, tdo);
    value[31:16] = tdo[18:3];
    if (value !== IDCODE_VALUE) fail($sformatf("%s: IDCODE through Pause-DR shifted out %08h", what, value));
    tap_bits(4, 64'b0111, '0, tdo);
    tap_idle(2);
    tap_check_idcode({what, ", after Select-IR-Scan to Test-Logic-Reset"});
  endtask

  task automatic tap_check_idcode(input string what);
    bit [31:0] dout;
    tap_dr(32, 32'h0, dout);
    if (dout !== IDCODE_VALUE) fail($sformatf("%s: IDCODE shifted out %08h", what, dout));
  endtask

  task automatic tap_check_bypass(input string what);
    bit [31:0] din;
    bit [31:0] dout;
    din = rnd();
    tap_dr(16, din, dout);
    if (dout[15:0] !== {din[14:0], 1'b0}) fail($sformatf("%s: bypass shifted %04h for %04h", what, dout[15:0], din[15:0]));
  endtask

  // SEQUENCER HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_slot(input int s);
    int limit;
    limit = 0;
    @(negedge clk);
    while (cur_slot != s) begin
      @(negedge clk);
      limit++;
      if (limit > 64) begin
        fail("slot counter not running");
        return;
      end
    end
  endtask

  task automatic wait_frames(input int n);
    repeat (n) wait_slot(15);
  endtask

  task automatic gen_all(input bit on, input int load);
    for (int i = 0; i < 8; i++) begin
      gen_on[i] = on;
      gen_load[i] = load;
    end
  endtask

  function automatic bit sources_empty();
    for (int i = 0; i < 8; i++) if (src_q[i].size() > 0 || cq_kind[i].size() > 0 || ing_beat[i] > 0) return 0;
    return 1;
  endfunction

  // stop the sources and wait until every queued cell is out
  task automatic drain(input int max_frames);
    int f;
    gen_all(0, 0);
    f = 0;
    while (!(sources_empty() && model.idle(cyc))) begin
      wait_frames(1);
      f++;
      if (f > max_frames) begin
        fail($sformatf("switch not drained after %0d frames", max_frames));
        return;
      end
    end
    wait_frames(2);
  endtask

  task automatic reset_all();
    rst_n = 1;
    apb_presetn = 1;
    tap_trst_n = 1;
    #2.3;
    rst_n = 0;
    #1.1;
    apb_presetn = 0;
    #0.7;
    tap_trst_n = 0;
    tap_state = TLR;
    #40.13;
    rst_n = 1;
    #13.7;
    apb_presetn = 1;
    #9.2;
    tap_trst_n = 1;
    wait_slot(0);
    wait_frames(1);
  endtask

  // tp_tail_ns marks the start of the last tail frames
  task automatic throughput_window(input int frames, output real pct, input int tail = 0);
    wait_slot(0);
    tp_beats = 0;
    tp_cycles = 0;
    tp_on = 1;
    tp_from_ns = $realtime;
    tp_tail_ns = $realtime;
    if (tail > 0) begin
      wait_frames(frames - tail);
      wait_slot(0);
      tp_tail_ns = $realtime;
      wait_frames(tail);
    end
    else wait_frames(frames);
    wait_slot(0);
    tp_on = 0;
    tp_to_ns = $realtime;
    pct = 100.0 * real'(tp_beats) / (8.0 * real'(tp_cycles));
  endtask

  // The core reset pin moves 0.3 ns after a clk edge, never on one, so that the bench and the
  // design agree on the edge at which it is seen.
  task automatic core_reset_pin(input bit value);
    @(posedge clk);
    #0.3;
    rst_n = value;
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_pin(0);
    repeat (cycles) @(posedge clk);
    #0.3;
    rst_n = 1;
  endtask

  // cells pushed during slot 15 start in the next frame at every port's phase
  task automatic at_frame_start();
    wait_slot(15);
  endtask

  function automatic int find_cell(int port, int seq);
    for (int k = cells.size() - 1; k >= 0; k--) if (cells[k].port == port && cells[k].seq == seq) return k;
    return -1;
  endfunction

  function automatic int out_latency(int port, int seq, int j);
    int k;
    k = find_cell(port, seq);
    if (k < 0 || !first_out.exists(k * 8 + j)) return -1;
    return first_out[k * 8 + j] - cells[k].t0;
  endfunction

  // TESTS
  task automatic counter_value(input int p, input int c, output bit [31:0] data);
    counter_check(p, c);
    data = rs_data;
  endtask

  task automatic drop_shares(input int c, input string what);
    bit [31:0] n [8];
    longint    total;
    total = 0;
    for (int p = 0; p < 8; p++) begin
      counter_value(p, c, n[p]);
      total += n[p];
    end
    for (int p = 0; p < 8; p++)
      $display("%s drop share, input %0d: %0d of %0d (%0.1f %%)", what, p, n[p], total,
               total == 0 ? 0.0 : 100.0 * real'(n[p]) / real'(total));
    if (total == 0) fail({what, ": no drops under overload"});
  endtask

  task automatic wait_slot_known();
    int limit;
    limit = 0;
    while (!slot_known) begin
      @(negedge clk);
      limit++;
      if (limit > 200) begin
        fail("slot counter did not restart after the core reset");
        return;
      end
    end
  endtask

  task automatic discards_value(output bit [31:0] value);
    bit err;
    apb_read(A_DISCARDS, value, err);
    if (err) fail("MBIST_DISCARDS read ended with pslverr");
  endtask

  task automatic discards_check(input bit [31:0] base);
    bit [31:0] value;
    sbuf_model keep [$];
    discards_value(value);
    foreach (model.alive[k]) if (model.alive[k].last_discard == int'(value - base)) keep.push_back(model.alive[k]);
    if (keep.size() == 0)
      fail($sformatf("MBIST_DISCARDS rose by %0d, reference discards %0d", value - base, model.alive[0].last_discard));
    else begin
      model.alive = keep;
      $display("MBIST discarded %0d queued cells", value - base);
    end
  endtask

  task automatic mbist_request(input bit group_selected);
    mbist_state = 1;
    mbist_req_cyc = cyc;
    mbist_group_sel = group_selected;
    model.stop_window = 1;
  endtask

  task automatic mbist_wait_reopen();
    int limit;
    limit = 0;
    while (mbist_state != 3) begin
      @(negedge clk);
      limit++;
      if (limit > 6000) begin
        fail($sformatf("ingress did not reopen after MBIST (state %0d)", mbist_state));
        return;
      end
    end
    $display("MBIST closed ingress at cycle +%0d and reopened it at +%0d", mbist_close_cyc - mbist_req_cyc,
             mbist_reopen_cyc - mbist_req_cyc);

    // ingress stays closed over the 64-cycle drain and the 2,560 March cycles, seen at phases
    // up to one frame late at either end
    if (mbist_reopen_cyc - mbist_close_cyc < 64 + 2560 - 16)
      fail($sformatf("MBIST held ingress closed for %0d cycles, less than the drain and the March run",
                     mbist_reopen_cyc - mbist_close_cyc));
    mbist_state = 0;
  endtask

  // WORKLOAD
  // Every window opens 600 frames after traffic starts, well past the 200 or so frames that
  // the buffer takes to fill. The figure is the lowest window, and power takes the last
  // frames of the first one.
  localparam int WORKLOAD_SEEDS = 4;
  localparam int WORKLOAD_WARMUP = 600;       // frames
  localparam int WORKLOAD_WINDOW = 8000;      // frames
  localparam int POWER_FRAMES = 128;

  task automatic test_workload();
    real pct;
    real lowest;
    lowest = 100.0;
    for (int k = 0; k < WORKLOAD_SEEDS; k++) begin
      int run_seed;
      run_seed = seed + k;

      // every seed after the first starts from a core reset
      if (k > 0) begin
        core_reset_pulse(20);
        wait_slot_known();
        apb_first_after_core_reset($sformatf("workload seed %0d", run_seed));
      end

      // new table and traffic
      util.reseed(run_seed);
      workload_groups();
      write_group_words(0, 255);
      traffic = TR_WORKLOAD;
      gen_all(1, 100);
      wait_frames(WORKLOAD_WARMUP);

      throughput_window(WORKLOAD_WINDOW, pct, k == 0 ? POWER_FRAMES : 0);
      $display("workload seed %0d: %0d beats in %0d cycles on 8 outputs, %0.2f %%", run_seed, tp_beats, tp_cycles, pct);
      if (pct < lowest) lowest = pct;
      if (k == 0) begin
        $display("FIGURE power_from_ns %0d", $rtoi(tp_tail_ns));
        $display("FIGURE power_to_ns %0d", $rtoi(tp_to_ns));
      end

      gen_all(0, 0);
      wait_frames(3);
      counters_check(8'hFF, 7'b0011101);
      drain(200);
      counters_check(8'hFF, 7'b0000010);
    end
    $display("FIGURE throughput_pct %0.2f", lowest);
  endtask

  // PERMUTATION
  // Inputs 6 and 7 miss the point of their own frame, so they keep their outputs in every
  // permutation and each output sees one cell per frame.

  task automatic test_permutation();
    real pct;
    int  free [6];
    bit [31:0] value;
    for (int set = 0; set < 4; set++) begin
      int k;
      k = 0;
      for (int j = 0; j < 8; j++) if (j != 1 && j != 4) free[k++] = j;
      for (int a = 5; a > 0; a--) begin
        int b;
        int t;
        b = rnd() % (a + 1);
        t = free[a];
        free[a] = free[b];
        free[b] = t;
      end
      for (int i = 0; i < 6; i++) perm_set[set][i] = free[i];
      perm_set[set][6] = 1;
      perm_set[set][7] = 4;
    end
    traffic = TR_PERM;
    gen_all(1, 100);
    wait_frames(8);
    throughput_window(64, pct);
    $display("permutation egress %0.2f %% (%0d beats in %0d cycles)", pct, tp_beats, tp_cycles);
    if (tp_beats != 8 * tp_cycles) fail("permutation traffic below 100 % egress");
    gen_all(0, 0);
    wait_frames(3);
    for (int p = 0; p < 8; p++)
      for (int c = C_NOBUF; c <= C_ZERO; c++) begin
        counter_value(p, c, value);
        if (value != 0) fail($sformatf("permutation: drop counter %0d of input %0d is %0d", c, p, value));
      end
    drain(20);
    counters_check(8'hFF, 7'b1100011);
  endtask

  // LATENCY
  task automatic test_latency();
    int hol;
    int seq;
    write_group_words(32, 36);
    probe_on = 1;
    for (int k = 0; k < 8; k++) begin
      at_frame_start();
      for (int i = 0; i < 8; i++) push_unicast(i, (i + k) % 8);
      wait_frames(4);
    end
    for (int k = 0; k < 8; k++) begin
      at_frame_start();
      for (int i = 0; i < 4; i++) push_cell(i, 1, 10'(G_ONE + (i + k) % 8));
      wait_frames(4);
      at_frame_start();
      for (int i = 4; i < 8; i++) push_cell(i, 1, 10'(G_ONE + (i + k) % 8));
      wait_frames(4);
    end
    for (int i = 0; i < 8; i++) begin
      at_frame_start();
      push_cell(i, 1, 10'(G_ALL));
      wait_frames(4);
    end
    probe_on = 0;
    if (lat_probes != 192) fail($sformatf("latency: %0d of 192 probe deliveries seen", lat_probes));
    $display("FIGURE latency_cycles %0d", lat_worst);
    if (lat_worst > 44) fail($sformatf("zero-load latency %0d cycles, over 44", lat_worst));

    // head of line behind a multicast conflict (not zero load)
    at_frame_start();
    seq = src_seq[2];
    push_cell(0, 1, 10'(G_PAIR + 0));
    push_cell(1, 1, 10'(G_PAIR + 1));
    push_cell(2, 1, 10'(G_ONE + 7));
    wait_frames(6);
    hol = out_latency(2, seq, 7);
    $display("head-of-line latency %0d cycles: multicast {7} from input 2 behind {0,1} and {1,2}", hol);
    if (hol < 0) fail("head-of-line cell not seen");
    at_frame_start();
    seq = src_seq[4];
    for (int i = 0; i < 4; i++) push_cell(i, 1, 10'(G_PAIR + i));
    push_cell(4, 1, 10'(G_ONE + 7));
    wait_frames(8);
    hol = out_latency(4, seq, 7);
    $display("head-of-line latency %0d cycles: multicast {7} from input 4 behind a chain of four pairs", hol);
    if (hol < 0) fail("head-of-line cell not seen");
    drain(10);
    counters_check(8'hFF, 7'b0000011);
  endtask

  // MULTICAST ORDER AND WINDOW
  task automatic chain(input int n, input int groups [8]);
    at_frame_start();
    for (int i = 0; i < n; i++) if (groups[i] >= 0) push_cell(i, 1, 10'(groups[i]));
  endtask

  task automatic test_mcast_order();
    int g [8];
    write_group_words(32, 36);

    // {0,1}, {1,2}, {7}, with a unicast cell for output 7 behind them
    g = '{G_PAIR + 0, G_PAIR + 1, G_ONE + 7, -1, -1, -1, -1, -1};
    chain(3, g);
    push_unicast(3, 7);
    wait_frames(8);

    // four disjoint pairs leave together
    g = '{G_PAIR + 0, G_PAIR + 2, G_PAIR + 4, G_PAIR + 6, -1, -1, -1, -1};
    chain(4, g);
    wait_frames(6);

    // the window stops at {0,2} and {3} waits behind it
    g = '{G_ONE + 0, G_ONE + 1, G_ZERO_TWO, G_ONE + 3, -1, -1, -1, -1};
    chain(4, g);
    wait_frames(6);

    // chain over every input, then the same again in the next frame
    g = '{G_PAIR + 0, G_PAIR + 1, G_PAIR + 2, G_PAIR + 3, G_PAIR + 4, G_PAIR + 5, G_PAIR + 6, G_ONE + 7};
    chain(8, g);
    for (int i = 0; i < 8; i++) push_cell(i, 1, 10'(g[7 - i]));
    wait_frames(24);

    // halves and pairs racing for the window across frames
    g = '{G_LOW4, G_HIGH4, G_PAIR + 3, G_ALL, G_ONE + 0, G_HIGH4, G_LOW4, G_PAIR + 1};
    chain(8, g);
    for (int i = 0; i < 8; i++) push_unicast(i, 7 - i);
    wait_frames(16);

    traffic = TR_SMALL;
    gen_all(1, 60);
    wait_frames(80);
    drain(150);
    counters_check(8'hFF, 7'b0011111);
  endtask

  // DROPS
  localparam int FULL_FRAMES = 3000;
  localparam int FULL_BUBBLE_PCT = 30;

  task automatic test_drops();
    write_group_words(32, 36);

    // two shares full: every input to outputs 0 and 1
    for (int i = 0; i < 8; i++) hot_out[i] = i % 2;
    traffic = TR_HOT;
    gen_bubble = 10;
    gen_all(1, 100);
    wait_frames(72);

    // buffer full, error flags set and cleared on reused cells
    // The halves keep the multicast queue full and leave each output to unicast about one
    // frame in four, so the shares stay full and a freed address is taken again in the next
    // frame. Over FULL_FRAMES every address carries good and errored cells several times.
    traffic = TR_HALVES;
    gen_bubble = FULL_BUBBLE_PCT;
    wait_frames(FULL_FRAMES);
    gen_all(0, 0);
    gen_bubble = 0;
    wait_frames(3);
    drop_shares(C_NOBUF, "buffer full");
    counters_check(8'hFF, 7'b0011001);

    // a core reset empties the buffer
    wait_cycles(5);
    #0.37;
    core_reset_pulse(20);
    for (int i = 0; i < 8; i++) flush_source(i);
    wait_slot_known();
    wait_frames(2);

    // multicast queue full: every input to one single-output group
    hot_group = G_ONE + 3;
    traffic = TR_MCONE;
    gen_all(1, 100);
    wait_frames(30);
    gen_all(0, 0);
    wait_frames(3);
    drop_shares(C_MCQ, "multicast queue full");
    counters_check(8'hFF, 7'b0011101);
    wait_cycles(5);
    #0.41;
    core_reset_pulse(20);
    for (int i = 0; i < 8; i++) flush_source(i);
    wait_slot_known();
    wait_frames(2);

    // zero bitmap among ordinary cells
    for (int f = 0; f < 6; f++) begin
      at_frame_start();
      for (int i = 0; i < 8; i++) begin
        if ((i + f) % 3 == 0) push_cell(i, 1, 10'(G_ZERO));
        else if ((i + f) % 3 == 1) push_cell(i, 1, 10'(G_PAIR + i % 7));
        else push_unicast(i, i);
      end
    end
    drain(40);
    counters_check(8'hFF, 7'b0011111);
  endtask

  // UNICAST SHARE
  // Every input sends SHARE_CELLS cells back to back to one output. They come to fewer than
  // the buffer holds, so no buffer cell can run out, and every drop for no buffer is the
  // output's share refusing a cell.
  localparam int SHARE_CELLS = 20;            // a port
  localparam int SHARE_OUTPUT = 5;

  task automatic test_unicast_share();
    bit [31:0] cells_in [8];
    bit [31:0] refused [8];
    bit [31:0] sent;
    int        total_in;
    int        total_refused;

    at_frame_start();
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < SHARE_CELLS; k++) push_unicast(i, SHARE_OUTPUT);
    wait_frames(SHARE_CELLS + 3);

    // allocation is over, egress still running
    total_in = 0;
    total_refused = 0;
    for (int p = 0; p < 8; p++) begin
      counter_value(p, C_IN, cells_in[p]);
      counter_value(p, C_NOBUF, refused[p]);
      total_in += int'(cells_in[p]);
      total_refused += int'(refused[p]);
    end
    for (int p = 0; p < 8; p++)
      $display("unicast share, input %0d: %0d cells in, %0d dropped for no buffer", p, cells_in[p], refused[p]);
    $display("unicast share: %0d cells in, %0d dropped, at most %0d in the buffer at once", total_in,
             total_refused, total_in - total_refused);
    if (total_in != 8 * SHARE_CELLS) fail($sformatf("unicast share: %0d cells in, expected %0d", total_in, 8 * SHARE_CELLS));
    if (total_in >= CELLS) fail("unicast share: traffic large enough to fill the buffer");
    if (total_refused == 0) fail("unicast share: no drops for no buffer under overload of one output");
    for (int p = 0; p < 8; p++)
      if (refused[p] == 0) fail($sformatf("unicast share: input %0d took no refusal", p));

    drain(8 * SHARE_CELLS);
    counter_value(SHARE_OUTPUT, C_OUT, sent);
    if (int'(sent) != total_in - total_refused)
      fail($sformatf("unicast share: %0d cells out, expected %0d", sent, total_in - total_refused));
    counters_check(8'hFF, 7'b0011111);
  endtask

  // INGRESS ERRORS
  // A missing beat leaves one source beat over, which arrives at the next phase as a
  // misaligned beat, so every port also realigns after each of these cells.
  task automatic test_ingress_errors();
    write_group_words(32, 36);
    at_frame_start();
    for (int i = 0; i < 8; i++) begin
      push_beats(i, 0, {7'(rnd()), 3'((i + 3) % 8)}, 16'(1 << (1 + 2 * (i % 7))), '0);
      push_fragment(i, 1 + i % 3);
      push_beats(i, 0, {7'(rnd()), 3'(i)}, '0, 16'(1 << (2 + i)));
      push_beats(i, 1, 10'(G_PAIR + i % 7), 16'h8002, '0);
      push_unicast(i, 7 - i);
    end
    // a cell with every data beat missing
    push_beats(5, 1, 10'(G_ALL), 16'hFFFE, '0);
    push_unicast(5, 2);
    wait_frames(20);
    drain(40);
    counters_check(8'hFF, 7'b1100011);

    // a core reset cuts a window, and the rest of the cell arrives later as misaligned beats
    traffic = TR_UNI;
    gen_on[0] = 1;
    gen_on[6] = 1;
    push_unicast(2, 3);
    push_unicast(2, 1);
    begin
      int limit;
      limit = 0;
      while (ing_beat[2] != 6 && limit < 200) begin
        @(negedge clk);
        limit++;
      end
    end
    core_reset_pulse(15);
    wait_slot_known();
    push_unicast(2, 0);
    wait_frames(14);
    gen_all(0, 0);
    drain(30);
    counters_check(8'hFF, 7'b1100011);

    // counters across the 16-bit boundary
    // Cells with beats 1 to 15 missing raise COUNT[p][5] by 15 a frame, so 4,369 of them
    // leave its lower half at all ones with the wrap flag set.
    counters_clear();
    wrap_cells(4369, 16'hFFFE);
    wrap_expect(32'h0000_FFFF, 4369, "lower half full");

    // clear with the flag set
    counters_clear();
    for (int p = 0; p < 8; p++)
      for (int c = 0; c < 7; c++) counter_expect(p, c, 0, "after a clear with the wrap flag set");
    wrap_cells(1, 16'h0002);
    wrap_expect(32'h0000_0001, 1, "first event after a clear with the wrap flag set");

    // carry into the upper half
    wrap_cells(4369, 16'hFFFE);
    wrap_expect(32'h0001_0000, 4370, "carry into the upper half");
    wrap_cells(1, 16'hFFFE);
    wrap_expect(32'h0001_000F, 4371, "after the carry");
  endtask

  task automatic counter_expect(input int p, input int c, input bit [31:0] value, input string what);
    bit [31:0] data;
    counter_value(p, c, data);
    if (data !== value) fail($sformatf("%s: COUNT[%0d][%0d] reads %08h, expected %08h", what, p, c, data, value));
  endtask

  // each input sends to its own output, which keeps the drop counters at zero
  task automatic wrap_cells(input int n, input bit [15:0] gaps);
    at_frame_start();
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < n; k++) push_gapped(i, i, gaps);
    drain(n + 40);
  endtask

  task automatic wrap_expect(input bit [31:0] missing, input int cells_in, input string what);
    for (int p = 0; p < 8; p++) begin
      counter_expect(p, C_IN, cells_in, what);
      counter_expect(p, C_OUT, cells_in, what);
      counter_expect(p, C_MISSING, missing, what);
      counter_expect(p, C_MISALIGNED, 0, what);
    end
  endtask

  // DROP COUNTERS ACROSS THE 16-BIT BOUNDARY
  // Input 0 sends a multicast cell for WRAP_OUTPUT in every frame, and each is released at
  // the point of its own frame, so that output never takes a unicast head. Once inputs 4 to
  // 7 have filled its list to the share, every cell that input 2 sends to it is dropped for
  // no buffer. The other inputs stay idle to keep the run short.
  localparam int WRAP_DROPS = 65540;
  localparam int WRAP_OUTPUT = 3;

  task automatic test_drop_counters_wrap();
    int covered;
    string what;
    what = "drop counters wrap";
    covered = WRAP_DROPS + 10;
    write_group_words(32, 32);

    // cover the output, then fill its share
    at_frame_start();
    for (int k = 0; k < covered; k++) push_cell(0, 1, 10'(G_ONE + WRAP_OUTPUT));
    for (int i = 4; i < 8; i++) begin
      push_idle(i, 16);
      for (int k = 0; k < UC_SHARE / 4; k++) push_unicast(i, WRAP_OUTPUT);
    end

    // input 2 starts two frames after the share is full
    push_idle(2, 16 * 9);
    for (int k = 0; k < WRAP_DROPS; k++) push_unicast(2, WRAP_OUTPUT);
    drain(covered + 60);
    $display("%s: %0d cells from input 2, %0d multicast cells from input 0", what, WRAP_DROPS, covered);

    counter_expect(2, C_IN, WRAP_DROPS, what);
    counter_expect(2, C_NOBUF, WRAP_DROPS, what);
    for (int c = 0; c < 7; c++)
      if (c != C_IN && c != C_NOBUF) counter_expect(2, c, 0, what);
    counter_expect(0, C_IN, covered, what);
    counter_expect(WRAP_OUTPUT, C_OUT, covered + UC_SHARE, what);
    counters_check(8'hF9, 7'b0011111);
  endtask

  // MISALIGNED BEATS ACROSS THE 16-BIT BOUNDARY
  // Every source holds a beat with in_first low, which an idle port takes only at its phase,
  // so each input counts one misaligned beat a frame and no cell ever starts.
  localparam int WRAP_MISALIGNED = 65540;

  task automatic test_misaligned_wrap();
    string what;
    what = "misaligned wrap";
    counters_clear();

    at_frame_start();
    for (int i = 0; i < 8; i++)
      for (int k = 0; k < WRAP_MISALIGNED; k++) push_fragment(i, 1);
    drain(WRAP_MISALIGNED + 40);
    $display("%s: %0d misaligned beats at each input", what, WRAP_MISALIGNED);

    for (int p = 0; p < 8; p++) counter_expect(p, C_MISALIGNED, WRAP_MISALIGNED, what);
    counters_check(8'hFF, 7'b0111111);
  endtask

  // CORE RESET
  task automatic apb_first_after_core_reset(input string what);
    bit [31:0] data;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    apb_raw(0, A_COUNTERS + 12'(4 * C_IN), '0, data, err, lo, hi, done);
    if (!done) fail({what, ": first core access after the reset did not complete"});
    else if (err) $display("%s: first core access after the reset ended with pslverr", what);
    else $display("%s: first core access after the reset ended normally", what);
    apb_expect(A_ID, ID_VALUE, '1, {what, ", ID after the reset"});
    for (int k = 0; k < 20; k++) begin
      apb_raw(0, A_COUNTERS, '0, data, err, lo, hi, done);
      if (done && !err) break;
      if (k == 19) fail({what, ": core registers still answer pslverr after 20 accesses"});
    end
  endtask

  task automatic test_core_reset();
    bit [31:0] data;
    bit [31:0] dout;
    bit [3:0]  captured;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    int        id;
    int        pulse_cyc;
    write_group_words(0, 15);
    write_group_words(32, 36);
    write_group_words(248, 255);

    // the words that resets cut below hold a known value first, since the macro powers up unknown
    write_group_words(40, 42);

    traffic = TR_MIX;
    gen_all(1, 100);
    wait_frames(30);

    // reset in mid traffic, with APB accesses during it and in the first cycle after it
    tap_ir(4'h8, captured);
    @(posedge apb_pclk);
    #2.2;
    core_reset_pin(0);
    apb_expect(A_ID, ID_VALUE, '1, "ID during core reset");
    apb_expect_error(0, A_COUNTERS + 12'(4 * C_OUT), "counter read during core reset");
    apb_expect_error(0, A_GROUP + 12'(4 * 33), "group read during core reset");
    apb_do(OP_EXPECT_ERR, 1, A_MBIST_CTRL, 32'h07FF_0001, '0, 0, "MBIST start over APB during core reset");

    // an MBIST start from the TAP while the core is in reset is dropped
    tap_dr(12, {20'h0, 11'h3FF, 1'b1}, dout);
    @(posedge apb_pclk);
    #3.3;
    core_reset_pin(1);
    apb_first_after_core_reset("core reset in mid traffic");
    group_check(32, 36, "group word kept over a core reset");
    wait_cycles(600);
    apb_expect(A_MBIST_STAT, 32'h0, 32'h07FF_0003, "no MBIST run from starts during a core reset");
    wait_frames(20);

    // reset in mid APB read and in mid group write
    apb_align();
    fork
      apb_raw(0, A_COUNTERS + 12'(32 * 3 + 4 * C_IN), '0, data, err, lo, hi, done);
      begin
        @(posedge apb_pclk);
        #2.5;
        core_reset_pulse(32);
      end
    join
    if (!done) fail("counter read interrupted by a core reset did not complete");
    else if (err) $display("counter read interrupted by a core reset ended with pslverr");
    else $display("counter read interrupted by a core reset ended normally");
    wait_slot_known();
    apb_first_after_core_reset("core reset in mid read");
    apb_align();
    fork
      group_write(40, 32'h1357_9BDF, err, id);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #1.9;
        core_reset_pulse(26);
      end
    join
    wait_slot_known();
    apb_first_after_core_reset("core reset in mid group write");
    group_settle(id, 40);
    wait_frames(10);

    // a one-cycle reset pulse in the setup phase ends the transfer with pslverr
    apb_align();
    fork
      apb_raw(0, A_COUNTERS + 12'(4 * C_OUT), '0, data, err, lo, hi, done);
      begin
        @(posedge apb_pclk);
        core_reset_pulse(1);
      end
    join
    if (!done) fail("read across a one-cycle core reset did not complete");
    else if (!err) fail("read across a one-cycle core reset ended without pslverr");
    wait_slot_known();
    apb_first_after_core_reset("one-cycle core reset");
    apb_align();
    fork
      group_write(41, 32'h2468_ACE0, err, id);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #3.1;
        core_reset_pulse(1);
      end
    join
    if (err) $display("group write across a one-cycle core reset ended with pslverr");
    else $display("group write across a one-cycle core reset ended normally");
    wait_slot_known();
    group_settle(id, 41);
    group_check(0, 15, "group word kept over core resets");
    wait_frames(20);

    // pin pulse between two clk edges, mid-cell at line rate
    traffic = TR_UNI;
    wait_frames(4);
    wait_slot(7);
    @(posedge clk);
    #0.05;
    if (out_valid == 0 || in_valid != 8'hFF) fail("bench: ports idle at the core reset pulse");
    pulse_cyc = cyc;
    rst_n = 0;
    #0.25;
    rst_n = 1;

    // every source drops its cut cell, so a first beat is offered in every cycle from here on
    for (int i = 0; i < 8; i++) flush_source(i);
    check_offers = 1;
    wait_cycles(2);
    wait_slot_known();
    check_offers = 0;
    if (release_cyc != pulse_cyc) fail("bench: the core reset pulse between clk edges was not seen");
    traffic = TR_MIX;
    apb_first_after_core_reset("core reset pulse between clk edges");

    // a core reset stops an MBIST run (group macro left out, so the table stays valid)
    mbist_request(0);
    apb_raw(1, A_MBIST_CTRL, 32'h03FF_0001, data, err, lo, hi, done);
    if (!done || err) fail("MBIST start write ended with pslverr");
    wait_cycles(900);
    core_reset_pulse(20);
    wait_slot_known();
    apb_first_after_core_reset("core reset during MBIST");
    apb_expect(A_MBIST_STAT, 32'h0, 32'h07FF_0003, "MBIST_STATUS after a core reset in mid run");
    wait_frames(4);

    // the TAP requester goes through the core-reset flag before its next start is taken
    begin
      int        polls;
      tap_ir(4'h8, captured);
      mbist_request(0);
      tap_dr(12, {20'h0, 11'h3FF, 1'b1}, dout);
      tap_ir(4'h9, captured);
      polls = 0;
      do begin
        tap_dr(12, 32'h0, dout);
        polls++;
      end while (!dout[0] && polls < 40);
      if (!dout[0]) fail("MBIST started from the TAP after a core reset never reported done");
      mbist_wait_reopen();
    end
    wait_frames(20);
    drain(200);
    counters_check(8'hFF, 7'b1111111);
  endtask

  // APB AND TAP RESETS
  // IDCODE read from the first tck edge after tap_trst_n rises
  task automatic tap_reset_exit(input int edges, input real offset_ns);
    bit [63:0] tdo;
    bit [31:0] value;
    tap_bits(1, 64'h1, '0, tdo);
    @(negedge tap_tck);
    #2.0;
    tap_trst_n = 0;
    tap_state = TLR;
    repeat (edges) @(posedge tap_tck);
    #(offset_ns);
    tap_trst_n = 1;

    // Run-Test/Idle, Select-DR-Scan, Capture-DR, 32 shifts and Update-DR
    tap_bits(37, (64'h1 << 1) | (64'h1 << 35) | (64'h1 << 36), '0, tdo);
    value = tdo[35:4];
    if (value !== IDCODE_VALUE)
      fail($sformatf("IDCODE from the first tck edge after tap_trst_n (%0d-edge low time, released %0.1f ns after the last edge) shifted out %08h",
                     edges, offset_ns, value));
  endtask

  task automatic test_apb_tap_reset();
    bit [31:0] data;
    bit [31:0] dout;
    bit [3:0]  captured;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    int        id;
    bit [63:0] tdo;
    real       release_ns;
    write_group_words(0, 15);
    write_group_words(32, 36);
    write_group_words(248, 255);

    // the words that resets cut below hold a known value first, since the macro powers up unknown
    write_group_words(40, 42);

    traffic = TR_MIX;
    gen_all(1, 70);
    wait_frames(10);

    // APB reset in the access phase of a group write
    apb_align();
    fork
      group_write(42, 32'h0F1E_2D3C, err, id);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #4.1;
        apb_presetn = 0;
      end
    join
    repeat (4) @(posedge apb_pclk);
    #6.2;
    apb_presetn = 1;
    apb_raw(0, A_ID, '0, data, err, lo, hi, done);
    if (!done) fail("ID read in the first cycle after an APB reset did not complete");
    else if (!err && data !== ID_VALUE) fail($sformatf("ID read in the first cycle after an APB reset gave %08h", data));
    apb_expect(A_ID, ID_VALUE, '1, "ID after an APB reset");
    group_settle(id, 42);

    // APB reset in mid counter read, then a core access in the first cycle after it
    apb_align();
    fork
      apb_raw(0, A_COUNTERS + 12'(32 * 5 + 4 * C_IN), '0, data, err, lo, hi, done);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #2.7;
        apb_presetn = 0;
      end
    join
    repeat (3) @(posedge apb_pclk);
    #7.7;
    apb_presetn = 1;
    apb_raw(0, A_COUNTERS + 12'(32 * 5 + 4 * C_IN), '0, data, err, lo, hi, done);
    if (!done) fail("counter read in the first cycle after an APB reset did not complete");
    apb_expect(A_ID, ID_VALUE, '1, "ID after the second APB reset");
    group_check(0, 3, "group word after APB resets");

    // APB pulse between two pclk edges while a group write waits for the core
    write_group_words(125, 125);
    apb_align();
    fork
      group_write(125, 32'h6B2D_90E4, err, id);
      begin
        @(posedge apb_pclk);
        #27.0;
        apb_presetn = 0;
        #0.2;
        apb_presetn = 1;
        release_ns = $realtime;
      end
    join

    // MBIST_CTRL read set up at the second pclk edge after the release
    apb_raw(0, A_MBIST_CTRL, '0, data, err, lo, hi, done);
    if (apb_setup_ns - release_ns < 10.0 || apb_setup_ns - release_ns > 20.0)
      fail($sformatf("bench: MBIST_CTRL read set up %0.1f ns after the APB reset release", apb_setup_ns - release_ns));
    if (!done) fail("MBIST_CTRL read after an APB reset pulse did not complete");
    else if (err) fail("MBIST_CTRL read after an APB reset pulse ended with pslverr");
    else if (data !== 32'h07FF_0000)
      fail($sformatf("MBIST_CTRL read after an APB reset pulse gave %08h, expected 07ff0000", data));

    // The slave is held in reset up to the fourth pclk edge after the release and takes the read
    // at the fifth. The request and its acknowledge then cross two flops each, so the read
    // needs six wait states or more.
    $display("MBIST_CTRL read after an APB reset pulse: %0d wait states", apb_waits);
    if (done && apb_waits < 6)
      fail($sformatf("MBIST_CTRL read after an APB reset pulse ended after %0d wait states, before the crossing",
                     apb_waits));
    group_settle(id, 125);

    // TAP reset in the middle of Shift-IR
    tap_logic_reset();
    tap_check_idcode("IDCODE after Test-Logic-Reset");
    tap_ir(4'hF, captured);
    tap_pause_walk("TAP pause states");
    tap_bits(6, 64'b00_0011, 64'b11_0000, tdo);
    #3.7;
    tap_trst_n = 0;
    tap_state = TLR;
    repeat (3) @(posedge tap_tck);
    #4.4;
    tap_trst_n = 1;
    tap_idle(3);
    tap_check_idcode("IDCODE after a TAP reset in Shift-IR");

    // TAP reset in the middle of an MBIST_CTRL shift with the start bit already in
    tap_ir(4'h8, captured);
    tap_bits(6, 64'b00_0001, 64'b11_1000, tdo);
    #6.1;
    tap_trst_n = 0;
    tap_state = TLR;
    repeat (2) @(posedge tap_tck);
    #12.3;
    tap_trst_n = 1;
    tap_idle(3);
    tap_check_idcode("IDCODE after a TAP reset in Shift-DR");
    wait_cycles(300);
    apb_read(A_MBIST_STAT, data, err);
    if (err || data[1]) fail($sformatf("MBIST_STATUS %08h after an interrupted MBIST_CTRL shift", data));
    tap_ir(4'hF, captured);
    tap_check_bypass("BYPASS after TAP resets");

    wait_frames(10);
    drain(200);

    // TAP leaving Test-Logic-Reset on the first tck edge after tap_trst_n rises, run beside the
    // counter reads because the TAP shares nothing with them
    fork
      counters_check(8'hFF, 7'b1111111);
      begin
        tap_reset_exit(1, 0.1);
        tap_reset_exit(2, 1.9);
        tap_reset_exit(3, 1.0);
        tap_reset_exit(1, 1.9);
      end
    join
  endtask

  // APB
  task automatic test_apb();
    bit [31:0] data;
    bit        err;
    int        id;
    bit [11:0] unmapped [14];
    write_group_words(0, 15);
    write_group_words(32, 36);

    apb_expect(A_ID, ID_VALUE, '1, "ID");
    unmapped = '{12'h008, 12'h00C, 12'h018, 12'h01C, 12'h024, 12'h0FC, 12'h11C, 12'h13C, 12'h1FC, 12'h200, 12'h3FC, 12'h800, 12'hFFC, 12'h028};
    foreach (unmapped[k]) begin
      apb_expect_error(0, unmapped[k], "unmapped read");
      apb_expect_error(1, unmapped[k], "unmapped write");
    end
    apb_expect(A_CTRL, 32'h0, '1, "CTRL reads as zero");
    apb_expect(A_MBIST_CTRL, 32'h07FF_0000, 32'h07FF_0001, "MBIST_CTRL after reset");
    apb_write(A_MBIST_CTRL, 32'h02A5_0000, err);
    if (err) fail("MBIST_CTRL mask write ended with pslverr");
    apb_expect(A_MBIST_CTRL, 32'h02A5_0000, 32'h07FF_0001, "MBIST_CTRL mask");

    // the mask is kept over accesses of every other kind
    counter_check(2, C_IN);
    apb_expect(A_MBIST_CTRL, 32'h02A5_0000, 32'h07FF_0001, "MBIST_CTRL mask after a counter read");
    group_check(1, 1, "group word read");
    apb_expect(A_MBIST_CTRL, 32'h02A5_0000, 32'h07FF_0001, "MBIST_CTRL mask after a group read");
    apb_expect(A_DISCARDS, 32'h0, '1, "MBIST_DISCARDS before any run");
    apb_write(A_CTRL, 32'h0, err);
    apb_expect(A_MBIST_CTRL, 32'h02A5_0000, 32'h07FF_0001, "MBIST_CTRL mask after other registers");
    apb_write(A_MBIST_CTRL, 32'h07FF_0000, err);
    apb_expect(A_MBIST_STAT, 32'h0, 32'h07FF_0003, "MBIST_STATUS before any run");

    // group writes racing multicast lookups of the same words
    traffic = TR_SMALL;
    for (int g = 0; g < 16; g++) grp_map[g] = random_bitmap(1 + g % 3);
    write_group_words(0, 3);
    traffic = TR_SMALL;
    gen_all(1, 50);
    for (int n = 0; n < 12; n++) begin
      int w;
      w = n % 4;
      for (int b = 0; b < 4; b++) grp_map[4 * w + b] = random_bitmap(1 + rnd() % 3);
      group_write(w, group_word(w), err, id);
      if (err) fail("racing group write ended with pslverr");
      wait_cycles(40 + rnd() % 80);
    end

    // counter reads racing increments
    for (int p = 0; p < 8; p++) begin
      counter_check(p, C_IN);
      counter_check(p, C_OUT);
    end
    gen_all(0, 0);
    drain(100);
    counters_check(8'hFF, 7'b1111111);
    group_check(0, 3, "group word read back");

    // each group word address bit set alone and cleared alone
    for (int k = 0; k < 8; k++) begin
      write_group_words(1 << k, 1 << k);
      write_group_words(255 ^ (1 << k), 255 ^ (1 << k));
    end
    for (int k = 0; k < 8; k++) begin
      group_check(1 << k, 1 << k, "group word address walk");
      group_check(255 ^ (1 << k), 255 ^ (1 << k), "group word address walk");
    end

    // CTRL with bit 0 low clears nothing
    apb_write(A_CTRL, 32'hFFFF_FFFE, err);
    if (err) fail("CTRL write ended with pslverr");
    counters_check(8'hFF, 7'b1111111);

    // clear every counter
    counters_clear();
    counters_check(8'hFF, 7'b1111111);
    traffic = TR_SMALL;
    gen_all(1, 80);
    wait_frames(12);
    drain(100);
    counters_check(8'hFF, 7'b1111111);
  endtask

  // TAP AND MBIST
  task automatic test_tap_mbist();
    bit [31:0] base;
    bit [31:0] dout;
    bit [31:0] data;
    bit [3:0]  captured;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    int        start;
    int        polls;
    int        id;
    bit [63:0] tdo;
    write_group_words(0, 15);
    write_group_words(32, 36);
    write_group_words(248, 255);

    tap_idle(2);
    tap_check_idcode("IDCODE selected by Test-Logic-Reset");
    tap_ir(4'h1, captured);
    tap_check_idcode("IDCODE instruction");
    tap_ir(4'hF, captured);
    tap_check_bypass("BYPASS instruction");
    tap_ir(4'h5, captured);
    tap_check_bypass("unused opcode 5");
    tap_ir(4'h9, captured);
    tap_dr(12, 32'h0, dout);
    if (dout[11:0] !== 12'h000) fail($sformatf("TAP MBIST_STATUS %03h before any run", dout[11:0]));

    // Update-DR without the start bit starts nothing
    tap_ir(4'h8, captured);
    tap_dr(12, {20'h0, 11'h7FF, 1'b0}, dout);
    wait_cycles(300);
    apb_expect(A_MBIST_STAT, 32'h0, 32'h07FF_0003, "MBIST_STATUS after an MBIST_CTRL scan without start");

    // Capture-DR and Capture-IR straight to Exit1 and Update. MBIST_CTRL takes back its own
    // captured word with start low, and IR takes the captured 0001, which is IDCODE.
    tap_ir(4'h8, captured);
    tap_bits(5, 64'b01101, '0, tdo);
    wait_cycles(300);
    apb_expect(A_MBIST_STAT, 32'h0, 32'h07FF_0003, "MBIST_STATUS after an MBIST_CTRL scan without Shift-DR");
    tap_dr(12, {20'h0, 11'h7FF, 1'b0}, dout);
    if (dout[11:0] !== 12'hFFE) fail($sformatf("TAP MBIST_CTRL captured %03h after a scan without Shift-DR", dout[11:0]));
    tap_ir(4'hF, captured);
    tap_bits(6, 64'b01_1011, '0, tdo);
    tap_check_idcode("IDCODE from an IR scan without Shift-IR");

    traffic = TR_MIX;
    gen_all(1, 100);
    wait_frames(20);

    // MBIST from the TAP, group table left out (mask bits 0 to 9)
    discards_value(base);
    tap_ir(4'h8, captured);
    mbist_request(0);
    tap_dr(12, {20'h0, 11'h3FF, 1'b1}, dout);

    // an APB reset does not stop a run
    @(posedge apb_pclk);
    #3.1;
    apb_presetn = 0;
    repeat (3) @(posedge apb_pclk);
    #2.9;
    apb_presetn = 1;
    tap_ir(4'h9, captured);
    apb_expect(A_MBIST_STAT, 32'h2, 32'h07FF_0003, "MBIST_STATUS busy during the TAP run");
    polls = 0;
    do begin
      tap_dr(12, 32'h0, dout);
      polls++;
    end while (!dout[0] && polls < 40);
    if (!dout[0]) fail("MBIST started from the TAP never reported done");
    if (dout[11:1] !== 11'h0) fail($sformatf("MBIST from the TAP reports failing macros %03h", dout[11:1]));
    apb_expect(A_MBIST_STAT, 32'h1, 32'h07FF_0003, "MBIST_STATUS after the TAP run");
    mbist_wait_reopen();
    discards_check(base);
    group_check(0, 3, "group word kept by a run without it");
    wait_frames(20);

    // MBIST from APB over every macro
    discards_value(base);
    mbist_request(1);
    apb_raw(1, A_MBIST_CTRL, 32'h07FF_0001, data, err, lo, hi, done);
    start = lo;
    if (!done || err) fail("MBIST start write ended with pslverr");
    wait_cycles(400);
    gen_all(0, 0);
    apb_expect(A_MBIST_STAT, 32'h2, 32'h2, "MBIST_STATUS busy during the run");
    apb_expect_error(1, A_GROUP + 12'(4 * 5), "group write during MBIST");
    apb_expect_error(0, A_GROUP + 12'(4 * 5), "group read during MBIST");

    // nor does a TAP reset
    @(posedge tap_tck);
    #6.6;
    tap_trst_n = 0;
    tap_state = TLR;
    repeat (2) @(posedge tap_tck);
    #5.3;
    tap_trst_n = 1;
    tap_idle(3);
    tap_ir(4'h9, captured);
    polls = 0;
    do begin
      apb_raw(0, A_MBIST_STAT, '0, data, err, lo, hi, done);
      polls++;
    end while (!(done && !err && data[0]) && polls < 200);
    if (!data[0]) fail("MBIST started over APB never reported done");
    else begin
      $display("MBIST done seen %0d core cycles after the start write", hi - start);
      $display("FIGURE mbist_cycles %0d", hi - start);
      if (hi - start > 4999) fail($sformatf("MBIST took %0d core cycles", hi - start));
    end
    if (data[26:16] !== 11'h0 || data[1]) fail($sformatf("MBIST_STATUS %08h after the APB run", data));
    tap_dr(12, 32'h0, dout);
    if (dout[11:0] !== 12'h001) fail($sformatf("TAP MBIST_STATUS %03h after the APB run", dout[11:0]));
    mbist_wait_reopen();
    discards_check(base);
    drain(200);

    // the group macro holds test data, so software writes it again
    group_check(0, 3, "group word after MBIST");
    write_group_words(0, 15);
    write_group_words(32, 36);
    write_group_words(248, 255);
    traffic = TR_MIX;
    gen_all(1, 60);
    wait_frames(20);
    drain(200);
    counters_check(8'hFF, 7'b1111111);
  endtask

  // MBIST FAULTS
  // Each macro in turn reads one stuck bit. A run over every macro must flag it alone, and a
  // run that leaves it out must flag nothing. Starts alternate between APB and the TAP.
  bit [10:0] tap_mask;

  function automatic string macro_path(int m);
    if (m < 8) return $sformatf("g_bank[%0d]", m);
    if (m == 8) return "u_link";
    if (m == 9) return "u_descriptor";
    return "u_group";
  endfunction

  function automatic int macro_width(int m);
    if (m < 8) return 128;
    if (m < 10) return 64;
    return 32;
  endfunction

  task automatic mbist_apb_start(input bit [10:0] mask);
    bit [31:0] data;
    bit        err;
    int        lo;
    int        hi;
    bit        done;
    mbist_request(mask[10]);
    apb_raw(1, A_MBIST_CTRL, {5'h0, mask, 16'h0001}, data, err, lo, hi, done);
    if (!done || err) fail("MBIST start write ended with pslverr");
  endtask

  // Capture-DR of MBIST_CTRL gives the mask of the last update with bit 0 low
  task automatic mbist_tap_start(input bit [10:0] mask);
    bit [31:0] dout;
    bit [3:0]  captured;
    tap_ir(4'h8, captured);
    mbist_request(mask[10]);
    tap_dr(12, {20'h0, mask, 1'b1}, dout);
    if (dout[11:0] !== {tap_mask, 1'b0})
      fail($sformatf("TAP MBIST_CTRL captured %03h, expected %03h", dout[11:0], {tap_mask, 1'b0}));
    tap_mask = mask;
  endtask

  task automatic mbist_wait_done(input bit by_tap, input string what);
    bit [31:0] data;
    bit [31:0] dout;
    bit [3:0]  captured;
    bit        err;
    int        polls;
    polls = 0;
    if (by_tap) begin
      tap_ir(4'h9, captured);
      do begin
        tap_dr(12, 32'h0, dout);
        polls++;
      end while (!dout[0] && polls < 40);
      if (!dout[0]) fail({what, ": MBIST never reported done on the TAP"});
    end
    else begin
      do begin
        apb_read(A_MBIST_STAT, data, err);
        polls++;
      end while (!(!err && data[0]) && polls < 200);
      if (!data[0]) fail({what, ": MBIST never reported done on APB"});
    end
    mbist_wait_reopen();
  endtask

  task automatic mbist_status_check(input bit done, input bit busy, input bit [10:0] failing, input string what);
    bit [31:0] dout;
    bit [3:0]  captured;
    apb_expect(A_MBIST_STAT, {5'h0, failing, 14'h0, busy, done}, 32'h07FF_0003, {what, ", APB MBIST_STATUS"});
    tap_ir(4'h9, captured);
    tap_dr(12, 32'h0, dout);
    if (dout[11:0] !== {failing, done})
      fail($sformatf("%s: TAP MBIST_STATUS %03h, expected %03h", what, dout[11:0], {failing, done}));
  endtask

  task automatic test_mbist_faults();
    bit [10:0] all;
    bit [10:0] others;
    string     where;
    bit        value;
    int        index;
    bit        err;
    all = 11'h7FF;
    tap_mask = all;
    write_group_words(32, 36);
    traffic = TR_SMALL;
    gen_all(1, 60);
    wait_frames(10);
    drain(100);

    for (int m = 0; m < 11; m++) begin
      bit by_tap;
      by_tap = m % 2;
      others = all & ~(11'(1) << m);
      where = $sformatf("stuck bit in macro %0d", m);
      index = (37 * m + 5) % macro_width(m);
      value = (m % 3 == 1);
      isar_sbuf_fault_pkg::set_fault(macro_path(m), index, value);

      // every macro, so exactly the faulty one fails
      if (by_tap) mbist_tap_start(all);
      else begin
        mbist_apb_start(all);

        // a start while busy is ignored, and its mask is kept for the next run
        wait_cycles(200);
        apb_write(A_MBIST_CTRL, {5'h0, others, 16'h0001}, err);
        if (err) fail("MBIST start write during a run ended with pslverr");
        apb_expect(A_MBIST_CTRL, {5'h0, others, 16'h0}, 32'h07FF_0001, {where, ", mask written during the run"});
      end
      mbist_wait_done(by_tap, where);
      mbist_status_check(1, 0, 11'(1) << m, where);

      // the faulty macro left out, and the last fail bits hidden while the run is busy
      if (by_tap) mbist_apb_start(others);
      else mbist_tap_start(others);
      wait_cycles(300);
      mbist_status_check(0, 1, 11'h0, {where, ", during a run without it"});
      mbist_wait_done(!by_tap, where);
      mbist_status_check(1, 0, 11'h0, {where, ", after a run without it"});

      // fault gone, and the group table written again after the March
      isar_sbuf_fault_pkg::clear_fault();
      write_group_words(32, 36);
      group_check(32, 36, {where, ", group word after the fault is cleared"});
      traffic = TR_SMALL;
      gen_all(1, 80);
      wait_frames(6);
      drain(100);
    end
    counters_check(8'hFF, 7'b1111111);
  endtask

  // MBIST AND THE UNICAST SHARE
  // Input 7 sends multicast to every output in every frame, and a released multicast cell goes
  // before any unicast head, so no unicast cell leaves while inputs 0 to 6 fill the lists.
  // Every share is full when the run takes the queue manager. Afterwards each output in turn
  // takes one share's worth of cells, all of which a cleared count accepts.
  localparam int SHARE_EXCESS = 3;            // cells offered past the share, an output

  task automatic test_mbist_share();
    bit [31:0] base;
    bit [31:0] value;
    bit [31:0] filled [8];
    int        refused [8];
    int        burst_in;
    int        burst_refused;
    int        sent;

    // egress held by multicast to every output
    write_group_words(32, 36);
    hot_group = G_ALL;
    traffic = TR_MCONE;
    gen_on[7] = 1;
    gen_load[7] = 100;
    wait_frames(3);

    // outputs 0 to 6 from their own inputs
    at_frame_start();
    for (int i = 0; i < 7; i++)
      for (int k = 0; k < UC_SHARE + SHARE_EXCESS; k++) push_unicast(i, i);
    wait_frames(UC_SHARE + SHARE_EXCESS + 3);
    for (int p = 0; p < 7; p++) begin
      counter_value(p, C_NOBUF, filled[p]);
      refused[p] = int'(filled[p]);
    end

    // output 7 from all of them
    at_frame_start();
    for (int k = 0; k < UC_SHARE + SHARE_EXCESS; k++) push_unicast(k % 7, 7);
    wait_frames((UC_SHARE + SHARE_EXCESS) / 7 + 4);
    refused[7] = 0;
    for (int p = 0; p < 7; p++) begin
      counter_value(p, C_NOBUF, value);
      refused[7] += int'(value - filled[p]);
    end

    // every share full, by the counters and the reference
    for (int j = 0; j < 8; j++) begin
      $display("mbist share: output %0d refused %0d of %0d cells before the run", j, refused[j],
               UC_SHARE + SHARE_EXCESS);
      if (refused[j] != SHARE_EXCESS)
        fail($sformatf("mbist share: output %0d refused %0d cells before the run, expected %0d", j, refused[j],
                       SHARE_EXCESS));
      foreach (model.alive[k])
        if (model.alive[k].share_held[j] != UC_SHARE)
          fail($sformatf("mbist share: reference holds %0d cells against output %0d, expected %0d",
                         model.alive[k].share_held[j], j, UC_SHARE));
    end

    // run started with every share full
    discards_value(base);
    mbist_apb_start(11'h3FF);
    wait_cycles(400);

    // Empty the sources while ingress is closed, or their leftover cells would go in ahead of
    // the bursts when the ports reopen.
    if (mbist_state != 2) fail("mbist share: ingress not closed 400 cycles into the run");
    gen_all(0, 0);
    for (int i = 0; i < 8; i++) begin
      if (ing_beat[i] != 0) fail($sformatf("mbist share: input %0d inside a cell 400 cycles into the run", i));
      flush_source(i);
    end
    mbist_wait_done(0, "mbist share");
    discards_check(base);

    // one share to each output in turn
    for (int j = 0; j < 8; j++) begin
      counters_clear();
      wait_frames(2);
      at_frame_start();
      for (int k = 0; k < UC_SHARE; k++) push_unicast(k % 8, j);
      drain(2 * UC_SHARE);

      burst_in = 0;
      burst_refused = 0;
      for (int p = 0; p < 8; p++) begin
        counter_value(p, C_IN, value);
        burst_in += int'(value);
        counter_value(p, C_NOBUF, value);
        burst_refused += int'(value);
      end
      counter_value(j, C_OUT, value);
      sent = int'(value);
      $display("mbist share: output %0d took %0d cells after the run, %0d dropped for no buffer, %0d out",
               j, burst_in, burst_refused, sent);
      if (burst_in != UC_SHARE)
        fail($sformatf("mbist share: %0d cells in for output %0d after the run, expected %0d", burst_in, j, UC_SHARE));
      if (burst_refused != 0)
        fail($sformatf("mbist share: %0d cells of one share to output %0d dropped for no buffer after the run",
                       burst_refused, j));
      if (sent != burst_in) fail($sformatf("mbist share: %0d cells out of output %0d, expected %0d", sent, j, burst_in));
    end
  endtask

  // MODEL CASES
  // Each case repeats on a period of five frames, so that the returned address joins at every
  // phase of r and goes to each of the inputs that follow.
  task automatic test_model_cases();
    write_group_words(32, 36);

    // a dropped cell still writes its last banks after its address is handed out again
    for (int n = 0; n < 16; n++) begin
      at_frame_start();
      push_cell(5, 1, 10'(G_ZERO));
      wait_slot(15);
      push_unicast(5, 0);
      wait_frames(3);
    end

    // the same for a cell dropped on a full multicast queue
    hot_group = G_ONE + 3;
    traffic = TR_MCONE;
    for (int i = 0; i < 4; i++) gen_on[i] = 1;
    wait_frames(24);
    for (int n = 0; n < 12; n++) begin
      at_frame_start();
      if (n % 2 == 0) push_cell(5, 1, 10'(G_ONE + 3));
      else push_unicast(5, 0);
    end
    gen_all(0, 0);
    drain(120);

    // a new writer takes a cell that output 6 or 7 is still reading
    for (int n = 0; n < 16; n++) begin
      at_frame_start();
      push_cell(0, 1, 10'(G_ONE + 6 + n % 2));
      wait_slot(15);
      wait_slot(15);
      push_unicast(0, 1);
      push_unicast(5, 0);
      wait_frames(2);
    end
    drain(10);

    // a list holding one cell meets the next append, for every pair of input phases
    for (int k = 0; k < 8; k++) begin
      at_frame_start();
      for (int i = 0; i < 8; i++) begin
        push_unicast(i, i);
        push_unicast(i, (i + k) % 8);
      end
      wait_frames(5);
    end

    // full buffer: a cell freed at a point is allocated again in the next frame
    for (int i = 0; i < 8; i++) hot_out[i] = i % 2;
    traffic = TR_HOT;
    gen_bubble = 20;
    gen_all(1, 100);
    wait_frames(50);
    traffic = TR_UNI;
    wait_frames(10);
    gen_all(0, 0);
    gen_bubble = 0;
    drain(200);
    counters_check(8'hFF, 7'b1111111);
  endtask

  initial begin
    errors = 0;
    cyc = 0;
    reset_seen = 0;
    in_reset = 0;
    rst_fell = 0;
    check_offers = 0;
    release_cyc = 0;
    slot_known = 0;
    frame_base = 0;
    cur_slot = -1;
    model = new();
    util = new();
    probe_on = 0;
    traffic = TR_UNI;
    gen_bubble = 0;
    hot_group = G_ONE;
    tp_on = 0;
    tp_beats = 0;
    tp_cycles = 0;
    lat_worst = 0;
    lat_probes = 0;
    max_alive = 1;
    mbist_state = 0;
    mbist_req_cyc = 0;
    mbist_close_cyc = 0;
    mbist_reopen_cyc = 0;
    mbist_group_sel = 0;
    ctr_lo = 0;
    ctr_hi = 0;
    ctr_margin = 0;
    apb_gate_closed = 0;
    apb_release_edges = 0;
    apb_waits = 0;
    apb_setup_ns = 0.0;
    tap_state = TLR;
    tap_reset_seen = 0;
    tap_sampled = 0;
    for (int i = 0; i < 8; i++) begin
      presented[i] = 0;
      src_seq[i] = 1;
      gen_on[i] = 0;
      gen_load[i] = 100;
      hot_out[i] = 0;
      ing_beat[i] = 0;
      ing_id[i] = -1;
      for (int j = 0; j < 8; j++) begin
        last_seq[0][i][j] = 0;
        last_seq[1][i][j] = 0;
      end
    end
    rst_n = 1;
    apb_presetn = 1;
    tap_trst_n = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    tap_tms = 1;
    tap_tdi = 0;
    scan_in = '0;
    scan_en = 0;
    test_mode = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) util.reseed(seed);
    plan_groups();
    reset_all();
    // A run may name several tests, comma separated. Each after the first starts from a
    // core reset, which clears the counters, the queue manager and the reference model.
    split_list(test_name, test_names);
    foreach (test_names[n]) begin
      string name;
      name = test_names[n];
      if (n > 0) begin
        core_reset_pulse(20);
        wait_slot_known();
        apb_first_after_core_reset(name);
      end
      case (name)
        "workload":      test_workload();
        "permutation":   test_permutation();
        "latency":       test_latency();
        "mcast_order":   test_mcast_order();
        "drops":         test_drops();
        "unicast_share": test_unicast_share();
        "ingress_errors": test_ingress_errors();
        "drop_counters_wrap": test_drop_counters_wrap();
        "misaligned_wrap": test_misaligned_wrap();
        "core_reset":    test_core_reset();
        "apb_tap_reset": test_apb_tap_reset();
        "apb":           test_apb();
        "tap_mbist":     test_tap_mbist();
        "model_cases":   test_model_cases();
        "mbist_faults":  test_mbist_faults();
        "mbist_share":   test_mbist_share();
        default:         fail({"unknown test ", name});
      endcase
    end

    wait_cycles(40);
    $display("%0d cells in, %0d cycles checked, at most %0d reference histories open at once", cells.size(), cyc, max_alive);
    if (errors > 0) $display("BENCH FAIL %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
