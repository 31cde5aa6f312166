#!/usr/bin/env bash
set -euo pipefail

# An optional patch is applied to a copy of the RTL, for the failing run.
patch_file=${1:-}
work=${SIM_DIR:-build/sim/reset_x}
rtl=rtl
mkdir -p "$work"

if [ -n "$patch_file" ]; then
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  cp -r rtl "$work/patched/"
  patch -s -p1 -d "$work/patched" < "$patch_file"
  rtl=$work/patched/rtl
fi

iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_sim -y "$rtl" -Y .sv \
  scripts/reset_x_sim.sv "$rtl/isar_sbuf.sv" sim/models/*.v
vvp -n "$work/reset_x.vvp" | tee "$work/reset_x.log"
grep -q "^RESET X PASS" "$work/reset_x.log"
