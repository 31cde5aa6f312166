source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# The ECO round routes 6_eco_capture.odb into 6_eco.odb; the hold stage names
# its own input, output and report.
set route_input [expr {[info exists ::env(ECO_ROUTE_INPUT)] ? $::env(ECO_ROUTE_INPUT) : "6_eco_capture.odb"}]
set route_output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "6_eco.odb"}]
set route_report [expr {[info exists ::env(ECO_ROUTE_REPORT)] ? $::env(ECO_ROUTE_REPORT) : "eco"}]
read_db $flow_dir/$route_input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set_thread_count $threads
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Segments (layer and box) and vias (kind, name and origin) of a net's wire,
# in the order in which the wire holds them.
proc wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set kind tech
        if {$via eq "NULL"} {
          set via [$shape getVia]
          set kind block
        }
        lappend shapes [list $kind [$via getName] {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  $paths -delete
  $path -delete
  $path_shape -delete
  return $shapes
}

# Guides of a net, with their flags.
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

# FULL ROUTE
# With ECO_ROUTE_FULL set, every signal wire is removed and the block is routed
# again from its guides, as in the ECO's own route, and nothing is held.
set full_route [expr {[info exists ::env(ECO_ROUTE_FULL)] && $::env(ECO_ROUTE_FULL) eq "1"}]
if {$full_route} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# A database with a wire on every signal net that has more than one pin has
# nothing to route (the hold stage when it added no buffer), and is written
# on as it is.
set to_route 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr to_route
  }
}
if {$to_route == 0} {
  utl::info FLW 106 "No net to route; $route_input is written on unchanged."
  close [open $report_dir/${route_report}_routed.txt w]
  write_db $flow_dir/$route_output
  exit
}

# PINS OF CHANGED CELLS
# A cell whose signal nets have all lost their wires was added, resized or
# moved by the repair. A held wire on M1 or M2 that crosses one of its pins
# can take the only access to that pin, and the router then leaves a short
# that it cannot clear, because it never moves a held wire (run14 trial:
# 3 M2 shorts from the 4th iteration on). Such nets are routed again.
set unwired [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
    dict set unwired [$net getName] 1
  }
}
set bin_size 2000
set pin_bins [dict create]
set changed_candidates {}
if {!$full_route} {
  set changed_candidates [$block getInsts]
}
foreach inst $changed_candidates {
  set signal_iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend signal_iterms $iterm
    }
  }
  if {[llength $signal_iterms] == 0} {
    continue
  }
  set changed_cell 1
  foreach iterm $signal_iterms {
    if {![dict exists $unwired [[$iterm getNet] getName]]} {
      set changed_cell 0
      break
    }
  }
  if {!$changed_cell} {
    continue
  }
  foreach iterm $signal_iterms {
    set box [$iterm getBBox]
    for {set x [expr {[$box xMin] / $bin_size}]} {$x <= [$box xMax] / $bin_size} {incr x} {
      for {set y [expr {[$box yMin] / $bin_size}]} {$y <= [$box yMax] / $bin_size} {incr y} {
        dict lappend pin_bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Whether a wire has an M1 or M2 shape, or a via to M2, over a changed pin.
# Vias are taken as a box of 20 nm around their origin.
proc crosses_changed_pin {shapes} {
  global pin_bins bin_size
  foreach shape $shapes {
    if {[llength $shape] == 4} {
      lassign $shape kind name x y
      if {![string match VIA12* $name] && ![string match VIA23* $name]} {
        continue
      }
      set box [list [expr {$x - 20}] [expr {$y - 20}] [expr {$x + 20}] [expr {$y + 20}]]
    } else {
      lassign $shape layer x1 y1 x2 y2
      if {$layer ni {M1 M2}} {
        continue
      }
      set box [list $x1 $y1 $x2 $y2]
    }
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / $bin_size}]} {$x <= $x2 / $bin_size} {incr x} {
      for {set y [expr {$y1 / $bin_size}]} {$y <= $y2 / $bin_size} {incr y} {
        if {![dict exists $pin_bins $x,$y]} {
          continue
        }
        foreach pin [dict get $pin_bins $x,$y] {
          lassign $pin pin_x1 pin_y1 pin_x2 pin_y2
          if {$x1 < $pin_x2 && $pin_x1 < $x2 && $y1 < $pin_y2 && $pin_y1 < $y2} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# HELD NETS
# The router routes every regular net again from its guide, also one that
# keeps its wire, and takes only special wiring as fixed. Every signal net that
# still has its wire is therefore made special for this session, with a copy
# of its wire as special wiring, so that only the nets without wires are
# routed. Its guides are taken off as well, because the router stops on the
# guides of a special net (DRT-0218). Its own wire is detached for the route,
# because the router rewrote the wires of all 69,080 held nets when they were
# left on. The copies are removed after the route, and the wires and guides
# are put back.
set held [dict create]
set held_guides [dict create]
set held_wires [dict create]
set unrouted 0
set released 0
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    lappend routed [$net getName]
    continue
  }
  set shapes [wire_shapes $net]
  if {[crosses_changed_pin $shapes]} {
    odb::dbWire_destroy [$net getWire]
    incr released
    lappend routed [$net getName]
    continue
  }
  dict set held [$net getName] $shapes
  dict set held_guides [$net getName] [net_guides $net]
  $net clearGuides
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[llength $shape] == 4} {
      lassign $shape kind name x y
      set via [expr {$kind eq "tech" ? [$tech findVia $name] : [$block findVia $name]}]
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  set wire [$net getWire]
  $wire detach
  dict set held_wires [$net getName] $wire
  $net setSpecial
}
utl::info FLW 101 "[dict size $held] routed nets held, $unrouted nets to route and $released routed again over changed pins."
set channel [open $report_dir/${route_report}_routed.txt w]
puts $channel [join $routed "\n"]
close $channel

# DETAILED ROUTE
# The router crashed while storing its access points over those that the
# database held from the earlier route (SIGSEGV in dbITerm::setAccessPoint),
# so they are cleared first, as in a database read from DEF.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
detailed_route -output_drc $report_dir/${route_report}_drc.rpt -droute_end_iter 64 -verbose 1

# RELEASE
# A held net must come back with exactly the wire it had.
set changed 0
dict for {name shapes} $held {
  set net [$block findNet $name]
  $net destroySWires
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [dict get $held_wires $name] attach $net
  foreach guide [lreverse [dict get $held_guides $name]] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
    set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
    set new_guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $new_guide setIsJumper $jumper
    $new_guide setIsConnectedToTerm $connected
  }
  if {[wire_shapes $net] ne $shapes || [net_guides $net] ne [dict get $held_guides $name]} {
    utl::warn FLW 102 "Held net $name changed its wire or guides."
    incr changed
  }
}
if {$changed > 0} {
  utl::error FLW 103 "$changed held nets changed their wires or guides."
}
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 104 "Net [$net getName] has no wire after the route."
    incr open
  }
}
utl::info FLW 105 "[dict size $held] held nets unchanged, $open nets without wires."

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $report_dir/${route_report}_check.rpt
global_connect

set markers 0
if {[file exists $report_dir/${route_report}_drc.rpt]} {
  set channel [open $report_dir/${route_report}_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
utl::info FLW 81 "ECO routing left $markers markers."
report_design_area
write_db $flow_dir/$route_output
