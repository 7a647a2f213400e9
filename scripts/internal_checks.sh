#!/usr/bin/env bash
# testbench with the probes of tb/weser_vr_probes.sv bound inside the design: every run of
# design.json, and the B0 rounding run, which needs the probes' carry-in force
# usage: scripts/internal_checks.sh FOLDER
set -euo pipefail
folder=${1:?usage: scripts/internal_checks.sh FOLDER}
for tool in verilator python3 make; do
  command -v $tool > /dev/null || { echo "INTERNAL CHECKS FAIL: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] && [ -d "$PDK_ROOT/sky130A" ] || { echo "INTERNAL CHECKS FAIL: PDK_ROOT has no sky130A"; exit 1; }
mkdir -p "$folder"
folder=$(cd "$folder" && pwd)

# sources, runs and clock period from design.json
python3 - "$folder" <<'EOF' || { echo "INTERNAL CHECKS FAIL: design.json not read"; exit 1; }
import json, sys
design = json.load(open("design.json"))
bench = design["bench"]
with open(sys.argv[1] + "/sources", "w") as sources:
    sources.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(sys.argv[1] + "/runs", "w") as runs:
    runs.write("\n".join(bench["plusargs"] + ["+test=b0_rounding"]) + "\n")
with open(sys.argv[1] + "/period", "w") as period:
    period.write("%g\n" % design["clocks"][0]["period_ns"])
print(bench["top"], file=open(sys.argv[1] + "/top", "w"))
EOF

# kit models of the two cells in the RTL and of the memories, whose accesses are not printed
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
memories=$folder/memories
mkdir -p "$memories"
for macro in sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/$macro.v" \
    > "$memories/$macro.v"
done
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
  --x-assign unique --x-initial unique -j 4 --Mdir "$folder/obj" -o bench --top-module "$(cat "$folder/top")" \
  -Irtl -Itb "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  "$memories/sky130_sram_1kbyte_1rw1r_8x1024_8.v" "$memories/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  $(cat "$folder/sources") tb/weser_vr_probes.sv > "$folder/build.log" 2>&1 \
  || { tail -20 "$folder/build.log"; echo "INTERNAL CHECKS FAIL: build"; exit 1; }

# a run passes when its last line before the probes' totals is BENCH PASS, with no error
# anywhere and the probes present
passed=0
failed=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$folder/$name.log
  status=0
  # shellcheck disable=SC2086
  "$folder/obj/bench" $plusargs +period_ns="$(cat "$folder/period")" > "$log" 2>&1 || status=$?
  last=$(grep -v -e '^probe: ' -e '^- ' -e '^$' "$log" | tail -1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && grep -q '^probe: ' "$log" \
      && ! grep -q -e '%Error' -e 'BENCH FAIL' -e '^error: ' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status)"
    grep -e '%Error' -e '^error: ' "$log" | head -5 || true
  fi
done < "$folder/runs"

if [ $failed -eq 0 ] && [ $passed -gt 0 ]; then
  echo "INTERNAL CHECKS PASS: $passed runs"
else
  echo "INTERNAL CHECKS FAIL: $failed of $((passed + failed)) runs"
  exit 1
fi
