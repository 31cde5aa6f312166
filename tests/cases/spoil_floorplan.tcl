read_db $::env(ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# BANK 3 TO R0
# The bank keeps its footprint, so only the orientation rule can catch it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*g_bank\[3\]*} [string map {\\ ""} [$inst getName]]]} {
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
}

# INGRESS PIN TO THE NORTH EDGE
set die [$block getDieArea]
foreach bpin [[$block findBTerm {in_valid[0]}] getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set height [$box getDY]
  odb::dbBox_destroy $box
  set x [expr {([$die xMin] + [$die xMax]) / 2}]
  odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
}

# ONE INVERTER INTO THE KEEP-OUT
foreach inst [$block getInsts] {
  if {[string match INVx* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$core xMin] + 10 * $dbu}] [expr {[$core yMax] - 10 * $dbu}]
    break
  }
}

# SIX THOUSAND DECAPS
# About 1,900 um2, five points of utilization, stacked in the south strip. They
# connect to nothing, so only the utilization rule sees them.
set decap [$db findMaster DECAPx10_ASAP7_75t_R]
for {set index 0} {$index < 6000} {incr index} {
  set inst [odb::dbInst_create $block $decap spoil_decap_$index]
  $inst setLocation [expr {[$core xMin] + 100 * $dbu}] [expr {[$core yMin] + 2 * $dbu}]
  $inst setPlacementStatus PLACED
}

# CHAIN 5 CUT AT ITS FIRST FLOP
set nets [list [[$block findBTerm {scan_in[5]}] getNet]]
set cut 0
while {[llength $nets] && !$cut} {
  set following {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        set cut 1
        break
      }
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        lappend following [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set nets $following
}
if {!$cut} {
  error "no scan input found behind scan_in\[5\]"
}

write_db $::env(SPOILED_ODB)

# SETTINGS
# A wider core and signals up to M8 in a copy of the flow's settings.
set channel [open flow/config.tcl]
set text [read $channel]
close $channel
if {[regsub -line {^set core_width_um [0-9.]+} $text {set core_width_um 245.000} text] != 1
    || [regsub -line {^set max_signal_layer M7} $text {set max_signal_layer M8} text] != 1} {
  error "flow/config.tcl has no core_width_um or max_signal_layer M7 to spoil"
}
set channel [open $::env(SPOILED_CONFIG) w]
puts -nonewline $channel $text
close $channel
