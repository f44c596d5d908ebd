#!/usr/bin/env python3
"""Bad netlists for the project's own gate-level checks

netlist_faults.py chain IN OUT   cuts scan chain 3 by tying one flop's scan input low
netlist_faults.py reset IN OUT   ties off the reset of the ring's byte 0, bit 0
"""

import re
import sys


def cut_chain(text):
    # the flop that chain 3 reaches first from scan_in[3], through any
    # buffers that placement put on the port; tie its scan input low
    cells = re.compile(r"^ (sg13g2_\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
    loads = {}
    for match in cells.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        for pin, net in pins.items():
            loads.setdefault(net.strip(), []).append((match.group(1), pin, pins, match))
    net = "scan_in[3]"
    for _ in range(200):
        flops = [load for load in loads.get(net, []) if load[1] == "SCD"]
        if flops:
            match = flops[0][3]
            cell = match.group(0)
            patched = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", cell)
            return text[:match.start()] + patched + text[match.end():]
        buffers = [load for load in loads.get(net, []) if load[0].startswith("sg13g2_buf_") and load[1] == "A"]
        if not buffers:
            break
        net = buffers[0][2]["X"].strip()
    raise SystemExit("no flop takes scan_in[3]")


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
