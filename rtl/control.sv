// APB and TAP access to the core: crossings, core registers and event counters.
module control (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_rst_n,
  input  logic         apb_rst_async_n,
  input  logic         tap_tck,
  input  logic         tap_trst_n,       // the TAP flops' asynchronous reset, the pin itself

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TAP
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,

  // EVENTS
  input  logic [7:0]   ev_cell_in,
  input  logic [7:0]   ev_cell_out,
  input  logic [7:0]   ev_drop_nobuf,
  input  logic [7:0]   ev_drop_mcq,
  input  logic [7:0]   ev_drop_zero,
  input  logic [7:0]   ev_missing,
  input  logic [7:0]   ev_misaligned,
  input  logic         discard_valid,
  input  logic [8:0]   discard_count,

  // GROUP TABLE
  output logic         grp_cfg_req,
  output logic         grp_cfg_write,
  output logic [7:0]   grp_cfg_word,
  output logic [31:0]  grp_cfg_wdata,
  input  logic         grp_cfg_done,
  input  logic [31:0]  grp_cfg_rdata,

  // MBIST
  output logic         mbist_start,
  output logic [10:0]  mbist_mask,
  input  logic         mbist_active,
  input  logic         mbist_done,
  input  logic         mbist_busy,
  input  logic [10:0]  mbist_fail
);

  // APB DOMAIN
  logic        apb_start;
  logic        apb_write;
  logic [9:0]  apb_word;
  logic [31:0] apb_wdata;
  logic        apb_complete;
  logic        apb_error;
  logic [31:0] resp_data;
  logic        resp_error;

  apb_slave u_apb_slave (
    .clk         (apb_pclk),
    .rst_n       (apb_rst_n),
    .rst_async_n (apb_rst_async_n),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .start       (apb_start),
    .write       (apb_write),
    .word        (apb_word),
    .wdata       (apb_wdata),
    .complete    (apb_complete),
    .error       (apb_error),
    .resp_data   (resp_data),
    .resp_error  (resp_error)
  );

  // APB CROSSING
  logic        apb_req;
  logic [42:0] apb_req_data;
  logic        apb_flag_ack;
  logic        apb_ack;
  logic        apb_flag;

  apb_requester u_apb_requester (
    .clk         (apb_pclk),
    .rst_n       (apb_rst_n),
    .rst_async_n (apb_rst_async_n),
    .start       (apb_start),
    .write       (apb_write),
    .word        (apb_word),
    .wdata       (apb_wdata),
    .complete    (apb_complete),
    .error       (apb_error),
    .req         (apb_req),
    .req_data    (apb_req_data),
    .flag_ack    (apb_flag_ack),
    .ack         (apb_ack),
    .flag        (apb_flag)
  );

  logic        access_take;
  logic [42:0] access;
  logic        access_done;

  core_responder #(.WIDTH(43)) u_apb_responder (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .req      (apb_req),
    .req_data (apb_req_data),
    .flag_ack (apb_flag_ack),
    .ack      (apb_ack),
    .flag     (apb_flag),
    .take     (access_take),
    .data     (access),
    .done     (access_done)
  );

  // CORE REGISTERS
  logic [5:0]  counter_select;
  logic [31:0] counter_data;
  logic [31:0] discards;
  logic        counter_clear;
  logic        apb_mbist_start;
  logic [10:0] apb_mbist_mask;

  core_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .take           (access_take),
    .access         (access),
    .done           (access_done),
    .resp_data      (resp_data),
    .resp_error     (resp_error),
    .counter_select (counter_select),
    .counter_data   (counter_data),
    .discards       (discards),
    .counter_clear  (counter_clear),
    .grp_cfg_req    (grp_cfg_req),
    .grp_cfg_write  (grp_cfg_write),
    .grp_cfg_word   (grp_cfg_word),
    .grp_cfg_wdata  (grp_cfg_wdata),
    .grp_cfg_done   (grp_cfg_done),
    .grp_cfg_rdata  (grp_cfg_rdata),
    .mbist_start    (apb_mbist_start),
    .mbist_mask     (apb_mbist_mask),
    .mbist_active   (mbist_active),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .ev_cell_in    (ev_cell_in),
    .ev_cell_out   (ev_cell_out),
    .ev_drop_nobuf (ev_drop_nobuf),
    .ev_drop_mcq   (ev_drop_mcq),
    .ev_drop_zero  (ev_drop_zero),
    .ev_missing    (ev_missing),
    .ev_misaligned (ev_misaligned),
    .discard_valid (discard_valid),
    .discard_count (discard_count),
    .clear         (counter_clear),
    .select        (counter_select),
    .read_data     (counter_data),
    .discards      (discards)
  );

  // TAP DOMAIN
  logic        tap_start;
  logic [10:0] tap_mask;

  tap_controller u_tap (
    .tck        (tap_tck),
    .rst_n      (tap_trst_n),
    .tms        (tap_tms),
    .tdi        (tap_tdi),
    .tdo        (tap_tdo),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .start      (tap_start),
    .mask       (tap_mask)
  );

  // TAP CROSSING
  logic        tap_req;
  logic [10:0] tap_req_mask;
  logic        tap_flag_ack;
  logic        tap_ack;
  logic        tap_flag;

  tap_requester u_tap_requester (
    .tck      (tap_tck),
    .rst_n    (tap_trst_n),
    .start    (tap_start),
    .mask     (tap_mask),
    .req      (tap_req),
    .req_mask (tap_req_mask),
    .flag_ack (tap_flag_ack),
    .ack      (tap_ack),
    .flag     (tap_flag)
  );

  logic        tap_take;
  logic [10:0] tap_core_mask;

  // A TAP request is a start and nothing else, so it completes in the cycle it is taken.
  core_responder #(.WIDTH(11)) u_tap_responder (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .req      (tap_req),
    .req_data (tap_req_mask),
    .flag_ack (tap_flag_ack),
    .ack      (tap_ack),
    .flag     (tap_flag),
    .take     (tap_take),
    .data     (tap_core_mask),
    .done     (tap_take)
  );

  // MBIST START
  // A TAP start in the same cycle as an APB start takes precedence with its own mask.
  assign mbist_start = apb_mbist_start || tap_take;
  assign mbist_mask  = tap_take ? tap_core_mask : apb_mbist_mask;

endmodule
