yosys -import
source flow/config.tcl

set out_dir $build_dir/synth
file mkdir $out_dir

# KIT CELLS AND MACROS AS BLACK BOXES
foreach lib [concat [kit_libs SS {R L}] $macro_libs] {
  read_liberty -lib [plain_lib $lib]
}

# RTL
set rtl_files [exec python3 -c \
  "import json; print(' '.join(json.load(open('design.json'))\['files'\]))"]
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# GENERIC SYNTHESIS
# The steps of Yosys's synth command (-flatten -noabc) with three changes, so
# that every RTL register stays a flop of its own name for sign-off's
# register-by-register comparison with the RTL: arrays become one register per
# word before they can be widened, no state machine is recoded, and opt merges
# no flops (-keepdc, since no flop has an initial value). With the stock
# command that check left 4,745 of 9,150 registers unproved (run10); among the
# merged flops was the slot counter's low bit, folded into bank_we, which every
# register that decodes the slot reads. Adders get a Kogge-Stone carry tree and no
# full-adder cells, and ABC runs only once, after flop mapping, against the
# clock period.
yosys proc
check
flatten
opt_expr
opt_clean
memory_collect
memory_map
opt_clean
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -keepdc -fast
hierarchy -check
check
chformal -remove
delete {t:$print}
opt_clean -purge

# REGISTER NAMES
# Flops take the name of the register bit they drive, so that equivalence
# matches them by name.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel

set liberty_args {}
foreach lib $synth_logic_libs {
  lappend liberty_args -liberty [plain_lib $lib]
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -locell {*}$tie_lo -hicell {*}$tie_hi
insbuf -buf {*}$pass_buffer
check -assert -mapped

# UNSCANNED FLOPS
# Synchronizer and reset synchronizer flops keep their plain cells. They are
# found by the source file of their wrapper, because flattening drops the
# module name.
set unscanned [tee -q -s result.string select -list \
  t:DFF* a:src=*sync_2ff.sv* a:src=*reset_sync.sv* %u %i]
set channel [open $out_dir/$design.unscanned w]
foreach cell [split [string trim $unscanned] "\n"] {
  if {$cell ne ""} {
    puts $channel [string range $cell [string length $design/] end]
  }
}
close $channel

# REPORTS
set stat_args {}
foreach lib [concat [kit_libs SS {R L}] $macro_libs] {
  lappend stat_args -liberty [plain_lib $lib]
}
tee -q -o $out_dir/stat.txt stat {*}$stat_args

set channel [open $out_dir/cells.txt w]
foreach {label pattern} {
  RVT *_ASAP7_75t_R LVT *_ASAP7_75t_L SLVT *_ASAP7_75t_SL
  flops DFF* buffers BUF* macros fake*
} {
  set count [tee -q -s result.string select -count t:$pattern]
  puts $channel [format "%-8s %s" $label [lindex $count 0]]
}
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
