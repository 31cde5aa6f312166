source flow/config.tcl
suppress_msg 1212
set views_dir [expr {[info exists ::env(VIEWS_DIR)] && $::env(VIEWS_DIR) ne "" ? $::env(VIEWS_DIR) : "build/views"}]
set check_dir [expr {[info exists ::env(CHAIN_CHECK_DIR)] && $::env(CHAIN_CHECK_DIR) ne "" ? $::env(CHAIN_CHECK_DIR) : "$views_dir/check/chain"}]
set chip_netlist $check_dir/isar_sbuf_chain.v
set chain_step [expr {[info exists ::env(CHAIN_STEP)] ? $::env(CHAIN_STEP) : "all"}]
set chains 16
set tolerance_ps 5.0

# Models of a corner. {side} stands for min and max in a pair; a pattern without it names one
# library that serves both.
set model_pattern $views_dir/${design}_shift_{corner}_{side}.lib
if {[info exists ::env(CHAIN_MODELS)] && $::env(CHAIN_MODELS) ne ""} {
  set model_pattern $::env(CHAIN_MODELS)
}

proc model_files {corner} {
  set pattern [string map [list "{corner}" $corner] $::model_pattern]
  if {[string match "*{side}*" $pattern]} {
    return [lmap side {min max} {string map [list "{side}" $side] $pattern}]
  }
  return [list $pattern]
}

# CHIP NETLIST
if {$chain_step eq "all"} {
  file mkdir $check_dir
  set msb [expr {$chains - 1}]
  set link_cell BUFx2_ASAP7_75t_R
  set shared ".tap_tck(tap_tck), .test_mode(test_mode), .scan_en(scan_en), .tap_trst_n(tap_trst_n), .rst_n(rst_n), .apb_presetn(apb_presetn)"
  set channel [open $chip_netlist w]
  puts $channel "module isar_sbuf_chain (tester_clk, tap_tck, test_mode, scan_en, tap_trst_n, rst_n, apb_presetn, scan_in, scan_out);"
  puts $channel "  input tester_clk, tap_tck, test_mode, scan_en, tap_trst_n, rst_n, apb_presetn;"
  puts $channel "  input \[$msb:0\] scan_in;"
  puts $channel "  output \[$msb:0\] scan_out;"
  puts $channel "  wire \[$msb:0\] first_out, second_in;"
  puts $channel "  $design u_first (.clk(tester_clk), .apb_pclk(tester_clk), $shared, .scan_in(scan_in), .scan_out(first_out));"
  for {set k 0} {$k < $chains} {incr k} {
    puts $channel "  $link_cell u_link_$k (.A(first_out\[$k\]), .Y(second_in\[$k\]));"
  }
  puts $channel "  $design u_second (.clk(tester_clk), .apb_pclk(tester_clk), $shared, .scan_in(second_in), .scan_out(scan_out));"
  puts $channel "endmodule"
  close $channel
}

# SESSIONS
# One session per side and corner, two at a time with four threads each, since other runs
# share the machine. Each leaves its figures in side_corner.txt. Sessions run in sta:
# openroad flattens the chip at link_design, and read_spef -path then finds no u_first.
if {$chain_step eq "all"} {
  # Models in use
  foreach corner {SS FF} {
    foreach model [model_files $corner] {
      if {![file exists $model]} {
        error "No model $model."
      }
      puts "Model $corner: $model, written [clock format [file mtime $model] -format {%Y-%m-%d %H:%M:%S}]"
    }
  }

  file delete {*}[glob -nocomplain $check_dir/*.txt]
  set failed {}
  foreach batch {{{flat SS} {flat FF}} {{model SS} {model FF}}} {
    set started [clock seconds]
    set running {}
    foreach session $batch {
      lassign $session side corner
      set ::env(CHAIN_STEP) $side
      set ::env(CHAIN_CORNER) $corner
      set log $check_dir/${side}_$corner.log
      lappend running "$side $corner" [open "|sta -no_init -no_splash -exit -threads 4 [info script] >& $log" w]
    }
    foreach {session channel} $running {
      if {[catch {close $channel}]} {
        lappend failed "$session (see $check_dir/[join $session _].log)"
      }
    }
    puts "[join [dict keys $running] {, }]: [expr {[clock seconds] - $started}] s"
  }
  if {[llength $failed]} {
    error "Sessions failed: [join $failed {; }]."
  }
}

# LIBRARIES AND NETLIST
if {$chain_step in {flat model}} {
  set corner $::env(CHAIN_CORNER)
  set started [clock seconds]
  foreach lib [dict get [list SS $libs_ss FF $libs_ff] $corner] {
    read_liberty $lib
  }
  if {$chain_step eq "flat"} {
    read_verilog $views_dir/$design.v
  } else {
    set models [model_files $corner]
    foreach model $models {
      if {![file exists $model]} {
        error "No model $model."
      }
    }
    if {[llength $models] == 2} {
      read_liberty -min [lindex $models 0]
      read_liberty -max [lindex $models 1]
    } else {
      read_liberty [lindex $models 0]
    }
  }
  read_verilog $chip_netlist
  link_design isar_sbuf_chain
}

# SLICE PARASITICS
# Port nets of a slice, by port, and the name map. Lines are split on blanks, because list
# commands would drop the escapes in instance names.
proc slice_port_nets {spef ports} {
  set channel [open $spef]
  set names [dict create]
  set nets [dict create]
  set header 1
  set net ""
  while {[gets $channel line] >= 0} {
    if {$header} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index $name
        continue
      }
      if {![string match {\*D_NET *} $line]} {
        continue
      }
      set header 0
    }
    set tokens [regexp -all -inline {\S+} $line]
    if {[lindex $tokens 0] eq "*D_NET"} {
      set net [lindex $tokens 1]
      set section ""
      set found {}
      set lines [dict create CONN {} CAP {} RES {}]
    } elseif {$line in {*CONN *CAP *RES}} {
      set section [string range $line 1 end]
    } elseif {$line eq "*END"} {
      foreach port $found {
        dict set nets $port [dict merge [dict create net $net ports $found] $lines]
      }
      set net ""
    } elseif {$net ne "" && $section ne "" && [llength $tokens]} {
      dict lappend lines $section $tokens
      if {$section eq "CONN" && [lindex $tokens 0] eq "*P" && [lindex $tokens 1] in $ports} {
        lappend found [lindex $tokens 1]
      }
    }
  }
  close $channel
  foreach port $ports {
    if {![dict exists $nets $port]} {
      error "$spef has no net on port $port."
    }
  }
  return [list $names $nets]
}

# Chip name of a port net node; empty for another net's node
proc chip_node {node slice} {
  lassign $slice instance names net ports pins chip_end offset chip_net
  if {$node in $ports} {
    return $chip_end
  }
  if {$node in $pins} {
    regexp {^(\S+):(\S+)$} $node -> owner pin
    return "$instance/[dict get $names $owner]:$pin"
  }
  if {[regexp {^(\S+):(\d+)$} $node -> owner index] && $owner eq $net} {
    return "$chip_net:[expr {$offset + $index}]"
  }
  return ""
}

if {$chain_step eq "flat"} {
  set spef $views_dir/${design}_$corner.spef
  # The slice pins that the chip leaves open have no net to take their port nodes.
  suppress_msg 1655
  read_spef -path u_first $spef
  read_spef -path u_second $spef

  # CHIP PARASITICS
  # read_spef -path leaves each slice port net that reaches the chip only partly annotated,
  # and the delay calculator then drops its wire. These nets are written again as chip
  # nets, each slice net with its port node on the chip port or chain buffer pin that it
  # meets, and read over the slices' own. Coupling goes to ground, as read_spef does.

  # Chip nets: name, chip end, slice pins
  set chip_nets [list tester_clk {*P tester_clk I} {u_first clk u_first apb_pclk u_second clk u_second apb_pclk}]
  foreach port {tap_tck test_mode scan_en tap_trst_n rst_n apb_presetn} {
    lappend chip_nets $port "*P $port I" [list u_first $port u_second $port]
  }
  for {set k 0} {$k < $chains} {incr k} {
    lappend chip_nets scan_in\[$k\] "*P scan_in\[$k\] I" [list u_first scan_in\[$k\]]
    lappend chip_nets first_out\[$k\] "*I u_link_$k:A I" [list u_first scan_out\[$k\]]
    lappend chip_nets second_in\[$k\] "*I u_link_$k:Y O" [list u_second scan_in\[$k\]]
    lappend chip_nets scan_out\[$k\] "*P scan_out\[$k\] O" [list u_second scan_out\[$k\]]
  }
  set ports {}
  foreach {name chip_end pins} $chip_nets {
    foreach {instance port} $pins {
      lappend ports $port
    }
  }
  lassign [slice_port_nets $spef [lsort -unique $ports]] names nets

  # Chip SPEF
  set chip_spef $check_dir/isar_sbuf_chain_$corner.spef
  set channel [open $chip_spef w]
  puts $channel "*SPEF \"ieee 1481-1999\"\n*DESIGN \"isar_sbuf_chain\"\n*DATE \"[clock format [clock seconds]]\""
  puts $channel "*VENDOR \"isar_sbuf\"\n*PROGRAM \"model_chain_check.tcl\"\n*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\""
  puts $channel "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
  foreach {name chip_end pins} $chip_nets {
    set conns [list $chip_end]
    set caps [dict create]
    set resistors {}
    set offset 0
    foreach {instance port} $pins {
      set slice_net [dict get $nets $port]
      set inner [lsearch -all -inline -index 0 -exact [dict get $slice_net CONN] *I]
      set slice [list $instance $names [dict get $slice_net net] [dict get $slice_net ports] \
        [lmap conn $inner {lindex $conn 1}] [lindex $chip_end 1] $offset $name]
      foreach conn $inner {
        lappend conns [join [lreplace $conn 1 1 [chip_node [lindex $conn 1] $slice]]]
      }
      foreach cap [dict get $slice_net CAP] {
        set node [chip_node [lindex $cap 1] $slice]
        if {[llength $cap] == 4 && $node eq ""} {
          set node [chip_node [lindex $cap 2] $slice]
        }
        if {$node eq ""} {
          error "$spef: no node of [dict get $slice_net net] in '[join $cap]'."
        }
        dict set caps $node [expr {([dict exists $caps $node] ? [dict get $caps $node] : 0) + [lindex $cap end]}]
      }
      foreach resistor [dict get $slice_net RES] {
        lassign $resistor index from to ohms
        set ends [list [chip_node $from $slice] [chip_node $to $slice]]
        if {"" in $ends} {
          error "$spef: a resistor of [dict get $slice_net net] leaves the net: '[join $resistor]'."
        }
        lappend resistors "[join $ends] $ohms"
      }
      incr offset 100000
    }
    puts $channel "*D_NET $name [format %.6g [tcl::mathop::+ {*}[dict values $caps]]]\n*CONN\n[join $conns \n]\n*CAP"
    set index 0
    dict for {node cap} $caps {
      puts $channel "[incr index] $node [format %.6g $cap]"
    }
    puts $channel "*RES"
    set index 0
    foreach resistor $resistors {
      puts $channel "[incr index] $resistor"
    }
    puts $channel "*END\n"
  }
  close $channel
  read_spef $chip_spef

  # Annotation check
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found 0 unannotated drivers.\s+Found 0 partially unannotated drivers.} $annotation]} {
    error "The flat chip is not fully annotated:\n$annotation"
  }
}

# CHIP CONSTRAINTS
# No uncertainty or derate on either side, since the models carry none. The ports take a
# 20 ps edge, a point of the models' transition grid, so that the tables at the slices'
# clock pins are read without interpolation.
if {$chain_step in {flat model}} {
  create_clock -name tester_clk -period 10000 [get_ports tester_clk]
  set_propagated_clock [get_clocks tester_clk]
  set_case_analysis 1 [get_ports {test_mode tap_trst_n rst_n apb_presetn}]

  # The chip's OCV is the block's own, on both sides. The models' checks carry it inside.
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_256x32} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
  }
  set_input_transition 20 [all_inputs]
}

# FIGURES
if {$chain_step in {flat model}} {
  # Worst slack through each chain buffer
  set path_delay [dict get {SS max FF min} $corner]
  set figures $check_dir/${chain_step}_$corner.txt
  set channel [open $figures.new w]
  for {set k 0} {$k < $chains} {incr k} {
    set worst ""
    foreach end [find_timing_paths -through [get_pins u_link_$k/Y] -path_delay $path_delay \
                   -group_path_count 1000 -endpoint_path_count 1] {
      set slack [expr {[$end slack] * 1e12}]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
      }
    }
    if {$worst eq ""} {
      puts $channel "$k none"
    } else {
      puts $channel [format "%d %.3f %s %s" $k {*}$worst]
    }
  }
  close $channel
  file rename -force $figures.new $figures
  puts "$chain_step $corner: [expr {[clock seconds] - $started}] s"
}

# COMPARISON
proc read_figures {path} {
  if {![file exists $path]} {
    error "No figures in $path."
  }
  set channel [open $path]
  set figures [dict create]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[regexp {^(\d+) none$} $line -> k]} {
      dict set figures $k ""
    } elseif {[regexp {^(\d+) (-?[0-9.]+) (\S+) (\S+)$} $line -> k slack start finish]} {
      dict set figures $k [list $slack $start $finish]
    } else {
      error "$path: cannot read '$line'."
    }
  }
  close $channel
  return $figures
}

if {$chain_step eq "all"} {
  set failures {}
  foreach {corner check} {SS setup FF hold} {
    set flat [read_figures $check_dir/flat_$corner.txt]
    set model [read_figures $check_dir/model_$corner.txt]
    puts "\n$check slack at $corner through u_link_k, ps"
    puts [format "%5s %10s %10s %10s  %s" chain flat model difference "flat path"]
    set failed {}
    for {set k 0} {$k < $chains} {incr k} {
      set pair [lmap side [list $flat $model] {
        expr {[dict exists $side $k] && [dict get $side $k] ne "" ? [dict get $side $k] : "none"}
      }]
      lassign $pair flat_figure model_figure
      set difference -
      if {"none" in $pair} {
        lappend failed $k
      } else {
        set difference [format %.3f [expr {[lindex $model_figure 0] - [lindex $flat_figure 0]}]]
        if {abs($difference) > $tolerance_ps} {
          lappend failed $k
        }
      }
      set path [expr {$flat_figure eq "none" ? "" : "[lindex $flat_figure 1] -> [lindex $flat_figure 2]"}]
      puts [format "%5d %10s %10s %10s  %s" $k [lindex $flat_figure 0] [lindex $model_figure 0] $difference $path]
    }
    if {[llength $failed]} {
      lappend failures "$check at $corner in chains [join $failed {, }]"
    }
  }
  puts ""
  if {[llength $failures]} {
    error "Model chain check failed, a difference over $tolerance_ps ps or a path on one side only: [join $failures {; }]."
  }
  puts "Model chain check passed: all $chains chains within $tolerance_ps ps, setup at SS and hold at FF."
}
