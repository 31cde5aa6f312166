# CLOCK ARRIVAL AT PORT REGISTERS AND MACROS
# Late arrivals come from the slow corner and early ones from the fast corner,
# each with the SDC's derates. Port registers are those that an input port
# reaches through logic, or that reach an output port. Scan, test and reset
# ports are left out, because they reach every register.
proc sequential {inst} {
  expr {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"}
}

proc port_registers {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  set visited [dict create]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  while {[llength $forward] > 0} {
    set net [lindex $forward end]
    set forward [lrange $forward 0 end-1]
    if {[dict exists $visited f$net]} {
      continue
    }
    dict set visited f$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        if {[[$iterm getMTerm] getName] ni {CLK clk rclk wclk}} {
          dict set found $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
  }

  while {[llength $backward] > 0} {
    set net [lindex $backward end]
    set backward [lrange $backward 0 end-1]
    if {[dict exists $visited b$net]} {
      continue
    }
    dict set visited b$net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[sequential $inst]} {
        dict set found $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

# A register behind an odd number of inverters takes the falling edge, half a
# period after the rising one.
proc inverted_clock {net} {
  set inverted 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $inverted
}

proc clock_report {{file ""}} {
  set groups {
    clk {in_valid* in_first* in_data* in_mcast* in_dest* in_len* in_class* in_ready* out_*}
    apb_pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
    tap_tck {tap_tms tap_tdi tap_tdo}
  }
  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
          lappend macro_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }

  set lines {}
  lappend lines [format "%-9s %-15s %6s %9s %9s %9s %9s %9s %9s" \
    clock sinks count late_min late_mean late_max early_min early_mean early_max]
  foreach {clock patterns} $groups {
    set port_pins {}
    foreach inst [port_registers $patterns] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins -quiet [$inst getName]/CLK]
      if {$pin ne "" && [lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
        lappend port_pins $pin
      }
    }
    set clock_macros {}
    foreach pin $macro_pins {
      if {[lsearch -exact [get_name [get_property $pin clocks]] $clock] >= 0} {
        lappend clock_macros $pin
      }
    }
    foreach {label pins} [list "port registers" $port_pins macros $clock_macros] {
      if {[llength $pins] == 0} {
        continue
      }
      set half_period [expr {[get_property [get_clocks $clock] period] / 2}]
      set late {}
      set early {}
      foreach pin $pins {
        set offset 0.0
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [inverted_clock [$iterm getNet]]} {
          set offset $half_period
        }
        lappend late [expr {[get_property $pin arrival_max_rise] - $offset}]
        lappend early [expr {[get_property $pin arrival_min_rise] - $offset}]
      }
      lappend lines [format "%-9s %-15s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $label [llength $pins] \
        [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [tcl::mathfunc::max {*}$early]]
    }
  }
  set text [join $lines "\n"]
  puts $text
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $text
    close $channel
  }
}

# STANDALONE RUN
# With no database loaded, the script reads ODB (default the final database),
# the libraries and the SDC, and prints the report.
if {[[ord::get_db] getChip] eq "NULL"} {
  source flow/config.tcl
  set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "$build_dir/6_final.odb"}]
  set sdc [expr {[info exists ::env(BACKEND_SDC)] && $::env(BACKEND_SDC) ne "" ? $::env(BACKEND_SDC) : "flow/sdc/func.sdc"}]
  read_db $database
  define_corners ss ff
  foreach lib $libs_ss {
    read_liberty -corner ss $lib
  }
  foreach lib $libs_ff {
    read_liberty -corner ff $lib
  }
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc $sdc

  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  # Extraction alone annotates only the first corner, so the SPEF is written
  # and read back for each.
  if {$routed} {
    set_via_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef [file join [file dirname $database] clock_report.spef]
    write_spef $spef
    read_spef -corner ss $spef
    read_spef -corner ff $spef
  } else {
    estimate_parasitics -placement
  }
  clock_report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
}
