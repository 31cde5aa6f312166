set sdc_dir [file dirname [info script]]

set core_period 943
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# At-speed capture runs in test mode with the enable low. The reset pins are held inactive,
# since test mode passes them straight to the reset nets and a tester never pulses them
# between launch and capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports {rst_n apb_presetn tap_trst_n}]

# SCAN INPUTS
# The scan flops keep an unconditional setup and hold check on SI, which would time the
# chain hops between clk and apb_pclk as crossings. With scan_en held low SI carries no
# data, so these checks are left to shift mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

source [file join $sdc_dir ports.tcl]

set apb_core_synchronous 0
source [file join $sdc_dir crossings.tcl]
