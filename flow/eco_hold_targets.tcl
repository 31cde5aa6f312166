source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

# HOLD AT FF, AS SIGN-OFF TIMES IT
# The ECO and threshold-swap sessions read the SDC before the SPEF, and an
# input budget's reference-pin clock that the SDC has already timed keeps its
# earlier arrival. In run31 that put the reference clock of the ingress ports
# 5.3 ps late at FF (276.5 ps against 271.2), so the swaps read +2.6 ps of
# hold for in_data[12] into g_ingress[0].u_ingress.beat_q[12], and sign-off
# found -2.8 ps. This session, one per mode, reads the FF libraries alone and
# the SPEF before the SDC, as sign-off does, and writes each pin under the
# margin with its slack in ps into hold_targets_MODE.txt for
# flow/eco_hold.tcl.
set mode $::env(HOLD_TARGET_MODE)
read_db $flow_dir/6_vt_shift.odb
set_thread_count $threads
foreach lib $libs_ff {
  read_liberty $lib
}
read_spef $flow_dir/eco_vt.spef
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc

set hold_margin_ps 2.0
report_worst_slack -min -digits 1

set file $report_dir/hold_targets_$mode.txt
set channel [open $file.new w]
set count 0
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin_ps -group_path_count 100000 -endpoint_path_count 1] {
  puts $channel [list [get_full_name [get_property $path_end endpoint]] [format %.2f [expr {[$path_end slack] * 1e12}]]]
  incr count
}
close $channel
file rename -force $file.new $file
utl::info FLW 127 "Hold $mode at FF alone: $count pins under $hold_margin_ps ps."
