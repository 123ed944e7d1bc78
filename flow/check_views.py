#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_views.py
# Pins, arcs and corner order of the hand-off views
# -----------------------------------------------------------------------------
"""Usage: check_views.py LEF NETLIST MODE:SLOW_LIB:FAST_LIB... [--constant PORT..]

Fails when a Liberty view and the abstract disagree on a pin, when a port
that the netlist reads or drives has no arc to the clock, or when a fast
view's delay is not below the slow view's.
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
    args = parser.parse_args()

    lef = lef_pins(args.lef)
    used = netlist_port_users(args.netlist, set(lef))
    errors = []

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
