#!/usr/bin/env bash
# four-state gate-level simulation in Icarus: no control output is unknown after reset
# usage: scripts/four_state.sh NETLIST
set -euo pipefail
netlist=$1
models=$PDK_ROOT/sky130A/libs.ref
work=$(mktemp -d)
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -o "$work/sim.vvp" -s four_state_tb \
  tb/four_state_tb.v tb/sram_models.v "$netlist" \
  $models/sky130_fd_sc_hd/verilog/primitives.v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  2> "$work/compile.log" || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/sim.vvp" | grep -v -e Reading -e Writing -e WARNING > "$work/run.log" || true
tail -5 "$work/run.log"
grep -q "^FOUR-STATE PASS" "$work/run.log"
