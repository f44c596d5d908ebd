#!/usr/bin/env python3
"""Bad netlists for the project's own gate-level checks

netlist_faults.py chain IN OUT   cuts scan chain 3 by tying one flop's scan input low
netlist_faults.py reset IN OUT   ties off the reset of the ring's byte 0, bit 0
"""

import re
import sys


def cut_chain(text):
    # the flop whose scan input is scan_in[3] starts chain 3; tie it low
    pattern = re.compile(r"\.SCD\(scan_in\[3\]\)")
    if not pattern.search(text):
        raise SystemExit("no flop takes scan_in[3]")
    return pattern.sub(".SCD(1'b0)", text, count=1)


def drop_reset(text):
    # the ring's byte 0 holds its value while the ring does not shift, so
    # with its reset tied off ring_out[0] stays unknown
    instance = re.search(r"(sg13g2_sdfrbp\w* \\ring_out\[0\]\S*\s+\([^;]*\);)", text)
    if not instance:
        raise SystemExit("no reset flop named ring_out[0]")
    cell = instance.group(1)
    patched = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", cell)
    return text.replace(cell, patched)


def main():
    kind, source, target = sys.argv[1:4]
    text = open(source).read()
    text = cut_chain(text) if kind == "chain" else drop_reset(text)
    open(target, "w").write(text)
    print(f"wrote {target} with the {kind} fault")


if __name__ == "__main__":
    main()
