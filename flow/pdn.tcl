source flow/config.tcl
read_db $build_dir/2_3_pins.odb

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 follow the rows; M5, M6 and M7 straps tie them to the M8 and M9
# mesh, which carries the supply over the whole block and its pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0 -extend_to_boundary

# V6 and V8 arrays at the default pitch break the spacing rules of the ASAP7
# deck (V6 wants 45 nm between cuts), so their cut pitch is set by hand.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros bring their supply on M4 bars across the whole body; M5 straps
# over them pick it up and join the M6 straps of the core grid.
#
# The core grid keeps off a macro by its halo, and the rows are cut at the
# placement halo of 1.0 um, so with a grid halo of 1.0 the core M5 straps
# stopped 14 nm short of the first rail above or below a macro. That rail then
# had no via to M5 along the macro's width and was fed from its two ends:
# run26 and run28 read their worst VDD drop (16.7 and 17.2 mV) in the middle
# of the row above the 34 um wide north-strip macro, against 4 mV in the row
# above it. Above and below a macro the grid halo is therefore 0.5 um, so the
# straps cross that rail; beside the pin edges it stays at the placement halo.
set pdn_halo [list $macro_halo 0.5 $macro_halo 0.5]
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo $pdn_halo -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# The link, descriptor and group macros are only 8.36 um wide, and three M5
# straps a rail with two-cut V5 arrays to the core M6 carried their whole
# current (run13: about 8 mV of the link macro's 20 mV). Their own grid has
# M5 and M6 at half the pitch, and M7 straps that take the current straight
# up to the core M8.
define_pdn_grid -name narrow -macro -cells {fakeregfile_128x64 fakeram7_256x32} -voltage_domains CORE \
  -orient {R0 R180 MX MY} -halo $pdn_halo -grid_over_boundary
add_pdn_stripe -grid narrow -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_stripe -grid narrow -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid narrow -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 0.4
add_pdn_connect -grid narrow -layers {M4 M5}
add_pdn_connect -grid narrow -layers {M5 M6}
add_pdn_connect -grid narrow -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid narrow -layers {M7 M8}

pdngen

# LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops any drop analysis of
# this grid (PSM-0021). They take the values of the extraction rules, stored in
# the database with the platform's values for M1 to M7. One Liberty file sets
# the units.
read_liberty [lindex $libs_ss 0]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_4_pdn.odb
