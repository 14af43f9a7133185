# ------------------------------------------------------------------------
# held_route.py
# Detailed route of a few nets with every other wire held
# ------------------------------------------------------------------------
#
# Run as: openroad -python -threads N held_route.py STAGE.tcl
#
# STAGE.tcl is sourced first and defines three procs:
#   prepare_route ROUND  returns the nets to route in that round (their
#                        wires already removed); an empty list ends
#   after_route ROUND REPORT  returns 1 when another round is wanted
#   finish_stage         writes the stage's database and reports
#
# On a routed block the router otherwise takes every net of the die into
# its workers, which needed 47 GB in the repair route of R5. Each net
# that keeps its wires is made special here, with its shapes copied into
# special wires, so that the router sees it as a fixed shape: it neither
# reroutes it nor needs access points for its pins. The copies and the
# special flag are removed after the route, and the held wires are
# compared with their state before.

import os
import re
import sys

import odb
from openroad import Design, Tech

stage_script = sys.argv[1]
stage_log = os.environ.get("STAGE_LOG", "")
# The router's gcells are this many of the global router's (router_grid.tcl)
gcell_factor = int(os.environ["DR_GCELL_FACTOR"])

tech = Tech()
design = Design(tech)


# evalTclString returns a failed command's message as its result, with no
# exception, so every command runs under catch and its status is read.
design.evalTclString("proc held_eval {script} {set ::held_status [catch {uplevel #0 $script} result]; return $result}")


def tcl(command):
    result = design.evalTclString(f"held_eval {{{command}}}")
    if design.evalTclString("set ::held_status") != "0":
        raise RuntimeError(result)
    return result


def tcl_list(command):
    text = tcl(f"join [{command}] \\n")
    return [name for name in text.split("\n") if name]


def wire_shapes(wire):
    itr = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    itr.begin(wire)
    shapes = []
    while itr.getNextPath(path):
        while itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append((via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return shapes


def shape_key(shape):
    return (shape[0].getName(),) + tuple(shape[1:])


# A guide's box comes back as a Rect that SWIG cannot free, and each one
# prints a line on stderr when it goes, so those lines are dropped.
null_output = os.open(os.devnull, os.O_WRONLY)


def guide_data(net):
    saved = os.dup(2)
    os.dup2(null_output, 2)
    try:
        data = []
        for guide in net.getGuides():
            box = guide.getBox()
            data.append((guide.getLayer(), guide.getViaLayer(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                         guide.isCongested(), guide.isConnectedToTerm(), guide.isJumper()))
            del box
    finally:
        os.dup2(saved, 2)
        os.close(saved)
    return data


# ------------------------------------------------------------------------
# Hold and release
# ------------------------------------------------------------------------

def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


# The router does not judge end-of-line, end-of-line keep-out and corner
# spacing where the held shape owns the end or corner, and the sign-off
# found 35 such markers between new and held wires (run S13). Nets with
# a wire within HELD_NEAR_UM of a routed net's guides can therefore stay
# ordinary nets, which the router judges in full and may route again.
# Guides are a global-route cell wide, so in the repair route 1 um left
# 43,361 nets free for 745 routed ones; eco-clean, which routes the nets
# at the check's markers, uses it, and eco holds every other net.
NEAR_DISTANCE_UM = float(os.environ.get("HELD_NEAR_UM", "0"))
BIN_UM = 5.0


class BoxIndex:
    def __init__(self, block, boxes):
        self.unit = block.getDbUnitsPerMicron()
        self.bin = int(BIN_UM * self.unit)
        self.bins = {}
        for box in boxes:
            for key in self.keys(box):
                self.bins.setdefault(key, []).append(box)

    def keys(self, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // self.bin, x2 // self.bin + 1):
            for by in range(y1 // self.bin, y2 // self.bin + 1):
                yield (bx, by)

    def touches(self, box):
        x1, y1, x2, y2 = box
        for key in self.keys(box):
            for a1, b1, a2, b2 in self.bins.get(key, ()):
                if x1 <= a2 and a1 <= x2 and y1 <= b2 and b1 <= y2:
                    return True
        return False


def near_index(block, route_names):
    margin = int(NEAR_DISTANCE_UM * block.getDbUnitsPerMicron())
    boxes = []
    if NEAR_DISTANCE_UM <= 0:
        return BoxIndex(block, boxes)
    for name in route_names:
        net = block.findNet(name)
        if net is None:
            raise RuntimeError(f"held_route: no net {name}")
        for layer, via_layer, box, congested, to_term, jumper in guide_data(net):
            x1, y1, x2, y2 = box
            boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    if route_names and not boxes:
        raise RuntimeError("held_route: the nets to route have no guides")
    return BoxIndex(block, boxes)


def shape_box(shape):
    if len(shape) == 3:
        return (shape[1], shape[2], shape[1], shape[2])
    return tuple(shape[1:])


def hold_nets(block, route_names):
    held = []
    boxes = 0
    vias = 0
    near = 0
    index = near_index(block, route_names)
    for net in signal_nets(block):
        if net.isSpecial():
            raise RuntimeError(f"held_route: signal net {net.getName()} is already special")
        wire = net.getWire()
        if wire is None or net.getName() in route_names:
            continue
        shapes = wire_shapes(wire)
        if any(index.touches(shape_box(shape)) for shape in shapes):
            near += 1
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if len(shape) == 3:
                via, x, y = shape
                odb.dbSBox_create(swire, via, x, y, "COREWIRE")
                vias += 1
                continue
            layer, x1, y1, x2, y2 = shape
            # The router reads a special box as a centre line and a width,
            # so each box is made even across its width; it grows by at
            # most one unit, which only adds spacing around it.
            if x2 - x1 >= y2 - y1:
                direction = odb.dbSBox.HORIZONTAL
                y2 += (y2 - y1) % 2
            else:
                direction = odb.dbSBox.VERTICAL
                x2 += (x2 - x1) % 2
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "COREWIRE", direction)
            boxes += 1
        guides = guide_data(net)
        net.clearGuides()
        wire.detach()
        net.setSpecial()
        held.append((net, swire, guides, wire, sorted(shape_key(shape) for shape in shapes)))
    print(f"held_route: {len(held)} nets held ({boxes} boxes, {vias} vias), {near} nets near the routed ones left free")
    sys.stdout.flush()
    return held


# The held wires stay detached from their nets during the route. A wire
# that the router wrote for a held net is replaced by the held one.
def release_nets(held):
    written = 0
    changed = []
    for net, swire, guides, wire, before in held:
        odb.dbSWire_destroy(swire)
        net.clearSpecial()
        if net.getWire() is not None:
            written += 1
        wire.attach(net)
        for layer, via_layer, box, congested, to_term, jumper in guides:
            guide = odb.dbGuide_create(net, layer, via_layer, odb.Rect(*box), congested)
            guide.setIsConnectedToTerm(to_term)
            guide.setIsJumper(jumper)
        if sorted(shape_key(shape) for shape in wire_shapes(net.getWire())) != before:
            changed.append(net.getName())
    if changed:
        raise RuntimeError(f"held_route: {len(changed)} held nets changed their wires: {changed[:5]}")
    print(f"held_route: {len(held)} held nets released with their wires, {written} wires written by the router replaced")
    sys.stdout.flush()


# ------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------

# The database keeps the route stage's access points, while resized and
# new cells have none. With held nets, the router then wrote the new
# points back through stale ones and crashed at its end (signal 11 in
# dbITerm::setAccessPoint). Every cell's pin access is cleared, so that
# the router finds it again for all, as on a placed block.
def clear_pin_access(block):
    masters = {}
    slots = 0
    for inst in block.getInsts():
        masters[inst.getMaster().getName()] = inst.getMaster()
        slots = max(slots, inst.getPinAccessIdx() + 1)
        inst.setPinAccessIdx(-1)
    for master in masters.values():
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                for slot in range(slots):
                    mpin.clearPinAccess(slot)
    points = list(block.getAccessPoints())
    for point in points:
        odb.dbAccessPoint_destroy(point)
    print(f"held_route: pin access cleared ({len(masters)} masters, {slots} slots, {len(points)} port points)")


def unrouted_pins():
    if not stage_log or not os.path.exists(stage_log):
        return []
    text = open(stage_log).read()
    return sorted(set(re.findall(r"Pin (\S+) does not have access point", text)))


def route(block, names, report, iterations):
    # The router can stop at DRT-1231, a pin with no access point, when a
    # new cell abuts its neighbour. Every net of that pin's cell is then
    # routed as well, and the route starts again.
    seen = set()
    for attempt in range(1, 5):
        clear_pin_access(block)
        held = hold_nets(block, names)
        try:
            tcl(f"coarse_router_grid [ord::get_db_block] {gcell_factor}")
            try:
                tcl(f"detailed_route -output_drc {report} -droute_end_iter {iterations} -verbose 1")
            finally:
                tcl("restore_router_grid [ord::get_db_block]")
            release_nets(held)
            return names
        except Exception as error:
            message = str(error)
            release_nets(held)
            pins = [pin for pin in unrouted_pins() if pin not in seen]
            if "DRT-1231" not in message and not pins:
                raise
            if not pins or attempt == 4:
                raise RuntimeError(f"held_route: detailed route stopped: {message}")
        for pin in pins:
            seen.add(pin)
            inst = block.findInst(pin[:pin.rindex("/")].replace("\\", ""))
            if inst is None:
                inst = block.findInst(pin[:pin.rindex("/")])
            if inst is None:
                raise RuntimeError(f"held_route: no cell for the pin {pin}")
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND"):
                    continue
                if net.getWire() is not None:
                    odb.dbWire_destroy(net.getWire())
                names.add(net.getName())
            print(f"held_route: {pin} has no access point; the nets of its cell are routed again")


# ------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------

tcl(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'router_grid.tcl')}")
tcl(f"source {stage_script}")
block = design.getBlock()
round_number = 1
while True:
    names = set(tcl_list(f"prepare_route {round_number}"))
    if not names:
        break
    report = tcl(f"route_report {round_number}")
    iterations = tcl("route_iterations")
    print(f"held_route: round {round_number}, {len(names)} nets to route")
    route(block, names, report, iterations)
    if tcl(f"after_route {round_number} {report}") != "1":
        break
    round_number += 1
tcl("finish_stage")
