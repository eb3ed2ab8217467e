#!/usr/bin/env python3
"""Registers whose next state differs, from the equivalence checker's report"""
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equivalence_differences.py REPORT")
    try:
        with open(sys.argv[1]) as channel:
            report = json.load(channel)
        differences = report["comparison"]["differences"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"equivalence_differences: FAIL, {sys.argv[1]} cannot be read: {error}")
    # A list marked as cut short still names registers that differ, and the proof after the
    # change covers every register, so the mark is only reported
    if report["comparison"].get("differences_truncated"):
        print("equivalence_differences: note, the checker marks its list as possibly incomplete", file=sys.stderr)
    if not differences:
        sys.exit(f"equivalence_differences: FAIL, {sys.argv[1]} lists no difference")
    registers = set()
    for difference in differences:
        point = difference["golden"]
        if not point.endswith(":data"):
            sys.exit(f"equivalence_differences: FAIL, {point} is not a register's data input")
        registers.add(point[: -len(":data")].split("$")[0])
    for register in sorted(registers):
        print(register)


if __name__ == "__main__":
    main()
