#!/usr/bin/env python3
"""Reference model of the lane arithmetic and the propagation passes."""

import argparse
import os
import random
import sys

EMPTY_DEPTH = 65535
EMPTY_ENTRY = EMPTY_DEPTH
TILE = 64
WINDOW = 96


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Lane arithmetic

def lane_pixel(params, column, row, depth, counters=None):
    """Return (splatted, x, y, z) for window pixel (column, row)."""
    counters = {} if counters is None else counters

    def count(name):
        counters[name] = counters.get(name, 0) + 1

    a0, du, dv, tt = params["a0"], params["du"], params["dv"], params["tt"]
    ray = [wrap(a0[k] + column * du[k] + row * dv[k], 32) for k in range(3)]
    x_point = wrap(depth * ray[0] + tt[0], 50)
    y_point = wrap(depth * ray[1] + tt[1], 50)
    z_point = wrap(depth * ray[2] + tt[2], 50)
    z_depth = min(max(z_point >> 16, 1), 65534)
    if depth == 0:
        count("depth 0")
        return (0, 0, 0, 0)
    if z_point <= 0:
        count("behind")
        return (0, 0, 0, 0)
    x_numerator = 2 * x_point + z_point
    y_numerator = 2 * y_point + z_point
    for numerator, low, high in ((x_numerator, "left", "right"), (y_numerator, "top", "bottom")):
        if numerator < 0:
            count(f"{low} outside")
            if numerator >= -z_point // 8:
                count(f"{low} just outside")
        elif numerator >= 128 * z_point:
            count(f"{high} outside")
            if numerator == 128 * z_point:
                count(f"{high} exactly on the bound")
    if not (0 <= x_numerator < 128 * z_point and 0 <= y_numerator < 128 * z_point):
        return (0, 0, 0, 0)
    x = x_numerator // (2 * z_point)
    y = y_numerator // (2 * z_point)
    if x_numerator % (2 * z_point) == 0 or y_numerator % (2 * z_point) == 0:
        count("exactly one half")
    for value, low, high in ((x, "left", "right"), (y, "top", "bottom")):
        if value == 0:
            count(f"{low} edge")
        if value == 63:
            count(f"{high} edge")
    if z_depth in (1, 65534):
        count("splat depth clamped")
    count("splatted")
    return (1, x, y, z_depth)


def make_lane_case(kind, rng):
    """Tile parameters and window depths for one lane test case."""
    unit = 1 << 16
    depths = [rng.randrange(1, 8000) for _ in range(WINDOW * WINDOW)]
    tt = [0, 0, 0]
    if kind == "low_edges":
        # A quarter pixel a column and a row, from -3.0, so the targets cross
        # x = -0.5 and y = -0.5 exactly.
        a0 = [-3 * unit, -3 * unit, unit]
        du = [unit // 4, 0, 0]
        dv = [0, unit // 4, 0]
    elif kind == "high_edges":
        # From 50.0 a quarter pixel at a time, across 63.5.
        a0 = [50 * unit, 50 * unit, unit]
        du = [unit // 4, 0, 0]
        dv = [0, unit // 4, 0]
    elif kind == "fine_edges":
        # Steps of 1/65536 pixel around x = 63.5 and y = -0.5, with depth 1
        # and 65535 so that the sums meet the bounds exactly.
        a0 = [int(63.5 * unit) - 48, -unit // 2 - 48, unit]
        du = [1, 0, 0]
        dv = [0, 1, 0]
        depths = [rng.choice([1, 2, 3, 65535, 40000]) for _ in range(WINDOW * WINDOW)]
    elif kind == "fine_edges_mirror":
        # The same around x = -0.5 and y = 63.5.
        a0 = [-unit // 2 - 48, int(63.5 * unit) - 48, unit]
        du = [1, 0, 0]
        dv = [0, 1, 0]
        depths = [rng.choice([1, 2, 3, 65535, 40000]) for _ in range(WINDOW * WINDOW)]
    elif kind == "behind":
        # The depth axis changes sign across the window, and the translation
        # pushes some points behind the camera.
        a0 = [10 * unit, 10 * unit, -unit // 2]
        du = [unit // 8, 0, unit // 64]
        dv = [0, unit // 8, unit // 128]
        tt = [0, 0, -300 * unit]
        depths = [rng.choice([0, 1, 100, 500, 65535]) for _ in range(WINDOW * WINDOW)]
    elif kind == "depth_clamp":
        # Small and large depth scales reach both ends of the splat depth.
        a0 = [0, 0, 1000]
        du = [0, 0, 3000]
        dv = [0, 0, 30000]
        depths = [rng.choice([0, 1, 2, 65535, 65534, 30000]) for _ in range(WINDOW * WINDOW)]
    elif kind == "zero_depth":
        a0 = [-16 * unit, -16 * unit, unit]
        du = [unit, 0, 0]
        dv = [0, unit, 0]
        depths = [rng.choice([0, 0, 0, 1234]) for _ in range(WINDOW * WINDOW)]
    elif kind == "wrap":
        # Full-range values, so that the ray and the 50-bit sums wrap.
        a0 = [rng.getrandbits(32) for _ in range(3)]
        du = [rng.getrandbits(32) for _ in range(3)]
        dv = [rng.getrandbits(32) for _ in range(3)]
        tt = [rng.getrandbits(48) for _ in range(3)]
        depths = [rng.getrandbits(16) for _ in range(WINDOW * WINDOW)]
    else:
        # A moving head: near-identity ray with a small rotation and a shift.
        a0 = [int((-16 + rng.uniform(-4, 4)) * unit), int((-16 + rng.uniform(-4, 4)) * unit),
              int(unit * rng.uniform(0.9, 1.1))]
        du = [int(unit * rng.uniform(0.9, 1.1)), int(unit * rng.uniform(-0.05, 0.05)),
              int(unit * rng.uniform(-0.002, 0.002))]
        dv = [int(unit * rng.uniform(-0.05, 0.05)), int(unit * rng.uniform(0.9, 1.1)),
              int(unit * rng.uniform(-0.002, 0.002))]
        tt = [int(rng.uniform(-5e8, 5e8)), int(rng.uniform(-5e8, 5e8)), int(rng.uniform(-5e7, 5e7))]
        for index in rng.sample(range(len(depths)), 400):
            depths[index] = 0
    a0 = [unsigned(v, 32) for v in a0]
    du = [unsigned(v, 32) for v in du]
    dv = [unsigned(v, 32) for v in dv]
    tt = [unsigned(v, 48) for v in tt]
    return {"a0": a0, "du": du, "dv": dv, "tt": tt}, depths


def write_lane_case(folder, index, params, depths):
    signed_params = {
        key: [wrap(v, 48 if key == "tt" else 32) for v in values]
        for key, values in params.items()
    }
    with open(os.path.join(folder, f"lane_params_{index}.hex"), "w") as handle:
        for key in ("a0", "du", "dv"):
            for value in params[key]:
                handle.write(f"{value:012x}\n")
        for value in params["tt"]:
            handle.write(f"{value:012x}\n")
    counters = {}
    with open(os.path.join(folder, f"lane_depth_{index}.hex"), "w") as depth_file, \
            open(os.path.join(folder, f"lane_expect_{index}.hex"), "w") as expect_file:
        for row in range(WINDOW):
            for column in range(WINDOW):
                depth = depths[row * WINDOW + column]
                valid, x, y, z = lane_pixel(signed_params, column, row, depth, counters)
                depth_file.write(f"{depth:04x}\n")
                expect_file.write(f"{(valid << 28) | (x << 22) | (y << 16) | z:08x}\n")
    return counters


# Propagation

def filter_pixel(entries, luma, x, y, range_shift, counters):
    centre_luma = luma[y][x]
    weight_sum = 0
    weighted_depth = 0
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            entry = entries[y + dy][x + dx]
            depth = entry & 0xFFFF
            confidence = entry >> 16
            spatial = 4 if dx == 0 and dy == 0 else (2 if dx == 0 or dy == 0 else 1)
            distance = abs(centre_luma - luma[y + dy][x + dx]) >> range_shift
            weight = confidence * max(0, 16 - distance) * spatial
            weight_sum += weight
            weighted_depth += weight * depth
    if weight_sum == 0:
        counters["zero_weight"] += 1
        return EMPTY_ENTRY
    numerator = 2 * weighted_depth + weight_sum
    if numerator % (2 * weight_sum) == 0 and weighted_depth % weight_sum != 0:
        counters["half"] += 1
    depth = numerator // (2 * weight_sum)
    return ((weight_sum >> 8) << 16) | depth


def propagate(entries, luma, range_shift):
    """Return the entries after passes 1 and 2, and the kept depths of pass 3."""
    counters = {"zero_weight": 0, "half": 0}
    states = []
    current = [row[:] for row in entries]
    kept = []
    for pass_number in (1, 2, 3):
        following = [row[:] for row in current]
        for y in range(pass_number, TILE - pass_number):
            for x in range(pass_number, TILE - pass_number):
                following[y][x] = filter_pixel(current, luma, x, y, range_shift, counters)
        if pass_number < 3:
            states.append(following)
            current = following
        else:
            for y in range(3, 61):
                for x in range(3, 61):
                    kept.append(following[y][x] & 0xFFFF)
    return states, kept, counters


def make_propagate_case(kind, rng):
    entries = [[0] * TILE for _ in range(TILE)]
    luma = [[0] * TILE for _ in range(TILE)]
    range_shift = 3
    for y in range(TILE):
        for x in range(TILE):
            depth = rng.randrange(0, 65536)
            confidence = rng.randrange(0, 65536)
            luma[y][x] = rng.randrange(0, 256)
            if kind == "full_confidence":
                confidence = 65535
                depth = rng.choice([rng.randrange(0, 65536), 65535, 0])
            elif kind == "flat_luma":
                confidence = 65535
                luma[y][x] = 77
            elif kind == "holes":
                # Empty blocks and zero confidence give windows with W = 0.
                if (x // 8 + y // 8) % 3 == 0:
                    depth, confidence = EMPTY_DEPTH, 0
            elif kind == "halves":
                # A checkerboard of two depths one apart under equal weights
                # gives sums of exactly one half, which round up.
                luma[y][x] = 50
                depth = 1000 + ((x + y) & 1)
                confidence = 300
            elif kind == "shift_0":
                luma[y][x] = (x * 5 + y * 3) & 0xFF
            elif kind == "shift_7":
                pass
            entries[y][x] = (confidence << 16) | depth
    if kind == "shift_0":
        range_shift = 0
    elif kind == "shift_7":
        range_shift = 7
    elif kind == "halves":
        range_shift = 2
    elif kind == "holes":
        range_shift = rng.randrange(0, 8)
    return entries, luma, range_shift


def write_propagate_case(folder, index, entries, luma, range_shift):
    states, kept, counters = propagate(entries, luma, range_shift)

    def dump(name, rows):
        with open(os.path.join(folder, f"{name}_{index}.hex"), "w") as handle:
            for row in rows:
                for entry in row:
                    handle.write(f"{entry:08x}\n")

    dump("tile_in", entries)
    dump("tile_pass1", states[0])
    dump("tile_pass2", states[1])
    with open(os.path.join(folder, f"luma_{index}.hex"), "w") as handle:
        for y in range(TILE):
            for segment in range(4):
                pixels = luma[y][16 * segment:16 * segment + 16]
                word = 0
                for position, value in enumerate(pixels):
                    word |= value << (8 * position)
                handle.write(f"{word:032x}\n")
    with open(os.path.join(folder, f"kept_{index}.hex"), "w") as handle:
        for depth in kept:
            handle.write(f"{depth:04x}\n")
    with open(os.path.join(folder, f"shift_{index}.hex"), "w") as handle:
        handle.write(f"{range_shift:x}\n")
    return counters


LANE_KINDS = ["low_edges", "high_edges", "fine_edges", "fine_edges_mirror", "behind", "depth_clamp",
              "zero_depth", "wrap", "moving", "moving"]
PROPAGATE_KINDS = ["random", "holes", "halves", "shift_0", "shift_7", "full_confidence",
                   "flat_luma"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["lane", "propagate"])
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    rng = random.Random(arguments.seed)
    if arguments.unit == "lane":
        kinds = LANE_KINDS
        for index, kind in enumerate(kinds):
            params, depths = make_lane_case(kind, rng)
            counters = write_lane_case(arguments.folder, index, params, depths)
            summary = ", ".join(f"{name} {value}" for name, value in sorted(counters.items()))
            print(f"lane case {index} ({kind}): {summary}")
    else:
        kinds = PROPAGATE_KINDS
        for index, kind in enumerate(kinds):
            entries, luma, range_shift = make_propagate_case(kind, rng)
            counters = write_propagate_case(arguments.folder, index, entries, luma, range_shift)
            print(f"propagate case {index} ({kind}, range shift {range_shift}): "
                  f"{counters['zero_weight']} windows with W = 0, "
                  f"{counters['half']} results at exactly one half")
    with open(os.path.join(arguments.folder, "cases.txt"), "w") as handle:
        handle.write(f"{len(kinds):x}\n")
    sys.stdout.flush()


if __name__ == "__main__":
    main()
