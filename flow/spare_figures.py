#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_figures.py
# Area and leakage of the spare cells by master
# -----------------------------------------------------------------------------
"""Usage: spare_figures.py SPARE_REPORT LIB_DIR CELL_LEF...

Counts the cells of the spare-cell report by master and gives each master's
area from the LEF and its leakage at TT with every input low, as the ties
hold it, from the typical Liberty.
"""

import glob
import gzip
import re
import sys


def lef_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s+SIZE (\S+) BY (\S+) ;", open(path).read(), re.M | re.S):
            areas[name] = float(width) * float(height)
    return areas


def tied_low_leakage(cell):
    # Leakage of the state with every input low, as the ties hold a spare.
    # Where that state appears more than once (a flop's stored value), the
    # mean is taken.
    inputs = set(re.findall(r"(?<!pg_)pin \((\w+)\) \{[^{}]*?direction : input;", cell))
    states = {}
    for value, when, supply in re.findall(
            r'leakage_power \(\) \{\s*value : ([-0-9.eE+]+);\s*when : "([^"]*)";\s*related_pg_pin : (\w+);', cell):
        terms = re.findall(r"(!?)(\w+)", when)
        if all(negated for negated, name in terms if name in inputs) and inputs <= {name for _, name in terms}:
            states[when] = states.get(when, 0.0) + float(value)
    if not states:
        return None
    return sum(states.values()) / len(states)


def leakages(lib_dir, masters):
    # Leakage in nW of each master with its inputs tied low
    found = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_TT_nldm_*.lib*"):
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        unit = re.search(r'leakage_power_unit : "1(\w+)"', text).group(1)
        scale = {"nW": 1.0, "pW": 1e-3, "uW": 1e3}[unit]
        for master in masters:
            cell = re.search(r"cell \(" + re.escape(master) + r"\) \{(.*?)\n  cell \(", text + "\n  cell (", re.S)
            if cell:
                value = tied_low_leakage(cell.group(1))
                if value is not None:
                    found[master] = value * scale
    return found


def main():
    report, lib_dir, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    counts = {}
    for line in open(report):
        words = line.split()
        if len(words) >= 2 and re.match(r"spare_(delay_)?\d+_", words[0]) and "_ASAP7_" in words[1]:
            counts[words[1]] = counts.get(words[1], 0) + 1
    if not counts:
        sys.exit(f"spare_figures: FAIL no spare cell in {report}")
    areas = lef_areas(lefs)
    leaks = leakages(lib_dir, counts)
    missing = sorted(set(counts) - set(areas) | set(counts) - set(leaks))
    if missing:
        sys.exit(f"spare_figures: FAIL no area or leakage for {missing}")

    print(f"{'master':24} {'cells':>6} {'area_um2':>9} {'leakage_nW':>11}")
    total = [0, 0.0, 0.0]
    for master in sorted(counts):
        area = counts[master] * areas[master]
        leak = counts[master] * leaks[master]
        total = [total[0] + counts[master], total[1] + area, total[2] + leak]
        print(f"{master:24} {counts[master]:6d} {area:9.2f} {leak:11.2f}")
    print(f"{'total':24} {total[0]:6d} {total[1]:9.2f} {total[2]:11.2f}")


if __name__ == "__main__":
    main()
