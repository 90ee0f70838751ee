#!/usr/bin/env python3
"""ECO limits between two layouts"""

import argparse
import re
import sys

# Cells that carry no logic
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
HOLD_BUFFER = re.compile(r"^hold[0-9]+$")


def read_sizes(paths):
    """Width and height of each LEF macro, in um"""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise ValueError("no macro sizes in the LEF files")
    return sizes


def read_components(path):
    """Master and placed origin of each component of a DEF, in um"""
    scale = None
    components = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if scale is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    scale = float(found.group(1))
                continue
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                if statement[0] == "-":
                    name, master = statement[1], statement[2]
                    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(statement))
                    if not place:
                        raise ValueError(f"{path}: component {name} is not placed")
                    components[name] = (master, int(place.group(1)) / scale, int(place.group(2)) / scale)
                statement = []
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if scale is None or not components:
        raise ValueError(f"{path}: no units or no components")
    return components


def logic_cells(components):
    return {name: cell for name, cell in components.items() if not PHYSICAL_ONLY.match(cell[0])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout before the ECO")
    parser.add_argument("final", help="DEF of the layout after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--max-move", type=float, default=3.0, help="largest move of a kept cell, um")
    parser.add_argument("--max-added", type=float, default=4.0, help="added cells, percent of the start's")
    parser.add_argument("--max-hold", type=float, default=7.0, help="hold buffers, percent of cell area (below)")
    args = parser.parse_args()

    # Read both layouts
    try:
        sizes = read_sizes(args.lef)
        print(f"eco changes: reading {args.start}")
        start = logic_cells(read_components(args.start))
        print(f"eco changes: reading {args.final}")
        final = logic_cells(read_components(args.final))
    except (OSError, ValueError) as error:
        print(f"FAIL eco changes: {error}")
        return 1

    failed = 0

    def check(name, ok, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        failed += not ok

    # Largest move of a kept cell
    # A move is the distance of the origin along x plus along y, so that a
    # cell that changes rows counts in full.
    kept = [name for name in start if name in final]
    largest, mover = 0.0, "none"
    resized = 0
    for name in kept:
        master, x, y = start[name]
        new_master, new_x, new_y = final[name]
        resized += master != new_master
        move = abs(new_x - x) + abs(new_y - y)
        if move > largest:
            largest, mover = move, name
    check("largest_move", largest <= args.max_move,
          f"{largest:.3f} um at {mover} over {len(kept)} kept cells, {resized} resized, against {args.max_move} um")

    # Added cells
    added = [name for name in final if name not in start]
    removed = len(start) - len(kept)
    share = 100.0 * len(added) / len(start)
    check("added_cells", share < args.max_added,
          f"{len(added)} added and {removed} removed of {len(start)} cells, {share:.2f}% against {args.max_added}%")

    # Hold buffer area
    # Hold buffers are the repair's hold* cells, of A0 and of the ECO alike.
    missing = sorted({master for master, _, _ in final.values() if STANDARD_CELL.search(master) and master not in sizes})
    if missing:
        check("hold_share", False, f"no size for {len(missing)} cells, such as {missing[0]}")
    else:
        area = 0.0
        hold_area = 0.0
        hold_count = 0
        for name, (master, _, _) in final.items():
            if not STANDARD_CELL.search(master):
                continue
            width, height = sizes[master]
            area += width * height
            if HOLD_BUFFER.match(name):
                hold_area += width * height
                hold_count += 1
        hold_share = 100.0 * hold_area / area if area else 100.0
        check("hold_share", hold_share < args.max_hold,
              f"{hold_count} hold buffers, {hold_area:.1f} of {area:.1f} um2 of cell area, "
              f"{hold_share:.2f}% against {args.max_hold}%")

    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
