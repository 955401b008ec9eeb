"""Layers that differ between two GDS files, by XOR of each layer flattened from the top cell."""

import argparse
import collections
import multiprocessing
import sys
import time

import klayout.db as db

# sky130 layer names
NAMES = {}
for name, number in {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}.items():
    NAMES[(number, 20)] = f"{name}.drawing"
    NAMES[(number, 16)] = f"{name}.pin"
    NAMES[(number, 5)] = f"{name}.label"
for name, number in {"mcon": 67, "via": 68, "via2": 69, "via3": 70, "via4": 71}.items():
    NAMES[(number, 44)] = f"{name}.drawing"
NAMES.update({
    (64, 20): "nwell.drawing",
    (64, 16): "nwell.pin",
    (64, 5): "nwell.label",
    (64, 44): "pwell.drawing",
    (122, 16): "pwell.pin",
    (64, 59): "pwell.label",
    (64, 18): "dnwell.drawing",
    (65, 20): "diff.drawing",
    (65, 16): "diff.pin",
    (65, 6): "diff.label",
    (65, 44): "tap.drawing",
    (65, 48): "tap.pin",
    (65, 5): "tap.label",
    (66, 20): "poly.drawing",
    (66, 16): "poly.pin",
    (66, 5): "poly.label",
    (66, 13): "poly.res",
    (66, 15): "poly.short",
    (66, 83): "poly.model",
    (66, 44): "licon1.drawing",
    (95, 20): "npc.drawing",
    (93, 44): "nsdm.drawing",
    (94, 20): "psdm.drawing",
    (78, 44): "hvtp.drawing",
    (18, 20): "hvtr.drawing",
    (125, 44): "lvtn.drawing",
    (75, 20): "hvi.drawing",
    (22, 21): "cfom.maskAdd",
    (22, 22): "cfom.maskDrop",
    (33, 43): "cp1m.maskAdd",
    (33, 42): "cp1m.maskDrop",
    (81, 2): "areaid.core",
    (81, 4): "areaid.standardc",
    (81, 23): "areaid.diode",
    (83, 44): "text.drawing",
    (235, 4): "prBoundary.boundary",
    (235, 0): "boundary",
    (236, 0): "outline",
})
BY_NAME = {name: key for key, name in NAMES.items()}

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="GDS of the earlier revision")
parser.add_argument("--after", required=True, help="GDS of the later revision")
parser.add_argument("--allow", nargs="*", default=[],
                    help="layers that may differ; a bare layer name means its drawing datatype")
parser.add_argument("--out", help="table file, written as well as printed")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=250.0, help="tile side in um")
options = parser.parse_args()
started = time.time()


def fail(message):
    sys.exit(f"mask_xor: {message}")


allowed = set()
for entry in options.allow:
    name = entry if "." in entry or entry in BY_NAME else f"{entry}.drawing"
    if name not in BY_NAME:
        fail(f"no sky130 layer named {entry}")
    allowed.add(BY_NAME[name])

# Both layouts
layouts = []
tops = []
for path in (options.before, options.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        fail(f"{path} has {len(top_cells)} top cells, one is needed")
    layouts.append(layout)
    tops.append(top_cells[0])
if layouts[0].dbu != layouts[1].dbu:
    fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")
read_seconds = time.time() - started

# Layers of either file
keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
keys = sorted(keys)
unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in NAMES]
if unnamed:
    fail(f"layers without a sky130 name: {' '.join(unnamed)}")

# XOR by tiles
# A layer missing from one file is made empty there, so it XORs against nothing.
processor = db.TilingProcessor()
processor.dbu = layouts[0].dbu
processor.threads = options.threads
processor.tile_size(options.tile, options.tile)
differences = {}
for number, key in enumerate(keys):
    info = db.LayerInfo(*key)
    for side, layout, top in zip("ab", layouts, tops):
        processor.input(f"{side}{number}", layout, top.cell_index(), layout.layer(info))
    differences[key] = db.Region()
    processor.output(f"x{number}", differences[key])
    processor.queue(f"_output(x{number}, a{number} ^ b{number})")
processor.execute("mask_xor")
xor_seconds = time.time() - started - read_seconds


# Labels
# XOR sees polygons only, so the texts of each layer are compared by string and place. The
# comparison runs in forked workers, which share the two layouts as they were read.
def text_difference(key):
    counts = []
    for layout, top in zip(layouts, tops):
        index = layout.find_layer(*key)
        collection = db.Texts(top.begin_shapes_rec(index)) if index is not None else db.Texts()
        counts.append(collections.Counter((text.string, text.x, text.y) for text in collection.each()))
    before, after = counts
    return sum(((before - after) + (after - before)).values())


with multiprocessing.get_context("fork").Pool(options.threads) as pool:
    text_differences = dict(zip(keys, pool.map(text_difference, keys, chunksize=1)))
text_seconds = time.time() - started - read_seconds - xor_seconds

# Table
dbu = layouts[0].dbu
lines = [
    f"before: {options.before} (top cell {tops[0].name})",
    f"after:  {options.after} (top cell {tops[1].name})",
    f"allowed to differ: {' '.join(NAMES[key] for key in sorted(allowed)) or 'nothing'}",
    "",
    f"{'layer':<9} {'name':<21} {'differs':<8} {'XOR area (um2)':>15} {'texts differing':>16}",
]
changed = []
outside = []
for key in keys:
    area = differences[key].area() * dbu * dbu
    differs = area > 0 or text_differences[key] > 0
    if differs:
        changed.append(NAMES[key])
        if key not in allowed:
            outside.append(NAMES[key])
    flag = ("yes" if key in allowed else "YES") if differs else "no"
    lines.append(f"{key[0]}/{key[1]:<{8 - len(str(key[0]))}} {NAMES[key]:<21} {flag:<8} "
                 f"{area:>15.3f} {text_differences[key]:>16}")
lines += [
    "",
    "YES marks a difference outside the allowed layers.",
    f"layers: {len(keys)}, differing: {len(changed)}",
    f"layers that differ: {' '.join(changed) or 'none'}",
    f"outside the allowed list: {' '.join(outside) or 'none'}",
    f"time: read {read_seconds:.0f} s, XOR {xor_seconds:.0f} s ({options.threads} threads), "
    f"texts {text_seconds:.0f} s",
    f"mask_xor: {'FAIL' if outside else 'PASS'}",
]
report = "\n".join(lines) + "\n"
if options.out:
    with open(options.out, "w") as handle:
        handle.write(report)
sys.stdout.write(report)
sys.exit(1 if outside else 0)
