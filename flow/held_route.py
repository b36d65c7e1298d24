# Scratch routing session of a routing round with every unchanged wire held
# Usage: IN=<odb> TOUCHED=<net list> [KEEPOUTS=<file>] OUT=<routes> FLOW=<flow folder> \
#          THREADS=<n> openroad -python -exit flow/held_route.py
#
# The detailed router routes again every regular net that has guides and
# moves the wires of nets that it did not need to touch; a wire of type
# FIXED and dont_touch do not stop it. Only special nets stay as they are.
# So this session, on a copy of the round's database that is never written
# back, turns every routed net that is not in TOUCHED into a special net
# whose special wires have the shapes of its wire, routes the nets of
# TOUCHED alone, and writes their new wires to OUT, opcode by opcode. The
# round's own session (flow/reroute_held.tcl) encodes them into its
# database, checks that they read back the same, and checks them against
# the held wires.
#
# OUT holds a line 'violations N', lines 'box X1 Y1 X2 Y2' (strips around
# the new wires, in database units, for the round's check), then for each routed net a line
# 'net NAME', its encoder calls ('path LAYER TYPE', 'point X Y',
# 'point X Y EXT', 'techvia NAME', 'via NAME', 'rect DX1 DY1 DX2 DY2'), a
# line 'raw' with its opcodes and operands, and 'end'. The session fails on
# any wire it cannot read exactly: a junction, a short, a non-default rule,
# a property, or a held wire whose shapes differ from odb's own.
import os
import sys
import time

import odb
from openroad import Design, Tech

start = time.time()


def stop(message):
    print(f"held route: FAIL: {message}", flush=True)
    sys.exit(1)


for name in ("IN", "TOUCHED", "OUT", "FLOW"):
    if not os.environ.get(name):
        stop(f"{name} is not set")
threads = os.environ.get("THREADS", "")
if not threads.isdigit() or int(threads) < 1:
    stop(f"THREADS must be a positive number, not '{threads}'")

tech = Tech()
design = Design(tech)
design.readDb(os.environ["IN"])
block = design.getBlock()
if block is None:
    stop(f"{os.environ['IN']} holds no block")
db_tech = block.getTech()


def tcl(command):
    """A command of the session's Tcl interpreter; an error stops the session."""
    design.evalTclString(f"set ::held_status [catch {{{command}}} ::held_result]")
    status = design.evalTclString("set ::held_status")
    result = design.evalTclString("set ::held_result")
    if status != "0":
        stop(f"'{command}' failed: {result}")
    return result


touched = set()
with open(os.environ["TOUCHED"]) as handle:
    for line in handle:
        name = line.strip()
        if not name:
            continue
        net = block.findNet(name)
        if net is None:
            stop(f"net {name} to route is not in the database")
        if net.getWire() is not None:
            stop(f"net {name} to route still has a wire")
        touched.add(name)
if not touched:
    stop("no net to route")

# Opcodes of odb's wire encoding (dbWireCodec.h)
K_PATH, K_SHORT, K_JUNCTION, K_RULE, K_X, K_Y, K_COLINEAR, K_VIA, K_TECH_VIA = range(9)
K_ITERM, K_BTERM, K_OPERAND, K_PROPERTY, K_VWIRE, K_RECT, K_NOP, K_COLOR, K_VIA_COLOR = range(9, 18)
OPCODE_MASK = 0x1F
WIRE_TYPE_MASK = 0xE0
FLAG_TOP = 0x80  # a via that leaves through its top layer; an extension; a block rule
WIRE_TYPES = {0x00: "NONE", 0x20: "COVER", 0x40: "FIXED", 0x60: "ROUTED", 0x80: "NOSHIELD"}


def segment(prev, cur, dw, default_ext):
    """The rectangle of a wire piece between two points (x, y, ext or None),
    as dbShape::setSegment makes it."""
    (px, py, pe), (cx, cy, ce) = prev, cur
    low_ext = lambda ext: ext if ext is not None else default_ext
    if cx == px:
        x1, x2 = cx - dw, cx + dw
        if cy > py:
            y1, y2 = py - low_ext(pe), cy + low_ext(ce)
        elif cy < py:
            y1, y2 = cy - low_ext(ce), py + low_ext(pe)
        else:
            y1, y2 = cy - dw, cy + dw
    elif cy == py:
        y1, y2 = cy - dw, cy + dw
        if cx > px:
            x1, x2 = px - low_ext(pe), cx + low_ext(ce)
        else:
            x1, x2 = cx - low_ext(ce), px + low_ext(pe)
    else:
        stop("a wire piece is not orthogonal")
    return (x1, y1, x2, y2)


def walk(wire):
    """The items of a wire, read from its opcodes as odb's dbWireShapeItr
    reads them, each with the raw opcodes and operands it took:
    ('path', layer, type), ('rule', half width), ('point', x, y, ext or
    None, opcode), ('colinear', ext or None), ('via', via, leaves by the
    top, block via or not), ('rect', dx1, dy1, dx2, dy2), ('other', opcode,
    operand). Each item's first element after its kind is the index of its
    first opcode, the shape id. A junction or a short stops the session,
    since the detailed router writes neither."""
    name = wire.getNet().getName()
    length = wire.length()
    idx = 0
    count = 0
    x = y = None

    def take():
        nonlocal idx
        opcode, operand = wire.getOpcode(idx), wire.getData(idx)
        idx += 1
        return opcode, operand

    while idx < length:
        shape_id = idx
        opcode, operand = take()
        raw = [(opcode, operand)]
        op = opcode & OPCODE_MASK
        if op == K_PATH:
            wire_type = WIRE_TYPES.get(opcode & WIRE_TYPE_MASK)
            if wire_type is None:
                stop(f"net {name}: unknown wire type in opcode {opcode}")
            count = 0
            item = ("path", odb.dbTechLayer.getTechLayer(db_tech, operand), wire_type)
        elif op in (K_SHORT, K_JUNCTION, K_VWIRE):
            stop(f"net {name} has a junction, a short or a virtual wire (opcode {opcode})")
        elif op == K_RULE:
            owner = block if opcode & FLAG_TOP else db_tech
            item = ("rule", odb.dbTechLayerRule.getTechLayerRule(owner, operand).getWidth() >> 1)
        elif op in (K_X, K_Y):
            if op == K_X:
                x = operand
                if count == 0:
                    opcode, y = take()
                    raw.append((opcode, y))
            else:
                if count == 0:
                    stop(f"net {name}: a path starts with a y coordinate")
                y = operand
            ext = None
            if opcode & FLAG_TOP:
                raw.append(take())
                ext = raw[-1][1]
            count += 1
            item = ("point", x, y, ext, op, count)
        elif op == K_COLINEAR:
            count += 1
            item = ("colinear", operand if opcode & FLAG_TOP else None, count)
        elif op in (K_VIA, K_TECH_VIA):
            if op == K_VIA:
                via = odb.dbVia.getVia(block, operand)
            else:
                via = odb.dbTechVia.getTechVia(db_tech, operand)
            item = ("via", via, bool(opcode & FLAG_TOP), op == K_VIA)
        elif op == K_RECT:
            raw.extend(take() for _ in range(3))
            item = ("rect",) + tuple(entry[1] for entry in raw)
        else:
            item = ("other", opcode, operand)
        yield item[0], shape_id, item[1:], raw


def shapes_of(wire):
    """The shapes of a wire as odb's dbWireShapeItr gives them: rectangles
    (layer, x1, y1, x2, y2, shape id, or None for a patch) and vias (via,
    x, y, shape id)."""
    rects = []
    vias = []
    layer = None
    dw = 0
    has_width = False
    prev = None
    for kind, shape_id, item, _ in walk(wire):
        if kind == "path":
            layer = item[0]
            dw = layer.getWidth() >> 1
        elif kind == "rule":
            dw = item[0]
            has_width = True
        elif kind == "point":
            x, y, ext, op, count = item
            cur = (x, y, ext)
            if count > 1:
                width = dw
                wrong_way = "VERTICAL" if op == K_X else "HORIZONTAL"
                if not has_width and layer.getDirection() == wrong_way:
                    width = layer.getWrongWayWidth() // 2
                rects.append((layer,) + segment(prev, cur, width, dw) + (shape_id,))
            prev = cur
        elif kind == "colinear":
            ext, count = item
            if ext is not None:
                prev = (prev[0], prev[1], ext)
            elif prev[2] is not None:
                prev = (prev[0], prev[1], None)
            else:
                if count > 1:
                    rects.append((layer,) + segment(prev, (prev[0], prev[1], None), dw, dw) + (shape_id,))
                prev = (prev[0], prev[1], None)
        elif kind == "via":
            via, top, _ = item
            layer = via.getTopLayer() if top else via.getBottomLayer()
            if not has_width:
                dw = layer.getWidth() >> 1
            prev = (prev[0], prev[1], None)
            vias.append((via, prev[0], prev[1], shape_id))
        elif kind == "rect":
            rects.append((layer, prev[0] + item[0], prev[1] + item[1], prev[0] + item[2], prev[1] + item[3], None))
    return rects, vias


# Caps at the held VIA23 pads' open ends on M3
# The router does not hold new shapes to the corner spacing of special
# wires. On M3 the technology asks 20 nm between convex corners, measured
# on the larger axis (LEF58_CORNERSPACING CONVEXCORNER SPACING 0.02), and
# every marker read in run eco-held-1 was a new minimum-area patch on a
# VIA34 pad ending 3 nm short of a held VIA23 pad on the next track, 18 nm
# away. So each open end of a held VIA23 pad on M3, along the layer's
# direction, gets a cap 20 nm long beyond it and 2 nm wider than the pad
# on each side, which the router's spacing check keeps new shapes off.
# Caps at every held line end on M2 and M3, or on M3 alone, closed so many
# tracks that the route no longer converged (run eco-held-1).
CAP_LAYERS = {"M3"}
CAP_LENGTH = 20 * block.getDbUnitsPerMicron() // 1000
CAP_SIDE = 2 * block.getDbUnitsPerMicron() // 1000


def line_end_caps(rects, vias):
    """Cap rectangles (layer, x1, y1, x2, y2) at the open ends of a wire's
    VIA23 pads on CAP_LAYERS: the ends along a pad's longer side, or along
    the layer's direction for a square, where no other shape of the wire on
    that layer reaches 1 unit beyond the end."""
    by_layer = {}
    pads = set()
    for layer, x1, y1, x2, y2, _ in rects:
        by_layer.setdefault(layer.getName(), []).append((layer, x1, y1, x2, y2))
    for via, x, y, _ in vias:
        if via.getName().startswith("VIA23"):
            for box in via.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == "M3":
                    pads.add((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
        for box in via.getBoxes():
            layer = box.getTechLayer()
            if layer is not None:
                by_layer.setdefault(layer.getName(), []).append(
                    (layer, x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    found = []
    for name in CAP_LAYERS & set(by_layer):
        shapes = by_layer[name]
        for layer, x1, y1, x2, y2 in shapes:
            if (x1, y1, x2, y2) not in pads:
                continue
            if y2 - y1 != x2 - x1:
                vertical = y2 - y1 > x2 - x1
            else:
                vertical = layer.getDirection() == "VERTICAL"
            if vertical:
                ends = [((x1 + x2) // 2, y2 + 1, (x1 - CAP_SIDE, y2, x2 + CAP_SIDE, y2 + CAP_LENGTH)),
                        ((x1 + x2) // 2, y1 - 1, (x1 - CAP_SIDE, y1 - CAP_LENGTH, x2 + CAP_SIDE, y1))]
            else:
                ends = [(x2 + 1, (y1 + y2) // 2, (x2, y1 - CAP_SIDE, x2 + CAP_LENGTH, y2 + CAP_SIDE)),
                        (x1 - 1, (y1 + y2) // 2, (x1 - CAP_LENGTH, y1 - CAP_SIDE, x1, y2 + CAP_SIDE))]
            for px, py, cap in ends:
                if not any(ox1 <= px <= ox2 and oy1 <= py <= oy2 for _, ox1, oy1, ox2, oy2 in shapes):
                    found.append((layer,) + cap)
    return found


# Held nets
# Each routed net outside TOUCHED becomes special, with special wires of its
# wire's shapes, and loses its guides. Each shape is checked against the
# one odb gives for the same place in the wire (dbWire::getShape); a patch
# has no shape of its own there.
held = 0
shapes = 0
caps = 0
mismatched = []
probe = odb.dbShape()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            stop(f"net {net.getName()} is to be held but has no wire")
        continue
    rects, vias = shapes_of(wire)
    for layer, x1, y1, x2, y2, shape_id in rects:
        if shape_id is None:
            continue
        wire.getShape(shape_id, probe)
        theirs = (probe.xMin(), probe.yMin(), probe.xMax(), probe.yMax())
        if (x1, y1, x2, y2) != theirs or probe.getTechLayer().getName() != layer.getName():
            mismatched.append(f"{net.getName()} shape {shape_id} on {layer.getName()}: {(x1, y1, x2, y2)} against {theirs}")
    for via, x, y, shape_id in vias:
        wire.getShape(shape_id, probe)
        box = via.getBBox()
        if box is not None and (x + box.xMin(), y + box.yMin()) != (probe.xMin(), probe.yMin()):
            mismatched.append(f"{net.getName()} via {shape_id} {via.getName()} at {(x, y)}")
    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, x1, y1, x2, y2, _ in rects:
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        shapes += 1
    for via, x, y, _ in vias:
        odb.dbSBox.create(swire, via, x, y, "NONE")
        shapes += 1
    for layer, x1, y1, x2, y2 in line_end_caps(rects, vias):
        odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        caps += 1
    odb.dbWire.destroy(wire)
    net.clearGuides()
    net.setSpecial()
    held += 1
if mismatched:
    for line in mismatched[:10]:
        print(f"held route: shape differs: {line}")
    stop(f"{len(mismatched)} shapes of held wires differ from odb's")
print(f"held route: {held} nets held as {shapes} special shapes and {caps} line-end caps; {len(touched)} nets to route;"
      f" {time.time() - start:.0f} s", flush=True)

# Keep-outs beside clock wires
# Each line of KEEPOUTS (if set) is a layer and a box in database units that
# a checker's marker between a new wire and a held clock wire gave in an
# earlier session of the round: the router does not see corner spacing to
# special wires, and a clock net cannot be routed again, so the place is
# blocked for the new wires instead.
keepouts = 0
if os.environ.get("KEEPOUTS"):
    with open(os.environ["KEEPOUTS"]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5 or not all(f.lstrip("-").isdigit() for f in fields[1:]):
                stop(f"keep-out line '{line.strip()}' is not a layer and four coordinates")
            layer = db_tech.findLayer(fields[0])
            if layer is None:
                stop(f"keep-out layer {fields[0]} is not in the technology")
            odb.dbObstruction.create(block, layer, *(int(f) for f in fields[1:]))
            keepouts += 1
print(f"held route: {keepouts} keep-outs beside clock wires", flush=True)

# Routing
# The database keeps the access points of the base's pin access. Once the
# held nets are special, the router's write-back of access points crashes
# on them at the end of the route (signal 11 in dbITerm::setAccessPoint),
# and pin_access run alone stops (DRT-0300), so every stored access point
# is removed first and the router finds them afresh, as it does on a
# database read from DEF.
stored = list(block.getAccessPoints())
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
for access_point in stored:
    odb.dbAccessPoint.destroy(access_point)
print(f"held route: {len(stored)} stored access points removed", flush=True)
out = os.environ["OUT"]
report = os.path.splitext(out)[0]
tcl(f"set_thread_count {threads}")
tcl(f"source {os.environ['FLOW']}/settings.tcl")
tcl(f"source {os.environ['FLOW']}/routing.tcl")
tcl(f"global_route -congestion_iterations 100 -congestion_report_file {report}.congestion -verbose")
print(f"held route: global route done, {time.time() - start:.0f} s", flush=True)
# A violation that the round's caller can resolve by routing a held net
# again stays through every pass, so the passes are fewer than a full
# route's 64: in the trials on the release 1.1 base the count fell from
# 1,003 to 1 in five passes and then stood.
tcl(f"detailed_route -output_drc {report}.drc -droute_end_iter 12 -verbose 1")
violations = int(tcl("drt::detailed_route_num_drvs"))
print(f"held route: detailed route done, {violations} violations, {time.time() - start:.0f} s", flush=True)

# Boxes around the new wires for the round's own check of the new wires
# against the held ones. That check runs in the round's session: here the
# router's checker keeps its own view of the held nets as special wires,
# and found none of the 42 corner-spacing markers that a fresh session
# found on the same wires (run eco-held-1). One box over all new wires
# can span most of the die, and the checker then took 28 GB and was
# stopped by the kernel, so the boxes are strips of 20 um tiles that the
# new shapes, with 1 um around them, reach, one strip a run of tiles in a
# row, each reaching 1 um into the rows beside it.
um = block.getDbUnitsPerMicron()
tile = 20 * um
die = block.getDieArea()
marked = set()
for name in touched:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    rects, vias = shapes_of(wire)
    shapes = [rect[1:5] for rect in rects]
    for via, x, y, _ in vias:
        box = via.getBBox()
        if box is not None:
            shapes.append((x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    for x1, y1, x2, y2 in shapes:
        for col in range((x1 - um - die.xMin()) // tile, (x2 + um - die.xMin()) // tile + 1):
            for row in range((y1 - um - die.yMin()) // tile, (y2 + um - die.yMin()) // tile + 1):
                marked.add((row, col))
if not marked:
    stop("the routed nets have no shapes")
strips = []
for row in sorted({row for row, _ in marked}):
    cols = sorted(col for r, col in marked if r == row)
    start_col = previous = cols[0]
    for col in cols[1:] + [None]:
        if col is not None and col == previous + 1:
            previous = col
            continue
        strips.append((max(die.xMin(), die.xMin() + start_col * tile),
                       max(die.yMin(), die.yMin() + row * tile - um),
                       min(die.xMax(), die.xMin() + (previous + 1) * tile),
                       min(die.yMax(), die.yMin() + (row + 1) * tile + um)))
        if col is not None:
            start_col = previous = col


def encoder_calls(wire):
    """The encoder calls that write this wire again, and its raw opcodes and
    operands, with a block via's operand as its name."""
    name = wire.getNet().getName()
    calls = []
    raw = []
    x = y = None
    for kind, _, item, taken in walk(wire):
        raw.extend(f"{opcode}:{operand}" for opcode, operand in taken)
        if kind == "path":
            calls.append(f"path {item[0].getName()} {item[1]}")
        elif kind == "rule":
            stop(f"net {name} has a non-default rule")
        elif kind == "point":
            x, y, ext = item[:3]
            calls.append(f"point {x} {y}" + ("" if ext is None else f" {ext}"))
        elif kind == "colinear":
            calls.append(f"point {x} {y}" + ("" if item[0] is None else f" {item[0]}"))
        elif kind == "via":
            via, _, block_via = item
            if block_via:
                raw[-1] = f"{taken[0][0]}:{via.getName()}"
            calls.append(f"{'via' if block_via else 'techvia'} {via.getName()}")
        elif kind == "rect":
            calls.append("rect " + " ".join(str(value) for value in item))
        else:
            opcode, operand = item
            op = opcode & OPCODE_MASK
            if op in (K_PROPERTY, K_COLOR, K_VIA_COLOR) and operand != 0:
                stop(f"net {name} has a property or a mask colour (opcode {opcode}, {operand})")
            if op not in (K_PROPERTY, K_COLOR, K_VIA_COLOR, K_NOP):
                stop(f"net {name}: opcode {opcode} is not handled")
    return calls, raw


routed = 0
unrouted = []
with open(out, "w") as handle:
    handle.write(f"violations {violations}\n")
    for strip in strips:
        handle.write("box " + " ".join(str(value) for value in strip) + "\n")
    for name in sorted(touched):
        net = block.findNet(name)
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) > 1:
                unrouted.append(name)
            continue
        calls, raw = encoder_calls(wire)
        handle.write(f"net {name}\n")
        for call in calls:
            handle.write(call + "\n")
        handle.write("raw " + " ".join(raw) + "\n")
        handle.write("end\n")
        routed += 1
print(f"held route: {routed} nets written to {out}, {time.time() - start:.0f} s", flush=True)
if unrouted:
    stop(f"{len(unrouted)} nets to route have no wire, first {unrouted[0]}")
