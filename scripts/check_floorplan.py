# MDET floorplan and scan targets
#
# Run as: openroad -python -no_splash -exit scripts/check_floorplan.py BUILD [SETTINGS] [--scan]
# BUILD holds scan.odb (the netlist entering placement, with scan flops) and
# placed.odb. SETTINGS defaults to flow/settings.tcl. With --scan only
# scan.odb is read, and the chains, which placement stitches, are left out.

import re
import sys

try:
    import odb
except ImportError:
    print("FAIL: the odb module is missing; run this under 'openroad -python'")
    sys.exit(2)

UTILIZATION_LIMIT = 56.0
FROZEN_DIE = (3739.68, 1247.40)
WEST_STRIP = 30.0
MACRO_GAP = 40.0
SITE = 0.48
ROWS = {
    "north": (["TB0", "H0", "H1", "H2"], "R0"),
    "middle": (["TB1", "W0", "W1", "W2"], "MX"),
    "south": (["TB2", "TB3", "H3", "W3"], "MX"),
}
WEST_PORTS = ["tin_*", "ring_*", "scan_*", "clk", "rst_n"]
EAST_PORTS = ["tout_*"]
PIN_LAYERS = {"Metal2", "Metal3"}
CHAINS = 8
SIGNAL_TOP = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FORBIDDEN_LAYER = "TopMetal2"

failures = []


def check(ok, message):
    print(("  ok    " if ok else "  MISS  ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    return db, db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def macro_key(name):
    found = re.search(r"u_tone_buffer\.u_ram([0-3])\.", name)
    if found:
        return "TB" + found.group(1)
    found = re.search(r"u_lane([0-3])\.u_([hw])_mem\.", name)
    if found:
        return found.group(2).upper() + found.group(1)
    return None


def cell_area(block):
    total = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            total += master.getWidth() * master.getHeight()
    return total / block.getDbUnitsPerMicron() ** 2


def check_utilization(scan_block, block, settings):
    print("Utilization, standard cells over the core less the macros, at scan insertion")
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron() ** 2
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                     for inst in block.getInsts() if inst.getMaster().isBlock()) / scale
    core_area = core.dx() * core.dy() / scale
    utilization = 100 * cell_area(scan_block) / (core_area - macro_area)
    check(utilization <= UTILIZATION_LIMIT,
          f"utilization {utilization:.1f}% against at most {UTILIZATION_LIMIT:.0f}%")
    frozen = (float(settings.get("frozen_die_width", "nan")), float(settings.get("frozen_die_height", "nan")))
    check(frozen == FROZEN_DIE, f"flow frozen die {frozen[0]} x {frozen[1]} um")
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    check(abs(width - FROZEN_DIE[0]) < 0.005 and abs(height - FROZEN_DIE[1]) < 0.005,
          f"die {width:.2f} x {height:.2f} um against the frozen {FROZEN_DIE[0]:.2f} x {FROZEN_DIE[1]:.2f} um")


def check_macros(block, settings):
    print("Macro rows, orientation and keep-outs")
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            key = macro_key(inst.getName())
            check(key is not None, f"macro {inst.getName()} has a place in the plan")
            if key:
                macros[key] = inst
    check(len(macros) == 12, f"{len(macros)} of 12 macros found")
    if len(macros) != 12:
        return macros
    tolerance = SITE
    for row, (keys, orientation) in ROWS.items():
        boxes = [macros[key].getBBox() for key in keys]
        for key in keys:
            check(macros[key].getOrient() == orientation,
                  f"{key} in the {row} row is {macros[key].getOrient()}, wants {orientation}")
        if row == "north":
            check(all(box.yMax() == core.yMax() for box in boxes), "north row flush with the core's north edge")
        if row == "south":
            check(all(box.yMin() == core.yMin() for box in boxes), "south row flush with the core's south edge")
        check(all(box.yMin() == boxes[0].yMin() for box in boxes), f"{row} row on one line")
        strip = microns(block, boxes[0].xMin() - core.xMin())
        check(abs(strip - WEST_STRIP) <= tolerance, f"{row} row starts {strip:.2f} um from the core's west edge")
        for left, right, key in zip(boxes, boxes[1:], keys[1:]):
            gap = microns(block, right.xMin() - left.xMax())
            check(abs(gap - MACRO_GAP) <= tolerance or gap > MACRO_GAP,
                  f"{row} row gap west of {key} is {gap:.2f} um")
    for upper, lower in (("TB0", "TB1"), ("H0", "W0"), ("H1", "W1"), ("H2", "W2")):
        check(macros[upper].getBBox().xMin() == macros[lower].getBBox().xMin(), f"{lower} stands under {upper}")
    north = macros["TB0"].getBBox().yMin()
    middle_top = macros["TB1"].getBBox().yMax()
    middle = macros["TB1"].getBBox().yMin()
    south_top = macros["TB2"].getBBox().yMax()
    check(north > middle_top and middle > south_top, "three rows with two channels between them")
    print(f"  channels: upper {microns(block, north - middle_top):.1f} um, lower {microns(block, middle - south_top):.1f} um")

    # Blockages cover every gap between macros of a row
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for row, (keys, _) in ROWS.items():
        for left_key, right_key in zip(keys, keys[1:]):
            left = macros[left_key].getBBox()
            right = macros[right_key].getBBox()
            covered = any(box.xMin() <= left.xMax() and box.xMax() >= right.xMin()
                          and box.yMin() <= left.yMin() and box.yMax() >= left.yMax() for box in blockages)
            check(covered, f"placement blockage fills the gap between {left_key} and {right_key}")

    # No standard cell inside a macro's halo or a gap
    halo = round(float(settings.get("macro_halo", "0")) * block.getDbUnitsPerMicron())
    check(halo > 0, f"flow macro_halo {microns(block, halo):.1f} um")
    keep_outs = [(key, inst.getBBox()) for key, inst in macros.items()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for key, macro in keep_outs:
            if (box.xMin() < macro.xMax() + halo and box.xMax() > macro.xMin() - halo
                    and box.yMin() < macro.yMax() + halo and box.yMax() > macro.yMin() - halo):
                intruders.append(f"{inst.getName()} near {key}")
                break
    check(not intruders, f"{len(intruders)} cells inside a macro halo {intruders[:3]}")
    return macros


def check_pins(block):
    print("Pin sides and layers")
    die = block.getDieArea()
    wrong = []
    unplaced = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(name)
            continue
        box = pins[0].getBoxes()[0]
        layer = box.getTechLayer().getName()
        if matches(name, WEST_PORTS):
            side_ok = box.xMin() == die.xMin()
            side = "west"
        elif matches(name, EAST_PORTS):
            side_ok = box.xMax() == die.xMax()
            side = "east"
        else:
            wrong.append(f"{name} has no side in the plan")
            continue
        if not side_ok:
            wrong.append(f"{name} is not on the {side} edge")
        if layer not in PIN_LAYERS:
            wrong.append(f"{name} is on {layer}")
    check(not unplaced, f"{len(unplaced)} pins unplaced {unplaced[:5]}")
    check(not wrong, f"{len(wrong)} pins off their side or layer {wrong[:5]}")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_of(net):
    """The cell behind a net, past any buffers."""
    while net is not None:
        driver = driver_of(net)
        if driver is None:
            return None
        if not is_buffer(driver.getInst()):
            return driver.getInst()
        net = driver.getInst().findITerm("A").getNet()
    return None


def clock_root(net):
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if re.match(r"sg13g2_s?lgcp_", master):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_buf_", inst.getMaster().getName()) is not None


def next_in_chain(net, output_name):
    """Scan inputs and the chain's output port reached from a net, through buffers."""
    found = []
    reaches_output = False
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        if any(bterm.getName() == output_name for bterm in current.getBTerms()):
            reaches_output = True
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                found.append(inst)
            elif is_buffer(inst) and pin == "A":
                pending.append(inst.findITerm("X").getNet())
    return found, reaches_output


def check_chains(block):
    print("Scan chains")
    flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    domain = {inst.getName(): clock_root(inst.findITerm("CLK").getNet()) for inst in flops}
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} flops without scan {plain[:3]}")

    # A first stage takes its data from another domain's flop or from a tie cell
    first_stages = set()
    for inst in flops:
        source = source_of(inst.findITerm("D").getNet())
        if source is None:
            continue
        if source.getMaster().getName().startswith("sg13g2_tie"):
            first_stages.add(inst.getName())
        elif source.getName() in domain and domain[source.getName()] != domain[inst.getName()]:
            first_stages.add(inst.getName())
    print(f"  {len(flops)} scan flops, {len(first_stages)} synchronizer first stages")

    on_chain = set()
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        output_name = f"scan_out[{chain}]"
        if port is None or port.getNet() is None or block.findBTerm(output_name) is None:
            check(False, f"chain {chain} has its ports")
            continue
        wanted = "ring_clk" if chain == CHAINS - 1 else "clk"
        members = []
        net = port.getNet()
        ended = False
        while True:
            found, reaches_output = next_in_chain(net, output_name)
            if len(found) > 1:
                check(False, f"chain {chain} forks after {len(members)} flops")
                break
            if not found:
                ended = reaches_output
                break
            inst = found[0]
            if inst.getName() in on_chain or len(members) > len(flops):
                check(False, f"chain {chain} loops at {inst.getName()}")
                break
            members.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("Q").getNet()
        check(ended, f"chain {chain} reaches {output_name}")
        domains = {domain[inst.getName()] for inst in members}
        check(domains == {wanted}, f"chain {chain}: {len(members)} flops on {sorted(d or '?' for d in domains)}, wants {wanted}")
        check(bool(members) and members[-1].getName() not in first_stages,
              f"chain {chain} ends on {members[-1].getName() if members else 'nothing'}, not a synchronizer first stage")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check(not missing, f"{len(missing)} scan flops on no chain {missing[:3]}")


def check_layers(db, block, settings):
    print("Routing layers")
    bottom = settings.get("signal_layer_bottom")
    top = settings.get("signal_layer_top")
    check(top == SIGNAL_TOP, f"flow signal_layer_top {top}")
    check(bottom in SIGNAL_LAYERS, f"flow signal_layer_bottom {bottom}")
    used = []
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() == FORBIDDEN_LAYER:
                    used.append(net.getName())
        wire = net.getWire()
        if wire is not None and net.getSigType() not in ("POWER", "GROUND"):
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() not in SIGNAL_LAYERS:
                    used.append(net.getName())
                    break
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == FORBIDDEN_LAYER:
                    used.append(bterm.getName())
    check(not used, f"nothing on {FORBIDDEN_LAYER} and no signal above {SIGNAL_TOP} {sorted(set(used))[:5]}")


def main():
    at_scan = "--scan" in sys.argv
    arguments = [argument for argument in sys.argv[1:] if argument != "--scan"]
    if not arguments:
        raise SystemExit("usage: check_floorplan.py BUILD [SETTINGS] [--scan]")
    build = arguments[0]
    settings = read_settings(arguments[1] if len(arguments) > 1 else "flow/settings.tcl")
    scan_db, scan_block = load(f"{build}/scan.odb")
    db, block = (scan_db, scan_block) if at_scan else load(f"{build}/placed.odb")
    check_utilization(scan_block, block, settings)
    check_macros(block, settings)
    check_pins(block)
    if at_scan:
        print("Scan chains: stitched at placement, not judged on scan.odb")
    else:
        check_chains(block)
    check_layers(db, block, settings)
    if failures:
        print(f"FAIL: {len(failures)} floorplan or scan targets missed")
        sys.exit(1)
    print("PASS: floorplan and scan targets met")


main()
