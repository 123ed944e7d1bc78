#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_report_cases.py
# Classes of named hold trees against the expected ones
# -----------------------------------------------------------------------------
import argparse
import re
import sys


def read_trees(path):
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["head", "first", "end"]:
            sys.exit(f"hold_report_cases: FAIL {path} has no tree table")
        corners = len(header) - 6
        classes = {}
        for number, line in enumerate(report, start=2):
            fields = line.split()
            if len(fields) < 4 + corners:
                sys.exit(f"hold_report_cases: FAIL line {number} of {path} cannot be read")
            end = fields[1]
            classes.setdefault(end, []).append(" ".join(fields[3 + corners:]))
        return classes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trees")
    parser.add_argument("cases")
    arguments = parser.parse_args()

    classes = read_trees(arguments.trees)
    misses = []
    count = 0
    with open(arguments.cases) as cases:
        for line in cases:
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"(\S+)\s+(.+?)\s*$", line)
            if not match:
                sys.exit(f"hold_report_cases: FAIL case line cannot be read: {line.strip()}")
            end, expected = match.groups()
            count += 1
            found = classes.get(end, [])
            if len(found) != 1:
                misses.append(f"{end}: {len(found)} trees end there")
            elif found[0] != expected:
                misses.append(f"{end}: filed as {found[0]}, expected {expected}")
    if not count:
        sys.exit(f"hold_report_cases: FAIL no case in {arguments.cases}")
    if misses:
        print("hold_report_cases: FAIL " + "; ".join(misses))
        sys.exit(1)
    print(f"hold_report_cases: PASS {count} trees filed as expected")


if __name__ == "__main__":
    main()
