#!/usr/bin/env bash
set -euo pipefail

netlist=${1:-build/flow/6_final.v}
chains=${2:-build/flow/scan_chains.txt}
work=${SIM_DIR:-build/sim/scan}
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

# CHAIN LENGTHS
awk '
  /^chain / { chain = $2; length_of[chain] = $6; count++ }
  /^  out_inverted/ { inverted[chain] = $2 }
  END {
    longest = 0
    for (i = 0; i < count; i++) if (length_of[i] > longest) longest = length_of[i]
    printf "localparam int LONGEST = %d;\n\n", longest
    printf "function automatic int chain_length(input int chain);\n  case (chain)\n"
    for (i = 0; i < count; i++) printf "    %d: return %d;\n", i, length_of[i]
    printf "    default: return 0;\n  endcase\nendfunction\n\n"
    printf "function automatic bit chain_inverted(input int chain);\n  case (chain)\n"
    for (i = 0; i < count; i++) printf "    %d: return %d;\n", i, inverted[i]
    printf "    default: return 0;\n  endcase\nendfunction\n"
  }' "$chains" > "$work/chains.svh"

# SIMULATION
iverilog -g2012 -o "$work/scan_shift.vvp" -I "$work" -s scan_shift_sim \
  scripts/scan_shift_sim.sv "$netlist" "$work/kit_cells.v" "$work/kit_flavours.v" sim/models/*.v
vvp -n "$work/scan_shift.vvp" | tee "$work/scan_shift.log"
grep -q "^SCAN SHIFT PASS" "$work/scan_shift.log"
