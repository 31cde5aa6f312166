#!/usr/bin/env bash
set -euo pipefail

# Arguments: netlist, expected fail mask (hex, macro 0 in bit 0), and the model
# files that replace the project's macro models of the same names.
netlist=${1:-build/flow/6_final.v}
expected_fail=${2:-000}
shift $(( $# < 2 ? $# : 2 ))
replacements=("$@")
work=${SIM_DIR:-build/sim/mbist}
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"

# KIT CELLS
# Combinational cells come from the slow-corner Liberty functions. Flops,
# latches and the clock gate come from the project's models in sim/models.
liberty=""
for vt in R L SL; do
  for lib in "$libs"/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}VT_SS_nldm_211120.lib.gz "$libs"/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz; do
    liberty="$liberty read_liberty -ignore_miss_func $lib;"
  done
done
TMPDIR=/tmp yosys -q -p "$liberty write_verilog -noattr $work/kit_cells.v"

# Repair may swap a flop or clock gate to LVT or SLVT, which behaves as RVT.
for vt in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" sim/models/asap7_cells.v sim/models/asap7_scan_cells.v
done > "$work/kit_flavours.v"

# MODELS
models=()
for model in sim/models/*.v; do
  for replacement in "${replacements[@]}"; do
    if grep -q "^module $(basename "$model" .v) " "$replacement"; then
      model=$replacement
    fi
  done
  models+=("$model")
done
echo "models: ${models[*]}"

# SIMULATION
iverilog -g2012 -o "$work/mbist.vvp" -s mbist_netlist_sim \
  scripts/mbist_netlist_sim.sv "$netlist" "$work/kit_cells.v" "$work/kit_flavours.v" "${models[@]}"
vvp -n "$work/mbist.vvp" +expect_fail="$expected_fail" | tee "$work/mbist.log"
grep -q "^MBIST NETLIST PASS" "$work/mbist.log"
