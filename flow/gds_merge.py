# GDS merge of a routed DEF

import re
import sys

import pya

CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
PIN_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def fail(message):
    print(f"gds merge: {message}")
    sys.exit(1)


def count_def_vias(def_path):
    """Count the vias that the DEF's wires place, arrays by their members.

    A via is the name that follows a point of a route, so the count does not
    depend on the LEF files that define the vias.
    """
    with open(def_path) as file:
        text = file.read()
    keywords = {"(", ")", "NEW", ";", "+", "RECT", "VIRTUAL", "MASK"}
    count = 0
    for heading in ("SPECIALNETS", "NETS"):
        start = text.find(f"\n{heading} ")
        if start < 0:
            continue
        tokens = text[start:text.index(f"\nEND {heading}", start)].split()
        for position in range(1, len(tokens)):
            token = tokens[position]
            if tokens[position - 1] != ")" or token in keywords or token.lstrip("-").isdigit():
                continue
            if tokens[position + 1:position + 2] == ["DO"] and tokens[position + 3] == "BY":
                count += int(tokens[position + 2]) * int(tokens[position + 4])
            else:
                count += 1
    return count


def count_shapes(cell, index):
    count = 0
    shapes = cell.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


# Take the layer map and reader options from the kit's technology
# Its LEF list counts from the DEF's folder, so it is replaced by full paths.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.read_lef_with_def = False

# Take every cell's layout from the cell libraries, not from its LEF
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()
options.lefdef_config = config

# Read the DEF
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top cell {top.name}")

# Check that every cell under the top has a layout
empty = [layout.cell(index).name for index in top.called_cells()
         if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")]
if empty:
    fail(f"{len(empty)} cells have no layout, first {sorted(empty)[:5]}")

# Check that the routes kept their vias
via_count = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        via_count += instance.size()
for name, (layer, datatype) in CUT_LAYERS.items():
    index = layout.find_layer(layer, datatype)
    count = 0 if index is None else count_shapes(top, index)
    print(f"gds merge: {name} {count} cut shapes")
def_via_count = count_def_vias(def_file)
print(f"gds merge: {via_count} vias in the top cell, {def_via_count} in the DEF")
if via_count != def_via_count:
    fail("the layout lost vias of the DEF")

# Copy the top cell's pin shapes to the drawing layers
# The top level's wires can otherwise stop short of the partition's pins.
if globals().get("copy_pins", "0") == "1":
    for name, layer in PIN_LAYERS.items():
        pin_index = layout.find_layer(layer, PIN_DATATYPE)
        if pin_index is None:
            continue
        drawing_index = layout.layer(layer, DRAWING_DATATYPE)
        shapes = top.shapes(pin_index)
        top.shapes(drawing_index).insert(shapes)
        print(f"gds merge: {name} {shapes.size()} pin shapes copied to datatype {DRAWING_DATATYPE}")

# Write the merged layout
layout.write(out_file)
print(f"gds merge: wrote {out_file}")
