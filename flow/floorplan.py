import math
import os
import re

import openroad as ord

CORE_ROWS = 634             # fixed at the RTL freeze, 263.25 x 175.5 um die
ASPECT = 1.5                # die width over die height
CORE_MARGIN = 2.16          # um, a whole number of rows and of M4 tracks
ROUTE_SHARE = 0.6           # share of a channel's vertical tracks for macro pins
HOLD_BUFFERS = 5            # per macro input
CHANNEL_DENSITY = 0.5       # cell density allowed in a channel
M7_RESERVED = 1 / 3
BANDS = 4
PIN_LENGTH = 0.2            # um
CLOCK_PIN = "clk"           # macro clock pin, no hold buffers

EDGES = [("west", re.compile(r"bp_")), ("east", re.compile(r"m_axi_"))]

env = os.environ
results = env["RESULTS_DIR"]
plan_dir = os.path.dirname(env["FOOTPRINT_TCL"])
halo = float(env["MACRO_ROWS_HALO_X"])

tech = ord.Tech()
design = ord.Design(tech)
design.readDb(os.path.join(results, "1_synth.odb"))
db = tech.getDB()
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


def find_site(name):
    for lib in db.getLibs():
        site = lib.findSite(name)
        if site:
            return site
    raise SystemExit(f"floorplan: site {name} not found")


def bus_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# OUTLINE
# The outline was sized at the RTL freeze for 52% of the core, counting the
# synthesized cells and the macros, and is fixed since. A later netlist
# changes only the utilization printed below.
cell_area = 0.0
macro_area = 0.0
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master_area(master)
        macros.append(inst)
    else:
        cell_area += master_area(master)

site = find_site(env["PLACE_SITE"])
site_width = site.getWidth()
row_height = site.getHeight()
margin = to_dbu(CORE_MARGIN)

core_height = CORE_ROWS * row_height
die_height = core_height + 2 * margin
die_width = to_dbu(ASPECT * um(die_height))
core_width = (die_width - 2 * margin) // site_width * site_width
utilization = (cell_area + macro_area) / (um(core_width) * um(core_height))
# The core's corner sits on a common multiple of the site width and the M1,
# M3 and M4 pitches, so every row and track starts alike.
layer_pitches = [tech.getDB().getTech().findLayer(name).getPitch() for name in ("M1", "M3", "M4")]
core_step = math.lcm(site_width, *layer_pitches)
core_x = (die_width - core_width) // 2 // core_step * core_step
core_y = margin
core_box = (core_x, core_y, core_x + core_width, core_y + core_height)

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {um(die_width)} {um(die_height)}}}"
    f" -core_area {{{' '.join(str(um(v)) for v in core_box)}}} -site {site.getName()}")
design.evalTclString(f"source {env['MAKE_TRACKS']}")

core_rows = block.getRows()
row_bottom = min(row.getBBox().yMin() for row in core_rows)
row_top = max(row.getBBox().yMax() for row in core_rows)
row_left = min(row.getBBox().xMin() for row in core_rows)
row_right = max(row.getBBox().xMax() for row in core_rows)


def track_grid(layer_name):
    grid = block.findTrackGrid(tech.getDB().getTech().findLayer(layer_name))
    return grid


def snap_to_tracks(value, positions):
    index = min(range(len(positions)), key=lambda i: abs(positions[i] - value))
    return index


# MACROS BY NAME AND KIND
color = {}
mask = {}
for inst in macros:
    name = inst.getName()
    found = re.search(r"u_color_(\d)_(\d)/", name)
    if found:
        color[(int(found.group(1)), int(found.group(2)))] = inst
        continue
    found = re.search(r"u_mask_(\d)/", name)
    if found:
        mask[int(found.group(1))] = inst
        continue
    raise SystemExit(f"floorplan: macro {name} belongs to no tile buffer")

positions = sorted({position for _, position in color})
if len(mask) != 2 or len(color) != 2 * len(positions):
    raise SystemExit(f"floorplan: expected two buffers of color macros and two mask macros, "
                     f"found {len(color)} and {len(mask)}")

# CHANNEL WIDTHS
# A channel takes the signal pins of the macros that face it. The vertical
# tracks on M1 to M7 between the routing limits carry them south, and the
# cells of the channel (selects, spill register, hold buffers) need rows.
routing_layers = []
for layer in tech.getDB().getTech().getLayers():
    if layer.getType() == "ROUTING":
        routing_layers.append(layer.getName())
low = routing_layers.index(env["MIN_ROUTING_LAYER"])
high = routing_layers.index(env["MAX_ROUTING_LAYER"])
vertical_tracks_per_um = 0.0
for name in routing_layers[low:high + 1]:
    layer = tech.getDB().getTech().findLayer(name)
    if layer.getDirection() == "VERTICAL":
        vertical_tracks_per_um += 1 / um(layer.getPitch())

hold_master = db.findMaster(env["HOLD_BUF_CELL"])
hold_area = master_area(hold_master)


def signal_pins(inst):
    return [mterm for mterm in inst.getMaster().getMTerms() if mterm.getSigType() == "SIGNAL"]


def channel_width(facing):
    pins = sum(len(signal_pins(inst)) for inst in facing)
    inputs = sum(1 for inst in facing for mterm in signal_pins(inst)
                 if mterm.getIoType() == "INPUT" and mterm.getName() != CLOCK_PIN)
    height = max(um(inst.getMaster().getHeight()) for inst in facing)
    route = pins / (vertical_tracks_per_um * ROUTE_SHARE)
    cells = inputs * HOLD_BUFFERS * hold_area / (height * CHANNEL_DENSITY) + 2 * halo
    width = to_dbu(max(route, cells))
    return -(-width // site_width) * site_width, pins


# ROW OF MACROS
# West to east: the mask channel, the two stacked mask macros (pins west),
# then for each position the buffer 0 macro mirrored with pins east, the
# position's channel and the buffer 1 macro with pins west. Macros of
# neighbouring positions stand back to back, a spacing gap apart.
mask_channel, mask_pins = channel_width([mask[0], mask[1]])
channels = {}
for position in positions:
    channels[position] = channel_width([color[(0, position)], color[(1, position)]])

# MACRO GAPS
# Every pin shape of a macro must stand a wide-metal spacing from a
# neighbour's obstruction, which covers the neighbour's whole outline. The
# kit's macros have M4 pin shapes 0 and 48 nm from their edges (the supply
# pins run to 48 nm from the back edge), while wide M4 needs 72 nm, so no
# two macros abut. Each gap is the largest shortfall at the facing edges.
def wide_spacing(layer):
    if layer.hasV55SpacingRules():
        return layer.findV55Spacing(layer.getWidth() * 1000, layer.getWidth() * 1000)
    return layer.getSpacing()


def edge_need(master, edge, mirrored=False):
    if mirrored:
        edge = {"west": "east", "east": "west"}.get(edge, edge)
    need = 0
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getType() != "ROUTING":
                    continue
                clearance = {"south": box.yMin(), "north": master.getHeight() - box.yMax(),
                             "west": box.xMin(), "east": master.getWidth() - box.xMax()}[edge]
                need = max(need, wide_spacing(layer) - clearance)
    return need


def site_gap(need):
    return -(-need // site_width) * site_width


mask_width = max(inst.getMaster().getWidth() for inst in mask.values())
color_width = max(inst.getMaster().getWidth() for inst in color.values())
color_height = max(inst.getMaster().getHeight() for inst in color.values())
mask_gap = max(edge_need(mask[0].getMaster(), "north"), edge_need(mask[1].getMaster(), "south"))
mask_back = site_gap(max([edge_need(inst.getMaster(), "east") for inst in mask.values()]
                         + [edge_need(inst.getMaster(), "west", mirrored=True) for inst in color.values()]))
color_back = site_gap(max(max(edge_need(inst.getMaster(), "east"), edge_need(inst.getMaster(), "west", mirrored=True))
                          for inst in color.values()))
row_width = (mask_channel + mask_width + mask_back + (len(positions) - 1) * color_back
             + sum(2 * color_width + channels[p][0] for p in positions))
spare = row_right - row_left - row_width
if spare < 0:
    raise SystemExit(f"floorplan: the macro row needs {um(row_width):.2f} um, "
                     f"the core is {um(row_right - row_left):.2f} um wide")

# Macro pins sit 60 nm above a multiple of the M4 pitch, so a bottom edge
# goes where the pins land on M4 tracks and a row boundary.
m4 = track_grid("M4")
m4_origin, _, m4_pitch = m4.getGridPatternY(0)


def aligned_below(y):
    while (y - row_bottom) % row_height or (y + 60 - m4_origin) % m4_pitch:
        y -= 1
    return y


macro_y = aligned_below(row_top - color_height)
mask_top_y = macro_y + color_height - mask[1].getMaster().getHeight()
mask_bottom_y = aligned_below(mask_top_y - mask_gap - mask[0].getMaster().getHeight())
mask_gap = mask_top_y - mask_bottom_y - mask[0].getMaster().getHeight()

x = row_left + spare // 2 // site_width * site_width
placements = []
band_spans = []

x += mask_channel
placements.append((mask[0], x, mask_bottom_y, "R0"))
placements.append((mask[1], x, mask_top_y, "R0"))
pair_start = x
x += mask_width + mask_back
for position in positions:
    placements.append((color[(0, position)], x, macro_y, "MY"))
    band_spans.append((pair_start, x + color_width))
    x += color_width + channels[position][0]
    placements.append((color[(1, position)], x, macro_y, "R0"))
    pair_start = x
    x += color_width + color_back

# RESERVED M7 BANDS
m7 = track_grid("M7")
m7_tracks = m7.getGridX()
band_tracks = math.ceil(len(m7_tracks) * M7_RESERVED / BANDS)
m7_pitch = m7_tracks[1] - m7_tracks[0]
bands = []
for start, end in band_spans[:BANDS]:
    first = snap_to_tracks((start + end) / 2 - (band_tracks - 1) * m7_pitch / 2, m7_tracks)
    left = m7_tracks[first] - m7_pitch // 2
    right = m7_tracks[first + band_tracks - 1] + m7_pitch // 2
    if left <= 0 or right >= die_width:
        raise SystemExit("floorplan: a reserved M7 band touches the die edge")
    bands.append((left, right))

# PINS
sides = {"west": [], "east": [], "south": []}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    side = next((edge for edge, pattern in EDGES if pattern.match(name)), "south")
    sides[side].append(name)

pin_commands = []
side_layers = ["M4", "M6"]
for side in ("west", "east"):
    names = sorted(sides[side], key=bus_key)
    grids = {layer: track_grid(layer).getGridY() for layer in side_layers}
    used = {layer: set() for layer in side_layers}
    edge_x = 0 if side == "west" else die_width
    span_low = row_bottom + to_dbu(1)
    span_high = row_top - to_dbu(1)
    for index, name in enumerate(names):
        layer = side_layers[index % 2]
        target = span_low + (index + 0.5) * (span_high - span_low) / len(names)
        track = snap_to_tracks(target, grids[layer])
        while track in used[layer]:
            track += 1
        used[layer].add(track)
        pin_commands.append((name, layer, edge_x, grids[layer][track]))

# South edge: each clk chain's scan ports sit at its stripe of the core,
# the other ports gather in the middle, where the sequencer and APB lie.
chains = 15
south_targets = []
middle = [name for name in sides["south"]
          if not re.match(r"scan_(in|out)\[(\d+)\]", name) or bus_key(name)[1] >= chains]
groups = [r"tl_", r"(clk|rst_n)$", r"apb_", r"(pclk|presetn)$", r"scan_"]
middle.sort(key=lambda name: (next(i for i, group in enumerate(groups + [""]) if re.match(group, name)),
                              bus_key(name)))
middle_low = core_x + 0.35 * core_width
middle_high = core_x + 0.65 * core_width
for index, name in enumerate(middle):
    south_targets.append((middle_low + (index + 0.5) * (middle_high - middle_low) / len(middle), name))
for name in sides["south"]:
    found = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if found and int(found.group(2)) < chains:
        chain = int(found.group(2))
        offset = -0.25 if found.group(1) == "in" else 0.25
        south_targets.append((core_x + (chain + 0.5 + offset) * core_width / chains, name))

m5_tracks = track_grid("M5").getGridX()
used = set()
for target, name in sorted(south_targets):
    track = snap_to_tracks(target, m5_tracks)
    while track in used or track - 1 in used:
        track += 1
    used.add(track)
    pin_commands.append((name, "M5", m5_tracks[track], 0))

# PLAN
os.makedirs(plan_dir, exist_ok=True)
with open(os.path.join(plan_dir, "outline.mk"), "w") as out:
    out.write(f"export DIE_AREA = 0 0 {um(die_width)} {um(die_height)}\n")
    out.write(f"export CORE_AREA = {' '.join(str(um(v)) for v in core_box)}\n")

with open(os.path.join(plan_dir, "floorplan.tcl"), "w") as out:
    out.write("set block [ord::get_db_block]\n")
    out.write("set tech [[ord::get_db] getTech]\n\n")
    out.write("# MACROS\n")
    for inst, x, y, orientation in placements:
        out.write(f"place_macro -macro_name {{{inst.getName()}}} -location {{{um(x)} {um(y)}}}"
                  f" -orientation {orientation} -exact\n")
        out.write(f"[$block findInst {{{inst.getName()}}}] setPlacementStatus FIRM\n")
    out.write("\n# RESERVED M7 BANDS\n")
    for left, right in bands:
        out.write(f"odb::dbObstruction_create $block [$tech findLayer M7] {left} 0 {right} {die_height}\n")
    out.write("\n# PINS\n")
    for name, layer, x, y in pin_commands:
        layer_obj = tech.getDB().getTech().findLayer(layer)
        width = um(layer_obj.getWidth())
        size = f"{width} {PIN_LENGTH}" if layer == "M5" else f"{PIN_LENGTH} {width}"
        out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}}"
                  f" -pin_size {{{size}}} -force_to_die_boundary\n")

print(f"cells {cell_area:.1f} um2, macros {macro_area:.1f} um2")
print(f"die {um(die_width):.3f} x {um(die_height):.3f} um, core {um(core_width):.3f} x {um(core_height):.3f} um")
print(f"utilization {100 * utilization:.2f}%")
print(f"vertical tracks {vertical_tracks_per_um:.1f} per um")
print(f"mask channel {um(mask_channel):.2f} um for {mask_pins} pins")
print(f"macro gaps: mask stack {um(mask_gap):.3f} um, mask to color {um(mask_back):.3f} um, "
      f"color backs {um(color_back):.3f} um")
for position in positions:
    print(f"channel {position} {um(channels[position][0]):.2f} um for {channels[position][1]} pins")
print(f"macro row {um(row_width):.2f} um, spare {um(spare):.2f} um")
print(f"M7 bands of {band_tracks} tracks ({um(band_tracks * m7_pitch):.2f} um) of {len(m7_tracks)}: "
      + ", ".join(f"{um(left):.2f}-{um(right):.2f}" for left, right in bands))
