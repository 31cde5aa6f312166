source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# The routed block is repaired in one session per mode, because OpenSTA reads a
# mode's SDC only once after the tree, and then routed again in a last session.
set eco_step [expr {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) ne "" ? $::env(ECO_STEP) : "func"}]
set step_input [dict get {func 6_route.odb shift 6_eco_func.odb capture 6_eco_shift.odb route 6_eco_capture.odb} $eco_step]
read_db $flow_dir/$step_input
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
read_sdc flow/sdc/[expr {$eco_step eq "route" ? "func" : $eco_step}].sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15

proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

# Location and master of every instance, to find what a repair touched.
proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  }
  return $states
}

# Wires of every net on a new, resized or moved instance are removed, and the
# incremental global route that ends here gives those nets new guides.
proc reroute_touched {before round} {
  global eco_step report_dir
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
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
  set unwired 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  utl::info FLW 80 "ECO $eco_step, $round round: [dict size $touched] nets touched, $unwired wires removed."
  # The routed nets fill the grid, so the incremental route may report local
  # congestion, which the detailed router then resolves.
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_${eco_step}_${round}_congestion.rpt
}

# REPAIR ON EXTRACTED PARASITICS
# Sign-off extracts the routed wires with the platform's rules, so the repairs
# see the same loads. The kit has one rule set, and its SPEF is read for each
# corner, since extraction alone annotates only the first. Wires of every net on a new, resized or moved instance
# are removed, and the incremental global route gives those nets new guides.
if {$eco_step ne "route"} {
  # CLOCK TREE HELD IN PLACE
  # The legalization after the repairs may move any placed cell, and a moved
  # cell's nets lose their wires. In run16 the func session moved one clock
  # balance buffer by a row, so the clock net clknet_5_25_0_clk_regs (a
  # 5th-level tree net) lost its wire: the shift and capture sessions then
  # timed it with no wire, 18.6 fF and about 27 ps too early at FF, and
  # shift's hold repair left the scan hops that it clocks short of the
  # margin. After the ECO route, which routed that net again, four of them
  # missed hold at FF by up to 4.1 ps (u_qm.u_allocator.pending_q[102] into
  # pending_q[96]: 16.0 ps in the shift session, -4.1 ps at sign-off). So
  # every cell with a pin on a clock net (tree buffers, flops, macros) is made
  # FIRM before any repair: the repairs and the legalizer leave them where the
  # tree stage put them, and every clock net keeps its extracted wire through
  # all three sessions.
  set clock_cells 0
  set newly_held 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          incr newly_held
        }
        incr clock_cells
        break
      }
    }
  }
  utl::info FLW 114 "ECO $eco_step: $clock_cells cells on clock nets held in place ($newly_held made FIRM here)."

  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/eco_$eco_step.spef
  read_spef -corner ss $flow_dir/eco_$eco_step.spef
  read_spef -corner ff $flow_dir/eco_$eco_step.spef
  timing_summary $report_dir/eco_${eco_step}_before.rpt
  set before [instance_states]

  # SLEW ON THE EXTRACTED WIRES
  # run15's sign-off found 99 pins over the 320 ps limit at SS on 17 nets (up
  # to 353 ps) that no round repaired. repair_design judges a net on its own
  # wire estimate, which these sessions do not make before it (EST-0027), and
  # the global-route estimate puts those pins at 0.70 to 0.93 of their
  # extracted slew (median 0.81), under the limit. So every pin that reaches
  # 90% of the limit on the extraction is noted here with its net, and the
  # slew round at the end of the session repairs each such net with a margin
  # from that net's own ratio of estimate to extraction, aiming the extracted
  # slew at 90% of the limit. The repair runs on the placement estimate (about
  # half the extracted slew on those pins, so margins up to 75%), because the
  # resizer could not build its tree from the incremental global routes of
  # nets that the repair round had just touched (RSZ-0074). The limit
  # is the libraries' 320 ps; pins whose library limit is lower keep theirs,
  # since STA takes the smaller of the two.
  set slew_limit_ps 320.0
  set slew_target 0.9
  proc extracted_slew_scan {} {
    set file [file join $::report_dir eco_${::eco_step}_extracted_slew.rpt]
    set_max_transition [expr {$::slew_target * $::slew_limit_ps}] [current_design]
    report_check_types -max_slew -violators > $file
    set_max_transition $::slew_limit_ps [current_design]
    set scan [dict create]
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
        set net [get_nets -quiet -of_objects [get_pins $pin]]
        if {$net eq ""} {
          utl::error FLW 86 "No net found for the extracted slew on $pin."
        }
        if {![dict exists $scan $pin] || [lindex [dict get $scan $pin] 1] < $slew} {
          dict set scan $pin [list [get_full_name $net] $slew]
        }
      }
    }
    close $channel
    utl::info FLW 87 "[dict size $scan] pins at or over [expr {$::slew_target * $::slew_limit_ps}] ps on the extracted wires."
    return $scan
  }
  # Net name -> slew margin in percent, for the noted nets that still hold
  # their pin; a pin that a repair has moved to another net is left out.
  proc extracted_slew_margins {scan} {
    set margins [dict create]
    dict for {pin entry} $scan {
      lassign $entry name extracted
      set sta_pin [get_pins -quiet $pin]
      if {$sta_pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $sta_pin]
      if {$net eq "" || [get_full_name $net] ne $name} {
        continue
      }
      set estimated [get_property $sta_pin slew_max]
      set margin [expr {100.0 * (1.0 - $::slew_target * $estimated / $extracted)}]
      set margin [expr {min(75.0, max(10.0, $margin))}]
      if {![dict exists $margins $name] || [dict get $margins $name] < $margin} {
        dict set margins $name $margin
      }
    }
    return $margins
  }
  set extracted_slew [extracted_slew_scan]

  # NEAR-LIMIT NETS HELD IN PLACE
  # A net whose extracted slew is near the limit but under the 90% mark is not
  # repaired, yet it loses its wire when the legalizer moves its driver or a
  # load, and its new route beside the held wires can be longer. In run28 two
  # BUFx2 nets at 268 ps on the routed extraction came back at 339.7 ps after
  # the ECO route, their driver moved by one row; run30 lost nine such nets.
  # So the driver and loads of every net with a pin from 75% to 90% of the
  # limit are made FIRM, as the clock cells are: a repair may still resize
  # them, and the legalizer leaves them where they are.
  set held_slew_low 0.75
  set held_file [file join $report_dir eco_${eco_step}_held_slew.rpt]
  set_max_transition [expr {$held_slew_low * $slew_limit_ps}] [current_design]
  report_check_types -max_slew -violators > $held_file
  set_max_transition $slew_limit_ps [current_design]
  set held_nets [dict create]
  set channel [open $held_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin slew]} {
      set net [get_nets -quiet -of_objects [get_pins $pin]]
      if {$net eq ""} {
        utl::error FLW 121 "No net found for the near-limit slew on $pin."
      }
      set name [get_full_name $net]
      if {$slew >= $slew_target * $slew_limit_ps} {
        dict set held_nets $name 0
      } elseif {![dict exists $held_nets $name]} {
        dict set held_nets $name [sta::sta_to_db_net $net]
      }
    }
  }
  close $channel
  set held_count 0
  set held_cells 0
  dict for {name db_net} $held_nets {
    if {$db_net eq "0"} {
      continue
    }
    incr held_count
    foreach iterm [$db_net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        incr held_cells
      }
    }
  }
  # A repair may resize a FIRM cell in place, which the legalizer then cannot
  # move off its neighbours (run31: a BUFx2 grown to BUFx3 beside a held
  # OA222x2 failed the placement check). Such a cell loses its wires anyway,
  # so it is made PLACED again before each legalization.
  set firm_masters [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      dict set firm_masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  proc release_resized {} {
    set released 0
    dict for {name master} $::firm_masters {
      set inst [$::block findInst $name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        dict unset ::firm_masters $name
        incr released
      }
    }
    utl::info FLW 126 "ECO $::eco_step: $released resized FIRM cells made PLACED before legalization."
  }
  utl::info FLW 122 "ECO $eco_step: $held_count nets from [expr {$held_slew_low * $slew_limit_ps}] ps to under [expr {$slew_target * $slew_limit_ps}] ps of slew, $held_cells of their cells made FIRM here."

  # Setup is repaired to a margin of 30 ps, since routing the block again from
  # the guides cost up to 27 ps of what the repairs gained (run10). Hold repair
  # keeps 20 ps of setup slack, so that no delay cell goes where its slow-corner
  # delay breaks setup, and the slew repair runs again after it for the nets
  # that the new cells lengthened. In shift the paths from clk to the scan
  # flops' data pins are left out, as in the clock-tree stage, because func
  # repairs them with their setup timed.
  set setup_margin_ps 30
  set hold_setup_margin_ps 20

  # SCAN-IN PINS
  # The ECO route routes every wire again, the clock nets too, and their
  # delays move. run17 (clock cells held in place) moved the scan-in pins'
  # hold at FF by up to 12.4 ps between this session and the threshold-swap
  # stage (up to 9.4 ps on the pins under 15 ps here), so grp_cfg_rdata[1]/SI
  # went from +8.0 ps to -1.4 ps, and the hold stage then had to route four
  # buffers beside held wires, which is where run16's spacing markers came
  # from. So every scan-in pin under 15 ps of hold after the repair gets an
  # HB1xp67 at the pin. A scan-in pin is read only in shift, where the hops
  # have over 500 ps of setup, and the buffer takes the pin's load off the
  # flop output that also feeds the functional logic.
  set scan_in_margin_ps 15.0
  proc scan_in_hold_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set targets [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $::scan_in_margin_ps -group_path_count 10000 -endpoint_path_count 1] {
      set name [get_full_name [get_property $path_end endpoint]]
      if {[regexp {/SI$} $name]} {
        dict set targets $name [$path_end slack]
      }
    }
    set count 0
    dict for {name slack} $targets {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name scan_in_hold_$count -net_name scan_in_hold_net_$count
      incr count
    }
    utl::info FLW 116 "$count scan-in pins under $::scan_in_margin_ps ps of hold given a hold buffer."
  }

  # LONG NETS OVER THE SLEW LIMIT
  # The resizer judges the nets that it adds on its own wire estimate, and
  # with none made it takes wire-load models (EST-0027), which count no wire.
  # In run14 the ECO's repair_design added the BUFx3 wire25264 about 120 um
  # from its 8 loads, and sign-off found 69 pins over the slew limit on 14
  # such nets; the placement estimate saw none of them, while the
  # global-route estimate after the ECO showed 24. So each mode ends with a
  # second round: the slew misses are read on the global-route estimate, and
  # every net that has one gets a buffer halfway between its driver and the
  # middle of its loads, which then drives those loads.
  proc slew_violators {} {
    set file [file join $::report_dir eco_slew_scan.rpt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set pins {}
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
    close $channel
    return $pins
  }
  proc slew_violator_nets {} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name [slew_violators] {
      set sta_net [get_nets -of_objects [get_pins $name]]
      set net [$block findNet [get_full_name $sta_net]]
      if {$net eq "NULL"} {
        utl::error FLW 84 "No net found for the slew miss on $name."
      }
      dict set nets [get_full_name $sta_net] $net
    }
    return $nets
  }
  proc split_long_nets {nets} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    dict for {name net} $nets {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
        utl::warn FLW 83 "Slew miss on $name is not on a net between cells; left to repair_design."
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [$iterm getAvgXY] ok x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [$driver getAvgXY] ok x y
      set mid_x [expr {($x + double($sum_x) / [llength $loads]) / 2.0 / $dbu}]
      set mid_y [expr {($y + double($sum_y) / [llength $loads]) / 2.0 / $dbu}]
      if {[catch {
        set load_pins {}
        foreach iterm $loads {
          lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] -load_pins $load_pins \
        -location [list $mid_x $mid_y] -buffer_name slew_split_${::eco_step}_$count \
        -net_name slew_split_net_${::eco_step}_$count} message]} {
        utl::warn FLW 85 "Net $name not split: $message"
        continue
      }
      incr count
    }
    utl::info FLW 82 "$count nets over the slew limit on the global-route estimate split halfway."
  }
  remove_fillers
  global_route -start_incremental
  switch $eco_step {
    func {
      repair_design
      repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80
      repair_hold -setup_margin $hold_setup_margin_ps -hold_margin 5 -max_utilization 80
      repair_design
    }
    shift {
      repair_design
      set_false_path -hold -from [get_clocks clk] -to [scan_data_pins]
      repair_hold -hold_margin 5 -max_utilization 80
      scan_in_hold_buffers
      unset_path_exceptions -hold -from [get_clocks clk] -to [scan_data_pins]
      repair_design
    }
    capture {
      repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80
      repair_hold -setup_margin $hold_setup_margin_ps -hold_margin 5 -max_utilization 80
      repair_design
    }
  }
  release_resized
  detailed_placement
  reroute_touched $before repair
  global_connect

  estimate_parasitics -global_routing
  set slew_nets [slew_violator_nets]
  estimate_parasitics -placement
  set slew_margins [extracted_slew_margins $extracted_slew]
  if {[dict size $slew_nets] > 0 || [dict size $slew_margins] > 0} {
    set before [instance_states]
    global_route -start_incremental
    dict for {name margin} $slew_margins {
      rsz::repair_net_cmd [get_nets $name] 0 $margin 0
      set slew_nets [dict remove $slew_nets $name]
    }
    utl::info FLW 88 "[dict size $slew_margins] nets near the slew limit on the extracted wires repaired on the placement estimate."
    split_long_nets $slew_nets
    release_resized
    detailed_placement
    reroute_touched $before slew
    global_connect
    estimate_parasitics -global_routing
  }
  set unwired_clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] eq "NULL"} {
      lappend unwired_clock_nets [$net getName]
    }
  }
  if {[llength $unwired_clock_nets] > 0} {
    utl::warn FLW 115 "ECO $eco_step: [llength $unwired_clock_nets] clock nets lost their wires ([lrange $unwired_clock_nets 0 9]); the next sessions time them without wire."
  } else {
    utl::info FLW 115 "ECO $eco_step: every clock net keeps its wire."
  }
  timing_summary $report_dir/eco_${eco_step}_after.rpt
  write_db $flow_dir/6_eco_$eco_step.odb
}

# DETAILED ROUTE
# The router does not keep the wires that a loaded database holds: it routes
# every net from its guide again on top of them (about 4 million markers in
# the first pass). Every signal wire is therefore removed, and the block is
# routed again from the guides, which the repairs kept up to date.
if {$eco_step eq "route"} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1

  set fillers {}
  foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose -report_file_name $report_dir/eco_check.rpt
  global_connect

  set markers 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set channel [open $report_dir/eco_drc.rpt]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  utl::info FLW 81 "ECO routing left $markers markers."
  report_design_area
  write_db $flow_dir/6_eco.odb
}
