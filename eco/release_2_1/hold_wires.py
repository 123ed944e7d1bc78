#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_wires.py
# Held nets of a DEF turned into special wiring
# -----------------------------------------------------------------------------
"""Write a copy of a DEF in which every net outside a list becomes a special
net with the same shapes, so that the router treats its wires as fixed and
routes only the listed nets.

Usage: hold_wires.py IN.def TOUCHED.txt TECH.lef OUT.def

Regular wires end half their width past each point, so each segment is
written with that extension drawn in and an explicit extension of zero.
A patch rectangle becomes a path as wide as its narrow side, and a tapered
statement of a net with a non-default rule takes the layer's own width.
"""
import re
import sys

NAME = re.compile(r"^\s*-\s+(\S+)")


def layer_widths(tech_lef):
    widths, layer, routing = {}, None, False
    with open(tech_lef) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, routing = words[1], False
            elif words[0] == "TYPE" and layer:
                routing = words[1].startswith("ROUTING")
            elif words[0] == "WIDTH" and layer and routing and layer not in widths:
                widths[layer] = float(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    return widths


def rules(lines, dbu):
    result, rule = {}, None
    inside = False
    for line in lines:
        if line.startswith("NONDEFAULTRULES"):
            inside = True
            continue
        if line.startswith("END NONDEFAULTRULES"):
            break
        if not inside:
            continue
        match = NAME.match(line)
        if match:
            rule = match.group(1)
            result[rule] = {}
        match = re.search(r"\+ LAYER (\S+) WIDTH (\d+)", line)
        if match and rule:
            result[rule][match.group(1)] = int(match.group(2))
    return result


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def path(layer, width, a, b):
    """A segment from a to b, drawn out by half the width at both ends."""
    half = width // 2 + width % 2
    (x1, y1), (x2, y2) = a, b
    if x1 == x2:
        y1, y2 = min(y1, y2) - half, max(y1, y2) + half
    elif y1 == y2:
        x1, x2 = min(x1, x2) - half, max(x1, x2) + half
    else:
        raise ValueError("diagonal segment %s %s" % (a, b))
    return "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x1, y1, x2, y2)


def rect(layer, x1, y1, x2, y2):
    width_x, width_y = x2 - x1, y2 - y1
    if width_x >= width_y:
        width = width_y + width_y % 2
        y = (y1 + y2 + 1) // 2
        return "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x1, y, x2, y)
    width = width_x + width_x % 2
    x = (x1 + x2 + 1) // 2
    return "%s %d ( %d %d 0 ) ( %d %d 0 )" % (layer, width, x, y1, x, y2)


def special(routing, widths, rule):
    """Regular routing statements as special routing statements."""
    shapes = []
    for statement in re.split(r"\bNEW\b", routing):
        words = tokens(statement)
        if not words:
            continue
        layer = words[0]
        width = rule.get(layer, widths.get(layer))
        point, i = None, 1
        if words[1] == "TAPER":
            width, i = widths[layer], 2
        while i < len(words):
            word = words[i]
            if word == "(":
                close = words.index(")", i)
                values = words[i + 1:close]
                if len(values) != 2:
                    raise ValueError("point with extension in %r" % statement)
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    shapes.append(path(layer, width, point, (x, y)))
                elif point is not None:
                    shapes.append(path(layer, width, point, point))
                point, i = (x, y), close + 1
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(v) for v in words[i + 2:i + 6])
                shapes.append(rect(layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                i += 7
            elif word in ("MASK", "VIRTUAL", "TAPERRULE", "STYLE"):
                raise ValueError("unsupported %s in %r" % (word, statement))
            else:
                shapes.append("%s 0 ( %d %d ) %s" % (layer, point[0], point[1], word))
                i += 1
    return shapes


def main(def_in, touched_list, tech_lef, def_out):
    with open(touched_list) as listed:
        touched = {line.strip() for line in listed if line.strip()}
    with open(def_in) as source:
        lines = source.readlines()
    dbu = int(next(l.split()[3] for l in lines if l.startswith("UNITS DISTANCE MICRONS")))
    widths = {layer: int(round(width * dbu)) for layer, width in layer_widths(tech_lef).items()}
    ndr = rules(lines, dbu)

    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    special_start = next(i for i, l in enumerate(lines) if l.startswith("SPECIALNETS "))
    special_end = next(i for i, l in enumerate(lines) if l.startswith("END SPECIALNETS"))

    kept, held, seen = [], [], set()
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        entry = []
        name = NAME.match(text).group(1)
        seen.add(name)
        if name in touched:
            kept.append(text)
            continue
        if "+ ROUTED" not in text:
            held.append(text)
            continue
        head, routing = text.split("+ ROUTED", 1)
        routing = routing.rstrip().rstrip(";")
        rule = {}
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        if match:
            rule = ndr[match.group(1)]
            head = head.replace(match.group(0), "")
        shapes = special(routing, widths, rule)
        held.append(head.rstrip() + "\n      + ROUTED " + "\n      NEW ".join(shapes) + " ;\n")
    missing = touched - seen
    if missing:
        raise SystemExit("hold_wires: nets not in the DEF: %s" % " ".join(sorted(missing)))

    specials = lines[special_start + 1:special_end]
    count = int(lines[special_start].split()[1]) + len(held)
    out = lines[:special_start]
    out.append("SPECIALNETS %d ;\n" % count)
    out.extend(specials)
    out.extend(held)
    out.extend(lines[special_end:start])
    out.append("NETS %d ;\n" % len(kept))
    out.extend(kept)
    out.extend(lines[end:])
    with open(def_out, "w") as target:
        target.writelines(out)
    print("hold_wires: %d nets held as special wiring, %d left to route (%d touched)"
          % (len(held), len(kept), len(touched)))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
