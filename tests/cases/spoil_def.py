"""Spoiled layout copy"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF with one component moved east or removed.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--component", required=True, help="component name as the DEF spells it")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--move", type=float, metavar="MICRONS")
    action.add_argument("--remove", action="store_true")
    args = parser.parse_args()

    with open(args.source) as source:
        lines = source.readlines()

    # Find the component and the distance unit
    units = None
    section = None
    found = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            units = int(words[3])
        elif words[:1] == ["COMPONENTS"] or words[:1] == ["NETS"]:
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        elif section == "COMPONENTS" and words[:2] == ["-", args.component]:
            found.append(index)
    if units is None or len(found) != 1 or not lines[found[0]].rstrip().endswith(";"):
        sys.exit(f"spoil: {args.component} is not one single-line component of {args.source}")
    index = found[0]

    # Move it east, keeping its status and orientation
    if args.move is not None:
        place = re.compile(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)")
        match = place.search(lines[index])
        if not match:
            sys.exit(f"spoil: {args.component} has no place")
        x = int(match.group(2)) + round(args.move * units)
        lines[index] = place.sub(f"+ {match.group(1)} ( {x} {match.group(3)} )", lines[index])
        print(f"spoil: moved {args.component} {args.move} um east")

    # Remove it, its count and its pins on nets
    else:
        del lines[index]
        pin = re.compile(r"\( " + re.escape(args.component) + r" \S+ \) ?")
        cut = 0
        section = None
        for position, line in enumerate(lines):
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                lines[position] = f"COMPONENTS {int(words[1]) - 1} ;\n"
            elif words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:2] == ["END", "NETS"]:
                section = None
            elif section == "NETS":
                lines[position], count = pin.subn("", line)
                cut += count
        print(f"spoil: removed {args.component} and {cut} of its pins on nets")

    with open(args.target, "w") as target:
        target.writelines(lines)


if __name__ == "__main__":
    main()
