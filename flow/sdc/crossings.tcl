# CROSSING ENDPOINTS
# Flops carry the name of the net they drive after flattening, so the core responders'
# capture registers appear under the names of the group table and mask buses they feed.
set core_from_apb [get_pins {
  u_control.u_apb_responder.u_req_sync.u_first/D
  u_control.u_apb_responder.u_flag_ack_sync.u_first/D
  grp_cfg_wdata[*/D
  grp_cfg_word[*/D
  grp_cfg_write$*/D
  u_control.access[*/D
}]
set apb_from_core [get_pins {
  u_control.u_apb_requester.u_ack_sync.u_first/D
  u_control.u_apb_requester.u_flag_sync.u_first/D
  u_control.u_apb_slave.prdata_q[*/D
  u_control.u_apb_slave.pslverr_q$*/D
}]
set core_from_tap [get_pins {
  u_control.u_tap_responder.u_req_sync.u_first/D
  u_control.u_tap_responder.u_flag_ack_sync.u_first/D
  u_control.tap_core_mask[*/D
}]
set tap_from_core [get_pins {
  u_control.u_tap_requester.u_ack_sync.u_first/D
  u_control.u_tap_requester.u_flag_sync.u_first/D
  u_control.u_tap.u_done_sync.u_first/D
  u_control.u_tap.dr_shift_q[*/D
}]

# APB AND CORE
if {!$apb_core_synchronous} {
  # Four-phase handshake into the core. req and flag_ack reach two-flop synchronizers, and
  # the request word is held from a pclk cycle before req rises until ack returns. One core
  # period bounds them, so the word has settled before the synchronized req can take it.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to $core_from_apb
  set_false_path -hold -from [get_clocks apb_pclk] -to $core_from_apb

  # Handshake back to APB. ack and the core-reset flag are synchronized, and the response
  # word is held while ack is high. The core period bounds these too, which leaves the
  # synchronizer almost a whole pclk cycle to resolve.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $apb_from_core
  set_false_path -hold -from [get_clocks clk] -to $apb_from_core
}

# TAP AND CORE
# MBIST start request into the core over the same handshake, with the mask held while
# req is high. Bounded by one core period like the APB request.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tap_tck] -to $core_from_tap
set_false_path -hold -from [get_clocks tap_tck] -to $core_from_tap

# Handshake and MBIST status back to the TAP. ack, the core-reset flag and done are
# synchronized, and the fail word only changes as done rises and is read behind the
# synchronized done. Bounded by one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $tap_from_core
set_false_path -hold -from [get_clocks clk] -to $tap_from_core
