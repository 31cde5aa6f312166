source flow/config.tcl
set report_dir $build_dir/reports
file mkdir $report_dir

# NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $libs_ss {
  read_liberty $lib
}
read_verilog $build_dir/synth/$design.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# SCAN REPLACEMENT
# Synchronizer and reset synchronizer flops come from the list written by
# synthesis. TAP flops are those clocked from tap_tck, through buffers or
# inverters.
set unscanned [dict create]
set channel [open $build_dir/synth/$design.unscanned]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set unscanned $name 1
  }
}
close $channel

set tap_nets [list [[$block findBTerm tap_tck] getNet]]
for {set index 0} {$index < [llength $tap_nets]} {incr index} {
  foreach iterm [[lindex $tap_nets $index] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {BUF*} $master] || [string match {INV*} $master]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend tap_nets [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      dict set unscanned [string map {\\ ""} [$inst getName]] 1
    }
  }
}

set plain_master [$db findMaster $scan_from]
set scan_master [$db findMaster $scan_to]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs share one tie until the chains are stitched on the placed database.
set scan_tie_cell [odb::dbInst_create $block [$db findMaster $scan_tie] scan_in_tie]
set scan_tie_net [odb::dbNet_create $block scan_in_low]
[$scan_tie_cell findITerm L] connect $scan_tie_net

set plain_flops {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $plain_master} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set name [$inst getName]
  if {[dict exists $unscanned [string map {\\ ""} $name]]} {
    continue
  }
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect $scan_tie_net
  incr swapped
}
set_dont_touch [get_nets scan_in_low]
utl::info FLW 1 [format "Scan replacement: %d flops to %s, %d kept." \
  $swapped $scan_to [expr {[llength $plain_flops] - $swapped}]]

# The buffers that ABC added for fanout go before the outline is sized, because
# placement repairs fanout itself. Removing them builds the timing graph, which
# makes the flop swap above slow, so they go after it.
remove_buffers

# OUTLINE
# The outline is fixed at the RTL freeze (doc/plan.rst derives it from 53% of
# the scan-inserted cells and the macros at 3:2). The figures below only report
# how much of it this netlist fills.
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set site_width 0.054
set row_height 0.27
set core_width $core_width_um
set core_height $core_height_um
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MONITOR KEEP-OUT
# The keep-out reaches the die edge, so that no pin or row is left in the
# margin beside it. M8 and M9 stay open for the grid.
set keepout_right [expr {$core_margin
  + round($core_width * $keepout_width_fraction / $site_width) * $site_width}]
set keepout_bottom [expr {$core_margin + $core_height \
  - round($core_height * $keepout_height_fraction / $row_height) * $row_height}]
set keepout [list 0 $keepout_bottom $keepout_right $die_height]
create_blockage -region $keepout

set box {}
foreach value $keepout {
  lappend box [expr {round($value * $dbu)}]
}
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Rows beside the keep-out are cut back to its east edge, the one under it too,
# because its rail on the keep-out edge is blocked.
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMax] < [lindex $box 1] || [$row_box xMin] >= [lindex $box 2]} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set sites [expr {([$row_box xMax] - [lindex $box 2]) / $pitch}]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [lindex $box 2] $y $orient HORIZONTAL $sites $pitch
}

# REPORT
set channel [open $report_dir/floorplan.txt w]
puts $channel [format "standard cells           %10d" $cell_count]
puts $channel [format "scan-inserted cell area  %10.1f um2" $cell_area]
puts $channel [format "macro area               %10.1f um2" $macro_area]
puts $channel [format "core                     %8.3f x %.3f um (%.1f um2)" \
  $core_width $core_height [expr {$core_width * $core_height}]]
puts $channel [format "utilization              %10.1f %%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $channel [format "die                      %8.3f x %.3f um" $die_width $die_height]
puts $channel [format "keep-out                 x %.3f to %.3f, y %.3f to %.3f um" \
  [lindex $keepout 0] [lindex $keepout 2] [lindex $keepout 1] [lindex $keepout 3]]
puts $channel [format "scan flops               %d (%d plain kept)" $swapped \
  [expr {[llength $plain_flops] - $swapped}]]
close $channel

write_db $build_dir/2_floorplan.odb
