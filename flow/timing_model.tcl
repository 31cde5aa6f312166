source flow/config.tcl
suppress_message STA 1212
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "build/views"}]
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count $threads

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [dict get [list SS $libs_ss FF $libs_ff] $corner] {
  read_liberty $lib
}
read_verilog $views_dir/$design.v
link_design $design
read_spef $views_dir/${design}_$corner.spef

# The listing of paths from a port also visits the clock pairs without a common period,
# which only warns.
suppress_message STA 1010
set ::clock_tree_built 1
set ::views_mode $mode
source flow/views_model_sdc.tcl

# PORTS
# Ports of the netlist as {direction name msb lsb}, in RTL order, and their bits.
proc netlist_ports {path} {
  set channel [open $path]
  set ports {}
  while {[gets $channel line] >= 0 && ![regexp {^\s*wire } $line]} {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+);} $line -> direction msb lsb name]} {
      lappend ports [list $direction $name $msb $lsb]
    }
  }
  close $channel
  return $ports
}

proc port_bits {port} {
  lassign $port direction name msb lsb
  if {$msb eq ""} {
    return [list $name]
  }
  set step [expr {$msb >= $lsb ? -1 : 1}]
  set bits {}
  for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set ports [netlist_ports $views_dir/$design.v]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [$clock sources] {get_full_name $source}]
}
set clock_ports [lsort -unique $clock_ports]

# Capacitance of a port's net from the SPEF, as {least greatest}. A long port wire shields
# part of its capacitance from the chip's driver, which then sees less than the whole
# net. The slow model takes the whole net, and the fast one the loads' pins with 80% of
# the wire, so that a BUFx2 driving apb_pwrite (17.7 fF of wire) is not slower there than
# on the real net. A port that drives nothing (apb_penable) has none.
proc port_capacitance {name} {
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} {
    return {0 0}
  }
  sta::redirect_string_begin
  report_net -digits 4 $name
  set text [sta::redirect_string_end]
  if {![regexp {Pin capacitance: ([0-9.]+)-[0-9.]+} $text -> pins]
      || ![regexp {Wire capacitance: ([0-9.]+)} $text -> wire]
      || ![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> total]} {
    error "No capacitance reported for $name."
  }
  return [list [format %.4f [expr {$pins + 0.8 * $wire}]] $total]
}

# Worst edge at the loads of a port's net. A port that drives nothing has none.
proc port_load_slew {name} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# CLASSES
# Every input is taken at the first point of the grid, and each path end that it reaches
# is classed by its check, capturing clock and edge. Each class becomes one timing group
# of the model. A port with one class a side is read from the slack at its own pin at
# every point, which needs no path search. A port with more is searched at every point.
proc time_units {seconds} {
  return [expr {$seconds * 1e12}]
}

proc clock_edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [time_units [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
}

# {type clock edge offset}: the offset is the capturing edge's time from the launching
# edge, so that a constraint is that offset less the slack.
proc end_class {end} {
  set role [$end check_role]
  if {$role in {"output setup" "output hold"}} {
    return [list output [get_full_name [$end pin]]]
  }
  if {![$end is_check] || $role ni {setup hold recovery removal}} {
    error "[get_full_name [$end pin]] ends a path from a port as '$role', which the model cannot carry."
  }
  set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
  set sign [expr {$role in {setup recovery} ? 1 : -1}]
  set offset [time_units [expr {[$end data_required_time] + $sign * [$end margin] - [$end target_clk_delay]}]]
  return [list $role [get_name [$end target_clk]] $edge [expr {round($offset)}]]
}

# An output that the port reaches goes into ::comb_pairs, keyed by the port.
proc input_classes {name} {
  set classes [dict create max {} min {}]
  foreach side {max min} {
    foreach end [find_timing_paths -from [get_ports $name] -path_delay $side \
                   -group_path_count 1000000 -endpoint_path_count 1] {
      set class [end_class $end]
      if {[lindex $class 0] eq "output"} {
        if {![dict exists $::comb_pairs $name] || [lindex $class 1] ni [dict get $::comb_pairs $name]} {
          dict lappend ::comb_pairs $name [lindex $class 1]
        }
        continue
      }
      if {$class ni [dict get $classes $side]} {
        dict lappend classes $side $class
      }
    }
  }
  return $classes
}

# Launching clock and edge of the worst path to an output, from its tag.
proc path_launch {path} {
  if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock mark]} {
    error "Unexpected path tag: [$path tag]"
  }
  return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc output_launch {name} {
  set launches {}
  foreach side {max min} {
    foreach end [find_timing_paths -to [get_ports $name] -path_delay $side \
                   -group_path_count 1 -endpoint_path_count 100] {
      if {[$end is_check] || [$end check_role] ni {"output setup" "output hold"}} {
        error "$name ends a path as '[$end check_role]'."
      }
      set start [[[$end path] start_path] pin]
      if {[get_property $start is_port]} {
        error "$name is reached from the input [get_full_name $start] after the combinational arcs were set apart."
      }
      lappend launches [path_launch [$end path]]
    }
  }
  set launches [lsort -unique $launches]
  if {[llength $launches] > 1} {
    error "$name is launched by more than one clock edge: $launches"
  }
  return [lindex $launches 0]
}

# GRID
# The transition at an input or clock pin, from a sharp edge to the kit's 320 ps limit on
# the kit's own points, and the load on an output up to 46.08 fF, where the slowest output
# edge is 270 ps at SS.
set transitions {5 10 20 40 80 160 320}
set loads {1.44 2.88 5.76 11.52 23.04 34.56 46.08}
set data_inputs {}
set outputs {}
foreach port $ports {
  foreach bit [port_bits $port] {
    if {[lindex $port 0] eq "output"} {
      lappend outputs $bit
    } elseif {$bit ni $clock_ports} {
      lappend data_inputs $bit
    }
  }
}

proc set_point {clock_transition data_transition load} {
  set_input_transition $clock_transition [get_ports $::clock_ports]
  set_input_transition $data_transition [get_ports $::data_inputs]
  set_load $load [get_ports $::outputs]
}

set_point [lindex $transitions 0] [lindex $transitions 0] [lindex $loads 0]
report_worst_slack -max -digits 1

set classes [dict create]
set searched {}
set comb_pairs [dict create]
foreach name $data_inputs {
  set found [input_classes $name]
  if {[llength [dict get $found max]] || [llength [dict get $found min]]} {
    dict set classes $name $found
    if {[llength [dict get $found max]] > 1 || [llength [dict get $found min]] > 1} {
      lappend searched $name
    }
  }
}
# COMBINATIONAL ARCS
# In shift, test mode takes rst_n and apb_presetn through the reset bypass to the flops'
# asynchronous pins and on to outputs. Each such pair becomes a combinational arc over the
# input's transition and the load, from nominal delays. Queries by input and output edge
# give the arc's sense: an output edge that either input edge can cause makes the arc
# non-unate, with the worse of the two in its table. comb(name output side edge) holds
# {input_edge value} pairs, one list a grid point.
set comb_values [dict create]
set comb_slews [dict create]
dict for {name reached} $comb_pairs {
  utl::info FLW 94 "$mode $corner: $name reaches [llength $reached] outputs."
}
foreach data_transition $transitions {
  foreach load $loads {
    set_point [lindex $transitions 0] $data_transition $load
    set found [dict create]
    dict for {name reached} $comb_pairs {
      foreach side {max min} {
        foreach from {rise fall} {
          foreach to {rise fall} {
            foreach end [find_timing_paths -${from}_from [get_ports $name] -${to}_to [get_ports $reached] \
                           -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
              set output [get_full_name [$end pin]]
              lassign [path_launch [$end path]] clock edge
              set delay [expr {[time_units [$end data_arrival_time]] - [clock_edge_time $clock $edge]}]
              set key [list $name $output $side $to]
              if {![dict exists $found $key]} {
                dict set found $key {}
              }
              dict set found $key $from $delay
            }
          }
        }
      }
    }
    dict for {name reached} $comb_pairs {
      foreach output $reached {
        foreach side {max min} {
          foreach to {rise fall} {
            set key [list $name $output $side $to]
            if {![dict exists $found $key]} {
              continue
            }
            dict lappend comb_values $key [dict get $found $key]
            dict lappend comb_slews $key [get_property [get_ports $output] slew_${side}_$to]
          }
        }
      }
    }
  }
}

# Each pair's sense and tables: {sense {side edge} values}. A table that misses a point,
# or an input edge that comes and goes across the grid, stops the script.
set comb_arcs [dict create]
dict for {key points} $comb_values {
  lassign $key name output side to
  if {[llength $points] != [llength $transitions] * [llength $loads]} {
    error "$name to $output ($side $to) has [llength $points] of [expr {[llength $transitions] * [llength $loads]}] grid points."
  }
  set edges [lsort [dict keys [lindex $points 0]]]
  foreach point $points {
    if {[lsort [dict keys $point]] ne $edges} {
      error "$name to $output ($side $to): the input edges change across the grid."
    }
  }
  set numbers [lmap point $points {
    set values [dict values $point]
    expr {$side eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}
  }]
  dict set comb_arcs [list $name $output] edges $side $to $edges
  dict set comb_arcs [list $name $output] delay $side $to $numbers
  dict set comb_arcs [list $name $output] slew $side $to [dict get $comb_slews $key]
}
proc comb_sense {arc} {
  set senses {}
  dict for {side edges} [dict get $arc edges] {
    dict for {to from} $edges {
      if {[llength $from] > 1} {
        lappend senses non_unate
      } else {
        lappend senses [expr {$from eq $to ? "positive_unate" : "negative_unate"}]
      }
    }
  }
  set senses [lsort -unique $senses]
  return [expr {[llength $senses] == 1 ? $senses : "non_unate"}]
}

# The clock-to-output arcs are taken without the combinational paths.
dict for {name reached} $comb_pairs {
  set_false_path -from [get_ports $name] -to [get_ports $reached]
}

set launches [dict create]
foreach name $outputs {
  set launch [output_launch $name]
  if {[llength $launch]} {
    dict set launches $name $launch
  }
}
utl::info FLW 90 "$mode $corner: [dict size $classes] inputs with checks, [llength $searched] of them searched at every point ([join $searched { }]), [dict size $launches] outputs with arcs, [dict size $comb_arcs] combinational arcs."

# Worst constraint of each class of a searched port, keyed by side, class and data edge.
proc searched_constraints {name} {
  set found [dict create]
  foreach side {max min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set class [end_class $end]
        if {[lindex $class 0] eq "output"} {
          continue
        }
        set slack [time_units [$end slack]]
        set value [expr {$side eq "max" ? [lindex $class 3] - $slack : -$slack - [lindex $class 3]}]
        set key [list $side $class $edge]
        if {![dict exists $found $key] || $value > [dict get $found $key]} {
          dict set found $key $value
        }
      }
    }
  }
  return $found
}

# Clock latency from the pin to every sink, by pin edge and sink edge: {minimum maximum}.
proc clock_latency {clock} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 4
  set text [sta::redirect_string_end]
  set figures [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      continue
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> minimum maximum]} {
      dict set figures "$from $to" [list $minimum $maximum]
    }
  }
  if {![dict size $figures]} {
    error "No latency reported for $clock."
  }
  return $figures
}

# TABLES
# values(key) holds one number for each grid point, in the order of the points: clock
# transition outer, data transition or load inner. Keys:
#   check name side class edge   constraint of an input
#   delay name side edge         clock to output, by output edge
#   slew name side edge          output transition
#   tree clock edge              {minimum maximum} latency to every sink, whichever edge
#                                reaches it, one entry per clock transition
#   load_slew name               worst edge at the port net's loads, one entry per
#                                transition at the port
#
# The checks are taken with the block's derates, late data against an early clock for
# setup and the reverse for hold. A check arc holds the slice's own data path and clock
# tree, which the chip's derates never reach, since the timer does not derate a check.
# Delays and latencies are taken without derates, because the chip derates a model's
# delay arcs as it does its own cells.
set values [dict create]
foreach pass {checks delays} {
  if {$pass eq "checks"} {
    foreach arguments $model_derates {
      set_timing_derate {*}$arguments
    }
  } else {
    unset_timing_derate
  }
  foreach clock_transition $transitions {
    foreach data_transition $transitions load $loads {
      set_point $clock_transition $data_transition $load
      if {$pass eq "checks"} {
        foreach name [dict keys $classes] {
          if {$name in $searched} {
            dict for {key value} [searched_constraints $name] {
              lassign $key side class edge
              dict lappend values [list check $name $side $class $edge] $value
            }
            continue
          }
          foreach side {max min} {
            lassign [dict get $classes $name $side] class
            if {$class eq ""} {
              continue
            }
            foreach edge {rise fall} {
              set slack [get_property [get_ports $name] slack_${side}_$edge]
              if {$slack eq "INF" || $slack eq "-INF"} {
                continue
              }
              set value [expr {$side eq "max" ? [lindex $class 3] - $slack : -$slack - [lindex $class 3]}]
              dict lappend values [list check $name $side $class $edge] $value
            }
          }
        }
        continue
      }
      dict for {name launch} $launches {
        set launch_time [clock_edge_time {*}$launch]
        foreach side {max min} {
          foreach edge {rise fall} {
            set end [find_timing_paths -to [get_ports $name] -path_delay ${side}_$edge -group_path_count 1]
            if {![llength $end]} {
              continue
            }
            dict lappend values [list delay $name $side $edge] [expr {[time_units [$end data_arrival_time]] - $launch_time}]
            dict lappend values [list slew $name $side $edge] [get_property [get_ports $name] slew_${side}_$edge]
          }
        }
      }
      # Edges at the port nets' loads, data inputs along the first row and clock pins
      # down the first column.
      if {$clock_transition == [lindex $transitions 0]} {
        foreach name $data_inputs {
          dict lappend values [list load_slew $name] [port_load_slew $name]
        }
      }
      if {$data_transition == [lindex $transitions 0]} {
        foreach name $clock_ports {
          dict lappend values [list load_slew $name] [port_load_slew $name]
        }
      }
    }
    if {$pass eq "delays"} {
      foreach clock [all_clocks] {
        foreach from {rise fall} {
          set bounds {}
          dict for {edges figures} [clock_latency [get_name $clock]] {
            if {[lindex $edges 0] eq $from} {
              lappend bounds {*}$figures
            }
          }
          dict lappend values [list tree [get_name $clock] $from] \
            [list [tcl::mathfunc::min {*}$bounds] [tcl::mathfunc::max {*}$bounds]]
        }
      }
    }
  }
}

# A table that misses a point would shift every value after it.
set points [expr {[llength $transitions] * [llength $transitions]}]
dict for {key numbers} $values {
  set expected [expr {[lindex $key 0] in {tree load_slew} ? [llength $transitions] : $points}]
  if {[llength $numbers] != $expected} {
    error "$key has [llength $numbers] of $expected grid points."
  }
}

# LOAD LIMITS
# An output may carry the grid's largest load, or less where its slowest edge would pass
# the kit's 320 ps there.
set slew_limit [lindex $transitions end]
set max_loads [dict create]
foreach name $outputs {
  set limit [lindex $loads end]
  foreach edge {rise fall} {
    set key [list slew $name max $edge]
    if {![dict exists $values $key]} {
      continue
    }
    set numbers [dict get $values $key]
    set slowest {}
    for {set point 0} {$point < [llength $loads]} {incr point} {
      set worst 0
      for {set row 0} {$row < [llength $transitions]} {incr row} {
        set worst [expr {max($worst, [lindex $numbers [expr {$row * [llength $loads] + $point}]])}]
      }
      lappend slowest $worst
    }
    for {set point 1} {$point < [llength $loads]} {incr point} {
      lassign [lrange $slowest $point-1 $point] before after
      if {$after > $slew_limit} {
        lassign [lrange $loads $point-1 $point] low high
        set crossing [expr {$low + ($slew_limit - $before) * ($high - $low) / ($after - $before)}]
        set limit [expr {min($limit, floor($crossing * 100) / 100)}]
        break
      }
    }
    if {[lindex $slowest 0] > $slew_limit} {
      error "$name passes $slew_limit ps at the smallest load."
    }
  }
  dict set max_loads $name [format %.2f $limit]
}

# TRANSITION LIMITS
# An input may take an edge of up to 320 ps, or less where the edge at its loads inside the
# slice would pass 320 ps first. A long port wire slows the edge on its way in.
set max_transitions [dict create]
foreach name [concat $clock_ports $data_inputs] {
  set limit $slew_limit
  set slews [dict get $values [list load_slew $name]]
  for {set point 1} {$point < [llength $transitions]} {incr point} {
    lassign [lrange $slews $point-1 $point] before after
    if {$after > $slew_limit} {
      lassign [lrange $transitions $point-1 $point] low high
      set limit [expr {floor(($low + ($slew_limit - $before) * ($high - $low) / ($after - $before)) * 10) / 10}]
      break
    }
  }
  dict set max_transitions $name [format %.1f $limit]
}

# LIBERTY
proc index_text {numbers} {
  return "\"[join [lmap number $numbers {format %.2f $number}] {, }]\""
}

proc table_text {indent name template numbers {columns 0}} {
  set rows {}
  if {$columns} {
    for {set first 0} {$first < [llength $numbers]} {incr first $columns} {
      lappend rows "\"[join [lmap number [lrange $numbers $first [expr {$first + $columns - 1}]] {format %.3f $number}] {, }]\""
    }
  } else {
    lappend rows "\"[join [lmap number $numbers {format %.3f $number}] {, }]\""
  }
  return "$indent$name ($template) \{\n$indent  values ([join $rows ", \\\n$indent    "]);\n$indent\}\n"
}

# Nominal conditions of the corner, from the kit's sequential library.
set channel [open [lsearch -inline -glob [dict get [list SS $libs_ss FF $libs_ff] $corner] *SEQ_RVT*]]
set kit_header [read $channel 20000]
close $channel
foreach attribute {nom_process nom_temperature nom_voltage} {
  if {![regexp "\n\\s*$attribute\\s*:\\s*(\[0-9.\]+)\\s*;" $kit_header -> nominal($attribute)]} {
    error "The kit's library has no $attribute."
  }
}

# The outline from the abstract.
set channel [open $views_dir/$design.lef]
if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} [read $channel] -> width height]} {
  error "The abstract has no SIZE."
}
close $channel
set die_area [format %.3f [expr {$width * $height}]]
foreach side {max min} {
  set text "library (${design}_${mode}_${corner}_$side) \{\n"
  append text "  delay_model : table_lookup;\n"
  append text "  time_unit : \"1ps\";\n  capacitive_load_unit (1, ff);\n  voltage_unit : \"1V\";\n"
  append text "  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n  leakage_power_unit : \"1pW\";\n"
  foreach attribute {nom_process nom_temperature nom_voltage} {
    append text "  $attribute : $nominal($attribute);\n"
  }
  append text "  voltage_map (VDD, $nominal(nom_voltage));\n  voltage_map (VSS, 0);\n"
  foreach edge {rise fall} {
    append text "  input_threshold_pct_$edge : 50;\n  output_threshold_pct_$edge : 50;\n"
    append text "  slew_lower_threshold_pct_$edge : 10;\n  slew_upper_threshold_pct_$edge : 90;\n"
  }
  append text "  slew_derate_from_library : 1.0;\n"
  append text "  lu_table_template (model_check) \{\n    variable_1 : related_pin_transition;\n"
  append text "    variable_2 : constrained_pin_transition;\n    index_1 ([index_text $transitions]);\n"
  append text "    index_2 ([index_text $transitions]);\n  \}\n"
  append text "  lu_table_template (model_delay) \{\n    variable_1 : input_net_transition;\n"
  append text "    variable_2 : total_output_net_capacitance;\n    index_1 ([index_text $transitions]);\n"
  append text "    index_2 ([index_text $loads]);\n  \}\n"
  append text "  lu_table_template (model_tree) \{\n    variable_1 : input_net_transition;\n"
  append text "    index_1 ([index_text $transitions]);\n  \}\n"
  foreach port $ports {
    lassign $port direction name msb lsb
    if {$msb ne ""} {
      append text "  type (${name}_bus) \{\n    base_type : array;\n    data_type : bit;\n"
      append text "    bit_width : [expr {abs($msb - $lsb) + 1}];\n    bit_from : $msb;\n    bit_to : $lsb;\n  \}\n"
    }
  }
  append text "  cell ($design) \{\n    area : $die_area;\n    dont_touch : true;\n    dont_use : true;\n"
  foreach port $ports {
    lassign $port direction name msb lsb
    set indent "    "
    if {$msb ne ""} {
      append text "    bus ($name) \{\n      bus_type : ${name}_bus;\n      direction : $direction;\n"
      set indent "      "
    }
    foreach bit [port_bits $port] {
      append text "${indent}pin (\"$bit\") \{\n${indent}  direction : $direction;\n"
      set inner "$indent    "
      if {$direction eq "input"} {
        lassign [port_capacitance $bit] minimum maximum
        append text "${indent}  capacitance : [expr {$side eq "max" ? $maximum : $minimum}];\n"
        append text "${indent}  max_transition : [dict get $max_transitions $bit];\n"
      } else {
        append text "${indent}  capacitance : 0;\n${indent}  max_capacitance : [dict get $max_loads $bit];\n"
      }
      if {$bit in $clock_ports} {
        append text "${indent}  clock : true;\n"
        foreach clock [all_clocks] {
          if {[get_full_name [lindex [$clock sources] 0]] ne $bit} {
            continue
          }
          foreach bound {min max} position {0 1} {
            append text "${indent}  timing () \{\n${inner}timing_type : ${bound}_clock_tree_path;\n${inner}timing_sense : positive_unate;\n"
            foreach edge {rise fall} {
              set figures [dict get $values [list tree [get_name $clock] $edge]]
              append text [table_text $inner cell_$edge model_tree [lmap figure $figures {lindex $figure $position}]]
            }
            append text "${indent}  \}\n"
          }
        }
      }
      if {[dict exists $classes $bit]} {
        # Both libraries carry both checks, so that either one serves a session alone.
        foreach check_side {max min} {
          set groups {}
          dict for {key numbers} $values {
            lassign $key kind name check_key_side class edge
            if {$kind eq "check" && $name eq $bit && $check_key_side eq $check_side} {
              dict set groups [lrange $class 0 2] $edge $numbers
            }
          }
          dict for {group tables} $groups {
            lassign $group role clock edge
            set type ${role}_[expr {$edge eq "rise" ? "rising" : "falling"}]
            set clock_pin [get_full_name [lindex [[get_clocks $clock] sources] 0]]
            append text "${indent}  timing () \{\n${inner}related_pin : \"$clock_pin\";\n${inner}timing_type : $type;\n"
            foreach data_edge {rise fall} {
              if {[dict exists $tables $data_edge]} {
                append text [table_text $inner ${data_edge}_constraint model_check [dict get $tables $data_edge] [llength $transitions]]
              }
            }
            append text "${indent}  \}\n"
          }
        }
      }
      if {[dict exists $launches $bit]} {
        lassign [dict get $launches $bit] clock edge
        set clock_pin [get_full_name [lindex [[get_clocks $clock] sources] 0]]
        append text "${indent}  timing () \{\n${inner}related_pin : \"$clock_pin\";\n"
        append text "${inner}timing_type : [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}];\n"
        foreach output_edge {rise fall} {
          if {[dict exists $values [list delay $bit $side $output_edge]]} {
            append text [table_text $inner cell_$output_edge model_delay [dict get $values [list delay $bit $side $output_edge]] [llength $loads]]
            append text [table_text $inner ${output_edge}_transition model_delay [dict get $values [list slew $bit $side $output_edge]] [llength $loads]]
          }
        }
        append text "${indent}  \}\n"
      }
      dict for {pair arc} $comb_arcs {
        lassign $pair from_name output
        if {$output ne $bit || ![dict exists $arc delay $side]} {
          continue
        }
        append text "${indent}  timing () \{\n${inner}related_pin : \"$from_name\";\n"
        append text "${inner}timing_sense : [comb_sense $arc];\n${inner}timing_type : combinational;\n"
        foreach output_edge {rise fall} {
          if {[dict exists $arc delay $side $output_edge]} {
            append text [table_text $inner cell_$output_edge model_delay [dict get $arc delay $side $output_edge] [llength $loads]]
            append text [table_text $inner ${output_edge}_transition model_delay [dict get $arc slew $side $output_edge] [llength $loads]]
          }
        }
        append text "${indent}  \}\n"
      }
      append text "${indent}\}\n"
    }
    if {$msb ne ""} {
      append text "    \}\n"
    }
  }
  append text "    pg_pin (VDD) \{\n      pg_type : primary_power;\n      voltage_name : VDD;\n    \}\n"
  append text "    pg_pin (VSS) \{\n      pg_type : primary_ground;\n      voltage_name : VSS;\n    \}\n"
  append text "  \}\n\}\n"
  set path $views_dir/${design}_${mode}_${corner}_$side.lib
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}
utl::info FLW 91 "Wrote the $mode $corner models over [llength $transitions] transitions and [llength $loads] loads."
