"""Usage: openroad -exit -no_init -no_splash -python scripts/check_floorplan.py PLACED.odb"""

import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION_MAX_PCT = 52.0
# the outline leaves 15% for growth from placement to routing, so a placed block far below
# 52 / 1.15 means the outline is larger than the plan allows
UTILIZATION_MIN_PCT = 52.0 / 1.15 - 5.0
ASPECT_RANGE = (2.3, 2.7)
HALO_UM = 2.0
EAST_PIN_TOP_UM = 40.0
CENTRE_TOLERANCE_UM = 2.0
SCAN_CHAINS = 8
TOP_LAYER = "M6"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

EDGE_PORTS = [
    ("south", r"core_clk|rst_n|in_valid|in_ready|in_hdr\[\d+\]"),
    ("north", r"out_valid|out_ready|out_hdr\[\d+\]"),
    ("east", r"(miss|fill|inv|cfg)_\w+(\[\d+\])?"),
    ("west", r"scan_en|scan_in\[\d+\]|scan_out\[\d+\]"),
]
EDGE_LAYERS = {"south": {"M5"}, "north": {"M5"}, "east": {"M4", "M6"}, "west": {"M4", "M6"}}
SUPPLY_PIN_LAYER = "M6"

TAG = "fakeram7_64x28"
POLICY = "fakeram7_64x256"
QUEUE = "fakeregfile_32x46"

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def passed(text):
    print(f"ok   {text}")


def read_settings(root):
    """Outline and routing layers from the flow's own scripts, and the locked routing limit."""
    floorplan = (root / "flow/pfu_port/floorplan.tcl").read_text()
    settings = {}
    for name in ("die_width", "die_height", "margin", "halo"):
        found = re.search(rf"^set {name} ([0-9.]+)$", floorplan, re.M)
        if not found:
            raise RuntimeError(f"floorplan.tcl sets no {name}")
        settings[name] = float(found.group(1))
    layers = re.search(r"^set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)$", floorplan, re.M)
    if not layers:
        raise RuntimeError("floorplan.tcl has no set_routing_layers -signal and -clock")
    settings["routing"] = layers.groups()
    chains = re.search(r"^set scan_chains (\d+)$", (root / "flow/pfu_port/scan.tcl").read_text(), re.M)
    if not chains:
        raise RuntimeError("scan.tcl sets no scan_chains")
    settings["scan_chains"] = int(chains.group(1))
    limits = tomllib.loads((root / "signoff/pfu_port.limits.toml").read_text())
    settings["limit_top_layer"] = limits["routing"]["top_layer"]
    ways = re.search(r"parameter int CONTEXT_WAYS = (\d+)", (root / "rtl/port/pfu_port.sv").read_text())
    if not ways:
        raise RuntimeError("pfu_port.sv sets no CONTEXT_WAYS")
    settings["macros"] = {TAG: int(ways.group(1)), POLICY: 1, QUEUE: 4}
    return settings


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block, settings):
    die = block.getDieArea()
    width, height = um(block, die.dx()), um(block, die.dy())
    if abs(width - settings["die_width"]) > 0.01 or abs(height - settings["die_height"]) > 0.01:
        miss(f"die {width:.2f} x {height:.2f} um, floorplan.tcl says {settings['die_width']} x {settings['die_height']}")
    aspect = height / width
    if ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
        passed(f"outline {width:.2f} x {height:.2f} um, {aspect:.2f} to 1")
    else:
        miss(f"outline {width:.2f} x {height:.2f} um is {aspect:.2f} to 1, outside {ASPECT_RANGE}")


def check_utilization(block):
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cells = macros = 0.0
    unplaced = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macros += area
        else:
            cells += area
    if unplaced:
        miss(f"{len(unplaced)} instances not placed, first {unplaced[0]}")
    pct = 100.0 * (cells + macros) / core_area
    text = f"utilization {pct:.1f}% (cells {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2)"
    if UTILIZATION_MIN_PCT <= pct <= UTILIZATION_MAX_PCT:
        passed(text)
    else:
        miss(f"{text}, outside {UTILIZATION_MIN_PCT:.1f} to {UTILIZATION_MAX_PCT:.1f}%")


def pin_side(block, inst):
    """Side of the macro (west or east) that its signal pins sit on, after its orientation."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
    if not xs:
        raise RuntimeError(f"{inst.getName()} has no signal pin shapes")
    middle = sum(xs) / len(xs)
    if middle < box.xMin() + 0.1 * box.getDX():
        return "west"
    if middle > box.xMax() - 0.1 * box.getDX():
        return "east"
    return "inside"


def check_macros(block, settings):
    start = len(misses)
    core = block.getCoreArea()
    spine = (core.xMin() + core.xMax()) / 2
    east = core.xMax()
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    planned = settings["macros"]
    found = {name: [] for name in planned}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        if master.getName() not in found:
            miss(f"macro {inst.getName()} of unplanned master {master.getName()}")
            continue
        found[master.getName()].append(inst)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            miss(f"macro {inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            miss(f"macro {inst.getName()} leaves the core")
        keep_out = inst.getHalo()
        if keep_out is None or min(-keep_out.xMin(), -keep_out.yMin(), keep_out.xMax(), keep_out.yMax()) < halo:
            miss(f"macro {inst.getName()} has no {HALO_UM} um halo")
        toward = "west" if (box.xMin() + box.xMax()) / 2 > spine else "east"
        side = pin_side(block, inst)
        if side != toward:
            miss(f"macro {inst.getName()} ({inst.getOrient()}) has its pins on the {side}, away from the spine")
    for name, count in planned.items():
        if len(found[name]) != count:
            miss(f"{len(found[name])} instances of {name}, planned {count}")
    if len(misses) > start:
        return
    top = lambda insts: max(inst.getBBox().yMax() for inst in insts)
    bottom = lambda insts: min(inst.getBBox().yMin() for inst in insts)
    if bottom(found[QUEUE]) > core.yMin() + 2 * halo:
        miss("replay queue macros do not start at the south edge, beside the east-edge pins")
    if bottom(found[TAG]) < top(found[QUEUE]) or bottom(found[POLICY]) < top(found[TAG]):
        miss("macros are not stacked queue, tags, policy from the south")
    for inst in found[TAG] + found[POLICY]:
        if east - inst.getBBox().xMax() > halo:
            miss(f"macro {inst.getName()} stands off the east edge")
    for inst in found[QUEUE]:
        if inst.getBBox().xMin() < spine:
            miss(f"replay queue macro {inst.getName()} is west of the spine")
    if len(misses) == start:
        passed("macros: queue up from the south-east corner, tags and policy against the east edge, pins toward the spine")


def check_keep_outs(block):
    halo = int(HALO_UM * block.getDbUnitsPerMicron())
    zones = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            zones.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                intruders += 1
                if intruders <= 5:
                    miss(f"cell {inst.getName()} inside the keep-out of {name}")
    rows = 0
    for row in block.getRows():
        box = row.getBBox()
        for name, x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0:
                rows += 1
    if rows:
        miss(f"{rows} rows enter a macro keep-out")
    if not intruders and not rows:
        passed(f"keep-outs: no cell or row within {HALO_UM} um of a macro")
    elif intruders:
        miss(f"{intruders} cells inside macro keep-outs")


def check_pins(block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    units = block.getDbUnitsPerMicron()
    wrong = 0
    counted = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
            if layers != {SUPPLY_PIN_LAYER}:
                miss(f"supply pin {name} on {sorted(layers)}, not {SUPPLY_PIN_LAYER}")
            continue
        edge = next((edge for edge, pattern in EDGE_PORTS if re.fullmatch(pattern, name)), None)
        if edge is None:
            miss(f"port {name} has no edge in the partition's port table")
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes or not all(bpin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED") for bpin in bterm.getBPins()):
            miss(f"port {name} is not placed")
            continue
        box = boxes[0]
        sides = {
            "south": box.yMin() == die.yMin(),
            "north": box.yMax() == die.yMax(),
            "west": box.xMin() == die.xMin(),
            "east": box.xMax() == die.xMax(),
        }
        counted += 1
        problem = None
        if not sides[edge]:
            problem = f"not on the {edge} edge"
        elif box.getTechLayer().getName() not in EDGE_LAYERS[edge]:
            problem = f"on {box.getTechLayer().getName()}"
        elif edge == "east" and box.yMax() > EAST_PIN_TOP_UM * units:
            problem = f"at {box.yMax() / units:.1f} um, above the lowest {EAST_PIN_TOP_UM} um"
        elif name in ("core_clk", "rst_n") and abs((box.xMin() + box.xMax()) / 2 - centre) > CENTRE_TOLERANCE_UM * units:
            problem = "away from the south centre"
        if problem:
            wrong += 1
            if wrong <= 10:
                miss(f"port {name} {problem}")
    if wrong:
        miss(f"{wrong} of {counted} ports off their planned edge, layer or span")
    else:
        passed(f"pins: {counted} ports on their planned edges and layers")


def net_loads(net, seen):
    """Scan inputs and ports reached from a net through buffers and inverters."""
    found = []
    if net is None or net.getId() in seen:
        return found
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and iterm.getMTerm().getName() == "SI":
            found.append(("flop", inst))
        elif re.match(r"(BUF|INV|HB)", master):
            for output in inst.getITerms():
                if output.isOutputSignal():
                    found.extend(net_loads(output.getNet(), seen))
    return found


def check_scan(block):
    start = len(misses)
    scan_en = block.findBTerm("scan_en")
    if scan_en is None:
        raise RuntimeError("no scan_en port")
    flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            flops[inst.getName()] = inst
        elif re.match(r"DFF[HL]Q", master):
            miss(f"plain flop {inst.getName()} ({master}) left out of scan")
    chained = set()
    for index in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None:
            miss(f"no port scan_in[{index}]")
            continue
        net = port.getNet()
        length = 0
        last = None
        while True:
            loads = net_loads(net, set())
            flops_next = [load for kind, load in loads if kind == "flop"]
            ports = [load for kind, load in loads if kind == "port" and load.startswith("scan_out")]
            if ports:
                if flops_next:
                    miss(f"chain {index} splits at {last.getName() if last else 'scan_in'}")
                if ports != [f"scan_out[{index}]"]:
                    miss(f"chain {index} ends at {ports}")
                break
            if len(flops_next) != 1:
                miss(f"chain {index} reaches {len(flops_next)} scan inputs after {last.getName() if last else 'scan_in'}")
                break
            last = flops_next[0]
            if last.getName() in chained:
                miss(f"chain {index} loops at {last.getName()}")
                break
            chained.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
        if last is not None and "first_stage" in last.getName():
            miss(f"chain {index} ends on synchronizer first stage {last.getName()}")
        print(f"     chain {index}: {length} flops")
    unchained = len(flops) - len(chained)
    if unchained:
        miss(f"{unchained} scan flops in no chain")
    enable = scan_en.getNet()
    loose = [name for name, inst in flops.items() if not enable_reaches(inst.findITerm("SE"), enable)]
    if loose:
        miss(f"{len(loose)} scan flops with SE not on scan_en, first {loose[0]}")
    if len(misses) == start:
        passed(f"scan: {SCAN_CHAINS} chains hold all {len(flops)} scan flops, none ends on a synchronizer's first stage")


def enable_reaches(iterm, port_net):
    """True when the pin is driven from the scan_en port through buffers only."""
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return False
        if net.getId() == port_net.getId():
            return True
        driver = next((it for it in net.getITerms() if it.isOutputSignal()), None)
        if driver is None or not re.match(r"BUF", driver.getInst().getMaster().getName()):
            return False
        net = driver.getInst().findITerm("A").getNet()
    return False


def check_layers(block, settings):
    signal_low, signal_high, clock_low, clock_high = settings["routing"]
    top = LAYER_ORDER.index(TOP_LAYER)
    if settings["limit_top_layer"] != TOP_LAYER or signal_high != TOP_LAYER or clock_high != TOP_LAYER:
        miss(f"routing tops: limits {settings['limit_top_layer']}, signal {signal_high}, clock {clock_high}; planned {TOP_LAYER}")
    if LAYER_ORDER.index(signal_low) > top or LAYER_ORDER.index(clock_low) > top:
        miss(f"routing layers {signal_low}-{signal_high}, clock {clock_low}-{clock_high}")
    high = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and LAYER_ORDER.index(layer.getName()) > top:
                    high.add(layer.getName())
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if LAYER_ORDER.index(box.getTechLayer().getName()) > top:
                    high.add(box.getTechLayer().getName())
    if high:
        miss(f"pins or supply wires on {sorted(high)}, above {TOP_LAYER}")
    else:
        passed(f"layers: signals {signal_low}-{signal_high}, clock {clock_low}-{clock_high}, nothing above {TOP_LAYER}")


def main():
    if len(sys.argv) != 2:
        raise RuntimeError("usage: check_floorplan.py PLACED.odb")
    path = Path(sys.argv[1])
    if not path.is_file():
        raise RuntimeError(f"{path} does not exist")
    root = Path(__file__).resolve().parent.parent
    settings = read_settings(root)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    block = db.getChip().getBlock()
    if settings["scan_chains"] != SCAN_CHAINS:
        miss(f"scan.tcl stitches {settings['scan_chains']} chains, planned {SCAN_CHAINS}")
    if settings["halo"] < HALO_UM:
        miss(f"floorplan.tcl keeps {settings['halo']} um around macros, planned {HALO_UM}")
    check_outline(block, settings)
    check_utilization(block)
    check_macros(block, settings)
    check_keep_outs(block)
    check_pins(block)
    check_scan(block)
    check_layers(block, settings)
    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


try:
    main()
except Exception as error:
    print(f"FLOORPLAN CHECK FAILED: cannot check: {error}")
    sys.exit(2)
