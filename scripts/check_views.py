# MDET view pin check

import argparse
import os
import re
import sys
import time

try:
    import odb
    import klayout.db as kdb
except ImportError as error:
    print(f"FAIL: {error.name} is missing; run this under 'openroad -python' with KLayout's Python module")
    sys.exit(2)

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SHOWN = 8

failures = []
started = time.time()


def report(ok, message, details=()):
    print(("  ok    " if ok else "  MISS  ") + message)
    if not ok:
        failures.append(message)
        for line in list(details)[:SHOWN]:
            print("          " + line)
        if len(details) > SHOWN:
            print(f"          ... and {len(details) - SHOWN} more")


def progress(message):
    print(f"[{time.time() - started:6.1f} s] {message}", flush=True)


def near(a, b, tolerance):
    return all(abs(x - y) <= tolerance for x, y in zip(a, b))


def text_of(rect):
    return "(" + " ".join(f"{value:.3f}" for value in rect) + ")"


# Read the abstract, and refuse any line it does not know
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;$")
HEADER = re.compile(r"(VERSION \S+|BUSBITCHARS \S+|DIVIDERCHAR \S+|DATABASE MICRONS \d+|UNITS|END UNITS"
                    r"|END LIBRARY|CLASS BLOCK|FOREIGN \S+ 0 0|ORIGIN 0 0)\s*;?$")


def read_lef(path):
    lef = {"macro": None, "size": None, "pins": {}, "obstructions": [], "unparsed": []}
    pin = None
    section = None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            rect = RECT.match(line)
            found = re.match(r"(\w+)\s*(.*?)\s*;?$", line)
            keyword, rest = found.groups() if found else ("", line)
            if rect and section in ("port", "obs") and layer:
                box = tuple(float(value) for value in rect.groups())
                if section == "port":
                    lef["pins"][pin]["shapes"].append((layer, box))
                else:
                    lef["obstructions"].append((layer, box))
            elif keyword == "MACRO" and lef["macro"] is None:
                lef["macro"] = rest
            elif keyword == "SIZE" and re.fullmatch(rf"{NUMBER} BY {NUMBER}", rest):
                width, height = rest.split(" BY ")
                lef["size"] = (float(width), float(height))
            elif keyword == "PIN" and section is None:
                pin = rest
                section = "pin"
                lef["pins"][pin] = {"use": None, "direction": None, "shapes": []}
            elif keyword in ("USE", "DIRECTION") and section == "pin":
                lef["pins"][pin][keyword.lower()] = rest
            elif keyword == "PORT" and not rest and section == "pin":
                section = "port"
                layer = None
            elif keyword == "LAYER" and section in ("port", "obs"):
                layer = rest
            elif keyword == "OBS" and not rest and section is None:
                section = "obs"
                layer = None
            elif keyword == "END" and section == "port" and not rest:
                section = "pin"
            elif keyword == "END" and section == "pin" and rest == pin:
                section = None
            elif keyword == "END" and section == "obs" and not rest:
                section = None
            elif keyword == "END" and section is None and rest == lef["macro"]:
                pass
            elif HEADER.match(line) and section is None:
                pass
            else:
                lef["unparsed"].append(f"line {number}: {line}")
    return lef


# Read the pins and the outline of a routed database
def read_database(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = pins.setdefault(bterm.getName(), [])
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.append((box.getTechLayer().getName(), tuple(value / units for value in rect)))
    size = (die.dx() / units, die.dy() / units)
    return {"name": block.getName(), "size": size, "pins": pins}


# Read the kit's layer map: each metal's pin and label layers in the GDS
def read_layer_map(path):
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, kinds, number, datatype = fields
            if name == "NAME" and kinds.endswith("/PIN"):
                layers.setdefault(kinds[:-4], {})["label"] = (int(number), int(datatype))
            elif kinds == "PIN,LEFPIN":
                layers.setdefault(name, {})["pin"] = (int(number), int(datatype))
            elif "NET" in kinds.split(","):
                layers.setdefault(name, {})["drawing"] = (int(number), int(datatype))
    return layers


# Read the pin shapes and labels of the layout's top cell
def read_gds(path, top, layer_names, layer_map):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"FAIL: {path} has no cell {top}")
    boxes = {}
    labels = []
    problems = []
    for name in layer_names:
        for kind in ("pin", "label"):
            if kind not in layer_map.get(name, {}):
                problems.append(f"the layer map gives no {kind} layer for {name}")
                continue
            index = layout.find_layer(*layer_map[name][kind])
            if index is None:
                continue
            for shape in cell.shapes(index).each():
                if kind == "label" and shape.is_text():
                    point = shape.text.trans.disp
                    labels.append((name, shape.text.string, (point.x * layout.dbu, point.y * layout.dbu)))
                elif kind == "pin" and (shape.is_box() or shape.is_polygon() and shape.polygon.is_box()):
                    box = shape.bbox()
                    rect = (box.left, box.bottom, box.right, box.top)
                    boxes.setdefault(name, []).append(tuple(value * layout.dbu for value in rect))
                elif kind == "pin" and not shape.is_text():
                    problems.append(f"a {name} pin shape that is not a rectangle: {shape}")
    chip_shapes = 0
    if "drawing" in layer_map.get(CHIP_LAYER, {}):
        index = layout.find_layer(*layer_map[CHIP_LAYER]["drawing"])
        if index is not None:
            shapes = cell.begin_shapes_rec(index)
            while not shapes.at_end():
                chip_shapes += 1
                shapes.next()
    return {"boxes": boxes, "labels": labels, "problems": problems, "chip_shapes": chip_shapes}


# Pair the shapes of two lists one to one, layer by layer, within the tolerance
def pair_shapes(expected, found, tolerance):
    left = list(found)
    missing = []
    for layer, rect in expected:
        match = next((index for index, (other_layer, other) in enumerate(left)
                      if other_layer == layer and near(rect, other, tolerance)), None)
        if match is None:
            missing.append((layer, rect))
        else:
            left.pop(match)
    return missing, left


# Name a layout pin shape by the label that lies on it
def label_in(labels, layer, rect, tolerance):
    names = sorted({text for label_layer, text, point in labels if label_layer == layer
                    and rect[0] - tolerance <= point[0] <= rect[2] + tolerance
                    and rect[1] - tolerance <= point[1] <= rect[3] + tolerance})
    return "/".join(names) if names else "an unlabelled pin shape"


def compare_pins(lef, database, label, tolerance):
    names = set(lef["pins"])
    stored = set(database["pins"])
    report(names == stored, f"pin names of the abstract and {label} agree ({len(stored)} pins)",
           [f"only in the abstract: {name}" for name in sorted(names - stored)]
           + [f"only in {label}: {name}" for name in sorted(stored - names)])
    moved = []
    for name in sorted(names & stored):
        missing, extra = pair_shapes(lef["pins"][name]["shapes"], database["pins"][name], tolerance)
        moved += [f"{name} on {layer} at {text_of(rect)} in the abstract, not in {label}" for layer, rect in missing]
        moved += [f"{name} on {layer} at {text_of(rect)} in {label}, not in the abstract" for layer, rect in extra]
    report(not moved, f"pin shapes of the abstract and {label} agree in layer and place", moved)
    report(lef["size"] is not None and near(lef["size"], database["size"], tolerance),
           f"outline of the abstract {lef['size']} is that of {label} {database['size']}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--top", default="mdet")
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--map", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/sg13g2.map"))
    options = parser.parse_args()
    tolerance = options.tolerance

    # Refuse to judge without every input
    paths = [options.lef, options.gds, options.routed, options.frozen, options.map]
    absent = [path for path in paths if not os.path.isfile(path)]
    if absent:
        for path in absent:
            print(f"FAIL: missing file {path}")
        sys.exit(1)

    progress(f"reading the abstract {options.lef}")
    lef = read_lef(options.lef)
    report(not lef["unparsed"], "every line of the abstract is understood", lef["unparsed"])
    report(lef["macro"] == options.top, f"the abstract holds the macro {options.top} (found {lef['macro']})")
    pin_shapes = [(name, layer, rect) for name, pin in lef["pins"].items() for layer, rect in pin["shapes"]]
    layers = sorted({layer for _, layer, _ in pin_shapes})
    progress(f"{len(lef['pins'])} pins with {len(pin_shapes)} shapes on {', '.join(layers)}, "
             f"{len(lef['obstructions'])} obstruction rectangles")

    # Supplies, obstructions and the chip's layer
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        report(pin is not None and pin["use"] == use and pin["shapes"]
               and all(layer == SUPPLY_LAYER for layer, _ in pin["shapes"]),
               f"supply pin {name} is USE {use} on {SUPPLY_LAYER} only")
    bare = [name for name, pin in lef["pins"].items() if not pin["shapes"]]
    report(not bare, "every pin has a shape", bare)
    obstructed = {layer for layer, _ in lef["obstructions"]}
    report(bool(obstructed) and CHIP_LAYER not in obstructed,
           f"obstructions on {', '.join(sorted(obstructed)) or 'no layer'}, none on {CHIP_LAYER}")
    covered = []
    for name, layer, rect in pin_shapes:
        for other_layer, other in lef["obstructions"]:
            if other_layer == layer and min(rect[2], other[2]) > max(rect[0], other[0]) \
                    and min(rect[3], other[3]) > max(rect[1], other[1]):
                covered.append(f"{name} on {layer} at {text_of(rect)} under {text_of(other)}")
                break
    report(not covered, "no obstruction lies over a pin on its own layer", covered)

    # Routed databases: the level's own, and the frozen one it keeps
    databases = [("the routed database", options.routed)]
    if os.path.realpath(options.frozen) != os.path.realpath(options.routed):
        databases.append(("the frozen database", options.frozen))
    for label, path in databases:
        progress(f"reading {label} {path}")
        database = read_database(path)
        report(database["name"] == options.top, f"{label} holds the block {options.top} (found {database['name']})")
        compare_pins(lef, database, label, tolerance)

    # Layout: pin shapes and labels of the top cell
    progress(f"reading the layout {options.gds}")
    layer_map = read_layer_map(options.map)
    gds = read_gds(options.gds, options.top, layers, layer_map)
    report(not gds["problems"], "every pin layer maps to the layout, and every pin shape is a rectangle", gds["problems"])
    found = [(layer, rect) for layer, rects in gds["boxes"].items() for rect in rects]
    missing, extra = pair_shapes([(layer, rect) for _, layer, rect in pin_shapes], found, tolerance)
    owner = {(layer, rect): name for name, layer, rect in pin_shapes}
    report(not missing and not extra, f"pin shapes of the abstract and the layout agree ({len(found)} in the layout)",
           [f"{owner[(layer, rect)]} on {layer} at {text_of(rect)} in the abstract, not in the layout"
            for layer, rect in missing]
           + [f"{label_in(gds['labels'], layer, rect, tolerance)} on {layer} at {text_of(rect)} in the layout, "
              "not in the abstract" for layer, rect in extra])
    stray = []
    labelled = set()
    for layer, text, point in gds["labels"]:
        inside = [name for name, pin_layer, rect in pin_shapes if pin_layer == layer
                  and rect[0] - tolerance <= point[0] <= rect[2] + tolerance
                  and rect[1] - tolerance <= point[1] <= rect[3] + tolerance]
        if text in inside:
            labelled.add(text)
        else:
            where = f"on {', '.join(inside)}" if inside else "on no pin"
            stray.append(f"label {text} on {layer} at ({point[0]:.3f} {point[1]:.3f}) lies {where} of the abstract")
    report(not stray, f"every layout label lies on its pin in the abstract ({len(gds['labels'])} labels)", stray)
    unlabelled = sorted(set(lef["pins"]) - labelled)
    report(not unlabelled, "every pin of the abstract has a label in the layout", unlabelled)
    report(gds["chip_shapes"] == 0, f"the layout holds no shape on {CHIP_LAYER} ({gds['chip_shapes']} found)")

    progress(f"{len(failures)} checks failed" if failures else "done")
    print(f"FAIL: {len(failures)} view checks failed" if failures else "View check passes")
    sys.exit(1 if failures else 0)


main()
