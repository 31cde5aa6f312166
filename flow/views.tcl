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

# ABSTRACT AND NETLISTS
if {$views_step eq "layout"} {
  read_db $views_db
  set ranks [pin_ranks]

  # Every layer in use becomes one obstruction over the whole outline, so the
  # chip routes nothing across the slice and reaches it only at its pins.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  sort_groups $views_dir/$design.lef {^  PIN (\S+)$} $ranks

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

# PARASITICS AND TIMING MODEL
# One session per corner, because with both corners loaded the fast model
# takes the slow corner's clock to output.
if {$views_step eq "corner"} {
  set corner $::env(VIEWS_CORNER)
  read_db $views_db
  set block [ord::get_db_block]
  read_corner_libs $corner

  # The kit has one set of extraction rules, so both corners share the RC values.
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete -force $views_dir/${design}_$corner.spef
  write_spef $views_dir/${design}_$corner.spef
  if {![file exists $views_dir/${design}_$corner.spef]} {
    error "No parasitics were extracted from $views_db."
  }
  read_spef $views_dir/${design}_$corner.spef

  set ::clock_tree_built 1
  read_sdc flow/views_sdc.tcl
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  sort_groups $views_dir/${design}_$corner.lib {^  type \("([^"]+)"\) \{$} [pin_ranks]
  sort_groups $views_dir/${design}_$corner.lib {^    (?:pin|bus)\("([^"]+)"\) \{$} [pin_ranks]

  # The writer gives the placed cells' area, where a hard macro has its outline,
  # and it makes signal inputs of the supply pins. They become supply pins of the
  # corner's voltage.
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
  set channel [open $views_dir/${design}_$corner.lib]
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
  set channel [open $views_dir/${design}_$corner.lib w]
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
  read_liberty -corner SS $views_dir/${design}_SS.lib
  read_liberty -corner FF $views_dir/${design}_FF.lib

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
  foreach corner {SS FF} {
    set channel [open $views_dir/${design}_$corner.lib]
    set lib_pins [regexp -all -inline {\n    pin\("([^"]+)"\) \{\s*direction : (\w+);} [read $channel]]
    close $channel
    set found {}
    foreach {match name direction} $lib_pins {
      lappend found [list $name $direction]
    }
    if {$found ne $expected} {
      lappend problems "$corner model pins differ from the netlist ports in name, direction or order"
    }
  }
  if {[llength $problems]} {
    error [join $problems "\n"]
  }
  utl::info FLW 80 "LEF, SS and FF models agree with the [llength $expected] netlist ports."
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
