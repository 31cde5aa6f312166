read_db $::env(ODB)
set block [ord::get_db_block]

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

write_db $::env(SPOILED_ODB)
