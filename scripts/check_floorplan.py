# openroad -python -exit scripts/check_floorplan.py DATABASE.odb flow/config.mk [routed]

import re
import sys

import odb

UTILIZATION_PCT = 45.0
UTILIZATION_TOLERANCE_PCT = 1.0
SIDE_PINS = {
    "west": (("sample_",), ("clk", "rst_n"), {"M4", "M6"}),
    "east": (("result_", "reg_", "scan_"), ("cfg_clk", "cfg_rst_n"), {"M4", "M6"}),
    "north": (("ref_in_",), (), {"M5", "M7"}),
    "south": (("ref_out_",), (), {"M5", "M7"}),
}
NORTH_ORIENTATIONS = ["MY", "R0", "MY", "R0"]
SOUTH_ORIENTATIONS = ["R180", "MX", "R180", "MX"]
SLVT_SHARE = 0.28
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
CHAINS = 16
CHAIN_BALANCE = 0.05

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def settings(path):
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


database_path, config_path = sys.argv[1], sys.argv[2]
routed = sys.argv[3:] == ["routed"]
config = settings(config_path)
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_area = core.dx() / dbu * core.dy() / dbu

macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]

# utilization: cells, taps and macros over the core; within one point of the target once routed, and not above
# it before the tree and repair
used = sum(inst.getMaster().getWidth() / dbu * inst.getMaster().getHeight() / dbu
           for inst in block.getInsts() if not inst.getMaster().isFiller())
utilization = 100.0 * used / core_area
if routed:
    within = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT
else:
    within = utilization <= UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
report("utilization", within,
       f"{utilization:.2f}% of a {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um core "
       f"({'routed' if routed else 'before routing'}), target {UTILIZATION_PCT:.0f}% within "
       f"{UTILIZATION_TOLERANCE_PCT:.0f} point after routing")
report("aspect ratio", abs(core.dx() / core.dy() - 1.3) <= 0.05, f"{core.dx() / core.dy():.3f}, planned 1.3")

# threshold voltage mix
logic = [inst for inst in cells if inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)
report("SLVT share", slvt <= SLVT_SHARE * len(logic), f"{slvt} of {len(logic)} cells, {100.0 * slvt / len(logic):.1f}%")

# macro rows: four flush with each core edge, split by the central gap, facing each other in each half row
flush = 0.05 * dbu
north = sorted((m for m in macros if abs(m.getBBox().yMax() - core.yMax()) <= flush), key=lambda m: m.getBBox().xMin())
south = sorted((m for m in macros if abs(m.getBBox().yMin() - core.yMin()) <= flush), key=lambda m: m.getBBox().xMin())
report("macro count", len(macros) == 8 and len(north) == 4 and len(south) == 4,
       f"{len(macros)} macros, {len(north)} flush north and {len(south)} flush south")
for row, expected, name in ((north, NORTH_ORIENTATIONS, "north"), (south, SOUTH_ORIENTATIONS, "south")):
    orientations = [macro.getOrient() for macro in row]
    report(f"macro orientation {name}", orientations == expected, f"{' '.join(orientations)}, planned {' '.join(expected)}")
    if len(row) == 4:
        gap = (row[2].getBBox().xMin() - row[1].getBBox().xMax()) / dbu
        middle = (row[1].getBBox().xMax() + row[2].getBBox().xMin()) / 2
        centred = abs(middle - (core.xMin() + core.xMax()) / 2) <= flush
        report(f"reference gap {name}", centred and abs(gap - float(config["REFERENCE_GAP_UM"])) <= 0.1,
               f"{gap:.2f} um, centred {centred}")
        channels = [(row[1].getBBox().xMin() - row[0].getBBox().xMax()) / dbu,
                    (row[3].getBBox().xMin() - row[2].getBBox().xMax()) / dbu]
        print(f"INFO channels {name}: {channels[0]:.2f} and {channels[1]:.2f} um")
for macro in macros:
    box = macro.getBBox()
    inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() \
        and box.yMax() <= core.yMax()
    if not inside or macro.getPlacementStatus() not in ("FIRM", "LOCKED"):
        report("macro placement", False, f"{macro.getName()} inside core {inside}, {macro.getPlacementStatus()}")

# keep-out: no cell but taps and end caps within the halo of a macro
halo = round(float(config["MACRO_HALO_UM"]) * dbu)
intruders = []
for macro in macros:
    box = macro.getBBox()
    keep_out = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for inst in cells:
        if inst.isPlaced() and inst.getMaster().getType() != "CORE_WELLTAP" and overlaps(inst.getBBox(), keep_out):
            intruders.append(inst.getName())
report("macro keep-out", not intruders, f"{len(intruders)} cells within {config['MACRO_HALO_UM']} um of a macro "
       f"{intruders[:5]}")

# pins: side and layer by prefix; the reference bus inside the central gap
gap_low = (core.xMin() + core.xMax()) / 2 - float(config["REFERENCE_GAP_UM"]) / 2 * dbu
gap_high = gap_low + float(config["REFERENCE_GAP_UM"]) * dbu
wrong = []
for port in block.getBTerms():
    name = port.getName()
    if port.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
        if layers != {"M9"}:
            wrong.append(f"{name} (supply on {sorted(layers)}, expected M9)")
        continue
    side = next((side for side, (prefixes, names, _) in SIDE_PINS.items()
                 if name in names or name.startswith(prefixes)), None)
    pins = port.getBPins()
    if side is None or not pins:
        wrong.append(f"{name} (no side)")
        continue
    for box in pins[0].getBoxes():
        layer = box.getTechLayer().getName()
        at = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
              "north": box.yMax() == die.yMax() and gap_low <= box.xMin() and box.xMax() <= gap_high,
              "south": box.yMin() == die.yMin() and gap_low <= box.xMin() and box.xMax() <= gap_high}[side]
        if not at or layer not in SIDE_PINS[side][2]:
            wrong.append(f"{name} ({layer}, expected {side})")
report("pin sides and layers", not wrong, f"{len(block.getBTerms())} pins, {len(wrong)} misplaced {wrong[:5]}")

# routing layers: signals on M1 to M7, supplies alone above
report("routing layer settings", config.get("MIN_ROUTING_LAYER") == "M2" and config.get("MAX_ROUTING_LAYER") == "M7",
       f"MIN_ROUTING_LAYER {config.get('MIN_ROUTING_LAYER')}, MAX_ROUTING_LAYER {config.get('MAX_ROUTING_LAYER')}")
high = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() not in SIGNAL_LAYERS:
            high.append(net.getName())
            break
report("signal layers", not high, f"{len(high)} signal nets above M7 {high[:5]}")

# scan: every flip-flop a scan flip-flop; chains once stitched
flops = [inst for inst in cells if re.match(r"(DFF|SDF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
report("scan flip-flops", flops and not plain, f"{len(flops)} flip-flops, {len(plain)} without scan {plain[:5]}")


def source(net):
    """The flip-flop or port behind a net, through buffers and inverters that repair may have added."""
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return net.getBTerms()[0].getName() if net.getBTerms() else None
        inst = drivers[0].getInst()
        if not re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            return inst.getName()
        net = next(term.getNet() for term in inst.getITerms() if term.isInputSignal())
    return None


def scan_loads(net, depth=0):
    """The SI pins behind a net, through the hold buffers that repair may have added."""
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        if term.getMTerm().getName() == "SI":
            found.append(term)
        elif depth < 8 and re.match(r"(BUF|HB)", term.getInst().getMaster().getName()):
            output = next((pin.getNet() for pin in term.getInst().getITerms() if pin.isOutputSignal()), None)
            if output is not None:
                found.extend(scan_loads(output, depth + 1))
    return found


stitched = [inst for inst in flops if source(inst.findITerm("SI").getNet()) != inst.getName()]
if not stitched:
    print("NOT CHECKED scan chains: the chains are not stitched yet (every SI takes its own QN)")
else:
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        seen = set()
        while net is not None:
            loads = scan_loads(net)
            if len(loads) != 1 or loads[0].getInst().getName() in seen:
                break
            seen.add(loads[0].getInst().getName())
            length += 1
            net = loads[0].getInst().findITerm("QN").getNet()
        lengths.append(length)
    core_chains = lengths[:CHAINS - 1]
    balanced = core_chains and min(core_chains) > 0 and max(core_chains) <= (1 + CHAIN_BALANCE) * min(core_chains)
    report("scan chains", balanced and sum(lengths) == len(flops),
           f"lengths {lengths}, {sum(lengths)} of {len(flops)} flip-flops on chains")

print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'}: {len(failures)} failed")
sys.exit(1 if failures else 0)
