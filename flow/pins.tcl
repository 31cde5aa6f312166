source flow/config.tcl
read_db $build_dir/2_2_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# PORT GROUPS
# Ingress and egress pins are grouped by lane (port 0 first), each lane in the
# declaration order of its buses. Pins of the south edge keep declaration order,
# which is read from the port list of the netlist.
set channel [open $build_dir/synth/$design.v]
regexp "module $design\\s*\\((\[^)\]*)\\)" [read $channel 16384] -> header
close $channel
set order [dict create]
foreach port [split $header ,] {
  dict set order [string trim $port] [dict size $order]
}

set west {}
set east {}
set south {}
set widths [dict create]
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk"} {
    continue
  }
  if {![regexp {^([a-z_0-9]+)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
    dict set widths $bus [expr {$bit + 1}]
  }
  lappend ports [list $name $bus $bit]
}

foreach port $ports {
  lassign $port name bus bit
  set lane_width [expr {max(1, [dict get $widths $bus] / 8)}]
  set key [list [expr {$bit / $lane_width}] [dict get $order $bus] $bit $name]
  switch -glob $bus {
    in_* {lappend west $key}
    out_* {lappend east $key}
    default {lappend south [list 0 [dict get $order $bus] $bit $name]}
  }
}
# Stable sorts, least significant key first: bit, then bus, then lane.
foreach side {west east south} {
  set $side [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 -integer [set $side]]]]
}

# Track nearest to the wanted coordinate among those past the last one used.
proc track_near {tracks wanted last} {
  set best ""
  foreach track $tracks {
    if {$track > $last && ($best eq "" || abs($track - $wanted) < abs($best - $wanted))} {
      set best $track
    }
  }
  return $best
}

# Spreads pins evenly between low and high (microns) along one die edge, in the
# order given, each on a track of its layer.
proc spread {keys layer side low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  set depth $::pin_depth
  switch $side {
    west {
      set tracks [$grid getGridY]
      set edge [expr {double([$die xMin]) / $dbu + $depth / 2}]
      set size [list $depth $width]
    }
    east {
      set tracks [$grid getGridY]
      set edge [expr {double([$die xMax]) / $dbu - $depth / 2}]
      set size [list $depth $width]
    }
    south {
      set tracks [$grid getGridX]
      set edge [expr {double([$die yMin]) / $dbu + $depth / 2}]
      set size [list $width $depth]
    }
  }
  set step [expr {double($high - $low) / [llength $keys]}]
  set last [expr {round($low * $dbu) - 1}]
  set index 0
  foreach key $keys {
    set last [track_near $tracks [expr {round(($low + ($index + 0.5) * $step) * $dbu)}] $last]
    set along [expr {double($last) / $dbu}]
    if {$side eq "south"} {
      set location [list $along $edge]
    } else {
      set location [list $edge $along]
    }
    place_pin -pin_name [lindex $key end] -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# WEST EDGE, BELOW THE KEEP-OUT
set keepout_bottom [expr {double([$die yMax]) / $dbu}]
foreach blockage [$block getBlockages] {
  set keepout_bottom [expr {min($keepout_bottom, double([[$blockage getBBox] yMin]) / $dbu)}]
}
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
spread $west $pin_layer_side west $core_bottom [expr {$keepout_bottom - 1.0}]

# EAST EDGE
spread $east $pin_layer_side east $core_bottom $core_top

# SOUTH EDGE
# The clock enters at the middle; the other pins are spread on either side.
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]
set half [expr {[llength $south] / 2}]
spread [lrange $south 0 [expr {$half - 1}]] $pin_layer_south south $core_left [expr {$middle - 2.0}]
spread [list [list clk]] $pin_layer_south south [expr {$middle - 0.5}] [expr {$middle + 0.5}]
spread [lrange $south $half end] $pin_layer_south south [expr {$middle + 2.0}] $core_right

write_db $build_dir/2_3_pins.odb
