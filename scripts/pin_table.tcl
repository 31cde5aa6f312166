source flow/config.tcl

if {![info exists ::env(RUN)] || $::env(RUN) eq ""} {
  error "Name the run whose final database is read, e.g. RUN=run13."
}
set run $::env(RUN)
set database [expr {[info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne "" ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
set table_path doc/pin_table.rst

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# PIN ORDER
# The RTL port list, each bus from its most significant bit, then the supplies.
set channel [open rtl/$design.sv]
set order {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
    continue
  }
  if {$msb eq ""} {
    lappend order $name
    continue
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend order "$name\[$bit\]"
  }
}
close $channel
lappend order VDD VSS

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Edge of the die that a shape touches, or none.
proc edge_of {box} {
  set die $::die
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return none
}

proc span {centres} {
  set centres [lsort -real -unique $centres]
  return "[microns [lindex $centres 0]] to [microns [lindex $centres end]] ([llength $centres])"
}

# Rows of a supply pin, one a layer. Straps across the die are given by the span
# of their centres. Short shapes on the die edge, where a strap of the layer ends,
# are listed by edge, unless they are the ends of a strap of the same layer.
proc supply_rows {name direction boxes} {
  set die $::die
  set by_layer [dict create]
  foreach box $boxes {
    dict lappend by_layer [[$box getTechLayer] getName] $box
  }
  set rows {}
  dict for {layer shapes} $by_layer {
    set vertical {}
    set horizontal {}
    foreach box $shapes {
      if {[$box getDY] > [$die dy] / 2} {
        lappend vertical [expr {([$box xMin] + [$box xMax]) / 2.0}]
      } elseif {[$box getDX] > [$die dx] / 2} {
        lappend horizontal [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    if {[llength $vertical]} {
      lappend rows [list $name $direction "straps across" $layer [span $vertical] "full height"]
    }
    if {[llength $horizontal]} {
      lappend rows [list $name $direction "straps across" $layer "full width" [span $horizontal]]
    }
    set stubs [dict create]
    foreach box $shapes {
      set edge [edge_of $box]
      if {[$box getDY] > [$die dy] / 2 || [$box getDX] > [$die dx] / 2} {
        continue
      }
      if {$edge in {west east}} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$centre ni $horizontal} {
          dict lappend stubs $edge $centre
        }
      } elseif {$edge in {south north}} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {$centre ni $vertical} {
          dict lappend stubs $edge $centre
        }
      } else {
        error "$name has a shape on $layer away from the die edge and from its straps."
      }
    }
    foreach edge [lsort [dict keys $stubs]] {
      set centres [dict get $stubs $edge]
      if {$edge in {west east}} {
        set x [microns [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]]
        lappend rows [list $name $direction $edge $layer $x [span $centres]]
      } else {
        set y [microns [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
        lappend rows [list $name $direction $edge $layer [span $centres] $y]
      }
    }
  }
  return $rows
}

# PINS
# A signal pin has one shape on the die edge.
set rows {}
foreach name $order {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$name of the RTL port list is not a pin of $database."
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {![llength $boxes]} {
    error "$name has no shape in $database."
  }
  set direction [string tolower [$bterm getIoType]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend rows {*}[supply_rows $name $direction $boxes]
    continue
  }

  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] shapes in $database, the table expects one."
  }
  set box [lindex $boxes 0]
  set edge [edge_of $box]
  if {$edge eq "none"} {
    error "$name does not touch an edge of the die."
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  lappend rows [list $name $direction $edge [[$box getTechLayer] getName] $x $y]
}

if {[llength [$block getBTerms]] != [llength $order]} {
  error "$database has [llength [$block getBTerms]] pins, the RTL port list [llength $order]."
}

# TABLE
set header {Pin Direction Edge Layer {x (um)} {y (um)}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
  set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {widths cells} {
  return [string trimright [join [lmap width $widths cell $cells {format %-${width}s $cell}] "  "]]
}

set channel [open $table_path w]
puts $channel ".. Generated by scripts/pin_table.tcl from the final database of $run ([file tail $database]). Do not edit."
puts $channel ""
puts $channel "Pins of ``$design`` in $run, in the order of the RTL port list with each bus from"
puts $channel "its most significant bit. Positions are shape centres in um from the lower-left"
puts $channel "corner of the die, and a supply pin gives the span and number of its shapes on each"
puts $channel "layer. The die is [microns [$die dx]] x [microns [$die dy]] um."
puts $channel ""
puts $channel $rule
puts $channel [table_line $widths $header]
puts $channel $rule
foreach row $rows {
  puts $channel [table_line $widths $row]
}
puts $channel $rule
close $channel
utl::info FLW 90 "Wrote the [llength $order] pins of $run to $table_path in [llength $rows] rows."
