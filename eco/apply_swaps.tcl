# Applies the threshold swaps that eco/tune.tcl chose (reports/tune_swaps.txt:
# instance, master before, master after) to the routed change, in a session
# that extracts nothing, so that every wire stays as the route left it.
source flow/config.tcl
set eco_dir $::env(ECO_DIR)
read_db $eco_dir/$::env(ECO_TUNE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_master {name} {
  foreach lib [$::db getLibs] {
    set master [$lib findMaster $name]
    if {$master ne "NULL"} {
      return $master
    }
  }
  utl::error FLW 241 "No master $name."
}

set channel [open $eco_dir/reports/tune_swaps.txt]
set swaps 0
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 242 "Unread line in tune_swaps.txt: $line"
  }
  lassign $line name before after
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $before} {
    utl::error FLW 243 "$name is not a $before in $::env(ECO_TUNE_INPUT)."
  }
  if {![$inst swapMaster [find_master $after]]} {
    utl::error FLW 244 "$name could not take $after."
  }
  incr swaps
}
close $channel
utl::info FLW 245 "$swaps threshold swaps applied."
write_db $eco_dir/$::env(ECO_TUNE_OUTPUT)
