source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# HOLD ON THE SCAN HOPS OF THE ROUTED BLOCK
# The threshold-swap stage mends hold by making cells on the path slower, but a
# scan hop from one flop's QN straight into the next flop's SI has no cell
# between them, and the launching flop is RVT already. run16's block left four
# such hops under 0 ps at FF in shift (worst -4.1 ps,
# u_qm.u_allocator.pending_q[102] into pending_q[96], whose clock arrives
# 55 ps later). Each scan-in pin with less than the margin of hold gets a
# hold buffer in front of it, placed at the pin, and the nets that this
# touches get new guides. flow/eco_route.tcl then routes only those nets and
# holds every other wire as it is. The session reads the stage's SPEF of the
# same wires and extracts nothing, since extraction rewrites the routed wires
# of the database that it would then write.
read_db $flow_dir/6_vt_shift.odb
set block [ord::get_db_block]
set_thread_count $threads

define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/shift.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
read_spef -corner ss $flow_dir/eco_vt.spef
read_spef -corner ff $flow_dir/eco_vt.spef

set hold_margin_ps 2.0
set hold_buffer HB1xp67_ASAP7_75t_R

proc hold_summary {file} {
  report_worst_slack -min -digits 1 > $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay min -group_path_count 10 -digits 1 >> $file
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}

hold_summary $report_dir/hold_before.rpt

# Scan-in pins under the margin, each once. A data pin is only reported:
# its setup is timed in func, which this session does not read.
set targets [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 1000 -endpoint_path_count 1] {
  set end [get_property $path_end endpoint]
  set name [get_full_name $end]
  if {![regexp {/SI$} $name]} {
    utl::warn FLW 110 "Hold miss at $name is not on a scan-in pin; left."
    continue
  }
  dict set targets $name [$path_end slack]
}
utl::info FLW 111 "[dict size $targets] scan-in pins under $hold_margin_ps ps of hold."

# SLEW ON THE ROUTED WIRES
# The ECO route lays every wire again from the guides, so a net that the ECO
# mended on its own estimate can come out longer, and the threshold swaps
# cannot help a driver that is SLVT already. run28's block kept two BUFx2 nets
# of eight loads each at up to 339.7 ps at SS after those stages. The buffer
# that drives a net with a pin over the limit becomes the BUFx6f of its
# flavour, the placer legalises it, and its nets are routed again with the
# hold nets. A miss behind any other driver is only reported.
set upsized [dict create]
report_check_types -max_slew -violators > $report_dir/hold_slew_before.rpt
set channel [open $report_dir/hold_slew_before.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  if {$net eq "NULL"} {
    utl::error FLW 117 "No net found for the slew miss on $pin."
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
      utl::warn FLW 118 "Slew miss at $pin ($slew ps) behind [$inst getName] ($master) is not behind a buffer; left."
      continue
    }
    dict set upsized [$inst getName] [list $inst BUFx6f_ASAP7_75t_$flavour $pin $slew]
  }
}
close $channel
utl::info FLW 119 "[dict size $upsized] buffers drive nets over the slew limit."

# With no pin to mend, the database goes on as it is, fillers and all, and
# flow/eco_route.tcl finds nothing to route.
if {[dict size $targets] == 0 && [dict size $upsized] == 0} {
  utl::info FLW 113 "Hold stage: 0 buffers, 0 nets to route again."
  write_db $flow_dir/6_hold_place.odb
  exit
}

set before [instance_states]
remove_fillers
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set count 0
dict for {name slack} $targets {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
  insert_buffer -buffer_cell $hold_buffer -net $net -load_pins [list $pin] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name hold_eco_$count -net_name hold_eco_net_$count
  utl::info FLW 112 [format "Hold buffer hold_eco_$count before %s (%.1f ps)." $name [expr {$slack * 1e12}]]
  incr count
}
dict for {name entry} $upsized {
  lassign $entry inst master pin slew
  $inst swapMaster [[ord::get_db] findMaster $master]
  utl::info FLW 120 "$name becomes $master for $pin ($slew ps)."
}
detailed_placement

# Wires of every net on a new or moved instance are removed, and the
# incremental global route gives those nets their guides.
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
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/hold_congestion.rpt
global_connect
utl::info FLW 113 "Hold stage: $count buffers, [dict size $touched] nets to route again."

# On the global-route estimate for every net; the final stage times the
# routed block on its extraction.
estimate_parasitics -global_routing
hold_summary $report_dir/hold_after.rpt
write_db $flow_dir/6_hold_place.odb
