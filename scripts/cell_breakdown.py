#!/usr/bin/env python3
"""Cells of a synthesized netlist by unit"""

import argparse
import glob
import os
import re
import sys

# Synthesis flattens each level. Registers, clock gates and wrapper cells keep their RTL names, and every
# other logic cell is named by a number, so it is charged to the unit of the registers, memories or ports
# that its output reaches through logic alone. A cell whose output reaches more than one part is charged to
# the unit whose registers drive it (ports and memories aside), and shared where they belong to more than one.

LANE_UNITS = [
    (r"u_postdistorter\..*\.u_(product|modulus|relu)\.", "postdistorter products"),
    (r"u_farrow\..*\.u_product\.", "Farrow products"),
    (r"u_postdistorter\.", "postdistorter features and sums"),
    (r"u_farrow\.", "Farrow subfilter sums"),
    (r"u_horner\.", "Horner chains"),
    (r"u_terms\.", "error terms"),
    (r"u_bank\.", "coefficient bank"),
    (r"u_window\.", "exchange history and window"),
    (r"(frame_now|frame_before)\[", "intake registers"),
    (r"(reference_pipe|reference_valid_pipe|held_ref_data|held_ref_valid)\b", "reference pipeline"),
    (r"u_accumulator\.", "delay accumulator"),
    (r"", "valid, phase and divider"),
]

LANE_PARTS = {
    "postdistorter products": "products",
    "Farrow products": "products",
    "postdistorter features and sums": "sums",
    "Farrow subfilter sums": "sums",
    "Horner chains": "Horner chains",
    "error terms": "error terms",
    "coefficient bank": "coefficient registers",
    "exchange history and window": "pipelines",
    "intake registers": "pipelines",
    "reference pipeline": "pipelines",
    "delay accumulator": "control",
    "valid, phase and divider": "control",
}

TOP_UNITS = [
    (r"u_lane[0-3]$", "lane inputs"),
    (r"u_sample_io\.", "sample intake and output"),
    (r"u_pass_through\.", "pass-through"),
    (r"u_estimator\.u_accumulator\.", "estimator accumulators"),
    (r"u_estimator\.", "Newton solver and divider"),
    (r"u_capture_control\.", "capture control"),
    (r"u_reference_readout\.", "reference readout"),
    (r"u_profile_loader\.", "profile loader"),
    (r"u_memory_bank\.", "SRAM inputs"),
    (r"u_status_counters\.", "status counters"),
    (r"u_(delay_control|delay_tracker|window_control|training_control)\.", "delay, window and training control"),
    (r"u_(ahb_slave|register_bank)\.", "AHB port and registers"),
    (r"u_clock_reset\.", "clocks and resets"),
]

TOP_PARTS = {
    "lane inputs": "SRAM and lane inputs",
    "SRAM inputs": "SRAM and lane inputs",
    "sample intake and output": "sample and pass-through registers",
    "pass-through": "sample and pass-through registers",
    "estimator accumulators": "estimator",
    "Newton solver and divider": "estimator",
    "capture control": "capture, reference and profile",
    "reference readout": "capture, reference and profile",
    "profile loader": "capture, reference and profile",
    "status counters": "control and registers",
    "delay, window and training control": "control and registers",
    "AHB port and registers": "control and registers",
    "clocks and resets": "control and registers",
}

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.([A-Za-z_][A-Za-z0-9_]*)\((.*)\),?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);")


def fail(message):
    print(f"cell breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef(path, directions):
    macro = None
    pin = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None


def read_block_ports(path, directions):
    module = None
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            if module is None:
                found = re.match(r"^\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    directions[module] = {}
                continue
            found = PORT.match(line)
            if found:
                for name in found.group(3).split(","):
                    directions[module][name.strip()] = found.group(1)
            elif re.match(r"^\s*(wire|[A-Za-z0-9_]+_ASAP7)", line):
                return


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed concatenation {expression}")
        items = [item.strip() for item in expression[1:-1].split(",")]
    else:
        items = [expression]
    nets = []
    for item in items:
        if re.match(r"^\d+'[bhd][0-9a-fA-FxXzZ]+$", item) or item == "":
            continue
        nets.append(item)
    return nets


def read_netlist(path):
    ports = {}
    instances = []
    current = None
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if current is not None:
                if stripped == ");":
                    instances.append(current)
                    current = None
                    continue
                found = CONNECTION.match(line)
                if not found:
                    fail(f"{path}:{number}: unparsed connection: {stripped}")
                current[2].append((found.group(1), split_nets(found.group(2))))
                continue
            found = PORT.match(line)
            if found:
                width = found.group(2)
                for name in found.group(3).split(","):
                    name = name.strip()
                    if width:
                        high, low = (int(value) for value in re.findall(r"\d+", width))
                        for bit in range(min(high, low), max(high, low) + 1):
                            ports[f"{name}[{bit}]"] = found.group(1)
                    else:
                        ports[name] = found.group(1)
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in ("module", "wire"):
                current = (found.group(1), found.group(2).lstrip("\\"), [])
                continue
            if stripped.startswith(("module", "wire", "endmodule", "/*", "//")) or stripped == "" or stripped.endswith(");") \
                    or re.match(r"^[\w\s,\[\]\\.$]*,?$", stripped):
                continue
            fail(f"{path}:{number}: unparsed line: {stripped}")
    if current is not None:
        fail(f"{path}: the netlist ends inside instance {current[1]}")
    return ports, instances


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def breakdown(path, rules, parts, directions):
    print(f"cell breakdown: reading {path}", file=sys.stderr)
    ports, instances = read_netlist(path)
    print(f"cell breakdown: {len(instances)} instances, tracing logic to its registers", file=sys.stderr)

    drivers = {}
    loads = {}
    named = {}
    macros = {}
    for index, (cell, name, pins) in enumerate(instances):
        if cell not in directions:
            fail(f"no pin directions for cell {cell} ({name})")
        if not re.match(r"^_\d+_$", name):
            unit = unit_of(name, rules)
            if unit is None:
                fail(f"no unit for {name}")
            named[index] = unit
        if not cell.endswith(("_R", "_L", "_SL")) or "_ASAP7_" not in cell:
            macros[index] = cell
        for pin, nets in pins:
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} in its views ({name})")
            for net in nets:
                if direction == "output":
                    drivers[net] = index
                else:
                    loads.setdefault(net, []).append(index)

    # Reach every unnamed cell's endpoints, deepest first, as a set of units
    reach = {}
    port_unit = "port buffers"
    for start in range(len(instances)):
        if start in named or start in reach:
            continue
        stack = [(start, False)]
        visiting = set()
        while stack:
            index, expanded = stack.pop()
            if index in reach or (not expanded and index in visiting):
                continue
            visiting.add(index)
            outputs = [net for pin, nets in instances[index][2]
                       if directions[instances[index][0]].get(pin) == "output" for net in nets]
            successors = [load for net in outputs for load in loads.get(net, [])
                          if load not in named]
            if not expanded:
                stack.append((index, True))
                stack.extend((load, False) for load in successors if load not in reach and load not in visiting)
                continue
            units = set()
            for net in outputs:
                if ports.get(net) == "output":
                    units.add(port_unit)
                for load in loads.get(net, []):
                    units |= {named[load]} if load in named else reach.get(load, set())
            reach[index] = units

    # Charge each cell to the one unit that it reaches, or to one part
    charged = {}
    for index in reach:
        units = reach[index]
        unit_parts = {parts.get(unit, unit) for unit in units}
        if not units:
            charged[index] = "unattributed"
        elif len(units) == 1:
            charged[index] = next(iter(units))
        elif len(unit_parts) == 1:
            charged[index] = "shared in " + next(iter(unit_parts))

    # Charge a cell that reaches several parts to the unit that drives it, such as a register's output inverter
    driven_by = {}
    for index, (cell, _, pins) in enumerate(instances):
        for pin, nets in pins:
            if directions[cell].get(pin) != "output":
                for net in nets:
                    driven_by.setdefault(index, set()).add(drivers.get(net, "ports" if ports.get(net) == "input" else None))
    changed = True
    while changed:
        changed = False
        for index in reach:
            if index in charged:
                continue
            sources = set()
            for driver in driven_by.get(index, set()):
                if driver is None or driver == "ports" or driver in macros:
                    continue
                if driver in named:
                    sources.add(named[driver])
                elif driver in charged and not charged[driver].startswith("shared"):
                    sources.add(charged[driver])
                else:
                    sources.add(None)
            if len(sources) == 1 and None not in sources:
                charged[index] = next(iter(sources))
                changed = True

    table = {}
    shared = 0
    dangling = 0
    for index, (cell, name, _) in enumerate(instances):
        if index in macros:
            continue
        if index in named:
            unit = named[index]
            kind = "registers" if SEQUENTIAL.match(cell) and not cell.startswith("ICG") else "logic"
        else:
            kind = "logic"
            unit = charged.get(index, "shared")
            if unit == "shared":
                shared += 1
            elif unit == "unattributed":
                dangling += 1
        row = table.setdefault(unit, {"logic": 0, "registers": 0})
        row[kind] += 1
    return table, len(instances) - len(macros), sorted(set(macros.values())), shared, dangling


def part_of(unit, parts):
    if unit.startswith("shared in "):
        return unit[len("shared in "):]
    return parts.get(unit, unit)


def write_table(out, title, table, total, parts):
    out.write(f"{title}\n")
    out.write(f"  {'unit':44} {'part':36} {'logic':>7} {'registers':>9} {'cells':>7}\n")
    for unit in sorted(table, key=lambda key: (part_of(key, parts), key)):
        row = table[unit]
        cells = row["logic"] + row["registers"]
        out.write(f"  {unit:44} {part_of(unit, parts):36} {row['logic']:7d} {row['registers']:9d} {cells:7d}\n")
    out.write(f"  {'by part':44}\n")
    summed = {}
    for unit, row in table.items():
        entry = summed.setdefault(part_of(unit, parts), {"logic": 0, "registers": 0})
        entry["logic"] += row["logic"]
        entry["registers"] += row["registers"]
    for part in sorted(summed, key=lambda key: -(summed[key]["logic"] + summed[key]["registers"])):
        row = summed[part]
        cells = row["logic"] + row["registers"]
        out.write(f"  {'':44} {part:36} {row['logic']:7d} {row['registers']:9d} {cells:7d} {100.0 * cells / total:5.1f}%\n")
    logic = sum(row["logic"] for row in table.values())
    registers = sum(row["registers"] for row in table.values())
    out.write(f"  {'total':44} {'':36} {logic:7d} {registers:9d} {logic + registers:7d}\n\n")


def main():
    parser = argparse.ArgumentParser(description="Cells of the synthesized lane and top by unit")
    parser.add_argument("--lane", default="build/lane/synth/tumaco_lane.v")
    parser.add_argument("--top", default="build/top/synth/tumaco_lin.v")
    parser.add_argument("--out", default="build/cell_breakdown.txt")
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, name + ".lef") for name in ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256")]
    directions = {}
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"{lef} cannot be read")
        read_lef(lef, directions)
    for netlist in (arguments.lane, arguments.top):
        if not os.path.isfile(netlist):
            fail(f"{netlist} cannot be read")
    read_block_ports(arguments.lane, directions)

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w", encoding="utf-8") as out:
        for title, netlist, rules, parts in (("tumaco_lane", arguments.lane, LANE_UNITS, LANE_PARTS),
                                             ("tumaco_lin, own cells", arguments.top, TOP_UNITS, TOP_PARTS)):
            table, total, macros, shared, dangling = breakdown(netlist, rules, parts, directions)
            counted = sum(row["logic"] + row["registers"] for row in table.values())
            if counted != total:
                fail(f"{netlist}: {counted} cells counted of {total}")
            write_table(out, f"{title} ({netlist}, {total} cells, macros apart: {', '.join(macros) or 'none'})",
                        table, total, parts)
            print(f"cell breakdown: {title}: {total} cells, {shared} shared between parts, {dangling} unattributed",
                  file=sys.stderr)
    with open(arguments.out, encoding="utf-8") as result:
        sys.stdout.write(result.read())
    print(f"cell breakdown: written to {arguments.out}", file=sys.stderr)


if __name__ == "__main__":
    main()
