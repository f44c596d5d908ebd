#!/usr/bin/env python3
"""Detours in the global routes

openroad -python -no_splash -exit scripts/route_detours.py DATABASE [COUNT]:
reads a database that holds global routes, compares the half perimeter of
each signal net's guides with that of its pins, and prints the counts of
nets whose guides reach far beyond their pins and the COUNT worst (default
12). A guide covers whole routing cells, so a net without a detour still
spans a few microns more than its pins.
"""

import sys

import odb


def pin_centres(net):
    for term in list(net.getITerms()) + list(net.getBTerms()):
        box = term.getBBox()
        yield (box.xMin() + box.xMax()) / 2000, (box.yMin() + box.yMax()) / 2000


def main():
    path = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 12
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()

    # Measure every routed signal net
    rows = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        guides = list(net.getGuides())
        points = list(pin_centres(net))
        if not guides or len(points) < 2:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)

        # Span of the guides, which leaves a detour beyond the pins
        boxes = [guide.getBox() for guide in guides]
        guide_span = (max(box.xMax() for box in boxes) - min(box.xMin() for box in boxes)
                      + max(box.yMax() for box in boxes) - min(box.yMin() for box in boxes)) / 1000
        rows.append((guide_span - half_perimeter, guide_span, half_perimeter, net.getName(), min(ys), max(ys)))
    if not rows:
        sys.exit(f"route_detours: {path} holds no global routes")

    # Report the counts and the worst nets
    rows.sort(reverse=True)
    over_500 = sum(1 for row in rows if row[0] > 500)
    over_1000 = sum(1 for row in rows if row[0] > 1000)
    print(f"detours: {len(rows)} routed signal nets, {over_500} whose guides span over 500 um "
          f"more than their pins, {over_1000} over 1000 um")
    for excess, span, half_perimeter, name, low, high in rows[:count]:
        print(f"  {name:50s} guides {span:6.0f} um, pins {half_perimeter:6.0f} um, "
              f"y {low:5.0f} to {high:5.0f} um")


if __name__ == "__main__":
    main()
