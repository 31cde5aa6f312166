source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set backend_sdc [expr {[info exists ::env(BACKEND_SDC)] && $::env(BACKEND_SDC) ne "" ? $::env(BACKEND_SDC) : "flow/sdc/func.sdc"}]
set route_step [expr {[info exists ::env(ROUTE_STEP)] && $::env(ROUTE_STEP) ne "" ? $::env(ROUTE_STEP) : "global"}]

read_db $flow_dir/[expr {$route_step eq "global" ? "5_cts.odb" : "6_grt.odb"}]
set block [ord::get_db_block]
set_thread_count $threads

# CORNERS
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $backend_sdc
set_dont_use $dont_use

# ROUTING LAYERS
# Signals use M2 to M7 and the tree M4 to M7. After the clock tree and some
# 8,600 hold buffers, a reduction of 0.25 left overflow through 26 rounds of
# rerouting; 0.15 cleared it in 3.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
set congestion_report $report_dir/grt_congestion.rpt

# Global routing runs with congestion allowed, so that its report is written,
# and the run stops here if it reported any overflow.
proc route_without_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args -allow_congestion
  set log [utl::teeStringEnd]
  if {[regexp {GRT-0115} $log]} {
    utl::error FLW 60 "Global routing left overflow, see [lindex $args [lsearch $args -congestion_report_file]+1]."
  }
}

proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

if {$route_step eq "global"} {
  # GLOBAL ROUTE
  pin_access
  route_without_overflow -congestion_iterations 30 -congestion_report_file $congestion_report -verbose

  # REPAIR ON ROUTED PARASITICS
  # Each repair legalizes and reroutes only the nets it touched.
  estimate_parasitics -global_routing
  timing_summary $report_dir/grt_before_repair.rpt
  repair_design
  global_route -start_incremental
  detailed_placement
  route_without_overflow -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 80
  repair_hold -setup_margin 30 -hold_margin 10 -max_utilization 80 -max_buffer_percent 40
  global_route -start_incremental
  detailed_placement
  route_without_overflow -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt

  # REPORTS
  estimate_parasitics -global_routing
  global_connect
  check_placement -verbose -report_file_name $report_dir/grt_check.rpt
  timing_summary $report_dir/grt_timing.rpt
  report_design_area

  # Detailed routing starts only from a database that nearly meets timing. A
  # miss is kept as 6_grt_failed.odb for a look, and stops the flow here.
  set setup_limit_ps [expr {[info exists ::env(ROUTE_SETUP_LIMIT_PS)] ? $::env(ROUTE_SETUP_LIMIT_PS) : -30}]
  set hold_limit_ps [expr {[info exists ::env(ROUTE_HOLD_LIMIT_PS)] ? $::env(ROUTE_HOLD_LIMIT_PS) : -5}]
  set setup_ps [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_ps [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_ps < $setup_limit_ps || $hold_ps < $hold_limit_ps} {
    write_db $flow_dir/6_grt_failed.odb
    utl::error FLW 62 [format "Setup %.1f ps (limit %.1f), hold %.1f ps (limit %.1f) at global route." \
      $setup_ps $setup_limit_ps $hold_ps $hold_limit_ps]
  }
  write_guides $flow_dir/route.guide
  write_db $flow_dir/6_grt.odb
} else {
  # DETAILED ROUTE
  # The thread count is fixed by the make variable, so results repeat. Each
  # pass writes its markers (route_drc.rpt-N.rpt), so their types and places
  # can be read while the router works.
  detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $flow_dir/route_maze.log \
    -droute_end_iter 64 -drc_report_iter_step 1 -verbose 1

  # ASAP7's technology LEF has no antenna rules, so this finds nothing today.
  if {[check_antennas -report_file $report_dir/route_antennas.rpt] > 0} {
    repair_antennas
    detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  }

  # FILL
  # Rows hold all three Vt flavours, and each gap needs a filler of its
  # neighbours' implant.
  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose -report_file_name $report_dir/route_check.rpt
  global_connect

  set markers 0
  if {[file exists $report_dir/route_drc.rpt]} {
    set channel [open $report_dir/route_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  utl::info FLW 61 "Detailed routing left $markers markers."
  report_design_area
  write_db $flow_dir/6_route.odb
}
