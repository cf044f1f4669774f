"""Run as: openroad -python scripts/check_floorplan.py [DATABASE] [--floorplan FLOORPLAN_ODB]

DATABASE is an .odb or a .def (read with the kit's LEFs), by default build/flow/place.odb.
"""

import argparse
import os
import re
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef", "fakeregfile_128x64.lef"]

UTILIZATION = 48.0
UTILIZATION_TOLERANCE = 2.0
SLVT_SHARE = 28.0
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

failures = []


def check(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}")
    if not passed:
        failures.append(name)


def load(path):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        for lef in LEFS:
            odb.read_lef(database, os.path.join(PLATFORM, "lef", lef))
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def setting(script, pattern):
    with open(os.path.join(ROOT, "flow", "scripts", script)) as text:
        found = re.search(pattern, text.read(), re.MULTILINE)
    if not found:
        raise SystemExit(f"FAIL settings: no match for {pattern} in flow/scripts/{script}")
    return found.groups()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def wire_points(wire):
    """(layer, x, y) of each point of a routed wire, read with the wire decoder."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = []
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            points.append((decoder.getLayer().getName(), point[0], point[1]))
    return points


parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default=os.path.join(ROOT, "build", "flow", "place.odb"))
parser.add_argument("--floorplan", default=None)
arguments = parser.parse_args()
floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(os.path.abspath(arguments.database)), "floorplan.odb")

block = load(arguments.database)
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

# utilization at floorplan
floorplan = load(floorplan_path)
cell_area = 0
macro_area = 0
for inst in floorplan.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif not PHYSICAL_ONLY.match(master.getName()):
        cell_area += area
core_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in floorplan.getRows())
utilization = 100.0 * (cell_area + macro_area) / core_area
target = 100.0 * float(setting("floorplan.tcl", r"^set utilization ([0-9.]+)")[0])
check("floorplan utilization", target == UTILIZATION and abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
      f"{utilization:.1f}% of the L core from synthesized area, flow setting {target:.0f}%")

# utilization of the database itself, reported only
placed_area = 0
placed_macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        placed_macros += master.getWidth() * master.getHeight()
    elif not PHYSICAL_ONLY.match(master.getName()):
        placed_area += master.getWidth() * master.getHeight()
print(f"figure utilization: {100.0 * (placed_area + placed_macros) / core_area:.1f}% of the L core in this database, "
      f"{placed_area / dbu / dbu:.0f} um2 of standard cells without taps and fill, {placed_macros / dbu / dbu:.0f} um2 of macros")

# notch
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if len(points) > 1 and points[0] == points[-1]:
    points.pop()
inner = [p for p in points if die.xMin() < p[0] < die.xMax() and die.yMin() < p[1] < die.yMax()]
check("outline", len(points) == 6 and len(inner) == 1, f"{len(points)} vertices")
corner_x, corner_y = inner[0] if inner else (die.xMax(), die.yMax())
notch = (corner_x, corner_y, die.xMax(), die.yMax())
in_notch = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *notch)]
in_notch += [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *notch)]
for net in block.getNets():
    for swire in net.getSWires():
        in_notch += [net.getName() for box in swire.getWires() if overlaps(box, *notch)]
    wire = net.getWire()
    if wire is not None:
        in_notch += [net.getName() for _, x, y in wire_points(wire) if overlaps(odb.Rect(x, y, x + 1, y + 1), *notch)]
for term in block.getBTerms():
    in_notch += [term.getName() for pin in term.getBPins() for box in pin.getBoxes() if overlaps(box, *notch)]
check("notch empty", not in_notch, f"{len(in_notch)} objects in the notch {sorted(set(in_notch))[:5]}")

# keep-outs
halo = round(float(setting("pdn.tcl", r"-halo_width_x ([0-9.]+)")[0]) * dbu)
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
intruders = []
for macro in macros:
    box = macro.getBBox()
    keep_out = (box.xMin() - halo + 1, box.yMin() - halo + 1, box.xMax() + halo - 1, box.yMax() + halo - 1)
    intruders += [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keep_out)]
    intruders += [inst.getName() for inst in block.getInsts()
                  if inst != macro and not inst.getMaster().isBlock() and overlaps(inst.getBBox(), *keep_out)]
check("keep-outs", halo > 0 and len(macros) == 21 and not intruders,
      f"{halo / dbu:.2f} um around {len(macros)} macros, {len(intruders)} rows or cells inside")

# pin sides
def side_of(term):
    box = term.getBBox()
    if box.xMin() < die.xMin() or box.xMax() > die.xMax() or box.yMin() < die.yMin() or box.yMax() > die.yMax():
        return "outside the die"
    if box.xMin() == die.xMin():
        return "west"
    if box.yMin() == die.yMin():
        return "south"
    if box.xMax() == corner_x and box.yMin() >= corner_y:
        return "notch vertical"
    if box.yMax() == corner_y and box.xMin() >= corner_x:
        return "notch horizontal"
    return "elsewhere"


def wanted_side(name):
    if re.match(r"cache_st_(data|be)\[", name):
        return "notch horizontal"
    if name.startswith("cache_"):
        return "notch vertical"
    if name.startswith("media_"):
        return "south"
    if name.startswith(("apb_", "scan_")) or name in ("pclk", "presetn"):
        return "west"
    return "corner"


signal_terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
misplaced = []
for term in signal_terms:
    name = term.getName()
    if wanted_side(name) == "corner":
        box = term.getBBox()
        near = abs(box.xCenter() - corner_x) + abs(box.yCenter() - corner_y) <= 2 * dbu
        if not near:
            misplaced.append(name)
    elif side_of(term) != wanted_side(name):
        misplaced.append(f"{name} ({side_of(term)})")
check("pin sides", not misplaced and signal_terms, f"{len(misplaced)} misplaced {misplaced[:5]}")

# macro orientation and grid
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth() if rows else 1
tilted = [f"{m.getName()} {m.getOrient()}" for m in macros if m.getOrient() not in ("R0", "MY")]
off_grid = [m.getName() for m in macros
            if (m.getBBox().xMin() - block.getCoreArea().xMin()) % site_width
            or (m.getBBox().yMin() - block.getCoreArea().yMin()) % rows[0].getSite().getHeight()]
check("macros upright", not tilted, f"{len(tilted)} turned {tilted[:3]}")
check("macros on grid", not off_grid, f"{len(off_grid)} off the site and row grid {off_grid[:3]}")

# scan flops and chains
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
check("scan flops", not plain, f"{len(plain)} plain DFFHQN left")

def scan_sinks(net):
    """SI pins fed by a net, through any buffers or hold delay cells (HB*) that repair put on it."""
    sinks = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            sinks.append(inst)
        elif inst.getMaster().getName().startswith(("BUF", "HB")):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
            if output is not None:
                sinks += scan_sinks(output)
    return sinks


def drives_port(net, port):
    if port.getNet() == net:
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")):
            output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0].getNet()
            if output is not None and drives_port(output, port):
                return True
    return False


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
lengths = {}
bad_ends = []
for k in range(16):
    net = block.findBTerm(f"scan_in[{k}]").getNet()
    chain = []
    while net is not None:
        following = [inst for inst in scan_sinks(net) if inst.getName() not in chained]
        if len(following) != 1:
            break
        chained.add(following[0].getName())
        chain.append(following[0])
        net = following[0].findITerm("QN").getNet()
    closed = chain and net is not None and drives_port(net, block.findBTerm(f"scan_out[{k}]"))
    lengths[k] = len(chain) if closed else 0
    if chain and re.search(r"[./]stage1(\\?\[[0-9]+\\?\])?(\$|$)", chain[-1].getName()):
        bad_ends.append(k)
core_lengths = [lengths[k] for k in range(15)]
check("scan chains", min(lengths.values()) > 0 and chained == scan_flops
      and max(core_lengths) - min(core_lengths) <= 1 and not bad_ends,
      f"lengths {min(core_lengths)} to {max(core_lengths)} on clk and {lengths[15]} on pclk, "
      f"{len(scan_flops - chained)} unchained, chains ending on a first stage {bad_ends}")

# routing layers
signal = setting("groute.tcl", r"set_routing_layers -signal (M\d+)-(M\d+)")
supply = {layer for layer in SUPPLY_LAYERS if re.search(rf"-layer {layer} ", open(os.path.join(ROOT, "flow", "scripts", "pdn.tcl")).read())}
wrong = []
for net in block.getNets():
    power = net.getSigType() in ("POWER", "GROUND")
    for swire in net.getSWires():
        wrong += [net.getName() for box in swire.getWires()
                  if box.getTechLayer() is not None and box.getTechLayer().getName() in SUPPLY_LAYERS and not power]
    wire = net.getWire()
    if wire is not None and not power:
        wrong += [net.getName() for layer, _, _ in wire_points(wire) if layer not in SIGNAL_LAYERS + ["M1"]]
for term in signal_terms:
    wrong += [term.getName() for pin in term.getBPins() for box in pin.getBoxes()
              if box.getTechLayer().getName() not in SIGNAL_LAYERS]
check("routing layers", list(signal) == ["M2", "M7"] and supply == set(SUPPLY_LAYERS) and not wrong,
      f"signals {signal[0]} to {signal[1]}, supply straps on {sorted(supply)}, {len(wrong)} shapes out of place")

# threshold mix
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not PHYSICAL_ONLY.match(inst.getMaster().getName())]
slvt = sum(1 for name in cells if name.endswith("_SL"))
share = 100.0 * slvt / max(len(cells), 1)
check("slvt share", share <= SLVT_SHARE, f"{share:.1f}% of {len(cells)} standard cells")

# openroad -python turns SystemExit into a traceback and its own status, so the process ends here
sys.stdout.flush()
os._exit(1 if failures else 0)
