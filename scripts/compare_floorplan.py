# MDET floorplan comparison
#
# Run as: openroad -python -no_splash -exit scripts/compare_floorplan.py BASE.odb OTHER.odb

import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    print("FAIL: the odb module is missing; run this under 'openroad -python'")
    sys.exit(2)

failures = []


def check(ok, message):
    print(("  ok    " if ok else "  MISS  ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    return db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return "(" + " ".join(f"{value / scale:.2f}" for value in box) + ")"


def outline(block):
    rows = sorted((row.getName(), row.getSite().getName(), tuple(row.getOrigin()), row.getOrient(),
                   row.getDirection(), row.getSiteCount(), row.getSpacing()) for row in block.getRows())
    tracks = {grid.getTechLayer().getName(): (tuple(grid.getGridX()), tuple(grid.getGridY()))
              for grid in block.getTrackGrids()}
    blockages = sorted((rect(blockage.getBBox()), blockage.isSoft(), blockage.getMaxDensity())
                       for blockage in block.getBlockages())
    return rect(block.getDieArea()), rect(block.getCoreArea()), rows, tracks, blockages


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        found[bterm.getName()] = [
            (bpin.getPlacementStatus(),
             sorted((box.getTechLayer().getName(),) + rect(box) for box in bpin.getBoxes()))
            for bpin in bterm.getBPins()]
    return found


def macros(block):
    return {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                             inst.getPlacementStatus())
            for inst in block.getInsts() if inst.getMaster().isBlock()}


def special_wires(block):
    shapes = defaultdict(list)
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getName()
                else:
                    layer = box.getTechLayer().getName()
                shapes[(net.getName(), layer)].append(rect(box))
    return {key: sorted(boxes) for key, boxes in shapes.items()}


def compare_names(kind, base, other):
    missing = sorted(set(base) - set(other))
    extra = sorted(set(other) - set(base))
    check(not missing, f"{len(missing)} base {kind} without a partner {missing[:5]}")
    check(not extra, f"{len(extra)} new {kind} without a partner {extra[:5]}")
    differ = sorted(name for name in set(base) & set(other) if base[name] != other[name])
    check(not differ, f"{len(set(base) & set(other)) - len(differ)} of {len(base)} {kind} the same,"
                      f" {len(differ)} differ {differ[:5]}")
    for name in differ[:3]:
        print(f"        {name}: base {base[name]}, new {other[name]}")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_floorplan.py BASE.odb OTHER.odb")
    print(f"Comparing {sys.argv[2]} with {sys.argv[1]}")
    base = load(sys.argv[1])
    other = load(sys.argv[2])

    print("Outline, rows, tracks and blockages")
    base_die, base_core, base_rows, base_tracks, base_blockages = outline(base)
    die, core, rows, tracks, blockages = outline(other)
    check(die == base_die, f"die {microns(other, die)} against {microns(base, base_die)}")
    check(core == base_core, f"core {microns(other, core)} against {microns(base, base_core)}")
    check(rows == base_rows, f"{len(rows)} rows against {len(base_rows)}, the same: {rows == base_rows}")
    check(tracks == base_tracks, f"tracks on {len(tracks)} layers against {len(base_tracks)}, the same: {tracks == base_tracks}")
    check(blockages == base_blockages, f"{len(blockages)} placement blockages against {len(base_blockages)}")

    print("Pins: layer, shape, place and status")
    compare_names("pins", pins(base), pins(other))

    print("Macros: master, place, orientation and status")
    compare_names("macros", macros(base), macros(other))

    print("Special wires by net and layer")
    base_wires = special_wires(base)
    wires = special_wires(other)
    for key in sorted(set(base_wires) | set(wires)):
        shapes = wires.get(key, [])
        base_shapes = base_wires.get(key, [])
        box = (min(s[0] for s in shapes), min(s[1] for s in shapes),
               max(s[2] for s in shapes), max(s[3] for s in shapes)) if shapes else (0, 0, 0, 0)
        check(shapes == base_shapes,
              f"{key[0]} {key[1]}: {len(shapes)} shapes against {len(base_shapes)}, bounding box {microns(other, box)}")
    if not base_wires and not wires:
        print("  none on either side")

    if failures:
        print(f"FAIL: {len(failures)} differences from the base floorplan")
        sys.exit(1)
    print("PASS: the same floorplan as the base")


main()
