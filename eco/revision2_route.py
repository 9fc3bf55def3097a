"""Revision 2, session 3 of 4: the patch's nets routed in a scratch session in which the other nets keep their wires

The sign-off tool's closing notes (section "ECOs") hold other wires by routing the changed nets in a scratch session
read from DEF, with each held net made special and its shapes turned into special wires, and by splicing the
changed nets' wiring back into the patched design. This session reads session 2's DEF and session 2's global-route
guides. The old nets within a few global-route cells of a guide stay regular nets with their wires and no guide, so
that the router judges the routes against them by all of its rules and cannot move them (try J, run 18); every other
routed net becomes a special net whose special wires are exactly the shapes of its wire. The session steps the
detailed router (drt::step_dr). In the first attempt it routes the patch's nets and the old nets of
eco/route_free_nets.txt, whose wires stood in the way of the patch's nets (runs 16 and 18); in a later one, the nets
in the violations that session 4's check found. Session 2 removes the wires of the old ones, which are routed again
from the flow's guides. The session logs each step's worker grid, violations and peak resident memory
(eco/route_workers.py counts the workers from the router's own lines), and writes the routed nets, and only them, as
a DEF (eco_routes.def) for session 4.
"""

import os
import re
import sys
import time

import odb
from openroad import Design, Tech

ENV = os.environ
RESULTS = ENV["RESULTS_DIR"]
REPORTS = ENV["REPORTS_DIR"]
STARTED = time.time()


def peak_kb():
    with open("/proc/self/status") as stream:
        return int(re.search(r"VmHWM:\s+(\d+) kB", stream.read()).group(1))


def info(code, text):
    print(f"[INFO FLW-{code:04d}] ECO route: {text}", flush=True)


def fail(code, text):
    print(f"[ERROR FLW-{code:04d}] ECO route: {text}", flush=True)
    sys.exit(1)


tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command in the session; an error in it stops the session."""
    code = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if code != "0":
        fail(919, f"{command.split()[0]} failed: {result}")
    return result


# the flow's thread count for the router (openroad's -threads did not reach it in a Python session)
tcl(f"set_thread_count {int(ENV['NUM_CORES'])}")
for lef in [ENV["TECH_LEF"], ENV["SC_LEF"]] + ENV.get("ADDITIONAL_LEFS", "").split():
    tcl(f"read_lef {lef}")
tcl(f"read_def {RESULTS}/eco_patched.def")
block = design.getBlock()
if block is None:
    fail(920, "session 2's DEF gave no block")

# the nets to route (session 2's eco_route_nets.txt) and the patch's nets (session 1's eco_touched.txt)
with open(f"{RESULTS}/eco_touched.txt") as stream:
    patch = set(stream.read().split())
with open(f"{RESULTS}/eco_route_nets.txt") as stream:
    touched = set(stream.read().split())


def wire_shapes(net):
    """The shapes of a routed net's wire, from odb's own reading of it (dbWirePathItr): segments as wide as their
    layer or rule and run past their points by the default or the given extension, patches, and each via at its point,
    as (via or layer, box or point) pairs."""
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    shapes = []
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via, (item.point.getX(), item.point.getY()),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                shapes.append((shape.getTechLayer(), None, box))
    return shapes


def signature(shapes):
    return sorted((str(owner.getName()), point or (), box) for owner, point, box in shapes)


def hold(net, shapes):
    """Make a routed net special, with one special wire that holds exactly the shapes of its wire."""
    swire = odb.dbSWire_create(net, "ROUTED")
    for owner, point, box in shapes:
        if point is not None:
            odb.dbSBox_create(swire, owner, point[0], point[1], "NONE")
        else:
            odb.dbSBox_create(swire, owner, box[0], box[1], box[2], box[3], "NONE")
    if not shapes:
        fail(921, f"{net.getName()}: a wire without shapes")
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    return len(shapes)


# The old nets beside the routes stay regular nets with their wires (try J). The router then judges the routes
# against them as against its own wires, every rule of its check included (corner spacing, end-of-line keep-out),
# which it did not do against a special net's wires (try I, run 17, where every old net was special: sign-off found
# 96 corner spacings and 77 end-of-line and spacing markers beside the patch). These nets get no guide, and the router
# rips up only a net that has guides (its canRipup), so their wires stay as they are; step 0 routes in the router's
# incremental mode, which leaves a net that came with wires alone. "Beside" is within ECO_NEIGHBOUR_GCELLS
# global-route cells of a guide of a net to route.
GUIDES = {}
with open(f"{RESULTS}/eco_patched.guide") as stream:
    name = None
    for line in stream:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0]
            GUIDES.setdefault(name, [])
        elif len(words) == 5 and name is not None:
            GUIDES[name].append(tuple(int(word) for word in words[:4]))
BESIDE = int(ENV.get("ECO_NEIGHBOUR_GCELLS", 2))
cell_grid = block.getGCellGrid()
if cell_grid is None:
    fail(934, "session 2's DEF has no GCELLGRID")
cell = cell_grid.getGridX()[1] - cell_grid.getGridX()[0]
region = set()
for name in touched:
    for x1, y1, x2, y2 in GUIDES.get(name, []):
        for i in range(x1 // cell - BESIDE, (x2 - 1) // cell + BESIDE + 1):
            for j in range(y1 // cell - BESIDE, (y2 - 1) // cell + BESIDE + 1):
                region.add((i, j))


def beside(shapes):
    for _, _, (x1, y1, x2, y2) in shapes:
        for i in range(x1 // cell, (x2 - 1) // cell + 1):
            for j in range(y1 // cell, (y2 - 1) // cell + 1):
                if (i, j) in region:
                    return True
    return False


held = 0
held_shapes = 0
patch_nets = []
neighbours = {}
unrouted = []
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    pins = len(net.getITerms()) + len(net.getBTerms())
    if name in touched:
        if net.getWire() is not None:
            fail(923, f"{name}, a net to route, still has its wire in session 2's DEF")
        patch_nets.append(net)
        continue
    if net.getWire() is None:
        if pins > 1:
            unrouted.append(name)
        continue
    shapes = wire_shapes(net)
    if beside(shapes):
        neighbours[name] = signature(shapes)
        continue
    held_shapes += hold(net, shapes)
    held += 1
missing = touched - {net.getName() for net in patch_nets}
if missing:
    fail(924, f"{len(missing)} nets to route are not in session 2's DEF: {sorted(missing)[:5]}")
if unrouted:
    fail(925, f"{len(unrouted)} nets that the patch left alone have no wires: {unrouted[:5]}")
info(926, f"{held} nets held as special nets with {held_shapes} special wires and vias; {len(neighbours)} old nets "
          f"within {BESIDE} global-route cells of the routes' guides kept as regular nets with their wires; "
          f"{len(patch_nets)} nets to "
          f"route ({len(touched - patch)} of them old nets); set up in "
          f"{time.time() - STARTED:.0f} s, peak {peak_kb()} kB")

tcl(f"set_routing_layers -signal {ENV['MIN_ROUTING_LAYER']}-{ENV['MAX_ROUTING_LAYER']}")
tcl(f"read_guides {RESULTS}/eco_patched.guide")
unguided = [net.getName() for net in patch_nets
            if len(net.getITerms()) + len(net.getBTerms()) > 1 and len(net.getGuides()) == 0]
if unguided:
    fail(927, f"{len(unguided)} patch nets have no guide after read_guides: {unguided[:5]}")

size = int(ENV["ECO_WORKER_SIZE"])
grid = block.getGCellGrid()
columns = len(grid.getGridX())
rows = len(grid.getGridY())


def workers(worker_size, offset):
    if offset >= columns:
        return 0
    return -(-(columns - offset) // worker_size) * -(-(rows - offset) // worker_size)


# one line for each worker of each step (its box, time and violations before and after), which
# eco/route_workers.py counts
tcl("set_debug_level DRT autotuner 1")
started = time.time()
tcl(f"detailed_route -single_step_dr -output_drc {REPORTS}/eco_route_drc.rpt -drc_report_iter_step 1 -verbose 1")
info(928, f"router set up in {time.time() - started:.0f} s, peak {peak_kb()} kB")

# The steps follow the router's own schedule for a first route. Step 0 routes every patch net from its guides with
# workers over the whole die, in the router's incremental mode (ripup mode 3, which it takes itself for a design that
# comes with wires): it routes the nets without wires and leaves the others, the regular old nets beside the routes
# among them, as they are. The
# router routes every worker in its first two iterations (run 16), so step 1 is given an offset beyond the die, which
# builds no worker. From step 2 on, a worker that holds no violation skips routing, and the others rip up and reroute
# the nets of their violations (ripup mode 0) with rising costs.
SHAPE = 8
MARKER = 32
# A repair attempt (the second and later, ECO_ATTEMPT) shifts step 0's workers by three global-route cells more than
# the attempt before: the router adds its patches after its last check of a worker, and at a worker's edge such a
# patch met the next worker's wire (try J: a minimum width and an end-of-line keep-out on M4 at x 127.68 um, the edge
# of the 32nd worker, in both the first and the second attempt, which routed the same two nets again with the same
# edges). Step 0 takes no negative offset (the router stopped on an assertion in its boundary pins with -6), so the
# cells below the offset at the die's left and bottom edges get no worker in it; a net there that stays unrouted
# fails the session (FLW-0931).
first_offset = (3 * (int(ENV.get("ECO_ATTEMPT", 1)) - 1)) % size
steps = [(size, first_offset, 3, SHAPE, 0, SHAPE, 3), (size, 1000000, 3, SHAPE, 0, SHAPE, 0)]
for offset, maze_end, drc, marker, fixed in (
        (-2, 8, 1, 1, 2), (-5, 8, 1, 1, 2), (0, 8, 2, 1, 3), (-3, 8, 2, 1, 3), (-1, 8, 2, 1, 4), (-4, 8, 2, 1, 4),
        (-6, 8, 2, 1, 4), (0, 16, 4, 2, 4), (-2, 16, 4, 2, 4), (-5, 16, 4, 2, 4), (-1, 32, 8, 4, 8),
        (-3, 32, 8, 4, 8), (-6, 32, 8, 4, 8)):
    steps.append((int(ENV.get("ECO_REPAIR_SIZE", 7)), offset, maze_end, drc * SHAPE, marker * MARKER, fixed * SHAPE,
                  0))
# The router's check judges the old nets kept as regular nets as well, and in this session it reports violations
# between two of them that it cannot mend, since neither has a guide (323 in try J's first route, kinds of end-of-line
# keep-out, end-of-line spacing and metal spacing, the same at every step); their wires are release 1.1's, unchanged.
# The steps therefore end on the violations that hold a routed net or a new cell, and the others are counted apart.
NEW_CELLS = ("ingest/stalls/", "registers/eco_", "eco_repair_", "eco_hold_", "eco_scan_enable_")


def sort_markers(path):
    """The router's violations in a report: those with a routed net or a new cell, and the nets in them; the rest."""
    if not os.path.exists(path):
        fail(937, f"the router's report {path} is missing")
    with open(path) as stream:
        text = stream.read()
    items = re.findall(r"violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)", text)
    if text.count("violation type:") != len(items):
        fail(938, f"{path}: {text.count('violation type:')} violations, {len(items)} of them read")
    routed, other, nets = {}, {}, set()
    for kind, sources, layer in items:
        names = [source[4:] for source in sources.split() if source.startswith("net:")]
        cells = [source[5:] for source in sources.split() if source.startswith("inst:")]
        key = f"{kind} on {layer}"
        if any(name in touched for name in names) or any(cell.startswith(NEW_CELLS) for cell in cells):
            routed[key] = routed.get(key, 0) + 1
            nets.update(name for name in names if block.findNet(name) is not None
                        and block.findNet(name).getSigType() not in ("POWER", "GROUND"))
        else:
            other[key] = other.get(key, 0) + 1
    return sum(routed.values()), routed, sum(other.values()), other, nets


violations = None
for index, (worker_size, offset, maze_end, drc_cost, marker_cost, fixed_cost, ripup) in enumerate(steps):
    started = time.time()
    tcl(f"drt::step_dr {worker_size} {offset} {maze_end} {drc_cost} {marker_cost} {fixed_cost} 0.95 {ripup} 0")
    violations = int(tcl("drt::detailed_route_num_drvs"))
    with_routes, _, among_old, _, _ = sort_markers(f"{REPORTS}/eco_route_drc.rpt-{index}.rpt")
    if with_routes + among_old != violations:
        fail(939, f"step {index}: {violations} violations, {with_routes + among_old} in the router's report")
    info(929, f"step {index}: worker size {worker_size}, offset {offset}, {workers(worker_size, offset)} workers in "
              f"the grid, ripup mode {ripup}, {violations} violations ({with_routes} with a routed net or new cell, "
              f"{among_old} among kept old nets only), {time.time() - started:.0f} s, peak {peak_kb()} kB")
    if (with_routes == 0 and index >= 1) or index + 1 == int(ENV.get("ECO_ROUTE_STEPS", len(steps))):
        break
tcl("drt::step_end")
violations, kinds, among_old, old_kinds, in_violations = sort_markers(f"{REPORTS}/eco_route_drc.rpt")
info(914, f"after {index + 1} steps: {violations} violations with a routed net or new cell ({kinds}); {among_old} "
          f"among kept old nets only ({old_kinds}), which the routes leave as they were")
# In a repair attempt (one that starts from eco_spliced.odb) the routes are written however the steps end: the
# violations that stand are between nets that session 4's check sees again in the spliced design, and it judges them
# with the rest (in run 17, two repair routes each ended with one violation after 15 steps).
repair = os.path.exists(f"{RESULTS}/eco_spliced.odb")
if violations and repair:
    print(f"[WARNING FLW-0913] ECO route: {violations} violations remain after {index + 1} steps of a repair attempt; "
          f"the routes are written, and session 4's check judges them", flush=True)
if violations and not repair:
    # The old nets in the violations that remain are added to eco_route_more_nets.txt, which the next attempt of
    # sessions 2 and 3 (make rev2-eco) routes as well.
    blocking = sorted(in_violations - touched)
    more = f"{RESULTS}/eco_route_more_nets.txt"
    known = open(more).read().split() if os.path.exists(more) else []
    with open(more, "w") as stream:
        stream.write("".join(f"{name}\n" for name in sorted(set(known) | set(blocking))))
    fail(930, f"{violations} violations remain after {index + 1} steps; {len(set(blocking) - set(known))} more old "
              f"nets in them written to eco_route_more_nets.txt: {blocking[:10]}")

unwired = [net.getName() for net in patch_nets
           if len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
if unwired:
    fail(931, f"{len(unwired)} patch nets have no wires after routing: {unwired[:5]}")
# The old nets kept as regular nets whose wire the router changed (a patch that its check added to one, say) are
# routed again as well: they join eco_route_nets.txt, which session 4 reads, and eco_routes.def. The others lose
# their wires in this scratch session, so that eco_routes.def holds only the routed nets.
changed = []
for name, before in neighbours.items():
    net = block.findNet(name)
    if net.getWire() is None:
        fail(935, f"{name}, an old net kept as a regular net, lost its wire in the route")
    if signature(wire_shapes(net)) != before:
        changed.append(name)
    else:
        odb.dbWire_destroy(net.getWire())
for name in changed:
    patch_nets.append(block.findNet(name))
touched |= set(changed)
with open(f"{RESULTS}/eco_route_nets.txt", "w") as stream:
    stream.write("".join(f"{name}\n" for name in sorted(touched)))
info(936, f"{len(changed)} of the {len(neighbours)} old nets kept as regular nets had their wires changed by the "
          f"router and are routed again: {sorted(changed)[:10]}")
tcl(f"write_def {RESULTS}/eco_scratch.def")


def sections(path):
    """The VIAS and NETS sections of a DEF, each as a list of entries, with the header lines before them."""
    header, found, current, entry = [], {}, None, []
    with open(path) as stream:
        for line in stream:
            word = line.split()[0] if line.strip() else ""
            if current is None:
                if word in ("VIAS", "NETS"):
                    current = word
                    found[current] = []
                elif word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS"):
                    header.append(line)
                continue
            if word == "END" and line.split()[1:2] == [current]:
                current = None
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                found[current].append("".join(entry))
                entry = []
    return header, found


def entry_name(entry):
    return entry.split()[1]


header, scratch = sections(f"{RESULTS}/eco_scratch.def")
_, patched = sections(f"{RESULTS}/eco_patched.def")
old_vias = {entry_name(entry) for entry in patched.get("VIAS", [])}
new_vias = [entry for entry in scratch.get("VIAS", []) if entry_name(entry) not in old_vias]
routes = [entry for entry in scratch.get("NETS", []) if "+ ROUTED" in entry]
if len(routes) != len([net for net in patch_nets if net.getWire() is not None]):
    fail(932, f"the scratch DEF holds {len(routes)} routed nets, the session routed "
              f"{len([net for net in patch_nets if net.getWire() is not None])} nets")
with open(f"{RESULTS}/eco_routes.def", "w") as stream:
    stream.write("# generated by eco/revision2_route.py: the patch's nets as the scratch route wired them\n")
    stream.writelines(header)
    if new_vias:
        stream.write(f"VIAS {len(new_vias)} ;\n")
        stream.writelines(new_vias)
        stream.write("END VIAS\n")
    stream.write(f"NETS {len(routes)} ;\n")
    stream.writelines(routes)
    stream.write("END NETS\nEND DESIGN\n")
info(933, f"{len(routes)} routed nets ({len(touched & patch)} patch nets, {len(touched - patch)} old nets) and {len(new_vias)} "
          f"new vias written to eco_routes.def; "
          f"session {time.time() - STARTED:.0f} s, peak {peak_kb()} kB")
