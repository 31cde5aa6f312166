set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/6_final.odb"}]
set limit 0.35

if {[catch {read_db $database} message]} {
  puts "FAIL slvt_share: cannot read $database ($message)"
  exit 1
}

# Fill, tap and decap cells are physical only and do not count.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|TAPCELL|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}

if {!$cells} {
  puts "FAIL slvt_share: no standard cells in $database"
  exit 1
}
set share [expr {double($slvt) / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "%s slvt_share: %d of %d standard cells are SLVT (%.1f%%, limit %.0f%%)" \
        $verdict $slvt $cells [expr {100 * $share}] [expr {100 * $limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
