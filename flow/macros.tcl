source flow/config.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}]]
}

# Places a macro with its lower-left corner at x y (microns), then moves it
# up or down (direction 1 or -1) by the least amount that puts its signal pins
# on the M4 tracks.
proc place_on_track {inst x y orient direction} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set center [expr {([$box yMin] + [$box yMax]) / 2}]
  set shift ""
  foreach track $tracks {
    set step [expr {($track - $center) * $direction}]
    if {$step >= 0 && ($shift eq "" || $step < $shift)} {
      set shift $step
    }
  }
  $inst setLocation $x [expr {$y + $shift * $direction}]
  $inst setPlacementStatus FIRM
  utl::info FLW 14 [format "%s at %.3f %.3f %s" [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y + $shift * $direction) / $dbu}] $orient]
}

# BANK ROW
# Banks 0 to 7 run west to east in pairs. The even bank is turned R180 (pins
# east) and the odd one mirrored MX (pins west), so each pair faces one channel,
# with write data and control pins at its south end and read data at its north
# end. Neighbouring pairs stand back to back. Bank origins stay on the site
# grid, which leaves a 20 nm gap between the backs.
set banks {}
foreach inst [macros_of fakeram_256x128] {
  regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 8} {
  utl::error FLW 10 "Expected 8 cell banks, found [llength $banks]."
}

set site_width 0.054
lassign [size_of [lindex $banks 0 1]] bank_width bank_height
set row_left [expr {ceil(($core_left + $west_margin) / $site_width) * $site_width}]
set row_width [expr {$core_right - $east_margin - $row_left}]
set back_span [expr {ceil($bank_width / $site_width) * $site_width}]
set front_span [expr {floor(($row_width / 4 - $back_span) / $site_width) * $site_width}]
set channel_width [expr {$front_span - $bank_width}]
set row_y [expr {$core_bottom + $bank_row_y}]
utl::info FLW 11 [format "Bank channels %.3f um wide." $channel_width]

foreach entry $banks {
  lassign $entry index inst
  set x [expr {$row_left + ($index / 2) * ($front_span + $back_span)}]
  if {$index % 2 == 0} {
    place_on_track $inst $x $row_y R180 1
  } else {
    place_on_track $inst [expr {$x + $front_span}] $row_y MX 1
  }
}

# NORTH STRIP
# Link, descriptor and group table stand at the core top beside the keep-out,
# pins east towards the queue manager, one bank channel apart.
set keepout_right $core_left
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set keepout_right [expr {max($keepout_right, double([$box xMax]) / $dbu)}]
}

set north {}
foreach role {*link* *desc*} {
  foreach inst [macros_of fakeregfile_128x64] {
    if {[string match $role [$inst getName]]} {
      lappend north $inst
    }
  }
}
lappend north {*}[macros_of fakeram7_256x32]
if {[llength $north] != 3} {
  utl::error FLW 12 "Expected 3 north strip macros, found [llength $north]."
}

set x [expr {ceil(($keepout_right + $macro_halo) / $site_width) * $site_width}]
foreach inst $north {
  lassign [size_of $inst] width height
  place_on_track $inst $x [expr {$core_top - $height}] MY -1
  set x [expr {ceil(($x + $width + $channel_width) / $site_width) * $site_width}]
}

# HALOS AND ROWS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PIN TRACKS
# Every macro pin must sit on an M4 track after the flip.
set tech [[ord::get_db] getTech]
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set off_track 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer $m4_tracks $center] < 0} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  utl::error FLW 13 "$off_track macro pins are off the M4 tracks."
}

write_db $build_dir/2_2_macros.odb
