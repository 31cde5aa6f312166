source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CORE PORTS
set core_inputs [get_ports {in_valid* in_first* in_data* in_mcast* in_dest* in_len* in_class* rst_n scan_in* scan_en test_mode}]
set core_outputs [get_ports {in_ready* out_* scan_out*}]
set core_clock [at_mean_arrival clk]

set_input_delay {*}$core_clock -max 380 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 425 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# APB PORTS
set apb_inputs [get_ports {apb_presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set apb_clock [at_mean_arrival apb_pclk]

set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# TAP PORTS
set tap_inputs [get_ports {tap_trst_n tap_tms tap_tdi}]
set tap_clock [at_mean_arrival tap_tck]

set_input_delay {*}$tap_clock -max 10000 $tap_inputs
set_input_delay {*}$tap_clock -min 0 $tap_inputs

# TDO changes on the falling edge of TCK, so its budget counts from that edge.
set_output_delay {*}$tap_clock -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0 [get_ports tap_tdo]
