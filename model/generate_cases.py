#!/usr/bin/env python3
"""Write the Weser-VR test cases into tests/cases from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from weser_vr_model import (  # noqa: E402
    REGISTER_ADDRESS,
    TILE_RAYS,
    Brick,
    RegisterWrite,
    encode_beats,
    render,
    split_tiles,
    summarize,
    tile_parameters,
    write_hex,
)

REPOSITORY = Path(__file__).resolve().parent.parent
MAXIMUM_BEATS = 16384
MAXIMUM_PIXELS = 4096
MAXIMUM_WRITES = 256


class Volume:
    def __init__(self, bricks):
        self.bricks = bricks
        self.size = tuple(15 * count + 1 for count in bricks)
        self.data = bytearray(self.size[0] * self.size[1] * self.size[2])

    def offset(self, x, y, z):
        return x + self.size[0] * (y + self.size[1] * z)

    def __getitem__(self, point):
        return self.data[self.offset(*point)]

    def __setitem__(self, point, value):
        self.data[self.offset(*point)] = max(0, min(255, value))

    def points(self):
        for z in range(self.size[2]):
            for y in range(self.size[1]):
                for x in range(self.size[0]):
                    yield x, y, z

    def fill(self, function):
        for point in self.points():
            self[point] = function(*point)

    def brick(self, index, tile_first=False, tile_last=False):
        bx, by, bz = index

        def voxel(x, y, z):
            return self[15 * bx + x, 15 * by + y, 15 * bz + z]

        return Brick.from_voxels(index, voxel, tile_first, tile_last)

    def indices(self):
        return [(bx, by, bz) for bz in range(self.bricks[2]) for by in range(self.bricks[1])
                for bx in range(self.bricks[0])]


def smooth_noise(rng, size, spacing, low, high):
    # integer value noise, so the data do not depend on floating-point rounding
    dimensions = [size_axis // spacing + 2 for size_axis in size]
    lattice = [[[rng.randint(low, high) for _ in range(dimensions[0])] for _ in range(dimensions[1])]
               for _ in range(dimensions[2])]
    scale = spacing ** 3

    def value(x, y, z):
        cx, tx = divmod(x, spacing)
        cy, ty = divmod(y, spacing)
        cz, tz = divmod(z, spacing)
        total = 0
        for dz in range(2):
            wz = tz if dz else spacing - tz
            for dy in range(2):
                wy = ty if dy else spacing - ty
                for dx in range(2):
                    wx = tx if dx else spacing - tx
                    total += wx * wy * wz * lattice[cz + dz][cy + dy][cx + dx]
        return total // scale

    return value


def front_to_back(indices, step, rng=None):
    # each coordinate moves one way along a ray, so the signed index sum rises from brick to brick
    signs = [(component > 0) - (component < 0) for component in step]
    keyed = [(sum(sign * index for sign, index in zip(signs, brick)), rng.random() if rng else 0, brick)
             for brick in indices]
    return [brick for _, _, brick in sorted(keyed)]


def tile_bricks(volume, order):
    return [volume.brick(index, number == 0, number == len(order) - 1) for number, index in enumerate(order)]


def q8(value):
    return int(round(value * 256))


def parameter_writes(tile, when=0, **values):
    return [RegisterWrite(tile, when, REGISTER_ADDRESS[name], data & 0xFFFFFFFF) for name, data in values.items()]


def view_writes(tile, origin, pixel_u, pixel_v, step, when=0):
    values = {}
    for axis, suffix in enumerate("XYZ"):
        values[f"ORIGIN_{suffix}"] = origin[axis]
        values[f"PIXEL_U_{suffix}"] = pixel_u[axis]
        values[f"PIXEL_V_{suffix}"] = pixel_v[axis]
        values[f"STEP_{suffix}"] = step[axis]
    return parameter_writes(tile, when, **values)


def shading_writes(tile, ray_length, low, slope, threshold, decay, when=0):
    return parameter_writes(tile, when, RAY_LENGTH=ray_length, OPACITY_RAMP=low | (slope << 8),
                            OPACITY_THRESHOLD=threshold, DEPTH_DECAY=decay)


def oblique_view(direction, spacing, center, back):
    # pixel vectors across the step, the grid centred `back` voxels behind `center`
    length = math.sqrt(sum(component * component for component in direction))
    unit = [component / length for component in direction]
    helper = [0.0, 0.0, 1.0] if abs(unit[2]) < 0.9 else [1.0, 0.0, 0.0]
    across = [unit[1] * helper[2] - unit[2] * helper[1], unit[2] * helper[0] - unit[0] * helper[2],
              unit[0] * helper[1] - unit[1] * helper[0]]
    norm = math.sqrt(sum(component * component for component in across))
    across = [component / norm for component in across]
    up = [unit[1] * across[2] - unit[2] * across[1], unit[2] * across[0] - unit[0] * across[2],
          unit[0] * across[1] - unit[1] * across[0]]
    origin = [center[axis] - back * unit[axis] - 7.5 * spacing * (across[axis] + up[axis]) for axis in range(3)]
    return ([q8(value) for value in origin], [q8(spacing * value) for value in across],
            [q8(spacing * value) for value in up], [q8(value) for value in direction])


class Case:
    def __init__(self, name, purpose):
        self.name = name
        self.purpose = purpose
        self.bricks = []
        self.writes = []
        self.checks = []

    def require(self, condition, message):
        self.checks.append((bool(condition), message))


def terminating_samples(rendering):
    return {(segment.tile, segment.ray): segment for segment in rendering.segments if segment.terminated}


def value_behind(case, tile, ray, depth):
    # the sample after a termination, as it would be read if it were wrongly counted
    view = tile_parameters(case.writes, tile + 1)[tile]
    position = view.position(ray, depth)
    for brick in split_tiles(case.bricks)[tile]:
        if brick.contains(position):
            return brick.sample(position)
    return None


def workload():
    case = Case("workload", "Sustained rendering for the throughput figure and the power activity. "
                "One tile of seven bricks stacked along z is viewed along z with a unit step. "
                "Every ray has 15 samples in each brick and none terminates "
                "(``OPACITY_THRESHOLD`` 511).")
    rng = random.Random(1001)
    volume = Volume((1, 1, 7))
    base = smooth_noise(rng, volume.size, 5, 20, 235)
    volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-8, 8))
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (q8(0.25), q8(0.25), 0), (q8(0.9375), 0, 0), (0, q8(0.9375), 0), (0, 0, q8(1.0)))
                   + shading_writes(0, 0, 48, 2, 511, 96))
    return case


def terminate():
    case = Case("terminate", "Termination inside a segment and at its last sample, and the ``RAY_LENGTH`` "
                "cut. Each column holds a dim background and then a wall whose value rises with depth, "
                "so the sample right behind a terminating one is brighter and a sample counted past "
                "termination shows in the maximum, its depth, the average and the composite. The wall "
                "depth varies over the tile, so terminations fall at every depth of the three bricks, "
                "including the last sample of a brick, and rays whose wall lies beyond "
                "``RAY_LENGTH`` 40 are cut.")
    rng = random.Random(2002)
    volume = Volume((1, 1, 3))
    wall = smooth_noise(rng, (16, 16, 1), 4, 0, 52)
    background = smooth_noise(rng, volume.size, 3, 10, 58)

    def value(x, y, z):
        depth = z - wall(x, y, 0)
        if depth < 0:
            return background(x, y, z)
        return 100 + 30 * depth + rng.randint(0, 5)

    volume.fill(value)
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (q8(0.5), q8(0.5), 0), (q8(0.875), 0, 0), (0, q8(0.875), 0), (0, 0, q8(1.0)))
                   + shading_writes(0, 40, 60, 20, 230, 160))
    return case


def oblique():
    case = Case("oblique", "Oblique views of a volume of 2x2x2 bricks in three tiles. Every step has three "
                "non-zero components of mixed signs, and every tile sends all eight bricks front to back "
                "for its own step, so rays pass over the bricks they miss and segments have many lengths. "
                "Each tile has its own view and shading. The negative vector components are written "
                "sign-extended to 32 bits. Two writes with when 1 during tile 1 (``OPACITY_RAMP`` and "
                "``DEPTH_DECAY``) must change tile 2 and leave tile 1 as it is.")
    rng = random.Random(3003)
    volume = Volume((2, 2, 2))
    base = smooth_noise(rng, volume.size, 4, 0, 255)
    volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-12, 12))

    steps = [(0.59, -0.43, 0.66), (-0.66, 0.47, 0.55), (0.51, 0.62, -0.47)]
    shading = [(0, 70, 12, 240, 80), (30, 50, 16, 300, 40), (0, 90, 10, 220, 200)]
    for tile, step in enumerate(steps):
        origin, pixel_u, pixel_v, step = oblique_view(step, 1.05, (15.0, 15.0, 15.0), 5.0)
        case.writes += view_writes(tile, origin, pixel_u, pixel_v, step)
        if tile < 2:
            case.writes += shading_writes(tile, *shading[tile])
        order = front_to_back(volume.indices(), step, rng)
        case.bricks += tile_bricks(volume, order)

    # the when 1 writes carry tile 2's shading; tile 2 sets only its length and threshold itself
    length, low, slope, threshold, decay = shading[2]
    case.writes += parameter_writes(1, 1, OPACITY_RAMP=low | (slope << 8), DEPTH_DECAY=decay)
    case.writes += parameter_writes(2, 0, RAY_LENGTH=length, OPACITY_THRESHOLD=threshold)
    return case


def late_rays():
    case = Case("late_rays", "A tile in which all rays but two terminate in the first of four bricks. "
                "Rays 68 and 204 sample single voxel columns (fractions 0 in x and y) that stay "
                "transparent in the first brick, so they are the only rays set up in bricks 1 to 3. "
                "Ray 68 terminates in the last brick and ray 204 runs to the end of the volume.")
    rng = random.Random(4004)
    volume = Volume((1, 1, 4))
    base = smooth_noise(rng, volume.size, 4, 90, 250)
    volume.fill(base)
    for z in range(volume.size[2]):
        if z <= 15:
            volume[4, 4, z] = rng.randint(0, 9)
            volume[11, 11, z] = rng.randint(0, 9)
        else:
            volume[4, 4, z] = rng.randint(11, 24) if z < 50 else 120 + 10 * (z - 50)
            volume[11, 11, z] = rng.randint(10, 16)
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (q8(0.5), q8(0.5), 0), (q8(0.875), 0, 0), (0, q8(0.875), 0), (0, 0, q8(1.0)))
                   + shading_writes(0, 0, 10, 24, 250, 30))
    return case


def random_views():
    case = Case("random", "Two tiles with seeded random views over a volume of 2x2x2 bricks of random data. "
                "Steps are shorter than one voxel with random signs, pixel vectors are random and not "
                "orthogonal, and ``RAY_LENGTH`` and the shading are random. Some rays start outside the "
                "volume and are never sampled.")
    rng = random.Random(5005)
    volume = Volume((2, 2, 2))
    base = smooth_noise(rng, volume.size, 3, 0, 255)
    volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-40, 40))
    for tile in range(2):
        while True:
            step = [rng.choice((-1, 1)) * rng.randint(30, 200) for _ in range(3)]
            if sum(component * component for component in step) < 250 * 250:
                break
        pixel_u = [rng.randint(-300, 300) for _ in range(3)]
        pixel_v = [rng.randint(-300, 300) for _ in range(3)]
        origin = [rng.randint(q8(4.0), q8(26.0)) - 7 * (pixel_u[axis] + pixel_v[axis]) for axis in range(3)]
        case.writes += view_writes(tile, origin, pixel_u, pixel_v, step)
        case.writes += shading_writes(tile, rng.randint(6, 40), rng.randint(0, 120), rng.randint(4, 48),
                                      rng.randint(120, 320), rng.randint(0, 255))
        case.bricks += tile_bricks(volume, front_to_back(volume.indices(), step, rng))
    return case


def tiles():
    case = Case("tiles", "Three tiles of two bricks each with the same parameters and new data in every "
                "tile. The testbench holds the pixel stream off across a tile change with this case.")
    rng = random.Random(6006)
    case.writes = (view_writes(0, (q8(0.25), q8(0.25), q8(0.125)), (q8(0.9375), 0, 0), (0, q8(0.9375), 0),
                               (0, 0, q8(1.0)))
                   + shading_writes(0, 0, 40, 5, 240, 64))
    for _ in range(3):
        volume = Volume((1, 1, 2))
        base = smooth_noise(rng, volume.size, 4, 10, 245)
        volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-10, 10))
        case.bricks += tile_bricks(volume, volume.indices())
    return case


def short():
    case = Case("short", "One tile of one brick (``tile_first`` and ``tile_last`` both set) with the view "
                "registers at their reset values. Rays with ``px`` or ``py`` 15 start on the brick's far "
                "face, which belongs to the next brick, so they get no sample.")
    rng = random.Random(7007)
    volume = Volume((1, 1, 1))
    volume.fill(smooth_noise(rng, volume.size, 3, 0, 255))
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = parameter_writes(0, OPACITY_RAMP=30 | (5 << 8), OPACITY_THRESHOLD=200, DEPTH_DECAY=40)
    return case


def early_exit():
    case = Case("early_exit", "A tile of four bricks stacked along z, viewed obliquely so that the rays drift "
                "towards the high x face. A dense blob in the second brick terminates ray 5 and its "
                "neighbours there, and the rays that start at high x leave the volume before the last "
                "brick, so many rays get no segment in it. Rays with ``py`` 15 start outside the volume "
                "and are never sampled. Each tile must still give 256 pixels in ray order.")
    rng = random.Random(8008)
    volume = Volume((1, 1, 4))
    base = smooth_noise(rng, volume.size, 5, 0, 70)

    def value(x, y, z):
        blob = (x - 6) ** 2 + (y - 2) ** 2 * 4 + (z - 21) ** 2
        return base(x, y, z) + (200 if blob < 40 else 0)

    volume.fill(value)
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (q8(0.5), q8(0.5), q8(0.25)), (q8(0.875), 0, 0), (0, q8(0.98), 0),
                               (q8(0.15), q8(0.05), q8(0.9)))
                   + shading_writes(0, 0, 60, 24, 240, 50))
    return case


def rounding():
    case = Case("rounding", "Opacity that reaches exactly 1.0 (256) with revision B0 rounding. The view is "
                "axis-aligned with unit vectors and a unit step from the origin, so every sample lies on a "
                "voxel and ``OPACITY_RAMP`` 0x1000 makes alpha equal to the voxel value. Column (0, 0) starts "
                "with 200 and 255, which gives 200 + 55 + 1 = 256 in B0 and 255 in A0. The other columns start "
                "with random pairs of high values. Tile 0 keeps the reset threshold of 256, which only B0 "
                "reaches, and tile 1 renders the same brick with threshold 511, so a ray at 256 stays there "
                "while its samples are still counted. Expected pixels of both roundings are given.")
    rng = random.Random(9009)
    volume = Volume((1, 1, 1))

    def value(x, y, z):
        if (x, y) == (0, 0):
            return (200, 255)[z] if z < 2 else 100 + 5 * z
        if z == 0:
            return rng.randint(120, 254)
        if z < 4:
            return rng.randint(200, 255)
        return rng.randint(0, 255)

    volume.fill(value)
    brick = volume.brick((0, 0, 0), True, True)
    case.bricks = [brick, brick]
    case.writes = (parameter_writes(0, OPACITY_RAMP=0x1000, DEPTH_DECAY=20)
                   + parameter_writes(1, OPACITY_THRESHOLD=511))
    return case


def low_threshold():
    case = Case("low_threshold", "Terminations below an opacity of 192, where bit 6 of the opacity is 0 "
                "(every other case terminates at 194 or more in A0, where bits 6 and 7 are 1). One brick of "
                "smooth random data is viewed along z with a unit step and rendered in two tiles. Tile 0 "
                "has ``OPACITY_THRESHOLD`` 150 and a gentle ``OPACITY_RAMP``, so rays stop at 150 to 166 "
                "after 5 to 14 samples. Tile 1 renders the same brick with threshold 40, so rays stop "
                "below 128 after one to four samples. Every termination has a sample behind it in its "
                "segment, which reaches the lane after the termination and must leave the opacity as it is.")
    rng = random.Random(13013)
    volume = Volume((1, 1, 1))
    base = smooth_noise(rng, volume.size, 4, 60, 250)
    volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-10, 10))
    brick = volume.brick((0, 0, 0), True, True)
    case.bricks = [brick, brick]
    case.writes = (view_writes(0, (q8(0.5), q8(0.5), 0), (q8(0.875), 0, 0), (0, q8(0.875), 0), (0, 0, q8(1.0)))
                   + shading_writes(0, 0, 40, 4, 150, 64)
                   + parameter_writes(1, OPACITY_THRESHOLD=40))
    return case


def view_change():
    case = Case("view_change", "Two tiles of two bricks over the same volume of 1x1x2 bricks, with a new "
                "view, opacity ramp and depth decay for the second tile. Tile 0 looks along +z with a unit "
                "step and tile 1 along -z with a step of 0.75 and sheared pixel vectors. Every parameter "
                "of tile 1 is written with when 1 during tile 0. The ``tiles`` run performs these "
                "writes while tile 0's last brick renders and tile 1's first brick is already loaded.")
    rng = random.Random(10010)
    volume = Volume((1, 1, 2))
    base = smooth_noise(rng, volume.size, 4, 0, 255)
    volume.fill(lambda x, y, z: base(x, y, z) + rng.randint(-10, 10))
    forward = (0, 0, q8(1.0))
    backward = (q8(0.05), q8(-0.04), q8(-0.75))
    case.writes = (view_writes(0, (q8(0.25), q8(0.25), 0), (q8(0.9375), 0, 0), (0, q8(0.9375), 0), forward)
                   + shading_writes(0, 0, 40, 6, 250, 64))
    case.writes += view_writes(0, (q8(0.5), q8(0.75), q8(29.5)), (q8(0.875), q8(0.05), 0),
                               (q8(-0.05), q8(0.875), 0), backward, when=1)
    case.writes += parameter_writes(0, 1, OPACITY_RAMP=90 | (14 << 8), DEPTH_DECAY=180)
    case.bricks = tile_bricks(volume, volume.indices())
    case.bricks += tile_bricks(volume, front_to_back(volume.indices(), backward))
    return case


def crossing():
    case = Case("crossing", "Rays 10, 11 and 12 are the only rays open in the second of three bricks, and "
                "only ray 12 crosses into the third. The view is along z with a step of 1/32 voxel, so a "
                "ray has 480 samples in a brick, and it starts at z = 14.875, so the first brick holds only "
                "4 samples of each ray, and every other ray terminates there. Ray 11 terminates early in "
                "the second brick and ray 10 late, so lane B is free while lane A still runs ray 12 in "
                "the second brick. Ray 12 leaves the volume at its far face.")
    rng = random.Random(11011)
    volume = Volume((1, 1, 3))

    def value(x, y, z):
        if y == 0 and x in (10, 11, 12):
            if x == 10 and 28 <= z:
                return 250
            if x == 11 and 18 <= z:
                return 250
            return rng.randint(0, 30)
        return 255 if z < 16 else rng.randint(0, 255)

    volume.fill(value)
    case.bricks = tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (0, 0, q8(14.875)), (q8(1.0), 0, 0), (0, q8(1.0), 0), (0, 0, 8))
                   + shading_writes(0, 0, 40, 16, 200, 2))
    return case


# eight rays of one row in each tile, the two lowest ending late in the second brick
CROSSING_GROUPS = ((3, 7), (7, 0), (12, 0), (14, 7))


def crossing_groups():
    case = Case("crossing_groups", "Four tiles shaped like ``crossing``, each with eight open rays in one row "
                "of the second brick (rays 55 to 62, 112 to 119, 192 to 199 and 231 to 238). The two lowest "
                "rays of each group terminate late in the second brick, and the six others cross into the "
                "third, which ``RAY_LENGTH`` 560 ends. The upper five of them are still on the lanes or "
                "queued when the third brick is taken, so the scoreboard mark of each of those 20 rays must "
                "keep set-up off the ray until its write-back.")
    rng = random.Random(12012)
    for row, column in CROSSING_GROUPS:
        volume = Volume((1, 1, 3))
        late = {column: 25, column + 1: 24}
        group = range(column, column + 8)

        def value(x, y, z):
            if y == row and x in group:
                if x in late and z >= late[x]:
                    return 250
                return rng.randint(0, 30)
            return 255 if z < 16 else rng.randint(0, 255)

        volume.fill(value)
        case.bricks += tile_bricks(volume, volume.indices())
    case.writes = (view_writes(0, (0, 0, q8(14.875)), (q8(1.0), 0, 0), (0, q8(1.0), 0), (0, 0, 8))
                   + shading_writes(0, 560, 40, 16, 200, 2))
    return case


def case_length(case):
    return tile_parameters(case.writes, 1)[0].ray_length


def assess(case, rendering, summary):
    tile_count = len(rendering.states)
    terminations = terminating_samples(rendering)
    brighter = 0
    for (tile, ray), segment in terminations.items():
        last = segment.first + segment.count - 1
        behind = value_behind(case, tile, ray, last + 1)
        if behind is not None and behind > rendering.states[tile][ray].maximum:
            brighter += 1
    summary["brighter_behind"] = brighter

    pixels = rendering.pixels
    if case.name == "workload":
        case.require(summary["samples"] == 26880, "26,880 samples")
        case.require(summary["terminated"] == 0, "no termination")
        case.require(all(segment.count == 15 for segment in rendering.segments), "15 samples in every segment")
    elif case.name == "terminate":
        case.require(summary["terminated"] >= 150, "most rays terminate")
        case.require(summary["terminated_at_exit"] >= 4, "terminations at a brick's last sample")
        case.require(summary["cut_by_length"] >= 4, "rays cut by RAY_LENGTH")
        case.require(brighter >= 0.9 * summary["terminated"], "a brighter sample behind most terminations")
    elif case.name == "oblique":
        case.require(summary["passed_over"] > 0, "rays pass over bricks")
        lengths = {segment.count for segment in rendering.segments}
        case.require(len(lengths) >= 10, "many segment lengths")
        case.require(summary["no_hit"] == 0, "every ray starts inside the volume")
        early = [RegisterWrite(1, 0, write.address, write.data) if write.when == 1 else write
                 for write in case.writes]
        changed = render(case.bricks, early).pixels
        case.require(changed[TILE_RAYS:2 * TILE_RAYS] != pixels[TILE_RAYS:2 * TILE_RAYS],
                     "the when 1 writes would change tile 1")
        unchanged = render(case.bricks, [write for write in case.writes if write.when == 0]).pixels
        case.require(unchanged[2 * TILE_RAYS:] != pixels[2 * TILE_RAYS:], "the when 1 writes change tile 2")
    elif case.name == "late_rays":
        open_rays = sorted({segment.ray for segment in rendering.segments if segment.brick > 0})
        case.require(open_rays == [68, 204], "only rays 68 and 204 reach the later bricks")
        final = rendering.states[0]
        case.require(final[68].terminated and final[68].k_next > 45, "ray 68 terminates in the last brick")
        case.require(not final[204].terminated and final[204].count == 60, "ray 204 runs through")
    elif case.name == "random":
        case.require(summary["no_hit"] > 0, "some rays never sampled")
        case.require(summary["terminated"] > 0, "some terminations")
        case.require(summary["cut_by_length"] > 0, "some rays cut by RAY_LENGTH")
    elif case.name == "tiles":
        case.require(all(any(state.terminated for state in states) for states in rendering.states),
                     "terminations in every tile")
        case.require(len({tuple(pixels[tile * TILE_RAYS:(tile + 1) * TILE_RAYS]) for tile in range(3)}) == 3,
                     "different pixels in every tile")
    elif case.name == "short":
        case.require(summary["segments"] == 225, "225 rays sampled")
        case.require(summary["no_hit"] == 31, "31 rays on the far faces")
        case.require(summary["terminated"] > 0, "some terminations")
    elif case.name == "early_exit":
        final = rendering.states[0]
        last_brick = len(case.bricks) - 1
        in_last = {segment.ray for segment in rendering.segments if segment.brick == last_brick}
        ends = terminating_samples(rendering)
        case.require(len(case.bricks) == 4, "four bricks")
        case.require((0, 5) in ends and ends[(0, 5)].brick == 1, "ray 5 terminates in the second brick")
        case.require(sum(segment.brick == 1 for segment in ends.values()) >= 10, "terminations in the second brick")
        left = [ray for ray, state in enumerate(final)
                if state.count and not state.terminated and state.k_next < case_length(case) and ray not in in_last]
        case.require(len(left) >= 20, "open rays leave the volume before the last brick")
        case.require(len(in_last) >= 20, "rays reach the last brick")
        case.require(summary["no_hit"] >= 16, "rays that are never sampled")
    elif case.name == "rounding":
        b0 = render(case.bricks, case.writes, "B0").states
        case.require(b0[0][0].opacity == 256 and b0[0][0].terminated and b0[0][0].count == 2,
                     "ray 0 reaches 256 at its second sample in B0")
        case.require(not any(state.terminated for state in rendering.states[0]), "no termination in A0 at 256")
        case.require(sum(state.opacity == 256 for state in b0[0]) >= 100, "many rays reach 256 in B0")
        case.require(sum(state.opacity == 256 and state.count == 15 for state in b0[1]) >= 100,
                     "rays stay at 256 under threshold 511")
        case.require(max(state.opacity for state in rendering.states[1]) == 255, "A0 stays below 256")
    elif case.name == "low_threshold":
        for tile, (low, high) in enumerate(((128, 192), (0, 64))):
            final = rendering.states[tile]
            stopped = [segment for segment in terminations.values()
                       if segment.tile == tile and not segment.ends_at_exit and not segment.ends_at_length
                       and low <= final[segment.ray].opacity < high]
            case.require(len(stopped) >= 200, f"tile {tile}: 200 rays stop at {low} to {high - 1} "
                         "with a sample behind them")
        case.require(all(state.opacity < 128 for state in rendering.states[1]), "tile 1 stays below 128")
    elif case.name == "view_change":
        early = [RegisterWrite(0, 0, write.address, write.data) if write.when == 1 else write
                 for write in case.writes]
        case.require(render(case.bricks, early).pixels[:TILE_RAYS] != pixels[:TILE_RAYS],
                     "the when 1 writes would change tile 0")
        late = [write for write in case.writes if write.when == 0]
        case.require(render(case.bricks, late).pixels[TILE_RAYS:] != pixels[TILE_RAYS:],
                     "the when 1 writes change tile 1")
        case.require(all(any(state.terminated for state in states) for states in rendering.states),
                     "terminations in both tiles")
    elif case.name == "crossing":
        second = sorted(segment.ray for segment in rendering.segments if segment.brick == 1)
        third = sorted(segment.ray for segment in rendering.segments if segment.brick == 2)
        case.require(second == [10, 11, 12], "only rays 10, 11 and 12 in the second brick")
        case.require(third == [12], "only ray 12 in the third brick")
        lengths = {segment.ray: segment.count for segment in rendering.segments if segment.brick == 1}
        case.require(lengths[11] < lengths[10] // 2 and lengths[12] == 480, "ray 11 ends early, ray 12 runs through")
        final = rendering.states[0]
        case.require(final[10].terminated and final[11].terminated and not final[12].terminated,
                     "rays 10 and 11 terminate, ray 12 leaves the volume")
    elif case.name == "crossing_groups":
        for tile, (row, column) in enumerate(CROSSING_GROUPS):
            rays = [16 * row + column + offset for offset in range(8)]
            second = sorted(segment.ray for segment in rendering.segments
                            if segment.tile == tile and segment.brick == 1)
            third = sorted(segment.ray for segment in rendering.segments
                           if segment.tile == tile and segment.brick == 2)
            case.require(second == rays, f"only rays {rays[0]} to {rays[-1]} in the second brick of tile {tile}")
            case.require(third == rays[2:], f"the six upper rays of tile {tile} cross into the third brick")
            lengths = {segment.ray: segment.count for segment in rendering.segments
                       if segment.tile == tile and segment.brick == 1}
            case.require(min(lengths[rays[0]], lengths[rays[1]]) > 250,
                         f"the two lowest rays of tile {tile} end late in the second brick")
            final = rendering.states[tile]
            case.require(final[rays[0]].terminated and final[rays[1]].terminated
                         and not any(final[ray].terminated for ray in rays[2:]),
                         f"only the two lowest rays of tile {tile} terminate")

    beats = len(case.bricks) * 512
    case.require(beats <= MAXIMUM_BEATS, "beat limit")
    case.require(len(pixels) <= MAXIMUM_PIXELS, "pixel limit")
    case.require(0 < len(case.writes) <= MAXIMUM_WRITES, "write limit")
    case.require(len(pixels) == TILE_RAYS * tile_count, "256 pixels a tile")
    case.require(summary["stream_errors"] == 0, "tlast on beat 511 only")
    for write in case.writes:
        if write.when == 1:
            first = [number for number, brick in enumerate(case.bricks) if brick.tile_first]
            size = (first + [len(case.bricks)])[write.tile + 1] - first[write.tile]
            case.require(size >= 2, "a when 1 write needs two bricks in its tile")


def readme(rows):
    table = "\n".join(
        f"   * - ``{row['name']}``\n     - {row['beats']}\n     - {row['tiles']}\n     - {row['pixels']}\n"
        f"     - {row['writes']}\n     - {row['samples']}\n     - {row['terminated']}"
        for row in rows)
    return f"""Test cases
==========

Every file in this folder, this one included, is generated by
``model/generate_cases.py`` from the reference model
``model/weser_vr_model.py``. Do not edit them by hand. To regenerate them,
run from the top of the repository::

    python3 model/generate_cases.py

The generator uses fixed seeds, so the files come out the same on every
run. It prints the sample, termination and segment counts of every case and
stops with an error if a case no longer exercises what it is meant to.
Expected pixels are given for revision A0 rounding (carry-in 0) and for
revision B0 rounding (carry-in from bit 7 of the opacity product).

To check one case against the model independently of the generator::

    python3 model/weser_vr_model.py --case tests/cases/NAME

The same command with ``--rounding B0 --output FILE`` writes the pixels of
revision B0 (carry-in from bit 7 of the opacity product) for that case.

Cases
-----

Samples are the samples counted by the model over all tiles, and
terminated is the number of rays whose opacity reached the threshold.

.. list-table::
   :header-rows: 1

   * - Case
     - Beats
     - Tiles
     - Pixels
     - Writes
     - Samples
     - Terminated
{table}

{_definitions(rows)}

Files
-----

Each case is a folder ``NAME`` holding five files of hexadecimal words,
one word a line, as read by ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - Line
   * - ``meta.hex``
     - 8
     - four lines: number of beats, of expected pixels, of register writes
       and of tiles
   * - ``voxels.hex``
     - 21
     - one voxel stream beat ``{{3'b0, tlast, tuser[15:0], tdata[63:0]}}``,
       512 beats a brick in the order of the interface document (section
       Voxel stream), with the brick header in ``tuser`` of beat 0 and 0 on
       the other beats
   * - ``pixels.hex``
     - 16
     - one expected pixel ``tdata``, 256 a tile in ray order, tiles in order
   * - ``pixels_b0.hex``
     - 16
     - as ``pixels.hex``, with revision B0 rounding
   * - ``writes.hex``
     - 14
     - one AXI4-Lite write ``{{tile[7:0], when[7:0], address[7:0], data[31:0]}}``
       with all byte strobes set

A write with ``when`` 0 is performed before the first beat of tile ``tile``
and, for a tile after the first, after the first pixel of the previous tile
has been received, so it applies from tile ``tile``. A write with ``when``
1 is performed during tile ``tile`` and applies from tile ``tile + 1``. It
is performed after the 1025th beat of that tile has been accepted, which
can only happen once the tile's first brick has started, so the shadow
copy has been taken. A tile of two bricks is written after its 513th beat
instead, which is safe only while the previous tile has already finished.
Tiles that carry such a write have two bricks at least. Writes are listed in the order in which
they are performed. Registers keep their values from tile to tile, and
registers never written keep their reset values.
"""


def _definitions(rows):
    entries = []
    for row in rows:
        words = row["purpose"].split()
        lines = []
        line = "   "
        for word in words:
            if len(line) + len(word) + 1 > 78 and line.strip():
                lines.append(line)
                line = "   "
            line += (" " if line.strip() else "") + word
        lines.append(line)
        entries.append(f"``{row['name']}``\n" + "\n".join(lines))
    return "\n\n".join(entries)


def main():
    parser = argparse.ArgumentParser(description="Generate the Weser-VR test cases.")
    parser.add_argument("--output", default=str(REPOSITORY / "tests" / "cases"))
    arguments = parser.parse_args()
    output = Path(arguments.output)

    rows = []
    failed = False
    for build in (workload, terminate, oblique, late_rays, random_views, tiles, short, early_exit, rounding,
                  low_threshold, view_change, crossing, crossing_groups):
        case = build()
        rendering = render(case.bricks, case.writes)
        summary = summarize(rendering)
        assess(case, rendering, summary)

        folder = output / case.name
        folder.mkdir(parents=True, exist_ok=True)
        beats = encode_beats(case.bricks)
        writes = sorted(case.writes, key=lambda write: (write.tile, write.when))
        tile_count = len(rendering.states)
        write_hex(folder / "meta.hex", [len(beats), len(rendering.pixels), len(writes), tile_count], 8)
        write_hex(folder / "voxels.hex", beats, 21)
        write_hex(folder / "pixels.hex", rendering.pixels, 16)
        write_hex(folder / "pixels_b0.hex", render(case.bricks, case.writes, "B0").pixels, 16)
        write_hex(folder / "writes.hex", [write.encode() for write in writes], 14)

        rows.append({"name": case.name, "purpose": case.purpose, "beats": len(beats), "tiles": tile_count,
                     "pixels": len(rendering.pixels), "writes": len(writes), **summary})
        print(f"{case.name:10} beats {len(beats):5}  tiles {tile_count}  pixels {len(rendering.pixels):4}  "
              f"writes {len(writes):3}  samples {summary['samples']:5}  terminated {summary['terminated']:3}  "
              f"at brick exit {summary['terminated_at_exit']:2}  at length {summary['terminated_at_length']:2}  "
              f"brighter behind {summary['brighter_behind']:3}  cut by length {summary['cut_by_length']:3}  "
              f"no hit {summary['no_hit']:3}  passed over {summary['passed_over']:4}  "
              f"segments {summary['segments']:4} of {summary['shortest_segment']} to "
              f"{summary['longest_segment']} samples")
        for passed, message in case.checks:
            if not passed:
                failed = True
                print(f"  FAIL {case.name}: {message}")

    (output / "README.rst").write_text(readme(rows))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
