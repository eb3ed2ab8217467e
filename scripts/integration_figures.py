#!/usr/bin/env python3
"""Integration note tables from a finished build"""

import argparse
import collections
import fnmatch
import json
import math
import os
import re
import sys
import textwrap

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
METAL_LAYERS = tuple(f"M{index}" for index in range(1, 10))

# Rows of the pin table, west to east along each edge as the notes list them
# A row without a label names its pins by bus.
PIN_ROWS = (
    (None, ("adc_data[*", "adc_valid")),
    (None, ("ck_adc",)),
    (None, ("rst_n",)),
    (None, ("out_data[*", "out_valid")),
    ("``ahb_*``", ("ahb_*",)),
    (None, ("hclk", "hresetn")),
    (None, ("pt_out[*",)),
    (None, ("scan_mode", "scan_enable", "scan_in[*", "scan_out[*")),
    (None, ("pt_in[*",)),
    (None, ("ck_pt",)),
)


class FigureError(Exception):
    pass


def progress(text):
    print(f"integration figures: {text}", flush=True)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise FigureError(f"{where}: '{text}' is no number")
    if not math.isfinite(value):
        raise FigureError(f"{where}: '{text}' is no finite number")
    return value


def integers(texts, where):
    try:
        return [int(text) for text in texts]
    except ValueError:
        raise FigureError(f"{where}: {' '.join(texts)} are no whole numbers")


def read_lines(path, what):
    progress(f"reading {what} from {path}")
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise FigureError(f"{what}: {path} cannot be read ({error.strerror})")


def decimals(value, places=3):
    """Micrometres with trailing zeros dropped, as 219.24 or 0"""
    text = f"{value:.{places}f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def spoken_list(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def position(value):
    """Three decimals, or four for a pin centred between two database units"""
    text = f"{value:.4f}"
    return text[:-1] if text.endswith("0") else text


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return "\n".join(lines)


# Sign-off reports

class Report:
    def __init__(self, path, level):
        self.path = path
        progress(f"reading the sign-off report of {level} from {path}")
        try:
            with open(path, encoding="utf-8") as handle:
                self.data = json.load(handle)
        except OSError as error:
            raise FigureError(f"{path} cannot be read ({error.strerror})")
        except ValueError as error:
            raise FigureError(f"{path} is no JSON report ({error})")
        if not isinstance(self.data, dict) or not isinstance(self.data.get("checks"), dict):
            raise FigureError(f"{path} is not a sign-off report")
        if self.data.get("top") != level:
            raise FigureError(f"{path} is the report of {self.data.get('top')}, not {level}")
        self.level = level

    def check(self, name):
        check = self.data["checks"].get(name)
        if not isinstance(check, dict):
            raise FigureError(f"{self.path} has no {name} check")
        return check

    def status(self, name):
        return self.check(name).get("status", "unknown")

    def figure(self, name):
        value = self.data.get("figures", {}).get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise FigureError(f"{self.path} has no figure {name}")
        return float(value)

    def item(self, check_name, item_name, pattern):
        for item in self.check(check_name).get("items", []):
            if item.get("name") == item_name:
                match = re.fullmatch(pattern, item.get("text", ""))
                if not match:
                    raise FigureError(f"{self.path}, {check_name} check, item {item_name}: "
                                      f"'{item.get('text')}' cannot be parsed")
                return match
        raise FigureError(f"{self.path}, {check_name} check, has no item {item_name}")

    def notes(self, check_name):
        return " ".join(self.check(check_name).get("notes", []))


# Layout session

class Layout:
    def __init__(self, path):
        lines = read_lines(path, "the layout session's output")
        if not lines or lines[-1] != "end":
            raise FigureError(f"{path} does not end with the session's last line")
        self.units = None
        self.die = self.core = None
        self.blocks = []
        self.pins = collections.defaultdict(list)
        for line_number, line in enumerate(lines[:-1], 1):
            fields = line.split()
            where = f"{path} line {line_number}"
            if fields[:1] == ["units"] and len(fields) == 2:
                self.units = number(fields[1], where)
            elif fields[:1] == ["design"] and len(fields) == 2:
                if fields[1] != "tumaco_lin":
                    raise FigureError(f"{where}: the database holds {fields[1]}, not tumaco_lin")
            elif fields[:1] in (["die"], ["core"]) and len(fields) == 5:
                setattr(self, fields[0], integers(fields[1:], where))
            elif fields[:1] == ["block"] and len(fields) == 10:
                name, master, orient = fields[1:4]
                self.blocks.append((name, master, orient, integers(fields[6:10], where)))
            elif fields[:1] == ["pin"] and len(fields) == 9:
                name, signal_type, _, layer = fields[1:5]
                self.pins[name].append((signal_type, layer, integers(fields[5:9], where)))
            else:
                raise FigureError(f"{where} cannot be parsed: {line}")
        if not self.units or self.die is None or self.core is None:
            raise FigureError(f"{path} lacks the database units, the die or the core")

    def um(self, value):
        return value / self.units

    def lanes(self):
        lanes = sorted((block for block in self.blocks if block[1] == "tumaco_lane"), key=lambda block: block[3][0])
        if [block[0] for block in lanes] != list(LANES):
            raise FigureError(f"the lanes west to east are {[block[0] for block in lanes]}, not {list(LANES)}")
        return lanes

    def edge(self, name, box):
        x0, y0, x1, y1 = box
        die_x0, die_y0, die_x1, die_y1 = self.die
        edges = [edge for edge, touches in (("West", x0 == die_x0), ("East", x1 == die_x1),
                                            ("North", y1 == die_y1), ("South", y0 == die_y0)) if touches]
        if len(edges) != 1:
            raise FigureError(f"pin {name} at {[self.um(value) for value in box]} is on {len(edges)} die edges, not one")
        return edges[0]


def outline_table(layout, run):
    progress("outline")
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width, height = layout.um(die_x1 - die_x0), layout.um(die_y1 - die_y0)
    rows = [["Die", f"{decimals(width)} um by {decimals(height)} um ({width * height:,.0f} um2)"]]

    # Core margin on each side
    margins = [layout.core[0] - die_x0, die_x1 - layout.core[2], layout.core[1] - die_y0, die_y1 - layout.core[3]]
    if len(set(margins)) == 1:
        rows.append(["Core", f"{decimals(layout.um(margins[0]))} um inside the die on every side"])
    else:
        sides = [f"{side} {decimals(layout.um(margin))}" for side, margin in zip(("west", "east", "south", "north"), margins)]
        rows.append(["Core", f"inside the die by {spoken_list(sides)} um"])

    # Lanes, their channels and the pass-through's channel
    lanes = layout.lanes()
    sizes = {(box[2] - box[0], box[3] - box[1]) for _, _, _, box in lanes}
    if len(sizes) != 1:
        raise FigureError(f"the lanes have {len(sizes)} different sizes")
    lane_width, lane_height = sizes.pop()
    size = (f"{decimals(layout.um(lane_width))} um square" if lane_width == lane_height
            else f"{decimals(layout.um(lane_width))} um by {decimals(layout.um(lane_height))} um")
    origins = spoken_list(f"{layout.um(box[0]):.3f}" for _, _, _, box in lanes)
    bottoms = sorted({box[1] for _, _, _, box in lanes})
    bottom = spoken_list(decimals(layout.um(value)) for value in bottoms)
    orients = sorted({orient for _, _, orient, _ in lanes})
    orient = f"all in {orients[0]}" if len(orients) == 1 else "in " + spoken_list(orient for _, _, orient, _ in lanes)
    rows.append(["Lanes", f"{size}, x origins {origins} um, y {bottom}, {orient}"])

    gaps = [lanes[index + 1][3][0] - lanes[index][3][2] for index in range(len(lanes) - 1)]
    channels = spoken_list(decimals(layout.um(gap)) for gap in (sorted(set(gaps)) if len(set(gaps)) == 1 else gaps))
    rows.append(["Channels between lanes", f"{channels} um"])

    pass_through = [box for name, shapes in layout.pins.items() if fnmatch.fnmatchcase(name, "pt_in[*")
                    for _, _, box in shapes]
    if not pass_through:
        raise FigureError("the layout has no pt_in pins")
    west_end, east_end = min(box[0] for box in pass_through), max(box[2] for box in pass_through)
    for index in range(len(lanes) - 1):
        channel_west, channel_east = lanes[index][3][2], lanes[index + 1][3][0]
        if channel_west <= west_end and east_end <= channel_east:
            rows.append(["Pass-through channel", f"x {layout.um(channel_west):.3f} to {layout.um(channel_east):.3f} um, "
                         f"between ``{lanes[index][0]}`` and ``{lanes[index + 1][0]}``"])
            break
    else:
        raise FigureError("the pt_in pins lie in no channel between two lanes")

    memories = [box for _, master, _, box in layout.blocks if master != "tumaco_lane"]
    if not memories:
        raise FigureError("the layout has no SRAM")
    rows.append(["SRAM band", f"y {layout.um(min(box[1] for box in memories)):.3f} to "
                 f"{layout.um(max(box[3] for box in memories)):.3f} um (SRAM bodies)"])
    return list_table(f"Outline (run {run})", ["Figure", "Value"], rows)


def bus_names(names, pattern):
    """Name the ports that one pattern matches, a bus as name[msb:lsb]"""
    buses = collections.defaultdict(list)
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[name] = None
    labels = []
    for base, indices in buses.items():
        if indices is None:
            labels.append(f"``{base}``")
            continue
        indices.sort()
        if indices != list(range(indices[0], indices[-1] + 1)):
            raise FigureError(f"the bus {base} matched by {pattern} has gaps")
        labels.append(f"``{base}[{indices[-1]}:{indices[0]}]``")
    return labels


def signal_pin_table(layout, run):
    progress("signal pins")
    signal_pins = {name: shapes for name, shapes in layout.pins.items() if shapes[0][0] not in ("POWER", "GROUND")}
    placed = set()
    rows = []
    for label, patterns in PIN_ROWS:
        names, labels = [], []
        for pattern in patterns:
            matched = sorted((name for name in signal_pins if fnmatch.fnmatchcase(name, pattern) and name not in names),
                             key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
            if not matched:
                raise FigureError(f"no signal pin matches {pattern}")
            names += matched
            labels += bus_names(matched, pattern)
        placed.update(names)

        edges, layers, positions = set(), collections.Counter(), []
        for name in names:
            shapes = signal_pins[name]
            if len({layer for _, layer, _ in shapes}) != 1:
                raise FigureError(f"pin {name} has shapes on more than one layer")
            layers[shapes[0][1]] += 1
            for _, _, box in shapes:
                edge = layout.edge(name, box)
                edges.add(edge)
                across = (box[1] + box[3]) if edge in ("West", "East") else (box[0] + box[2])
                positions.append(across / 2)
        if len(edges) != 1:
            raise FigureError(f"the pins {patterns} lie on the {spoken_list(sorted(edges))} edges, not on one")
        edge = edges.pop()
        axis = "y" if edge in ("West", "East") else "x"
        positions.sort()
        places = [position(layout.um(value)) for value in (positions[0], positions[-1])]
        if len(positions) == 1:
            span = f"{axis} {places[0]}"
        elif len(positions) == 2:
            span = f"{axis} {places[0]} and {places[1]}"
        else:
            span = f"{axis} {places[0]} to {places[1]}"
        layer_text = (next(iter(layers)) if len(layers) == 1
                      else ", ".join(f"{layer} ({layers[layer]})" for layer in sorted(layers, key=lambda name: int(name[1:]))))
        rows.append([edge, label or ", ".join(labels), str(len(names)), layer_text, span])

    unplaced = sorted(set(signal_pins) - placed)
    if unplaced:
        raise FigureError(f"{len(unplaced)} signal pins are in no row of the pin table ({', '.join(unplaced[:5])})")
    return list_table(f"Signal pins (run {run}, um)", ["Edge", "Pins", "Count", "Layers (pins)", "Span"], rows)


def supply_pin_table(layout, run):
    progress("supply pins")
    rows = []
    for signal_type in ("POWER", "GROUND"):
        nets = [name for name, shapes in layout.pins.items() if shapes[0][0] == signal_type]
        if len(nets) != 1:
            raise FigureError(f"{len(nets)} {signal_type.lower()} ports, not one")
        net = nets[0]
        boxes = [box for _, _, box in layout.pins[net]]
        layers = {layer for _, layer, _ in layout.pins[net]}
        if len(layers) != 1:
            raise FigureError(f"the {net} pins are on {spoken_list(sorted(layers))}, not on one layer")
        if any(box[3] - box[1] <= box[2] - box[0] for box in boxes):
            raise FigureError(f"the {net} pins are not all straps running north and south")
        widths = {box[2] - box[0] for box in boxes}
        if len(widths) != 1:
            raise FigureError(f"the {net} straps have {len(widths)} different widths")
        centres = sorted((box[0] + box[2]) / 2 for box in boxes)
        pitches = {centres[index + 1] - centres[index] for index in range(len(centres) - 1)}
        if len(pitches) != 1:
            raise FigureError(f"the {net} straps stand at {len(pitches)} different pitches")
        rows.append([net, f"{len(boxes)} on {layers.pop()}", decimals(layout.um(widths.pop())),
                     decimals(layout.um(pitches.pop())), f"{layout.um(centres[0]):.3f} to {layout.um(centres[-1]):.3f}",
                     f"{layout.um(min(box[1] for box in boxes)):.3f} to {layout.um(max(box[3] for box in boxes)):.3f}"])
    return list_table(f"Supply pins (run {run})", ["Net", "Straps", "Width (um)", "Pitch (um)",
                                                   "x of the first and last strap (um)", "y (um)"], rows)


# Sign-off figures

def ir_drop_table(lane, top, run):
    progress("static IR drop")
    pattern = r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at .*"
    rows, shares = [], []
    for report, text in ((lane, "``tumaco_lane``, from its {layer} pins"),
                         (top, "``tumaco_lin``, from its {layer} pins to the lane pins, cells and SRAMs")):
        drops, limits = [], set()
        for rail in ("VDD", "VSS"):
            match = report.item("ir", f"drop/{rail}", pattern)
            drops.append(f"{number(match.group(1), report.path):.3f}% ({number(match.group(3), report.path):.2f} mV)")
            limits.add(number(match.group(2), report.path))
        if len(limits) != 1:
            raise FigureError(f"{report.path}: the rails of the ir check have different limits")
        layers = set(re.findall(r"(?:VDD|VSS) over its \d+ pin shapes on (\S+?)[;,.]?(?:\s|$)", report.notes("ir")))
        if len(layers) != 1:
            raise FigureError(f"{report.path}: the ir check's notes name no single layer of supply pins")
        shares.append(limits.pop())
        rows.append([text.format(layer=layers.pop()), f"{shares[-1]:.1f}%", " / ".join(drops)])

    # Add the worst rails, as the IR sum does
    total = lane.figure("ir_drop_pct") + top.figure("ir_drop_pct")
    total_mv = lane.figure("ir_drop_mv") + top.figure("ir_drop_mv")
    rows.append(["Sum", f"{sum(shares):.1f}%", f"{total:.3f}% ({total_mv:.2f} mV)"])
    return list_table(f"Static IR drop (run {run})", ["Level", "Share of the limit", "Worst drop, VDD / VSS"], rows)


def wiring_table(top, run):
    progress("top wiring by layer")
    lengths = {layer: top.figure(f"wire_length_{layer}_um") for layer in METAL_LAYERS}
    rows = [[layer, f"{length:,.0f}"] for layer, length in lengths.items() if length > 0]
    empty = [layer for layer, length in lengths.items() if length <= 0]
    if empty:
        rows.append([", ".join(empty), "0"])
    return list_table(f"Top wiring by layer (run {run})", ["Layer", "Wire (um)"], rows)


def port_arrival_table(top, run):
    progress("mean clock arrival at the port registers")
    pattern = r"([0-9.eE+-]+) ns \(at most ([0-9.eE+-]+)\), \S+ at [0-9.]+, mean [0-9.]+; \d+ of (\d+) port registers over"
    rows = []
    for clock in ("ck_adc", "hclk", "ck_pt"):
        counts = set()
        means = []
        for _, tag in CORNERS:
            match = top.item("clocks", f"port_skew/func/{tag}/{clock}", pattern)
            counts.add(int(match.group(3)))
            means.append(f"{1000 * top.figure(f'clock_arrival_{clock}_func_{tag}_ns'):.1f}")
            if tag == "SS":
                spread = (f"{1000 * number(match.group(1), top.path):.1f}, "
                          f"{decimals(1000 * number(match.group(2), top.path), 1)}")
        if len(counts) != 1:
            raise FigureError(f"{top.path}: {clock} has different port registers at the three corners")
        rows.append([clock, str(counts.pop())] + means + [spread])
    return list_table(f"Mean clock arrival at the port registers, the budgets' reference (run {run}, ps)",
                      ["Clock", "Port registers", "SS", "TT", "FF", "Spread at SS, limit"], rows)


def slack_table(top, run):
    progress("sign-off slack of the top")
    rows = []
    for label, names in (("setup, ``func``", ("setup_slack_func",)), ("setup, ``shift``", ("setup_slack_shift",)),
                         ("hold, ``func`` and ``shift``", ("hold_slack_func", "hold_slack_shift"))):
        rows.append([label] + [f"{1000 * min(top.figure(f'{name}_{tag}_ns') for name in names):+.1f}"
                               for _, tag in CORNERS])
    return list_table(f"Sign-off slack of the top (run {run}, ps)", ["Check", "SS", "TT", "FF"], rows)


def flat_timing_text(path, run):
    progress("flat timing")
    lines = read_lines(path, "the flat timing summary")
    sessions = {}
    current = None
    misses = []
    for line_number, line in enumerate(lines, 1):
        heading = re.fullmatch(r"flat timing: (func|shift) mode at the (slow|fast) corner", line)
        result = re.fullmatch(r"(PASS|FAIL) (\S+) (.*)", line)
        if heading:
            current = f"{heading.group(1)}_{heading.group(2)}"
            sessions[current] = {}
        elif result and current:
            sessions[current][result.group(2)] = result.group(3)
            if result.group(1) == "FAIL":
                misses.append(result.group(2))
        else:
            raise FigureError(f"{path} line {line_number} cannot be parsed: {line}")
    worst = {}
    for session in ("func_slow", "func_fast", "shift_slow", "shift_fast"):
        for check in ("setup", "hold"):
            text = sessions.get(session, {}).get(f"{check}_{session}")
            match = re.match(r"worst slack (-?[0-9.]+) ps", text or "")
            if not match:
                raise FigureError(f"{path} has no worst {check} slack for {session.replace('_', ' mode at the ')} corner")
            worst[check] = min(worst.get(check, math.inf), number(match.group(1), path))
    verdict = "meets setup and hold as well" if not misses else f"misses {spoken_list(misses)}"
    return textwrap.fill(f"Flat timing of the top with its four lanes, in both modes at SS and FF, {verdict} "
                         f"(``make flat-timing``, run {run}), with a worst setup slack of {worst['setup']:+.1f} ps "
                         f"and a worst hold slack of {worst['hold']:+.1f} ps.", 79)


# Clock arrival at the registers

def clock_session(path, corner):
    lines = read_lines(path, f"the {corner} clock session's output")
    if not lines or lines[-1] != "end" or lines[:1] != [f"corner {corner}"]:
        raise FigureError(f"{path} is not a whole session at the {corner} corner")
    arrivals = collections.defaultdict(lambda: collections.defaultdict(list))
    crossing = None
    for line_number, line in enumerate(lines[1:-1], 2):
        fields = line.split()
        where = f"{path} line {line_number}"
        if fields[:1] == ["arrival"] and len(fields) == 4:
            group = fields[2].split("/")[0] if fields[2].split("/")[0] in LANES else "top"
            arrivals[fields[1]][group].append(number(fields[3], where))
        elif fields[:1] == ["crossing"] and len(fields) == 5:
            crossing = (integers(fields[1:2], where)[0], number(fields[2], where), fields[3], fields[4])
        else:
            raise FigureError(f"{where} cannot be parsed: {line}")
    for clock in ("ck_adc", "ck_d2", "ck_d4", "hclk", "ck_pt"):
        if not arrivals[clock]:
            raise FigureError(f"{path} has no register on {clock}")

    # Only the typical session searches the crossing pairs
    if corner == "typical" and (crossing is None or crossing[0] == 0):
        raise FigureError(f"{path} gives no crossing pair between ck_adc and a divided clock")
    return arrivals, crossing


def clock_target_report(path, corner):
    """Insertion, skew and crossing lines of make clock-targets at one corner"""
    lines = read_lines(path, f"the clock targets at the {corner} corner")
    figures = {}
    for line_number, line in enumerate(lines, 1):
        where = f"{path} line {line_number}"
        insertion = re.fullmatch(rf"(?:PASS|FAIL) insertion_{corner}_(\w+?)_(top|u_lane[0-3]) (\d+) registers, mean "
                                 r"(-?[0-9.]+) ps, (-?[0-9.]+) to (-?[0-9.]+) ps, window .*", line)
        skew = re.fullmatch(rf"(?:PASS|FAIL) skew_{corner}_(\w+) (-?[0-9.]+) ps over (\d+) registers, limit .*", line)
        crossing = re.fullmatch(rf"(?:PASS|FAIL) crossing_{corner} (\d+) pairs, worst (-?[0-9.]+) ps \(.*\), limit .*", line)
        if insertion:
            clock, group = insertion.group(1), insertion.group(2)
            figures[(clock, group)] = (int(insertion.group(3)), number(insertion.group(5), where),
                                       number(insertion.group(6), where))
        elif skew:
            figures[(skew.group(1), "skew")] = number(skew.group(2), where)
        elif crossing:
            figures["crossing"] = number(crossing.group(2), where)
        else:
            raise FigureError(f"{where} cannot be parsed: {line}")
    for key in [(clock, group) for clock in ("ck_adc", "ck_d2") for group in ("top",) + LANES] + \
            [("ck_d4", "top"), ("ck_adc", "skew"), ("ck_d2", "skew"), ("ck_d4", "skew"), "crossing"]:
        if key not in figures:
            raise FigureError(f"{path} has no {' '.join(key) if isinstance(key, tuple) else key} line")
    return figures


def session_figures(arrivals, crossing):
    """The clock targets' figures, measured again from one session"""
    figures = {}
    for clock, groups in arrivals.items():
        for group, times in groups.items():
            figures[(clock, group)] = (len(times), min(times), max(times))
        every = [time for times in groups.values() for time in times]
        figures[(clock, "skew")] = max(every) - min(every)
    if crossing:
        figures["crossing"] = crossing[1]
    return figures


def described(figure):
    if isinstance(figure, tuple):
        return f"{figure[0]} registers at {figure[1]:.1f} to {figure[2]:.1f} ps"
    return f"{figure:.1f} ps"


def compare_with_clock_targets(session, targets, corner, path):
    """Hold a session to make clock-targets at the same corner, which it must repeat to 0.1 ps"""
    for key, value in targets.items():
        if key == "crossing":
            continue
        mine = session.get(key)
        if mine is None:
            raise FigureError(f"the {corner} session has no {' '.join(key)}, which {path} gives")
        if isinstance(value, tuple):
            same = value[0] == mine[0] and all(abs(a - b) <= 0.05 + 1e-6 for a, b in zip(value[1:], mine[1:]))
        else:
            same = abs(value - mine) <= 0.05 + 1e-6
        if not same:
            raise FigureError(f"the {corner} session gives {' '.join(key)} as {described(mine)}, "
                              f"and {path} as {described(value)}")


def insertion_table(corner_figures, run):
    progress("insertion and skew")

    def span(figures, clock, groups):
        present = [figures[(clock, group)] for group in groups if (clock, group) in figures]
        if len(present) != len(groups):
            raise FigureError(f"{clock} has registers in only {len(present)} of {spoken_list(groups)}")
        return f"{min(item[1] for item in present):.1f} to {max(item[2] for item in present):.1f}"

    def groups(figures, clock):
        return [group for group in ("top",) + LANES if (clock, group) in figures]

    for tag, figures in corner_figures.items():
        if any(("ck_d4", lane) in figures for lane in LANES):
            raise FigureError(f"ck_d4 reaches lane registers at {tag}, which the row 'ck_d4 (top only)' leaves out")
    rows = []
    for label, measure in (
            ("ck_adc, lane flops", lambda figures: span(figures, "ck_adc", LANES)),
            ("ck_adc, the top's own flops", lambda figures: span(figures, "ck_adc", ("top",))),
            ("ck_adc, skew", lambda figures: f"{figures[('ck_adc', 'skew')]:.1f}"),
            ("ck_d2, lane flops", lambda figures: span(figures, "ck_d2", LANES)),
            ("ck_d2, the top's own flops", lambda figures: span(figures, "ck_d2", ("top",))),
            ("ck_d2, skew", lambda figures: f"{figures[('ck_d2', 'skew')]:.1f}"),
            ("ck_d4 (top only)", lambda figures: span(figures, "ck_d4", ("top",))),
            ("ck_d4, skew", lambda figures: f"{figures[('ck_d4', 'skew')]:.1f}"),
            ("worst pair of crossing flops, ck_adc and a divided clock", lambda figures: f"{figures['crossing']:.1f}"),
            ("hclk", lambda figures: span(figures, "hclk", groups(figures, "hclk"))),
            ("hclk, skew", lambda figures: f"{figures[('hclk', 'skew')]:.1f}"),
            ("ck_pt", lambda figures: span(figures, "ck_pt", groups(figures, "ck_pt"))),
            ("ck_pt, skew", lambda figures: f"{figures[('ck_pt', 'skew')]:.1f}")):
        rows.append([label] + [measure(corner_figures[tag]) for _, tag in CORNERS])
    return list_table(f"Insertion from the clock port and skew over every register (run {run}, ps)",
                      ["Clock, registers", "SS", "TT", "FF"], rows)


# Scan chains

def read_chains(path, level):
    lines = read_lines(path, f"the scan chains of {level}")
    chains = {}
    current = None
    for line_number, line in enumerate(lines, 1):
        where = f"{path} line {line_number}"
        own = re.fullmatch(r"chain (\d+) (\w+) (\d+)", line)
        lane = re.fullmatch(r"chain (\d+) (u_lane\d)/scan_in\[(\d+)\] to \2/scan_out\[\3\]", line)
        if own:
            current = int(own.group(1))
            chains[current] = {"clock": own.group(2), "length": int(own.group(3)), "members": []}
        elif lane:
            current = None
            chains[int(lane.group(1))] = {"lane": lane.group(2), "index": int(lane.group(3))}
        elif line.startswith("  ") and current is not None and line.strip():
            chains[current]["members"].append(line.strip())
        else:
            raise FigureError(f"{where} cannot be parsed: {line}")
    for index, chain in chains.items():
        if "members" in chain and len(chain["members"]) != chain["length"]:
            raise FigureError(f"{path}: chain {index} lists {len(chain['members'])} flops, not {chain['length']}")
    if not chains:
        raise FigureError(f"{path} lists no chain")
    return chains


def lengths_text(lengths, name):
    """The usual length, then each other one with its chain"""
    usual = collections.Counter(lengths.values()).most_common(1)[0][0]
    others = [f"{length} for ``{name(index)}``" for index, length in sorted(lengths.items()) if length != usual]
    return f"{usual}" + (f", and {spoken_list(others)}" if others else "")


def index_range(indices):
    indices = sorted(indices)
    if indices != list(range(indices[0], indices[-1] + 1)):
        raise FigureError(f"the chains {indices} are not numbered in one run")
    return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"


def scan_table(lane_chains, top_chains, divided, run):
    progress("scan chains")
    rows = []

    # Lane chains, routed between the top's scan ports
    per_lane = len(lane_chains)
    if sorted(lane_chains) != list(range(per_lane)):
        raise FigureError(f"the lane's chains are not numbered 0 to {per_lane - 1}")
    routed = {index: chain for index, chain in top_chains.items() if "lane" in chain}
    for index, chain in routed.items():
        expected = LANES.index(chain["lane"]) * per_lane + chain["index"]
        if index != expected:
            raise FigureError(f"top chain {index} runs through {chain['lane']} chain {chain['index']}, "
                              f"not the {expected} that the ports' order gives")
    if len(routed) != per_lane * len(LANES):
        raise FigureError(f"the top routes {len(routed)} lane chains, not {per_lane * len(LANES)}")
    clocks = {chain["clock"] for chain in lane_chains.values()}
    if len(clocks) != 1:
        raise FigureError(f"the lane's chains shift on {spoken_list(sorted(clocks))}, not on one clock")
    clock = clocks.pop()
    rows.append([f"``[{per_lane}l+{per_lane - 1}:{per_lane}l]`` for lane ``l``", "``tumaco_lane``",
                 shift_clock(clock, divided["lane"]), f"{per_lane} per lane, {per_lane * len(LANES)} in all",
                 lengths_text({index: chain["length"] for index, chain in lane_chains.items()},
                              lambda index: f"[{per_lane}l+{index}]")])

    # The top's own chains, by shift clock
    own = collections.defaultdict(dict)
    for index, chain in top_chains.items():
        if "clock" in chain:
            own[chain["clock"]][index] = chain
    for clock, chains in sorted(own.items(), key=lambda item: min(item[1])):
        length = lengths_text({index: chain["length"] for index, chain in chains.items()}, lambda index: f"[{index}]")
        stages = {re.sub(r"\\?\[.*$|\$.*$", "", member) for chain in chains.values() for member in chain["members"]}
        if len(stages) == 2 and all(stage.startswith("u_pass_through.") for stage in stages):
            length += ", both pass-through stages"
        rows.append([f"``{index_range(chains)}``", "``tumaco_lin``", shift_clock(clock, divided["top"]),
                     str(len(chains)), length])
    return list_table(f"Scan chains (run {run})", ["``scan_in`` / ``scan_out``", "Level", "Shift clock", "Chains",
                                                   "Length (flops)"], rows)


def shift_clock(clock, divided):
    if clock != "ck_adc" or not divided:
        return clock
    return f"{clock} ({spoken_list(divided)} bypassed)"


# Tables

def main():
    parser = argparse.ArgumentParser(description="Write the integration notes' tables from a finished build")
    parser.add_argument("--run", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--clock-sessions", required=True, help="folder of the sessions' clocks_CORNER.txt")
    parser.add_argument("--clock-targets", required=True, help="folder of make clock-targets' CORNER.txt")
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--lane-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    run = arguments.run.strip()

    # Leave no figures of an earlier run behind a failing one
    if os.path.exists(arguments.output):
        os.remove(arguments.output)
    failures = []

    def attempt(build):
        try:
            return build()
        except FigureError as error:
            failures.append(str(error))
            print(f"FAIL integration_figures: {error}", flush=True)
            return None

    if not run:
        failures.append("no run name given")
        print("FAIL integration_figures: no run name given")

    # Read every input once
    layout = attempt(lambda: Layout(arguments.layout))
    top = attempt(lambda: Report(arguments.top_report, "tumaco_lin"))
    lane = attempt(lambda: Report(arguments.lane_report, "tumaco_lane"))
    lane_chains = attempt(lambda: read_chains(arguments.lane_chains, "tumaco_lane"))
    top_chains = attempt(lambda: read_chains(arguments.top_chains, "tumaco_lin"))

    # Clock arrival: SS and FF of the ck_adc family from make clock-targets, the rest from the sessions
    # Each session must first repeat make clock-targets' figures at SS and FF, which shows that it
    # measures as that check does.
    corner_figures = {}
    for corner, tag in CORNERS:
        session = attempt(lambda: clock_session(os.path.join(arguments.clock_sessions, f"clocks_{corner}.txt"), corner))
        if session is None:
            continue
        figures = session_figures(*session)
        if corner != "typical":
            report = os.path.join(arguments.clock_targets, f"{corner}.txt")
            targets = attempt(lambda: clock_target_report(report, corner))
            if targets is None:
                continue
            count = len(failures)
            attempt(lambda: compare_with_clock_targets(figures, targets, corner, report))
            if len(failures) > count:
                continue
            figures.update(targets)
        corner_figures[tag] = figures

    # Name the divided clocks that shift mode bypasses at each level
    divided = {"lane": [], "top": []}
    for clock in ("ck_d2", "ck_d4"):
        if any((clock, group) in corner_figures.get("TT", {}) for group in LANES):
            divided["lane"].append(clock)
        if (clock, "top") in corner_figures.get("TT", {}):
            divided["top"].append(clock)

    # Build the tables in the order of the notes
    sections = []
    if layout:
        sections += [attempt(lambda: outline_table(layout, run)), attempt(lambda: signal_pin_table(layout, run)),
                     attempt(lambda: supply_pin_table(layout, run))]
    if top and lane:
        sections.append(attempt(lambda: ir_drop_table(lane, top, run)))
    if top:
        sections.append(attempt(lambda: wiring_table(top, run)))
    if len(corner_figures) == len(CORNERS):
        sections.append(attempt(lambda: insertion_table(corner_figures, run)))
    if top:
        sections += [attempt(lambda: port_arrival_table(top, run)), attempt(lambda: slack_table(top, run))]
    sections.append(attempt(lambda: flat_timing_text(arguments.flat_summary, run)))
    if lane_chains and top_chains and "TT" in corner_figures:
        sections.append(attempt(lambda: scan_table(lane_chains, top_chains, divided, run)))

    if failures or None in sections:
        print(f"FAIL integration_figures: {len(failures)} figures or inputs cannot be read; no tables written")
        return 1

    # Say what was read, where a reader of the file finds it
    statuses = ", ".join(f"{report.level} {name} {report.status(name)}" for report, names in
                         ((top, ("ir", "routing", "clocks", "slack")), (lane, ("ir",))) for name in names)
    header = [f".. Generated by make integration-figures (scripts/integration_figures.py) for run {run}, from",
              f"   {arguments.layout}, {arguments.clock_sessions}/clocks_*.txt, {arguments.clock_targets}/*.txt,",
              f"   {arguments.top_report}, {arguments.lane_report}, {arguments.flat_summary},",
              f"   {arguments.lane_chains} and {arguments.top_chains}.",
              f"   Sign-off checks read: {statuses}."]
    with open(arguments.output + ".partial", "w", encoding="utf-8") as handle:
        handle.write("\n".join(header) + "\n\n" + "\n\n".join(sections) + "\n")
    os.replace(arguments.output + ".partial", arguments.output)
    progress(f"{len(sections)} tables and paragraphs for run {run} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
