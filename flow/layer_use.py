#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_use.py
# Routed track use by layer over the data array
# -----------------------------------------------------------------------------
# Reads a routed DEF and prints, for each routing layer, the share of its
# preferred-direction tracks over a region that signal wires take (routed
# length along the layer's direction divided by the tracks' length in the
# region) and the share of the region that the supply grid's straps cover.
# The region is the outlines of the instances of MASTER (default: the data
# macros, without the channels between them), or one box given with --box
# X0 Y0 X1 Y1 in um. Directions come from the technology LEF.
#
#   layer_use.py ROUTED.def --tech TECH.lef --lef MACRO.lef [--master NAME]
#                [--box X0 Y0 X1 Y1] [--max LAYER PERCENT]
#
# --max fails (exit 1) when a layer's signal use exceeds the bound. A DEF
# without tracks, components or routed nets is an error.

import argparse
import re
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def fail(message):
    print(f"layer use: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        return handle.read()


def units(text):
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("no UNITS DISTANCE MICRONS line")
    return int(match.group(1))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"no {name} section")
    return match.group(1)


def tracks(text):
    # TRACKS X|Y start DO count STEP step LAYER name
    result = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\w+)", text, re.M):
        result.setdefault(layer, []).append((axis, int(start), int(count), int(step)))
    if not result:
        fail("no TRACKS statements")
    return result


def region(text, master):
    components = section(text, "COMPONENTS")
    boxes = []
    for name, cell, x, y in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
        if cell == master:
            boxes.append((int(x), int(y)))
    if not boxes:
        fail(f"no instance of {master}")
    return boxes


def directions(lef_text):
    result = dict(re.findall(r"^LAYER (M\d)\b.*?DIRECTION (HORIZONTAL|VERTICAL)", lef_text, re.S | re.M))
    if not result:
        fail("no routing layer directions in the technology LEF")
    return result


def macro_size(lef_text, master):
    match = re.search(rf"MACRO {master}\b.*?SIZE ([\d.]+) BY ([\d.]+)", lef_text, re.S)
    if not match:
        fail(f"no SIZE for {master} in the LEF")
    return float(match.group(1)), float(match.group(2))


def segments(block):
    """Yield (layer, x0, y0, x1, y1) for every wire piece of a net's routing."""
    for part in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", block)[1:]:
        tokens = part.split()
        if not tokens or tokens[0] not in LAYERS:
            continue
        layer = tokens[0]
        points = []
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", part):
            x, y = match.group(1), match.group(2)
            last = points[-1] if points else (None, None)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
        # Points after a via or RECT keep joining on the same layer only up
        # to the first via name; the DEF puts a via after the last point.
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            yield layer, x0, y0, x1, y1


def clipped(a0, a1, low, high):
    a0, a1 = min(a0, a1), max(a0, a1)
    return max(0, min(a1, high) - max(a0, low))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="technology LEF, for the layers' directions")
    parser.add_argument("--lef", help="LEF with the master's SIZE, to take its outline")
    parser.add_argument("--master", default="fakeram_256x64")
    parser.add_argument("--box", nargs=4, type=float)
    parser.add_argument("--max", nargs=2, action="append", default=[])
    arguments = parser.parse_args()

    text = read_def(arguments.def_file)
    dbu = units(text)
    direction = directions(read_def(arguments.tech))
    if arguments.box:
        boxes = [tuple(int(round(value * dbu)) for value in arguments.box)]
        label = "the box"
    else:
        if not arguments.lef:
            fail("--lef is needed to find the macros' outline")
        width, height = macro_size(read_def(arguments.lef), arguments.master)
        # Mirrored or rotated by 180 degrees, a macro keeps its outline.
        boxes = [(x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))
                 for x, y in region(text, arguments.master)]
        label = f"{len(boxes)} x {arguments.master}"

    track_sets = tracks(text)
    nets = section(text, "NETS")
    special = section(text, "SPECIALNETS")

    # Signal wire length by layer and direction inside the boxes
    length = {layer: [0, 0] for layer in LAYERS}        # along x, along y
    count = 0
    for block in nets.split(";\n"):
        if "ROUTED" not in block:
            continue
        count += 1
        for layer, ax, ay, bx, by in segments(block):
            for x0, y0, x1, y1 in boxes:
                if ay == by and y0 <= ay <= y1:
                    length[layer][0] += clipped(ax, bx, x0, x1)
                elif ax == bx and x0 <= ax <= x1:
                    length[layer][1] += clipped(ay, by, y0, y1)
    if not count:
        fail("no routed nets")

    strap_area = {layer: 0 for layer in LAYERS}
    for layer, width, ax, ay, bx, by in re.findall(
            r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special):
        width = int(width)
        ax, ay = int(ax), int(ay)
        bx = ax if bx == "*" else int(bx)
        by = ay if by == "*" else int(by)
        for x0, y0, x1, y1 in boxes:
            if ay == by:
                strap_area[layer] += clipped(ax, bx, x0, x1) * clipped(ay - width // 2, ay + width // 2, y0, y1)
            elif ax == bx:
                strap_area[layer] += clipped(ay, by, y0, y1) * clipped(ax - width // 2, ax + width // 2, x0, x1)

    box_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
    print(f"# Track use over {label}, {box_area / dbu / dbu:.0f} um2, from {arguments.def_file}")
    print(f"# written by flow/layer_use.py; {count} routed nets")
    print(f"{'layer':6} {'direction':11} {'tracks':>7} {'signal use':>11} {'straps cover':>13}")
    results = {}
    for layer in LAYERS:
        if layer not in track_sets or layer not in direction:
            continue
        horizontal = direction[layer] == "HORIZONTAL"
        statements = [t for t in track_sets[layer] if t[0] == ("Y" if horizontal else "X")]
        if not statements:
            fail(f"no preferred-direction tracks of {layer}")
        inside = 0
        capacity = 0
        for x0, y0, x1, y1 in boxes:
            low, high = (y0, y1) if horizontal else (x0, x1)
            span = (x1 - x0) if horizontal else (y1 - y0)
            for axis, start, number, step in statements:
                here = sum(1 for index in range(number) if low <= start + index * step <= high)
                inside += here
                capacity += here * span
        along = length[layer][0 if horizontal else 1]
        use = 100.0 * along / capacity if capacity else 0.0
        cover = 100.0 * strap_area[layer] / box_area
        results[layer] = use
        print(f"{layer:6} {'east-west' if horizontal else 'north-south':11} {inside:7d} "
              f"{use:10.1f}% {cover:12.1f}%")
    status = 0
    for layer, bound in arguments.max:
        if layer not in results:
            fail(f"no tracks of {layer} over the region")
        if results[layer] > float(bound):
            print(f"layer use: {layer} at {results[layer]:.1f}% exceeds {bound}%")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
