#!/usr/bin/env python3
"""Bit-exact reference model of the Weser-VR renderer."""

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

TILE_RAYS = 256
BRICK_BEATS = 512
BRICK_PITCH = 15
INSIDE_LIMIT = BRICK_PITCH << 8
POSITION_MASK = (1 << 20) - 1
ROUNDING_MODES = ("A0", "B0")

# parameter registers: address, name, reset value, implemented bits
PARAMETER_REGISTERS = {
    0x20: ("ORIGIN_X", 0x00000, 0xFFFFF),
    0x24: ("ORIGIN_Y", 0x00000, 0xFFFFF),
    0x28: ("ORIGIN_Z", 0x00000, 0xFFFFF),
    0x30: ("PIXEL_U_X", 0x0100, 0xFFFF),
    0x34: ("PIXEL_U_Y", 0x0000, 0xFFFF),
    0x38: ("PIXEL_U_Z", 0x0000, 0xFFFF),
    0x40: ("PIXEL_V_X", 0x0000, 0xFFFF),
    0x44: ("PIXEL_V_Y", 0x0100, 0xFFFF),
    0x48: ("PIXEL_V_Z", 0x0000, 0xFFFF),
    0x50: ("STEP_X", 0x0000, 0xFFFF),
    0x54: ("STEP_Y", 0x0000, 0xFFFF),
    0x58: ("STEP_Z", 0x0100, 0xFFFF),
    0x60: ("RAY_LENGTH", 0x000, 0x7FF),
    0x64: ("OPACITY_RAMP", 0x0000, 0xFFFF),
    0x68: ("OPACITY_THRESHOLD", 0x100, 0x1FF),
    0x6C: ("DEPTH_DECAY", 0x00, 0xFF),
}
REGISTER_ADDRESS = {name: address for address, (name, _, _) in PARAMETER_REGISTERS.items()}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def lerp(a, b, fraction):
    return a + (((b - a) * fraction) >> 8)


def opacity_step(opacity, alpha, rounding):
    product = (256 - opacity) * alpha
    increment = (product >> 8) & 0xFF
    carry = (product >> 7) & 1 if rounding == "B0" else 0
    return increment, opacity + increment + carry


def alpha_of(value, low, slope):
    return min(255, (max(0, value - low) * slope) >> 4)


def depth_weight(depth, decay):
    return 255 - min(255, (depth * decay) >> 6)


def weighted_intensity(value, weight):
    return ((255 - value) * weight) >> 8


@dataclass
class Parameters:
    origin: tuple
    pixel_u: tuple
    pixel_v: tuple
    step: tuple
    ray_length: int
    opacity_low: int
    opacity_slope: int
    opacity_threshold: int
    depth_decay: int

    @classmethod
    def from_registers(cls, registers):
        def vector(*names):
            return tuple(registers[REGISTER_ADDRESS[name]] for name in names)

        # 0 and 1024 are the same length, and the 10-bit depth index has no room for more
        length = registers[REGISTER_ADDRESS["RAY_LENGTH"]]
        if length > 1024:
            raise ValueError(f"RAY_LENGTH {length} is above 1024")
        ramp = registers[REGISTER_ADDRESS["OPACITY_RAMP"]]
        return cls(
            origin=vector("ORIGIN_X", "ORIGIN_Y", "ORIGIN_Z"),
            pixel_u=vector("PIXEL_U_X", "PIXEL_U_Y", "PIXEL_U_Z"),
            pixel_v=vector("PIXEL_V_X", "PIXEL_V_Y", "PIXEL_V_Z"),
            step=vector("STEP_X", "STEP_Y", "STEP_Z"),
            ray_length=length or 1024,
            opacity_low=ramp & 0xFF,
            opacity_slope=ramp >> 8,
            opacity_threshold=registers[REGISTER_ADDRESS["OPACITY_THRESHOLD"]],
            depth_decay=registers[REGISTER_ADDRESS["DEPTH_DECAY"]],
        )

    def position(self, ray, depth):
        px = ray & 15
        py = ray >> 4
        return tuple(
            (signed(origin, 20) + px * signed(u, 16) + py * signed(v, 16) + depth * signed(step, 16))
            & POSITION_MASK
            for origin, u, v, step in zip(self.origin, self.pixel_u, self.pixel_v, self.step)
        )


def reset_registers():
    return {address: reset for address, (_, reset, _) in PARAMETER_REGISTERS.items()}


@dataclass
class RegisterWrite:
    tile: int
    when: int
    address: int
    data: int

    def encode(self):
        return (self.tile << 48) | (self.when << 40) | (self.address << 32) | self.data

    @classmethod
    def decode(cls, word):
        return cls((word >> 48) & 0xFF, (word >> 40) & 0xFF, (word >> 32) & 0xFF, word & 0xFFFFFFFF)


def tile_parameters(writes, tile_count):
    # a write with when 1 is performed during its tile and reaches the shadow set of the next
    for write in writes:
        if write.when not in (0, 1):
            raise ValueError(f"write {write} has when {write.when}")
    ordered = sorted(writes, key=lambda write: (write.tile, write.when))
    registers = reset_registers()
    result = []
    for tile in range(tile_count):
        for write in ordered:
            if write.tile + write.when == tile and write.address in PARAMETER_REGISTERS:
                registers[write.address] = write.data & PARAMETER_REGISTERS[write.address][2]
        result.append(Parameters.from_registers(registers))
    return result


class Brick:
    """Voxels of one brick, kept in the bank layout that the loader writes."""

    def __init__(self, header, banks, tlast_error=False):
        self.header = header
        self.banks = banks
        self.tlast_error = tlast_error

    @property
    def index(self):
        return (self.header & 15, (self.header >> 4) & 15, (self.header >> 8) & 15)

    @property
    def tile_first(self):
        return bool(self.header >> 12 & 1)

    @property
    def tile_last(self):
        return bool(self.header >> 13 & 1)

    @staticmethod
    def header_of(index, tile_first, tile_last):
        bx, by, bz = index
        return bx | (by << 4) | (bz << 8) | (int(tile_first) << 12) | (int(tile_last) << 13)

    @classmethod
    def from_voxels(cls, index, voxel, tile_first, tile_last):
        banks = [bytearray(BRICK_BEATS) for _ in range(8)]
        for z in range(16):
            for y in range(16):
                for x in range(16):
                    bank = ((z & 1) << 2) | ((y & 1) << 1) | (x & 1)
                    address = ((z >> 1) << 6) | ((y >> 1) << 3) | (x >> 1)
                    banks[bank][address] = voxel(x, y, z)
        return cls(cls.header_of(index, tile_first, tile_last), banks)

    @classmethod
    def from_beats(cls, beats):
        header = beats[0][1]
        banks = [bytearray(BRICK_BEATS) for _ in range(8)]
        tlast_error = False
        for number, (tlast, _, data) in enumerate(beats):
            tlast_error |= bool(tlast) != (number == BRICK_BEATS - 1)
            for byte in range(8):
                banks[byte][number] = (data >> (8 * byte)) & 0xFF
        return cls(header, banks, tlast_error)

    def beats(self):
        result = []
        for number in range(BRICK_BEATS):
            data = 0
            for byte in range(8):
                data |= self.banks[byte][number] << (8 * byte)
            tuser = self.header if number == 0 else 0
            result.append((int(number == BRICK_BEATS - 1), tuser, data))
        return result

    def corner(self, base, corner):
        # bank and address of corner {dz, dy, dx} as the bank reader forms them
        x0, y0, z0 = base
        bank = corner ^ (((z0 & 1) << 2) | ((y0 & 1) << 1) | (x0 & 1))
        xb = (x0 >> 1) + ((x0 & 1) & (~bank & 1))
        yb = (y0 >> 1) + ((y0 & 1) & (~bank >> 1 & 1))
        zb = (z0 >> 1) + ((z0 & 1) & (~bank >> 2 & 1))
        return self.banks[bank][(zb << 6) | (yb << 3) | xb]

    def local(self, position):
        return tuple(
            (coordinate - ((BRICK_PITCH * index) << 8)) & POSITION_MASK
            for coordinate, index in zip(position, self.index)
        )

    def contains(self, position):
        return all(coordinate < INSIDE_LIMIT for coordinate in self.local(position))

    def sample(self, position):
        lx, ly, lz = self.local(position)
        base = (lx >> 8, ly >> 8, lz >> 8)
        value = [self.corner(base, corner) for corner in range(8)]
        x_lerps = [lerp(value[4 * dz + 2 * dy], value[4 * dz + 2 * dy + 1], lx & 0xFF)
                   for dz in range(2) for dy in range(2)]
        y_lerps = [lerp(x_lerps[2 * dz], x_lerps[2 * dz + 1], ly & 0xFF) for dz in range(2)]
        return lerp(y_lerps[0], y_lerps[1], lz & 0xFF)


@dataclass
class RayState:
    k_next: int = 0
    terminated: bool = False
    opacity: int = 0
    maximum: int = 0
    maximum_depth: int = 0
    minimum: int = 255
    minimum_depth: int = 0
    sum: int = 0
    count: int = 0
    color: int = 0

    def pixel(self):
        average = self.sum // self.count if self.count else 0
        return (
            self.maximum
            | (self.minimum << 8)
            | (average << 16)
            | ((self.color >> 8) << 24)
            | (self.maximum_depth << 32)
            | (self.minimum_depth << 42)
            | (self.opacity << 52)
            | (int(self.terminated) << 61)
            | (int(self.count > 0) << 62)
        )


def decode_pixel(pixel):
    return {
        "maximum": pixel & 0xFF,
        "minimum": (pixel >> 8) & 0xFF,
        "average": (pixel >> 16) & 0xFF,
        "composite": (pixel >> 24) & 0xFF,
        "maximum_depth": (pixel >> 32) & 0x3FF,
        "minimum_depth": (pixel >> 42) & 0x3FF,
        "opacity": (pixel >> 52) & 0x1FF,
        "terminated": (pixel >> 61) & 1,
        "hit": (pixel >> 62) & 1,
        "reserved": pixel >> 63,
    }


def apply_sample(state, value, depth, parameters, rounding):
    alpha = alpha_of(value, parameters.opacity_low, parameters.opacity_slope)
    weight = depth_weight(depth, parameters.depth_decay)
    intensity = weighted_intensity(value, weight)
    increment, state.opacity = opacity_step(state.opacity, alpha, rounding)
    state.terminated = state.opacity >= parameters.opacity_threshold
    state.color += increment * intensity
    if value > state.maximum:
        state.maximum = value
        state.maximum_depth = depth
    if value < state.minimum:
        state.minimum = value
        state.minimum_depth = depth
    state.sum += value
    state.count += 1


@dataclass
class Segment:
    tile: int
    brick: int
    ray: int
    first: int
    count: int
    terminated: bool
    # the segment's last sample by geometry or by RAY_LENGTH, whether or not it terminated
    ends_at_exit: bool
    ends_at_length: bool


@dataclass
class Rendering:
    pixels: list = field(default_factory=list)
    segments: list = field(default_factory=list)
    states: list = field(default_factory=list)
    parameters: list = field(default_factory=list)
    passed_over: int = 0
    stream_errors: int = 0


def split_tiles(bricks):
    tiles = []
    current = None
    for brick in bricks:
        if brick.tile_first:
            if current is not None:
                raise ValueError("tile_first before the previous tile ended")
            current = []
        elif current is None:
            raise ValueError("brick outside a tile")
        current.append(brick)
        if brick.tile_last:
            tiles.append(current)
            current = None
    if current is not None:
        raise ValueError("last tile has no tile_last brick")
    return tiles


def render(bricks, writes, rounding="A0"):
    if rounding not in ROUNDING_MODES:
        raise ValueError(f"rounding {rounding}")
    tiles = split_tiles(bricks)
    parameters = tile_parameters(writes, len(tiles))
    for write in writes:
        if write.when == 1 and write.tile < len(tiles) and len(tiles[write.tile]) < 2:
            raise ValueError(f"write {write} needs a tile of two bricks at least")
    result = Rendering(parameters=parameters)
    for tile, (tile_bricks, view) in enumerate(zip(tiles, parameters)):
        states = [RayState() for _ in range(TILE_RAYS)]
        for number, brick in enumerate(tile_bricks):
            result.stream_errors += brick.tlast_error
            for ray, state in enumerate(states):
                if state.terminated or state.k_next >= view.ray_length:
                    continue
                position = view.position(ray, state.k_next)
                if not brick.contains(position):
                    result.passed_over += 1
                    continue
                first = state.k_next
                while True:
                    apply_sample(state, brick.sample(position), state.k_next, view, rounding)
                    state.k_next += 1
                    position = view.position(ray, state.k_next)
                    at_exit = not brick.contains(position)
                    at_length = state.k_next >= view.ray_length
                    if state.terminated or at_exit or at_length:
                        break
                result.segments.append(Segment(tile, number, ray, first, state.k_next - first,
                                               state.terminated, at_exit, at_length))
        result.states.append(states)
        result.pixels.extend(state.pixel() for state in states)
    return result


def summarize(rendering):
    ends = [segment for segment in rendering.segments if segment.terminated]
    lengths = [segment.count for segment in rendering.segments]
    rays = [(state, view) for states, view in zip(rendering.states, rendering.parameters) for state in states]
    return {
        "samples": sum(lengths),
        "segments": len(lengths),
        "shortest_segment": min(lengths, default=0),
        "longest_segment": max(lengths, default=0),
        "terminated": sum(state.terminated for state, _ in rays),
        "terminated_at_exit": sum(segment.ends_at_exit for segment in ends),
        "terminated_at_length": sum(segment.ends_at_length for segment in ends),
        "cut_by_length": sum(not state.terminated and state.k_next >= view.ray_length for state, view in rays),
        "no_hit": sum(state.count == 0 for state, _ in rays),
        "passed_over": rendering.passed_over,
        "stream_errors": rendering.stream_errors,
    }


def read_hex(path, digits):
    words = []
    for number, line in enumerate(Path(path).read_text().split("\n"), 1):
        line = line.strip()
        if not line:
            continue
        if len(line) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        words.append(int(line, 16))
    return words


def write_hex(path, words, digits):
    Path(path).write_text("".join(f"{word:0{digits}x}\n" for word in words))


def read_beats(path):
    return [((word >> 80) & 1, (word >> 64) & 0xFFFF, word & ((1 << 64) - 1)) for word in read_hex(path, 21)]


def encode_beats(bricks):
    return [(tlast << 80) | (tuser << 64) | data for brick in bricks for tlast, tuser, data in brick.beats()]


def bricks_from_beats(beats):
    if len(beats) % BRICK_BEATS:
        raise ValueError(f"{len(beats)} beats is not a whole number of bricks")
    return [Brick.from_beats(beats[start:start + BRICK_BEATS]) for start in range(0, len(beats), BRICK_BEATS)]


def check_case(folder, rounding, output):
    folder = Path(folder)
    beats = read_beats(folder / "voxels.hex")
    writes = [RegisterWrite.decode(word) for word in read_hex(folder / "writes.hex", 14)]
    rendering = render(bricks_from_beats(beats), writes, rounding)
    tiles = len(rendering.states)
    if output:
        write_hex(output, rendering.pixels, 16)
        print(f"{folder.name}: {len(rendering.pixels)} pixels in {rounding} written to {output}")
        return 0

    failures = []
    meta = read_hex(folder / "meta.hex", 8)
    expected = read_hex(folder / "pixels.hex", 16)
    counts = (len(beats), len(expected), len(writes), tiles)
    if meta != list(counts):
        failures.append(f"meta.hex {meta} does not match the files {list(counts)}")
    if len(expected) != len(rendering.pixels):
        failures.append(f"{len(expected)} expected pixels, model gives {len(rendering.pixels)}")
    mismatches = [number for number, (want, got) in enumerate(zip(expected, rendering.pixels)) if want != got]
    for number in mismatches[:8]:
        want = decode_pixel(expected[number])
        got = decode_pixel(rendering.pixels[number])
        fields = ", ".join(f"{name} {want[name]} / {got[name]}" for name in want if want[name] != got[name])
        failures.append(f"tile {number // TILE_RAYS} ray {number % TILE_RAYS}: file / model: {fields}")
    if len(mismatches) > 8:
        failures.append(f"{len(mismatches) - 8} more pixels differ")

    summary = summarize(rendering)
    print(f"{folder.name}: {len(beats)} beats, {tiles} tiles, {len(rendering.pixels)} pixels, "
          f"{summary['samples']} samples, {summary['terminated']} terminated, rounding {rounding}")
    if summary["stream_errors"]:
        print(f"  {summary['stream_errors']} bricks with a misplaced tlast")
    for failure in failures:
        print(f"  FAIL {failure}")
    print(f"{folder.name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Render a Weser-VR test case and compare it with its pixels.")
    parser.add_argument("--case", required=True, help="case folder with voxels.hex, writes.hex and pixels.hex")
    parser.add_argument("--rounding", choices=ROUNDING_MODES, default="A0")
    parser.add_argument("--output", help="write the rendered pixels to this file instead of comparing")
    arguments = parser.parse_args()
    return check_case(arguments.case, arguments.rounding, arguments.output)


if __name__ == "__main__":
    sys.exit(main())
