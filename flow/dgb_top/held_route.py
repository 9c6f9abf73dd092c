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
# The router does not apply the corner, end-of-line and some spacing rules between its wires and special
# shapes as it does between two routed nets: on route 13 it reported 0 violations where sign-off's routing
# check found 10 (runs/top_eco_02.rst). So the route runs in rounds. After each, flow/dgb_top/held_check.tcl
# runs sign-off's checker on the written database around the listed nets. Each marker that names a listed
# net becomes a routing obstruction in the next round's scratch copy, one pitch wider than the marker on each
# side and cut back from the listed nets' ports and partition pins. A marker within a pitch of such a
# terminal gets no obstruction, and its other signal nets join the list instead, so that the router sees
# both sides. Every listed net is then routed again from the input. The rounds end when the checker finds
# no marker on a listed net, when a round adds neither an obstruction nor a net, or after DGB_HELD_ROUNDS
# rounds. The last round's database is kept, its list is written to held_nets.txt, and any marker left is
# reported for sign-off and make top-route-check to fail on.
#
# Environment: DGB_HELD_IN (database), DGB_HELD_NETS (file, one net name a line), DGB_HELD_OUT (database
# written), DGB_HELD_REPORTS (folder of the router's and checker's reports), NUM_CORES, MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, DGB_HELD_END_ITER (last detailed route iteration, default 64) and DGB_HELD_ROUNDS
# (default 6). Each round runs in an openroad process of its own, with DGB_HELD_ROUND, DGB_HELD_OBS and
# DGB_HELD_UNPLACED set.

import os
import re
import shutil
import subprocess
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


def terminal_boxes(block, routed_set, layer):
    """Shapes on layer of the routed nets' ports and of their pins on blocks (partitions)."""
    boxes = []
    for name in routed_set:
        net = block.findNet(name)
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    if box.getTechLayer().getName() == layer:
                        boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().isBlock():
                bbox = iterm.getBBox()
                boxes.append((bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()))
    return boxes


def subtract(box, cut):
    """box minus cut, as up to four rectangles whose union is the difference."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    pieces = [(x0, y0, min(x1, c0), y1), (max(x0, c1), y0, x1, y1),
              (x0, y0, x1, min(y1, d0)), (x0, max(y0, d1), x1, y1)]
    return [p for p in pieces if p[2] > p[0] and p[3] > p[1]]


def add_obstructions(block, routed_set):
    """Routing obstructions in the scratch copy at the places named in DGB_HELD_OBS (layer x0 y0 x1 y1 in
    um), a pitch wider on each side, less the routed nets' terminals and a pitch around them. A place within
    a pitch of such a terminal gets none and is written to DGB_HELD_UNPLACED."""
    path = os.environ.get("DGB_HELD_OBS", "")
    if not path:
        return 0
    tech = block.getTech()
    count = 0
    unplaced = open(os.environ["DGB_HELD_UNPLACED"], "w")
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 5:
                fail(f"obstruction line not understood: {line.strip()}")
            layer = tech.findLayer(fields[0])
            if layer is None:
                fail(f"obstruction on unknown layer {fields[0]}")
            pitch = layer.getPitch() or layer.getUpperLayer().getPitch()
            dbu = tech.getDbUnitsPerMicron()
            x0, y0, x1, y1 = (int(round(float(v) * dbu)) for v in fields[1:])
            pieces = [(x0 - pitch, y0 - pitch, x1 + pitch, y1 + pitch)]
            near_terminal = False
            for (a, b, c, d) in terminal_boxes(block, routed_set, fields[0]):
                keep = (a - pitch, b - pitch, c + pitch, d + pitch)
                if x0 <= keep[2] and x1 >= keep[0] and y0 <= keep[3] and y1 >= keep[1]:
                    near_terminal = True
                pieces = [piece for p in pieces for piece in subtract(p, keep)]
            if near_terminal:
                info(f"obstruction {line.strip()} lies within a pitch of a routed net's terminal; not placed")
                unplaced.write(line)
                continue
            for (a, b, c, d) in pieces:
                odb.dbObstruction_create(block, layer, a, b, c, d)
                count += 1
    unplaced.close()
    return count


def route_round():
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
    obstructions = add_obstructions(scratch, routed_set)
    info(f"{obstructions} routing obstructions added in the scratch copy")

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


MARKER_BOX = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def read_markers(report, routed_set):
    """The markers of the checker's report that name a listed net: (layer, x0, y0, x1, y1, type, nets)."""
    markers = set()
    with open(report) as lines:
        text = lines.read()
    for part in re.split(r"(?=violation type:)", text):
        if not part.strip():
            continue
        if not part.startswith("violation type:"):
            fail(f"checker report text not understood: {part[:200]!r}")
        names = {name.replace("\\", "") for name in re.findall(r"net:(\S+)", part)}
        if not names & routed_set:
            continue
        box = MARKER_BOX.search(part)
        if box is None:
            fail(f"checker marker without a box: {part[:300]!r}")
        kind = part.splitlines()[0].split(":", 1)[1].strip()
        markers.add((box.group(5), *box.group(1, 2, 3, 4), kind, " ".join(sorted(names))))
    return markers


def run(command, env):
    info(" ".join(command))
    status = subprocess.call(command, env=env)
    if status:
        fail(f"{os.path.basename(command[-1])} ended with status {status}")


def main():
    if os.environ.get("DGB_HELD_ROUND"):
        route_round()
        return
    start = time.time()
    reports = os.environ["DGB_HELD_REPORTS"]
    rounds = int(os.environ.get("DGB_HELD_ROUNDS", "6"))
    threads = os.environ.get("NUM_CORES", "4")
    openroad = shutil.which("openroad")
    if openroad is None:
        fail("openroad is not on PATH")
    here = os.path.dirname(os.path.abspath(__file__))
    with open(os.environ["DGB_HELD_NETS"]) as names:
        listed = [line.strip() for line in names if line.strip()]
    routed_set = {name.replace("\\", "") for name in listed}
    obstructions = []
    for round_number in range(1, rounds + 1):
        nets_path = f"{reports}/held_nets_{round_number}.txt"
        with open(nets_path, "w") as out:
            out.writelines(name + "\n" for name in listed)
        obs_path = f"{reports}/held_obstructions_{round_number}.txt"
        with open(obs_path, "w") as out:
            out.writelines(" ".join(marker[:5]) + "\n" for marker in obstructions)
        unplaced_path = f"{reports}/held_unplaced_{round_number}.txt"
        run([openroad, "-python", "-no_init", "-no_splash", "-threads", threads, os.path.abspath(__file__)],
            dict(os.environ, DGB_HELD_ROUND=str(round_number), DGB_HELD_NETS=nets_path, DGB_HELD_OBS=obs_path,
                 DGB_HELD_UNPLACED=unplaced_path))
        check = f"{reports}/held_check_{round_number}.rpt"
        marker_nets = f"{reports}/held_marker_nets_{round_number}.txt"
        run([openroad, "-no_init", "-no_splash", "-threads", threads, "-exit", f"{here}/held_check.tcl"],
            dict(os.environ, DGB_HELD_NETS=nets_path, DGB_HELD_CHECK=check, DGB_HELD_MARKER_NETS=marker_nets))
        markers = read_markers(check, routed_set)
        info(f"round {round_number}: {len(listed)} nets, {len(obstructions)} obstructions, {len(markers)} markers "
             f"on listed nets ({time.time() - start:.0f} s)")
        for marker in sorted(markers):
            info(f"  {marker[5]} on {marker[0]} at {marker[1]} {marker[2]} {marker[3]} {marker[4]} um: {marker[6]}")
        if not markers:
            info(f"clean after round {round_number}")
            break

        # An obstruction for each new marker, and where one could not be placed beside a routed net's
        # terminal, the other signal nets of the marker join the route
        placed = {" ".join(marker[:5]) for marker in obstructions}
        new_obstructions = sorted(marker for marker in markers if " ".join(marker[:5]) not in placed)
        with open(unplaced_path) as lines:
            unplaced = {line.strip() for line in lines if line.strip()}
        with open(marker_nets) as lines:
            signal_nets = {line.strip().replace("\\", "") for line in lines if line.strip()}
        partners = set()
        for marker in markers:
            if " ".join(marker[:5]) in unplaced:
                partners |= (set(marker[6].split()) & signal_nets) - routed_set
        if not new_obstructions and not partners:
            break
        obstructions.extend(new_obstructions)
        listed.extend(sorted(partners))
        routed_set |= partners
        if partners:
            info(f"nets joining the route: {' '.join(sorted(partners))}")
    with open(f"{reports}/held_nets.txt", "w") as out:
        out.writelines(name + "\n" for name in listed)
    if markers:
        print(f"[WARNING FLW-0967] held route: {len(markers)} markers on listed nets after round {round_number}; "
              "the last round's database is kept for sign-off to judge", flush=True)


if __name__ == "__main__":
    main()
