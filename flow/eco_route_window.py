# Detailed routing of an ECO's changed nets in a window of the database
#
# Run by dstc_eco_route (eco_route.tcl) as openroad -python -exit eco_route_window.py
# INPUT_ODB NETS_FILE OUTPUT_ODB REPORT_PREFIX THREADS MARGIN_NM
import sys

import odb
from openroad import Design, Tech

input_odb, nets_file, output_odb, report_prefix, threads, margin = sys.argv[1:7]
threads = int(threads)
margin = int(margin)

tech = Tech()
design = Design(tech)
design.readDb(input_odb)
block = design.getBlock()

with open(nets_file) as stream:
    changed = {line.strip() for line in stream if line.strip()}


def box_of(obj):
    b = obj if hasattr(obj, "xMin") else obj.getBBox()
    return [b.xMin(), b.yMin(), b.xMax(), b.yMax()]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def merge(a, b):
    return [min(a[0], b[0]), min(a[1], b[1]), max(a[2], b[2]), max(a[3], b[3])]


# Window: the changed nets' pins and a margin
window = None
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        raise SystemExit("ECO route window: no net " + name)
    if net.getWire() is not None:
        raise SystemExit("ECO route window: changed net %s still has wires" % name)
    for iterm in net.getITerms():
        window = box_of(iterm.getInst()) if window is None else merge(window, box_of(iterm.getInst()))
    for bterm in net.getBTerms():
        window = box_of(bterm) if window is None else merge(window, box_of(bterm))
area = block.getDieArea()
die = [area.xMin(), area.yMin(), area.xMax(), area.yMax()]
window = [max(die[0], window[0] - margin), max(die[1], window[1] - margin),
          min(die[2], window[2] + margin), min(die[3], window[3] + margin)]

# New cells
# A cell whose every signal pin is on a changed net was added by the ECO. It
# sits where only fill was, often under wires of other nets on M1 and M2 that
# cover its pins and leave the router no access, so those nets are routed
# again with the changed nets.
supply = ("POWER", "GROUND")
new_cells = {}
for inst in block.getInsts():
    signal = [it for it in inst.getITerms() if it.getSigType() not in supply]
    if signal and all(it.getNet() is not None and it.getNet().getName() in changed for it in signal):
        for iterm in signal:
            pin = box_of(iterm)
            box = [pin[0] - 40, pin[1] - 40, pin[2] + 40, pin[3] + 40]
            for row in range(box[1] // 270, box[3] // 270 + 1):
                new_cells.setdefault(row, []).append(box)


def covers_new_cell(box):
    for row in range(box[1] // 270, box[3] // 270 + 1):
        for cell in new_cells.get(row, []):
            if overlaps(box, cell):
                return True
    return False


def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            box = [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise SystemExit("ECO route window: block via on net " + wire.getNet().getName())
                point = piece.point
                shapes.append(("via", via, point.x(), point.y(), box, via.getBottomLayer().getRoutingLevel()))
            else:
                shapes.append(("rect", shape.getTechLayer(), box, shape.getTechLayer().getRoutingLevel()))
    return shapes + patch_shapes(wire)


# Patches (the router's RECT entries, mostly for minimum area) are not shapes
# of dbWirePathItr, so they are decoded here: each is four offsets from the
# path's last point, on the path's layer. Without them a held net's patch was
# missing from the window, and the router laid routed wires too close to it
# (corner, end-of-line and metal spacing found by the rule check afterwards).
def patch_shapes(wire):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == 12:
            break
        if opcode in (0, 1):
            point = None
        elif opcode == 4:
            point = decoder.getPoint()[:2]
        elif opcode == 5:
            point = decoder.getPoint_ext()[:2]
        elif opcode == 8:
            if point is None:
                raise SystemExit("ECO route window: patch without a point on net " + wire.getNet().getName())
            layer = decoder.getLayer()
            index = decoder.getJunctionId()
            dx1, dy1, dx2, dy2 = [wire.getData(index + k) for k in range(4)]
            box = [point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2]
            shapes.append(("rect", layer, box, layer.getRoutingLevel()))
    return shapes


# Released nets
# A released net is routed again whole, so its pins outside the window join
# the window: cut at the window's edge, its wire would leave them open.
released = set()
for net in block.getNets():
    name = net.getName()
    wire = net.getWire()
    if name in changed or net.isSpecial() or wire is None:
        continue
    if any(shape[-1] <= 2 and covers_new_cell(shape[-2]) for shape in wire_shapes(wire)):
        released.add(name)
        for iterm in net.getITerms():
            window = merge(window, box_of(iterm.getInst()))
        for bterm in net.getBTerms():
            window = merge(window, box_of(bterm))
window = [max(die[0], window[0]), max(die[1], window[1]), min(die[2], window[2]), min(die[3], window[3])]

# Cells of the window
# A cell that crosses the window's edge stays whole, and the window grows to
# hold it, so that every kept pin and obstruction lies inside the new die.
kept = 0
removed = 0
grown = list(window)
for inst in list(block.getInsts()):
    box = box_of(inst)
    if overlaps(box, window):
        grown = merge(grown, box)
        inst.setPlacementStatus("FIRM")
        kept += 1
    else:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and (net.getName() in changed or net.getName() in released):
                raise SystemExit("ECO route window: %s of net %s lies outside the window"
                                 % (inst.getName(), net.getName()))
        odb.dbInst_destroy(inst)
        removed += 1
window = grown
print("ECO route window: (%d %d) (%d %d) nm, %d cells kept, %d removed"
      % (window[0], window[1], window[2], window[3], kept, removed))

# Held nets
# Every other net becomes special, its wires inside the window becoming
# special wires, so that the detailed router keeps them as they are. Shapes
# that cross the window's edge are kept whole, so that spacing to them is still
# checked there.
held = 0
dropped = 0
for net in list(block.getNets()):
    name = net.getName()
    if name in changed or net.isSpecial():
        net.clearGuides()
        continue
    wire = net.getWire()
    shapes = []
    if wire is not None:
        shapes = [shape for shape in wire_shapes(wire) if overlaps(shape[-2], window)]
    net.clearGuides()
    if name in released:
        odb.dbWire_destroy(wire)
        continue
    if wire is not None:
        odb.dbWire_destroy(wire)
    if not shapes and net.getITermCount() == 0 and net.getBTermCount() == 0:
        odb.dbNet_destroy(net)
        dropped += 1
        continue
    # The router's write-back of access points crashes (dbITerm::setAccessPoint)
    # on pins of special nets, which get none, so held pins are left without a
    # net. They stay as obstructions.
    for iterm in list(net.getITerms()):
        iterm.disconnect()
    net.setSpecial()
    if shapes:
        swire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(swire, shape[1], shape[2], shape[3], "NONE")
            else:
                box = shape[2]
                odb.dbSBox_create(swire, shape[1], box[0], box[1], box[2], box[3], "COREWIRE")
    held += 1
for net in block.getNets():
    if net.isSpecial() and net.getSigType() in supply:
        for swire in net.getSWires():
            for sbox in list(swire.getWires()):
                if not overlaps(box_of(sbox), window):
                    odb.dbSBox_destroy(sbox)
routed = sorted(changed) + sorted(released)
with open(output_odb + ".nets", "w") as stream:
    stream.write("\n".join(routed) + "\n")
print("ECO route window: %d nets changed, %d over new cells released, %d held as special, %d outside removed"
      % (len(changed), len(released), held, dropped))

# Die and rows of the window
block.setDieArea(odb.Rect(*window))
for row in list(block.getRows()):
    if not overlaps(box_of(row), window):
        odb.dbRow_destroy(row)

# Global and detailed routing of the changed nets
low = block.getMinRoutingLayer()
high = block.getMaxRoutingLayer()
layers = block.getDataBase().getTech().getLayers()
routing = {layer.getRoutingLevel(): layer.getName() for layer in layers if layer.getRoutingLevel() > 0}
design.evalTclString("set_thread_count %d" % threads)
design.evalTclString("suppress_message GRT 41")
design.evalTclString("set_routing_layers -signal %s-%s" % (routing[low], routing[high]))
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString("detailed_route -output_drc %s_drc.rpt -droute_end_iter 64 -verbose 1"
                     % report_prefix)
design.evalTclString("write_db %s" % output_odb)
