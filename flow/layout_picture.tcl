# Sourced by flow/final.tcl, or run alone on a final database through
# make layout-picture. The supply grid, the rails and the signal wires would
# cover the floorplan, so the picture shows the cells, the macros and the
# keep-out with every net hidden.
if {![info exists block]} {
  source flow/config.tcl
  set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
  read_db $flow_dir/6_final.odb
  set block [ord::get_db_block]
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width 900 $flow_dir/6_final.png
