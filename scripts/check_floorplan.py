import os
import re
import sys

import odb

# TARGETS
UTILIZATION = 52.0          # percent, cells of the synthesized netlist and macros over core
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5                # die width over height
ASPECT_TOLERANCE = 0.002
TOP_SIGNAL_LAYER = "M7"
SUPPLY_PIN_LAYER = "M9"
EDGE_PINS = [("west", r"bp_", {"M4", "M6"}), ("east", r"m_axi_", {"M4", "M6"})]
SOUTH_LAYERS = {"M5"}
COLOR_MACROS = 8
MASK_MACROS = 2
ROW_TO_CORE_TOP = 3.0       # um, largest gap between the macro row and the core's top
MIN_CHANNEL = 4.0           # um, free space in front of macro pins
MIN_KEEPOUT = 1.0           # um, around each macro
MAX_BACK_GAP = 0.5          # um, between the backs of neighbouring macros
M7_RESERVED = 1 / 3
M7_BANDS = 4
CLOCK_CHAINS = 15
PCLK_CHAIN = 15

env = os.environ
results = env["RESULTS_DIR"]
placed_path = env.get("CHECK_ODB", os.path.join(results, "3_place.odb"))
synth_path = os.path.join(results, "1_synth.odb")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def load(path):
    if not os.path.exists(path):
        print(f"FAIL input: {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


placed_db = load(placed_path)
synth_db = load(synth_path)
block = placed_db.getChip().getBlock()
tech = placed_db.getTech()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def area(master):
    return um(master.getWidth()) * um(master.getHeight())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


die = block.getDieArea()
core = block.getCoreArea()

# OUTLINE AND UTILIZATION
aspect = die.dx() / die.dy()
report("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
       f"die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, width over height {aspect:.4f}")

synth_block = synth_db.getChip().getBlock()
cells = sum(area(inst.getMaster()) for inst in synth_block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(area(inst.getMaster()) for inst in synth_block.getInsts() if inst.getMaster().isBlock())
utilization = 100 * (cells + macro_area) / (um(core.dx()) * um(core.dy()))
report("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
       f"{utilization:.2f}% ({cells:.0f} um2 of cells and {macro_area:.0f} um2 of macros "
       f"in {um(core.dx()) * um(core.dy()):.0f} um2 of core)")

# MACRO ROW
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
color = {}
mask = {}
for inst in macros:
    found = re.search(r"u_color_(\d)_(\d)/", inst.getName())
    if found:
        color[(int(found.group(1)), int(found.group(2)))] = inst
    found = re.search(r"u_mask_(\d)/", inst.getName())
    if found:
        mask[int(found.group(1))] = inst
report("macro count", len(color) == COLOR_MACROS and len(mask) == MASK_MACROS and len(macros) == len(color) + len(mask),
       f"{len(color)} color and {len(mask)} mask macros of {len(macros)}")

orientations = {inst.getName(): inst.getOrient() for inst in macros}
report("macro orientation", all(orient in ("R0", "MY") for orient in orientations.values()),
       ", ".join(sorted({f"{orient}" for orient in orientations.values()})))


def pin_side(inst):
    # Pins of the kit's macros are on the west edge, so MY puts them east.
    return "east" if inst.getOrient() == "MY" else "west"


tops = {um(inst.getBBox().yMax()) for inst in color.values()}
tops.add(um(max((inst.getBBox().yMax() for inst in mask.values()), default=0)))
row_top = max(tops)
report("macro row", max(tops) - min(tops) < 0.01 and um(core.yMax()) - row_top <= ROW_TO_CORE_TOP,
       f"tops at {sorted(tops)} um, core top {um(core.yMax()):.3f} um")

pairs_ok = True
details = []
for (buffer, position), inst in color.items():
    if buffer != 0 or (1, position) not in color:
        continue
    west, east = inst, color[(1, position)]
    channel = um(east.getBBox().xMin() - west.getBBox().xMax())
    ok = pin_side(west) == "east" and pin_side(east) == "west" and channel >= MIN_CHANNEL
    pairs_ok &= ok
    details.append(f"position {position} channel {channel:.2f} um")
report("channels", pairs_ok and len(details) == COLOR_MACROS // 2, ", ".join(details))

mask_boxes = sorted((inst.getBBox() for inst in mask.values()), key=lambda box: box.yMin())
stacked = (len(mask_boxes) == 2 and mask_boxes[0].xMin() == mask_boxes[1].xMin()
           and mask_boxes[0].yMax() <= mask_boxes[1].yMin()
           and len({pin_side(inst) for inst in mask.values()}) == 1)
gap = um(mask_boxes[1].yMin() - mask_boxes[0].yMax()) if len(mask_boxes) == 2 else 0
report("mask column", stacked, f"two mask macros stacked {gap:.3f} um apart with their pins on one side")


# MACRO SPACING
# Every pin shape of a macro must stand a wide-metal spacing from each
# other macro's obstruction on its layer, since the obstructions are as wide
# as the macros. Abutting macros pass only where no pin lies that close to
# the shared edge.
def wide_spacing(layer):
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(layer.getWidth() * 1000, layer.getWidth() * 1000)
    return layer.getSpacing()


def place_box(inst, box):
    outline = inst.getBBox()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    x_low, x_high, y_low, y_high = box.xMin(), box.xMax(), box.yMin(), box.yMax()
    if inst.getOrient() in ("MY", "R180"):
        x_low, x_high = width - x_high, width - x_low
    if inst.getOrient() in ("MX", "R180"):
        y_low, y_high = height - y_high, height - y_low
    return odb.Rect(outline.xMin() + x_low, outline.yMin() + y_low, outline.xMin() + x_high, outline.yMin() + y_high)


def placed_shapes(inst, obstructions):
    boxes = []
    if obstructions:
        sources = inst.getMaster().getObstructions()
    else:
        sources = [box for mterm in inst.getMaster().getMTerms() for mpin in mterm.getMPins()
                   for box in mpin.getGeometry()]
    for box in sources:
        layer = box.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        boxes.append((layer, place_box(inst, box)))
    return boxes


def distance(a, b):
    dx = max(a.xMin() - b.xMax(), b.xMin() - a.xMax(), 0)
    dy = max(a.yMin() - b.yMax(), b.yMin() - a.yMax(), 0)
    return max(dx, dy) if min(dx, dy) == 0 else (dx * dx + dy * dy) ** 0.5


close = []
for inst in macros:
    pins = placed_shapes(inst, False)
    reach = max((wide_spacing(layer) for layer, _ in pins), default=0)
    box = inst.getBBox()
    for other in macros:
        if other is inst:
            continue
        other_box = other.getBBox()
        if distance(box, other_box) >= reach:
            continue
        if overlaps(box, other_box):
            close.append((0.0, inst.getName(), other.getName(), "outline"))
            continue
        for obstruction_layer, obstruction in placed_shapes(other, True):
            for layer, pin in pins:
                if layer.getName() != obstruction_layer.getName():
                    continue
                gap = distance(pin, obstruction)
                if gap < wide_spacing(layer):
                    close.append((um(gap), inst.getName(), other.getName(), layer.getName()))
close.sort()
for pair in sorted({(first, second) for _, first, second, _ in close}):
    shapes = [entry for entry in close if (entry[1], entry[2]) == pair]
    print(f"  {pair[0]} to {pair[1]}: {len(shapes)} pin shapes, closest {shapes[0][0] * 1000:.0f} nm on {shapes[0][3]}")
report("macro spacing", not close,
       f"{len(close)} pin shapes closer than the wide-metal spacing to another macro"
       + (f" (closest {close[0][0] * 1000:.0f} nm, {close[0][1]} {close[0][3]} to {close[0][2]})" if close else ""))

# Every pin side faces a channel, and every back faces another back or ends the row.
row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
faces_ok = True
for inst in row:
    box = inst.getBBox()
    neighbours = [other.getBBox() for other in row if other is not inst
                  and other.getBBox().yMax() > box.yMin() and other.getBBox().yMin() < box.yMax()]
    east_gap = min((other.xMin() - box.xMax() for other in neighbours if other.xMin() >= box.xMax()), default=None)
    west_gap = min((box.xMin() - other.xMax() for other in neighbours if other.xMax() <= box.xMin()), default=None)
    front, back = (east_gap, west_gap) if pin_side(inst) == "east" else (west_gap, east_gap)
    if front is not None and um(front) < MIN_CHANNEL:
        faces_ok = False
        print(f"  {inst.getName()}: pins face a gap of {um(front):.2f} um")
    if back is not None and um(back) > MAX_BACK_GAP:
        faces_ok = False
        print(f"  {inst.getName()}: back stands {um(back):.2f} um from its neighbour")
report("back to back", faces_ok, f"pins face channels and backs stand at most {MAX_BACK_GAP} um apart")

grid = tech.getManufacturingGrid()
on_grid = all(inst.getBBox().xMin() % grid == 0 and inst.getBBox().yMin() % grid == 0 for inst in macros)
report("macro grid", on_grid, f"manufacturing grid {grid} dbu")

# KEEP-OUTS
halo_x = float(env["MACRO_ROWS_HALO_X"])
halo_y = float(env["MACRO_ROWS_HALO_Y"])
keepouts = []
for inst in macros:
    box = inst.getBBox()
    keepouts.append(odb.Rect(box.xMin() - int(halo_x * dbu), box.yMin() - int(halo_y * dbu),
                             box.xMax() + int(halo_x * dbu), box.yMax() + int(halo_y * dbu)))
intruders = [inst.getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()
             and any(overlaps(inst.getBBox(), keepout) for keepout in keepouts)]
report("keep-outs", min(halo_x, halo_y) >= MIN_KEEPOUT and not intruders,
       f"halo {halo_x} x {halo_y} um, {len(intruders)} cells inside"
       + (f" ({', '.join(intruders[:5])})" if intruders else ""))

# PINS
wrong_pins = []
sides = {"west": 0, "east": 0, "south": 0}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        if layers != {SUPPLY_PIN_LAYER}:
            wrong_pins.append(f"{name} on {sorted(layers)}")
        continue
    side, layers = next(((edge, allowed) for edge, pattern, allowed in EDGE_PINS if re.match(pattern, name)),
                        ("south", SOUTH_LAYERS))
    if not pins:
        wrong_pins.append(f"{name} not placed")
        continue
    for pin in pins:
        box = pin.getBBox()
        on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "south": box.yMin() == die.yMin()}[side]
        pin_layers = {shape.getTechLayer().getName() for shape in pin.getBoxes()}
        if not on_edge or not pin_layers <= layers:
            wrong_pins.append(f"{name} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) on {sorted(pin_layers)}")
    sides[side] += 1
report("pin sides", not wrong_pins,
       ", ".join(f"{count} {side}" for side, count in sides.items())
       + (f"; misplaced: {', '.join(wrong_pins[:5])}" if wrong_pins else ""))

# ROUTING LAYERS
layer_names = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]
top_index = layer_names.index(TOP_SIGNAL_LAYER)
setting_ok = (env.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER
              and layer_names.index(env.get("MIN_ROUTING_LAYER", "M1")) <= top_index)


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while True:
        operation = decoder.next()
        if operation == odb.dbWireDecoder.END_DECODE:
            return layers
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())


high_wires = 0
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
        if wire_layers(net.getWire()) & set(layer_names[top_index + 1:]):
            high_wires += 1
report("routing layers", setting_ok and high_wires == 0,
       f"flow routes {env.get('MIN_ROUTING_LAYER')} to {env.get('MAX_ROUTING_LAYER')}, "
       f"{high_wires} signal nets above {TOP_SIGNAL_LAYER}")

# RESERVED M7 BANDS
m7 = tech.findLayer("M7")
bands = sorted((obstruction.getBBox() for obstruction in block.getObstructions()
                if obstruction.getBBox().getTechLayer().getName() == "M7"), key=lambda box: box.xMin())
tracks = block.findTrackGrid(m7).getGridX()
band_tracks = [sum(1 for x in tracks if band.xMin() <= x <= band.xMax()) for band in bands]
row_left = min(inst.getBBox().xMin() for inst in macros) if macros else 0
row_right = max(inst.getBBox().xMax() for inst in macros) if macros else 0
band_ok = (len(bands) == M7_BANDS and len(set(band_tracks)) == 1
           and abs(sum(band_tracks) - len(tracks) * M7_RESERVED) <= M7_BANDS
           and all(band.xMin() > die.xMin() and band.xMax() < die.xMax() for band in bands)
           and all(band.yMin() <= die.yMin() and band.yMax() >= die.yMax() for band in bands)
           and all(band.xMin() >= row_left and band.xMax() <= row_right for band in bands))
report("M7 bands", band_ok,
       f"{len(bands)} bands of {band_tracks} tracks, {sum(band_tracks)} of {len(tracks)} M7 tracks, at "
       + ", ".join(f"{um(band.xMin()):.2f}-{um(band.xMax()):.2f}" for band in bands))


def via_layers(shape):
    via = shape.getTechVia() or shape.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()}


inside = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layers = via_layers(shape) if shape.isVia() else {shape.getTechLayer().getName()}
            if "M7" in layers and any(overlaps(shape, band) for band in bands):
                inside += 1
for bterm in block.getBTerms():
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            if shape.getTechLayer().getName() == "M7" and any(overlaps(shape, band) for band in bands):
                inside += 1
report("M7 bands free", inside == 0, f"{inside} supply or pin shapes on M7 inside a band")

# SCAN CHAINS
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(net):
    for _ in range(64):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return ""
        inst = source.getInst()
        follow = inst.findITerm("CLK")
        if follow is None:
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return ""
            follow = inputs[0]
        net = follow.getNet()
        if net is None:
            return ""
    return ""


def first_stage(inst):
    return re.match(r"meta(\\?\[\d+\\?\])?\$", inst.getName().split("/")[-1]) is not None


scan_flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
flops = [inst for inst in block.getInsts()
         if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
         and not inst.getMaster().getName().startswith("ICG")]
report("scan flops", len(scan_flops) == len(flops),
       f"{len(scan_flops)} scan flops of {len(flops)} flip-flops")

def buffer_output(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1 and not inst.getMaster().isSequential():
        return outputs[0].getNet()
    return None


# The flow buffers scan_en, so an SE pin may hang on any net of its buffer tree.
enable_tree = {block.findBTerm("scan_en").getNet().getName()}
frontier = [block.findBTerm("scan_en").getNet()]
while frontier:
    following = []
    for net in frontier:
        for iterm in net.getITerms():
            if not iterm.isInputSignal() or not iterm.getInst().getMaster().getName().startswith("BUF"):
                continue
            output = buffer_output(iterm.getInst())
            if output is not None and output.getName() not in enable_tree:
                enable_tree.add(output.getName())
                following.append(output)
    frontier = following
loose_enables = [name for name, inst in scan_flops.items()
                 if inst.findITerm("SE").getNet() is None or inst.findITerm("SE").getNet().getName() not in enable_tree]
report("scan enable", not loose_enables,
       f"{len(loose_enables)} scan flops with SE off scan_en and its {len(enable_tree) - 1} buffers")


def next_stop(net, port):
    # Hold strings may sit between two flops of a chain, or before its port,
    # and the ECO adds to those of the clock tree stage (r08: up to nine
    # buffers), so buffers are followed to any depth, each net once.
    frontier = [net]
    seen = {net.getName()}
    while frontier:
        following = []
        for current in frontier:
            if any(bterm.getName() == port for bterm in current.getBTerms()):
                return "port"
            scan_loads = [iterm.getInst() for iterm in current.getITerms()
                          if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
            if scan_loads:
                return scan_loads[0] if len(scan_loads) == 1 else None
            for iterm in current.getITerms():
                if iterm.isInputSignal():
                    output = buffer_output(iterm.getInst())
                    if output is not None and output.getName() not in seen:
                        seen.add(output.getName())
                        following.append(output)
        frontier = following
    return None


def follow_chain(index):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    chain = []
    seen = set()
    while net is not None:
        stop = next_stop(net, f"scan_out[{index}]")
        if stop == "port":
            return chain, True
        if stop is None or stop.getName() in seen:
            return chain, False
        seen.add(stop.getName())
        chain.append(stop)
        net = stop.findITerm("QN").getNet()
    return chain, False


chains = []
chain_problems = []
for index in range(CLOCK_CHAINS + 1):
    chain, complete = follow_chain(index)
    chains.append(chain)
    domain = "pclk" if index == PCLK_CHAIN else "clk"
    domains = {clock_port(inst.findITerm("CLK").getNet()) for inst in chain}
    if not complete:
        chain_problems.append(f"chain {index} does not reach scan_out[{index}]")
    if domains != {domain}:
        chain_problems.append(f"chain {index} is clocked by {sorted(domains)}")
    if chain and first_stage(chain[-1]):
        chain_problems.append(f"chain {index} ends on {chain[-1].getName()}")
stitched = sum(len(chain) for chain in chains)
lengths = [len(chain) for chain in chains[:CLOCK_CHAINS]]
balanced = bool(lengths) and max(lengths) - min(lengths) <= max(1, max(lengths) // 50)
report("scan chains", not chain_problems and stitched == len(scan_flops) and balanced,
       f"{len(chains)} chains, clk lengths {min(lengths)} to {max(lengths)}, pclk {len(chains[PCLK_CHAIN])}, "
       f"{stitched} of {len(scan_flops)} flops" + (f"; {'; '.join(chain_problems[:5])}" if chain_problems else ""))

print(f"check_floorplan: {len(failures)} failures" + (f" ({', '.join(failures)})" if failures else ""))
sys.exit(1 if failures else 0)
