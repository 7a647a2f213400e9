#!/usr/bin/env python3
import random
import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from weser_vr_model import (  # noqa: E402
    REGISTER_ADDRESS,
    Brick,
    RayState,
    RegisterWrite,
    alpha_of,
    decode_pixel,
    depth_weight,
    lerp,
    opacity_step,
    render,
    tile_parameters,
    weighted_intensity,
)


def write(name, data, tile=0, when=0):
    return RegisterWrite(tile, when, REGISTER_ADDRESS[name], data & 0xFFFFFFFF)


def column_brick(values, index=(0, 0, 0), tile_first=True, tile_last=True):
    # every column holds the same profile along z, so fractions in x and y do not matter
    return Brick.from_voxels(index, lambda x, y, z: values[z], tile_first, tile_last)


def single_ray(bricks, writes, rounding="A0", ray=0):
    return render(bricks, writes, rounding).states[-1][ray]


class TestArithmetic(unittest.TestCase):
    def test_lerp_by_hand(self):
        self.assertEqual(lerp(10, 5, 128), 7)
        self.assertEqual(lerp(200, 100, 1), 199)
        self.assertEqual(lerp(0, 255, 255), 254)
        self.assertEqual(lerp(255, 0, 255), 0)
        self.assertEqual(lerp(90, 90, 200), 90)

    def test_shading_by_hand(self):
        self.assertEqual(alpha_of(150, 100, 32), 100)
        self.assertEqual(alpha_of(90, 100, 32), 0)
        self.assertEqual(alpha_of(255, 0, 255), 255)
        self.assertEqual(depth_weight(3, 64), 252)
        self.assertEqual(depth_weight(1023, 255), 0)
        self.assertEqual(weighted_intensity(150, 252), 103)

    def test_opacity_rounding_by_hand(self):
        # (256 - 37) * 100 = 0x558c, so w is 0x55 and bit 7 is set
        self.assertEqual(opacity_step(37, 100, "A0"), (85, 122))
        self.assertEqual(opacity_step(37, 100, "B0"), (85, 123))
        # 256 * 100 = 0x6400 has bit 7 clear
        self.assertEqual(opacity_step(0, 100, "A0"), (100, 100))
        self.assertEqual(opacity_step(0, 100, "B0"), (100, 100))
        self.assertEqual(opacity_step(255, 255, "A0"), (0, 255))
        self.assertEqual(opacity_step(255, 255, "B0"), (0, 256))

    def test_opacity_bounds(self):
        for rounding in ("A0", "B0"):
            for opacity in range(257):
                for alpha in range(256):
                    increment, result = opacity_step(opacity, alpha, rounding)
                    self.assertLessEqual(increment, 255)
                    self.assertLessEqual(opacity, result)
                    self.assertLessEqual(result, 256)
                    if rounding == "A0" and opacity < 256:
                        self.assertLessEqual(result, 255)

    def test_shading_bounds(self):
        for difference in range(256):
            for slope in range(256):
                self.assertLessEqual(alpha_of(difference, 0, slope), 255)
        for depth in range(1024):
            for decay in range(256):
                self.assertIn(depth_weight(depth, decay), range(256))
        for value in range(256):
            for weight in range(256):
                self.assertLessEqual(weighted_intensity(value, weight), 254)

    def test_lerp_between_ends(self):
        for a in range(256):
            for b in range(256):
                for fraction in (0, 1, 2, 127, 128, 129, 254, 255):
                    self.assertLessEqual(min(a, b), lerp(a, b, fraction))
                    self.assertLessEqual(lerp(a, b, fraction), max(a, b))

    def test_colour_fits_sixteen_bits(self):
        generator = random.Random(11)
        for rounding in ("A0", "B0"):
            for _ in range(200):
                opacity = 0
                color = 0
                total = 0
                for _ in range(1024):
                    increment, opacity = opacity_step(opacity, generator.choice((1, 3, 40, 128, 255)), rounding)
                    total += increment
                    color += increment * 254
                self.assertLessEqual(total, opacity)
                self.assertLessEqual(opacity, 256)
                self.assertLess(color, 1 << 16)


class TestRendering(unittest.TestCase):
    def test_trilinear_by_hand(self):
        # corners {dz, dy, dx} around base (3, 6, 9), which has mixed parity
        corners = [0, 100, 50, 150, 200, 250, 20, 40]
        base = (3, 6, 9)

        def voxel(x, y, z):
            dx, dy, dz = x - base[0], y - base[1], z - base[2]
            if dx in (0, 1) and dy in (0, 1) and dz in (0, 1):
                return corners[4 * dz + 2 * dy + dx]
            return 77

        brick = Brick.from_voxels((1, 0, 2), voxel, True, True)
        position = (3840 + 3 * 256 + 128, 6 * 256 + 64, 2 * 3840 + 9 * 256 + 192)
        # x: 50, 100, 225, 30; y: 62, 176; z: 62 + (114 * 192 >> 8) = 147
        self.assertEqual(brick.sample(position), 147)

    def test_bank_addresses_reach_every_corner(self):
        generator = random.Random(5)
        values = [generator.randrange(256) for _ in range(4096)]
        brick = Brick.from_voxels((0, 0, 0), lambda x, y, z: values[x + 16 * y + 256 * z], True, True)
        for z0 in range(15):
            for y0 in range(15):
                for x0 in range(15):
                    for corner in range(8):
                        dx, dy, dz = corner & 1, corner >> 1 & 1, corner >> 2
                        expected = values[(x0 + dx) + 16 * (y0 + dy) + 256 * (z0 + dz)]
                        self.assertEqual(brick.corner((x0, y0, z0), corner), expected)

    def test_constant_brick_in_both_roundings(self):
        # alpha 200 on every sample with the reset view and the reset threshold 256
        bricks = [column_brick([200] * 16)]
        writes = [write("OPACITY_RAMP", 16 << 8)]
        a0 = render(bricks, writes, "A0")
        b0 = render(bricks, writes, "B0")

        # A0: opacity 200, 243, 253, 255 and then stays below the threshold
        ray = a0.states[0][0]
        self.assertEqual((ray.count, ray.opacity, ray.terminated), (15, 255, False))
        self.assertEqual(ray.color, (200 + 43 + 10 + 2) * 54)
        self.assertEqual(a0.pixels[0], 200 | 200 << 8 | 200 << 16 | 53 << 24 | 255 << 52 | 1 << 62)

        # B0: opacity 200, 244, 253, 255, 256, so sample 4 terminates
        ray = b0.states[0][0]
        self.assertEqual((ray.count, ray.opacity, ray.terminated), (5, 256, True))
        self.assertEqual(ray.color, (200 + 43 + 9 + 2 + 0) * 54)
        self.assertEqual(decode_pixel(b0.pixels[0])["composite"], 53)

        # ray 255 starts at (15, 15, 0) on the far faces
        self.assertEqual(a0.pixels[255], 255 << 8)

    def test_terminating_sample_is_last_counted(self):
        profile = [10, 10, 250, 255] + [255] * 12
        writes = [write("OPACITY_RAMP", 16 << 8), write("OPACITY_THRESHOLD", 200)]
        ray = single_ray([column_brick(profile)], writes)
        # opacity 10, 19, 250: sample 2 reaches 200, and the brighter sample 3 is not counted
        self.assertEqual((ray.count, ray.sum, ray.opacity, ray.terminated), (3, 270, 250, True))
        self.assertEqual((ray.maximum, ray.maximum_depth), (250, 2))
        self.assertEqual(ray.color, 10 * 244 + 9 * 244 + 231 * 4)

    def test_ties_keep_the_earliest_depth(self):
        profile = [50, 80, 80, 20, 20] + [60] * 11
        ray = single_ray([column_brick(profile)], [])
        self.assertEqual((ray.maximum, ray.maximum_depth, ray.minimum, ray.minimum_depth), (80, 1, 20, 3))
        pixel = decode_pixel(ray.pixel())
        self.assertEqual(pixel["average"], (50 + 160 + 40 + 600) // 15)

    def test_ray_length(self):
        bricks = [column_brick([255] * 16)]
        still = [write("STEP_Z", 0)]
        ray = single_ray(bricks, still)
        self.assertEqual((ray.count, ray.sum, ray.k_next), (1024, 255 * 1024, 1024))
        self.assertLess(ray.sum, 1 << 18)
        self.assertEqual(single_ray(bricks, still + [write("RAY_LENGTH", 1024)]).count, 1024)
        self.assertEqual(single_ray(bricks, still + [write("RAY_LENGTH", 7)]).count, 7)
        self.assertEqual(single_ray(bricks, [write("RAY_LENGTH", 4)]).count, 4)
        with self.assertRaises(ValueError):
            single_ray(bricks, still + [write("RAY_LENGTH", 1025)])

    def test_segments_across_bricks(self):
        bricks = [column_brick([30] * 16, (0, 0, 0), True, False), column_brick([40] * 16, (0, 0, 1), False, True)]
        ray = single_ray(bricks, [write("RAY_LENGTH", 20)])
        self.assertEqual((ray.count, ray.sum), (20, 15 * 30 + 5 * 40))

    def test_half_open_brick_faces(self):
        near = column_brick([0] * 16, (0, 0, 0))
        far = column_brick([0] * 16, (1, 0, 0))
        self.assertTrue(near.contains((3839, 0, 0)))
        self.assertFalse(near.contains((3840, 0, 0)))
        self.assertTrue(far.contains((3840, 0, 0)))
        self.assertFalse(near.contains(((-1) & 0xFFFFF, 0, 0)))

    def test_positions_wrap(self):
        view = tile_parameters([write("ORIGIN_X", 0x7FF00), write("STEP_X", 0x100)], 1)[0]
        self.assertEqual(view.position(0, 1)[0], 0x80000)
        self.assertEqual(view.position(1, 0)[0], 0x80000)
        self.assertEqual(view.position(1, 1)[0], 0x80100)

    def test_ray_starting_outside_is_never_sampled(self):
        # sample 1 would lie inside, but set-up only tests P(r, 0)
        writes = [write("ORIGIN_X", -256), write("STEP_X", 256), write("STEP_Z", 0)]
        ray = single_ray([column_brick([100] * 16)], writes)
        self.assertEqual(ray.count, 0)
        self.assertEqual(ray.pixel(), 255 << 8)


class TestRegisters(unittest.TestCase):
    def test_reset_values(self):
        view = tile_parameters([], 1)[0]
        self.assertEqual(view.origin, (0, 0, 0))
        self.assertEqual(view.pixel_u, (0x100, 0, 0))
        self.assertEqual(view.pixel_v, (0, 0x100, 0))
        self.assertEqual(view.step, (0, 0, 0x100))
        self.assertEqual(view.ray_length, 1024)
        self.assertEqual((view.opacity_low, view.opacity_slope, view.opacity_threshold, view.depth_decay),
                         (0, 0, 256, 0))

    def test_shadow_rule(self):
        writes = [
            write("DEPTH_DECAY", 5, tile=0),
            write("DEPTH_DECAY", 6, tile=0, when=1),
            write("OPACITY_THRESHOLD", 0x3FF, tile=1),
            write("ORIGIN_X", -256, tile=2),
            write("PIXEL_U_Y", -1, tile=2),
            RegisterWrite(2, 0, 0x0C, 1),
            RegisterWrite(2, 0, 0x70, 0x123),
        ]
        views = tile_parameters(writes, 4)
        self.assertEqual([view.depth_decay for view in views], [5, 6, 6, 6])
        self.assertEqual([view.opacity_threshold for view in views], [256, 511, 511, 511])
        self.assertEqual(views[2].origin[0], 0xFFF00)
        self.assertEqual(views[2].pixel_u[1], 0xFFFF)

    def test_tile_structure(self):
        loose = column_brick([0] * 16, tile_first=False, tile_last=False)
        with self.assertRaises(ValueError):
            render([loose], [])


class TestStream(unittest.TestCase):
    def test_beat_layout(self):
        brick = Brick.from_voxels((2, 3, 4), lambda x, y, z: (x + 16 * y + 256 * z) % 251, True, False)
        beats = brick.beats()
        self.assertEqual(len(beats), 512)
        self.assertEqual(beats[0][1], 2 | 3 << 4 | 4 << 8 | 1 << 12)
        self.assertTrue(all(tuser == 0 for _, tuser, _ in beats[1:]))
        self.assertEqual([tlast for tlast, _, _ in beats].index(1), 511)
        self.assertEqual(sum(tlast for tlast, _, _ in beats), 1)
        # voxel (3, 4, 5) is cell (1, 2, 2), beat 1 + 8 * 2 + 64 * 2, byte 1 + 0 + 4
        self.assertEqual((beats[145][2] >> 40) & 0xFF, (3 + 16 * 4 + 256 * 5) % 251)
        again = Brick.from_beats(beats)
        self.assertEqual((again.header, again.banks, again.tlast_error), (brick.header, brick.banks, False))

    def test_pixel_fields(self):
        state = RayState(k_next=1024, terminated=True, opacity=256, maximum=255, maximum_depth=1023, minimum=0,
                         minimum_depth=1022, sum=255 * 1023, count=1024, color=0xFF00)
        pixel = decode_pixel(state.pixel())
        self.assertEqual(pixel, {"maximum": 255, "minimum": 0, "average": 254, "composite": 255,
                                 "maximum_depth": 1023, "minimum_depth": 1022, "opacity": 256,
                                 "terminated": 1, "hit": 1, "reserved": 0})


if __name__ == "__main__":
    unittest.main()
