# ECO ROUTE OF RELEASE 1.1
# Routes the nets that the gate change left without wires. Every other net
# keeps its wire and its guides as a regular net. run21 first held them as
# special wiring (flow/eco_route.tcl, the release's hold-stage route): the
# router then left 60 corner and end-of-line spacing faults between its new
# wires and the held ones, which it did not see. Held as regular nets, the
# router checks its new wires against them and reroutes only the few held nets
# that it must to clear its own faults; the stage counts and lists them.
source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
read_db $eco_dir/7_change.odb
set block [ord::get_db_block]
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

set before [dict create]
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
    continue
  }
  dict set before [$net getName] [wire_shapes $net]
}
utl::info FLW 261 "[dict size $before] nets keep their wires, $unwired to route."

# The router crashed while storing its access points over those that the
# database held from the earlier route (flow/eco_route.tcl), so they are
# cleared first, as in a database read from DEF.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}
detailed_route -output_drc $report_dir/change_drc.rpt -droute_end_iter 64 -verbose 1

# Held nets that the router changed.
set changed {}
dict for {name shapes} $before {
  if {[wire_shapes [$block findNet $name]] ne $shapes} {
    lappend changed $name
  }
}
set channel [open $report_dir/route_changed.txt w]
puts $channel [join $changed \n]
close $channel
set open 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 262 "Net [$net getName] has no wire after the route."
    incr open
  }
}
utl::info FLW 263 "[expr {[dict size $before] - [llength $changed]}] nets unchanged,\
 [llength $changed] held nets routed again by the router, $open nets without wires."

# FILL
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose -report_file_name $report_dir/change_check.rpt
global_connect

set markers 0
if {[file exists $report_dir/change_drc.rpt]} {
  set channel [open $report_dir/change_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
utl::info FLW 264 "ECO routing left $markers markers."
report_design_area
write_db $eco_dir/6_changed.odb
