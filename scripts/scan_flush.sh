#!/usr/bin/env bash
# 0011 flush through every scan chain of a stitched netlist, in Icarus
# usage: scripts/scan_flush.sh NETLIST CHAINS (CHAINS: the flow's scan_chains.txt)
set -euo pipefail
netlist=$1
chains=$2
models=$PDK_ROOT/sky130A/libs.ref
work=$(mktemp -d)
lengths=$(awk '{count[$1]++} END {for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain]}' "$chains")
echo "chain lengths: $lengths"
# Flops get a unit delay, so that a clock through the tree's buffers reaches
# every flop before any Q changes. With none, bits raced through a chain.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/sim.vvp" -s scan_flush_tb \
  tb/scan_flush_tb.v tb/sram_models.v "$netlist" \
  $models/sky130_fd_sc_hd/verilog/primitives.v $models/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  2> "$work/compile.log" || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/sim.vvp" $lengths > "$work/run.log" || true
tail -5 "$work/run.log"
grep -q "^SCAN FLUSH PASS" "$work/run.log"
