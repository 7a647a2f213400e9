#!/usr/bin/env bash
# B0 keeps every layer below mcon: XOR of the A0 and B0 layouts on those layers
# usage: scripts/b0_base_layers.sh A0_GDS B0_GDS
set -euo pipefail
if [[ $# -ne 2 ]]; then
  echo "usage: $0 A0_GDS B0_GDS" >&2
  exit 2
fi
for file in "$1" "$2"; do
  [[ -s $file ]] || { echo "B0 BASE LAYERS FAIL: cannot read $file"; exit 1; }
done

"${PYTHON_EXE:-python3}" - "$1" "$2" <<'EOF'
import sys
import klayout.db as db

# sky130 drawing layers under mcon
layers = [
    ("nwell", 64, 20), ("diff", 65, 20), ("tap", 65, 44), ("poly", 66, 20),
    ("licon1", 66, 44), ("li1", 67, 20), ("npc", 95, 20), ("nsdm", 93, 44),
    ("psdm", 94, 20), ("lvtn", 125, 44), ("hvtp", 78, 44), ("hvtr", 18, 20),
    ("hvi", 75, 20),
]
# a layer that every standard cell draws; empty means the stream was misread
required = {"nwell", "diff", "tap", "poly", "licon1", "li1", "nsdm", "psdm"}

layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    layout.read(path)
    if layout.top_cells() is None or len(layout.top_cells()) != 1:
        print(f"B0 BASE LAYERS FAIL: {path} has {len(layout.top_cells())} top cells")
        sys.exit(1)
    layouts.append(layout)

store = db.DeepShapeStore()
store.threads = 1
failures = 0
for name, number, datatype in layers:
    regions = []
    for layout in layouts:
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    a0, b0 = regions
    if name in required and a0.is_empty():
        print(f"{name} ({number}/{datatype}): no shapes in A0")
        failures += 1
        continue
    difference = a0 ^ b0
    count = difference.count()
    print(f"{name} ({number}/{datatype}): {count} differences")
    if count:
        failures += 1
        for polygon in list(difference.each())[:5]:
            box = polygon.bbox()
            unit = layouts[0].dbu
            print(f"    at {box.left * unit:.3f} {box.bottom * unit:.3f} to {box.right * unit:.3f} {box.top * unit:.3f} um")

if failures:
    print(f"B0 BASE LAYERS FAIL: {failures} layers differ or are missing")
    sys.exit(1)
print(f"B0 BASE LAYERS PASS: {len(layers)} layers equal")
EOF
