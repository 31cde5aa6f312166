source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set start_db $::env(ECO_START)
set change_file $eco_dir/change.txt
set eco_source_buffer BUFx2_ASAP7_75t_L
set report_dir $eco_dir/reports
file mkdir $report_dir

read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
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
read_sdc flow/sdc/func.sdc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.15
set dbu [$block getDbUnitsPerMicron]

# GATE CHANGE
# Lines of eco/find_change.py: old NET POLARITY DRIVER, cell NAME MASTER,
# pin INST PIN NET, move INST PIN NET, remove INST.
set channel [open $change_file]
set lines [split [string trim [read $channel]] \n]
close $channel
set new_cells {}
set pins {}
set moves {}
set removed {}
set old_nets {}
foreach line $lines {
  switch -- [lindex $line 0] {
    old    { lappend old_nets [lindex $line 1] }
    cell   { lappend new_cells [lrange $line 1 2] }
    pin    { lappend pins [lrange $line 1 3] }
    move   { lappend moves [lrange $line 1 3] }
    remove { lappend removed [lindex $line 1] }
    default { utl::error FLW 201 "Unread line in $change_file: $line" }
  }
}

proc find_master {name} {
  foreach lib [$::db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 202 "No master $name."
}

proc get_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# TIMING BEFORE
# Endpoints behind the loads that move, on the release's extraction.
read_spef -corner ss [file rootname $start_db].spef
read_spef -corner ff [file rootname $start_db].spef
set watched {}
foreach move $moves {
  lappend watched [get_pins [lindex $move 0]/[lindex $move 1]]
}
report_checks -through $watched -path_delay max -group_path_count 20 -digits 1 > $report_dir/change_before.rpt
report_checks -through $watched -path_delay min -group_path_count 5 -digits 1 >> $report_dir/change_before.rpt

# Fillers, taps and every placed cell keep their place and state, so that only
# the new cells move in detailed placement.
set states [dict create]
foreach inst [$block getInsts] {
  dict set states [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# EDITS
set touched [dict create]
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
foreach cell $new_cells {
  lassign $cell name master
  odb::dbInst_create $block [find_master $master] $name
}
foreach pin $pins {
  lassign $pin name pin_name net_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  $iterm connect [get_net $net_name]
  dict set touched $net_name 1
}
foreach move $moves {
  lassign $move name pin_name net_name
  set iterm [[$block findInst $name] findITerm $pin_name]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [get_net $net_name]
  dict set touched $net_name 1
}
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
global_connect

# SOURCE BUFFERS
# Each flop output that the new compare reads gets a buffer at its pin for the
# new loads, so that the flop's own paths keep their load and the long wire
# between the allocator's index and the queue's count has a driver of its own.
set places [dict create]
set source_nets {}
foreach pin $pins {
  set net_name [lindex $pin 2]
  if {![string match eco_room* $net_name] && $net_name ni $source_nets} {
    lappend source_nets $net_name
  }
}
set count 0
foreach net_name $source_nets {
  set net [$block findNet $net_name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[dict exists $states [[$iterm getInst] getName]]} {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    } else {
      set load_iterm $iterm
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$driver getAvgXY] ok x y
  insert_buffer -buffer_cell $eco_source_buffer -net [get_nets [$net getName]] -load_pins $loads \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_room_source_$count -net_name eco_room_source_net_$count
  # The command appends a number to the names that it is given.
  set buffer_net [$load_iterm getNet]
  dict set places [[[$buffer_net getFirstOutput] getInst] getName] [list $x $y 1]
  dict set touched [$buffer_net getName] 1
  incr count
}

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean of the pins that it joins, the pins of other
# new cells taken at their last estimate, for a few rounds.
foreach cell $new_cells {
  set x 0.0
  set y 0.0
  set n 0
  set inst [$block findInst [lindex $cell 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[dict exists $states [$owner getName]]} {
        lassign [$other getAvgXY] ok px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr n
      }
    }
  }
  if {$n > 0} {
    dict set places [$inst getName] [list [expr {$x / $n}] [expr {$y / $n}] 1]
  } else {
    dict set places [$inst getName] {0 0 0}
  }
}
for {set round 0} {$round < 8} {incr round} {
  foreach cell $new_cells {
    set inst [$block findInst [lindex $cell 0]]
    set x 0.0
    set y 0.0
    set n 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner eq $inst} {
          continue
        }
        if {[dict exists $states [$owner getName]]} {
          lassign [$other getAvgXY] ok px py
        } else {
          lassign [dict get $places [$owner getName]] px py known
          if {!$known} {
            continue
          }
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr n
      }
    }
    if {$n > 0} {
      dict set places [$inst getName] [list [expr {$x / $n}] [expr {$y / $n}] 1]
    }
  }
}

# Fill is taken out in a window around the new cells and put back after the
# placement wherever no new cell stands, so that only the fill under a new cell
# is replaced.
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {name place} $places {
  lassign $place x y
  set x_min [expr {min($x_min, $x)}]
  set y_min [expr {min($y_min, $y)}]
  set x_max [expr {max($x_max, $x)}]
  set y_max [expr {max($y_max, $y)}]
}
set margin [expr {2 * $dbu}]
set window [list [expr {int($x_min) - $margin}] [expr {int($y_min) - $margin}] \
  [expr {int($x_max) + $margin}] [expr {int($y_max) + $margin}]]
set window_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] >= [lindex $window 0] && [$box yMin] >= [lindex $window 1]
      && [$box xMax] <= [lindex $window 2] && [$box yMax] <= [lindex $window 3]} {
    lappend window_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getSourceType]]
    odb::dbInst_destroy $inst
  }
}
utl::info FLW 203 [format "Window %.2f %.2f %.2f %.2f um, %d fillers lifted." \
  {*}[lmap v $window {expr {double($v) / $dbu}}] [llength $window_fill]]

# CONFINED DETAILED PLACEMENT
# Cells of the release are locked, so that only new cells move.
proc place_new {} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::states [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::states $name]} {
      $inst setPlacementStatus [lindex [dict get $::states $name] 0]
    }
  }
}

dict for {name place} $places {
  lassign $place x y
  set inst [$block findInst $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
place_new
dict for {name place} $places {
  lassign [[$block findInst $name] getLocation] x y
  utl::info FLW 204 [format "%s at %.3f %.3f um, %.2f um from its estimate." $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1]) / $dbu}]]
}

# Nets of every new cell lose their wires and get guides.
proc new_cell_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $::states [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return $nets
}

proc unwire {names} {
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

set touched [dict merge $touched [new_cell_nets]]
unwire [dict keys $touched]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/change_congestion.rpt

# CONFINED REPAIR
# The new compare adds a subtraction in front of the old one and reaches from
# the allocator's index to the queue's count. Setup on the touched paths is
# repaired on the global-route estimate with every cell and net of the release
# marked dont_touch, so that only new cells are sized and only the touched nets
# buffered. The margin allows for the estimate against extraction.
estimate_parasitics -global_routing
report_checks -through $watched -path_delay max -group_path_count 20 -digits 1 > $report_dir/change_placed.rpt
set kept {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    continue
  }
  if {[string match *dbInst* $object] ? [dict exists $states [$object getName]]
      : ![dict exists $touched [$object getName]] && [$object getSigType] ni {POWER GROUND}} {
    $object setDoNotTouch 1
    lappend kept $object
  }
}
utl::info FLW 207 "[llength $kept] cells and nets of the release marked dont_touch for the repair."
global_route -start_incremental
set eco_setup_margin_ps 25
repair_timing -setup -setup_margin $eco_setup_margin_ps -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -verbose
place_new
set touched [dict merge $touched [new_cell_nets]]
unwire [dict keys $touched]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/change_congestion.rpt
foreach object $kept {
  $object setDoNotTouch 0
}

# FILL BACK
# Lifted fill goes back where it overlaps no new cell, with the source type that
# the release's fill step gave it (a created cell has none, and the floorplan
# rules count fill by that type); eco/route.tcl fills the gaps that are left.
set taken {}
foreach inst [$block getInsts] {
  if {![dict exists $states [$inst getName]]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set restored 0
foreach fill $window_fill {
  lassign $fill name master location orient source
  set inst [odb::dbInst_create $block [find_master $master] $name]
  $inst setSourceType $source
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  set clear 1
  foreach area $taken {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    $inst setPlacementStatus [lindex [dict get $states $name] 0]
    incr restored
  } else {
    odb::dbInst_destroy $inst
  }
}
global_connect
check_placement -verbose -report_file_name $report_dir/change_placement.rpt

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states $name]} {
    lassign [dict get $states $name] status location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
}
if {$moved > 0} {
  utl::error FLW 205 "$moved cells of the release moved in the confined placement."
}

set added [expr {[llength [$block getInsts]] - [dict size $states] + [llength $window_fill] - $restored + [llength $removed]}]
set channel [open $report_dir/change_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
utl::info FLW 206 "Gate change: $added cells added, [llength $removed] removed,\
 [llength $moves] loads moved, [dict size $touched] nets to route again,\
 [expr {[llength $window_fill] - $restored}] fillers under new cells."

# TIMING AFTER
# Touched paths on the global-route estimate of the changed nets and the
# release's extraction of the rest.
estimate_parasitics -global_routing
report_checks -through $watched -path_delay max -group_path_count 20 -digits 1 > $report_dir/change_after.rpt
report_checks -through $watched -path_delay min -group_path_count 5 -digits 1 >> $report_dir/change_after.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $eco_dir/7_change.odb
