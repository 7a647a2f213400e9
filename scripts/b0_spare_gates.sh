#!/usr/bin/env bash
# spare cells that B0 wires up, by change, from the A0 and B0 netlists and the ECO's list
# usage: scripts/b0_spare_gates.sh A0_NETLIST B0_NETLIST SPARE_LIST [LIMIT]
set -euo pipefail
if [[ $# -lt 3 ]]; then
  echo "usage: $0 A0_NETLIST B0_NETLIST SPARE_LIST [LIMIT]" >&2
  exit 2
fi
for file in "$1" "$2" "$3"; do
  [[ -s $file ]] || { echo "B0 SPARE GATES FAIL: cannot read $file"; exit 1; }
done
liberty=$FLOW_HOME/platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
[[ -s $liberty ]] || { echo "B0 SPARE GATES FAIL: cannot read $liberty"; exit 1; }

python3 - "$1" "$2" "$3" "${4:-30}" "$liberty" <<'EOF'
import re
import sys

a0_path, b0_path, list_path, limit, liberty = sys.argv[1:6]
limit = int(limit)

# pin directions of the kit's cells
cell = None
direction_of = {}
for line in open(liberty):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        cell = match.group(1)
        continue
    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
    if match and cell:
        direction_of.setdefault(cell, {})[pin] = match.group(1)

instance_pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)')


def read(path):
    text = open(path).read()
    if not re.search(r'^\s*module\s', text, re.M):
        raise SystemExit(f"B0 SPARE GATES FAIL: no module in {path}")
    cells = {}
    drivers = {}
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        name = name.strip()
        pins = {}
        for pin_match in pin_pattern.finditer(body):
            net = pin_match.group(2)
            pins[pin_match.group(1)] = net.strip() if net else None
        cells[name] = (master, pins)
        if master not in direction_of:
            # a macro's buses are concatenations, so each net named in them is a load
            for net in re.findall(r'(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)', body):
                pins[f'net {net.strip()}'] = net.strip()
        for pin, net in pins.items():
            if net and direction_of.get(master, {}).get(pin) == 'output':
                drivers[net] = master
    loads = {}
    for match in re.finditer(r'^\s*output\s+(\[[^\]]*\]\s*)?(\S+)\s*;', text, re.M):
        for net in (match.group(2), match.group(2) + '['):
            loads[net] = 1
    for net in list(drivers):
        if net.split('[')[0] in loads:
            loads[net] = loads.get(net, 0) + 1
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if net and direction_of.get(master, {}).get(pin) != 'output':
                loads[net] = loads.get(net, 0) + 1
    return cells, drivers, loads


def tied(net, drivers):
    return net is not None and drivers.get(net) == 'sky130_fd_sc_hd__conb_1'


# a spare has every data input on a tie cell and no load on its outputs; a
# flop's clock and scan pins and its Q, which runs on in the chain, are left aside
def spare(master, pins, drivers, loads):
    directions = direction_of.get(master, {})
    sequential = 'CLK' in directions
    inputs = 0
    for pin, net in pins.items():
        if directions.get(pin) == 'input':
            if sequential and pin in ('CLK', 'SCD', 'SCE'):
                continue
            if not tied(net, drivers):
                return False
            inputs += 1
        elif directions.get(pin) == 'output' and not sequential and net and loads.get(net):
            return False
    return inputs > 0


a0_cells, a0_drivers, a0_loads = read(a0_path)
b0_cells, b0_drivers, b0_loads = read(b0_path)

failures = []
if set(a0_cells) != set(b0_cells):
    added = sorted(set(b0_cells) - set(a0_cells))
    removed = sorted(set(a0_cells) - set(b0_cells))
    failures.append(f"{len(added)} cells added ({' '.join(added[:5])}), {len(removed)} removed ({' '.join(removed[:5])})")
resized = [name for name in a0_cells if name in b0_cells and a0_cells[name][0] != b0_cells[name][0]]
if resized:
    failures.append(f"{len(resized)} cells of another master in B0 ({' '.join(resized[:5])})")

a0_spares = {name for name, (master, pins) in a0_cells.items() if spare(master, pins, a0_drivers, a0_loads)}
if not a0_spares:
    failures.append("no spare cells found in the A0 netlist")
used = {}
for name in a0_spares:
    if name in b0_cells:
        master, pins = b0_cells[name]
        if not spare(master, pins, b0_drivers, b0_loads):
            used[name] = master

listed = {}
for number, line in enumerate(open(list_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith('#') or fields == ['instance', 'cell', 'change']:
        continue
    if len(fields) != 3 or fields[2] not in ('rounding', 'status_bit'):
        failures.append(f"{list_path} line {number}: not 'instance cell change'")
        continue
    listed[fields[0]] = (fields[1], fields[2])

for name, master in sorted(used.items()):
    if name not in listed:
        failures.append(f"{name} ({master}) is wired in B0 but not listed")
    elif listed[name][0] != master:
        failures.append(f"{name} is {master}, listed as {listed[name][0]}")
for name in sorted(set(listed) - set(used)):
    failures.append(f"{name} is listed but still a free spare in B0" if name in a0_spares else f"{name} is listed but was no spare in A0")

counts = {'rounding': 0, 'status_bit': 0}
for name, (master, change) in listed.items():
    if name in used:
        counts[change] += 1
for change, count in counts.items():
    kinds = sorted(listed[name][0].split('__')[-1] for name in listed if listed[name][1] == change and name in used)
    print(f"{change}: {count} spare cells ({' '.join(kinds) or 'none'})")
    if count > limit:
        failures.append(f"{change} uses {count} spare cells, more than {limit}")
print(f"{len(a0_spares)} spare cells in A0, {len(used)} wired in B0")

for failure in failures:
    print(failure)
if failures:
    print(f"B0 SPARE GATES FAIL: {len(failures)} problems")
    sys.exit(1)
print("B0 SPARE GATES PASS")
EOF
