# The functional constraints without the input drivers. write_timing_model counts a
# port's driving cell into every arc of the model, and the chip times its own drivers,
# so set_driving_cell is skipped while func.sdc is read.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source [file join [file dirname [info script]] sdc func.sdc]
} finally {
  rename set_driving_cell {}
  rename views_set_driving_cell set_driving_cell
}
