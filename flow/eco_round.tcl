source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set round_dir $flow_dir/eco_round
file mkdir $round_dir

# A further repair round on the routed block after the ECO stage, one session
# per mode (func, then shift), as in flow/eco.tcl. flow/eco_route.tcl then
# routes the nets that the round left without wires, with FLOW_DIR set to the
# round's folder. Trial only: make signoff does not run it.
set mode $::env(ECO_ROUND_MODE)
read_db [expr {$mode eq "func" ? "$flow_dir/6_eco.odb" : "$round_dir/6_eco_round_func.odb"}]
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
read_sdc flow/sdc/$mode.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15

# EXTRACTION
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $round_dir/eco_round_$mode.spef
read_spef -corner ss $round_dir/eco_round_$mode.spef
read_spef -corner ff $round_dir/eco_round_$mode.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
# Shift leaves out the paths from clk to the scan flops' data pins, which
# func repairs with their setup timed. The 10 ps hold margin in shift covers
# what the routing after the round takes (run14 lost 5 ps on scan_in[0]).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
  repair_design
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_utilization 80
  repair_hold -setup_margin 10 -hold_margin 5 -max_utilization 80
  repair_design
} else {
  set_false_path -hold -from [get_clocks clk] -to [scan_data_pins]
  repair_hold -hold_margin 10 -max_utilization 80
  unset_path_exceptions -hold -from [get_clocks clk] -to [scan_data_pins]
}
detailed_placement

# NEW GUIDES
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 90 "ECO round $mode: [dict size $touched] nets touched."
global_route -end_incremental -allow_congestion
global_connect
write_db $round_dir/6_eco_round_$mode.odb
