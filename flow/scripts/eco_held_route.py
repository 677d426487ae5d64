# Routing of a metal-only change with every other wire held.
#
# The detailed router, given a routed database, rips up and reroutes nets
# that the change never touched (clock nets among them), so that the base
# layers differ where nothing changed. This routes the touched nets in a
# scratch database in which every other signal net is held: its wires are
# turned into fixed special wires, which the router treats as obstacles.
# The scratch is read from a DEF (making nets special in a database read
# from .odb crashed). The touched nets' new wiring is then copied into the
# edited database, whose other wires were never touched.
#
#   ECO_STEP=scratch: ECO_LEFS, ECO_EDIT_DEF, ECO_TOUCHED, ECO_SCRATCH_ODB,
#                     ECO_ROUTE_TCL (layers and options of the level),
#                     ECO_REPORTS
#   ECO_STEP=splice:  ECO_EDIT_ODB, ECO_SCRATCH_ODB, ECO_TOUCHED,
#                     ECO_ROUTED_ODB, ECO_REPORTS
#
# The splice step also checks the change's footprint on M1: a touched net
# may have M1 only in the landing pads of its V1 vias, each on an M1 shape
# of a pin that the net connects. It fails on an M1 wire or a pad off every
# pin, and counts the pads that lie inside a pin (the M1 mask is then the
# released one) and those that overhang it.
import os
import sys

import odb
import openroad


def fail(message):
    print(f"Error: {message}", flush=True)
    sys.exit(1)


def touched_names():
    with open(os.environ["ECO_TOUCHED"]) as source:
        names = [line.strip() for line in source if line.strip()]
    if not names:
        fail("the change touches no net")
    return names


def wire_shapes(wire):
    """Every shape of a wire: ('via', via, tech_via, x, y) or ('rect', layer, box)."""
    shapes = []
    path_itr = odb.dbWirePathItr()
    path_itr.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                shapes.append(("via", item.getVia(), item.getTechVia(), shape.point.x(), shape.point.y()))
            else:
                shapes.append(("rect", item.getTechLayer(), item.getBox()))
    return shapes


def hold_net(net):
    """Turns a routed signal net's wire into fixed special wires."""
    shapes = wire_shapes(net.getWire())
    odb.dbWire_destroy(net.getWire())
    net.setSpecial()
    swire = odb.dbSWire_create(net, "FIXED")
    for item in shapes:
        if item[0] == "via":
            _, via, tech_via, x, y = item
            odb.dbSBox_create(swire, tech_via if tech_via is not None else via, x, y, "NONE")
        else:
            _, layer, box = item
            odb.dbSBox_create(swire, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
    return len(shapes)


def scratch():
    tech = openroad.Tech()
    for lef in os.environ["ECO_LEFS"].split():
        tech.readLef(lef)
    design = openroad.Design(tech)
    design.readDef(os.environ["ECO_EDIT_DEF"])
    block = design.getBlock()
    touched = set(touched_names())
    missing = [name for name in touched if block.findNet(name) is None]
    if missing:
        fail(f"touched nets not in the scratch database: {missing[:5]}")
    held = 0
    held_shapes = 0
    for net in block.getNets():
        if net.isSpecial() or net.getName() in touched or net.getWire() is None:
            continue
        held_shapes += hold_net(net)
        held += 1
    unrouted = [name for name in touched if block.findNet(name).getWire() is not None]
    if unrouted:
        fail(f"touched nets still carry wires: {unrouted[:5]}")
    print(f"held nets: {held}, with {held_shapes} shapes; nets to route: {len(touched)}", flush=True)
    blockages = os.environ.get("ECO_BLOCKAGES", "")
    if blockages and os.path.exists(blockages):
        with open(blockages) as source:
            for line in source:
                layer, *box = line.split()
                odb.dbObstruction_create(block, block.getTech().findLayer(layer), *map(int, box))
        print(f"blockages from the last round: {sum(1 for _ in open(blockages))}", flush=True)
    design.evalTclString(f"source {os.environ['ECO_ROUTE_TCL']}")
    reports = os.environ["ECO_REPORTS"]
    design.evalTclString(f"global_route -congestion_report_file {reports}/eco_congestion.rpt")
    drc = f"{reports}/eco_drc.rpt"
    if os.path.exists(drc):
        os.remove(drc)
    design.evalTclString(f"detailed_route -output_drc {drc} -verbose 1")
    if os.path.exists(drc) and os.path.getsize(drc) > 0:
        fail(f"detailed routing left violations, listed in {drc}")
    for name in touched:
        net = block.findNet(name)
        pins = len(net.getITerms()) + len(net.getBTerms())
        if pins > 1 and net.getWire() is None:
            fail(f"touched net {name} has {pins} pins and no wire")
    design.writeDb(os.environ["ECO_SCRATCH_ODB"])


def copy_wire(source_wire, target_net, target_block):
    """Copies a wire between databases of one technology, by names."""
    tech = target_block.getTech()
    wire = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source_wire)
    junctions = {}

    def layer_of(layer):
        found = tech.findLayer(layer.getName())
        if found is None:
            fail(f"layer {layer.getName()} missing")
        return found

    def rule_of(rule):
        if rule is None:
            return None
        found = target_block.findNonDefaultRule(rule.getName())
        if found is None:
            found = tech.findNonDefaultRule(rule.getName())
        if found is None:
            fail(f"non-default rule {rule.getName()} missing")
        return found

    def next_rule():
        if decoder.peek() == odb.dbWireDecoder.RULE:
            decoder.next()
            return rule_of(decoder.getRule())
        return None

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer, wire_type = layer_of(decoder.getLayer()), decoder.getWireType()
            rule = next_rule()
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.JUNCTION:
            junction, wire_type = junctions[decoder.getJunctionValue()], decoder.getWireType()
            rule = next_rule()
            if rule is None:
                encoder.newPath(junction, wire_type)
            else:
                encoder.newPath(junction, wire_type, rule)
        elif opcode in (odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            junction = junctions[decoder.getJunctionValue()]
            layer, wire_type = layer_of(decoder.getLayer()), decoder.getWireType()
            rule = next_rule()
            start = encoder.newPathShort if opcode == odb.dbWireDecoder.SHORT else encoder.newPathVirtualWire
            if rule is None:
                start(junction, layer, wire_type)
            else:
                start(junction, layer, wire_type, rule)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"via {decoder.getTechVia().getName()} missing")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            source_via = decoder.getVia()
            via = target_block.findVia(source_via.getName())
            if via is None:
                via = odb.dbVia_copy(target_block, source_via)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # getRect returns through references, which Python cannot take:
            # the four offsets are the wire's data from the rectangle's entry
            entry = decoder.getJunctionId()
            encoder.addRect(*[source_wire.getData(entry + offset) for offset in range(4)])
        elif opcode == odb.dbWireDecoder.ITERM:
            source_pin = decoder.getITerm()
            inst = target_block.findInst(source_pin.getInst().getName())
            pin = None if inst is None else inst.findITerm(source_pin.getMTerm().getName())
            if pin is None:
                fail(f"pin {source_pin.getInst().getName()}/{source_pin.getMTerm().getName()} missing")
            encoder.addITerm(pin)
        elif opcode == odb.dbWireDecoder.BTERM:
            port = target_block.findBTerm(decoder.getBTerm().getName())
            if port is None:
                fail(f"port {decoder.getBTerm().getName()} missing")
            encoder.addBTerm(port)
        elif opcode == odb.dbWireDecoder.RULE:
            fail(f"a rule outside a path start on net {target_net.getName()}")
        else:
            fail(f"unknown wire opcode {opcode} on net {target_net.getName()}")
    encoder.end()
    return wire


def pin_boxes(net, layer_name):
    """The M1 shapes of every pin that a net connects, placed."""
    boxes = []
    for pin in net.getITerms():
        for layer, rect in pin.getGeometries():
            if layer is not None and layer.getName() == layer_name:
                boxes.append(rect)
    return boxes


def inside_any(rect, boxes):
    return any(box.xMin() <= rect.xMin() and rect.xMax() <= box.xMax()
               and box.yMin() <= rect.yMin() and rect.yMax() <= box.yMax() for box in boxes)


def touches_any(rect, boxes):
    return any(box.xMin() < rect.xMax() and rect.xMin() < box.xMax()
               and box.yMin() < rect.yMax() and rect.yMin() < box.yMax() for box in boxes)


def m1_footprint(net, bottom="M1"):
    """Sorts a net's M1 shapes: wires and pads off its pins (both faults),
    pads that overhang a pin and pads inside one."""
    boxes = pin_boxes(net, bottom)
    faults, overhang, inside = [], [], []
    for item in wire_shapes(net.getWire()):
        if item[0] == "rect":
            _, layer, box = item
            if layer.getName() == bottom:
                faults.append(f"{bottom} wire {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            continue
        _, via, tech_via, x, y = item
        for via_box in (tech_via if tech_via is not None else via).getBoxes():
            if via_box.getTechLayer() is None or via_box.getTechLayer().getName() != bottom:
                continue
            rect = odb.Rect(via_box.xMin() + x, via_box.yMin() + y, via_box.xMax() + x, via_box.yMax() + y)
            text = f"{bottom} pad of {(tech_via or via).getName()} at {x} {y}"
            if inside_any(rect, boxes):
                inside.append(text)
            elif touches_any(rect, boxes):
                overhang.append(text)
            else:
                faults.append(text + " off every pin of the net")
    return faults, overhang, inside


def splice():
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["ECO_EDIT_ODB"])
    block = design.getBlock()
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, os.environ["ECO_SCRATCH_ODB"])
    scratch_block = scratch_db.getChip().getBlock()
    report = []
    faults_all = []
    counts = [0, 0]
    for name in touched_names():
        net = block.findNet(name)
        source = scratch_block.findNet(name)
        if net is None or source is None:
            fail(f"touched net {name} missing")
        if net.getWire() is not None:
            fail(f"touched net {name} still has its old wire in the edited database")
        if source.getWire() is None:
            report.append(f"{name}: no wire")
            continue
        copy_wire(source.getWire(), net, block)
        faults, overhang, inside = m1_footprint(net)
        faults_all += [f"{name}: {text}" for text in faults]
        counts[0] += len(inside)
        counts[1] += len(overhang)
        report.append(f"{name}: {len(wire_shapes(net.getWire()))} shapes; M1 pads inside a pin {len(inside)}, "
                      f"overhanging a pin {len(overhang)}; M1 faults {len(faults)}")
        report += [f"  overhang: {text}" for text in overhang]
    with open(f"{os.environ['ECO_REPORTS']}/eco_m1.rpt", "w") as out:
        out.write("\n".join(report + faults_all) + "\n")
    print("\n".join(report), flush=True)
    if faults_all:
        fail(f"{len(faults_all)} M1 shapes of the change are neither V1 pads nor on a pin: {faults_all[:3]}")
    print(f"pass: M1 of the change only in V1 pads on its pins ({len(touched_names())} nets): "
          f"{counts[0]} inside a pin, {counts[1]} overhanging one", flush=True)
    design.writeDb(os.environ["ECO_ROUTED_ODB"])


def read_markers(path, scale):
    """Markers of drt::check_drc: (rule, layer, box in database units, nets)."""
    markers = []
    with open(path) as source:
        text = source.read()
    for block in text.split("violation type:")[1:]:
        lines = block.strip().splitlines()
        rule = lines[0].strip()
        nets = []
        box = None
        for line in lines[1:]:
            line = line.strip()
            if line.startswith("srcs:"):
                nets = [item[4:] for item in line[5:].split() if item.startswith("net:")]
            elif line.startswith("bbox"):
                numbers = line.replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ").split()
                x1, y1, x2, y2 = (round(float(value) * scale) for value in numbers[2:6])
                layer = line.split("on Layer")[1].strip()
                box = (x1, y1, x2, y2)
        if box is None:
            fail(f"marker without a box in {path}: {lines[:3]}")
        markers.append((rule, layer, box, tuple(sorted(name.replace("\\", "") for name in nets))))
    return markers


def drc():
    """Runs the router's rule check on the change's box of ECO_DRC_ODB. With
    ECO_BASE_MARKERS, markers that touch a changed net and are not in the
    base become blockages for the next routing round (exit 3)."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["ECO_DRC_ODB"])
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    with open(os.environ["ECO_BOX"]) as source:
        x1, y1, x2, y2 = map(int, source.read().split())
    output = os.environ["ECO_MARKERS"]
    if os.path.exists(output):
        os.remove(output)
    if block.getGCellGrid() is None:
        fail("the database has no gcell grid for the rule check")
    design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {output} -marker_name eco")
    if not os.path.exists(output):
        fail(f"the rule check wrote no {output}")
    markers = read_markers(output, scale)
    print(f"markers in the change's box: {len(markers)}", flush=True)
    base = os.environ.get("ECO_BASE_MARKERS", "")
    if not base:
        return
    known = {(rule, layer, box) for rule, layer, box, _ in read_markers(base, scale)}
    touched = {name.replace("\\", "") for name in touched_names()}
    new = [marker for marker in markers if marker[:3] not in known and set(marker[3]) & touched]
    stray = [marker for marker in markers if marker[:3] not in known and not set(marker[3]) & touched]
    for rule, layer, box, nets in new + stray:
        print(f"new marker: {rule} on {layer} at {[value / scale for value in box]} between {', '.join(nets)}")
    if stray:
        fail(f"{len(stray)} new markers touch no changed net")
    if not new:
        print("pass: no new marker in the change's box", flush=True)
        return
    spacing = round(0.02 * scale)
    with open(os.environ["ECO_BLOCKAGES"], "a") as out:
        for rule, layer, (bx1, by1, bx2, by2), nets in new:
            out.write(f"{layer} {bx1 - spacing} {by1 - spacing} {bx2 + spacing} {by2 + spacing}\n")
    sys.exit(3)


def footprint_case():
    """The footprint check on a bad input: an M1 wire added to the first
    touched net of a routed change must be found."""
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(os.environ["ECO_ROUTED_ODB"])
    block = design.getBlock()
    net = next(block.findNet(name) for name in touched_names() if block.findNet(name).getWire() is not None)
    faults_before = m1_footprint(net)[0]
    layer = block.getTech().findLayer("M1")
    pin = net.getITerms()[0]
    box = pin.getBBox()
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(box.xCenter(), box.yMin())
    encoder.addPoint(box.xCenter(), box.yMin() - 400)
    encoder.end()
    faults = m1_footprint(net)[0]
    print(f"net {net.getName()}: M1 faults before {len(faults_before)}, after the added wire {len(faults)}: {faults[:2]}")
    if len(faults) <= len(faults_before):
        fail("the footprint check missed an M1 wire added to the change")
    print("pass: the footprint check finds the added M1 wire", flush=True)


if __name__ == "__main__":
    {"scratch": scratch, "splice": splice, "drc": drc, "footprint_case": footprint_case}[os.environ["ECO_STEP"]]()
