source flow/config.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : $build_dir}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set backend_sdc [expr {[info exists ::env(BACKEND_SDC)] && $::env(BACKEND_SDC) ne "" ? $::env(BACKEND_SDC) : "flow/sdc/func.sdc"}]
set shift_sdc flow/sdc/shift.sdc

# The stage runs in three sessions, because OpenSTA reads a mode's SDC only
# once after the tree: the tree, repair in the functional mode, and hold
# repair in shift.
set cts_step [expr {[info exists ::env(CTS_STEP)] && $::env(CTS_STEP) ne "" ? $::env(CTS_STEP) : "tree"}]
set step_input [dict get {tree 4_scan.odb repair 5_1_tree.odb shift 5_2_repair.odb} $cts_step]
read_db $flow_dir/$step_input
set block [ord::get_db_block]
set_thread_count $threads

# CORNERS
define_corners ss ff
foreach lib $libs_ss {
  read_liberty -corner ss $lib
}
foreach lib $libs_ff {
  read_liberty -corner ff $lib
}
source $platform_dir/setRC.tcl

# The platform's clock wire is 51 ohm/um. The tree is routed on M4 and above,
# where M5 gives a fair average.
set_wire_rc -clock -layer M5
set_dont_use $dont_use

set hold_margin_ps 15
set setup_margin_ps 10
set hold_setup_margin_ps 40

proc timing_summary {file} {
  report_worst_slack -max -digits 1 > $file
  report_tns -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_tns -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# TREE
if {$cts_step eq "tree"} {
  read_sdc $backend_sdc

  # Port buffers and chain hops from the scan stage get their slew repaired.
  estimate_parasitics -placement
  repair_design
  detailed_placement

  # The tree builder would give the macros a tree of their own, balanced apart
  # from the registers. Their clock pins are taken off here and hung on the
  # register tree once it stands.
  set macro_clocks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
        lappend macro_clocks $iterm
        $iterm disconnect
      }
    }
  }

  # clk, apb_pclk and tap_tck each get a tree of their own from their pin.
  # The tree's buffers are LVT: on run14's scan database with the taps and
  # the pin buffer below, the port registers' mean arrival at SS came to
  # 375.5 ps with LVT buffers and 474.0 ps with RVT (560.1 ps in run14), and
  # the leaves needed 445 balancing buffers against 550 (1,013 in run14).
  set clock_vt L
  set clock_buffer BUFx12_ASAP7_75t_$clock_vt
  clock_tree_synthesis -root_buf $clock_buffer -buf_list [list BUFx4_ASAP7_75t_$clock_vt BUFx8_ASAP7_75t_$clock_vt $clock_buffer] \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
    -apply_ndr none -dont_use_dummy_load -repair_clock_nets

  # LEAVES OF THE CLK TREE
  # A leaf is a net driven by a tree buffer that clocks registers and traces
  # back to the clk pin through buffers only. The clock gate's branch is left
  # out, because it has a tree of its own.
  proc clock_root {net} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
          return ""
        }
        return [clock_root [[$inst findITerm A] getNet]]
      }
    }
    return ""
  }

  proc clock_leaves {} {
    set leaves [dict create]
    set seen [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" && [[$inst getMaster] isBlock]} {
        foreach name {clk wclk} {
          if {[$inst findITerm $name] ne "NULL"} {
            set clock [$inst findITerm $name]
            break
          }
        }
      }
      if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [dict exists $seen [$clock getNet]]} {
        continue
      }
      set net [$clock getNet]
      dict set seen $net 1
      if {[clock_root $net] ne "clk"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          dict set leaves $net [$iterm getInst]
        }
      }
    }
    return $leaves
  }

  proc center_of {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  # TAPS NEAR THEIR LEAVES
  # The builder's last level (its taps) lands where legalization puts it
  # beside the macros, bunched at a few points, and long-wire buffers then
  # carry some leaves 80 to 150 um to a far tap. In run14 the 20 leaves behind
  # wire20002 (from a tap at 87,19 to leaves at x 4 to 18, y 44 to 86) were the
  # latest at 545 to 575 ps, which set the balancing target for every other
  # leaf and made clkbuf_leaf_77_clk_regs late at TT and FF. Here each leaf
  # goes to its nearest tap, each tap moves to the middle of its leaves, in a
  # few rounds (k-means), no tap taking more than 20 leaves, and the long-wire
  # buffers left without loads are removed.
  set dbu [$block getDbUnitsPerMicron]
  set tap_leaf_limit 20
  set taps [dict create]
  set tap_of [dict create]
  dict for {net driver} [clock_leaves] {
    set up [[$driver findITerm A] getNet]
    set tap ""
    while {$up ne "NULL"} {
      set up_driver ""
      foreach iterm [$up getITerms] {
        if {[$iterm isOutputSignal]} {
          set up_driver [$iterm getInst]
        }
      }
      if {$up_driver eq "" || ![string match BUF* [[$up_driver getMaster] getName]]} {
        break
      }
      if {[string match clkbuf_* [$up_driver getName]]} {
        set tap $up_driver
        break
      }
      set up [[$up_driver findITerm A] getNet]
    }
    if {$tap eq ""} {
      continue
    }
    dict set taps $tap [center_of $tap]
    dict set tap_of $driver $tap
  }
  for {set round 0} {$round < 6} {incr round} {
    set load [dict create]
    set members [dict create]
    dict for {tap xy} $taps {
      dict set load $tap 0
      dict set members $tap {}
    }
    # Leaves far from every tap choose first.
    set order {}
    dict for {driver tap} $tap_of {
      lassign [center_of $driver] x y
      set nearest ""
      dict for {candidate xy} $taps {
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      lappend order [list $nearest $driver]
    }
    set moved 0
    foreach entry [lsort -integer -decreasing -index 0 $order] {
      set driver [lindex $entry 1]
      lassign [center_of $driver] x y
      set best ""
      dict for {candidate xy} $taps {
        if {[dict get $load $candidate] >= $tap_leaf_limit} {
          continue
        }
        set distance [expr {abs([lindex $xy 0] - $x) + abs([lindex $xy 1] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne [dict get $tap_of $driver]} {
        incr moved
      }
      dict set tap_of $driver $best
      dict incr load $best
      dict lappend members $best $driver
    }
    dict for {tap drivers} $members {
      if {[llength $drivers] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach driver $drivers {
        lassign [center_of $driver] x y
        incr sum_x $x
        incr sum_y $y
      }
      dict set taps $tap [list [expr {$sum_x / [llength $drivers]}] [expr {$sum_y / [llength $drivers]}]]
    }
    utl::info FLW 56 "Tap round $round: $moved leaves changed tap."
  }
  set tap_wire 0
  dict for {driver tap} $tap_of {
    set input [$driver findITerm A]
    set tap_net [[$tap findITerm Y] getNet]
    if {[$input getNet] ne $tap_net} {
      $input disconnect
      $input connect $tap_net
    }
    lassign [dict get $taps $tap] tx ty
    lassign [center_of $driver] x y
    incr tap_wire [expr {abs($tx - $x) + abs($ty - $y)}]
  }
  dict for {tap xy} $taps {
    set master [$tap getMaster]
    $tap setLocation [expr {[lindex $xy 0] - [$master getWidth] / 2}] [expr {[lindex $xy 1] - [$master getHeight] / 2}]
  }
  # Long-wire buffers of the builder that now drive nothing.
  set removed 1
  set dropped 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [$output getSigType] ne "CLOCK" && ![string match clknet* [$output getName]]} {
        continue
      }
      if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        set removed 1
        incr dropped
      }
    }
  }
  utl::info FLW 57 [format "%d leaves on %d taps, %.0f um from tap to leaf in all; %d idle buffers removed." \
    [dict size $tap_of] [dict size $taps] [expr {double($tap_wire) / $dbu}] $dropped]

  # CLOCK PIN BUFFER
  # In run14 the clk pin drove 80 um of wire to the first buffer of the tree
  # (157 ps of slew at SS), which took 158 ps before the trunk began. A
  # buffer at the pin drives that wire instead.
  set clk_bterm [$block findBTerm clk]
  set pin_box [[lindex [$clk_bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_$clock_vt -net [get_nets [[$clk_bterm getNet] getName]] \
    -location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 1.0}]] \
    -buffer_name clkbuf_pin_clk -net_name clk_pin_net
  detailed_placement

  # LONG LEAVES
  # A leaf whose sinks span more than 30 um is split in two along its longer
  # side, and each half gets a BUFx12 in the middle of its sinks, fed from the
  # net that fed the leaf. In run10 the three leaves over the clock pin slew
  # limit at TT (60 ps) that had no macro spanned 37 to 57 um, with their
  # buffers 8 to 18 um from the middle of their sinks after legalization.
  set dbu [$block getDbUnitsPerMicron]
  proc sink_box {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [center_of $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
  }
  set split 0
  dict for {net driver} [clock_leaves] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    lassign [sink_box $sinks] x_min y_min x_max y_max
    if {$x_max - $x_min + $y_max - $y_min <= 30 * $dbu || [llength $sinks] < 2} {
      continue
    }
    set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
    set keyed [lmap iterm $sinks {list [lindex [center_of $iterm] $axis] $iterm}]
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    set first [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]

    # The leaf's own buffer keeps the first half.
    if {[[$driver getMaster] getName] ne $clock_buffer} {
      $driver swapMaster [[ord::get_db] findMaster $clock_buffer]
    }
    set master [$driver getMaster]
    lassign [sink_box $first] x_min y_min x_max y_max
    $driver setLocation [expr {($x_min + $x_max - [$master getWidth]) / 2}] [expr {($y_min + $y_max - [$master getHeight]) / 2}]

    # A new buffer from the leaf's feeding net takes the second half.
    set parent [[$driver findITerm A] getNet]
    set pins {}
    foreach iterm $second {
      $iterm connect $parent
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    lassign [sink_box $second] x_min y_min x_max y_max
    insert_buffer -buffer_cell $clock_buffer -net [get_nets [$parent getName]] -load_pins $pins \
      -location [list [expr {($x_min + $x_max) / 2.0 / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]] \
      -buffer_name clock_split_$split -net_name clock_split_net_$split
    incr split
  }
  utl::info FLW 55 "$split leaves over 30 um split in two."
  detailed_placement

  # MACRO CLOCK BUFFERS
  # Each macro gets a leaf buffer of its own beside its clock pins, fed from
  # the net that feeds the nearest register leaf, so that the bank is clocked
  # with the registers around it and adds no long wire. Its leaf is balanced
  # with the others below. In run10 the macro pins sat straight on register
  # leaves, and ten of the thirteen leaves over the clock pin slew limit at
  # TT carried one.
  set leaves [clock_leaves]
  set macro_buffer BUFx8_ASAP7_75t_R
  set macro_pins [dict create]
  foreach iterm $macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
  }
  set index 0
  dict for {name iterms} $macro_pins {
    set macro [[lindex $iterms 0] getInst]
    set pin_x 0
    set pin_y 0
    foreach iterm $iterms {
      lassign [center_of $iterm] x y
      incr pin_x $x
      incr pin_y $y
    }
    set pin_x [expr {$pin_x / [llength $iterms]}]
    set pin_y [expr {$pin_y / [llength $iterms]}]
    # The buffer goes just outside the halo, on the edge nearest the pins.
    set box [$macro getBBox]
    set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
    set sides [list \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $gap}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $gap}] $pin_y] \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $gap}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] depth x y
    set best ""
    set best_distance 0
    dict for {net driver} $leaves {
      lassign [center_of $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 50 "No clk leaf found for $name."
    }
    set parent [[[dict get $leaves $best] findITerm A] getNet]
    set pins {}
    foreach iterm $iterms {
      $iterm connect $parent
      lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $macro_buffer -net [get_nets [$parent getName]] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clock_macro_$index -net_name clock_macro_net_$index
    utl::info FLW 51 [format "%s: buffer on %s, %.1f um from the buffer of %s." $name [$parent getName] \
      [expr {double($best_distance) / $dbu}] [$best getName]]
    incr index
  }
  detailed_placement

  set_propagated_clock [all_clocks]

  # LEAF BALANCING
  # The trunk detours round the macros, which leaves the leaves' mean sink
  # arrivals up to 200 ps apart. Early leaves get a chain of buffers in front
  # of them, one for every 30 ps short of the first round's 98th percentile,
  # until no leaf is more than half a buffer short. The latest fiftieth is
  # left as it is. A lower aim leaves whole late subtrees (384 registers at
  # the ingress side) outside the port registers' window.
  set balance_buffer BUFx4_ASAP7_75t_R
  set balance_step_ps 30
  set target ""
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {net driver} [clock_leaves] {
      set sum 0.0
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
          incr sinks
        }
      }
      lappend arrivals [list [expr {$sum / $sinks}] $driver]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    if {$target eq ""} {
      set target [lindex $arrivals [expr {int(0.98 * [llength $arrivals])}] 0]
    }
    set count 0
    set dbu [$block getDbUnitsPerMicron]
    foreach entry $arrivals {
      lassign $entry arrival driver
      set buffers [expr {round(($target - $arrival) / $balance_step_ps)}]
      lassign [center_of $driver] x y
      for {set index 0} {$index < $buffers} {incr index} {
        set input [$driver findITerm A]
        insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$input getNet] getName]] \
          -load_pins [get_pins [$driver getName]/A] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name clock_balance_$added -net_name clock_balance_net_$added
        incr added
        incr count
      }
    }
    utl::info FLW 52 [format "Leaf balancing round %d: sinks %.1f to %.1f ps, target %.1f, %d buffers." \
      $round [lindex $arrivals 0 0] [lindex $arrivals end 0] $target $count]
    if {$count == 0} {
      break
    }
  }

  # CLOCK GATE BRANCHES
  # The tree builder delays each clock gate's branch to match the tree as it
  # built it, which was before the leaves were balanced. A late gate moves its
  # CLK pin one buffer up the tree, and an early one gets a buffer in front,
  # until its registers' mean arrival is within half a buffer of the mean of
  # the balanced leaves. Clock pins below a net are found through buffers.
  proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend sinks {*}[clock_sinks [[$inst findITerm Y] getNet]]
      } else {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $sinks
  }

  estimate_parasitics -placement
  set sum 0.0
  set count 0
  dict for {net driver} [clock_leaves] {
    foreach pin [clock_sinks $net] {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$sum / $count}]

  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [clock_root [[$gate findITerm CLK] getNet]] ne "clk"} {
      continue
    }
    for {set step 0} {$step < 8} {incr step} {
      estimate_parasitics -placement
      set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
      set sum 0.0
      foreach pin $sinks {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      }
      set arrival [expr {$sum / [llength $sinks]}]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      utl::info FLW 53 [format "%s: %d registers at %.1f ps, target %.1f." [$gate getName] [llength $sinks] $arrival $target]
      if {$arrival > $target + $balance_step_ps / 2.0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        $clock_pin disconnect
        $clock_pin connect [[$driver findITerm A] getNet]
        if {[llength [$net getITerms]] == 1} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $net
        }
      } elseif {$arrival < $target - $balance_step_ps / 2.0} {
        lassign [center_of $gate] x y
        insert_buffer -buffer_cell $balance_buffer -net [get_nets [$net getName]] \
          -load_pins [get_pins [$gate getName]/CLK] -buffer_name clock_balance_$added -net_name clock_balance_net_$added \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        incr added
      } else {
        break
      }
    }
  }

  # APB TREE DELAY
  # In shift, clk and apb_pclk come from one tester clock and the crossings
  # between them are timed for hold. A chain of buffers at the apb_pclk pin
  # brings the APB registers to the clk registers' mean arrival, which
  # matters nowhere else, because the crossings are bounded without clock
  # latency and the APB ports count from their own registers' mean.
  set apb_net [[$block findBTerm apb_pclk] getNet]
  set pin_box [[lindex [[$block findBTerm apb_pclk] getBPins] 0] getBBox]
  set pin_location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
    [expr {double([$pin_box yMax]) / $dbu + 1.0}]]
  for {set step 0} {$step < 3} {incr step} {
    estimate_parasitics -placement
    set sum 0.0
    set count 0
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_name [get_property $pin clocks]] eq "apb_pclk"} {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
      }
    }
    set arrival [expr {$sum / $count}]
    set buffers [expr {round(($target - $arrival) / $balance_step_ps)}]
    utl::info FLW 54 [format "apb_pclk registers at %.1f ps, target %.1f, %d buffers." $arrival $target $buffers]
    if {$buffers <= 0} {
      break
    }
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $balance_buffer -net [get_nets [$apb_net getName]] -location $pin_location \
        -buffer_name clock_balance_$added -net_name clock_balance_net_$added
      incr added
    }
  }
  detailed_placement
  global_connect

  set ::clock_tree_built 1
  read_sdc $backend_sdc
  estimate_parasitics -placement
  report_clock_skew > $report_dir/cts_skew.rpt
  report_clock_skew -hold >> $report_dir/cts_skew.rpt
  timing_summary $report_dir/cts_tree_timing.rpt
  source scripts/clock_report.tcl
  clock_report $report_dir/cts_clocks.rpt
  write_db $flow_dir/5_1_tree.odb
}

# FUNCTIONAL REPAIR
# Hold repair keeps 40 ps of setup slack at SS, so that a delay cell goes only
# where the setup slack covers its slow-corner delay with room for routing. In
# run13 hold was first repaired in shift, where setup is timed at 10 ns, and
# three HB4xp67 (409 ps at SS) on in_len[22] left -56.8 ps of setup in func.
if {$cts_step eq "repair"} {
  set ::clock_tree_built 1
  read_sdc $backend_sdc
  estimate_parasitics -placement
  timing_summary $report_dir/cts_before_repair.rpt
  repair_design
  repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_utilization 80
  repair_hold -setup_margin $hold_setup_margin_ps -hold_margin $hold_margin_ps -max_utilization 80 \
    -max_buffer_percent 40
  detailed_placement
  global_connect
  estimate_parasitics -placement
  timing_summary $report_dir/cts_timing.rpt
  write_db $flow_dir/5_2_repair.odb
}

# SHIFT HOLD
# Shift runs clk and apb_pclk as one synchronous pair, so the chain hops, the
# lockup latches, scan_en and the paths between the two domains get their
# hold checks only in this mode. The functional paths inside clk are left to
# the repair step above.
if {$cts_step eq "shift"} {
  set ::clock_tree_built 1
  read_sdc $shift_sdc
  set_false_path -hold -from [get_clocks clk] -to [scan_data_pins]
  estimate_parasitics -placement
  report_worst_slack -min -digits 1
  repair_hold -hold_margin $hold_margin_ps -max_utilization 80 -max_buffer_percent 40
  unset_path_exceptions -hold -from [get_clocks clk] -to [scan_data_pins]
  detailed_placement
  global_connect

  # The reports are in shift; the repair step wrote the functional ones.
  estimate_parasitics -placement
  check_placement -verbose -report_file_name $report_dir/cts_check.rpt
  timing_summary $report_dir/cts_shift_timing.rpt
  report_design_area
  source scripts/clock_report.tcl
  clock_report $report_dir/cts_clocks.rpt
  write_db $flow_dir/5_cts.odb
}
