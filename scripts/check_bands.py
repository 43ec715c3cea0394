import argparse
import re
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    print("check_bands: the odb module is missing, run the script with openroad -python")
    sys.exit(2)

PROJECT = Path(__file__).resolve().parent.parent
RESULTS = PROJECT / "build/flow/results/asap7/basilisk_prs/base"
STAGES = ["6_final.odb", "5_route.odb", "4_cts.odb", "3_place.odb"]
PLAN = PROJECT / "build/flow/plan/floorplan.tcl"
LAYER = "M7"
LISTED = 5                  # offending shapes printed per band and kind


def stop(message):
    print(f"check_bands: {message}")
    sys.exit(2)


parser = argparse.ArgumentParser()
parser.add_argument("--odb", help="database to check (default: the latest stage)")
parser.add_argument("--plan", default=str(PLAN), help="footprint script written by flow/floorplan.py")
args = parser.parse_args()

# BANDS FROM THE PLAN
# floorplan.py reserves each band with an M7 obstruction over the full die
# height, written under its own heading of the footprint script.
plan = Path(args.plan)
if not plan.is_file():
    stop(f"{plan} not found")
bands = []
section = False
for line in plan.read_text().splitlines():
    if line.startswith("#"):
        section = line.strip() == "# RESERVED M7 BANDS"
        continue
    if not section or not line.strip():
        continue
    found = re.fullmatch(r"odb::dbObstruction_create \$block \[\$tech findLayer (\w+)\] (\d+) (\d+) (\d+) (\d+)",
                         line.strip())
    if not found:
        stop(f"unparsed line in the band section of {plan}: {line.strip()}")
    if found.group(1) != LAYER:
        stop(f"a band in {plan} is on {found.group(1)}, not {LAYER}")
    bands.append(tuple(int(value) for value in found.groups()[1:]))
if not bands:
    stop(f"{plan} has no reserved {LAYER} bands")
bands.sort()

# DATABASE
if args.odb:
    path = Path(args.odb)
else:
    found = [RESULTS / stage for stage in STAGES if (RESULTS / stage).is_file()]
    if not found:
        stop(f"no placed or routed database in {RESULTS}")
    path = found[0]
if not path.is_file():
    stop(f"{path} not found")
database = odb.dbDatabase.create()
odb.read_db(database, str(path))
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    stop(f"{path} holds no block")
block = chip.getBlock()
tech = database.getTech()
layer = tech.findLayer(LAYER)
if layer is None:
    stop(f"the technology has no {LAYER}")
dbu = block.getDbUnitsPerMicron()
print(f"check_bands: {path}")


def um(value):
    return f"{value / dbu:.3f}"


def box_text(x1, y1, x2, y2):
    return f"({um(x1)} {um(y1)}) ({um(x2)} {um(y2)})"


# Touching a band's edge is allowed, overlapping it is not
def band_of(x1, y1, x2, y2):
    for index, (left, bottom, right, top) in enumerate(bands):
        if x1 < right and x2 > left and y1 < top and y2 > bottom:
            return index
    return None


found = [{"wire": [], "via": [], "strap": [], "pin": [], "cell": [], "fill": []} for _ in bands]


totals = {kind: 0 for kind in found[0]}


def record(kind, x1, y1, x2, y2, owner):
    totals[kind] += 1
    index = band_of(x1, y1, x2, y2)
    if index is not None:
        found[index][kind].append(f"{owner} {box_text(x1, y1, x2, y2)}")


def touches_layer(via):
    return layer in (via.getBottomLayer(), via.getTopLayer())


# ROUTED WIRES AND VIAS
wire_shapes = 0
path_iterator = odb.dbWirePathItr()
wire_path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None:
        continue
    path_iterator.begin(wire)
    while path_iterator.getNextPath(wire_path):
        while path_iterator.getNextShape(path_shape):
            shape = path_shape.shape
            wire_shapes += 1
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                if via is not None and touches_layer(via):
                    record("via", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                           f"{net.getName()} {via.getName()}")
            elif shape.getTechLayer() == layer:
                record("wire", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), net.getName())

# SUPPLY AND OTHER SPECIAL WIRING
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                if via is not None and touches_layer(via):
                    record("via", box.xMin(), box.yMin(), box.xMax(), box.yMax(), f"{net.getName()} {via.getName()}")
            elif box.getTechLayer() == layer:
                record("strap", box.xMin(), box.yMin(), box.xMax(), box.yMax(), net.getName())

# BLOCK PINS
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer() == layer:
                record("pin", box.xMin(), box.yMin(), box.xMax(), box.yMax(), bterm.getName())

# CELL AND MACRO GEOMETRY
# Only masters that draw on the layer are expanded.
def draws_on_layer(master):
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() == layer or (box.isVia() and box.getTechVia() and touches_layer(box.getTechVia())):
                    return True
    for box in master.getObstructions():
        if box.getTechLayer() == layer or (box.isVia() and box.getTechVia() and touches_layer(box.getTechVia())):
            return True
    return False


drawing = {master.getName() for library in database.getLibs() for master in library.getMasters()
           if draws_on_layer(master)}
shape_iterator = odb.dbInstShapeItr(True)
shape = odb.dbShape()
for inst in block.getInsts():
    if inst.getMaster().getName() not in drawing or not inst.isPlaced():
        continue
    shape_iterator.begin(inst, odb.dbInstShapeItr.ALL)
    while shape_iterator.next(shape):
        if shape.isVia():
            continue
        if shape.getTechLayer() == layer:
            record("cell", shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(),
                   f"{inst.getName()} ({inst.getMaster().getName()})")

# FILL
for fill in block.getFills():
    if fill.getTechLayer() == layer:
        box = fill.getRect()
        record("fill", box.xMin(), box.yMin(), box.xMax(), box.yMax(), "fill")

# RESERVATIONS IN THE DATABASE
obstructions = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                      for box in (obstruction.getBBox() for obstruction in block.getObstructions())
                      if box.getTechLayer() == layer)

# REPORT
tracks = block.findTrackGrid(layer)
track_x = tracks.getGridX() if tracks else []
failures = 0
print(f"{len(bands)} bands from {plan}, {wire_shapes} routed shapes read, {len(drawing)} masters draw on {LAYER}")
print(f"{LAYER} shapes anywhere: " + ", ".join(f"{kind}s {count}" for kind, count in totals.items()))
for index, (left, bottom, right, top) in enumerate(bands):
    count = sum(1 for x in track_x if left <= x <= right)
    reserved = (left, bottom, right, top) in obstructions
    kinds = found[index]
    total = sum(len(items) for items in kinds.values())
    ok = total == 0 and reserved
    failures += not ok
    summary = ", ".join(f"{kind}s {len(items)}" for kind, items in kinds.items())
    print(f"{'PASS' if ok else 'FAIL'} band {index}: x {um(left)}-{um(right)} um, y {um(bottom)}-{um(top)} um, "
          f"{count} tracks, obstruction {'present' if reserved else 'MISSING'}: {summary}")
    for kind, items in kinds.items():
        for item in items[:LISTED]:
            print(f"    {kind} {item}")
        if len(items) > LISTED:
            print(f"    ... {len(items) - LISTED} more {kind}s")

if any(band not in obstructions for band in bands):
    print(f"{LAYER} obstructions in the database: "
          + (", ".join(f"x {um(left)}-{um(right)}" for left, _, right, _ in obstructions) or "none")
          + "; the plan and the database may come from different floorplan runs")
if failures:
    print(f"BANDS FAIL: {failures} of {len(bands)} bands")
    sys.exit(1)
print("BANDS PASS")
