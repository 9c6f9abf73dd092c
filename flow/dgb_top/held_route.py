# Route a few nets of the routed top with every other wire held where it lies
#
# The detailed router, run on the routed top, routes the whole die again and moves the wires of nets that the
# ECO did not touch (runs/top_eco_01.rst: 132 violations, most of them clock tree nets against the rails). Here
# it sees only the nets to be routed:
#
# 1. A scratch copy of the database turns every other net into a special net whose wires, vias and patches
#    become special boxes of the same shapes, which the global and detailed routers treat as fixed.
# 2. The global and detailed routers route the listed nets in that copy.
# 3. Each routed net's wire is copied, opcode by opcode, into the database that is written, in which no
#    other wire has changed. Both copies are compared shape by shape.
#
# Environment: DGB_HELD_IN (database), DGB_HELD_NETS (file, one net name a line), DGB_HELD_OUT (database
# written), DGB_HELD_REPORTS (folder of the router's reports), NUM_CORES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, and DGB_HELD_END_ITER (last detailed route iteration, default 64).

import os
import sys
import time

import odb
from openroad import Design, Tech


def info(message):
    print(f"[INFO FLW-0960] held route: {message}", flush=True)


def fail(message):
    print(f"[ERROR FLW-0961] held route: {message}", flush=True)
    sys.exit(1)


def xy(point):
    if isinstance(point, (list, tuple)):
        return int(point[0]), int(point[1])
    return point.x(), point.y()


def wire_shapes(wire):
    """Shapes of a regular wire: (layer, box) for wires and patches, (via name, origin, box) for vias."""
    shapes = []
    if wire is None:
        return shapes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                shapes.append(("via", via.getName(), *xy(item.point), box))
            else:
                shapes.append(("wire", shape.getTechLayer().getName(), box))
    return shapes


def special_shapes(net):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName(), *xy(box.getViaXY()), rect))
            else:
                shapes.append(("wire", box.getTechLayer().getName(), rect))
    return shapes


def hold(net):
    """Turn a routed net into a special net of the same shapes."""
    wire = net.getWire()
    shapes = wire_shapes(wire)
    swire = odb.dbSWire_create(net, "ROUTED")
    block = net.getBlock()
    tech = block.getTech()
    for shape in shapes:
        if shape[0] == "via":
            _, name, x, y, _ = shape
            via = tech.findVia(name) or block.findVia(name)
            odb.dbSBox_create(swire, via, x, y, "NONE")
        else:
            _, layer, (x0, y0, x1, y1) = shape
            odb.dbSBox_create(swire, tech.findLayer(layer), x0, y0, x1, y1, "NONE")
    odb.dbWire_destroy(wire)
    net.clearGuides()
    net.setSpecial()
    if sorted(special_shapes(net)) != sorted(shapes):
        fail(f"{net.getName()}: the special boxes differ from the wire's shapes")
    return len(shapes)


def copy_wire(source_net, target_net):
    """Copy the wire of source_net, from the scratch database, onto target_net.

    Both databases come from one file, so that their layers, vias, instance terminals and nets have the same
    ids; the vias that the router made in the scratch database are copied first, in the order of their ids.
    dbWire.append then copies the wire's opcodes and operands, and the two wires are compared shape by shape.
    """
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    wire = odb.dbWire_create(target_net)
    wire.append(source_net.getWire())
    if sorted(wire_shapes(target_net.getWire())) != sorted(wire_shapes(source_net.getWire())):
        fail(f"{source_net.getName()}: the copied wire differs from the routed one")


def copy_vias(source_block, target_block):
    """Copy the vias that the router made, so that each has the same id in both databases."""
    source_vias = sorted(source_block.getVias(), key=lambda via: via.getId())
    target_count = len(list(target_block.getVias()))
    for via in source_vias[target_count:]:
        copied = odb.dbVia_copy(target_block, via)
        if copied.getId() != via.getId() or copied.getName() != via.getName():
            fail(f"via {via.getName()} copied with id {copied.getId()}, not {via.getId()}")
    for source, target in zip(source_vias, sorted(target_block.getVias(), key=lambda via: via.getId())):
        if source.getName() != target.getName():
            fail(f"via {source.getId()} is {source.getName()} in the scratch database, {target.getName()} here")
    return len(source_vias) - target_count


def clear_access_points(block):
    """Drop the access points that the full route stored: the router's writer crashed on them
    (odb::dbITerm::setAccessPoint) when it stored those of the new route."""
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            iterm.clearPrefAccessPoints()
    for point in list(block.getAccessPoints()):
        odb.dbAccessPoint_destroy(point)


def main():
    start = time.time()
    in_db = os.environ["DGB_HELD_IN"]
    out_db = os.environ["DGB_HELD_OUT"]
    reports = os.environ["DGB_HELD_REPORTS"]
    end_iter = int(os.environ.get("DGB_HELD_END_ITER", "64"))
    with open(os.environ["DGB_HELD_NETS"]) as names:
        routed = sorted({line.strip() for line in names if line.strip()})
    if not routed:
        fail("no nets to route")

    # Scratch copy, in which the router works
    tech = Tech()
    design = Design(tech)
    design.readDb(in_db)
    scratch = design.getBlock()
    missing = [name for name in routed if scratch.findNet(name) is None]
    if missing:
        fail(f"nets not in the database: {' '.join(missing[:10])}")
    routed_set = set(routed)
    held_nets = 0
    held_shapes = 0
    for net in scratch.getNets():
        if net.getName() in routed_set:
            wire = net.getWire()
            if wire is not None:
                odb.dbWire_destroy(wire)
            net.clearGuides()
            continue
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            net.clearGuides()
            continue
        if net.getWire() is None:
            if net.getITermCount() + net.getBTermCount() > 1:
                fail(f"{net.getName()} has no wire and is not listed to be routed")
            continue
        held_shapes += hold(net)
        held_nets += 1
    info(f"{held_nets} nets held as special wiring ({held_shapes} shapes), {len(routed)} nets to route "
         f"({time.time() - start:.0f} s)")

    clear_access_points(scratch)
    if os.path.exists(f"{reports}/held_route_drc.rpt"):
        os.remove(f"{reports}/held_route_drc.rpt")
    threads = os.environ.get("NUM_CORES", "4")
    layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
    for command in [
        f"set_thread_count {threads}",
        f"set_routing_layers -signal {layers}",
        f"global_route -allow_congestion -guide_file {reports}/held_route.guide "
        f"-congestion_report_file {reports}/held_congestion.rpt -verbose",
        f"detailed_route -output_drc {reports}/held_route_drc.rpt -droute_end_iter {end_iter} -verbose 1",
    ]:
        info(command)
        design.evalTclString(command)
    if not os.path.exists(f"{reports}/held_route_drc.rpt"):
        fail("the detailed router wrote no violation report")
    with open(f"{reports}/held_route_drc.rpt") as report:
        violations = sum(1 for line in report if line.startswith("violation type"))
    info(f"detailed route left {violations} violations ({time.time() - start:.0f} s)")

    # The database that is written: the input with only the routed nets' wires replaced
    keep_db = odb.dbDatabase.create()
    odb.read_db(keep_db, in_db)
    keep = keep_db.getChip().getBlock()
    new_vias = copy_vias(scratch, keep)
    unrouted = []
    for name in routed:
        source = scratch.findNet(name)
        if source.getWire() is None:
            unrouted.append(name)
            continue
        copy_wire(source, keep.findNet(name))
    if unrouted:
        fail(f"{len(unrouted)} nets have no wire after routing: {' '.join(unrouted[:10])}")
    odb.write_db(keep_db, out_db)
    info(f"{len(routed)} wires and {new_vias} new vias copied into {out_db}, {violations} violations ({time.time() - start:.0f} s)")


main()
