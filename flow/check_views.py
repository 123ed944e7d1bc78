#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Pins, arcs and corner order of the hand-off views
# -----------------------------------------------------------------------------
"""Usage: check_views.py LEF NETLIST MODE:SLOW_LIB:FAST_LIB... [--constant PORT..]
                      [--pins-def DEF]

Fails when a Liberty view and the abstract disagree on a pin, when a port
that the netlist reads or drives has no arc to the clock, when a fast
view's delay is not below the slow view's, or when the abstract's signal
pins differ in name, direction, layer or shape from a released layout's.
"""

import argparse
import re
import sys

CLOCK = "clk"
DELAY_ARCS = ("rising_edge", "min_clock_tree_path", "max_clock_tree_path")


def lef_pins(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = re.search(r"DIRECTION (\w+)", body).group(1).lower()
    if not pins:
        raise SystemExit(f"check_views: FAIL no signal pin in {path}")
    return pins


def lef_pin_shapes(path):
    # Signal pin shapes as (layer, x1, y1, x2, y2) in nm
    text = open(path).read()
    shapes = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        rects = set()
        layer = None
        for line in body.split("\n"):
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.add((layer, *(round(float(v) * 1000) for v in words[1:5])))
        shapes[name] = (direction, rects)
    return shapes


def def_pin_shapes(path):
    # Signal pin shapes of a DEF in database units of 1 nm, placed at N
    text = open(path).read()
    if not re.search(r"UNITS DISTANCE MICRONS 1000 ;", text):
        raise SystemExit(f"check_views: FAIL {path} is not in units of 1 nm")
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"check_views: FAIL no PINS section in {path}")
    shapes = {}
    for pin in section.group(1).split("\n    - ")[1:]:
        name = pin.split()[0]
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION (\w+)", pin).group(1).lower()
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", pin)
        if not placed or placed.group(3) != "N":
            raise SystemExit(f"check_views: FAIL pin {name} of {path} is not placed at N")
        x, y = int(placed.group(1)), int(placed.group(2))
        rects = set()
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
            rects.add((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        shapes[name] = (direction, rects)
    return shapes


def netlist_port_users(path, ports):
    # Instance pins that name a port's net, as '.PIN(net)' connections
    text = open(path).read()
    body = text[text.index(");"):]
    used = set()
    for net in re.findall(r"\.\w+\(\s*([^()\s]+)\s*\)", body):
        if net in ports:
            used.add(net)
    return used


def liberty_arcs(path):
    text = open(path).read()
    blocks = re.split(r'\n    pin\("', text)[1:]
    if not blocks:
        raise SystemExit(f"check_views: FAIL no pin in {path}")
    pins = {}
    for block in blocks:
        name = block[:block.index('"')]
        direction = re.search(r"direction : (\w+);", block).group(1)
        arcs = {}
        for timing in block.split("timing() {")[1:]:
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            related = re.search(r'related_pin : "([^"]+)"', timing)
            early = "sdf_cond" in timing
            for table, values in re.findall(r"(cell_rise|cell_fall)\(\w+\) \{\s*values\(([^;]*)\);", timing):
                numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
                arcs[(kind, early, table)] = numbers
            arcs.setdefault((kind, early, "exists"), related.group(1) if related else "")
        pins[name] = (direction, arcs)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("views", nargs="+", help="MODE:SLOW_LIB:FAST_LIB")
    parser.add_argument("--constant", nargs="*", default=[], help="ports held by case analysis")
    parser.add_argument("--pins-def", help="released layout whose pins the abstract must keep")
    args = parser.parse_args()

    lef = lef_pins(args.lef)
    used = netlist_port_users(args.netlist, set(lef))
    errors = []

    # Signal pins against the released layout
    if args.pins_def:
        ours = lef_pin_shapes(args.lef)
        released = def_pin_shapes(args.pins_def)
        moved = 0
        for name in sorted(set(ours) | set(released)):
            if ours.get(name) != released.get(name):
                moved += 1
                if moved <= 5:
                    errors.append(f"pin {name}: {ours.get(name)} in the LEF, {released.get(name)} in {args.pins_def}")
        if moved > 5:
            errors.append(f"{moved - 5} more pins differ from {args.pins_def}")
        print(f"check_views: {len(ours)} signal pins compared with {args.pins_def}, {moved} differ")

    for view in args.views:
        mode, slow_path, fast_path = view.split(":")
        corners = {"slow": liberty_arcs(slow_path), "fast": liberty_arcs(fast_path)}

        # Pins and directions against the abstract
        for corner, pins in corners.items():
            if set(pins) != set(lef):
                missing = sorted(set(lef) - set(pins))[:5]
                extra = sorted(set(pins) - set(lef))[:5]
                errors.append(f"{mode} {corner}: pins differ from the LEF, missing {missing}, extra {extra}")
            for name, (direction, _) in pins.items():
                if name in lef and direction != lef[name]:
                    errors.append(f"{mode} {corner}: {name} is {direction}, {lef[name]} in the LEF")

        # Arcs to the clock
        for corner, pins in corners.items():
            for name, (direction, arcs) in sorted(pins.items()):
                kinds = {key[0] for key in arcs}
                if name == CLOCK:
                    if not {"min_clock_tree_path", "max_clock_tree_path"} <= kinds:
                        errors.append(f"{mode} {corner}: {CLOCK} has no clock tree path")
                elif name in args.constant or name not in used:
                    if kinds:
                        errors.append(f"{mode} {corner}: {name} is unread or constant but has {sorted(kinds)}")
                elif direction == "output":
                    if "rising_edge" not in kinds:
                        errors.append(f"{mode} {corner}: output {name} has no clock-to-output arc")
                elif not {"setup_rising", "hold_rising"} <= kinds:
                    errors.append(f"{mode} {corner}: input {name} has no setup and hold arcs")

        # Fast delays below slow ones
        slower = 0
        compared = 0
        for name, (_, fast_arcs) in corners["fast"].items():
            slow_arcs = corners["slow"].get(name, (None, {}))[1]
            for key, fast_value in fast_arcs.items():
                if key[0] not in DELAY_ARCS or key[2] == "exists" or key not in slow_arcs:
                    continue
                compared += 1
                if max(fast_value) >= max(slow_arcs[key]):
                    slower += 1
                    if slower <= 5:
                        errors.append(f"{mode}: fast {name} {key[0]} {key[2]} up to {max(fast_value)} ps, "
                                      f"slow {max(slow_arcs[key])} ps")
        if not compared:
            errors.append(f"{mode}: no delay arc in both corners")
        if slower > 5:
            errors.append(f"{mode}: {slower - 5} more fast delays not below the slow ones")

        # Insertion at the sharpest clock edge in the table
        tree = {corner: corners[corner][CLOCK][1].get(("max_clock_tree_path", False, "cell_rise"), [None])[0]
                for corner in corners}
        print(f"check_views: {mode}: {len(corners['slow'])} pins, {compared} delay arcs compared, "
              f"late clock insertion {tree['slow']} ps slow, {tree['fast']} ps fast")

    print(f"check_views: {len(used)} of {len(lef)} signal pins used by the netlist")
    for error in errors:
        print(f"check_views: FAIL {error}")
    if errors:
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
