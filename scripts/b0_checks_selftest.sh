#!/usr/bin/env bash
# B0's own checks on inputs made bad on purpose: each check must fail on
# each, and the layer check must pass on two equal layouts.
# usage: scripts/b0_checks_selftest.sh A0_BUILD B0_BUILD WORK
set -euo pipefail
if [[ $# -ne 3 ]]; then
  echo "usage: $0 A0_BUILD B0_BUILD WORK" >&2
  exit 2
fi
a0=$1 b0=$2 work=$3
here=$(cd "$(dirname "$0")" && pwd)
for file in "$a0/final.gds" "$b0/final.gds" "$a0/final.v" "$b0/final.v" "$b0/b0_spares_used.txt"; do
  [[ -s $file ]] || { echo "B0 CHECKS SELFTEST FAIL: cannot read $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"
failures=0

# expect_fail NAME COMMAND...: the check must exit non-zero and say FAIL
expect_fail() {
  local name=$1
  shift
  if "$@" > "$work/$name.log" 2>&1; then
    echo "$name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q "FAIL" "$work/$name.log"; then
    echo "$name: the check stopped without its verdict"
    tail -3 "$work/$name.log"
    failures=$((failures + 1))
  else
    echo "$name: failed as it must ($(grep FAIL "$work/$name.log" | tail -1))"
  fi
}

# 0. A0's layout against itself must pass, so that a failure below is the
# moved cell's
if ! "$here/b0_base_layers.sh" "$a0/final.gds" "$a0/final.gds" > "$work/identical.log" 2>&1; then
  echo "identical: the check failed on two equal layouts"
  tail -3 "$work/identical.log"
  failures=$((failures + 1))
else
  echo "identical: passed as it must"
fi

# 1. A0's layout with one standard cell moved by one site (0.46 um)
"${PYTHON_EXE:-python3}" - "$a0/final.gds" "$work/moved.gds" <<'PY'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_fd_sc_hd__") and "fill" not in instance.cell.name \
            and "tap" not in instance.cell.name and "decap" not in instance.cell.name:
        print(f"moved {instance.cell.name} by 0.46 um")
        instance.transform(db.DCplxTrans(1.0, 0, False, 0.46, 0.0))
        break
else:
    sys.exit("no standard cell found to move")
layout.write(sys.argv[2])
PY
expect_fail moved_cell "$here/b0_base_layers.sh" "$a0/final.gds" "$work/moved.gds"

# 2. B0's netlist with one cell of another size
sed '0,/sky130_fd_sc_hd__inv_2 /s//sky130_fd_sc_hd__inv_4 /' "$b0/final.v" > "$work/resized.v"
cmp -s "$b0/final.v" "$work/resized.v" && { echo "B0 CHECKS SELFTEST FAIL: no inv_2 to resize"; exit 1; }
expect_fail resized_cell "$here/b0_spare_gates.sh" "$a0/final.v" "$work/resized.v" "$b0/b0_spares_used.txt" 30

# 3. a wired spare left out of the list
head -n -1 "$b0/b0_spares_used.txt" > "$work/short_list.txt"
expect_fail unlisted_spare "$here/b0_spare_gates.sh" "$a0/final.v" "$b0/final.v" "$work/short_list.txt" 30

# 4. a limit below the gates that the status bit takes
expect_fail over_limit "$here/b0_spare_gates.sh" "$a0/final.v" "$b0/final.v" "$b0/b0_spares_used.txt" 1

if [[ $failures -gt 0 ]]; then
  echo "B0 CHECKS SELFTEST FAIL: $failures cases went wrong"
  exit 1
fi
echo "B0 CHECKS SELFTEST PASS: equal layouts passed, 4 bad inputs each failed"
