# Shapes of other nets closer to a non-default-rule net than its rule's spacing
# Usage: DB=<odb> OUT=<tsv> [BASE=<odb>] [NETS=<net list>] [DUMP=<net,...>] \
#          openroad -no_init -threads 1 -python -exit scripts/ndr_spacing.py
import math
import os
import sys
import time

import odb

start = time.time()


def stop(message):
    print(f"ndr spacing: FAIL: {message}", flush=True)
    sys.exit(1)


for name in ("DB", "OUT"):
    if not os.environ.get(name):
        stop(f"{name} is not set")
for name in ("DB", "BASE", "NETS"):
    path = os.environ.get(name)
    if path and not os.path.isfile(path):
        stop(f"{name} {path} does not exist")
    if path and name != "NETS" and os.path.getsize(path) == 0:
        stop(f"{name} {path} is empty")
out = os.environ["OUT"]
stem = out[:-4] if out.endswith(".tsv") else out

listed = set()
if os.environ.get("NETS"):
    with open(os.environ["NETS"]) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if not listed:
        stop(f"NETS {os.environ['NETS']} names no net")

# Wire opcodes (dbWireOpcode.h)
# odb's Python binding has no dbWireShapeItr, and dbWireDecoder.getRect
# cannot be called from Python, so the opcodes are walked here as
# dbWireShapeItr walks them. Every wire piece and via is then compared with
# dbWire::getShape at its shape id; a patch has no shape of its own there.
K_PATH, K_SHORT, K_JUNCTION, K_RULE, K_X, K_Y, K_COLINEAR, K_VIA, K_TECH_VIA = range(9)
K_ITERM, K_BTERM, K_OPERAND, K_PROPERTY, K_VWIRE, K_RECT, K_NOP, K_COLOR, K_VIA_COLOR = range(9, 18)
OPCODE_MASK = 0x1F
FLAG_TOP = 0x80  # extension on a point, exit by the top on a via, block rule on a rule
SKIPPED = {K_ITERM, K_BTERM, K_OPERAND, K_PROPERTY, K_NOP, K_COLOR, K_VIA_COLOR}


def load(path):
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        stop(f"{path} cannot be read: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no block")
    return db, chip.getBlock()


def side(ext, has_ext, default):
    return ext if has_ext else default


def segment(px, py, pe, has_pe, cx, cy, ce, has_ce, dw, default_ext):
    """A wire piece as dbShape::setSegment makes it."""
    if cx == px:
        x1, x2 = cx - dw, cx + dw
        if cy > py:
            y1, y2 = py - side(pe, has_pe, default_ext), cy + side(ce, has_ce, default_ext)
        elif cy < py:
            y1, y2 = cy - side(ce, has_ce, default_ext), py + side(pe, has_pe, default_ext)
        else:
            y1, y2 = cy - dw, cy + dw
    elif cy == py:
        y1, y2 = cy - dw, cy + dw
        if cx > px:
            x1, x2 = px - side(pe, has_pe, default_ext), cx + side(ce, has_ce, default_ext)
        else:
            x1, x2 = cx - side(ce, has_ce, default_ext), px + side(pe, has_pe, default_ext)
    else:
        return None
    return x1, y1, x2, y2


def decode(block, wire):
    """(layer, x1, y1, x2, y2, kind, taper) on routing layers; kind is wire, patch or via."""
    name = wire.getNet().getName()
    tech = block.getTech()
    length = wire.length()
    opcodes = [wire.getOpcode(i) for i in range(length)]
    data = [wire.getData(i) for i in range(length)]
    shapes = []
    checks = []
    layer = None
    dw = 0
    has_width = False
    ruled = False
    count = 0
    px = py = pe = 0
    has_pe = False
    idx = 0
    while idx < length:
        shape_id = idx
        opcode, operand = opcodes[idx], data[idx]
        idx += 1
        op = opcode & OPCODE_MASK
        if op == K_PATH:
            layer = odb.dbTechLayer.getTechLayer(tech, operand)
            dw = layer.getWidth() >> 1
            count = 0
            ruled = False
        elif op in (K_SHORT, K_JUNCTION, K_VWIRE):
            stop(f"net {name}: a junction, short or virtual wire (opcode {opcode}) is not decoded")
        elif op == K_RULE:
            owner = block if opcode & FLAG_TOP else tech
            rule = odb.dbTechLayerRule.getTechLayerRule(owner, operand)
            if rule is None:
                stop(f"net {name}: layer rule {operand} not found")
            dw = rule.getWidth() >> 1
            has_width = True
            ruled = True
        elif op in (K_X, K_Y):
            if layer is None:
                stop(f"net {name}: a point before any path")
            if op == K_X:
                cx, cy = operand, py
                if count == 0:
                    if idx >= length:
                        stop(f"net {name}: a path ends after its first x")
                    opcode, cy = opcodes[idx], data[idx]
                    idx += 1
            else:
                if count == 0:
                    stop(f"net {name}: a path starts with a y")
                cx, cy = px, operand
            has_ce = bool(opcode & FLAG_TOP)
            ce = 0
            if has_ce:
                ce = data[idx]
                idx += 1
            count += 1
            if count > 1:
                width = dw
                wrong_way = "VERTICAL" if op == K_X else "HORIZONTAL"
                if not has_width and layer.getDirection() == wrong_way:
                    width = layer.getWrongWayWidth() // 2
                box = segment(px, py, pe, has_pe, cx, cy, ce, has_ce, width, dw)
                if box is None:
                    stop(f"net {name}: a wire piece is not orthogonal")
                shapes.append((layer,) + box + ("wire", not ruled))
                checks.append((shape_id, layer, box))
            px, py, pe, has_pe = cx, cy, ce, has_ce
        elif op == K_COLINEAR:
            count += 1
            if opcode & FLAG_TOP:
                pe, has_pe = operand, True
            elif has_pe:
                pe, has_pe = 0, False
            else:
                if count > 1:
                    box = segment(px, py, pe, has_pe, px, py, 0, False, dw, dw)
                    shapes.append((layer,) + box + ("wire", not ruled))
                    checks.append((shape_id, layer, box))
                has_pe = False
        elif op in (K_VIA, K_TECH_VIA):
            if op == K_VIA:
                via = odb.dbVia.getVia(block, operand)
            else:
                via = odb.dbTechVia.getTechVia(tech, operand)
            if via is None:
                stop(f"net {name}: via {operand} not found")
            layer = via.getTopLayer() if opcode & FLAG_TOP else via.getBottomLayer()
            if not has_width:
                dw = layer.getWidth() >> 1
            pe, has_pe = 0, False
            outline = via.getBBox()
            if outline is None:
                continue
            checks.append((shape_id, None, (px + outline.xMin(), py + outline.yMin(),
                                            px + outline.xMax(), py + outline.yMax())))
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getType() == "ROUTING":
                    shapes.append((box_layer, px + box.xMin(), py + box.yMin(), px + box.xMax(),
                                   py + box.yMax(), "via", not ruled))
        elif op == K_RECT:
            if idx + 3 > length:
                stop(f"net {name}: a patch is cut short")
            if layer is None:
                stop(f"net {name}: a patch before any path")
            dx1, dy1, dx2, dy2 = operand, data[idx], data[idx + 1], data[idx + 2]
            idx += 3
            shapes.append((layer, px + dx1, py + dy1, px + dx2, py + dy2, "patch", not ruled))
        elif op not in SKIPPED:
            stop(f"net {name}: opcode {opcode} is not known")

    # Check against odb
    probe = odb.dbShape()
    for shape_id, layer, box in checks:
        wire.getShape(shape_id, probe)
        theirs = (probe.xMin(), probe.yMin(), probe.xMax(), probe.yMax())
        if theirs != box or (layer is not None and (probe.getTechLayer() is None
                                                    or probe.getTechLayer().getName() != layer.getName())):
            stop(f"net {name}: shape {shape_id} decoded as {box}, odb has {theirs}")

    # Routing layers, one copy of each rectangle
    kept = []
    seen = set()
    for shape in shapes:
        key = (shape[0].getName(),) + shape[1:5]
        if shape[0].getType() == "ROUTING" and key not in seen:
            seen.add(key)
            kept.append((shape[0].getName(),) + shape[1:])
    return kept


def regular(net):
    return net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None


def measure(label, path):
    db, block = load(path)
    um = block.getDbUnitsPerMicron()
    margin = max(1, 100 * um // 1000)
    rules = list(block.getNonDefaultRules()) + list(db.getTech().getNonDefaultRules())
    if not rules:
        stop(f"{label} {path} has no non-default rule")

    # NDR nets and their spacing per layer
    ndr_nets = [net for net in block.getNets() if net.getNonDefaultRule() is not None]
    if not ndr_nets:
        stop(f"{label} {path} has no net with a non-default rule")
    rule_names = {net.getName(): net.getNonDefaultRule().getName() for net in ndr_nets}
    spacing = {}
    ndr_shapes = []
    for net in ndr_nets:
        rule = net.getNonDefaultRule()
        for layer in db.getTech().getLayers():
            if layer.getType() == "ROUTING" and rule.getLayerRule(layer) is not None:
                spacing[(net.getName(), layer.getName())] = rule.getLayerRule(layer).getSpacing()
        if net.getWire() is None:
            stop(f"{label}: NDR net {net.getName()} has no wire")
        for shape in decode(block, net.getWire()):
            if (net.getName(), shape[0]) not in spacing:
                stop(f"{label}: rule {rule.getName()} of {net.getName()} has no spacing on {shape[0]}")
            ndr_shapes.append((net.getName(),) + shape)
    if not ndr_shapes:
        stop(f"{label}: the NDR nets have no shapes")

    # Reach of each layer and a bin index of NDR shapes
    reach = {}
    for (_, layer), value in spacing.items():
        reach[layer] = max(reach.get(layer, 0), value)
    bin_size = 2 * um
    bins = {}
    near = {}
    for index, (name, layer, x1, y1, x2, y2, _, _) in enumerate(ndr_shapes):
        for bx in range(x1 // bin_size, x2 // bin_size + 1):
            for by in range(y1 // bin_size, y2 // bin_size + 1):
                bins.setdefault((layer, bx, by), []).append(index)
        key = (name, layer)
        if key in near:
            a = near[key]
            near[key] = (min(a[0], x1), min(a[1], y1), max(a[2], x2), max(a[3], y2))
        else:
            near[key] = (x1, y1, x2, y2)
    boxes = {}
    for (name, layer), (x1, y1, x2, y2) in near.items():
        boxes.setdefault(layer, []).append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))

    # Shapes of other nets near the NDR nets
    ndr_names = {net.getName() for net in ndr_nets}
    ndr_by_name = {}
    for shape in ndr_shapes:
        ndr_by_name.setdefault(shape[0], []).append(shape[1:])
    others = []
    signatures = {}
    for net in block.getNets():
        if not regular(net):
            continue
        name = net.getName()
        if name in ndr_names:
            shapes = ndr_by_name.get(name, [])
        else:
            shapes = decode(block, net.getWire())
        signatures[name] = hash(tuple(sorted(shapes)))
        for layer, x1, y1, x2, y2, kind, taper in shapes:
            if any(x2 >= b[0] and x1 <= b[2] and y2 >= b[1] and y1 <= b[3] for b in boxes.get(layer, ())):
                others.append((name, layer, x1, y1, x2, y2, kind))

    # Pairs
    # A piece of an NDR net in a path without the rule is tapered (DEF
    # TAPER, as at pin access) and keeps the default spacing; its pairs are
    # listed all the same and flagged, so they can be told apart.
    pairs = []
    for name, layer, x1, y1, x2, y2, kind in others:
        grow = reach.get(layer, 0)
        seen = set()
        for bx in range((x1 - grow) // bin_size, (x2 + grow) // bin_size + 1):
            for by in range((y1 - grow) // bin_size, (y2 + grow) // bin_size + 1):
                for index in bins.get((layer, bx, by), ()):
                    if index in seen:
                        continue
                    seen.add(index)
                    ndr_name, _, a1, b1, a2, b2, ndr_kind, taper = ndr_shapes[index]
                    if ndr_name == name:
                        continue
                    dx = max(0, x1 - a2, a1 - x2)
                    dy = max(0, y1 - b2, b1 - y2)
                    distance = math.hypot(dx, dy)
                    rule_spacing = spacing[(ndr_name, layer)]
                    if not 0 < distance < rule_spacing:
                        continue
                    if dx == 0:
                        run = min(x2, a2) - max(x1, a1)
                    elif dy == 0:
                        run = min(y2, b2) - max(y1, b1)
                    else:
                        run = None
                    x = (max(x1, a1) + min(x2, a2)) / 2
                    y = (max(y1, b1) + min(y2, b2)) / 2
                    pairs.append({
                        "ndr": ndr_name, "rule": rule_names[ndr_name], "other": name, "layer": layer,
                        "distance": distance * 1000 / um, "spacing": rule_spacing * 1000 / um,
                        "run": None if run is None else run * 1000 / um, "x": x / um, "y": y / um,
                        "ndr_shape": (ndr_kind, a1, b1, a2, b2), "other_shape": (kind, x1, y1, x2, y2),
                        "taper": taper})
    shape_count = len(ndr_shapes) + len(others)
    if shape_count == 0:
        stop(f"{label}: no shapes read")
    pairs.sort(key=lambda pair: (pair["distance"], pair["ndr"], pair["other"], pair["layer"], pair["x"], pair["y"]))
    return {"db": db, "block": block, "um": um, "ndr_nets": len(ndr_nets), "ndr_shapes": len(ndr_shapes),
            "shapes": shape_count, "nets": len(signatures), "signatures": signatures, "pairs": pairs}


def number(value):
    return "-" if value is None else f"{value:g}"


def box_text(shape, um):
    kind, x1, y1, x2, y2 = shape
    return f"{kind} {x1 / um:g} {y1 / um:g} {x2 / um:g} {y2 / um:g}"


def pair_key(pair):
    return (pair["ndr"], pair["other"], pair["layer"], pair["ndr_shape"], pair["other_shape"])


def summary(label, path, result):
    pairs = result["pairs"]
    touching = sum(1 for pair in pairs if pair["other"] in listed)
    ruled = sum(1 for pair in pairs if not pair["taper"])
    closest = f"{pairs[0]['distance']:g} nm" if pairs else "-"
    print(f"ndr spacing: {label} {path}: NDR nets {result['ndr_nets']}, shapes {result['shapes']}"
          f" (NDR {result['ndr_shapes']}, nets read {result['nets']}), pairs below rule {len(pairs)}"
          f" (of them touching re-routed nets {touching}, on tapered NDR shapes {len(pairs) - ruled}),"
          f" closest {closest}", flush=True)


def write(path, result, changed=None, new=None):
    um = result["um"]
    with open(path, "w") as handle:
        handle.write("ndr_net\trule\tother_net\tlayer\tdistance_nm\tspacing_nm\trun_nm\tx_um\ty_um"
                     "\tndr_shape_um\tother_shape_um\tndr_taper\tin_nets\tchanged\tnew\n")
        for pair in result["pairs"]:
            fields = [pair["ndr"], pair["rule"], pair["other"], pair["layer"], f"{pair['distance']:.1f}",
                      number(pair["spacing"]), number(pair["run"]), f"{pair['x']:.4f}", f"{pair['y']:.4f}",
                      box_text(pair["ndr_shape"], um), box_text(pair["other_shape"], um),
                      "yes" if pair["taper"] else "no", "yes" if pair["other"] in listed else "no",
                      "-" if changed is None else ("yes" if pair["other"] in changed else "no"),
                      "-" if new is None else ("yes" if pair_key(pair) in new else "no")]
            handle.write("\t".join(fields) + "\n")


# DB
result = measure("DB", os.environ["DB"])
missing = sorted(name for name in listed if result["block"].findNet(name) is None)
if missing:
    stop(f"{len(missing)} nets of NETS are not in DB, first {missing[0]}")
summary("DB", os.environ["DB"], result)
print(f"ndr spacing: DB measured, {time.time() - start:.0f} s", flush=True)

# Shape dump for the check against DEF
if os.environ.get("DUMP"):
    with open(stem + ".dump", "w") as handle:
        for name in os.environ["DUMP"].split(","):
            net = result["block"].findNet(name)
            if net is None or net.getWire() is None:
                stop(f"DUMP net {name} is not routed in DB")
            for layer, x1, y1, x2, y2, kind, taper in decode(result["block"], net.getWire()):
                handle.write(f"{name}\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}\t{kind}\t{'taper' if taper else ''}\n")

if not os.environ.get("BASE"):
    write(out, result)
    sys.exit(0)

# BASE, with its pairs in OUT's .base.tsv, and the nets whose shapes differ
base = measure("BASE", os.environ["BASE"])
summary("BASE", os.environ["BASE"], base)
changed = {name for name, signature in result["signatures"].items()
           if base["signatures"].get(name) != signature}
print(f"ndr spacing: nets of DB whose shapes differ from BASE or are not in it {len(changed)}"
      f" (in NETS {len(changed & listed)} of {len(listed)})", flush=True)

# Pairs of DB that BASE lacks
base_keys = {pair_key(pair) for pair in base["pairs"]}
new = {pair_key(pair) for pair in result["pairs"]} - base_keys
gone = base_keys - {pair_key(pair) for pair in result["pairs"]}
write(out, result, changed, new)
write(stem + ".base.tsv", base, changed)
fresh = [pair for pair in result["pairs"] if pair_key(pair) in new]
print(f"ndr spacing: pairs in DB not in BASE {len(fresh)}"
      f" (other net changed {sum(1 for pair in fresh if pair['other'] in changed)},"
      f" in NETS {sum(1 for pair in fresh if pair['other'] in listed)}), pairs in BASE not in DB {len(gone)}",
      flush=True)
for pair in fresh[:10]:
    print(f"ndr spacing: new {pair['ndr']} {pair['other']} {pair['layer']} {pair['distance']:.1f} nm"
          f" run {number(pair['run'])} nm at ({pair['x']:.3f}, {pair['y']:.3f})"
          f" changed {'yes' if pair['other'] in changed else 'no'}"
          f" in NETS {'yes' if pair['other'] in listed else 'no'}", flush=True)
print(f"ndr spacing: done, {time.time() - start:.0f} s", flush=True)
