#!/usr/bin/env python3
"""Flat static drop of the whole block"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

import numpy

ORIENTS = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_NAMES = {matrix: name for name, matrix in ORIENTS.items()}

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)(.*);\s*$")
WIRE = re.compile(
    r"^\s*(\+ ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) "
    r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))( ;)?\s*$"
)
NET_HEAD = re.compile(r"^\s*- (\S+) .*\+ USE (POWER|GROUND)\s*$")


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def sections(path, names):
    """Return the lines of the named DEF sections and the header lines"""
    found = {name: [] for name in names}
    header = []
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if current is None:
                if word in names:
                    current = word
                    found[word].append(line)
                elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                    header.append(line)
                continue
            found[current].append(line)
            if line.startswith("END " + current):
                current = None
    for name in names:
        if not found[name] or not found[name][-1].startswith("END " + name):
            fail(f"{path}: section {name} missing or cut short")
    return header, found


def lef_sizes(paths, dbu):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def multiply(first, second):
    a, b, c, d = first
    e, f, g, h = second
    return (a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)


class Placement:
    """Maps points of a block's own coordinates into the parent's"""

    def __init__(self, x, y, orient, width, height):
        self.matrix = ORIENTS[orient]
        corners = [self.rotate(px, py) for px, py in ((0, 0), (width, 0), (0, height), (width, height))]
        self.shift_x = x - min(px for px, _ in corners)
        self.shift_y = y - min(py for _, py in corners)

    def rotate(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def point(self, x, y):
        rx, ry = self.rotate(x, y)
        return rx + self.shift_x, ry + self.shift_y

    def box(self, x0, y0, x1, y1):
        ax, ay = self.point(x0, y0)
        bx, by = self.point(x1, y1)
        return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


def read_powers(path, macro_mw):
    """Return each instance's power in watts, with the added macro power"""
    powers = {}
    with open(path) as handle:
        rows = csv.reader(handle, delimiter="\t")
        head = next(rows, None)
        if head is None or head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            fail(f"{path}: not a power table with instance, cell and total_w columns")
        for row in rows:
            if len(row) != len(head):
                fail(f"{path}: unparsed line {row}")
            try:
                watts = float(row[-1])
            except ValueError:
                fail(f"{path}: unparsed power {row[-1]}")
            powers[row[0]] = watts + macro_mw.get(row[1], 0.0) / 1000.0
    if not powers:
        fail(f"{path}: no instances")
    return powers


def config_macro_mw(path):
    """Return the added macro power of a sign-off configuration and its includes"""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added.update(config_macro_mw(include))
    return added


def plain(name):
    return name.replace("\\", "")


def via_names(vias_lines):
    names = []
    for line in vias_lines[1:-1]:
        match = re.match(r"^\s*- (\S+)", line)
        if match:
            names.append(match.group(1))
    return names


RECT = re.compile(r"RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")


def symmetric_vias(vias_lines):
    """Check that every rule-made via of a mirrored block keeps its shapes when mirrored"""
    text = "".join(vias_lines[1:-1])
    for entry in text.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match:
            continue
        if "VIARULE" in entry:
            if "OFFSET" in entry or "ORIGIN" in entry or "PATTERN" in entry:
                fail(f"via {match.group(1)} has an offset, so it would move when mirrored")


def oriented_via(line, name, matrix):
    """A via line under a new name with its RECT shapes turned by the matrix"""
    match = re.match(r"^(\s*- )(\S+)(.*)$", line, re.S)
    if not match:
        fail(f"unparsed via line: {line.strip()}")
    a, b, c, d = matrix

    def turn(rect):
        layer, x0, y0, x1, y1 = rect.group(1), *(int(value) for value in rect.groups()[1:])
        xs = [a * x + b * y for x, y in ((x0, y0), (x1, y1))]
        ys = [c * x + d * y for x, y in ((x0, y0), (x1, y1))]
        return f"RECT {layer} ( {min(xs)} {min(ys)} ) ( {max(xs)} {max(ys)} )"

    return f"{match.group(1)}{name}{RECT.sub(turn, match.group(3))}"


def special_wires(lines, path):
    """Yield (net, use, layer, width, shape, points or via) from SPECIALNETS lines"""
    net = None
    use = None
    for line in lines[1:-1]:
        head = NET_HEAD.match(line)
        if head:
            net, use = head.group(1), head.group(2)
            continue
        match = WIRE.match(line)
        if not match or net is None:
            fail(f"{path}: unparsed special wire: {line.strip()}")
        _, layer, width, shape, x0, y0, x1, y1, via, _ = match.groups()
        start = (int(x0), int(y0))
        if via:
            yield net, use, layer, int(width), shape, start, via
        else:
            end = (start[0] if x1 == "*" else int(x1), start[1] if y1 == "*" else int(y1))
            yield net, use, layer, int(width), shape, (start, end), None


def wire_text(kind, layer, width, shape, geometry, via):
    if via:
        return f"      {kind} {layer} {width} + SHAPE {shape} ( {geometry[0]} {geometry[1]} ) {via}\n"
    (x0, y0), (x1, y1) = geometry
    return f"      {kind} {layer} {width} + SHAPE {shape} ( {x0} {y0} ) ( {x1} {y1} )\n"


def database_units(header, path):
    for line in header:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            return int(match.group(1))
    fail(f"{path}: no UNITS line")


def build(args):
    print(f"flat-ir: reading {args.top_def}", flush=True)
    top_header, top = sections(args.top_def, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    print(f"flat-ir: reading {args.engine_def}", flush=True)
    engine_header, engine = sections(args.engine_def, ["VIAS", "COMPONENTS", "SPECIALNETS"])
    dbu = database_units(top_header, args.top_def)
    if database_units(engine_header, args.engine_def) != dbu:
        fail(f"{args.engine_def}: database units differ from the top's")
    sizes = lef_sizes(args.lef, dbu)

    # Place the engines
    placements = {}
    top_components = []
    for line in top["COMPONENTS"][1:-1]:
        match = COMPONENT.match(line)
        if not match:
            fail(f"{args.top_def}: unparsed component: {line.strip()}")
        name, master, _, _, x, y, orient, _ = match.groups()
        if master == args.engine:
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            placements[name] = (Placement(int(x), int(y), orient, *sizes[master]), orient)
        else:
            top_components.append((name, master, int(x), int(y), orient))
    if not placements:
        fail(f"{args.top_def}: no instance of {args.engine}")
    print(f"flat-ir: {len(placements)} engines: " + ", ".join(
        f"{name} {orient}" for name, (_, orient) in sorted(placements.items())), flush=True)
    if any(ORIENTS[orient][3] < 0 or ORIENTS[orient][0] < 0 for _, orient in placements.values()):
        symmetric_vias(engine["VIAS"])

    # Collect the powers
    top_powers = read_powers(args.top_power, config_macro_mw(args.top_config))
    engine_powers = read_powers(args.engine_power, config_macro_mw(args.engine_config))

    # Read the engine's cells
    engine_components = []
    for line in engine["COMPONENTS"][1:-1]:
        match = COMPONENT.match(line)
        if not match:
            fail(f"{args.engine_def}: unparsed component: {line.strip()}")
        name, master, _, _, x, y, orient, _ = match.groups()
        if master not in sizes:
            fail(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        engine_components.append((name, master, int(x), int(y), orient, width, height))

    # Place every cell that draws power
    # Fill, decap and tap cells draw none in the power runs, so they are left out. They would only
    # add nodes to the rails.
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    powers = {}
    missing = []
    components = []

    for name, master, x, y, orient in top_components:
        watts = top_powers.get(plain(name))
        if watts is None:
            missing.append(name)
            continue
        if watts > 0:
            components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orient} ;\n")
            powers[name] = watts
    engine_count = 0
    for instance, (placement, _) in sorted(placements.items()):
        for name, master, x, y, orient, width, height in engine_components:
            watts = engine_powers.get(plain(name))
            if watts is None:
                missing.append(name)
                continue
            if watts <= 0:
                continue
            x0, y0, _, _ = placement.box(x, y, x + width, y + height)
            flat_orient = ORIENT_NAMES[multiply(placement.matrix, ORIENTS[orient])]
            flat_name = f"{instance}.{name}"
            components.append(f"    - {flat_name} {master} + FIXED ( {x0} {y0} ) {flat_orient} ;\n")
            powers[flat_name] = watts
            engine_count += 1
    if missing:
        fail(f"{len(missing)} placed instances have no power, first {missing[:5]}")

    # Rename the engine's vias, which may share a name with a different via of the top
    # A via that its own shapes define is written once for each orientation of the engines, with
    # its shapes turned, since some of them are not symmetric (the memory bar vias stop short of
    # the bar's end on one side).
    engine_vias = via_names(engine["VIAS"])
    orients = sorted({orient for _, orient in placements.values()})
    renamed = {orient: {name: f"engine_{name}_{orient}" for name in engine_vias} for orient in orients}
    vias = top["VIAS"][1:-1]
    for orient in orients:
        for line in engine["VIAS"][1:-1]:
            match = re.match(r"^(\s*- )(\S+)(.*)$", line, re.S)
            if not match:
                vias.append(line)
            elif "VIARULE" in line:
                vias.append(f"{match.group(1)}{renamed[orient][match.group(2)]}{match.group(3)}")
            else:
                vias.append(oriented_via(line, renamed[orient][match.group(2)], ORIENTS[orient]))

    # Gather the wires of both levels
    # Each M6 to M7 via of the top over an engine gets a probe: a cell without power whose one pin
    # lies on the engine's M6 strap under the via, so that the solver reports the voltage where the
    # engine takes its current.
    wires = {}
    uses = {}
    m9_wires = {}
    probes = []
    for net, use, layer, width, shape, geometry, via in special_wires(top["SPECIALNETS"], args.top_def):
        uses[net] = use
        wires.setdefault(net, []).append((layer, width, shape, geometry, via))
        if via is None and layer == args.feed_layer:
            m9_wires.setdefault(net, []).append((width, geometry))
        if via and via.startswith(args.entry_via):
            for instance, (placement, _) in placements.items():
                box = placement.box(0, 0, *sizes[args.engine])
                if box[0] <= geometry[0] <= box[2] and box[1] <= geometry[1] <= box[3]:
                    probes.append((instance, net, geometry))
    for instance, (placement, orient) in sorted(placements.items()):
        for net, use, layer, width, shape, geometry, via in special_wires(engine["SPECIALNETS"], args.engine_def):
            if net not in wires:
                fail(f"engine net {net} is not a supply net of the top")
            if via:
                wires[net].append((layer, width, shape, placement.point(*geometry), renamed[orient].get(via, via)))
            else:
                wires[net].append((layer, width, shape, tuple(placement.point(*point) for point in geometry), None))
    if not probes:
        fail(f"no {args.entry_via} vias of the top land on the engines")

    # Find the feed points on the top layer's straps
    # Each point becomes a pin square of its strap's width. The top's own pins are its M9 straps,
    # which the wires already hold, so the feed points are the only pins of the flat view.
    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    feeds = {}
    for net in wires:
        points = sources.get(net)
        if not points:
            fail(f"{args.bumps}: no feed points for {net}")
        for layer, x, y in points:
            if layer != args.feed_layer:
                fail(f"{args.bumps}: feed point on {layer}, expected {args.feed_layer}")
            px, py = round(x * dbu), round(y * dbu)
            half = None
            for width, ((x0, y0), (x1, y1)) in m9_wires.get(net, []):
                if min(x0, x1) - width // 2 <= px <= max(x0, x1) + width // 2 and \
                        min(y0, y1) - width // 2 <= py <= max(y0, y1) + width // 2:
                    half = width // 2
                    break
            if half is None:
                fail(f"{args.bumps}: feed point {net} ({x}, {y}) is on no {layer} wire of the net")
            feeds.setdefault(net, []).append((px, py, half))

    # Write the flat view
    probe_lines = []
    for index, (instance, net, (x, y)) in enumerate(probes):
        probe_lines.append(f"    - flat_ir_probe.{instance}.{net}.{index} flat_ir_probe_{net} "
                           f"+ FIXED ( {x - args.probe_half} {y - args.probe_half} ) N ;\n")
    flat_def = out / "flat.def"
    with open(flat_def, "w") as handle:
        handle.writelines(top_header)
        handle.write(f"VIAS {len(vias)} ;\n")
        handle.writelines(vias)
        handle.write("END VIAS\n")
        handle.write(f"COMPONENTS {len(components) + len(probe_lines)} ;\n")
        handle.writelines(components)
        handle.writelines(probe_lines)
        handle.write("END COMPONENTS\n")
        handle.write(f"PINS {len(feeds)} ;\n")
        for net, points in feeds.items():
            handle.write(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {uses[net]}\n")
            for x, y, half in points:
                handle.write(f"      + PORT + LAYER {args.feed_layer} ( {-half} {-half} ) ( {half} {half} )"
                             f" + FIXED ( {x} {y} ) N\n")
            handle.write("      ;\n")
        handle.write("END PINS\n")
        handle.write(f"SPECIALNETS {len(wires)} ;\n")
        for net, items in wires.items():
            handle.write(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {uses[net]}\n")
            for index, (layer, width, shape, geometry, via) in enumerate(items):
                handle.write(wire_text("+ ROUTED" if index == 0 else "NEW", layer, width, shape, geometry, via))
            handle.write("      ;\n")
        handle.write("END SPECIALNETS\n")
        handle.write("END DESIGN\n")

    # Write the probe cells
    half_um = args.probe_half / dbu
    with open(out / "probe.lef", "w") as handle:
        for net, use in uses.items():
            handle.write(f"MACRO flat_ir_probe_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n"
                         f"  SIZE {2 * half_um:.3f} BY {2 * half_um:.3f} ;\n"
                         f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
                         f"      LAYER {args.probe_layer} ;\n        RECT 0 0 {2 * half_um:.3f} {2 * half_um:.3f} ;\n"
                         f"    END\n  END {net}\nEND flat_ir_probe_{net}\n\n")

    with open(out / "power.tsv", "w") as handle:
        handle.write("instance\twatts\n")
        for name, watts in powers.items():
            handle.write(f"{plain(name)}\t{watts!r}\n")

    total = sum(powers.values())
    print(f"flat-ir: {len(powers) - engine_count} top cells and {engine_count} engine cells with power, "
          f"{total * 1000:.2f} mW in all", flush=True)
    print(f"flat-ir: {len(probes)} probes at the engines' entry vias, "
          + ", ".join(f"{net} {len(points)} feed points" for net, points in feeds.items()), flush=True)
    print(f"flat-ir: wrote {flat_def}", flush=True)


def read_log(path):
    text = Path(path).read_text() if Path(path).exists() else ""
    figures = {}
    for key, label in (("power_w", "Total power"), ("supply_v", "Supply voltage"),
                       ("worst_v", "Worstcase IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+) ", text, re.M)
        if not match:
            fail(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    if "SCRIPT FINISHED" not in text:
        fail(f"{path}: the solver did not finish")
    if re.search(r"^\[(WARNING|ERROR) PSM", text, re.M):
        fail(f"{path}: the solver warned: "
             + re.search(r"^\[(WARNING|ERROR) PSM.*$", text, re.M).group(0))
    return figures


def local_drop(engine):
    """Return the worst drop of an engine's cells over the entry via nearest to each"""
    pins = numpy.array([(x, y) for _, _, (x, y) in engine["pins"]])
    pin_drops = numpy.array([drop for drop, _, _ in engine["pins"]])
    worst = (-1.0, None, None)
    cells = engine["cells"]
    for start in range(0, len(cells), 4096):
        chunk = cells[start:start + 4096]
        places = numpy.array([place for _, _, place in chunk])
        distance = ((places[:, None, :] - pins[None, :, :]) ** 2).sum(axis=2)
        nearest = pin_drops[distance.argmin(axis=1)]
        local = numpy.array([drop for drop, _, _ in chunk]) - nearest
        index = int(local.argmax())
        if local[index] > worst[0]:
            worst = (float(local[index]), chunk[index][1], chunk[index][2])
    return worst


def report(args):
    out = Path(args.out)
    powers = {}
    with open(out / "power.tsv") as handle:
        next(handle)
        for line in handle:
            name, watts = line.rstrip("\n").split("\t")
            powers[name] = float(watts)
    total_w = sum(powers.values())

    rows = []
    status = 0
    summary = []

    def say(text=""):
        print(text, flush=True)
        summary.append(text)

    for net in args.nets:
        log = read_log(out / f"{net}.log")
        if abs(log["power_w"] - total_w) > 0.01 * total_w:
            fail(f"{net}: the solver counted {log['power_w']:.4g} W of the {total_w:.4g} W that was set")
        ground = net in args.ground
        if not ground and abs(log["supply_v"] - args.supply) > 1e-6:
            fail(f"{net}: the solver took {log['supply_v']} V, not {args.supply} V")
        supply = args.supply
        worst = {"top": (0.0, None), "total": (0.0, None)}
        engines = {}
        seen = 0
        path = out / f"{net}.voltage.csv"
        if not path.exists():
            fail(f"{path}: missing")
        with open(path) as handle:
            reader = csv.reader(handle)
            head = next(reader, None)
            if head != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {head}")
            for row in reader:
                if len(row) != 6:
                    fail(f"{path}: unparsed line {row}")
                name = plain(row[0])
                try:
                    volts = float(row[5])
                    place = (float(row[3]), float(row[4]))
                except ValueError:
                    fail(f"{path}: unparsed line {row}")
                drop = volts if ground else supply - volts
                seen += 1
                if name.startswith("flat_ir_probe."):
                    engine = engines.setdefault(name.split(".")[1], {"pins": [], "cells": []})
                    engine["pins"].append((drop, name, place))
                    continue
                if name not in powers:
                    fail(f"{path}: {name} has no power in the flat view")
                head_name = name.split(".", 1)[0]
                if head_name.startswith(args.engine_prefix) and "." in name:
                    engine = engines.setdefault(head_name, {"pins": [], "cells": []})
                    engine["cells"].append((drop, name, place))
                elif drop > worst["top"][0] or worst["top"][1] is None:
                    worst["top"] = (drop, (name, place))
                if drop > worst["total"][0] or worst["total"][1] is None:
                    worst["total"] = (drop, (name, place))
        if seen < len(powers):
            fail(f"{path}: {seen} terminals for {len(powers)} instances with power")
        if not engines or any(not e["pins"] or not e["cells"] for e in engines.values()):
            fail(f"{path}: an engine lacks its entry probes or its cells")

        def pct(volts, base=supply):
            return 100.0 * volts / base

        say(f"== {net} ({log['power_w'] * 1000:.1f} mW at {supply} V)")
        say(f"{'engine':<10} {'entry drop, mV':>16} {'worst cell, mV':>15} {'over worst, mV':>15} "
            f"{'over nearest, mV':>17}  worst over its nearest entry")
        engine_share = (0.0, None)
        nearest_share = (0.0, None)
        pin_worst = (0.0, None)
        for engine_name, engine in sorted(engines.items()):
            best_pin = min(engine["pins"])
            worst_pin = max(engine["pins"])
            worst_cell = max(engine["cells"])

            # Take the engine's share over its worst entry, so that the two shares add up to the drop
            over_worst = worst_cell[0] - worst_pin[0]
            if over_worst > engine_share[0] or engine_share[1] is None:
                engine_share = (over_worst, (worst_cell[1], worst_cell[2]))
            share = local_drop(engine)
            if share[0] > nearest_share[0] or nearest_share[1] is None:
                nearest_share = (share[0], (share[1], share[2]))
            if worst_pin[0] > pin_worst[0] or pin_worst[1] is None:
                pin_worst = (worst_pin[0], (engine_name, worst_pin[2]))
            say(f"{engine_name:<10} {best_pin[0] * 1000:7.2f} to {worst_pin[0] * 1000:5.2f} "
                f"{worst_cell[0] * 1000:15.2f} {over_worst * 1000:15.2f} {share[0] * 1000:17.2f}  {share[1]} "
                f"({share[2][0]:.2f}, {share[2][1]:.2f})")

        top_share = max(worst["top"][0], pin_worst[0])
        checks = [
            ("total", worst["total"][0], args.total_limit, worst["total"][1]),
            ("engine share", engine_share[0], args.engine_limit, engine_share[1]),
            ("top share", top_share, args.top_limit,
             worst["top"][1] if worst["top"][0] >= pin_worst[0] else pin_worst[1]),
        ]
        say(f"{'figure':<14} {'mV':>7} {'% of ' + str(supply) + ' V':>12} {'% of ' + str(args.nominal) + ' V':>12} "
            f"{'limit %':>8}  verdict  where")
        for label, volts, limit, where in checks:
            verdict = "pass" if pct(volts) <= limit else "FAIL"
            if verdict == "FAIL":
                status = 1
            say(f"{label:<14} {volts * 1000:7.2f} {pct(volts):12.3f} {pct(volts, args.nominal):12.3f} "
                f"{limit:8.2f}  {verdict:<7}  {where[0]} ({where[1][0]:.2f}, {where[1][1]:.2f})")
        say(f"top cells      {worst['top'][0] * 1000:7.2f} mV, engine entry vias {pin_worst[0] * 1000:.2f} mV; "
            f"solver's worst node {log['worst_v'] * 1000:.2f} mV")
        say(f"engine cells over their nearest entry {nearest_share[0] * 1000:.2f} mV "
            f"({pct(nearest_share[0]):.3f}%, reported), {nearest_share[1][0]}")
        if log["worst_v"] > worst["total"][0] + 1e-5:
            say(f"note: the solver's worst node is {(log['worst_v'] - worst['total'][0]) * 1000:.2f} mV "
                "below the worst cell terminal")
        rows.append(net)
        say()

    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    say(f"flat-ir: {'FAIL' if status else 'PASS'} ({', '.join(rows)}), summary in {out / 'summary.txt'}")
    return status


def main():
    parser = argparse.ArgumentParser(description="Flat static drop of the whole block")
    commands = parser.add_subparsers(dest="command", required=True)

    flatten = commands.add_parser("build")
    flatten.add_argument("--top-def", required=True)
    flatten.add_argument("--engine-def", required=True)
    flatten.add_argument("--engine", default="dpe_engine")
    flatten.add_argument("--lef", nargs="+", required=True)
    flatten.add_argument("--top-power", required=True)
    flatten.add_argument("--engine-power", required=True)
    flatten.add_argument("--top-config", required=True)
    flatten.add_argument("--engine-config", required=True)
    flatten.add_argument("--bumps", required=True)
    flatten.add_argument("--feed-layer", default="M9")
    flatten.add_argument("--entry-via", default="via6_7")
    flatten.add_argument("--probe-layer", default="M6")
    flatten.add_argument("--probe-half", type=int, default=72)
    flatten.add_argument("--out", required=True)

    judge = commands.add_parser("report")
    judge.add_argument("--out", required=True)
    judge.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    judge.add_argument("--ground", nargs="+", default=["VSS"])
    judge.add_argument("--engine-prefix", default="u_engine")
    judge.add_argument("--supply", type=float, required=True)
    judge.add_argument("--nominal", type=float, default=0.7)
    judge.add_argument("--total-limit", type=float, default=2.0)
    judge.add_argument("--engine-limit", type=float, default=0.4)
    judge.add_argument("--top-limit", type=float, default=1.6)

    args = parser.parse_args()
    try:
        if args.command == "build":
            build(args)
            return 0
        return report(args)
    except (InputError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"flat-ir: error: {error}", file=sys.stderr, flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
