#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# wires.py
# Routed length and layers of the ECO's nets
# -----------------------------------------------------------------------------
"""Usage: wires.py BEFORE.def AFTER.def TOUCHED.txt

For each touched net: routed length in um and the layers of its wires and
vias before and after. Then the layers on which any net's wiring differs
between the two DEFs, which are the masks that the change needs.
"""
import re
import sys
from collections import defaultdict

NAME = re.compile(r"^\s*-\s+(\S+)")


def nets(path):
    result = {}
    inside, entry = False, []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                entry = []
                result[NAME.match(text).group(1)] = text
    return result


def wiring(text, dbu):
    """Length by layer in um and the set of layers and via layers used."""
    lengths, layers = defaultdict(float), set()
    if "+ ROUTED" not in text:
        return lengths, layers
    routing = text.split("+ ROUTED", 1)[1]
    for statement in re.split(r"\bNEW\b", routing):
        words = statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not words:
            continue
        layer, point, i = words[0], None, 1
        layers.add(layer)
        while i < len(words):
            if words[i] == "(":
                close = words.index(")", i)
                x, y = words[i + 1], words[i + 2]
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    lengths[layer] += (abs(x - point[0]) + abs(y - point[1])) / dbu
                point, i = (x, y), close + 1
            elif words[i] == "RECT":
                i += 7
            elif words[i] == "TAPER":
                i += 1
            else:
                via = words[i]
                match = re.match(r"(?i)via(\d)(\d)", via)
                layers.add("V%s" % match.group(1) if match else via)
                i += 1
    return lengths, layers


def main(before_path, after_path, touched_list):
    with open(touched_list) as listed:
        touched = [line.strip() for line in listed if line.strip()]
    dbu = 1000.0
    with open(after_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
                break
    before, after = nets(before_path), nets(after_path)

    print("%-34s %9s %9s  %-22s %s" % ("net", "before_um", "after_um", "layers_before", "layers_after"))
    total_before = total_after = 0.0
    for name in touched:
        old_lengths, old_layers = wiring(before.get(name, ""), dbu)
        new_lengths, new_layers = wiring(after.get(name, ""), dbu)
        total_before += sum(old_lengths.values())
        total_after += sum(new_lengths.values())
        print("%-34s %9.1f %9.1f  %-22s %s" % (name, sum(old_lengths.values()), sum(new_lengths.values()),
                                              " ".join(sorted(old_layers)) or "-",
                                              " ".join(sorted(new_layers)) or "-"))
    print("%-34s %9.1f %9.1f" % ("total", total_before, total_after))

    changed = set()
    differing = 0
    for name in set(before) | set(after):
        old = before.get(name, "")
        new = after.get(name, "")
        if old.split("+ ROUTED", 1)[-1] == new.split("+ ROUTED", 1)[-1] and "+ ROUTED" in old and "+ ROUTED" in new:
            continue
        if "+ ROUTED" not in old and "+ ROUTED" not in new:
            continue
        differing += 1
        changed |= wiring(old, dbu)[1] | wiring(new, dbu)[1]
    untouched = differing - len([n for n in touched if n in before or n in after])
    print("nets with other wiring: %d, of them not touched: %d" % (differing, untouched))
    print("layers changed: %s" % " ".join(sorted(changed)))


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
