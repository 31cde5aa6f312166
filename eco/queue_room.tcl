yosys -import
source flow/config.tcl

set out_dir $build_dir
file mkdir $out_dir

foreach lib [kit_libs SS {R L}] {
  read_liberty -lib [plain_lib $lib]
}
read_slang --top queue_room eco/queue_room.sv
hierarchy -check -top queue_room
yosys proc
flatten
opt
techmap
opt

# LOGIC
# Mapped to the release's logic cells against its period, as in synthesis.
set constraints $out_dir/queue_room.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $synth_driver"
puts $channel "set_load $synth_load_ff"
close $channel
set liberty_args {}
foreach lib $synth_logic_libs {
  lappend liberty_args -liberty [plain_lib $lib]
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge
check -assert -mapped
tee -q -o $out_dir/queue_room_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $out_dir/queue_room.v
