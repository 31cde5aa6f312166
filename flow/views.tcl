source flow/config.tcl
suppress_message STA 1212
set views_db [expr {[info exists ::env(VIEWS_DB)] && $::env(VIEWS_DB) ne "" ? $::env(VIEWS_DB) : "$build_dir/6_final.odb"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "build/views"}]
set views_step $::env(VIEWS_STEP)
set_thread_count $threads
file mkdir $views_dir

# PIN ORDER
# Pins follow the port list of the RTL, each bus from its most significant bit,
# with the supply pins last. A bus name ranks with its first bit.
proc pin_ranks {} {
  set channel [open rtl/$::design.sv]
  set ranks [dict create]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)} $line -> direction msb lsb name]} {
      continue
    }
    dict set ranks $name [dict size $ranks]
    if {$msb ne ""} {
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        dict set ranks "$name\[$bit\]" [dict size $ranks]
      }
    }
  }
  close $channel
  dict set ranks VDD [dict size $ranks]
  dict set ranks VSS [dict size $ranks]
  return $ranks
}

# Sorts the consecutive groups of a LEF or Liberty file by pin rank. A group
# starts at a line that matches start, which captures the pin name. In LEF it
# ends at "END name"; in Liberty at its closing brace, because the writer
# indents a bus's bits like the bus itself.
proc sort_groups {path start ranks} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set groups {}
  set first -1
  set last -1
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp $start [lindex $lines $index] -> name]} {
      continue
    }
    if {$last >= 0 && $index != $last + 1} {
      error "$path: the group of $name does not follow the one before it"
    }
    if {![dict exists $ranks $name]} {
      error "$path: $name is not a port of the RTL"
    }
    if {$first < 0} {
      set first $index
    }
    set end $index
    if {[string match *.lef $path]} {
      while {[string trim [lindex $lines $end]] ne "END $name"} {
        incr end
      }
    } else {
      set depth 0
      while {1} {
        set line [lindex $lines $end]
        incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
        if {$depth == 0} {
          break
        }
        incr end
      }
    }
    lappend groups [list [dict get $ranks $name] [lrange $lines $index $end]]
    set last $end
    set index $end
  }
  if {$first < 0} {
    error "$path: no group matches $start"
  }
  set sorted {}
  foreach group [lsort -integer -index 0 $groups] {
    lappend sorted {*}[lindex $group 1]
  }
  set channel [open $path w]
  puts -nonewline $channel [join [lreplace $lines $first $last {*}$sorted] "\n"]
  close $channel
}

# Rewrites the port list and port declarations of a netlist from write_verilog,
# which puts single bits ahead of buses and sorts each by name.
proc sort_netlist_ports {path ranks} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set split [string first "\n\n" $text]
  set header [string range $text 0 [expr {$split - 1}]]
  if {![regexp {^module (\S+) \(([^;]*)\);\n(.*)$} $header -> module ports declarations]} {
    error "$path: unexpected module header"
  }
  set keyed {}
  foreach line [split $declarations "\n"] {
    regexp {(\S+);$} $line -> name
    lappend keyed [list [dict get $ranks $name] $name $line]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set header "module $module ([join [lmap entry $keyed {lindex $entry 1}] ",\n    "]);\n"
  append header [join [lmap entry $keyed {lindex $entry 2}] "\n"]
  set channel [open $path w]
  puts -nonewline $channel $header[string range $text $split end]
  close $channel
}

# CORNER LIBRARIES
proc read_corner_libs {corner} {
  foreach lib [dict get [list SS $::libs_ss FF $::libs_ff] $corner] {
    read_liberty $lib
  }
}

# MONITOR KEEP-OUT
# Routing obstructions of the block that belong to no instance, on the keep-out
# layers of config.tcl, by layer in database units from the die corner.
proc keepout_boxes {block} {
  set die [$block getDieArea]
  set boxes [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [[$box getTechLayer] getName]
    if {[$obstruction getInstance] ne "NULL" || $layer ni $::keepout_layers} {
      continue
    }
    dict lappend boxes $layer [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
  }
  foreach layer $::keepout_layers {
    if {![dict exists $boxes $layer]} {
      error "The database has no keep-out obstruction on $layer."
    }
  }
  return $boxes
}

# Sorted x and y edges of a set of boxes, which cut the plane into cells.
proc box_edges {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  return [list [lsort -integer -unique $xs] [lsort -integer -unique $ys]]
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The outline less a set of holes, as rectangles. The free cells of each band
# are joined along x, then equal spans are joined across bands.
proc outline_less {outline holes} {
  lassign [box_edges [concat [list $outline] $holes]] xs ys
  set rects {}
  set open [dict create]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set y [expr {($y0 + $y1) / 2.0}]
    set spans {}
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      set x [expr {($x0 + $x1) / 2.0}]
      if {![inside $x $y [list $outline]] || [inside $x $y $holes]} {
        continue
      }
      if {[llength $spans] && [lindex $spans end 1] == $x0} {
        lset spans end 1 $x1
      } else {
        lappend spans [list $x0 $x1]
      }
    }
    set next [dict create]
    foreach span $spans {
      if {[dict exists $open $span]} {
        set index [dict get $open $span]
        lset rects $index 3 $y1
      } else {
        set index [llength $rects]
        lappend rects [list [lindex $span 0] $y0 [lindex $span 1] $y1]
      }
      dict set next $span $index
    }
    set open $next
  }
  return $rects
}

# Replaces the one outline obstruction that -bloat_occupied_layers writes on
# each keep-out layer by the outline less the keep-out. Any other form of the
# OBS section stops the session, so that a change in the writer cannot pass
# unseen.
proc cut_keepout {path keepout outline dbu} {
  set channel [open $path]
  set lines [split [read $channel] "\n"]
  close $channel
  set result {}
  set cut {}
  set obs 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    lappend result $line
    if {$line eq "  OBS"} {
      set obs 1
    } elseif {$line eq "  END"} {
      set obs 0
    }
    if {!$obs || ![regexp {^    LAYER (\S+) ;$} $line -> layer] || ![dict exists $keepout $layer]} {
      continue
    }
    set box {}
    if {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} [lindex $lines $index+1] -> x0 y0 x1 y1]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    if {$box ne $outline || [string match *RECT* [lindex $lines $index+2]]} {
      error "$path: $layer does not hold exactly one obstruction over the outline."
    }
    foreach rect [outline_less $outline [dict get $keepout $layer]] {
      lappend result "     RECT  [join [lmap value $rect {format %.3f [expr {double($value) / $dbu}]}]] ;"
    }
    lappend cut $layer
    incr index
  }
  if {[lsort $cut] ne [lsort [dict keys $keepout]]} {
    error "$path: the OBS section has [join $cut {, }], not every keep-out layer."
  }
  set channel [open $path w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
}

# ABSTRACT AND NETLISTS
if {$views_step eq "layout"} {
  read_db $views_db
  set ranks [pin_ranks]

  # Every layer in use becomes one obstruction over the whole outline, so the
  # chip routes nothing across the slice and reaches it only at its pins. The
  # writer covers the monitor keep-out as well, which must stay free for the
  # chip on its layers, so those layers are cut back afterwards.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  sort_groups $views_dir/$design.lef {^  PIN (\S+)$} $ranks
  set block [ord::get_db_block]
  set die [$block getDieArea]
  cut_keepout $views_dir/$design.lef [keepout_boxes $block] [list 0 0 [$die dx] [$die dy]] \
    [$block getDbUnitsPerMicron]

  # Fill, decap, taps and end caps have no function. The logical netlist
  # leaves them out, and the physical one keeps them with the supply pins.
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views_dir/$design.v
  sort_netlist_ports $views_dir/$design.v $ranks
  write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
  sort_netlist_ports $views_dir/${design}_physical.v $ranks
}

# PARASITICS AND WRITER'S MODEL
# One session per corner, because with both corners loaded the fast model
# takes the slow corner's clock to output. The writer's functional model, with
# the latest arcs alone, is no longer handed over. It stays as the failing
# case of the model check.
if {$views_step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  read_db $views_db
  set block [ord::get_db_block]
  read_corner_libs $corner

  # The kit has one set of extraction rules, so both corners share the RC values.
  set_via_resistance
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete -force $views_dir/${design}_$corner.spef
  write_spef $views_dir/${design}_$corner.spef
  if {![file exists $views_dir/${design}_$corner.spef]} {
    error "No parasitics were extracted from $views_db."
  }
  read_spef $views_dir/${design}_$corner.spef

  set ::clock_tree_built 1
  read_sdc flow/views_sdc.tcl
  set writer_dir $views_dir/check/writer
  file mkdir $writer_dir
  set writer_lib $writer_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $writer_lib
  sort_groups $writer_lib {^  type \("([^"]+)"\) \{$} [pin_ranks]
  sort_groups $writer_lib {^    (?:pin|bus)\("([^"]+)"\) \{$} [pin_ranks]

  # The writer gives the placed cells' area, where a hard macro has its outline,
  # and it makes signal inputs of the supply pins. They become supply pins of the
  # corner's voltage.
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set channel [open $writer_lib]
  set text [read $channel]
  close $channel
  set edits [regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $outline;\n" text]
  regexp {\n  nom_voltage +: ([0-9.]+);} $text -> voltage
  incr edits [regsub {\n  nom_voltage[^\n]*\n} $text "&  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0);\n" text]
  foreach {pin type} {VDD primary_power VSS primary_ground} {
    set supply "\n    pg_pin ($pin) {\n      pg_type : $type;\n      voltage_name : $pin;\n    }\n"
    incr edits [regsub [format {\n    pin\("%s"\) \{\n[^\}]*\}\n} $pin] $text $supply text]
  }
  if {$edits != 4} {
    error "The $corner model does not have the expected area, voltage and supply pins."
  }
  set channel [open $writer_lib w]
  puts -nonewline $channel $text
  close $channel
}

# FLAT CONSTRAINTS
# The mode's SDC is read once after the tree, with the slow corner's
# parasitics, so that the reference register of each port budget is chosen on
# the routed tree. Library names become wildcards, because the writer names the
# slow corner's libraries and the file must serve both corners.
if {$views_step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  read_db $views_db
  read_corner_libs SS
  read_spef $views_dir/${design}_SS.spef
  set ::clock_tree_built 1
  read_sdc flow/sdc/$mode.sdc
  set flat $views_dir/${design}_$mode.sdc
  write_sdc -no_timestamp $flat
  set channel [open $flat]
  set text [read $channel]
  close $channel
  regsub -all {get_lib_cells \{[^/\{\} ]+/} $text "get_lib_cells \{*/" text
  regsub {\ncurrent_design [^\n]*\n} $text "&set_units -time ps -capacitance fF\n" text
  set channel [open $flat w]
  puts -nonewline $channel $text
  close $channel
}

# CHECKS
# Ports of a netlist as {direction name msb lsb}, in the order declared.
proc netlist_ports {path} {
  set channel [open $path]
  set ports {}
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire } $line]} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    }
  }
  close $channel
  return $ports
}

proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# The abstract and both models are linked under a top with one instance of the
# block. Their pins must match the netlist's ports in name, direction and RTL order.
if {$views_step eq "check_abstract"} {
  read_lef $tech_lef
  read_lef $views_dir/$design.lef
  define_corners SS FF
  foreach corner {SS FF} {
    read_liberty -corner $corner -max $views_dir/${design}_func_${corner}_max.lib
    read_liberty -corner $corner -min $views_dir/${design}_func_${corner}_min.lib
  }

  set check_dir $views_dir/check
  file mkdir $check_dir
  set ports [netlist_ports $views_dir/$design.v]
  set channel [open $check_dir/${design}_top.v w]
  puts $channel "module ${design}_top ([join [lmap port $ports {lindex $port 1}] ", "]);"
  set expected {}
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb eq ""} {
      puts $channel "  $direction $name;"
      lappend expected [list $name $direction]
    } else {
      puts $channel "  $direction \[$msb:$lsb\] $name;"
      set step [expr {$msb >= $lsb ? -1 : 1}]
      for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
        lappend expected [list "$name\[$bit\]" $direction]
      }
    }
  }
  puts $channel "  $design u_slice ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] ", "]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $check_dir/${design}_top.v
  link_design ${design}_top

  set ranks [pin_ranks]
  set problems {}
  set previous -1
  foreach entry $expected {
    set name [lindex $entry 0]
    if {![dict exists $ranks $name] || [dict get $ranks $name] < $previous} {
      lappend problems "netlist port $name is not in RTL order"
      break
    }
    set previous [dict get $ranks $name]
  }
  set buses [llength [lsearch -all -not -index 2 -exact $ports ""]]
  set rtl_bits [expr {[dict size $ranks] - 2 - $buses}]
  if {[llength $expected] != $rtl_bits} {
    lappend problems "the netlist has [llength $expected] port bits, the RTL $rtl_bits"
  }

  set channel [open $views_dir/$design.lef]
  set lef_pins [regexp -all -inline -line {^  PIN (\S+)\n    DIRECTION (\w+) ;} [read $channel]]
  close $channel
  set found {}
  foreach {match name direction} $lef_pins {
    if {$name ni {VDD VSS}} {
      lappend found [list $name [string tolower $direction]]
    }
  }
  if {$found ne $expected} {
    lappend problems "LEF pins differ from the netlist ports in name, direction or order"
  }
  foreach model [glob $views_dir/${design}_*_*_m??.lib] {
    set channel [open $model]
    set lib_pins [regexp -all -inline {\n\s+pin \("([^"]+)"\) \{\s*direction : (\w+);} [read $channel]]
    close $channel
    set found {}
    foreach {match name direction} $lib_pins {
      lappend found [list $name $direction]
    }
    if {$found ne $expected} {
      lappend problems "[file tail $model] pins differ from the netlist ports in name, direction or order"
    }
  }

  # KEEP-OUT IN THE ABSTRACT
  # The keep-out comes from the final database, read into a database of its
  # own beside the abstract. On every routing layer that the abstract
  # obstructs, each cell of the grid cut by the obstruction, outline and
  # keep-out edges must be covered outside the keep-out and free inside it.
  set master [[ord::get_db] findMaster $design]
  set source [odb::dbDatabase_create]
  odb::read_db $source $views_db
  set block [[$source getChip] getBlock]
  set keepout [keepout_boxes $block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbDatabase_destroy $source
  if {[$die dx] != [$master getWidth] || [$die dy] != [$master getHeight]} {
    lappend problems "the abstract's outline differs from the die of $views_db"
  }
  set outline [list 0 0 [$master getWidth] [$master getHeight]]
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pins [dict create]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set checked {}
  foreach layer [[ord::get_db_tech] getLayers] {
    set name [$layer getName]
    if {[$layer getType] ne "ROUTING" || (![dict exists $obstructions $name] && ![dict exists $keepout $name])} {
      continue
    }
    set holes [expr {[dict exists $keepout $name] ? [dict get $keepout $name] : {}}]
    set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    set layer_pins [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    lassign [box_edges [concat [list $outline] $holes $boxes $layer_pins]] xs ys
    set over 0.0
    set open 0.0
    set pinned 0.0
    foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
      foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
        set x [expr {($x0 + $x1) / 2.0}]
        set y [expr {($y0 + $y1) / 2.0}]
        if {![inside $x $y [list $outline]]} {
          continue
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
        if {![inside $x $y $holes]} {
          if {![inside $x $y $boxes]} {
            set open [expr {$open + $area}]
          }
        } elseif {[inside $x $y $boxes]} {
          set over [expr {$over + $area}]
        } elseif {[inside $x $y $layer_pins]} {
          set pinned [expr {$pinned + $area}]
        }
      }
    }
    if {$over > 0} {
      lappend problems [format "%s: obstructions cover %.3f um2 of the keep-out" $name $over]
    }
    if {$pinned > 0} {
      lappend problems [format "%s: pins cover %.3f um2 of the keep-out" $name $pinned]
    }
    if {$open > 0} {
      lappend problems [format "%s: %.3f um2 of the outline outside the keep-out is not obstructed" $name $open]
    }
    lappend checked $name
  }

  if {[llength $problems]} {
    error [join $problems "\n"]
  }
  utl::info FLW 80 "The LEF and [llength [glob $views_dir/${design}_*_*_m??.lib]] models agree with the [llength $expected] netlist ports."
  lassign [lindex [dict values $keepout] 0 0] x0 y0 x1 y1
  utl::info FLW 83 [format "The abstract leaves the keep-out (x %.3f to %.3f, y %.3f to %.3f um) open on %s and obstructs the rest of the outline on %s." \
    [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] \
    [join [dict keys $keepout] " "] [join $checked " "]]
}

# The physical netlist links against the kit and macro LEFs and holds every
# component of the DEF.
if {$views_step eq "check_physical"} {
  read_kit_lefs

  # Linked on LEF alone, because the macros' Liberty has no supply pins. Every
  # master then lacks a Liberty cell, which is expected here.
  suppress_message ORD 2011
  read_verilog $views_dir/${design}_physical.v
  link_design $design
  set channel [open $views_dir/$design.def]
  while {[gets $channel line] >= 0 && ![regexp {^COMPONENTS (\d+) ;} $line -> components]} {}
  close $channel
  set instances [llength [[ord::get_db_block] getInsts]]
  if {$instances != $components} {
    error "The physical netlist has $instances instances, the DEF $components components."
  }
  utl::info FLW 81 "The physical netlist links with all $instances components of the DEF."
}

# The logical netlist links against the kit and takes the corner's SPEF and the
# mode's flat SDC without a warning. A port that drives nothing has no parasitics
# and is only listed.
if {$views_step eq "check_netlist"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  read_kit_lefs
  read_corner_libs $corner
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef
  read_sdc $views_dir/${design}_$mode.sdc
  report_parasitic_annotation -report_unannotated
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
