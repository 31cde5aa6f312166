source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set backend_sdc [expr {[info exists ::env(BACKEND_SDC)] && $::env(BACKEND_SDC) ne "" ? $::env(BACKEND_SDC) : "flow/sdc/func.sdc"}]

read_db $flow_dir/6_hold.odb
set block [ord::get_db_block]
set_thread_count $threads

# DATABASE, DEF AND NETLIST
# Taps and fill have no signal pins and no model, so the netlist leaves them out.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]]
        || [string match {DECAP*} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}

define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
write_verilog -remove_cells $physical_only $flow_dir/6_final.v

# GDS
# KLayout reads the DEF with the platform's layer map and takes the cells from
# the kit's GDS. The technology file is a run-time copy whose LEF paths count
# from the DEF's folder, because KLayout resolves them from there. The fake
# macros have no layout and stay empty cells.
set lyt $flow_dir/klayout.lyt
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $lyt \
  --lef-files {*}$lefs --reference-dir $flow_dir
set cell_gds [glob $platform_dir/gds/asap7sc7p5t_28_{R,L,SL}_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd design_name=$design -rd in_def=$flow_dir/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$flow_dir/6_final.gds \
  -rd tech_file=$lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $flow_dir/logs/6_gds.log 2>@1
utl::info FLW 70 "Wrote $flow_dir/6_final.gds ([file size $flow_dir/6_final.gds] bytes)."

# FINAL TIMING
# Parasitics from the routed wires, with the platform's extraction rules. The
# kit has one rule set, and the SPEF is read for each corner, because
# extraction alone annotates only the first. The SDC comes after the SPEF, as
# sign-off reads them: an input budget's reference-pin clock that the SDC has
# already timed keeps its earlier arrival (run31: +2.1 ps of hold here, -2.8
# ps at sign-off).
source $platform_dir/setRC.tcl
set_via_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
read_spef -corner ss $flow_dir/6_final.spef
read_spef -corner ff $flow_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $backend_sdc
report_worst_slack -max -digits 1 > $report_dir/final_timing.rpt
report_tns -max -digits 1 >> $report_dir/final_timing.rpt
report_worst_slack -min -digits 1 >> $report_dir/final_timing.rpt
report_tns -min -digits 1 >> $report_dir/final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_dir/final_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_dir/final_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area
source scripts/clock_report.tcl
clock_report $report_dir/final_clocks.rpt

# PICTURE
# Only in a GUI session (make final starts one offscreen).
if {[gui::enabled]} {
  source flow/layout_picture.tcl
}
