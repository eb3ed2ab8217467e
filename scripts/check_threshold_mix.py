#!/usr/bin/env python3
"""Threshold mix of final netlists against the SLVT share limit."""
import re
import sys

LIMIT_PERCENT = 32.0
FLAVORS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.MULTILINE)


def count(netlist):
    counts = {name: 0 for name in FLAVORS.values()}
    with open(netlist) as handle:
        for _, flavor in CELL.findall(handle.read()):
            counts[FLAVORS[flavor]] += 1
    return counts


def main(netlists):
    if not netlists:
        print("FAIL no netlist given")
        return 1
    total = {name: 0 for name in FLAVORS.values()}
    for argument in netlists:
        netlist, _, copies = argument.partition("*")
        copies = int(copies) if copies else 1
        counts = {name: copies * value for name, value in count(netlist).items()}
        cells = sum(counts.values())
        if cells == 0:
            print(f"FAIL {netlist}: no kit cell found")
            return 1
        print(f"{netlist} x{copies}: {cells} cells, SLVT {100.0 * counts['SLVT'] / cells:.1f}%")
        for name in total:
            total[name] += counts[name]
    cells = sum(total.values())
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {cells} cells, limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
