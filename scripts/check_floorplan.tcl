set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/4_scan.odb"}]
set config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.tcl"}]
set limits signoff/isar_sbuf.limits.toml

# TOLERANCES
set utilization_target 0.53
set utilization_tolerance 0.005             ;# absolute, on the fraction
set aspect_target 1.5
set aspect_tolerance 0.01                   ;# relative
set keepout_tolerance 0.5                   ;# um, on each edge of the keep-out
set chain_count 16
set chain_balance 0.02                      ;# longest over shortest, less one

set failures 0

proc rule {name passed detail} {
  puts [format "%-4s %-18s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc um {dbu} {
  return [expr {double($dbu) / $::dbu_per_um}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Clock roots, through buffers, inverters and clock gates back to a port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  if {[info exists ::root_of($net)]} {
    return $::root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    set driver [driver_of $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          set root [clock_root [$iterm getNet]]
          break
        }
      }
    }
  }
  set ::root_of($net) $root
  return $root
}

proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [clock_root [$iterm getNet]]
}

# The next stage of a chain behind a net: a scan input, a lockup latch or the chain's
# scan_out port. Repair buffers on the way are searched breadth first.
proc next_stage {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set following {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
          return [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {$pin eq "SI"} {
          return [list flop $iterm]
        }
        if {[string match DLL* $master] && $pin eq "D"} {
          return [list latch $iterm]
        }
        if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend following [$out getNet]
            }
          }
        }
      }
    }
    set nets $following
  }
  return {}
}

# INPUTS
if {[catch {
  if {![file exists $database]} {
    error "no database at $database"
  }
  read_db $database

  set settings [interp create]
  $settings eval [list source $config]
  foreach name {core_width_um core_height_um core_margin keepout_width_fraction keepout_height_fraction
                keepout_layers min_signal_layer max_signal_layer} {
    set flow($name) [$settings eval [list set $name]]
  }
  interp delete $settings

  set channel [open $limits]
  set text [read $channel]
  close $channel
  if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $text -> top_layer]} {
    error "no top_layer in $limits"
  }
  if {![regexp {figure\s*=\s*"die_area_um2"[^\n]*\n\s*max\s*=\s*([0-9.]+)} $text -> die_area_limit]} {
    error "no die_area_um2 goal in $limits"
  }

  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu_per_um [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
} message]} {
  rule read 0 $message
  exit 1
}

# A script error counts as a failed rule.
if {[catch {
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]

  # UTILIZATION
  # The plan's 53% is the share of the netlist's cells and the macros. Placement and scan
  # stitching add taps and repair cells, which the tools mark as such, so the placed figure
  # is given in full and only the netlist's share is held to the target.
  array set area {netlist 0.0 repair 0.0 tap 0.0 macro 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$inst getSourceType] eq "TIMING"} {
      set kind repair
    } elseif {[$inst getSourceType] eq "DIST"} {
      set kind tap
    } else {
      set kind netlist
    }
    set area($kind) [expr {$area($kind) + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {$core_width * $core_height}]
  set placed [expr {($area(netlist) + $area(repair) + $area(tap) + $area(macro)) / $core_area}]
  set utilization [expr {($area(netlist) + $area(macro)) / $core_area}]
  rule utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "placed %.2f%% of %.0f um2 against the plan's %.0f%% +- %.1f: netlist cells and macros %.2f%% (%.0f and %.0f um2), repair cells %.2f%%, taps %.2f%%" \
       [expr {100 * $placed}] $core_area [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] \
       [expr {100 * $utilization}] $area(netlist) $area(macro) [expr {100 * $area(repair) / $core_area}] \
       [expr {100 * $area(tap) / $core_area}]]

  # OUTLINE
  # The outline is fixed in the flow's settings, and the die must stay within the
  # locked die area.
  set die_width [um [$die dx]]
  set die_height [um [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  set core_aspect [expr {$core_width / $core_height}]
  set same_core [expr {[$core dx] == round($flow(core_width_um) * $dbu_per_um)
                       && [$core dy] == round($flow(core_height_um) * $dbu_per_um)
                       && [$core xMin] - [$die xMin] == round($flow(core_margin) * $dbu_per_um)
                       && [$core yMin] - [$die yMin] == round($flow(core_margin) * $dbu_per_um)
                       && [$die xMax] - [$core xMax] == round($flow(core_margin) * $dbu_per_um)
                       && [$die yMax] - [$core yMax] == round($flow(core_margin) * $dbu_per_um)}]
  rule outline [expr {$same_core && abs($core_aspect / $aspect_target - 1) <= $aspect_tolerance
                      && $die_area <= $die_area_limit}] \
    [format "die %.3f x %.3f um (%.0f um2, limit %s), core %.3f x %.3f um (%.3f, target %.1f +- %.0f%%), flow setting %s x %s with %s margin%s" \
       $die_width $die_height $die_area $die_area_limit $core_width $core_height $core_aspect \
       $aspect_target [expr {100 * $aspect_tolerance}] $flow(core_width_um) $flow(core_height_um) $flow(core_margin) \
       [expr {$same_core ? "" : ", database differs from the setting"}]]

  # KEEP-OUT
  # The monitor takes the north-west corner, a fifth of the core width by a quarter of its
  # height. The blockage may run on to the die edge.
  set keepout_width [expr {$core_width / 5.0}]
  set keepout_height [expr {$core_height / 4.0}]
  set keepout {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $core_x0 + $keepout_tolerance && [um [$box yMax]] >= $core_y1 - $keepout_tolerance} {
      set keepout $box
    }
  }
  if {$keepout eq ""} {
    rule keepout_place 0 "no placement blockage at the north-west corner of the core"
    rule keepout_route 0 "no keep-out to check"
    rule keepout_empty 0 "no keep-out to check"
    set keepout_y0 $core_y1
    set keepout_x1 $core_x0
  } else {
    set keepout_x0 [um [$keepout xMin]]
    set keepout_y0 [um [$keepout yMin]]
    set keepout_x1 [um [$keepout xMax]]
    set keepout_y1 [um [$keepout yMax]]
    set inner_width [expr {$keepout_x1 - $core_x0}]
    set inner_height [expr {$core_y1 - $keepout_y0}]
    rule keepout_place [expr {abs($inner_width - $keepout_width) <= $keepout_tolerance
                              && abs($inner_height - $keepout_height) <= $keepout_tolerance
                              && $flow(keepout_width_fraction) == 0.2 && $flow(keepout_height_fraction) == 0.25}] \
      [format "placement blockage (%.2f %.2f) to (%.2f %.2f), %.2f x %.2f um inside the core for %.2f x %.2f, flow setting %s x %s" \
         $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 $inner_width $inner_height $keepout_width $keepout_height \
         $flow(keepout_width_fraction) $flow(keepout_height_fraction)]

    # Each signal layer must carry one obstruction that covers the whole keep-out.
    set missing {}
    foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
      set covered 0
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {[$box xMin] <= [$keepout xMin] && [$box yMin] <= [$keepout yMin]
            && [$box xMax] >= [$keepout xMax] && [$box yMax] >= [$keepout yMax]} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend missing $layer_name
      }
    }
    rule keepout_route [expr {![llength $missing]}] \
      [expr {[llength $missing] ? "no routing blockage over the keep-out on [join $missing {, }]" : "routing blockages on M1 to M7"}]

    set inside {}
    foreach inst [$block getInsts] {
      if {[$inst isPlaced] && [overlaps [$inst getBBox] [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]} {
        lappend inside [$inst getName]
      }
    }
    rule keepout_empty [expr {![llength $inside]}] \
      [expr {[llength $inside] ? "[llength $inside] cells inside, first [lindex $inside 0]" : "no cell inside"}]
  }

  # PINS
  # Ingress pins stay on the west edge below the keep-out, egress pins on the east edge,
  # every other pin on the south edge.
  set misplaced {}
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {[string match in_* $name]} {
      set wanted west
    } elseif {[string match out_* $name]} {
      set wanted east
    } else {
      set wanted south
    }
    set sides {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        continue
      }
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
        if {$wanted eq "west" && [um [$box yMax]] > $keepout_y0} { lappend sides "beside the keep-out" }
      }
    }
    incr pin_count
    if {[lsort -unique $sides] ne $wanted} {
      lappend misplaced "$name ([expr {[llength $sides] ? [join [lsort -unique $sides] {, }] : {unplaced}}])"
    }
  }
  rule pins [expr {![llength $misplaced]}] \
    [expr {[llength $misplaced] ? "[llength $misplaced] of $pin_count misplaced: [join [lrange $misplaced 0 4] {; }]" : "$pin_count pins on their edges"}]

  # MACROS
  # Banks 0 to 7 run west to east and alternate R180 and MX, so that each pair faces one
  # channel. The link, descriptor and group macros sit north of the bank row and east of
  # the keep-out. No macro may turn its pin edge horizontal.
  set banks {}
  set north {}
  set turned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
    if {$master eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      lappend banks [list $index $inst]
    } else {
      lappend north $inst
    }
  }
  set banks [lsort -integer -index 0 $banks]
  set bank_problems {}
  set bank_top 0.0
  set previous_x -1.0
  foreach pair $banks {
    lassign $pair index inst
    set wanted [expr {$index % 2 ? "MX" : "R180"}]
    set x [um [[$inst getBBox] xMin]]
    if {[$inst getOrient] ne $wanted} {
      lappend bank_problems "bank $index is [$inst getOrient], not $wanted"
    }
    if {$x <= $previous_x} {
      lappend bank_problems "bank $index is not east of bank [expr {$index - 1}]"
    }
    if {![$inst isPlaced]} {
      lappend bank_problems "bank $index is not placed"
    }
    set previous_x $x
    set bank_top [expr {max($bank_top, [um [[$inst getBBox] yMax]])}]
  }
  rule bank_row [expr {[llength $banks] == 8 && ![llength $bank_problems]}] \
    [expr {[llength $bank_problems] ? [join $bank_problems {; }] : "[llength $banks] banks west to east, R180 and MX alternating"}]

  set strip_problems {}
  foreach inst $north {
    set box [$inst getBBox]
    if {[um [$box yMin]] < $bank_top || [um [$box xMin]] < $keepout_x1} {
      lappend strip_problems "[$inst getName] at ([um [$box xMin]] [um [$box yMin]])"
    }
  }
  rule north_strip [expr {[llength $north] == 3 && ![llength $strip_problems]}] \
    [expr {[llength $strip_problems] ? "outside the north strip: [join $strip_problems {; }]" : "[llength $north] macros north of the bank row (top at $bank_top um), east of the keep-out"}]
  rule macro_turn [expr {![llength $turned]}] \
    [expr {[llength $turned] ? "pin edge horizontal: [join $turned {; }]" : "every macro keeps its pin edge vertical"}]

  # ROUTING LAYERS
  set signal_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend signal_layers [$layer getName]
    }
  }
  set low [lsearch $signal_layers $flow(min_signal_layer)]
  set high [lsearch $signal_layers $flow(max_signal_layer)]
  rule routing_layers [expr {$low >= 0 && $low <= $high && $flow(max_signal_layer) eq $top_layer
                             && $flow(keepout_layers) eq [lrange $signal_layers 0 [lsearch $signal_layers $top_layer]]}] \
    "signals $flow(min_signal_layer) to $flow(max_signal_layer), keep-out on [join $flow(keepout_layers) { }], top signal layer $top_layer"

  # SCAN CHAINS
  # Each chain runs from scan_in[k] through SI pins to scan_out[k]. Buffers are passed
  # through, and a lockup latch must sit wherever the chain changes clock.
  set lengths {}
  set chain_problems {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$k\] missing"
      continue
    }
    set net [$bterm getNet]
    set flops 0
    set clock ""
    set latched 0
    set ended 0
    array unset seen
    while {$net ne "NULL" && ![info exists seen($net)]} {
      set seen($net) 1
      lassign [next_stage $net "scan_out\[$k\]"] kind iterm
      if {$kind eq "port"} {
        set ended 1
        break
      }
      if {$kind eq ""} {
        break
      }
      set inst [$iterm getInst]
      if {$kind eq "flop"} {
        set domain [clock_of $inst]
        if {$clock ne "" && $domain ne $clock && !$latched} {
          lappend chain_problems "chain $k passes from $clock to $domain at [$inst getName] with no lockup latch"
        }
        set clock $domain
        set latched 0
        incr flops
      } else {
        set latched 1
      }
      set net "NULL"
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net [$out getNet]
        }
      }
    }
    if {!$ended} {
      lappend chain_problems "chain $k does not reach scan_out\[$k\] ($flops flops traced)"
    }
    lappend lengths $flops
  }
  if {[llength $lengths] == $chain_count && [tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {double($longest) / $shortest - 1 > $chain_balance} {
      lappend chain_problems "longest $longest is over [expr {100 * $chain_balance}]% above shortest $shortest"
    }
  } else {
    lappend chain_problems "not $chain_count chains with flops"
  }
  rule scan_chains [expr {![llength $chain_problems]}] \
    [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 3] {; }] : "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"}]
} message]} {
  rule script 0 $message
}

if {$failures} {
  puts "$failures rules failed on $database"
  exit 1
}
puts "every rule holds on $database"
exit 0
