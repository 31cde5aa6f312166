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
# 55 ps later). run31's block left nine data pins of input ports at up to
# -2.8 ps at FF, which the stages before had read as +2.1 ps or better. Each pin
# that flow/eco_hold_targets.tcl lists under the margin at FF gets a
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
# The SPEF goes in before the SDC: an input budget's reference-pin clock that
# the SDC has already timed keeps its earlier arrival (run31: 5.3 ps late at
# FF for the ingress ports, +2.1 ps of hold read where sign-off found -2.8).
read_spef -corner ss $flow_dir/eco_vt.spef
read_spef -corner ff $flow_dir/eco_vt.spef
set ::clock_tree_built 1
read_sdc flow/sdc/shift.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15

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

# PINS UNDER THE MARGIN
# flow/eco_hold_targets.tcl times hold at FF alone in each mode, with the SPEF
# read before the SDC as sign-off reads them, and lists every pin under 2 ps
# (run31: 35 pins in func, worst -2.8 ps, where the threshold swaps had read
# +2.1 ps). A pin gets the worst slack of the modes. A
# scan-in pin always takes a buffer. A data pin takes one where the func
# setup slack at its driver's output, as the threshold swaps recorded it,
# covers the buffer at SS with room; otherwise it is only reported.
set setup_guard_ps 60.0
set func_slack [dict create]
set channel [open $report_dir/vt_func_slack.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set func_slack {*}$line
  }
}
close $channel
set pins [dict create]
foreach target_mode {func mbist capture shift} {
  set file $report_dir/hold_targets_$target_mode.txt
  if {![file exists $file]} {
    utl::error FLW 128 "$file is missing; flow/eco_hold_targets.tcl writes it."
  }
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      utl::error FLW 129 "Unparsed line in $file: $line"
    }
    lassign $line name slack
    if {![dict exists $pins $name] || $slack < [dict get $pins $name]} {
      dict set pins $name $slack
    }
  }
  close $channel
}
set targets [dict create]
dict for {name slack} $pins {
  if {[regexp {/SI$} $name]} {
    dict set targets $name $slack
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::warn FLW 110 "Hold miss at $name ($slack ps) is not on a cell pin; left."
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set driver_slack ""
  if {[llength $drivers] == 1} {
    set driver_inst [get_full_name [get_cells -of_objects $drivers]]
    if {[dict exists $func_slack $driver_inst]} {
      set driver_slack [dict get $func_slack $driver_inst]
    }
  }
  if {$driver_slack eq "" || ![string is double -strict $driver_slack] || $driver_slack < $setup_guard_ps} {
    utl::warn FLW 110 "Hold miss at $name ($slack ps): func setup slack at its driver '$driver_slack' is under $setup_guard_ps ps or unknown; left."
    continue
  }
  dict set targets $name $slack
}
utl::info FLW 111 "[dict size $targets] pins under the hold margin take a buffer, of [dict size $pins] listed."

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
  utl::info FLW 112 [format "Hold buffer hold_eco_$count before %s (%.1f ps)." $name $slack]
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
