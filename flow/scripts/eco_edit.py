# Listed ECO edits on the routed database, routed again with every other wire held
#
# Runs as `openroad -python` after eco_apply.tcl, in the ECO variant's results. Reads the
# database named by ECO_IN (6_1_fill.odb with the threshold swaps), makes the edits listed in
# ECO_EDITS, legalizes the new and resized cells around the others, and routes the nets on
# them again. Writes ECO_OUT and ECO_CHANGES (one "instance old-master new-master" a line,
# old-master "-" for a new cell).
#
# Edits, one a line ('#' starts a comment; coordinates in um, the lower-left corner of the
# cell before legalization):
#   resize INSTANCE OLD_MASTER NEW_MASTER
#       a larger drive in place; the step stops if the instance has another master.
#   buffer NET NEW_INSTANCE MASTER X Y PIN...
#       a new buffer whose input is on NET and whose output drives the listed input pins of
#       NET, which leave NET for the buffer's output net (named NEW_INSTANCE_o).
#   move INSTANCE X Y
#       a cell placed anew, nearer its loads; its nets are routed again.
#   twin DRIVER NEW_INSTANCE X Y PIN...
#       a copy of the buffer DRIVER, with DRIVER's input, that takes over the listed input pins
#       of DRIVER's output net.
#   remove INSTANCE MASTER
#       a buffer or inverter whose output drives nothing is taken out, and its input net is
#       routed again; the step stops if the output has a load.
#   reconnect PIN NET
#       an input pin leaves its net for NET (a net of the same signal type); both nets are routed
#       again.
# A new net takes the signal type and the non-default rule of the net that it splits.
#
# Routing: the detailed router, given a routed database, works over the whole die at a first
# route's pace. Every net that keeps its wires is therefore held during the route as a special
# net with its shapes as special wires (its wire parked in the net's global-wire slot), so that
# the router sees them as fixed and routes only the nets on changed cells. Stored access points
# are cleared first, since the router otherwise stops writing its result (DRT-0300). After the
# route each held net gets its own wire back and loses the special shapes. The router does not
# hold its new wires to every rule against held shapes, so the detailed router's rule check then
# goes over the routed nets' area by tiles, and for each marker between a routed net and another
# the routed net (the other one if that is a clock net) is routed again with the rest held and
# the marked spot blocked, for at most ROUNDS rounds. The router keeps the
# design that it loaded first for the rest of its process: a check after a route in one process
# missed a short drawn after the route, and a route after a check took the held nets for
# routable ones. Each check and each later route therefore runs in a process of its own (this
# script again, on the written database). The step stops on any routing violation, on a marker
# left after the last round, on an unrouted net, and on a listed pin that is not on its net.
#
# Leaf pass: the detailed router may take a leaf clock net up past its guides on M2 to M4 (the
# flow's own route left 6.2 um of leaf wire on M5 and M6 in eight nets of run head12). After the
# edits, every leaf net (flow/scripts/clock_nets.tcl) with a wire or via on M5 or above loses its
# wires and is routed again with the rest held and M5 to M7 blocked over its pins, its guides on M1
# to M4 over its pins; then the rule check and repair rounds as above. The step stops if such a
# net still reaches above M4.

import fnmatch
import os
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

t0 = time.time()


def fail(msg):
    print(f"eco_edit: error: {msg}", flush=True)
    sys.exit(1)


def env(name):
    value = os.environ.get(name, "")
    if value == "":
        fail(f"{name} is not set")
    return value


eco_in = env("ECO_IN")
eco_out = env("ECO_OUT")
edits_file = env("ECO_EDITS")
changes_file = env("ECO_CHANGES")
fill_patterns = env("FILL_CELLS").split()
threads = int(env("ECO_THREADS"))
drc_report = env("ECO_DRC_REPORT")

edits = []
with open(edits_file) as f:
    for number, line in enumerate(f, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        kind = words[0]
        if kind == "resize" and len(words) == 4:
            edits.append((number, words))
        elif kind == "buffer" and len(words) >= 7:
            edits.append((number, words))
        elif kind == "twin" and len(words) >= 6:
            edits.append((number, words))
        elif kind == "move" and len(words) == 4:
            edits.append((number, words))
        elif kind == "remove" and len(words) == 3:
            edits.append((number, words))
        elif kind == "reconnect" and len(words) == 3:
            edits.append((number, words))
        else:
            fail(f"{edits_file}:{number}: cannot read '{line.strip()}'")

tech = Tech()
design = Design(tech)
design.readDb(eco_in)
block = design.getBlock()
db = block.getDb()


def tcl(command):
    """Runs a Tcl command and stops the step if it fails (evalTclString alone returns the error)."""
    design.evalTclString(f"set ::eco_rc [catch {{{command}}} ::eco_msg]")
    if design.evalTclString("set ::eco_rc") != "0":
        fail(f"'{command}' failed: {design.evalTclString('set ::eco_msg')}")
    return design.evalTclString("set ::eco_msg")


dbu = block.getDbUnitsPerMicron()


def route_nets(routing, round_number, top_layer=None):
    """Routes the nets in routing, with every other routed net held as special shapes; with
    top_layer, its clock nets stay at or below it."""
    held = []
    shapes = 0
    saved_guides = {}
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in routing:
            continue
        wire = net.getWire()
        swire = odb.dbSWire.create(net, "ROUTED")
        it = odb.dbWirePathItr()
        it.begin(wire)
        path = odb.dbWirePath()
        while it.getNextPath(path):
            ps = odb.dbWirePathShape()
            while it.getNextShape(ps):
                s = ps.shape
                if s.isVia():
                    x, y = s.getViaXY()
                    via = s.getTechVia() or s.getVia()
                    odb.dbSBox.create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, s.getTechLayer(), s.xMin(), s.yMin(), s.xMax(), s.yMax(), "NONE")
                shapes += 1
        parked = odb.dbWire.create(net, True)
        parked.append(wire)
        odb.dbWire.destroy(wire)
        saved_guides[net.getName()] = [(g.getLayer(), g.getViaLayer(), g.getBox(), g.isCongested())
                                       for g in net.getGuides()]
        net.clearGuides()
        net.setSpecial()
        held.append(net)
    print(f"eco_edit: route {round_number}: {len(routing)} nets to route, {len(held)} held with {shapes} shapes", flush=True)
    missing = [n.getName() for n in routing.values() if len(list(n.getGuides())) == 0 and n.getWire() is None]
    if missing:
        fail(f"route {round_number}: nets without global-route guides: {' '.join(missing)}")
    for lib in db.getLibs():
        for master in lib.getMasters():
            for index in range(16):
                master.clearPinAccess(index)
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    tcl(f"set_thread_count {threads}")
    end_iter = os.environ.get("ECO_DRT_END_ITER", "")
    report = f"{drc_report}.{round_number}"
    # The layers above top_layer are blocked over each clock net's pins plus GUIDE_MARGIN. The
    # router's top layer is left as it is: set at M4, it gave two held port nets a via stack up to
    # their M5 pins (two M4 minimum-area markers at sign-off, run head13), and the block keeps it.
    caps = []
    if top_layer:
        kit = db.getTech()
        above = [kit.findLayer(name) for name in GUIDE_LAYERS[GUIDE_LAYERS.index(top_layer) + 1:]]
        die = block.getDieArea()
        for net in routing.values():
            if net.getSigType() != "CLOCK":
                continue
            pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
            box = (max(die.xMin(), min(b.xMin() for b in pins) - GUIDE_MARGIN),
                   max(die.yMin(), min(b.yMin() for b in pins) - GUIDE_MARGIN),
                   min(die.xMax(), max(b.xMax() for b in pins) + GUIDE_MARGIN),
                   min(die.yMax(), max(b.yMax() for b in pins) + GUIDE_MARGIN))
            for layer in above:
                caps.append(odb.dbObstruction.create(block, layer, *box))
        print(f"eco_edit: route {round_number}: {len(caps)} blocks above {top_layer} over clock nets", flush=True)
    tcl(f"detailed_route -verbose 1 -output_drc {report}" + (f" -droute_end_iter {int(end_iter)}" if end_iter else ""))
    violations = int(tcl("detailed_route_num_drvs"))
    for cap in caps:
        odb.dbObstruction.destroy(cap)
    for net in held:
        net.destroySWires()
        net.clearSpecial()
        parked = net.getGlobalWire()
        wire = odb.dbWire.create(net)
        wire.append(parked)
        odb.dbWire.destroy(parked)
        for layer, via_layer, box, congested in saved_guides[net.getName()]:
            odb.dbGuide.create(net, layer, via_layer or layer, box, congested)
    if violations != 0:
        fail(f"route {round_number}: {violations} routing violations after the detailed router ({report})")
    unrouted = [n.getName() for n in routing.values() if n.getWire() is None]
    if unrouted:
        fail(f"route {round_number}: nets left unrouted: {' '.join(unrouted)}")


# The router sees held shapes as a supply net's and does not hold a new wire to every rule
# against them: corner spacing on M2 and M3 went unreported between routed and held nets and
# stood at sign-off. Each route is therefore followed by the detailed router's own rule check
# of the area of the routed nets. One check of the whole routed area took 27.6 GB, so it goes by
# tiles of CHECK_TILE: in each tile that a routed net's shape touches, the box around those
# shapes (plus CHECK_MARGIN) is checked. A 20 um tile took 18 s at 8 threads, of which about
# 8 s load the design.
CHECK_TILE = int(20 * dbu)
CHECK_MARGIN = int(1 * dbu)


def check_boxes(routing):
    tiles = {}
    for net in routing.values():
        it = odb.dbWirePathItr()
        it.begin(net.getWire())
        path = odb.dbWirePath()
        while it.getNextPath(path):
            ps = odb.dbWirePathShape()
            while it.getNextShape(ps):
                s = ps.shape
                for tx in range(s.xMin() // CHECK_TILE, s.xMax() // CHECK_TILE + 1):
                    for ty in range(s.yMin() // CHECK_TILE, s.yMax() // CHECK_TILE + 1):
                        x0 = max(s.xMin(), tx * CHECK_TILE)
                        y0 = max(s.yMin(), ty * CHECK_TILE)
                        x1 = min(s.xMax(), (tx + 1) * CHECK_TILE)
                        y1 = min(s.yMax(), (ty + 1) * CHECK_TILE)
                        box = tiles.get((tx, ty))
                        if box is None:
                            tiles[(tx, ty)] = [x0, y0, x1, y1]
                        else:
                            box[0] = min(box[0], x0)
                            box[1] = min(box[1], y0)
                            box[2] = max(box[2], x1)
                            box[3] = max(box[3], y1)
    die = block.getDieArea()
    boxes = []
    for key in sorted(tiles):
        x0, y0, x1, y1 = tiles[key]
        boxes.append((max(die.xMin(), x0 - CHECK_MARGIN), max(die.yMin(), y0 - CHECK_MARGIN),
                      min(die.xMax(), x1 + CHECK_MARGIN), min(die.yMax(), y1 + CHECK_MARGIN)))
    return boxes


def read_markers(report):
    """The markers of a check report: (type, sources, box text) each."""
    markers = []
    kind = None
    sources = None
    with open(report) as f:
        for line in f:
            line = line.strip()
            if not line:
                continue
            if line.startswith("violation type:"):
                if kind is not None:
                    fail(f"{report}: a marker without its box before '{line}'")
                kind = line.split(":", 1)[1].strip()
                sources = None
            elif line.startswith("srcs:") and kind is not None and sources is None:
                sources = tuple(sorted(set(line.split()[1:])))
            elif line.startswith("bbox =") and kind is not None:
                markers.append((kind, sources or (), line[len("bbox ="):].strip()))
                kind = None
            else:
                fail(f"{report}: cannot read '{line}'")
    if kind is not None:
        fail(f"{report}: the last marker has no box")
    return markers


def new_markers(routing, round_number):
    """The markers between two sources, one of them a net routed in this round; markers of one net
    alone are the kit's stock classes, which every routed block shows at its pins."""
    boxes = check_boxes(routing)
    t = time.time()
    found = set()
    for index, (x0, y0, x1, y1) in enumerate(boxes):
        report = f"{drc_report}.check{round_number}.{index}"
        if os.path.exists(report):
            os.remove(report)
        tcl(f"drt::check_drc -box {{{x0} {y0} {x1} {y1}}} -output_file {report}")
        if not os.path.exists(report):
            fail(f"the rule check wrote no {report}")
        for kind, sources, where in read_markers(report):
            nets = [w[4:] for w in sources if w.startswith("net:")]
            if len(sources) >= 2 and any(n in routing for n in nets):
                found.add((kind, sources, where))
        os.remove(report)
    print(f"eco_edit: check {round_number}: {len(boxes)} boxes in {time.time() - t:.0f} s, "
          f"{len(found)} markers between a routed net and another", flush=True)
    for kind, sources, where in sorted(found):
        print(f"eco_edit:   {kind}: {' '.join(sources)} {where}", flush=True)
    return sorted(found)


def marker_box(where):
    """The box and layer of a marker's 'bbox =' text: (x0, y0) - (x1, y1) on Layer L, in um."""
    words = where.replace("(", " ").replace(")", " ").replace(",", " ").split()
    if len(words) != 8 or words[2] != "-" or words[5:7] != ["on", "Layer"]:
        fail(f"cannot read the marker box '{where}'")
    try:
        x0, y0, x1, y1 = (float(words[i]) for i in (0, 1, 3, 4))
    except ValueError:
        fail(f"cannot read the marker box '{where}'")
    layer = db.getTech().findLayer(words[7])
    if layer is None:
        fail(f"no layer {words[7]} for the marker box '{where}'")
    return (int(round(x0 * dbu)), int(round(y0 * dbu)), int(round(x1 * dbu)), int(round(y1 * dbu))), layer


def movable(net):
    """A net that a repair round may route again: a signal net that is not a clock net (clock nets
    keep their wires, as beside the edits)."""
    return not net.isSpecial() and net.getSigType() not in ("CLOCK", "POWER", "GROUND")


def near_pins(net, spot):
    """Whether a pin of net comes within PIN_CLEARANCE of the box spot."""
    for iterm in net.getITerms():
        box = iterm.getBBox()
        if (box.xMin() - PIN_CLEARANCE <= spot[2] and box.xMax() + PIN_CLEARANCE >= spot[0]
                and box.yMin() - PIN_CLEARANCE <= spot[3] and box.yMax() + PIN_CLEARANCE >= spot[1]):
            return True
    return False


def leaf_names():
    """The names of the block's leaf clock nets, as flow/scripts/clock_nets.tcl classes them."""
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_nets.tcl")
    tcl(f"source {script}")
    names = tcl("set ::eco_leaf {}; foreach ::eco_net [dict get [clock_net_classes [ord::get_db_block]] leaf] "
                "{lappend ::eco_leaf [$::eco_net getName]}; join $::eco_leaf \\n").split("\n")
    names = [name for name in names if name]
    if not names:
        fail("the leaf clock nets cannot be found")
    return names


def unroute_marked(markers, routed_before, top_layer=None, earlier=()):
    """For each marker, takes the wires off the net that the last round routed (or, if that is a
    clock net or has a pin at the marker, off the other net), and blocks the marker's box on its
    layer, plus MARKER_BLOCK, for the next route: the router does not see the rule against the
    held shape, so it is kept off the marked spot instead. If both nets have a pin there, both are
    routed again, without a block. Each net gets a guide on every signal layer over the box of its
    pins plus GUIDE_MARGIN (the incremental global router wrote none for nets whose wires were
    taken off). With top_layer (the leaf pass), the clock nets of routed_before may be routed
    again too, and the guides end at top_layer, and the spots of the earlier rounds' markers stay
    blocked where no pin of a net to route lies (a leaf net routed again with only the last spot
    blocked went back to the one before, round after round). A leaf clock net of routed_before
    may also be routed again in the other rounds, with its guides ending at LEAF_TOP: resized leaf
    buffers put leaf nets among the routed ones, and a marker between two clock nets stopped a trial
    with nothing to route. A marker that an earlier round left too has each of its nets that may be
    routed again routed together, without a block: with one of two adjacent leaf nets routed again
    around a block, the same marker stood for six rounds in a trial of run head14. Returns the nets
    and the blockages."""
    nets = {}
    blockages = []
    leaves = set(leaf_names())
    seen = set(earlier)
    for kind, sources, where in markers:
        marked = []
        for source in sources:
            if not source.startswith("net:"):
                continue
            net = block.findNet(source[4:])
            if net is None:
                fail(f"a marker names no net {source[4:]}")
            marked.append(net)
        (x0, y0, x1, y1), layer = marker_box(where)
        spot = (x0 - MARKER_BLOCK, y0 - MARKER_BLOCK, x1 + MARKER_BLOCK, y1 + MARKER_BLOCK)
        if (kind, sources, where) in seen:
            together = [n for n in marked if movable(n) or n.getName() in leaves]
            if together:
                for net in together:
                    nets[net.getName()] = net
                continue
        candidates = [n for n in marked if n.getName() in routed_before
                      and (movable(n) or top_layer or n.getName() in leaves)]
        candidates += [n for n in marked if n not in candidates and movable(n)]
        if not candidates:
            fail(f"the marker {kind} {' '.join(sources)} {where} names no net that may be routed again")
        # A block over the chosen net's own pin would leave it no way in (a short against the
        # blockage stopped a trial), so the first candidate whose pins keep clear of the spot is
        # routed with the block. If every candidate has a pin there, they are all routed together
        # without it: as nets that the router routes, it holds them to the rule between them (one
        # of them routed alone came back to the same marker five times in a trial).
        clear = [n for n in candidates if not near_pins(n, spot)]
        if clear:
            nets[clear[0].getName()] = clear[0]
            blockages.append(odb.dbObstruction.create(block, layer, *spot))
        else:
            for net in candidates:
                nets[net.getName()] = net
    for kind, sources, where in (earlier if top_layer else ()):
        (x0, y0, x1, y1), layer = marker_box(where)
        spot = (x0 - MARKER_BLOCK, y0 - MARKER_BLOCK, x1 + MARKER_BLOCK, y1 + MARKER_BLOCK)
        if not any(near_pins(net, spot) for net in nets.values()):
            blockages.append(odb.dbObstruction.create(block, layer, *spot))
    tech = db.getTech()
    guide_layers = GUIDE_LAYERS[:GUIDE_LAYERS.index(top_layer) + 1] if top_layer else GUIDE_LAYERS
    all_layers = [tech.findLayer(name) for name in guide_layers]
    leaf_layers = [tech.findLayer(name) for name in GUIDE_LAYERS[:GUIDE_LAYERS.index(LEAF_TOP) + 1]]
    if any(layer is None for layer in all_layers + leaf_layers):
        fail(f"a guide layer of {' '.join(GUIDE_LAYERS)} is missing")
    die = block.getDieArea()
    for net in nets.values():
        layers = leaf_layers if net.getName() in leaves else all_layers
        pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
        if not pins:
            fail(f"net {net.getName()} has no pin")
        x0 = max(die.xMin(), min(b.xMin() for b in pins) - GUIDE_MARGIN)
        y0 = max(die.yMin(), min(b.yMin() for b in pins) - GUIDE_MARGIN)
        x1 = min(die.xMax(), max(b.xMax() for b in pins) + GUIDE_MARGIN)
        y1 = min(die.yMax(), max(b.yMax() for b in pins) + GUIDE_MARGIN)
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        net.clearGuides()
        # A wire guide names its own layer as its via layer, as the global router writes them.
        for layer in layers:
            odb.dbGuide.create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
    print(f"eco_edit: {len(nets)} nets of the markers given guides over their pins, "
          f"{len(blockages)} marked spots blocked: {' '.join(sorted(nets))}", flush=True)
    return nets, blockages


GUIDE_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
# the top layer of leaf clock nets
LEAF_TOP = "M4"
GUIDE_MARGIN = int(2 * dbu)
MARKER_BLOCK = int(0.05 * dbu)
PIN_CLEARANCE = int(0.1 * dbu)
# Rounds of check and route: in run head7, routing both nets of each marker again took the
# markers from 4 to 3 to 1 over three rounds; with 70 resized leaf buffers (a trial of run head14)
# they went from 28 to 18 and stood there after three, so eight rounds are allowed.
ROUNDS = 8


def write_names(path, names):
    with open(path, "w") as f:
        for name in sorted(names):
            f.write(name + "\n")


def read_names(path):
    names = []
    with open(path) as f:
        for line in f:
            name = line.rstrip("\n")
            if name:
                names.append(name)
    if not names:
        fail(f"{path} names no net")
    return names


def write_markers(path, markers):
    with open(path, "w") as f:
        for kind, sources, where in markers:
            f.write(f"{kind}\t{' '.join(sources)}\t{where}\n")


def read_marker_file(path):
    markers = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            markers.append((fields[0], tuple(fields[1].split()), fields[2]))
    return markers


def run_self(settings):
    """This script again in a process of its own, with settings added to the environment."""
    child = dict(os.environ)
    for name in ("ECO_CHECK_NETS", "ECO_CHECK_REPAIR", "ECO_MARKERS_OUT", "ECO_REPAIR_MARKERS",
                 "ECO_ROUND", "ECO_ROUTED_OUT", "ECO_ROUTED_BEFORE", "ECO_LEAF_PASS", "ECO_TOP_LAYER",
                 "ECO_EARLIER_MARKERS"):
        child.pop(name, None)
    child.update(settings)
    rc = subprocess.run(["openroad", "-python", "-exit", os.path.abspath(__file__)], env=child).returncode
    if rc != 0:
        told = " ".join(f"{k}={v}" for k, v in sorted(settings.items()))
        fail(f"a step in a process of its own ({told}) stopped with code {rc}")


def settle(database, routed, round_number, database_in=None, report=None, top_layer=None):
    """Checks the nets routed in round round_number in database, and while markers stand routes
    their nets again, up to round ROUNDS, each check and route in a process of its own. Given
    database_in, the first route of the marked nets reads it and writes database. The rounds'
    files are named after report (ECO_DRC_REPORT by default); top_layer goes to the repair routes
    (ECO_TOP_LAYER)."""
    source = database_in or database
    report = report or drc_report
    marker_files = []
    while True:
        nets_file = f"{report}.nets{round_number}"
        markers_file = f"{report}.markers{round_number}"
        write_names(nets_file, routed)
        if os.path.exists(markers_file):
            os.remove(markers_file)
        run_self({"ECO_IN": database, "ECO_CHECK_NETS": nets_file, "ECO_MARKERS_OUT": markers_file,
                  "ECO_ROUND": str(round_number), "ECO_DRC_REPORT": report})
        if not os.path.exists(markers_file):
            fail(f"the check wrote no {markers_file}")
        markers = read_marker_file(markers_file)
        if not markers:
            return
        if round_number == ROUNDS:
            fail(f"{len(markers)} markers left after {ROUNDS} rounds ({markers_file})")
        round_number += 1
        routed_file = f"{report}.routed{round_number}"
        if os.path.exists(routed_file):
            os.remove(routed_file)
        run_self({"ECO_IN": source, "ECO_OUT": database, "ECO_REPAIR_MARKERS": markers_file,
                  "ECO_ROUND": str(round_number), "ECO_ROUTED_OUT": routed_file,
                  "ECO_ROUTED_BEFORE": nets_file, "ECO_DRC_REPORT": report,
                  "ECO_EARLIER_MARKERS": os.pathsep.join(marker_files),
                  **({"ECO_TOP_LAYER": top_layer} if top_layer else {})})
        marker_files.append(markers_file)
        source = database
        routed = read_names(routed_file)


# ECO_REPAIR_MARKERS names a marker file of the check below, and ECO_ROUTED_BEFORE the nets that
# the check covered: the step then takes the wires off the markers' nets in ECO_IN, routes them
# again with every other net held and the marked spots blocked (round ECO_ROUND), and writes
# ECO_OUT and the routed nets' names to ECO_ROUTED_OUT.
repair_file = os.environ.get("ECO_REPAIR_MARKERS", "")
if repair_file:
    round_number = int(env("ECO_ROUND"))
    routed_out = env("ECO_ROUTED_OUT")
    markers = read_marker_file(repair_file)
    if not markers:
        fail(f"{repair_file} holds no marker")
    top_layer = os.environ.get("ECO_TOP_LAYER", "") or None
    earlier = []
    for path in os.environ.get("ECO_EARLIER_MARKERS", "").split(os.pathsep):
        if path:
            earlier += read_marker_file(path)
    routing, blockages = unroute_marked(markers, set(read_names(env("ECO_ROUTED_BEFORE"))), top_layer, earlier)
    route_nets(routing, round_number, top_layer)
    for blockage in blockages:
        odb.dbObstruction.destroy(blockage)
    design.writeDb(eco_out)
    write_names(routed_out, routing)
    print(f"eco_edit: route {round_number} written to {eco_out}", flush=True)
    sys.exit(0)


# ECO_CHECK_NETS names a file of net names (one a line, as the database spells them): the step
# then only runs the rule check below over those nets' wires in ECO_IN, without editing anything.
# With ECO_MARKERS_OUT it writes there the markers between one of them and another net (none: an
# empty file); without it, it fails on such a marker, or with ECO_CHECK_REPAIR=1 routes the
# marked nets again through the rounds above and writes ECO_OUT (a test of the rounds).
check_file = os.environ.get("ECO_CHECK_NETS", "")
if check_file:
    checked = {}
    for name in read_names(check_file):
        net = block.findNet(name)
        if net is None:
            fail(f"{check_file}: no net {name}")
        if net.getWire() is None:
            fail(f"{check_file}: net {name} has no wire")
        checked[name] = net
    tcl(f"set_thread_count {threads}")
    markers = new_markers(checked, int(os.environ.get("ECO_ROUND", "0")))
    markers_out = os.environ.get("ECO_MARKERS_OUT", "")
    if markers_out:
        write_markers(markers_out, markers)
        sys.exit(0)
    if markers and os.environ.get("ECO_CHECK_REPAIR", "") == "1":
        markers_file = f"{drc_report}.markers1"
        write_markers(markers_file, markers)
        routed_file = f"{drc_report}.routed2"
        run_self({"ECO_IN": eco_in, "ECO_OUT": eco_out, "ECO_REPAIR_MARKERS": markers_file,
                  "ECO_ROUND": "2", "ECO_ROUTED_OUT": routed_file, "ECO_ROUTED_BEFORE": check_file})
        settle(eco_out, read_names(routed_file), 2)
        print("eco_edit: check and repair: no marker left", flush=True)
        sys.exit(0)
    if markers:
        fail("markers between a checked net and another")
    print("eco_edit: check only: no marker", flush=True)
    sys.exit(0)


HIGH_LAYERS = ("M5", "M6", "M7", "M8", "M9", "Pad")


def high_shapes(net):
    """The number of wire pieces and vias of net on a layer above LEAF_TOP."""
    count = 0
    if net.getWire() is None:
        return 0
    it = odb.dbWirePathItr()
    it.begin(net.getWire())
    path = odb.dbWirePath()
    while it.getNextPath(path):
        ps = odb.dbWirePathShape()
        while it.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                via = s.getTechVia() or s.getVia()
                if via.getTopLayer().getName() in HIGH_LAYERS:
                    count += 1
            elif s.getTechLayer().getName() in HIGH_LAYERS:
                count += 1
    return count


def leaf_nets():
    """The leaf clock nets of the block, as flow/scripts/clock_nets.tcl classes them."""
    nets = [block.findNet(name) for name in leaf_names()]
    if any(net is None for net in nets):
        fail("the leaf clock nets cannot be found")
    return nets


# ECO_LEAF_PASS=1: routes again, up to LEAF_TOP, each leaf net of ECO_IN with a wire or via above
# it, writes ECO_OUT and the routed nets' names to ECO_ROUTED_OUT (an empty file if there are none).
if os.environ.get("ECO_LEAF_PASS", "") == "1":
    routed_out = env("ECO_ROUTED_OUT")
    leaves = leaf_nets()
    high = {net.getName(): net for net in leaves if high_shapes(net)}
    print(f"eco_edit: leaf pass: {len(leaves)} leaf nets, {len(high)} with wires above {LEAF_TOP}: "
          f"{' '.join(sorted(high))}", flush=True)
    if high:
        # (a name of its own: rebinding the global tech would free the database)
        layer_tech = db.getTech()
        layers = [layer_tech.findLayer(name) for name in GUIDE_LAYERS[:GUIDE_LAYERS.index(LEAF_TOP) + 1]]
        die = block.getDieArea()
        for net in high.values():
            pins = [iterm.getBBox() for iterm in net.getITerms()] + [bterm.getBBox() for bterm in net.getBTerms()]
            x0 = max(die.xMin(), min(b.xMin() for b in pins) - GUIDE_MARGIN)
            y0 = max(die.yMin(), min(b.yMin() for b in pins) - GUIDE_MARGIN)
            x1 = min(die.xMax(), max(b.xMax() for b in pins) + GUIDE_MARGIN)
            y1 = min(die.yMax(), max(b.yMax() for b in pins) + GUIDE_MARGIN)
            odb.dbWire.destroy(net.getWire())
            net.clearGuides()
            for layer in layers:
                odb.dbGuide.create(net, layer, layer, odb.Rect(x0, y0, x1, y1), False)
        route_nets(high, 1, top_layer=LEAF_TOP)
        still = [name for name, net in high.items() if high_shapes(net)]
        if still:
            fail(f"leaf pass: nets still above {LEAF_TOP}: {' '.join(still)}")
        design.writeDb(eco_out)
    write_names(routed_out, high)
    sys.exit(0)


def leaf_pass():
    """The leaf pass above in a process of its own on ECO_OUT, then its check and repair rounds."""
    report = f"{drc_report}.leaf"
    routed_file = f"{report}.routed1"
    if os.path.exists(routed_file):
        os.remove(routed_file)
    run_self({"ECO_IN": eco_out, "ECO_OUT": eco_out, "ECO_LEAF_PASS": "1", "ECO_ROUTED_OUT": routed_file,
              "ECO_DRC_REPORT": report})
    if not os.path.exists(routed_file):
        fail(f"the leaf pass wrote no {routed_file}")
    with open(routed_file) as f:
        routed = [line.rstrip("\n") for line in f if line.strip()]
    if routed:
        settle(eco_out, routed, 1, report=report, top_layer=LEAF_TOP)
    print(f"eco_edit: leaf pass: {len(routed)} leaf nets routed again up to {LEAF_TOP}", flush=True)


if not edits:
    print("eco_edit: no edits listed", flush=True)
    design.writeDb(eco_out)
    leaf_pass()
    open(changes_file, "w").close()
    sys.exit(0)


def find_master(name):
    master = db.findMaster(name)
    if master is None:
        fail(f"no master {name}")
    return master


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        fail(f"no instance {name}")
    return inst


def find_pin(path, net):
    inst_name, term = path.rsplit("/", 1)
    iterm = find_inst(inst_name).findITerm(term)
    if iterm is None:
        fail(f"no pin {path}")
    if iterm.getNet() is None or iterm.getNet().getName() != net.getName():
        fail(f"pin {path} is not on net {net.getName()}")
    if iterm.getIoType() != "INPUT":
        fail(f"pin {path} is not an input")
    return iterm


def buffer_terms(inst):
    ins = [t for t in inst.getITerms() if t.getIoType() == "INPUT" and t.isInputSignal()]
    outs = [t for t in inst.getITerms() if t.getIoType() == "OUTPUT" and t.isOutputSignal()]
    if len(ins) != 1 or len(outs) != 1:
        fail(f"{inst.getName()} ({inst.getMaster().getName()}) is not a buffer")
    return ins[0], outs[0]


def new_cell(name, master, x_um, y_um):
    if block.findInst(name) is not None:
        fail(f"instance {name} exists already")
    inst = odb.dbInst.create(block, master, name)
    inst.setLocation(int(round(x_um * dbu)), int(round(y_um * dbu)))
    inst.setPlacementStatus("PLACED")
    return inst


def split_net(parent, name):
    if block.findNet(name) is not None:
        fail(f"net {name} exists already")
    net = odb.dbNet.create(block, name)
    net.setSigType(parent.getSigType())
    if parent.getNonDefaultRule() is not None:
        net.setNonDefaultRule(parent.getNonDefaultRule())
    return net


# Fill and decap cells out first, so that new and larger cells find room; they go back after
# routing. The kit's fill list holds the decap cells too.
removed_fill = 0
for inst in list(block.getInsts()):
    master_name = inst.getMaster().getName()
    if any(fnmatch.fnmatchcase(master_name, p) for p in fill_patterns):
        odb.dbInst.destroy(inst)
        removed_fill += 1
print(f"eco_edit: {removed_fill} fill and decap cells taken out", flush=True)

before = {}
for inst in block.getInsts():
    before[inst.getName()] = (inst.getMaster().getName(), inst.getLocation(), inst.getPlacementStatus())

tcl("set_global_routing_layer_adjustment M2-M7 0.25")
tcl("set_routing_layers -signal M2-M7 -clock M5-M7")
tcl("global_route -start_incremental")

changes = []
split_nets = set()
freed_nets = set()
for number, words in edits:
    kind = words[0]
    if kind == "resize":
        _, name, old, new = words
        inst = find_inst(name)
        if inst.getMaster().getName() != old:
            fail(f"line {number}: {name} is {inst.getMaster().getName()}, not {old}")
        if not inst.swapMaster(find_master(new)):
            fail(f"line {number}: {name} cannot take {new}")
        changes.append(f"{name} {old} {new}")
    elif kind == "buffer":
        _, net_name, name, master_name, x, y = words[:6]
        net = block.findNet(net_name)
        if net is None:
            fail(f"line {number}: no net {net_name}")
        loads = [find_pin(p, net) for p in words[6:]]
        inst = new_cell(name, find_master(master_name), float(x), float(y))
        a, z = buffer_terms(inst)
        out = split_net(net, f"{name}_o")
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(out)
        a.connect(net)
        z.connect(out)
        split_nets.add(net.getName())
        changes.append(f"{name} - {master_name}")
    elif kind == "move":
        _, name, x, y = words
        inst = find_inst(name)
        inst.setLocation(int(round(float(x) * dbu)), int(round(float(y) * dbu)))
        master_name = inst.getMaster().getName()
        changes.append(f"{name} {master_name} {master_name} moved")
    elif kind == "twin":
        _, driver_name, name, x, y = words[:5]
        driver = find_inst(driver_name)
        d_in, d_out = buffer_terms(driver)
        net = d_out.getNet()
        loads = [find_pin(p, net) for p in words[5:]]
        inst = new_cell(name, driver.getMaster(), float(x), float(y))
        a, z = buffer_terms(inst)
        out = split_net(net, f"{name}_o")
        for iterm in loads:
            iterm.disconnect()
            iterm.connect(out)
        a.connect(d_in.getNet())
        z.connect(out)
        split_nets.add(net.getName())
        changes.append(f"{name} - {driver.getMaster().getName()}")
    elif kind == "remove":
        _, name, master_name = words
        inst = find_inst(name)
        if inst.getMaster().getName() != master_name:
            fail(f"line {number}: {name} is {inst.getMaster().getName()}, not {master_name}")
        a, z = buffer_terms(inst)
        out = z.getNet()
        if out is not None:
            if len(out.getITerms()) > 1 or len(out.getBTerms()) > 0:
                fail(f"line {number}: {name} drives {out.getName()}, which has loads")
            odb.dbNet.destroy(out)
        net = a.getNet()
        odb.dbInst.destroy(inst)
        if net is not None:
            freed_nets.add(net.getName())
        changes.append(f"{name} {master_name} - removed")
    elif kind == "reconnect":
        _, path, net_name = words
        net = block.findNet(net_name)
        if net is None:
            fail(f"line {number}: no net {net_name}")
        inst_name, term = path.rsplit("/", 1)
        iterm = find_inst(inst_name).findITerm(term)
        if iterm is None:
            fail(f"line {number}: no pin {path}")
        if iterm.getIoType() != "INPUT":
            fail(f"line {number}: pin {path} is not an input")
        old_net = iterm.getNet()
        if old_net is None:
            fail(f"line {number}: pin {path} is not connected")
        if old_net.getName() == net.getName():
            fail(f"line {number}: pin {path} is on {net_name} already")
        if old_net.getSigType() != net.getSigType():
            fail(f"line {number}: {old_net.getName()} is a {old_net.getSigType()} net, {net_name} a {net.getSigType()} net")
        iterm.disconnect()
        iterm.connect(net)
        freed_nets.add(old_net.getName())
        freed_nets.add(net.getName())
        changes.append(f"{inst_name} {iterm.getInst().getMaster().getName()} - {term} to {net_name}")

# Legalize the new and resized cells around the others, which are locked meanwhile.
# (a reconnected pin's cell keeps its place and its other nets)
changed = set(c.split()[0] for c in changes if not c.endswith("removed") and " to " not in c)
for inst in block.getInsts():
    if inst.getName() not in changed and inst.isPlaced():
        inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
for inst in block.getInsts():
    if inst.getName() in before:
        status = before[inst.getName()][2]
        if inst.getPlacementStatus() != status:
            inst.setPlacementStatus(status)
moved = 0
for inst in block.getInsts():
    name = inst.getName()
    if name in before and name not in changed:
        if inst.getLocation() != before[name][1]:
            moved += 1
if moved:
    fail(f"{moved} unchanged instances moved in legalization")
for inst in block.getInsts():
    if inst.getName() in changed:
        x, y = inst.getLocation()
        print(f"eco_edit: {inst.getName()} {inst.getMaster().getName()} at ({x / dbu:.3f}, {y / dbu:.3f})", flush=True)

# The nets on changed cells, and each net that gave pins to a new one, lose their wires and are
# routed again.
touched = {name: block.findNet(name) for name in split_nets | freed_nets}
for inst in block.getInsts():
    if inst.getName() in changed:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial():
                touched[net.getName()] = net
# A new or larger cell can leave a held wire of a cell beside it too close to its pins, which the
# router cannot move (four M2 spacing violations stood for 30 passes next to a new repeater).
# The signal nets of each cell that abuts a changed one in its row are therefore routed again
# too; clock nets keep their wires.
reach = int(0.2 * dbu)
boxes = [inst.getBBox() for inst in block.getInsts() if inst.getName() in changed]
neighbours = 0
for inst in block.getInsts():
    if inst.getName() in changed or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for cbox in boxes:
        if box.yMin() != cbox.yMin():
            continue
        if box.xMax() < cbox.xMin() - reach or box.xMin() > cbox.xMax() + reach:
            continue
        neighbours += 1
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and not net.isSpecial() and net.getSigType() != "CLOCK":
                touched[net.getName()] = net
        break
print(f"eco_edit: {neighbours} cells beside changed ones", flush=True)
for net in touched.values():
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
tcl("global_route -end_incremental")
print(f"eco_edit: {len(changes)} cells new or resized; {len(touched)} nets to route again: {' '.join(sorted(touched))}", flush=True)

# Route here (the first use of the router in this process), put the fill back and write the
# database; then check it, and route each marker's net again with the other nets held and the
# marked spot blocked, at most ROUNDS rounds, each check and route in a process of its own.
route_nets(dict(touched), 1)

tcl("filler_placement {" + " ".join(fill_patterns) + "}")
tcl("check_placement")
tcl("global_connect")
design.writeDb(eco_out)
settle(eco_out, list(touched), 1)
leaf_pass()
with open(changes_file, "w") as f:
    for line in changes:
        f.write(line + "\n")
print(f"eco_edit: done in {time.time() - t0:.0f} s", flush=True)
