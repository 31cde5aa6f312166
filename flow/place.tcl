source flow/config.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/2_4_pdn.odb
set block [ord::get_db_block]
set_thread_count $threads

# CORNERS
# SS times setup here; FF is loaded now so that hold repair after the clock
# tree sees both.
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
source $platform_dir/setRC.tcl

# CONSTRAINTS
# A constraint that matches nothing is an error here, not a warning.
set sdc flow/sdc/func.sdc
if {[info exists ::env(FLOW_SDC)] && $::env(FLOW_SDC) ne ""} {
  set sdc $::env(FLOW_SDC)
}
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]
if {[regexp {WARNING STA-[0-9]+\][^\n]*not found} $sdc_log line]} {
  utl::error FLW 20 "Constraint matches nothing: $line"
}

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup_log [utl::teeStringEnd]
if {[regexp -line {^Warning: .*} $setup_log line]} {
  utl::error FLW 21 "check_setup: $line"
}

set_dont_use $dont_use

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 22 "Macro [$inst getName] lies outside the core."
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 23 "Macros [$inst getName] and [$other getName] overlap."
    }
  }
}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole block, whose nets
# reach set, reset and data pins across it (run13: 69 pins on one tie-high, at
# 401 ps of slew). Each load gets a tie of its own beside it.
foreach tie [list $tie_lo $tie_hi] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# PORT BUFFERS
# buffer_ports passes over clock inputs and inputs held by case analysis
# (test_mode, and scan_en in this mode). The held ones get a buffer by hand at
# their pin, since they still switch in the test modes; the clocks are left to
# the tree.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match {BUF*} [$first getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -buffer_name input_[$bterm getName] \
    -location [list [expr {double([$pin xMin] + [$pin xMax]) / 2 / $dbu}] \
      [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]]
}

# GLOBAL PLACEMENT
# PLACE_STEP=check places for the checks alone (CI): a plain global placement,
# legalized, with no repair, reports or congestion estimate. Its database is not
# fit for the clock tree.
set check_only [expr {[info exists ::env(PLACE_STEP)] && $::env(PLACE_STEP) eq "check"}]
if {$check_only} {
  global_placement -density $place_density -pad_left 1 -pad_right 1
  detailed_placement
} else {
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1
  estimate_parasitics -placement

  # REPAIR
  repair_design
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  detailed_placement
  optimize_mirroring
  estimate_parasitics -placement
}

# CHECKS
global_connect
check_placement -verbose -report_file_name $report_dir/place_check.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/3_place.odb
if {$check_only} {
  exit
}

# REPORTS
report_design_area
report_worst_slack -max -digits 1 > $report_dir/place_timing.rpt
report_tns -max -digits 1 >> $report_dir/place_timing.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end \
  >> $report_dir/place_timing.rpt
report_checks -path_delay max -path_group clk -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $report_dir/place_paths.rpt

set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    fake* {set kind macro}
    TAPCELL* {set kind tap}
    *_ASAP7_75t_SL {set kind SLVT}
    *_ASAP7_75t_L {set kind LVT}
    *_ASAP7_75t_R {set kind RVT}
    default {set kind other}
  }
  dict incr counts $kind
}
set cells 0
foreach kind {LVT RVT SLVT} {
  incr cells [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
}
set channel [open $report_dir/place_cells.txt w]
dict for {kind count} $counts {
  puts $channel [format "%-6s %7d" $kind $count]
}
puts $channel [format "cells  %7d (no taps or macros), SLVT %.1f%%" $cells \
  [expr {100.0 * ([dict exists $counts SLVT] ? [dict get $counts SLVT] : 0) / $cells}]]
close $channel
report_cell_usage -file $report_dir/place_usage.rpt

# CONGESTION ESTIMATE
# A global route of the placement, read only for its overflow and not saved. The
# clock, scan enable and scan tie nets are left out, since the tree and the
# chains replace them.
set_routing_layers -signal $min_signal_layer-$max_signal_layer \
  -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
file delete -force $report_dir/place_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 500 -verbose \
  -congestion_report_file $report_dir/place_congestion.rpt
