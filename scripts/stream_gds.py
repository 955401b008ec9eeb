"""GDS of the routed design from its DEF, the kit's cell layouts and the SRAM layout."""

import argparse
import sys

import klayout.db as db

# sky130 GDS numbers of the layers that the DEF and LEF name
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUTS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
DRAWING = 20
PIN = 16
LABEL = 5

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
parser.add_argument("--out", required=True)
parser.add_argument("--top", default="colorsep")
options = parser.parse_args()

# Layer names
# The reader names each shape by its layer and purpose (met1.drawing,
# met1.pin, met1.label), and the map gives each name its GDS layer.
entries = []
for name, number in METALS.items():
    entries.append(f"{name}.drawing : {number}/{DRAWING}")
    entries.append(f"{name}.pin : {number}/{PIN}")
    entries.append(f"{name}.label : {number}/{LABEL}")
for name, (number, datatype) in CUTS.items():
    entries.append(f"{name}.drawing : {number}/{datatype}")

config = db.LEFDEFReaderConfiguration()
config.layer_map = db.LayerMap.from_string("\n".join(entries))
config.create_other_layers = False
config.read_lef_with_def = False
config.lef_files = options.lef
config.dbu = 0.001
config.via_cellname_prefix = "VIA_"
for kind in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "labels"):
    setattr(config, f"produce_{kind}", True)
config.routing_suffix = ".drawing"
config.special_routing_suffix = ".drawing"
config.via_geometry_suffix = ".drawing"
config.pins_suffix = ".pin"
config.lef_pins_suffix = ".pin"
config.labels_suffix = ".label"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_regions = False
config.produce_placement_blockages = False

# Cell layouts
# Every cell and macro that the DEF places takes its layout from these
# files in place of its LEF abstract. The SRAM LEF names no FOREIGN cell,
# so the reader is told to take no LEF geometry at all.
config.macro_resolution_mode = 2
libraries = []
library_cells = set()
for path in options.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    library_cells.update(cell.name for cell in library.each_cell())
config.macro_layouts = libraries

layout = db.Layout()
load = db.LoadLayoutOptions()
load.lefdef_config = config
layout.read(options.def_file, load)

top = layout.cell(options.top)
if top is None:
    sys.exit(f"stream_gds: no cell {options.top} in {options.def_file}")

missing = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).name not in library_cells
    and not layout.cell(index).name.startswith(config.via_cellname_prefix)
)
if missing:
    sys.exit(f"stream_gds: no layout for {len(missing)} masters: {' '.join(missing[:10])}")

# Pin metal
# The reader puts the block's pin shapes on the pin datatype alone, so a
# wire that ends on a pin would stop short of the metal. Each pin shape is
# drawn on the metal's drawing datatype as well.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING)
    for shape in top.shapes(pin_layer).each():
        if not shape.is_text():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

layout.write(options.out)
instances = sum(1 for _ in top.each_inst())
print(f"stream_gds: {options.out}: {instances} instances, {copied} pin shapes drawn on metal")
