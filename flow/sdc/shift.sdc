set sdc_dir [file dirname [info script]]

# The tester drives clk and apb_pclk from one source during shift, so both run at 10 ns as
# one synchronous pair. Chain segments that pass between them through lockup latches then
# get setup and hold checks like any other path.
set core_period 10000
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Test mode selects the reset bypass, and scan_en stays free so that both the shift paths
# and the capture paths are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# The TAP is not scanned and the tester holds TRST inactive while it shifts.
set_case_analysis 1 [get_ports tap_trst_n]

source [file join $sdc_dir ports.tcl]

set apb_core_synchronous 1
source [file join $sdc_dir crossings.tcl]
