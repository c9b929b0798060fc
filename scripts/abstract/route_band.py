import argparse
import os
import sys

import klayout.db as db
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("step", choices=["cut", "judge"])
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--depth", type=float, required=True)
parser.add_argument("--gds", nargs="+")
parser.add_argument("--band")
parser.add_argument("--markers")
parser.add_argument("--log")
parser.add_argument("--block-gds")
arguments = parser.parse_args()


def fail(text):
    print(f"BAND FAIL: {text}")
    sys.exit(1)


# top from DEF
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in arguments.lef]
options.lefdef_config.map_file = arguments.map
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cells()[0]
blocks = [instance for instance in top.each_inst() if instance.cell.name == arguments.block]
if len(blocks) != 1:
    fail(f"{len(blocks)} instances of {arguments.block} in {arguments.def_file}")
outline = blocks[0].bbox()
die = top.bbox()
depth = round(arguments.depth / layout.dbu)

if arguments.step == "cut":
    # cells from GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # The SRAM macros hold empty placeholder cells of their own, which the kit's layout also leaves empty.
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and cell.name in used and not cell.name.startswith("RM_IHPSG13_"))
    if empty:
        fail(f"no drawn layout for {len(empty)} cells, such as {', '.join(empty[:3])}")

    # The band runs from the die's edge to the given depth inside the block, in four pieces that
    # join at the corners, and is written flat so that every marker comes in top coordinates.
    boxes = [
        db.Box(die.left, die.bottom, die.right, outline.bottom + depth),
        db.Box(die.left, outline.top - depth, die.right, die.top),
        db.Box(die.left, outline.bottom + depth, outline.left + depth, outline.top - depth),
        db.Box(outline.right - depth, outline.bottom + depth, die.right, outline.top - depth),
    ]
    band = db.Layout()
    band.dbu = layout.dbu
    for index in layout.layer_indexes():
        band.insert_layer_at(index, layout.get_info(index))
    band_top = band.create_cell(f"{top.name}_band")
    for side, index in zip(("south", "north", "west", "east"),
                           layout.multi_clip_into(top.cell_index(), band, boxes)):
        band.rename_cell(index, f"{top.name}_{side}")
        band_top.insert(db.CellInstArray(index, db.Trans()))
    band_top.flatten(True)
    band.write(arguments.band)
    print(f"band: die to {arguments.depth} um inside the block, {band_top.name} in {arguments.band}")
    sys.exit(0)

# A run that stops early or loses a table must not read as clean.
with open(arguments.log, errors="replace") as log:
    text = log.read()
if "generated an exception" in text or "Traceback" in text:
    fail(f"a table of the DRC stopped with an error, see {arguments.log}")
if "Check Passed" not in text and "Violations were detected" not in text:
    fail(f"the DRC did not finish, see {arguments.log}")
if not os.path.exists(arguments.markers):
    fail(f"no markers file {arguments.markers}")

# Markers count up to 2 um short of the cut. Those nearer lie on the pieces of shapes that the cut
# leaves, which break width and enclosure rules.
judged = arguments.depth - 2
inner = outline.enlarged(-round(judged / layout.dbu), -round(judged / layout.dbu))
database = rdb.ReportDatabase("")
database.load(arguments.markers)
counted = {}
cut = 0
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name()
    for value in item.each_value():
        if value.is_box():
            box = value.box()
        elif value.is_polygon():
            box = value.polygon().bbox()
        elif value.is_edge_pair():
            box = value.edge_pair().bbox()
        elif value.is_edge():
            box = value.edge().bbox()
        else:
            fail(f"a marker of {rule} with a value that this check does not read")
        centre = db.Point(round(box.center().x / layout.dbu), round(box.center().y / layout.dbu))
        if inner.contains(centre):
            cut += 1
        else:
            counted.setdefault(rule, []).append(box)
        break
# nets of the top's wiring at each marker, for the report
faults = 0
for rule, boxes in sorted(counted.items()):
    nets = set()
    for box in boxes:
        touched = box.to_itype(layout.dbu).enlarged(10, 10)
        for index in layout.layer_indexes():
            for shape in top.shapes(index).each_touching(touched):
                nets.update(str(name) for name in shape.properties().values())
    print(f"BAND FAIL: {len(boxes)} markers of {rule}, the first at {boxes[0]}, at the wiring of"
          f" {', '.join(sorted(nets)) if nets else 'no top net'}")
if counted:
    print(f"BAND FAIL: {sum(len(boxes) for boxes in counted.values())} markers outside the block or within {judged} um"
          f" of its edge")
    faults += 1

# The DRC sees spacing and width, not which net a shape belongs to: a top wire that ends on a pin
# shape in the LEF but away from the block's drawn pin, over empty block area, or that lands on
# another pin, breaks no rule. So each net of the top that ends at a block pin must touch, on a layer
# of the block's drawn pin shapes (datatype 2, named by a label on datatype 25), the drawn pin of that
# name, and no drawn pin of another name.
if not arguments.block_gds:
    fail("no --block-gds for the connection check at the block's pins")
block_layout = db.Layout()
block_layout.read(arguments.block_gds)
block_cell = block_layout.cell(arguments.block)
if block_cell is None:
    fail(f"no cell {arguments.block} in {arguments.block_gds}")
placement = blocks[0].dcplx_trans
pins = {}
for index in block_layout.layer_indexes():
    info = block_layout.get_info(index)
    if info.datatype != 2:
        continue
    label_index = block_layout.find_layer(info.layer, 25)
    labels = []
    if label_index is not None:
        labels = [(shape.text_dpos, shape.text_string) for shape in block_cell.shapes(label_index).each()
                  if shape.is_text()]
    for shape in block_cell.shapes(index).each():
        if shape.is_text():
            continue
        box = shape.dbox if shape.is_box() else shape.dpolygon.bbox()
        names = {name for position, name in labels if box.contains(position)}
        if len(names) != 1:
            fail(f"a drawn pin shape on {info.layer}/2 at {box} with {len(names)} labels in {arguments.block_gds}")
        pins.setdefault(info.layer, []).append((names.pop(), (placement * box).to_itype(layout.dbu)))
if not pins:
    fail(f"no drawn pin shapes in {arguments.block_gds}")

# the block's pin of each net, from the DEF
with open(arguments.def_file) as source:
    definition = source.read()
component = None
for line in definition[definition.index("\nCOMPONENTS"):definition.index("\nEND COMPONENTS")].splitlines():
    words = line.split()
    if len(words) >= 3 and words[0] == "-" and words[2] == arguments.block:
        component = words[1]
if component is None:
    fail(f"no component of {arguments.block} in {arguments.def_file}")
net_pins = {}
nets_text = definition[definition.index("\nNETS"):definition.index("\nEND NETS")]
for entry in nets_text.split("\n    - ")[1:]:
    header = entry.split("+")[0].split()
    name = header[0]
    words = header[1:]
    for position in range(0, len(words) - 3, 4):
        if words[position] == "(" and words[position + 1] == component and words[position + 3] == ")":
            net_pins.setdefault(name, []).append(words[position + 2])
if not net_pins:
    fail(f"no net of {arguments.def_file} ends at a pin of {component}")

# the top's wiring of each net, by layer
wiring = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 0 or info.layer not in pins:
        continue
    for shape in top.shapes(index).each():
        for value in shape.properties().values():
            wiring.setdefault((str(value), info.layer), db.Region()).insert(shape.polygon)

reached = 0
for name, block_pins in sorted(net_pins.items()):
    for pin in block_pins:
        touched = False
        for layer, shapes in pins.items():
            region = wiring.get((name, layer))
            if region is None:
                continue
            for pin_name, box in shapes:
                if region.interacting(db.Region(box)).is_empty():
                    continue
                if pin_name == pin:
                    touched = True
                else:
                    print(f"BAND FAIL: net {name} touches the drawn pin {pin_name} of the block on layer {layer}"
                          f" at {box.to_dtype(layout.dbu)}")
                    faults += 1
        if touched:
            reached += 1
        else:
            print(f"BAND FAIL: net {name} does not reach the drawn pin {pin} of the block")
            faults += 1
if faults:
    fail(f"{faults} faults at the block edge")
print(f"BAND PASS: no marker outside the block or within {judged} um of its edge ({cut} at the cut {arguments.depth} um"
      f" inside); {reached} nets reach their drawn block pins, none touches another")
