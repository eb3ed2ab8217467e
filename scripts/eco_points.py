#!/usr/bin/env python3
"""Functional ECO points in a routed netlist"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = ("SDF", "DFF", "ICG", "DLL", "DHL")
WORD = 64
MASK = (1 << WORD) - 1
ROUNDS = 16


def fail(message):
    print(f"FAIL eco_points: {message}")
    sys.exit(1)


# Read the cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            cell = None
            pin = None
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", expression):
        fail(f"function '{text}' not understood")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    code = compile(expression, "<function>", "eval")
    return names, code


# Read the flat netlist
def read_netlist(path, top):
    with open(path) as channel:
        text = channel.read()
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not found:
        fail(f"no module {top} in {path}")
    body = found.group(1)
    instances = {}
    for match in re.finditer(r"(?:^|;)\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?=;)", body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return instances


# Make the edits in a copy of the netlist
def write_edited(path, top, edits, output):
    with open(path) as channel:
        text = channel.read()
    for edit in edits:
        for pin_path in edit["pins"]:
            instance, pin = pin_path.rsplit("/", 1)
            escaped = "\\" + instance + " " if not re.fullmatch(r"[A-Za-z_]\w*", instance) else instance
            start = re.search(r"\s" + re.escape(escaped) + r"\s*\(", text)
            if not start:
                fail(f"instance {instance} not found in {path}")
            close = text.index(");", start.end())
            block = text[start.end():close]
            connection = re.compile(r"\." + pin + r"\(\s*" + re.escape(edit["old_net"]) + r"\s*\)")
            if len(connection.findall(block)) != 1:
                fail(f"pin {pin_path} is not on {edit['old_net']} in {path}")
            block = connection.sub(f".{pin}({edit['net']})", block)
            text = text[:start.end()] + block + text[close:]
        header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b[^;]*;\n", text)
        text = text[:header.end()] + f" wire {edit['net']};\n" + text[header.end():]
        end = re.search(r"\bmodule\s+" + re.escape(top) + r"\b.*?\bendmodule", text, re.S).end() - len("endmodule")
        inputs = edit["inputs"]
        addition = (f" {edit['master']} {edit['cell']} (.A({inputs['A']}),\n"
                    f"    .B({inputs['B']}),\n    .Y({edit['net']}));\n")
        text = text[:end] + addition + text[end:]
    with open(output, "w") as channel:
        channel.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--points", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--differing", required=True, help="registers that the equivalence check found different")
    parser.add_argument("--output", required=True)
    parser.add_argument("--edited-netlist", help="the netlist with the edits made, for a proof ahead of the layout")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--name", default="eco1", help="the change's name, which prefixes its cells")
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist, arguments.top)
    print(f"eco_points: {len(instances)} instances in {arguments.netlist}, {len(functions)} cell functions")

    def is_register(master):
        return master not in functions or master.startswith(SEQUENTIAL)

    driver = {}
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and (master not in functions or pin in functions[master]):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def find_register(text):
        names = [name for name in instances if name.split("$")[0] == text]
        if len(names) != 1:
            fail(f"{len(names)} registers named {text}")
        return names[0]

    def output_net(name):
        master, pins = instances[name]
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if len(outputs) != 1:
            fail(f"{name} ({master}) has {len(outputs)} outputs")
        return outputs[0]

    def combinational(name):
        return not is_register(instances[name][0])

    # Collect the combinational fan-in of a net
    def fan_in(net):
        cells = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in driver:
                leaves.add(current)
                continue
            name, _ = driver[current]
            if not combinational(name):
                leaves.add(current)
                continue
            if name in cells:
                continue
            cells.add(name)
            stack.extend(net for pin, net in instances[name][1].items() if pin not in OUTPUT_PINS)
        return cells, leaves

    # Collect the register and macro pins that a cell's output reaches
    def reach(name):
        ends = set()
        seen = set()
        stack = [output_net(name)]
        while stack:
            current = stack.pop()
            for load, pin in loads[current]:
                if not combinational(load):
                    ends.add((load, pin))
                elif load not in seen:
                    seen.add(load)
                    stack.append(output_net(load))
        return ends

    # Simulate the cone from random leaf values
    def simulate(cells, leaf_values):
        values = dict(leaf_values)
        order = []
        placed = set()

        def visit(name):
            if name in placed:
                return
            placed.add(name)
            for pin, net in instances[name][1].items():
                if pin not in OUTPUT_PINS and net in driver and driver[net][0] in cells:
                    visit(driver[net][0])
            order.append(name)

        sys.setrecursionlimit(100000)
        for name in sorted(cells):
            visit(name)
        for name in order:
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS:
                    continue
                names, code = compiled[(master, pin)]
                scope = {input_name: values[pins[input_name]] for input_name in names}
                values[net] = eval(code, {}, scope) & MASK
        return values

    compiled = {}
    for master, pins in functions.items():
        for pin, text in pins.items():
            compiled[(master, pin)] = compile_function(text)

    # Read the points: changed register, busy registers, done register
    points = []
    with open(arguments.points) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 3:
                fail(f"line '{line}' of {arguments.points} does not have three fields")
            points.append(fields)
    if not points:
        fail(f"no point in {arguments.points}")

    # Hold the points to the registers that the equivalence check found different
    with open(arguments.differing) as channel:
        differing = sorted({line.strip() for line in channel if line.strip()})
    listed = sorted(point[0] for point in points)
    if differing != listed:
        fail(f"the equivalence check found {differing} different, the points list {listed}")
    print(f"eco_points: {len(differing)} registers differ, each listed")

    random_values = random.Random(arguments.seed)
    edits = []
    for register_text, busy_text, done_text in points:
        register = find_register(register_text)
        data_net = instances[register][1].get("D")
        if data_net is None:
            fail(f"{register} has no D pin")
        cone, leaves = fan_in(data_net)

        busy_registers = [name for name in instances if re.fullmatch(busy_text.replace("[", r"\[").replace("]", r"\]").replace("*", r"[^.]*"), name.split("$")[0])]
        if not busy_registers:
            fail(f"no register matches {busy_text}")
        busy_nets = [output_net(name) for name in busy_registers]
        done_net = output_net(find_register(done_text))
        for name in busy_registers + [find_register(done_text)]:
            if "QN" not in instances[name][1]:
                fail(f"{name} has no QN output")

        # Sign every net of the cone over random rounds
        signatures = defaultdict(list)
        busy_signature = []
        for _ in range(ROUNDS):
            leaf_values = {net: random_values.getrandbits(WORD) for net in leaves | set(busy_nets) | {done_net}}
            for constant, value in (("1'b0", 0), ("1'b1", MASK)):
                leaf_values[constant] = value
            values = simulate(cone, leaf_values)
            busy = 0
            for net in busy_nets:
                busy |= ~values[net] & MASK
            busy_signature.append(busy)
            for net, value in values.items():
                signatures[net].append(value)
        busy_signature = tuple(busy_signature)
        inverse_signature = tuple(~value & MASK for value in busy_signature)

        # Find the pins where the busy state enters this register's cone alone
        entries = []
        for net, signature in signatures.items():
            signature = tuple(signature)
            if signature not in (busy_signature, inverse_signature):
                continue
            for load, pin in loads[net]:
                if load in cone and reach(load) == {(register, "D")}:
                    entries.append((net, load, pin, signature == busy_signature))
        if not entries:
            fail(f"no pin of {register}'s cone carries the busy state of {busy_text} alone")

        # Check that no other path takes the busy state into the cone
        cut = {(load, pin) for _, load, pin, _ in entries}
        stack = [data_net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in busy_nets:
                fail(f"{register}'s cone reaches {busy_text} past the entry pins")
            if current not in driver or not combinational(driver[current][0]):
                continue
            name = driver[current][0]
            if name in seen:
                continue
            seen.add(name)
            for pin, net in instances[name][1].items():
                if pin not in OUTPUT_PINS and (name, pin) not in cut:
                    stack.append(net)

        # Widen each entry net by the done pulse, in its own polarity
        nets = sorted({(net, positive) for net, _, _, positive in entries})
        for index, (net, positive) in enumerate(nets):
            pins = sorted(f"{load}/{pin}" for entry_net, load, pin, _ in entries if entry_net == net)
            if positive:
                inverse = [candidate for candidate, signature in signatures.items() if tuple(signature) == inverse_signature]
                inverse = sorted(inverse, key=lambda candidate: candidate not in busy_nets)
                if not inverse:
                    fail(f"no net of {register}'s cone carries the inverse of {busy_text}")
                gate = ("NAND2x1_ASAP7_75t_R", {"A": inverse[0], "B": done_net})
            else:
                gate = ("AND2x2_ASAP7_75t_R", {"A": net, "B": done_net})
            tag = re.sub(r"\W+", "_", register_text.split(".")[-1]).strip("_")
            cell = f"{arguments.name}_{tag}" if len(nets) == 1 else f"{arguments.name}_{tag}_{index}"
            edits.append({"cell": cell, "master": gate[0], "inputs": gate[1],
                          "net": f"{cell}_status", "old_net": net, "pins": pins})
            print(f"eco_points: {register_text}: {len(pins)} pins on {net} ({'busy' if positive else 'not busy'}) "
                  f"move to {gate[0]} of {gate[1]['A']} and the done register's {done_net}")

    # Write the edits, one line each
    with open(arguments.output, "w") as channel:
        channel.write(f"# Generated by scripts/eco_points.py from {arguments.netlist} and {arguments.points}\n")
        channel.write("# cell master A-net B-net output-net old-net pins...\n")
        for edit in edits:
            channel.write(" ".join([edit["cell"], edit["master"], edit["inputs"]["A"], edit["inputs"]["B"],
                                    edit["net"], edit["old_net"]] + edit["pins"]) + "\n")
    print(f"eco_points: {len(edits)} cells to add, written to {arguments.output}")
    if arguments.edited_netlist:
        write_edited(arguments.netlist, arguments.top, edits, arguments.edited_netlist)
        print(f"eco_points: the netlist with the edits made, written to {arguments.edited_netlist}")
    print("PASS eco_points")


if __name__ == "__main__":
    main()
