source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
set check_input $::env(ECO_CHECK_INPUT)
set check_report $::env(ECO_CHECK_REPORT)
set routed_file $report_dir/$::env(ECO_CHECK_ROUTED)
read_db $flow_dir/$check_input
set block [ord::get_db_block]
set_thread_count $threads

# ROUTED NETS
# The ECO route holds every other wire as special wiring, and the router keeps
# its spacing to those as to fixed shapes, which misses some end-of-line and
# corner rules: run28's sign-off found 17 markers between nets of its hold
# stage and held wires where that route had reported none. The router's checker
# does see them on the routed database in a session of its own (in the route's
# own session it reported none), so it reads the area of the nets that the
# route made and counts the markers between a routed net and another signal
# net. Routing the nets of those markers again beside held wires made more
# of them on run28's hold stage (17, then 35).
set channel [open $routed_file]
set routed [dict create]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set routed $name 1
  }
}
close $channel
set x1 ""
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 123 "Routed net $name is not in $check_input."
  }
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach box $boxes {
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
}

# CHECK
# The box is in database units, one micron beyond the routed nets.
set pairs 0
set again [dict create]
set check_file $report_dir/${check_report}.rpt
if {$x1 eq ""} {
  close [open $check_file w]
} else {
  set dbu [$block getDbUnitsPerMicron]
  drt::check_drc -output_file $check_file \
    -box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]]
  set channel [open $check_file]
  set report [read $channel]
  close $channel
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    set names {}
    foreach source [split [string trim $sources] " "] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {$name ni $names} {
          lappend names $name
        }
      }
    }
    set touches 0
    foreach name $names {
      if {[dict exists $routed $name]} {
        set touches 1
      }
    }
    if {[llength $names] < 2 || !$touches} {
      continue
    }
    incr pairs
    foreach name $names {
      dict set again $name 1
    }
  }
}
utl::info FLW 125 "$pairs markers between a routed net and another net, [dict size $again] nets on them."
set channel [open $report_dir/${check_report}_count.txt w]
puts $channel $pairs
close $channel
