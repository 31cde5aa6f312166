# SPACING FAULTS OF THE ECO ROUTE (trial, make eco-drc-trial; not in the stage)
# The ECO route holds every untouched net as special wiring, and the router
# then leaves corner and end-of-line spacing faults between its new wires and
# the held ones (run21's first sign-off: 10 markers of M2.S.6, M3.S.6 and
# M4.S.2 in the kit's deck, all at faults that this check also finds). The
# router's checker is run over the area around the change on the routed
# change and on the release's final database; each fault that the release
# does not have releases the wires of the signal nets at it, except clock
# nets, and flow/eco_route.tcl then routes those nets again with every other
# wire held, for a few rounds. In run21 the faults went from 61 to 46 to 81.
source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
set input $eco_dir/[expr {[info exists ::env(ECO_DRC_INPUT)] ? $::env(ECO_DRC_INPUT) : ""}]
set output $eco_dir/[expr {[info exists ::env(ECO_DRC_OUTPUT)] ? $::env(ECO_DRC_OUTPUT) : ""}]
set round $::env(ECO_DRC_ROUND)
set base_report $report_dir/drc_base.rpt

# The change's window (eco/change.tcl, FLW-0203) and 40 um around it, which
# takes in the new cells' far loads.
set box {24000 74000 188000 162540}

proc faults {file} {
  set faults {}
  set channel [open $file]
  set fault {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set fault [list $type]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> srcs]} {
      lappend fault $srcs
    } elseif {[regexp {^\s*bbox = (.*)$} $line -> bbox]} {
      lappend fault $bbox
      if {[llength $fault] != 3} {
        utl::error FLW 251 "Unread fault in $file: $fault"
      }
      lappend faults $fault
      set fault {}
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 252 "Unread line in $file: $line"
    }
  }
  close $channel
  return $faults
}

# Round "base" checks the release's final database alone.
if {$round eq "base"} {
  read_db $::env(ECO_START)
  set_thread_count $threads
  drt::check_drc -output_file $base_report -box $box
  exit
}

read_db $input
set block [ord::get_db_block]
set_thread_count $threads
set round_report $report_dir/drc_round$round.rpt
drt::check_drc -output_file $round_report -box $box

set known [dict create]
foreach fault [faults $base_report] {
  dict set known [list [lindex $fault 0] [lindex $fault 2]] 1
}
set released [dict create]
set new 0
set channel [open $report_dir/drc_round$round.txt w]
foreach fault [faults $round_report] {
  lassign $fault type srcs bbox
  if {[dict exists $known [list $type $bbox]]} {
    continue
  }
  incr new
  puts $channel "$type | $srcs | $bbox"
  foreach src [split $srcs " "] {
    if {![regexp {^net:(.*)$} $src -> name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 253 "Net $name of a fault is not in $input."
    }
    if {[$net getSigType] in {POWER GROUND CLOCK} || [string match clknet* [$net getName]]} {
      continue
    }
    dict set released [$net getName] 1
  }
}
close $channel
foreach name [dict keys $released] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 254 "Round $round: $new spacing faults that the release has not, [dict size $released] nets released."
set channel [open $report_dir/drc_round$round.count w]
puts $channel "$new [dict size $released]"
close $channel
write_db $output
