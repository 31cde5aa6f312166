set sdc_dir [file dirname [info script]]

set core_period 943
source [file join $sdc_dir clocks.tcl]

# CASE ANALYSIS
# Test inputs are held at their functional values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The MBIST active register is held set, so every macro wrapper selects the BIST bus and
# only the at-speed March paths reach the macros. Its flop has an inverted output.
set_case_analysis 0 [get_pins {bist_active$*/QN}]

# SCAN INPUTS
# The scan flops keep an unconditional setup and hold check on SI, which would time the
# chain hops between clk and apb_pclk as crossings. With scan_en held low SI carries no
# data, so these checks are left to shift mode.
set_disable_timing -from CLK -to SI [get_lib_cells */SDFH*]

source [file join $sdc_dir ports.tcl]

set apb_core_synchronous 0
source [file join $sdc_dir crossings.tcl]
