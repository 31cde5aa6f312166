source flow/config.tcl
suppress_message STA 1212
suppress_message STA 1010
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists ::env(MODEL_CHECK_DIR)] && $::env(MODEL_CHECK_DIR) ne "" ? $::env(MODEL_CHECK_DIR) : "$views_dir/check/model"}]
set step $::env(MODEL_CHECK_STEP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count $threads
file mkdir $check_dir

# The model that serves each mode. The MBIST active register changes no boundary arc.
set served_by {func func mbist func shift shift capture capture}

# Chip drivers and loads: an ideal edge at the smallest, a middle and the largest
# transition that the chip may drive, on every input and clock pin, each with the
# smallest, a middle and the largest load on every output. The middle points fall
# between the models' grid points, where interpolation is worst. Two more points drive every
# input from the cell that the port budgets assume and from a stronger one, and the clock
# pins from a clock buffer.
set check_transitions {5 120 320}
set check_loads {1.44 17.28 46.08}
set points {}
foreach clock_transition $check_transitions {
  foreach data_transition $check_transitions load $check_loads {
    lappend points [list transition $clock_transition $data_transition $load]
  }
}
lappend points {driver BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_R 10}
lappend points {driver BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R 10}

proc time_units {seconds} {
  return [expr {$seconds * 1e12}]
}

proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} result]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  return $text
}

# Ports of the netlist as {direction name msb lsb} and their bits.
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
set chip_sdc $check_dir/${mode}_${corner}_chip.sdc
set chip_derates $check_dir/${mode}_${corner}_derates.sdc
set figures_path $check_dir/${mode}_${corner}_$step.txt

# DESIGN
# The block is timed as the chip sees it: its own ports are the chip's pins, with the
# routed netlist and SPEF behind them, or one instance of the model behind them.
if {$step eq "block"} {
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

  # The mode's constraints as the models were written, with the case analysis on ports
  # kept for the chip's side.
  set port_cases {}
  rename set_case_analysis check_set_case_analysis
  proc set_case_analysis {value objects} {
    foreach object $objects {
      if {[string match *_p_Port $object]} {
        lappend ::port_cases [list $value [get_name $object]]
      }
    }
    check_set_case_analysis $value $objects
  }
  set ::clock_tree_built 1
  set ::views_mode $mode
  try {
    source flow/views_model_sdc.tcl
  } finally {
    rename set_case_analysis {}
    rename check_set_case_analysis set_case_analysis
  }

  # The chip's side of these constraints, for the model session.
  set channel [open $chip_sdc w]
  foreach clock [all_clocks] {
    set sources [lmap source [$clock sources] {get_full_name $source}]
    set waveform [lmap edge [$clock waveform] {format %.3f [time_units $edge]}]
    puts $channel "create_clock -name [get_name $clock] -period [format %.3f [time_units [$clock period]]] -waveform {$waveform} \[get_ports {$sources}\]"
  }
  puts $channel "set_propagated_clock \[all_clocks\]"
  foreach entry [lsort -unique $port_cases] {
    lassign $entry value name
    puts $channel "set_case_analysis $value \[get_ports {$name}\]"
  }
  dict for {name entry} $model_port_clocks {
    lassign $entry direction clock edge
    set fall [expr {$edge eq "fall" ? " -clock_fall" : ""}]
    puts $channel "set_${direction}_delay 0 -clock \[get_clocks $clock\]$fall \[get_ports {$name}\]"
  }
  close $channel

  # The chip's OCV is the block's own, applied to both sides at every point.
  set channel [open $chip_derates w]
  foreach arguments $model_derates {
    set words {}
    foreach argument $arguments {
      if {[string match _*_p_LibertyCell* $argument]} {
        lappend words "\[get_lib_cells {[join [lmap cell $argument {format */%s [get_name $cell]}] { }]}\]"
      } else {
        lappend words $argument
      }
    }
    puts $channel "set_timing_derate [join $words { }]"
  }
  close $channel
}

if {$step eq "model"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_lef $views_dir/$design.lef
  foreach lib [dict get [list SS $libs_ss FF $libs_ff] $corner] {
    read_liberty $lib
  }
  # MODEL_LIBS names other models, one file for both sides, to show that the check fails.
  set model [dict get $served_by $mode]
  if {[info exists ::env(MODEL_LIBS)] && $::env(MODEL_LIBS) ne ""} {
    read_liberty [string map [list @CORNER@ $corner] $::env(MODEL_LIBS)]
  } else {
    read_liberty -max $views_dir/${design}_${model}_${corner}_max.lib
    read_liberty -min $views_dir/${design}_${model}_${corner}_min.lib
  }

  set wrapper $check_dir/${design}_chip.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_chip ([join [lmap port $ports {lindex $port 1}] ", "]);"
  foreach port $ports {
    lassign $port direction name msb lsb
    puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  puts $channel "  $design u_slice ([join [lmap port $ports {format ".%s(%s)" [lindex $port 1] [lindex $port 1]}] ", "]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_chip
  foreach path [list $chip_sdc $chip_derates] {
    if {![file exists $path]} {
      error "$path is missing; the block session writes it."
    }
  }
  read_sdc $chip_sdc
}

# FIGURES
if {$step in {block model}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap source [$clock sources] {get_full_name $source}]
  }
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

  proc set_check_point {point} {
    lassign $point kind clock_side data_side load
    if {$kind eq "transition"} {
      set_input_transition $clock_side [get_ports $::clock_ports]
      set_input_transition $data_side [get_ports $::data_inputs]
    } else {
      set_driving_cell -lib_cell $clock_side -pin Y [get_ports $::clock_ports]
      set_driving_cell -lib_cell $data_side -pin Y [get_ports $::data_inputs]
    }
    set_load $load [get_ports $::outputs]
  }

  # {side role clock edge offset} of a path end, where the offset is the capturing
  # edge's time from the launching edge.
  proc end_class {end} {
    set role [$end check_role]
    if {$role in {"output setup" "output hold"}} {
      return [list output [get_full_name [$end pin]]]
    }
    if {![$end is_check] || $role ni {setup hold recovery removal}} {
      error "[get_full_name [$end pin]] ends a path from a port as '$role'."
    }
    set side [expr {$role in {setup recovery} ? "max" : "min"}]
    set sign [expr {$side eq "max" ? 1 : -1}]
    set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
    set offset [time_units [expr {[$end data_required_time] + $sign * [$end margin] - [$end target_clk_delay]}]]
    return [list $side $role [get_name [$end target_clk]] $edge [expr {round($offset)}]]
  }

  # Worst requirement of each class, keyed by class and data edge.
  proc searched_requirements {name} {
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
          set value [expr {$side eq "max" ? [lindex $class 4] - $slack : -$slack - [lindex $class 4]}]
          set key [list $class $edge]
          if {![dict exists $found $key] || $value > [dict get $found $key]} {
            dict set found $key $value
          }
        }
      }
    }
    return $found
  }

  proc launch_of {end} {
    if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
      error "Unexpected path tag: [[$end path] tag]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set waveform [[get_clocks $clock] waveform]
    return [list $clock $edge [time_units [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]]
  }

  proc clock_latency {clock} {
    set internal [expr {$::step eq "model" ? "-include_internal_latency" : ""}]
    set text [report_text report_clock_latency -clock $clock {*}$internal -digits 4]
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

  # Classes of every input, from a path search at the first point. A port with more than
  # one class on a side is searched at every point, the others are read from the slack at
  # the port.
  set_check_point [lindex $points 0]
  source $chip_derates
  report_worst_slack -max -digits 1
  # An input that reaches outputs (rst_n and apb_presetn in shift, through the reset bypass)
  # goes into comb_pairs with the outputs that it reaches, and its arrival at each of them
  # is compared too.
  set classes [dict create]
  set searched {}
  set comb_pairs [dict create]
  foreach name $data_inputs {
    set found {}
    foreach side {max min} {
      foreach end [find_timing_paths -from [get_ports $name] -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set class [end_class $end]
        if {[lindex $class 0] eq "output"} {
          if {![dict exists $comb_pairs $name] || [lindex $class 1] ni [dict get $comb_pairs $name]} {
            dict lappend comb_pairs $name [lindex $class 1]
          }
          continue
        }
        if {$class ni $found} {
          lappend found $class
        }
      }
    }
    if {![llength $found]} {
      continue
    }
    dict set classes $name $found
    # The slack at a port that also reaches outputs counts those paths, so its checks are searched.
    if {[llength [lsearch -all -index 0 $found max]] > 1 || [llength [lsearch -all -index 0 $found min]] > 1
        || [dict exists $comb_pairs $name]} {
      lappend searched $name
    }
  }

  # One line a figure: point, port, figure, class and value in ps.
  set lines {}
  # Ports are compared with the chip's derates, latencies without them, since the models
  # give the nominal insertion delay.
  foreach point $points {
    set_check_point $point
    source $chip_derates
    set label [join [lrange $point 1 end] /]
    foreach name [dict keys $classes] {
      if {$name in $searched} {
        dict for {key value} [searched_requirements $name] {
          lassign $key class edge
          lappend lines [list $label $name "[lindex $class 1] $edge" [lrange $class 1 3] $value]
        }
        continue
      }
      foreach class [dict get $classes $name] {
        lassign $class side role clock clock_edge offset
        foreach edge {rise fall} {
          set slack [get_property [get_ports $name] slack_${side}_$edge]
          if {$slack in {INF -INF}} {
            continue
          }
          set value [expr {$side eq "max" ? $offset - $slack : -$slack - $offset}]
          lappend lines [list $label $name "$role $edge" [list $role $clock $clock_edge] $value]
        }
      }
    }
    foreach name $outputs {
      foreach side {max min} {
        foreach edge {rise fall} {
          set end [find_timing_paths -to [get_ports $name] -path_delay ${side}_$edge -group_path_count 1]
          if {![llength $end]} {
            continue
          }
          lassign [launch_of $end] clock clock_edge time
          set figure [expr {$side eq "max" ? "latest" : "earliest"}]
          lappend lines [list $label $name "$figure $edge" [list $clock $clock_edge] \
            [expr {[time_units [$end data_arrival_time]] - $time}]]
        }
      }
    }
    # Arrival at each output from an input that reaches it, from that input's clock edge.
    dict for {name reached} $comb_pairs {
      foreach side {max min} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -from [get_ports $name] -${edge}_to [get_ports $reached] \
                         -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            lassign [launch_of $end] clock clock_edge time
            set figure [expr {$side eq "max" ? "latest" : "earliest"}]
            lappend lines [list $label [get_full_name [$end pin]] "$figure $edge" [list from $name] \
              [expr {[time_units [$end data_arrival_time]] - $time}]]
          }
        }
      }
    }
    # Latency to every sink for each edge at the pin, whichever edge reaches the sink.
    unset_timing_derate
    foreach clock [all_clocks] {
      set name [get_full_name [lindex [$clock sources] 0]]
      foreach from {rise fall} {
        set bounds {}
        dict for {edges figures} [clock_latency [get_name $clock]] {
          if {[lindex $edges 0] eq $from} {
            lappend bounds {*}$figures
          }
        }
        lappend lines [list $label $name "minimum latency" $from [tcl::mathfunc::min {*}$bounds]]
        lappend lines [list $label $name "maximum latency" $from [tcl::mathfunc::max {*}$bounds]]
      }
    }
  }
  set channel [open $figures_path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
  utl::info FLW 92 "$step $mode $corner: [llength $lines] figures at [llength $points] points, [llength $searched] ports searched at every point, [dict size $comb_pairs] inputs reaching outputs ([join [dict keys $comb_pairs] { }])."
}

# COMPARISON
# A model figure may be optimistic by model_optimism_ps and pessimistic by
# model_pessimism_ps at most. A requirement or a latest arc is optimistic when the model's
# is smaller than the block's, an earliest arc when it is larger. A minimum latency serves
# hold at the chip's flops and a maximum latency setup, so they count as the chip's
# earliest and latest arrivals. Every figure beyond the tolerance either way is listed.
set model_optimism_ps 5.0
set model_pessimism_ps 20.0
if {$step eq "compare"} {
  proc read_figures {path} {
    if {![file exists $path]} {
      error "$path is missing."
    }
    set figures [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      if {[llength $line] != 5} {
        error "$path: unexpected line: $line"
      }
      lassign $line label name figure class value
      dict set figures [list $label $name $figure $class] $value
    }
    close $channel
    return $figures
  }
  set block [read_figures $check_dir/${mode}_${corner}_block.txt]
  set model [read_figures $check_dir/${mode}_${corner}_model.txt]

  set listed {}
  set failures 0
  set worst [dict create optimistic {0 -} pessimistic {0 -}]
  foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
    lassign $key label name figure class
    if {![dict exists $block $key] || ![dict exists $model $key]} {
      set side [expr {[dict exists $block $key] ? "block" : "model"}]
      lappend listed [format "%-24s %-18s %-22s %-26s only in the %s" $label $name $figure $class $side]
      incr failures
      continue
    }
    set difference [expr {[dict get $model $key] - [dict get $block $key]}]
    # Positive optimism means the model promises the chip more than the block gives.
    set optimism [expr {[lindex $figure 0] in {earliest minimum} ? $difference : -$difference}]
    if {$optimism > [lindex [dict get $worst optimistic] 0]} {
      dict set worst optimistic [list $optimism "$name $figure $class at $label"]
    }
    if {-$optimism > [lindex [dict get $worst pessimistic] 0]} {
      dict set worst pessimistic [list [expr {-$optimism}] "$name $figure $class at $label"]
    }
    if {abs($difference) > $model_optimism_ps} {
      set verdict [expr {$optimism > $model_optimism_ps || -$optimism > $model_pessimism_ps ? "FAIL" : "listed"}]
      lappend listed [format "%-24s %-18s %-22s %-26s block %9.1f model %9.1f %s by %.1f %s" $label $name $figure $class \
        [dict get $block $key] [dict get $model $key] [expr {$optimism > 0 ? "optimistic" : "pessimistic"}] [expr {abs($optimism)}] $verdict]
      if {$verdict eq "FAIL"} {
        incr failures
      }
    }
  }
  set report $check_dir/${mode}_${corner}_compare.txt
  set channel [open $report w]
  puts $channel "Model [dict get $served_by $mode] against the block in $mode at $corner, [dict size $block] block and [dict size $model] model figures"
  foreach side {optimistic pessimistic} {
    lassign [dict get $worst $side] value where
    puts $channel [format "Largest %s difference: %.1f ps, %s" $side $value $where]
  }
  puts $channel "Figures beyond $model_optimism_ps ps: [llength $listed]"
  foreach line $listed {
    puts $channel $line
  }
  close $channel
  set channel [open $report]
  puts [read $channel]
  close $channel
  if {$failures} {
    error "$failures figures of the [dict get $served_by $mode] model in $mode at $corner are optimistic by more than $model_optimism_ps ps, pessimistic by more than $model_pessimism_ps ps, or exist on one side only."
  }
  utl::info FLW 93 "The [dict get $served_by $mode] model agrees with the block in $mode at $corner within +$model_optimism_ps and -$model_pessimism_ps ps."
}
