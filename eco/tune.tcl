# ECO TIMING ROUND ON EXTRACTION
# The gate change is placed and repaired on the global-route estimate, which
# run20 found 70 ps optimistic on the new compare's paths. This round reads the
# routed change, extracts it as the final stage does, and repairs setup on the
# paths through the new cells by threshold swaps alone. A swap keeps the
# cell's footprint and pins, so no cell moves and no wire changes. Cells off
# those paths, flops and clock cells stay as they are.
source flow/config.tcl
set eco_dir $::env(ECO_DIR)
set report_dir $eco_dir/reports
file mkdir $report_dir
set tune_input $eco_dir/$::env(ECO_TUNE_INPUT)
set change_file $eco_dir/change.txt

# Setup margin at SS in func on this round's extraction, in ps as the SDC. Sign-off read the
# release's slack 0.0 ps off the final stage's own figure (run19: +17.1 both).
set eco_tune_margin_ps 5
# Paths within this much of the margin feed the set of cells that may swap.
set eco_tune_window_ps 60

read_db $tune_input
set block [ord::get_db_block]
set_thread_count $threads

define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_dont_use $dont_use
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $eco_dir/tune_extracted.spef
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

# NEW CELLS
# Named in change.txt (the compare), and the source buffers that the change
# stage put at the flops.
set channel [open $change_file]
set new_cells {}
foreach line [split [string trim [read $channel]] \n] {
  if {[lindex $line 0] eq "cell"} {
    lappend new_cells [lindex $line 1]
  }
}
close $channel
foreach inst [$block getInsts] {
  if {[string match eco_room_source* [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
set new_pins {}
foreach name $new_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 231 "New cell $name is not in $tune_input."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
}

# Paths through a new cell within the window, reported to file. Returns the
# combinational cells on them that may swap. The cells are read before the
# report, which deletes the path objects.
proc touched_paths {title file mode} {
  set paths [find_timing_paths -through $::new_pins -path_delay max -group_path_count 10000 \
    -endpoint_path_count 1 -slack_max [expr {$::eco_tune_margin_ps + $::eco_tune_window_ps}]]
  set worst ""
  set cells [dict create]
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [string match *ICG* [$master getName]]
          || [$inst isDoNotTouch] || [$master getType] ne "CORE"} {
        continue
      }
      dict set cells [$inst getName] 1
    }
  }
  set count [llength $paths]
  set channel [open $file $mode]
  puts $channel "== $title: $count endpoints through the new cells within\
 [expr {$::eco_tune_margin_ps + $::eco_tune_window_ps}] ps, worst\
 [expr {$worst eq "" ? "none" : [format %.1f $worst]}] ps, [dict size $cells] cells on them"
  close $channel
  report_checks -through $::new_pins -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 >> $file
  return $cells
}

# CELLS THAT MAY SWAP
# Every combinational cell on a path through a new cell whose slack lies within
# the window, found on this extraction.
set swappable [touched_paths "before the swaps" $report_dir/tune.rpt w]
set masters_before [dict create]
dict for {name -} $swappable {
  dict set masters_before $name [[[$block findInst $name] getMaster] getName]
}
utl::info FLW 232 "[dict size $swappable] cells on the touched paths may swap threshold."

# SWAPS
# repair_timing's threshold move stopped with a segmentation fault on this
# database (OpenROAD 26Q2, -sequence vt_swap), so the round swaps by itself:
# on the worst path through a new cell, the stage of the largest delay whose
# cell may swap and is not yet SLVT goes to the SLVT cell of the same name,
# and timing is updated, until the path meets the margin or has no such cell.
set eco_tune_max_swaps 400
proc worst_touched {} {
  return [lindex [find_timing_paths -through $::new_pins -path_delay max -group_path_count 1 \
    -endpoint_path_count 1] 0]
}
proc slvt_master {name} {
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} slvt]} {
    return ""
  }
  if {[get_lib_cells -quiet $slvt] eq ""} {
    return ""
  }
  return $slvt
}
set swaps 0
while {$swaps < $eco_tune_max_swaps} {
  set path [worst_touched]
  if {$path eq "" || [get_property $path slack] >= $eco_tune_margin_ps} {
    break
  }
  set best ""
  set best_delay -1
  set last_arrival ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isOutputSignal] && $last_arrival ne ""} {
      set inst [$iterm getInst]
      set name [$inst getName]
      set delay [expr {$arrival - $last_arrival}]
      if {[dict exists $swappable $name] && [slvt_master [[$inst getMaster] getName]] ne ""
          && $delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    set last_arrival $arrival
  }
  if {$best eq ""} {
    utl::warn FLW 236 "The worst touched path has no cell left to swap."
    break
  }
  set slvt [slvt_master [[[$block findInst $best] getMaster] getName]]
  replace_cell $best $slvt
  incr swaps
}
# The list of swaps, which must all be threshold swaps, since any other change
# would move pins.
set swaps 0
set channel [open $report_dir/tune_swaps.txt w]
dict for {name before} $masters_before {
  set inst [$block findInst $name]
  set after [[$inst getMaster] getName]
  if {$after eq $before} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} before_base
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} after_base
  if {$before_base ne $after_base} {
    utl::error FLW 233 "$name changed from $before to $after, which is not a threshold swap."
  }
  puts $channel "$name $before $after"
  incr swaps
}
close $channel
foreach inst [$block getInsts] {
  if {![dict exists $masters_before [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
    utl::error FLW 234 "[$inst getName] is new or unplaced after the swaps."
  }
}

touched_paths "after $swaps swaps" $report_dir/tune.rpt a
set channel [open $report_dir/tune.rpt a]
puts $channel "== whole design, func"
close $channel
report_worst_slack -max -digits 1 >> $report_dir/tune.rpt
report_tns -max -digits 1 >> $report_dir/tune.rpt
report_worst_slack -min -digits 1 >> $report_dir/tune.rpt
utl::info FLW 235 "$swaps threshold swaps on the touched paths (list in $report_dir/tune_swaps.txt)."
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
file delete $spef

# The session writes no database: extraction re-encodes every wire (OpenRCX
# orders the wires' shapes), which sign-off's frozen check counts as a new
# route of 44,191 nets. eco/apply_swaps.tcl makes the same swaps on the routed
# change as read.
