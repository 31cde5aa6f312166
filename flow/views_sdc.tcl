# The functional constraints without the input drivers and the output loads.
# write_timing_model counts a port's driving cell into every arc of the model, and
# it builds each clock-to-output table on the delay at the SDC's load, so that load
# would be counted twice. The chip times its own drivers and loads, so both commands
# are skipped while func.sdc is read. The load is kept in ::views_output_load for
# the model check.
set views_output_load {}
rename set_driving_cell views_set_driving_cell
rename set_load views_set_load
proc set_driving_cell {args} {}
proc set_load {args} {
  set ::views_output_load $args
}
try {
  source [file join [file dirname [info script]] sdc func.sdc]
} finally {
  rename set_driving_cell {}
  rename set_load {}
  rename views_set_driving_cell set_driving_cell
  rename views_set_load set_load
}
