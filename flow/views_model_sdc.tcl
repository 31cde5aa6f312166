# The mode's constraints for the timing models, read with ::views_mode set. Input drivers,
# output loads and clock uncertainty are the chip's, so those commands are skipped. The
# derates are kept in ::model_derates, one argument list a command, and not applied.
# Every port budget becomes zero from the ideal edge of its clock, with no reference pin, so
# that each arc counts from the slice's own pin. ::model_port_clocks keeps each port's clock
# and edge as {direction clock edge}.
set model_port_clocks [dict create]
set model_derates {}
set model_skipped {set_driving_cell set_load set_clock_uncertainty set_timing_derate set_input_delay set_output_delay}
foreach command $model_skipped {
  rename $command model_$command
}
proc set_driving_cell {args} {}
proc set_load {args} {}
proc set_clock_uncertainty {args} {}
proc set_timing_derate {args} {
  lappend ::model_derates $args
}
proc set_input_delay {args} {
  model_port_budget input $args
}
proc set_output_delay {args} {
  model_port_budget output $args
}

# A budget names its clock with -clock, its edge with -clock_fall, and its ports last.
proc model_port_budget {direction arguments} {
  set clock ""
  set edge rise
  foreach argument $arguments {
    if {$clock eq "-"} {
      set clock [expr {[string match _*_p_Clock $argument] ? [get_name $argument] : $argument}]
    } elseif {$argument eq "-clock"} {
      set clock -
    } elseif {$argument eq "-clock_fall"} {
      set edge fall
    }
  }
  if {$clock in {"" "-"}} {
    error "A port budget without a clock: $arguments"
  }
  foreach port [lindex $arguments end] {
    set name [get_name $port]
    set entry [list $direction $clock $edge]
    if {[dict exists $::model_port_clocks $name] && [dict get $::model_port_clocks $name] ne $entry} {
      error "$name has budgets against [dict get $::model_port_clocks $name] and $entry."
    }
    dict set ::model_port_clocks $name $entry
  }
}

try {
  source [file join [file dirname [info script]] sdc $::views_mode.sdc]
} finally {
  foreach command $model_skipped {
    rename $command {}
    rename model_$command $command
  }
}

dict for {name entry} $model_port_clocks {
  lassign $entry direction clock edge
  set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
  set_${direction}_delay 0 -clock [get_clocks $clock] {*}$fall [get_ports $name]
}
