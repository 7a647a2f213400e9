#!/usr/bin/env python3
"""Random-vector check of the logic cones that revision B0 changes.

usage: eco/b0_cones.py A0_NETLIST NETLIST SPARE_LIST [b0|a0]

Each cone of NETLIST is evaluated from the cells' Liberty functions, with
the registers and ports that bound it as free inputs, and compared with the
behaviour of the revision named (B0 by default) as given in the Weser-VR
specification (sections Shading and compositing, and Spares and revision B0)
and in the register map of the interface specification (STATUS). The A0
netlist gives the other bits of the STATUS read path.
"""

import os
import random
import re
import sys

VECTORS = 4096
OUTPUTS = ('X', 'Y', 'Q', 'Q_N', 'LO', 'HI', 'SUM', 'COUT', 'GCLK')
BOUNDARY = re.compile(r'__(s?e?df|dlx|dlclk|sdlclk)|sram')
TIE = 'sky130_fd_sc_hd__conb_1'



def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell:
            functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


class Netlist:
    instance_pattern = re.compile(r'^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S | re.M)
    pin_pattern = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)')

    def __init__(self, path):
        text = open(path).read()
        self.cells = {}
        self.drivers = {}
        for match in self.instance_pattern.finditer(text):
            master, name, body = match.groups()
            pins = {}
            for pin_match in self.pin_pattern.finditer(body):
                if pin_match.group(2):
                    pins[pin_match.group(1)] = pin_match.group(2).strip().lstrip('\\')
            name = name.strip().lstrip('\\')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.drivers[net] = (name, pin)
        if not self.cells:
            raise SystemExit(f"B0 CONES FAIL: no cells read from {path}")

    def support(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if net not in self.drivers:
            return {net}
        name, _ = self.drivers[net]
        master, pins = self.cells[name]
        if master == TIE:
            return set()
        if BOUNDARY.search(master):
            return {net}
        found = set()
        for pin, source in pins.items():
            if pin not in OUTPUTS and pin not in ('VPWR', 'VGND', 'VPB', 'VNB'):
                found |= self.support(source, seen)
        return found

    def evaluate(self, net, values, mask, cache):
        if net in values:
            return values[net]
        if net in cache:
            return cache[net]
        name, pin = self.drivers[net]
        master, pins = self.cells[name]
        if master == TIE:
            return mask if pin == 'HI' else 0
        function = FUNCTIONS[master][pin]
        inputs = {'M': mask}
        for symbol in set(re.findall(r'[A-Z][A-Z0-9_]*', function)):
            inputs[symbol] = self.evaluate(pins[symbol], values, mask, cache)
        result = eval(re.sub(r'!\s*([A-Z][A-Z0-9_]*)', r'(M^\1)', function), {}, inputs)
        cache[net] = result
        return result


def vectors(names):
    return {name: random.getrandbits(VECTORS) for name in names}


def word(values, names, row):
    return sum(((values[name] >> row) & 1) << index for index, name in enumerate(names))


def check_rounding(b0, lane, rounding):
    prefix = f'sample_path[{lane}].sampler/'
    ends = [prefix + f'updated[{bit}]' for bit in range(10)]
    ends.append(b0.cells[b0.drivers[f'terminate_valid[{lane}]'][0]][1]['D'])
    inputs = set()
    for end in ends:
        inputs |= b0.support(end)
    accumulator = [prefix + f'accumulator[{bit}]' for bit in range(10)]
    head = [prefix + f'head[{bit}]' for bit in range(10)]
    alpha = [prefix + f'alpha[{bit}]' for bit in range(8)]
    threshold = [f'opacity_threshold[{bit}]' for bit in range(9)]
    known = set(accumulator + head + alpha + threshold + [prefix + 'load_start', prefix + 'valid[8]'])
    unknown = sorted(inputs - known)
    if unknown:
        return [f"lane {lane}: cone reads {' '.join(unknown[:6])}"]
    values = vectors(inputs)
    mask = (1 << VECTORS) - 1
    cache = {}
    results = [b0.evaluate(end, values, mask, cache) for end in ends]
    errors = 0
    for row in range(VECTORS):
        start = (values[prefix + 'load_start'] >> row) & 1
        state = word(values, head if start else accumulator, row)
        terminated, opacity = state & 1, state >> 1
        weight = word(values, alpha, row)
        product = (256 - opacity) * weight & 0x1ffff
        increment = (product >> 8) & 0xff
        carry = (product >> 7) & 1 if rounding else 0
        counted = ((values[prefix + 'valid[8]'] >> row) & 1) and not terminated
        margin = (word(values, threshold, row) - opacity) & 0x3ff
        needed = (margin - carry) & 0x3ff
        reached = 1 if (needed >> 9) or increment >= needed else 0
        updated = ((opacity + increment + carry) & 0x1ff) << 1 | reached if counted else state
        expected = [(updated >> bit) & 1 for bit in range(10)] + [1 if counted and reached else 0]
        for bit, result in enumerate(results):
            if (result >> row) & 1 != expected[bit]:
                errors += 1
    return [f"lane {lane}: {errors} mismatches in the opacity update"] if errors else []


def check_status(a0, b0, spares, revision):
    flops = [name for name, (cell, change) in spares.items() if change == 'status_bit' and 'sdfrtp' in cell]
    if len(flops) != 1:
        return [f"{len(flops)} status flops in the spare list"]
    flop = flops[0]
    pins = b0.cells[flop][1]
    bit = pins['Q']
    failures = []

    # reset from the core reset, through buffers only
    net = pins['RESET_B']
    while net in b0.drivers and b0.cells[b0.drivers[net][0]][0].split('__')[-1].startswith('buf_'):
        net = b0.cells[b0.drivers[net][0]][1]['A']
    if revision == 'b0' and net != 'core_reset_n':
        failures.append(f"status flop reset from {net}, not core_reset_n")

    capture = b0.drivers['acknowledge_data[4]'][0]
    ends = {'next': pins['D'], 'capture': b0.cells[capture][1]['D']}
    a0_capture = a0.cells[capture][1]['D']
    inputs = b0.support(ends['next']) | b0.support(ends['capture']) | a0.support(a0_capture)
    roles = {
        'axil_active', 'request_toggle', 'acknowledge_toggle', 'request_write', 'request_strobe[0]',
        'request_data[4]', 'stepper/tile_active', 'stepper/held[0]', 'stepper/held[1]', bit,
    } | {f'request_address[{index}]' for index in range(6)}
    unknown = sorted(inputs - roles - a0.support(a0_capture))
    if unknown:
        return failures + [f"status cones read {' '.join(unknown[:6])}"]
    values = vectors(inputs | roles)
    mask = (1 << VECTORS) - 1
    next_value = b0.evaluate(ends['next'], values, mask, {})
    capture_value = b0.evaluate(ends['capture'], values, mask, {})
    a0_value = a0.evaluate(a0_capture, values, mask, {})
    errors = {'next': 0, 'capture': 0}
    for row in range(VECTORS):
        get = lambda name: (values[name] >> row) & 1
        perform = get('axil_active') and (get('request_toggle') ^ get('acknowledge_toggle'))
        address = word(values, [f'request_address[{index}]' for index in range(6)], row)
        clear = perform and get('request_write') and address == 1 and get('request_strobe[0]')
        waiting = get('stepper/tile_active') and not get('stepper/held[0]') and not get('stepper/held[1]')
        status = get(bit)
        expected_next = 1 if waiting or (status and not (clear and get('request_data[4]'))) else 0
        read = perform and not get('request_write') and address == 1
        expected_capture = ((a0_value >> row) & 1) | (1 if read and status else 0)
        if revision == 'a0':
            expected_next, expected_capture = 0, (a0_value >> row) & 1
        errors['next'] += ((next_value >> row) & 1) != expected_next
        errors['capture'] += ((capture_value >> row) & 1) != expected_capture
    for name, count in errors.items():
        if count:
            failures.append(f"status {name}: {count} mismatches")
    return failures


if __name__ == '__main__':
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__)
    revision = sys.argv[4] if len(sys.argv) == 5 else 'b0'
    for path in sys.argv[1:4]:
        if not os.path.isfile(path) or not os.path.getsize(path):
            raise SystemExit(f"B0 CONES FAIL: cannot read {path}")
    FUNCTIONS = liberty_functions(os.path.join(os.environ['FLOW_HOME'],
                                               'platforms/sky130hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib'))
    random.seed(7)
    a0 = Netlist(sys.argv[1])
    b0 = Netlist(sys.argv[2])
    spares = {}
    for line in open(sys.argv[3]):
        fields = line.split()
        if len(fields) == 3 and fields[2] in ('rounding', 'status_bit'):
            spares[fields[0]] = (fields[1], fields[2])
    failures = []
    for lane in (0, 1):
        failures += check_rounding(b0, lane, revision == 'b0')
    failures += check_status(a0, b0, spares, revision)
    for failure in failures:
        print(failure)
    if failures:
        print(f"B0 CONES FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"B0 CONES PASS: both lanes' opacity update and the status bit on {VECTORS} random vectors")
