source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# Routing the whole block again in the ECO moves the critical paths (run14
# lost 40 ps of setup from the repaired state), so the last misses are
# mended here by threshold voltage alone: the kit's R, L and SL flavours of a
# cell share footprint and pins, and the routed wires stay as they are. One
# session per mode, as in flow/eco.tcl.
set mode $::env(VT_STEP)
set modes {func mbist capture shift}
set index [lsearch $modes $mode]
read_db $flow_dir/6_eco.odb
set block [ord::get_db_block]
set_thread_count $threads

# Extraction rewrites the routed wires in the database (run15's final block
# had a fifth of the wire statements of its ECO block, and failed DRC and
# LVS), so no session that extracts writes a database. Each session starts
# from the ECO block and takes the flavours that the session before it chose.
if {$index > 0} {
  set channel [open $report_dir/vt_[lindex $modes [expr {$index - 1}]]_masters.txt]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 2} {
      [$block findInst [lindex $line 0]] swapMaster [[ord::get_db] findMaster [lindex $line 1]]
    }
  }
  close $channel
}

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

# PARASITICS
# The wires do not change in this stage, so one extraction serves every mode.
set spef $flow_dir/eco_vt.spef
if {$index == 0} {
  set_via_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner ss $spef
read_spef -corner ff $spef

proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

proc flavour {master vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master _ASAP7_75t_$vt
}

proc masters {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [[$inst getMaster] getName]
  }
  return $states
}

# Database names escape the brackets that STA shows bare.
proc find_db_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# Gates, buffers and scan flops of the data path may change flavour. Path
# pins run back through the clock tree, whose cells keep theirs, because the
# tree is balanced on them.
proc swappable {inst} {
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]
      || [regexp {^(DFF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Standard cells on the paths of one kind under a slack, worst first.
proc path_instances {kind slack} {
  set names {}
  foreach path_end [find_timing_paths -path_delay $kind -slack_max $slack -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set db_inst [find_db_inst [get_full_name $inst]]
      if {[swappable $db_inst] && [$db_inst getName] ni $names} {
        lappend names [$db_inst getName]
      }
    }
  }
  return $names
}

timing_summary $report_dir/vt_${mode}_before.rpt
# Flavours as the stage found them, so that a later mode can take back a
# swap of an earlier one (a faster scan flop shortens the chain hops).
set start_file $report_dir/vt_start_masters.txt
if {$mode eq "func"} {
  set channel [open $start_file w]
  dict for {name master} [masters] {
    puts $channel [list $name $master]
  }
  close $channel
}
set start [dict create]
set channel [open $start_file]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set start {*}$line
  }
}
close $channel

# SETUP
# Cells on the paths that miss setup by less than 5 ps of margin go one
# flavour faster, path by path, worst first. The resizer's own swaps are not
# used, because they went through the global router and dropped the wires of
# the nets around each swapped cell (46 nets for 13 cells on run14's block).
set faster_swaps 0
if {$mode ne "shift"} {
  for {set round 0} {$round < 6 && [sta::worst_slack_cmd max] < 5e-12} {incr round} {
    set count 0
    foreach name [path_instances max 5] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set faster [dict get {R L L SL SL ""} [regsub {^.*_ASAP7_75t_} $master ""]]
      if {$faster ne "" && [[ord::get_db] findMaster [flavour $master $faster]] ne "NULL"} {
        $inst swapMaster [[ord::get_db] findMaster [flavour $master $faster]]
        incr count
      }
    }
    incr faster_swaps $count
    if {$count == 0} {
      break
    }
  }
}
utl::info FLW 90 "VT $mode: $faster_swaps swaps to a faster flavour."

# SLEW
# The driver of every net with a pin over the slew limit on the extraction
# goes one flavour faster, twice at most. On run15's routed block this took
# the pins over 320 ps at SS from 99 to 40; the rest sit on wire-dominated
# nets, which only the ECO's repairs can mend. The hold loop below takes a
# swap back like any other where hold needs it.
proc slew_violator_drivers {} {
  set file [file join $::report_dir vt_${::mode}_slew.rpt]
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set drivers [dict create]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
      if {$net eq "NULL"} {
        utl::error FLW 94 "No net found for the slew miss on $pin."
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set drivers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
  close $channel
  return $drivers
}
set slew_swaps 0
for {set round 0} {$round < 2} {incr round} {
  set count 0
  dict for {name inst} [slew_violator_drivers] {
    if {![swappable $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    set faster [dict get {R L L SL SL ""} [regsub {^.*_ASAP7_75t_} $master ""]]
    if {$faster ne "" && [[ord::get_db] findMaster [flavour $master $faster]] ne "NULL"} {
      $inst swapMaster [[ord::get_db] findMaster [flavour $master $faster]]
      incr count
    }
  }
  incr slew_swaps $count
  if {$count == 0} {
    break
  }
}
utl::info FLW 95 "VT $mode: $slew_swaps swaps to a faster flavour for slew."

# HOLD
# A swap that leaves less than 2 ps of hold is taken back. Where hold is
# still short of that, cells on the path go one flavour slower if their setup
# slack at SS covers the step (40 ps here, or in shift the slack that func
# recorded, since shift times setup at 10 ns).
set slack_file $report_dir/vt_func_slack.txt
if {$mode eq "func"} {
  set channel [open $slack_file w]
  foreach inst [$block getInsts] {
    set output [get_pins -quiet [$inst getName]/Y]
    if {$output ne ""} {
      puts $channel [list [$inst getName] [get_property $output slack_max]]
    }
  }
  close $channel
}
set func_slack [dict create]
set channel [open $slack_file]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set func_slack {*}$line
  }
}
close $channel

set reverted 0
set slowed [dict create]
for {set round 0} {$round < 8 && [sta::worst_slack_cmd min] < 2e-12} {incr round} {
  set now [masters]
  # The paths are read into instance names before any swap, because a swap
  # can rebuild the timing graph's edges under the path objects (run31's func
  # session aborted on an edge index in this loop).
  set path_cells {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 2 -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst ne "NULL"} {
        lappend cells [get_full_name $sta_inst]
      }
    }
    lappend path_cells $cells
  }
  foreach cells $path_cells {
    set taken_back 0
    set best ""
    set best_slack 40
    foreach cell $cells {
      set inst [find_db_inst $cell]
      if {![swappable $inst]} {
        continue
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {[dict exists $start $name] && [dict get $start $name] ne $master && ![dict exists $slowed $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $start $name]]
        incr reverted
        set taken_back 1
        continue
      }
      set slower [dict get {SL L L R R ""} [regsub {^.*_ASAP7_75t_} $master ""]]
      if {$slower eq "" || [dict exists $slowed $name] || [[ord::get_db] findMaster [flavour $master $slower]] eq "NULL"} {
        continue
      }
      set output [get_pins -quiet $name/Y]
      if {$output eq ""} {
        continue
      }
      if {$mode eq "shift"} {
        set setup_slack [expr {[dict exists $func_slack $name] ? [dict get $func_slack $name] : 0}]
      } else {
        set setup_slack [get_property $output slack_max]
      }
      if {$setup_slack > $best_slack} {
        set best $inst
        set best_slack $setup_slack
      }
    }

    # One cell a path and a round, the one with the most setup slack.
    if {!$taken_back && $best ne ""} {
      set master [[$best getMaster] getName]
      $best swapMaster [[ord::get_db] findMaster [flavour $master [dict get {SL L L R} [regsub {^.*_ASAP7_75t_} $master ""]]]]
      dict set slowed [$best getName] 1
    }
  }
}
utl::info FLW 91 "VT $mode: $reverted swaps taken back, [dict size $slowed] cells made slower for hold."

set now [masters]
set channel [open $report_dir/vt_${mode}_swaps.txt w]
set swapped 0
dict for {name master} $now {
  if {[dict exists $start $name] && [dict get $start $name] ne $master} {
    puts $channel "$name [dict get $start $name] $master"
    incr swapped
  }
}
close $channel
utl::info FLW 92 "VT $mode: $swapped cells changed flavour."
timing_summary $report_dir/vt_${mode}_after.rpt

set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
}
if {$unwired > 0} {
  utl::error FLW 93 "$unwired nets lost their wires in the VT stage."
}
set channel [open $report_dir/vt_${mode}_masters.txt w]
dict for {name master} [masters] {
  if {[dict get $start $name] ne $master} {
    puts $channel [list $name $master]
  }
}
close $channel
if {$mode eq "shift"} {
  write_db $flow_dir/6_vt_shift.odb
}
