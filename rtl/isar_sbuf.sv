// Shared-buffer cell switch slice: eight ingress and eight egress ports around a 256-cell buffer.
module isar_sbuf #(
  parameter int MCQ_DEPTH = 32
) (
  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // INGRESS
  input  logic [7:0]   in_valid,
  output logic [7:0]   in_ready,
  input  logic [7:0]   in_first,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_mcast,
  input  logic [79:0]  in_dest,
  input  logic [63:0]  in_len,
  input  logic [23:0]  in_class,

  // EGRESS
  output logic [7:0]   out_valid,
  output logic [7:0]   out_first,
  output logic [7:0]   out_last,
  output logic [511:0] out_data,
  output logic [7:0]   out_mcast,
  output logic [79:0]  out_dest,
  output logic [63:0]  out_len,
  output logic [23:0]  out_class,
  output logic [23:0]  out_src,
  output logic [7:0]   out_err,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         tap_trst_n,

  // SCAN
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // RESETS
  // The core and APB domains each have a reset synchronizer. The TAP flops, which are not
  // scanned, take tap_trst_n itself as their asynchronous reset.
  logic core_rst_async_n;
  logic core_rst_n;
  logic apb_rst_async_n;
  logic apb_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .rst_pin_n   (rst_n),
    .test_mode   (test_mode),
    .rst_async_n (core_rst_async_n),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .rst_pin_n   (apb_presetn),
    .test_mode   (test_mode),
    .rst_async_n (apb_rst_async_n),
    .rst_sync_n  (apb_rst_n)
  );

  // SLOT COUNTER
  logic [3:0] slot;

  slot_counter u_slot (
    .clk   (clk),
    .rst_n (core_rst_n),
    .slot  (slot)
  );

  // MBIST CONTROL
  logic        mbist_start;
  logic [10:0] mbist_mask;
  logic        mbist_close;
  logic        mbist_stop;
  logic        mbist_active;
  logic        mbist_done;
  logic        mbist_busy;
  logic [10:0] mbist_fail;

  logic        bist_active;
  logic        bist_ce;
  logic        bist_we;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic [10:0] bist_sel;
  logic        bist_clear;
  logic [10:0] bist_fail;

  // INGRESS PORTS
  logic [7:0]    hdr_valid;
  logic [7:0]    hdr_mcast;
  logic [79:0]   hdr_dest;
  logic [63:0]   hdr_len;
  logic [23:0]   hdr_class;
  logic [7:0]    end_valid;
  logic [7:0]    end_err;
  logic [1023:0] pair_data;
  logic [7:0]    ev_cell_in;
  logic [7:0]    ev_missing;
  logic [7:0]    ev_misaligned;

  for (genvar i = 0; i < 8; i++) begin : g_ingress
    ingress_port #(.PORT(i)) u_ingress (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .rst_async_n   (core_rst_async_n),
      .slot          (slot),
      .close         (mbist_close),
      .in_valid      (in_valid[i]),
      .in_ready      (in_ready[i]),
      .in_first      (in_first[i]),
      .in_data       (in_data[64*i +: 64]),
      .in_mcast      (in_mcast[i]),
      .in_dest       (in_dest[10*i +: 10]),
      .in_len        (in_len[8*i +: 8]),
      .in_class      (in_class[3*i +: 3]),
      .hdr_valid     (hdr_valid[i]),
      .hdr_mcast     (hdr_mcast[i]),
      .hdr_dest      (hdr_dest[10*i +: 10]),
      .hdr_len       (hdr_len[8*i +: 8]),
      .hdr_class     (hdr_class[3*i +: 3]),
      .end_valid     (end_valid[i]),
      .end_err       (end_err[i]),
      .pair_data     (pair_data[128*i +: 128]),
      .ev_cell       (ev_cell_in[i]),
      .ev_missing    (ev_missing[i]),
      .ev_misaligned (ev_misaligned[i])
    );
  end

  // QUEUE MANAGER
  logic        bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [7:0]  eg_start;
  logic [199:0] eg_desc;
  logic [7:0]  eg_err;
  logic        lookup_valid;
  logic [7:0]  lookup_word;
  logic [31:0] lookup_data;
  logic        discard_valid;
  logic [8:0]  discard_count;
  logic [7:0]  ev_drop_nobuf;
  logic [7:0]  ev_drop_mcq;
  logic [7:0]  ev_drop_zero;

  queue_manager #(.MCQ_DEPTH(MCQ_DEPTH)) u_qm (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .slot          (slot),
    .hdr_valid     (hdr_valid),
    .hdr_mcast     (hdr_mcast),
    .hdr_dest      (hdr_dest),
    .hdr_len       (hdr_len),
    .hdr_class     (hdr_class),
    .end_valid     (end_valid),
    .end_err       (end_err),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .eg_start      (eg_start),
    .eg_desc       (eg_desc),
    .eg_err        (eg_err),
    .lookup_valid  (lookup_valid),
    .lookup_word   (lookup_word),
    .lookup_data   (lookup_data),
    .mbist_stop    (mbist_stop),
    .mbist_active  (mbist_active),
    .discard_valid (discard_valid),
    .discard_count (discard_count),
    .ev_drop_nobuf (ev_drop_nobuf),
    .ev_drop_mcq   (ev_drop_mcq),
    .ev_drop_zero  (ev_drop_zero),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_sel      (bist_sel[9:8]),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[9:8])
  );

  // GROUP TABLE
  logic        grp_cfg_req;
  logic        grp_cfg_write;
  logic [7:0]  grp_cfg_word;
  logic [31:0] grp_cfg_wdata;
  logic        grp_cfg_done;
  logic [31:0] grp_cfg_rdata;

  group_table u_group (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slot         (slot),
    .lookup_valid (lookup_valid),
    .lookup_word  (lookup_word),
    .lookup_data  (lookup_data),
    .cfg_req      (grp_cfg_req),
    .cfg_write    (grp_cfg_write),
    .cfg_word     (grp_cfg_word),
    .cfg_wdata    (grp_cfg_wdata),
    .cfg_done     (grp_cfg_done),
    .cfg_rdata    (grp_cfg_rdata),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_sel     (bist_sel[10]),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[10])
  );

  // BANK ROW
  logic [8:0]    bank_ce_chain;
  logic [8:0]    bank_we_chain;
  logic [71:0]   bank_addr_chain;
  logic [1023:0] bank_rdata;

  assign bank_ce_chain[0]       = bank_ce;
  assign bank_we_chain[0]       = bank_we;
  assign bank_addr_chain[7:0]   = bank_addr;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    bank_wrapper #(.BANK(b)) u_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .slot         (slot),
      .cmd_ce_in    (bank_ce_chain[b]),
      .cmd_we_in    (bank_we_chain[b]),
      .cmd_addr_in  (bank_addr_chain[8*b +: 8]),
      .cmd_ce_out   (bank_ce_chain[b+1]),
      .cmd_we_out   (bank_we_chain[b+1]),
      .cmd_addr_out (bank_addr_chain[8*(b+1) +: 8]),
      .wdata_in     (pair_data),
      .rdata_out    (bank_rdata[128*b +: 128]),
      .bist_active  (bist_active),
      .bist_ce      (bist_ce),
      .bist_we      (bist_we),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_sel     (bist_sel[b]),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // EGRESS PORTS
  logic [7:0] ev_cell_out;

  for (genvar j = 0; j < 8; j++) begin : g_egress
    egress_port #(.PORT(j)) u_egress (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .rst_async_n (core_rst_async_n),
      .slot        (slot),
      .start       (eg_start[j]),
      .desc        (eg_desc[25*j +: 25]),
      .err_in      (eg_err[j]),
      .rdata_in    (bank_rdata),
      .out_valid   (out_valid[j]),
      .out_first   (out_first[j]),
      .out_last    (out_last[j]),
      .out_data    (out_data[64*j +: 64]),
      .out_mcast   (out_mcast[j]),
      .out_dest    (out_dest[10*j +: 10]),
      .out_len     (out_len[8*j +: 8]),
      .out_class   (out_class[3*j +: 3]),
      .out_src     (out_src[3*j +: 3]),
      .out_err     (out_err[j]),
      .ev_cell_out (ev_cell_out[j])
    );
  end

  // MBIST CONTROLLER
  mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (mbist_start),
    .mask        (mbist_mask),
    .close       (mbist_close),
    .stop        (mbist_stop),
    .active      (mbist_active),
    .done        (mbist_done),
    .busy        (mbist_busy),
    .fail        (mbist_fail),
    .bist_active (bist_active),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_sel    (bist_sel),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // APB, TAP, CROSSINGS AND COUNTERS
  control u_control (
    .clk              (clk),
    .core_rst_n       (core_rst_n),
    .apb_pclk         (apb_pclk),
    .apb_rst_n        (apb_rst_n),
    .apb_rst_async_n  (apb_rst_async_n),
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .tap_tms          (tap_tms),
    .tap_tdi          (tap_tdi),
    .tap_tdo          (tap_tdo),
    .ev_cell_in       (ev_cell_in),
    .ev_cell_out      (ev_cell_out),
    .ev_drop_nobuf    (ev_drop_nobuf),
    .ev_drop_mcq      (ev_drop_mcq),
    .ev_drop_zero     (ev_drop_zero),
    .ev_missing       (ev_missing),
    .ev_misaligned    (ev_misaligned),
    .discard_valid    (discard_valid),
    .discard_count    (discard_count),
    .grp_cfg_req      (grp_cfg_req),
    .grp_cfg_write    (grp_cfg_write),
    .grp_cfg_word     (grp_cfg_word),
    .grp_cfg_wdata    (grp_cfg_wdata),
    .grp_cfg_done     (grp_cfg_done),
    .grp_cfg_rdata    (grp_cfg_rdata),
    .mbist_start      (mbist_start),
    .mbist_mask       (mbist_mask),
    .mbist_active     (mbist_active),
    .mbist_done       (mbist_done),
    .mbist_busy       (mbist_busy),
    .mbist_fail       (mbist_fail)
  );

  // SCAN
  // Chains are stitched on the placed database; the outputs are tied low until then.
  assign scan_out = '0;

endmodule
