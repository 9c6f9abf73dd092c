# Bad inputs for the two shape comparisons of flow/dgb_top/held_route.py, each of which must make it stop:
# 1. hold(): a wire through a block via that bears a technology via's name, so that the special box is made
#    of the other via and its shapes differ from the wire's.
# 2. copy_wire(): a copy step that draws the wire's M3 segment 1 um short, in place of dbWire.append. The
#    append itself gave the same shapes even into a database whose block vias had other ids or lacked the
#    wire's via, so the fault is put into the copy step.
# A good wire must pass both. Run with openroad -python; DGB_HELD_ROUTE_PY names the script under test.

import importlib.util
import os
import sys

import odb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
REAL_WIRE_CREATE = odb.dbWire_create
TECH_LEF = f"{FLOW_HOME}/platforms/asap7/lef/asap7_tech_1x_201209.lef"

spec = importlib.util.spec_from_file_location("held_route", os.environ.get("DGB_HELD_ROUTE_PY", "flow/dgb_top/held_route.py"))
held_route = importlib.util.module_from_spec(spec)
spec.loader.exec_module(held_route)


def new_block(name, block_vias):
    """A database with the technology, one block, two nets, and the named block vias in that order."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, TECH_LEF)
    tech = db.getTech()
    chip = odb.dbChip_create(db, tech)
    block = odb.dbBlock_create(chip, name)
    block.setDieArea(odb.Rect(0, 0, 20000, 20000))
    for via_name, size in block_vias:
        via = odb.dbVia_create(block, via_name)
        for layer in ("M2", "V2", "M3"):
            odb.dbBox_create(via, tech.findLayer(layer), -size, -size, size, size)
    odb.dbNet_create(block, "a")
    odb.dbNet_create(block, "b")
    return db, block


def draw(net, via, end_y=4000):
    """An M2 segment, a via to M3, an M3 segment up to end_y."""
    tech = net.getBlock().getTech()
    wire = net.getWire() or REAL_WIRE_CREATE(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M2"), "ROUTED")
    encoder.addPoint(1000, 1008)
    encoder.addPoint(3000, 1008)
    if isinstance(via, odb.dbTechVia):
        encoder.addTechVia(via)
    else:
        encoder.addVia(via)
    encoder.addPoint(3000, end_y)
    encoder.end()


def stops(action):
    try:
        action()
    except SystemExit as stop:
        return stop.code not in (0, None)
    return False


results = []

# hold(): the good wire, through the technology's VIA23, passes
db, block = new_block("good_hold", [])
draw(block.findNet("a"), block.getTech().findVia("VIA23"))
results.append(("hold, technology via", not stops(lambda: held_route.hold(block.findNet("a")))))

# hold(): a block via named VIA23, larger than the technology's, must stop it
db, block = new_block("bad_hold", [("VIA23", 40)])
draw(block.findNet("a"), block.findVia("VIA23"))
results.append(("hold, block via named as a technology via", stops(lambda: held_route.hold(block.findNet("a")))))

# copy_wire(): the same block vias in both databases passes
source_db, source = new_block("source", [("via_small", 20), ("via_large", 40)])
draw(source.findNet("a"), source.findVia("via_large"))
target_db, target = new_block("target", [("via_small", 20), ("via_large", 40)])
results.append(("copy, same via ids", not stops(lambda: held_route.copy_wire(source.findNet("a"), target.findNet("a")))))

# copy_wire(): a copy step that draws a shorter wire must stop it
class ShortCopy:
    """Stands in for the dbWire that copy_wire makes: append() draws the source wire with its M3 segment
    1 um short."""

    def __init__(self, net):
        self.net = net

    def append(self, source_wire):
        draw(self.net, self.net.getBlock().findVia("via_large"), end_y=3000)


real_create = REAL_WIRE_CREATE


def short_create(net):
    return ShortCopy(net)


target_db, target = new_block("target", [("via_small", 20), ("via_large", 40)])
held_route.odb.dbWire_create = short_create
try:
    results.append(("copy, wire drawn short", stops(lambda: held_route.copy_wire(source.findNet("a"), target.findNet("a")))))
finally:
    held_route.odb.dbWire_create = real_create

failed = [name for name, ok in results if not ok]
for name, ok in results:
    print(f"{'PASS' if ok else 'FAIL'}  {name}")
print(f"held route cases: {len(results) - len(failed)} of {len(results)} as expected")
# openroad -python reports a SystemExit as an error whatever its code, so the status is set directly
sys.stdout.flush()
os._exit(1 if failed else 0)
