# Fit wire capacitance and resistance per routed layer to an extraction
#
# Run as: openroad -python -no_splash -exit scripts/fit_wire_rc.py \
#           ROUTED_ODB SLOW_SPEF FAST_SPEF TECH_LEF OUT_TCL LABEL
#
# Placement and global-route estimates take each layer's capacitance and
# resistance per micron from set_layer_rc. This script measures them on a
# routed layout: for a sample of signal nets (every fifth net with at least
# 20 um of wire) it takes each net's routed length on Metal2 to Metal5 and its
# number of vias from the database, and its total capacitance and the sum of
# its resistors from the flow's SPEF, and solves
#   C_net = sum over layers (c_layer * length_layer) + c_via * vias + c_net
#   R_net = sum over layers (r_layer * length_layer) + r_via * vias + r_net
# by least squares. The SPEF of each corner is one extraction scaled by its
# C_UNIT, so capacitance is fitted once, unscaled, and each corner gets it
# times its own C_UNIT; resistance is the same at every corner. Via
# resistances are the technology LEF's, as the extraction takes them.
#
# It writes OUT_TCL, which flow/wire_rc.tcl reads, naming LABEL as the layout
# it was fitted on. The script fails when a
# file is missing or unparsed, when fewer than 1,000 nets are sampled, or
# when a fitted value is not positive.

import re
import sys

try:
    import odb
    import numpy as np
except ImportError as error:
    print(f"FAIL: {error}; run this under 'openroad -python'")
    sys.exit(2)

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SAMPLE_EVERY = 5
MIN_LENGTH_UM = 20.0
MIN_NETS = 1000


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_spef(path):
    """Names, total capacitance (pF, unscaled) and resistor sums of each net, and C_UNIT."""
    names = {}
    cap = {}
    res = {}
    c_unit = None
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2])
                if scale is None:
                    fail(f"{path}: unknown capacitance unit in '{line.strip()}'")
                c_unit = float(fields[1]) * scale
            elif line.startswith("*D_NET"):
                fields = line.split()
                current = fields[1]
                cap[current] = float(fields[2])
                res[current] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                current = None
                section = None
            elif current is not None and section == "res":
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line '{line.strip()}'")
                res[current] += float(fields[3])
            elif current is None and re.match(r"^\*\d+\s", line):
                key, name = line.split()[:2]
                names[key] = name
    if c_unit is None or not cap:
        fail(f"{path}: no C_UNIT or no nets")
    by_name = {names.get(key, key).replace("\\", ""): key for key in cap}
    return by_name, cap, res, c_unit


def via_resistances(tech_lef):
    """Each cut layer's RESISTANCE from the technology LEF, in ohms."""
    result = {}
    layer = None
    is_cut = False
    with open(tech_lef) as lef:
        for line in lef:
            line = line.split("#")[0]
            match = re.match(r"^\s*LAYER\s+(\S+)\s*$", line)
            if match:
                layer, is_cut = match.group(1), False
                continue
            if re.match(r"^\s*TYPE\s+CUT\s*;", line):
                is_cut = True
            match = re.match(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", line)
            if match and is_cut and layer:
                result[layer] = float(match.group(1))
            match = re.match(r"^\s*END\s+(\S+)", line)
            if match and match.group(1) == layer:
                layer, is_cut = None, False
    if not result:
        fail(f"{tech_lef}: no cut layer with a RESISTANCE")
    return result


def main():
    if len(sys.argv) != 7:
        fail("usage: fit_wire_rc.py ROUTED_ODB SLOW_SPEF FAST_SPEF TECH_LEF OUT_TCL LABEL")
    odb_path, slow_spef, fast_spef, tech_lef, out_path, label = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    chip = db.getChip()
    if chip is None:
        fail(f"{odb_path}: no design")
    block = chip.getBlock()
    by_name, cap, res, slow_unit = read_spef(slow_spef)
    _, _, _, fast_unit = read_spef(fast_spef)

    rows, caps, resistances = [], [], []
    count = 0
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        count += 1
        if count % SAMPLE_EVERY:
            continue
        wire = net.getWire()
        key = by_name.get(net.getName())
        if wire is None or key is None:
            continue
        length = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                if shape.shape.isVia():
                    vias += 1
                    continue
                name = shape.shape.getTechLayer().getName()
                if name in length:
                    length[name] += max(shape.shape.getDX(), shape.shape.getDY()) / 1000.0
        if sum(length.values()) < MIN_LENGTH_UM:
            continue
        rows.append([length[name] for name in LAYERS] + [vias, 1.0])
        caps.append(cap[key] * 1000.0)  # fF, unscaled
        resistances.append(res[key])
    if len(rows) < MIN_NETS:
        fail(f"only {len(rows)} nets sampled, under {MIN_NETS}")
    matrix = np.array(rows)
    cap_fit, *_ = np.linalg.lstsq(matrix, np.array(caps), rcond=None)
    res_fit, *_ = np.linalg.lstsq(matrix, np.array(resistances), rcond=None)
    for index, name in enumerate(LAYERS):
        if cap_fit[index] <= 0 or res_fit[index] <= 0:
            fail(f"{name}: fitted {cap_fit[index]:.4f} fF/um and {res_fit[index]:.4f} ohm/um, not positive")
    lengths = matrix[:, :len(LAYERS)].sum(axis=0)
    share = lengths / lengths.sum()
    vias = via_resistances(tech_lef)

    with open(out_path, "w") as out:
        out.write("# Wire capacitance (pF/um, per corner) and resistance (kohm/um) per routed layer,\n")
        out.write(f"# fitted to an extraction. Generated by scripts/fit_wire_rc.py from {len(rows)} nets\n")
        out.write(f"# of {label}; do not edit. Length shares on Metal2 to Metal5: "
                  + ", ".join(f"{s:.3f}" for s in share) + ".\n")
        for corner, unit in (("slow", slow_unit), ("fast", fast_unit), ("typical", 1.0)):
            values = " ".join(f"{name} {cap_fit[i] * unit * 1e-3:.5e}" for i, name in enumerate(LAYERS))
            out.write(f"set wire_rc_capacitance({corner}) {{{values}}}\n")
        values = " ".join(f"{name} {res_fit[i] * 1e-3:.5e}" for i, name in enumerate(LAYERS))
        out.write(f"set wire_rc_resistance {{{values}}}\n")
        out.write("set wire_rc_share {" + " ".join(f"{name} {share[i]:.4f}" for i, name in enumerate(LAYERS)) + "}\n")
        out.write("set wire_rc_via_resistance {" + " ".join(f"{name} {ohms * 1e-3:.5e}" for name, ohms in sorted(vias.items())) + "}\n")
    print(f"nets {len(rows)}; capacitance fF/um (unscaled) "
          + ", ".join(f"{name} {cap_fit[i]:.4f}" for i, name in enumerate(LAYERS))
          + f", per via {cap_fit[4]:.4f}; resistance ohm/um "
          + ", ".join(f"{name} {res_fit[i]:.4f}" for i, name in enumerate(LAYERS))
          + f", per via {res_fit[4]:.2f}; C_UNIT slow {slow_unit}, fast {fast_unit}")
    print(f"PASS: wrote {out_path}")


main()
