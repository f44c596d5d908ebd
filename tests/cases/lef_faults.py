#!/usr/bin/env python3
"""Bad abstracts for the view pin check

lef_faults.py move PIN DY IN OUT   moves every shape of PIN by DY um north
"""

import re
import sys


def move_pin(text, pin, step):
    # the pin's block runs from its PIN line to its END line
    found = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"no pin {pin} in the abstract")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
        return f"RECT  {x0:g} {y0 + step:g} {x1:g} {y1 + step:g} ;"

    block, count = re.subn(r"RECT\s+([-\d.\s]+?)\s*;", shift, found.group(0))
    if not count:
        raise SystemExit(f"pin {pin} has no shape")
    return text[:found.start()] + block + text[found.end():], count


def main():
    kind, pin, step, source, target = sys.argv[1:6]
    if kind != "move":
        raise SystemExit(f"unknown fault {kind}")
    text, count = move_pin(open(source).read(), pin, float(step))
    open(target, "w").write(text)
    shapes = "shape" if count == 1 else "shapes"
    print(f"wrote {target} with {pin} moved {step} um north ({count} {shapes})")


if __name__ == "__main__":
    main()
