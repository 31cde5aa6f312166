source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir

read_db $flow_dir/3_place.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set chain_count 16
set chain_balance 0.02                      ;# longest over shortest, less one
set scan_clocks {clk apb_pclk}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# CLOCK OF EACH SCAN FLOP
# A clock pin is traced back through buffers, inverters and clock gates to its
# port. The result is cached per net.
set clock_of_net [dict create]

proc clock_source {net} {
  global clock_of_net
  if {[dict exists $clock_of_net $net]} {
    return [dict get $clock_of_net $net]
  }
  set source unknown
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      BUF* - INV* - CKINV* {set input [$inst findITerm A]}
      ICG* {set input [$inst findITerm CLK]}
      default {set input ""}
    }
    if {$input ne "" && [$input getNet] ne "NULL"} {
      set source [clock_source [$input getNet]]
    }
  }
  dict set clock_of_net $net $source
  return $source
}

set scan_master [$db findMaster $scan_to]
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [expr {$clock_net eq "NULL" ? "unknown" : [clock_source $clock_net]}]
  if {$clock ni $scan_clocks} {
    utl::error FLW 40 "Scan flop [$inst getName] is clocked from $clock."
  }
  dict set clock_of $inst $clock
  lappend flops $inst
}

# Synchronizer and reset synchronizer flops are never scanned; their names come
# from synthesis.
set unscanned [dict create]
set channel [open $flow_dir/synth/$design.unscanned]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set unscanned $name 1
  }
}
close $channel
foreach inst $flops {
  if {[dict exists $unscanned [string map {\\ ""} [$inst getName]]]} {
    utl::error FLW 41 "Synchronizer flop [$inst getName] is a scan flop."
  }
}

# PLACEMENT ORDER
# Flops are sorted along a Hilbert curve over the core, so that consecutive
# flops are neighbours and each run of the order covers a compact region.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set curve_order 8
set cells [expr {1 << $curve_order}]
set keyed [dict create clk {} apb_pclk {}]
foreach inst $flops {
  lassign [center_of $inst] x y
  set column [expr {min($cells - 1, ($x - [$core xMin]) * $cells / [$core dx])}]
  set row [expr {min($cells - 1, ($y - [$core yMin]) * $cells / [$core dy])}]
  dict lappend keyed [dict get $clock_of $inst] [list [hilbert_index $curve_order $column $row] $inst]
}
set core_order [lsort -integer -index 0 [dict get $keyed clk]]
set apb_order [lsort -integer -index 0 [dict get $keyed apb_pclk]]

# The APB flops go into the order as one block, where the curve passes their
# median. The block is kept clear of the cuts between chains by a margin, so
# that every chain starts and ends on clk flops like its scan ports, and a
# chain changes clock at most twice.
set order [lmap entry $core_order {lindex $entry 1}]
set apb_count [llength $apb_order]
if {$apb_count > 0} {
  set median [lindex $apb_order [expr {$apb_count / 2}] 0]
  set position 0
  foreach entry $core_order {
    if {[lindex $entry 0] > $median} {
      break
    }
    incr position
  }
  set total [expr {[llength $core_order] + $apb_count}]
  set margin 8
  set chain [expr {min($chain_count - 1, $position * $chain_count / $total)}]
  set first [expr {$chain * $total / $chain_count + $margin}]
  set last [expr {($chain + 1) * $total / $chain_count - $margin - $apb_count}]
  set position [expr {max($first, min($last, $position))}]
  set order [linsert $order $position {*}[lmap entry $apb_order {lindex $entry 1}]]
}

# CHAINS
# The order is cut into 16 runs of equal length. Each run starts at its end
# nearer to its scan_in pin.
proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set clk_net [[$block findBTerm clk] getNet]
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]
  set pin [port_location "scan_in\[$chain\]"]
  if {[distance $pin [center_of [lindex $members end]]] < [distance $pin [center_of [lindex $members 0]]]} {
    set members [lreverse $members]
  }
  # The flop that drives scan_out is a port register in every mode, so it must
  # sit on the register tree: one behind the MBIST clock gate gets the gate
  # branch's latency (run10: u_mbist.step_q[0] at the end of chain 8, 99.8 ps
  # from the mean of the port registers). The last flop clocked straight from
  # the clk pin moves to the end of its chain.
  set tail [expr {[llength $members] - 1}]
  while {$tail >= 0 && [[[lindex $members $tail] findITerm CLK] getNet] ne $clk_net} {
    incr tail -1
  }
  if {$tail < 0} {
    utl::error FLW 46 "Scan chain $chain has no flop clocked from the clk pin."
  }
  if {$tail < [llength $members] - 1} {
    set flop [lindex $members $tail]
    utl::info FLW 47 "Scan chain $chain ends on [$flop getName] in place of [[lindex $members end] getName]."
    set members [concat [lreplace $members $tail $tail] [list $flop]]
  }
  lappend chains $members
  set start $end
}

# STITCHING
# SDFHx1 has only QN, so every flop passes on its data inverted. A lockup latch
# clocked by the launching clock sits wherever a chain changes clock, and holds
# the bit for the low half of that clock.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_between {inst a b} {
  lassign $a ax ay
  lassign $b bx by
  $inst setLocation [expr {($ax + $bx) / 2}] [expr {($ay + $by) / 2}]
  $inst setPlacementStatus PLACED
}

# Removes a net that drives nothing any more, with the tie or buffer that
# drove it, and so on upstream.
proc drop_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    if {![string match {TIE*} [[$inst getMaster] getName]] && ![string match {BUF*} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_if_unused $input
    }
  }
}

# The shared scan tie was kept from repair by dont_touch until now.
set tie_net [$block findNet scan_in_low]
$tie_net setDoNotTouch 0
set chain_file [open $flow_dir/scan_chains.txt w]
puts $chain_file "# position instance clock load_inversion unload_inversion"
set balance_file [open $report_dir/scan_chains.rpt w]
puts $balance_file [format "%-6s %6s %8s %10s  %s" chain flops latches wire_um clocks]
set lengths {}
set latch_total 0
set old_names {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # Input buffer at the scan_in pin
  set in_bterm [$block findBTerm $in_port]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_port_$chain"]
    $in_bterm connect $in_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  set previous_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous_net
  set pin [port_location $in_port]
  place_between $buffer $pin $pin

  puts $chain_file "chain $chain $in_port $out_port length [llength $members]"
  set previous ""
  set wire 0
  set latches 0
  set clocks {}
  set index 0
  foreach inst $members {
    set clock [dict get $clock_of $inst]
    if {$previous ne "" && $clock ne [dict get $clock_of $previous]} {
      set launch [dict get $clock_of $previous]
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_Q"]
      [$latch findITerm Q] connect $previous_net
      place_between $latch [center_of $previous] [center_of $inst]
      puts $chain_file "  lockup [$latch getName] $launch"
      incr latches
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne $tie_net} {
      utl::error FLW 42 "[$inst getName] SI is not on the scan tie."
    }
    $si disconnect
    $si connect $previous_net
    set previous_net [output_net $inst QN]

    # The register holds the bit applied at scan_in, inverted once for every
    # flop ahead of it, and shows it at scan_out inverted once for every flop
    # from itself to the end.
    set load_inversion [expr {$index % 2}]
    set unload_inversion [expr {([llength $members] - $index) % 2}]
    puts $chain_file [format "  %5d %s %s %d %d" $index [string map {\\ ""} [$inst getName]] \
      $clock $load_inversion $unload_inversion]
    if {$previous ne ""} {
      incr wire [distance [center_of $previous] [center_of $inst]]
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
    set previous $inst
    incr index
  }

  # Output buffer at the scan_out pin, in place of the tie from synthesis
  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_names [$old_net getName]
    $out_bterm disconnect
    drop_if_unused $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_port_$chain"]
  $out_bterm connect $out_net
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm Y] connect $out_net
  set pin [port_location $out_port]
  place_between $buffer $pin $pin
  puts $chain_file "  out_inverted [expr {[llength $members] % 2}]"

  puts $balance_file [format "%-6d %6d %8d %10.1f  %s" $chain [llength $members] $latches \
    [expr {double($wire) / $dbu}] [join $clocks ,]]
  lappend lengths [llength $members]
  incr latch_total $latches
}
close $chain_file

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {double($longest) / $shortest - 1}]
puts $balance_file [format "\n%d flops, %d lockup latches, longest %d, shortest %d (%.2f %%)" \
  $total $latch_total $longest $shortest [expr {100 * $spread}]]
close $balance_file
if {$spread > $chain_balance} {
  utl::error FLW 43 "Chains differ by [format %.2f [expr {100 * $spread}]] %."
}

# A tie net that still drives another constant port keeps the name of a
# scan_out bit, which the netlist writer would take for the port.
foreach name [lsort -unique $old_names] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net rename scan_out_tie_low
  }
}

# SCAN TIE
# Every SI is stitched now, so the shared tie goes.
if {[llength [$tie_net getITerms]] != 1} {
  utl::error FLW 44 "The scan tie still drives [expr {[llength [$tie_net getITerms]] - 1}] pins."
}
drop_if_unused $tie_net

# SCAN ENABLE, TEST MODE AND SCAN PORT NETS
# Every mode's SDC holds scan_en or test_mode constant, and repair_design
# skips a constant net, so placement left scan_en's 10,000 loads and the long
# test_mode net without buffers. This repair declares the clocks and the
# port drivers and loads of the SDC, and nothing else.
foreach lib $libs_ss {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
create_clock -name clk -period 943 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 20000 [get_ports tap_tck]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_dont_use $dont_use
estimate_parasitics -placement

# The fanout limit builds scan_en as a tree of small leaves. By slew alone the
# repair gave BUFx24 leaves of 64 to 86 SE pins, which passed on placement
# estimates and reached 372 ps at SS once routed (run13).
set_max_fanout 32 [current_design]
repair_design -slew_margin 20

# LEGALIZATION
global_connect
detailed_placement
check_placement -verbose -report_file_name $report_dir/scan_check.rpt
utl::info FLW 45 "Stitched $total flops into $chain_count chains ($shortest to $longest) with $latch_total lockup latches."

write_db $flow_dir/4_scan.odb

# Taps have no signal pins and no model, so the netlist leaves them out.
write_verilog -remove_cells [list $tap_cell] $flow_dir/4_scan.v
