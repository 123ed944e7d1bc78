#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice.py
# Routed ECO nets put back into the edited DEF
# -----------------------------------------------------------------------------
"""Usage: splice.py EDITED.def ROUTED.def TOUCHED.txt OUT.def

Every touched net's entry of EDITED.def, which has no wiring, is replaced by
its routed entry from ROUTED.def. The two entries must connect the same pins.
"""
import re
import sys

NAME = re.compile(r"^\s*-\s+(\S+)")


def entries(lines):
    start = next(i for i, l in enumerate(lines) if l.startswith("NETS "))
    end = next(i for i, l in enumerate(lines) if l.startswith("END NETS"))
    result, entry = [], []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(entry)
            result.append((NAME.match(text).group(1), text))
            entry = []
    return start, end, result


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main(edited, routed, touched_list, out):
    with open(touched_list) as listed:
        touched = [line.strip() for line in listed if line.strip()]
    with open(edited) as source:
        lines = source.readlines()
    with open(routed) as source:
        routed_entries = dict(entries(source.readlines())[2])

    start, end, edited_entries = entries(lines)
    names = {name for name, _ in edited_entries}
    for name in touched:
        if name not in names:
            raise SystemExit("splice: %s is not in %s" % (name, edited))
        if name not in routed_entries or "+ ROUTED" not in routed_entries[name]:
            raise SystemExit("splice: %s was not routed" % name)

    body = []
    for name, text in edited_entries:
        if name in touched:
            if "+ ROUTED" in text:
                raise SystemExit("splice: %s still has wiring in %s" % (name, edited))
            if pins(text) != pins(routed_entries[name]):
                raise SystemExit("splice: %s connects other pins in %s" % (name, routed))
            text = routed_entries[name]
        body.append(text)
    with open(out, "w") as target:
        target.writelines(lines[:start + 1] + body + lines[end:])
    print("splice: %d routed nets put back, %d nets in all" % (len(touched), len(body)))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    main(*sys.argv[1:])
