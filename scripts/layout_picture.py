#!/usr/bin/env python3
"""Draws a database as a small PNG, cells colored by unit, with the M7 bands and pins."""
import argparse
import json
import sys

UNIT_COLORS = [0xe6194b, 0x3cb44b, 0xffe119, 0x4363d8, 0xf58231, 0x911eb4, 0x46f0f0, 0xf032e6,
               0xbcf60c, 0x008080, 0x9a6324, 0x800000]
FIXED_COLORS = {"macro": 0x404040, "die": 0x000000, "bands": 0x00a0ff, "pins": 0xff0000,
                "physical": 0xc0c0c0, "top": 0x808080}
PHYSICAL = ("TAPCELL", "FILL", "DECAP")


def dump(database, out):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    shapes = {"die": [die.xMin(), die.yMin(), die.xMax(), die.yMax()], "insts": [], "bands": [], "pins": []}
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        master = inst.getMaster()
        name = inst.getName()
        if master.isBlock():
            unit = "macro"
        elif master.getName().startswith(PHYSICAL):
            unit = "physical"
        elif name.startswith("u_") and "/" in name:
            unit = name.split("/")[0]
        else:
            unit = "top"
        shapes["insts"].append([unit, box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() == "M7":
            shapes["bands"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            shapes["pins"].append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
    if not shapes["insts"]:
        sys.exit(f"layout_picture: no placed instance in {database}")
    with open(out, "w") as handle:
        json.dump(shapes, handle)


def draw(shapes_file, out):
    import klayout.db as kdb
    import klayout.lay as lay

    with open(shapes_file) as handle:
        shapes = json.load(handle)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    units = sorted({inst[0] for inst in shapes["insts"]} - set(FIXED_COLORS))
    names = ["physical", "macro", "top", *units, "die", "bands", "pins"]
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(names)}
    for unit, *box in shapes["insts"]:
        top.shapes(layers[unit]).insert(kdb.Box(*box))
    top.shapes(layers["die"]).insert(kdb.Box(*shapes["die"]))
    for box in shapes["bands"]:
        top.shapes(layers["bands"]).insert(kdb.Box(*box))
    for box in shapes["pins"]:
        top.shapes(layers["pins"]).insert(kdb.Box(*box).enlarged(600, 600))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("TOP").cell_index(), index)
    view.clear_layers()
    for position, name in enumerate(names):
        properties = lay.LayerProperties()
        info = layout.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}@1"
        color = FIXED_COLORS.get(name, UNIT_COLORS[units.index(name) % len(UNIT_COLORS)] if name in units else 0)
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = {"die": 1, "bands": 5}.get(name, 0)
        properties.transparent = name == "bands"
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    view.max_hier()
    view.save_image(out, 900, 600)
    for name in units:
        print(f"layout_picture: {name} #{UNIT_COLORS[units.index(name) % len(UNIT_COLORS)]:06x}")


parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["dump", "draw"])
parser.add_argument("source")
parser.add_argument("out")
args = parser.parse_args()
if args.step == "dump":
    dump(args.source, args.out)
else:
    draw(args.source, args.out)
