#!/usr/bin/env python3
"""Block insertion estimate for a changed lane clock tree."""

import argparse
import re
import sys

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


def read_shares(path):
    """Return the drive, the groups and the clock pin slew of a clock shares report."""
    shares = {"groups": {}, "stages": {}}
    group = None
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            if words[0] == "port_drive_ps":
                shares["drive"] = float(words[1])
            elif words[0] == "group":
                values = dict(zip(words[2::2], words[3::2]))
                shares["groups"][words[1]] = {key: float(value) for key, value in values.items()}
            elif words[0] == "path":
                group = words[1]
                shares["stages"][group] = []
            elif words[0] == "stage":
                shares["stages"][group].append((words[1], words[2], float(words[4]), float(words[6])))
            elif words[0] == "clock_pin_slew":
                shares["slew"] = float(words[2])
    for key in ("drive", "groups"):
        if not shares.get(key):
            sys.exit(f"FAIL {path}: no {key}")
    return shares


def read_targets(path):
    """Return the register ranges of the clock target report, by clock and group."""
    ranges = {}
    pattern = re.compile(r"insertion_\w+?_(ck_adc|ck_d2|ck_d4)_(\w+) \d+ registers, mean ([\d.]+) ps, ([\d.]+) to ([\d.]+) ps")
    with open(path) as report:
        for line in report:
            found = pattern.search(line)
            if found:
                clock, group, mean, low, high = found.groups()
                ranges.setdefault(clock, {})[group] = (float(mean), float(low), float(high))
    if "ck_adc" not in ranges or "ck_d2" not in ranges:
        sys.exit(f"FAIL {path}: no insertion lines")
    return ranges


def from_pin(shares, group, key):
    """Return a lane figure from its clock pin, without the input's driving cell."""
    return shares["groups"][group][key] - shares["drive"]


def trunk_delay_chain(shares, lane):
    """Return the delay of the trunk's balancing buffers in front of one lane pin."""
    return sum(cell + wire for _, output, cell, wire in shares["stages"][f"trunk_{lane}"] if "lane_delay" in output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--baseline", required=True, help="folder with the baseline's shares_CORNER.txt")
    parser.add_argument("--attempt", required=True, action="append", help="NAME=folder with shares_CORNER.txt")
    parser.add_argument("--trunk", required=True, help="folder with the top's top_routed_CORNER.txt")
    parser.add_argument("--targets", required=True, help="folder with the clock target reports slow.txt and fast.txt")
    arguments = parser.parse_args()

    baseline = {tag: read_shares(f"{arguments.baseline}/shares_{corner}.txt") for tag, corner in CORNERS.items()}
    trunk = {tag: read_shares(f"{arguments.trunk}/top_routed_{corner}.txt") for tag, corner in CORNERS.items() if tag != "TT"}
    targets = {tag: read_targets(f"{arguments.targets}/{corner}.txt") for tag, corner in CORNERS.items() if tag != "TT"}

    # The top takes a longer lane insertion off its balancing buffers, which scale like cells
    chain = {tag: trunk_delay_chain(trunk[tag], "u_lane0") for tag in trunk}
    trunk_ratio = chain["FF"] / chain["SS"]
    spare = min(trunk_delay_chain(trunk["SS"], lane) for lane in ("u_lane0", "u_lane1", "u_lane2", "u_lane3"))
    print(f"trunk balancing buffers: FF/SS {trunk_ratio:.3f}, least in front of a lane {spare:.1f} ps at SS")

    # Cell and wire shares of the routed paths
    for tag in trunk:
        for lane in ("u_lane0", "u_lane3"):
            group = trunk[tag]["groups"][f"trunk_{lane}"]
            print(f"trunk {lane} {tag}: {group['mean_ps']:.1f} ps, cells {group['cell_ps']:.1f}, wire {group['wire_ps']:.1f}")

    print("attempt | lane from pin, ck_adc SS/FF | ck_d2 SS/FF | lane TT slew | retarget SS | "
          "block ck_adc lanes SS, FF | block ck_d2 lanes SS, FF | block ck_adc skew SS/FF")
    for item in [f"baseline={arguments.baseline}"] + arguments.attempt:
        name, folder = item.split("=", 1)
        attempt = {tag: read_shares(f"{folder}/shares_{corner}.txt") for tag, corner in CORNERS.items()}
        retarget = from_pin(attempt["SS"], "ck_adc_all", "mean_ps") - from_pin(baseline["SS"], "ck_adc_all", "mean_ps")
        note = "" if retarget <= spare else f" (over the {spare:.0f} ps in front of one lane)"
        block = {}
        for tag in ("SS", "FF"):
            shift = retarget if tag == "SS" else retarget * trunk_ratio
            for clock, group in (("ck_adc", "ck_adc_all"), ("ck_d2", "ck_d2")):
                low = min(values[1] for lane, values in targets[tag][clock].items() if lane != "top")
                high = max(values[2] for lane, values in targets[tag][clock].items() if lane != "top")
                low += from_pin(attempt[tag], group, "min_ps") - from_pin(baseline[tag], group, "min_ps") - shift
                high += from_pin(attempt[tag], group, "max_ps") - from_pin(baseline[tag], group, "max_ps") - shift
                block[(clock, tag)] = (low, high)
            top_low, top_high = targets[tag]["ck_adc"]["top"][1:]
            low, high = block[("ck_adc", tag)]
            block[("skew", tag)] = max(high, top_high) - min(low, top_low)
        print(f"{name} | {from_pin(attempt['SS'], 'ck_adc_all', 'mean_ps'):.1f} / {from_pin(attempt['FF'], 'ck_adc_all', 'mean_ps'):.1f}"
              f" | {from_pin(attempt['SS'], 'ck_d2', 'mean_ps'):.1f} / {from_pin(attempt['FF'], 'ck_d2', 'mean_ps'):.1f}"
              f" | {attempt['TT']['slew']:.1f} | {retarget:+.1f}{note}"
              f" | {block[('ck_adc', 'SS')][0]:.1f}-{block[('ck_adc', 'SS')][1]:.1f}, {block[('ck_adc', 'FF')][0]:.1f}-{block[('ck_adc', 'FF')][1]:.1f}"
              f" | {block[('ck_d2', 'SS')][0]:.1f}-{block[('ck_d2', 'SS')][1]:.1f}, {block[('ck_d2', 'FF')][0]:.1f}-{block[('ck_d2', 'FF')][1]:.1f}"
              f" | {block[('skew', 'SS')]:.1f} / {block[('skew', 'FF')]:.1f}")


if __name__ == "__main__":
    main()
