#!/usr/bin/env python3
"""Hand-off abstracts and layouts in the layout viewer"""

import argparse
import os
import sys
from collections import Counter

import pya

PIN_DATATYPE = 251
LABEL_DATATYPE = 2
OBSTRUCTION_DATATYPE = 3
SUPPLIES = ("VDD", "VSS")

failures = []
metals = {}


def result(passed, name, text):
    status = "PASS" if passed else "FAIL"
    print(f"{status} {name}: {text}")
    if not passed:
        failures.append(name)


def read_abstract(path, macro):
    """Pins, labels, obstructions and outline of one macro, as KLayout's LEF reader gives them."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = pya.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    options.lefdef_config.produce_obstructions = True
    options.lefdef_config.read_all_layers = True
    layout = pya.Layout()
    print(f"layout check: reading {path}")
    layout.read(path, options)
    cell = layout.cell(macro)
    if cell is None:
        result(False, f"lef_{macro}", f"{path} has no macro {macro}")
        return None
    abstract = {"pins": set(), "labels": {}, "obstructed": set(), "outline": None}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = info.name.split(".")[0]
        if info.datatype in (PIN_DATATYPE, LABEL_DATATYPE):
            metals[info.layer] = metal
        for shape in cell.shapes(index).each():
            if info.datatype == PIN_DATATYPE:
                abstract["pins"].add((metal, shape.dbox.to_s()))
            elif info.datatype == LABEL_DATATYPE and shape.is_text():
                abstract["labels"][shape.text_string] = (metal, shape.dtext.x, shape.dtext.y)
            elif info.datatype == OBSTRUCTION_DATATYPE:
                abstract["obstructed"].add(metal)
            elif info.name == "DIEAREA" or (info.layer, info.datatype) == (235, 0):
                abstract["outline"] = shape.dbbox()
    return abstract


def read_layout(path):
    print(f"layout check: reading {path}")
    layout = pya.Layout()
    layout.read(path)
    return layout


def layout_pins(layout, cell):
    """Pin shapes and names of a streamed layout, on the layers that the abstract named."""
    pins = set()
    labels = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        metal = metals.get(info.layer, f"{info.layer}/{info.datatype}")
        if info.datatype == PIN_DATATYPE:
            for shape in cell.shapes(index).each():
                pins.add((metal, shape.dbox.to_s()))
        elif info.datatype == LABEL_DATATYPE:
            for shape in cell.shapes(index).each():
                if shape.is_text():
                    labels[shape.text_string] = (metal, shape.dtext.x, shape.dtext.y)
    return pins, labels


def edge_of(box, outline):
    sides = []
    if box.left <= outline.left:
        sides.append("west")
    if box.right >= outline.right:
        sides.append("east")
    if box.bottom <= outline.bottom:
        sides.append("south")
    if box.top >= outline.top:
        sides.append("north")
    return "+".join(sides) if sides else "inside"


def check_level(name, lef, gds, top_metal, supply_metal, blocks):
    abstract = read_abstract(lef, name)
    if abstract is None:
        return
    outline = abstract["outline"]
    result(outline is not None, f"outline_{name}", f"{outline.width():.3f} by {outline.height():.3f} um" if outline else "none")
    if outline is None:
        return

    # Pins by edge and layer
    boxes = {}
    for metal, text in abstract["pins"]:
        box = pya.DBox.from_s(text)
        boxes.setdefault(metal, []).append(box)
    signals = {pin: where for pin, where in abstract["labels"].items() if pin not in SUPPLIES}
    table = Counter()
    inside = []
    for pin, (metal, x, y) in signals.items():
        found = [box for box in boxes.get(metal, []) if box.contains(pya.DPoint(x, y))]
        side = edge_of(found[0], outline) if found else "unlabelled"
        table[(side, metal)] += 1
        if side in ("inside", "unlabelled"):
            inside.append(pin)
    print(f"{name} signal pins by edge and layer:")
    for (side, metal), count in sorted(table.items()):
        print(f"  {side:<8} {metal:<4} {count}")
    result(not inside, f"pins_on_edge_{name}", f"{len(signals)} signal pins, {len(inside)} off the outline {inside[:5]}")

    # Supply pins and obstructions
    supplies = {pin: abstract["labels"].get(pin) for pin in SUPPLIES}
    result(all(where and where[0] == supply_metal for where in supplies.values()), f"supply_pins_{name}",
           ", ".join(f"{pin} on {where[0] if where else 'nothing'}" for pin, where in supplies.items()))
    wanted = {f"M{level}" for level in range(1, top_metal + 1)}
    metals = {metal for metal in abstract["obstructed"] if metal.startswith("M")}
    result(metals == wanted, f"obstructions_{name}", f"metal obstructed: {' '.join(sorted(metals))}, wanted M1 to M{top_metal}")

    # The layout against the abstract
    layout = read_layout(gds)
    tops = layout.top_cells()
    result(len(tops) == 1 and tops[0].name == name, f"gds_top_{name}", f"top cells {[cell.name for cell in tops]}")
    top = layout.cell(name)
    if top is None:
        return
    bbox = top.dbbox()
    result(bbox == outline, f"gds_outline_{name}", f"layout {bbox}, abstract {outline}")
    pins, labels = layout_pins(layout, top)
    missing = sorted(abstract["pins"] - pins)
    result(not missing and len(pins) == len(abstract["pins"]), f"gds_pins_{name}",
           f"{len(abstract['pins'])} pin shapes in the abstract, {len(pins)} in the layout, {len(missing)} abstract shapes not in the layout {missing[:3]}")
    moved = sorted(pin for pin, where in abstract["labels"].items() if labels.get(pin) != where)
    result(not moved, f"gds_labels_{name}", f"{len(abstract['labels'])} pin names, {len(moved)} placed apart in the layout {moved[:5]}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    allowed = [cell for cell in empty if cell.startswith("fakeram")]
    result(empty == allowed, f"gds_empty_cells_{name}", f"empty cells {empty}, of which SRAMs without kit layout {len(allowed)}")
    placed = Counter(layout.cell(instance.cell_index).name for instance in top.each_inst())
    for block, count in blocks.items():
        result(placed[block] == count, f"gds_{block}_in_{name}", f"{placed[block]} instances, {count} wanted")
    return layout


def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    counts["instances"] = cell.child_instances()
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--lane-gds", required=True)
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args()

    top = check_level("tumaco_lin", args.top_lef, args.top_gds, 7, "M7", {"tumaco_lane": args.lanes})
    lane = check_level("tumaco_lane", args.lane_lef, args.lane_gds, 6, "M6", {})

    # The lane inside the top's layout is the lane's own layout
    if top and lane:
        inside = shape_counts(top, top.cell("tumaco_lane"))
        alone = shape_counts(lane, lane.cell("tumaco_lane"))
        result(inside == alone, "lane_in_top_gds",
               f"{sum(inside.values())} shapes and instances in the top's copy, {sum(alone.values())} in the lane's layout")

    print(f"layout check: {'FAIL' if failures else 'PASS'}, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
