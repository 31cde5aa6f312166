# PLATFORM
set design isar_sbuf
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir build/flow
if {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne ""} {
  set build_dir $::env(FLOW_DIR)
}
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 8}]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32}
set macro_lefs {}
set macro_libs {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_libs $lib_dir/$master.lib
}

# Liberty for one corner (SS or FF) and a list of Vt tags (R, L, SL).
proc kit_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$date.lib.gz
    }
    lappend libs $::lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}

# ABC reads no compressed Liberty, so compressed views get a run-time copy under build/.
proc plain_lib {path} {
  if {[file extension $path] ne ".gz"} {
    return $path
  }
  set copy $::build_dir/lib/[file rootname [file tail $path]]
  if {![file exists $copy]} {
    file mkdir $::build_dir/lib
    exec gunzip -c $path > $copy.[pid]
    file rename -force $copy.[pid] $copy
  }
  return $copy
}

# The macros ship one typical view, which stands in at both corners.
set libs_ss [concat [kit_libs SS {R L SL}] $macro_libs]
set libs_ff [concat [kit_libs FF {R L SL}] $macro_libs]

# Tiny drive strengths are barred as on the platform. Flops map to DFFHQNx1
# alone (DFFLQNx1 on a falling edge), so that SDFHx1 can replace every one that
# is scanned; DFFHQx4 in particular has no scan twin.
set dont_use {
  *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_*
}

# Hold repair may use the RVT delay cells, which the pattern *xp* above bars.
# One HB4xp67 holds about as much as three BUFx2 (run09: 3,278 shift hold
# buffers against 8,251). They are freed only while hold is repaired, so that
# no other repair takes them for buffers.
set hold_cell_names {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
proc repair_hold {args} {
  set cells [get_lib_cells $::hold_cell_names]
  unset_dont_use $cells
  repair_timing -hold {*}$args
  set_dont_use $cells
}

# Data pins of the scan flops. Shift-mode hold repair leaves out the paths
# from clk to these, because shift times setup at 10 ns and would let delay
# cells onto functional paths that func repairs with their setup in view.
proc scan_data_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/D
    }
  }
  return [get_pins $pins]
}

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction counts
# vias as free. Sign-off extracts with these values per cut, and run13's own
# setup figure was 9.7 ps better than sign-off's without them.
proc set_via_resistance {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# SYNTHESIS
# Logic maps to LVT and flops to RVT; SLVT comes in only where repair needs it.
set clock_period_ps 943
set synth_logic_libs [kit_libs SS L]
set synth_flop_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.9
set tie_lo {TIELOx1_ASAP7_75t_L L}
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# FLOORPLAN
set site asap7sc7p5t
set core_width_um 240.462                   ;# fixed outline, 4,453 sites
set core_height_um 160.380                  ;# 594 rows
set core_margin 1.08
set keepout_width_fraction 0.2              ;# monitor keep-out, north-west corner
set keepout_height_fraction 0.25
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}
set scan_from DFFHQNx1_ASAP7_75t_R
set scan_to SDFHx1_ASAP7_75t_R
set scan_tie TIELOx1_ASAP7_75t_R

# MACROS
set west_margin 22.0                        ;# ingress registers and write rotation
set east_margin 22.0                        ;# read rotation and egress registers
set bank_row_y 20.0                         ;# south strip below the bank row
set macro_halo 1.0

# PINS
set pin_layer_side M4
set pin_layer_south M5
set pin_depth 0.192

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.62
set setup_margin 0.0
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
