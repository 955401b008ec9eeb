"""Wire demand of a placed DEF against the signal tracks, as a map and a table by region.

Each net's demand is spread evenly over the box of its pins (the RUDY estimate): half its
box's perimeter of wire over the box's area, with the box at least one bin wide and high.
The supply is the track length that met1 to met4 offer over each bin, given by the
technology LEF's pitches; a bin more than half on a macro, which the signal layers do not
cross, is left out. The map
gives demand over supply for each bin; the table gives each named box's worst and mean bin
and the share of its bins over 1. It is an estimate from the placement, not the router's
own map, and stands beside the router's figures."""

import argparse
import re
import subprocess
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--bin", type=float, default=20.0, help="bin side in um")
parser.add_argument("--box", action="append", default=[], help="NAME:x1,y1,x2,y2 in um, a region of the table")
parser.add_argument("--picture", help="PNG of the map")
parser.add_argument("--out", help="table, written as well as printed")
options = parser.parse_args()


def fail(message):
    sys.exit(f"demand_map: {message}")


# LEF: routing pitches and directions, macro sizes and classes
pitches = {}
sizes = {}
classes = {}
for path in options.lef:
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        if re.search(r"\bTYPE\s+ROUTING\b", body):
            pitch = re.search(r"\bPITCH\s+([\d.]+)(?:\s+([\d.]+))?", body)
            direction = re.search(r"\bDIRECTION\s+(\w+)", body)
            if pitch and direction:
                pitches[name] = (float(pitch.group(1)), direction.group(1))
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"\bCLASS\s+(\w+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
            classes[name] = kind.group(1) if kind else "CORE"
signal_layers = ["met1", "met2", "met3", "met4"]
for layer in signal_layers:
    if layer not in pitches:
        fail(f"no pitch for {layer} in the LEFs")
supply_per_um2 = sum(1.0 / pitches[layer][0] for layer in signal_layers)

# DEF
try:
    text = open(options.def_file).read()
except OSError as error:
    fail(f"cannot read {options.def_file}: {error}")
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
components = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
pins = re.search(r"^\s*PINS\s+\d+\s*;(.*?)^\s*END\s+PINS", text, re.M | re.S)
nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
for label, found in (("UNITS", units), ("DIEAREA", die), ("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
    if found is None:
        fail(f"{options.def_file}: no {label}")
dbu = float(units.group(1))
die_x2, die_y2 = int(die.group(3)) / dbu, int(die.group(4)) / dbu

places = {}
macro_boxes = []
for statement in components.group(1).split(";"):
    fields = statement.split()
    if len(fields) < 3:
        continue
    name, master = fields[1], fields[2]
    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if master not in sizes:
        fail(f"no LEF size for {master}")
    if not place:
        fail(f"{name} is not placed")
    width, height = sizes[master]
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
    places[name] = (x + width / 2, y + height / 2)
    if classes[master] == "BLOCK":
        macro_boxes.append((x, y, x + width, y + height))
for statement in pins.group(1).split(";"):
    name = re.search(r"^\s*-\s+(\S+)", statement)
    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
    if name and place:
        places[("PIN", name.group(1))] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)

columns = int(numpy.ceil(die_x2 / options.bin))
rows = int(numpy.ceil(die_y2 / options.bin))
demand = numpy.zeros((rows, columns))
counted = 0
for statement in nets.group(1).split(";"):
    head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
    name = re.match(r"\s*-\s+(\S+)", head)
    if not name:
        continue
    points = []
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
        key = ("PIN", pin) if instance == "PIN" else instance
        if key not in places:
            fail(f"net {name.group(1)} names {instance} {pin}, which has no place")
        points.append(places[key])
    if len(points) < 2:
        continue
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    x1, x2 = min(xs), max(xs)
    y1, y2 = min(ys), max(ys)
    i1, i2 = int(x1 / options.bin), min(columns - 1, int(x2 / options.bin))
    j1, j2 = int(y1 / options.bin), min(rows - 1, int(y2 / options.bin))
    width = (i2 - i1 + 1) * options.bin
    height = (j2 - j1 + 1) * options.bin
    density = ((x2 - x1) + (y2 - y1) + options.bin) / (width * height)
    demand[j1:j2 + 1, i1:i2 + 1] += density
    counted += 1

supply = numpy.full((rows, columns), supply_per_um2)
covered = numpy.zeros((rows, columns), dtype=bool)
for x1, y1, x2, y2 in macro_boxes:
    i1, i2 = int(x1 / options.bin), min(columns - 1, int((x2 - 1e-6) / options.bin))
    j1, j2 = int(y1 / options.bin), min(rows - 1, int((y2 - 1e-6) / options.bin))
    for j in range(j1, j2 + 1):
        for i in range(i1, i2 + 1):
            share_x = max(0.0, min(x2, (i + 1) * options.bin) - max(x1, i * options.bin)) / options.bin
            share_y = max(0.0, min(y2, (j + 1) * options.bin) - max(y1, j * options.bin)) / options.bin
            covered[j, i] |= share_x * share_y > 0.5
ratio = numpy.where(covered, 0.0, demand / numpy.maximum(supply, 1e-9))

lines = [f"DEF: {options.def_file}",
         f"{counted} nets, bins of {options.bin:g} um, supply {supply_per_um2:.2f} um of track per um2 on "
         f"{', '.join(signal_layers)} outside the macros", ""]
lines.append(f"{'region':<24} {'box (um)':<30} {'worst':>6} {'mean':>6} {'over 1':>7}")
regions = [("whole die", (0.0, 0.0, die_x2, die_y2))]
for entry in options.box:
    try:
        name, numbers = entry.split(":")
        box = tuple(float(value) for value in numbers.split(","))
    except ValueError:
        fail(f"cannot read box {entry}")
    if len(box) != 4:
        fail(f"box {entry} needs four numbers")
    regions.append((name, box))
for name, (x1, y1, x2, y2) in regions:
    i1, i2 = int(x1 / options.bin), min(columns, int(numpy.ceil(x2 / options.bin)))
    j1, j2 = int(y1 / options.bin), min(rows, int(numpy.ceil(y2 / options.bin)))
    part = ratio[j1:j2, i1:i2]
    free = ~covered[j1:j2, i1:i2]
    if not free.any():
        fail(f"region {name} lies wholly on macros")
    values = part[free]
    lines.append(f"{name:<24} {f'({x1:.0f}, {y1:.0f}) ({x2:.0f}, {y2:.0f})':<30} {values.max():>6.2f} "
                 f"{values.mean():>6.2f} {100.0 * (values > 1.0).mean():>6.1f}%")
worst = numpy.unravel_index(numpy.argmax(ratio), ratio.shape)
lines += ["", f"worst bin ({worst[1] * options.bin:.0f}, {worst[0] * options.bin:.0f}) at {ratio[worst]:.2f}"]

if options.picture:
    # Blue for little demand through green and yellow to red at 1 and over, grey on macros
    scale = numpy.clip(ratio, 0.0, 1.2) / 1.2
    red = numpy.clip(2.0 * scale, 0.0, 1.0)
    green = numpy.clip(2.0 - 2.0 * scale, 0.0, 1.0) * numpy.clip(3.0 * scale, 0.0, 1.0)
    blue = numpy.clip(1.0 - 3.0 * scale, 0.0, 1.0)
    image = numpy.stack([red, green, blue], axis=-1)
    image[covered] = (0.55, 0.55, 0.55)
    image = (numpy.flipud(image) * 255).astype(numpy.uint8)
    ppm = options.picture + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {columns} {rows} 255\n".encode())
        handle.write(image.tobytes())
    subprocess.run(["convert", ppm, "-filter", "point", "-resize", "800x", options.picture], check=True)
    subprocess.run(["rm", "-f", ppm], check=True)
    lines.append(f"picture: {options.picture}, {columns} x {rows} bins, red at demand over supply of 1 and more")

report = "\n".join(lines) + "\n"
if options.out:
    with open(options.out, "w") as handle:
        handle.write(report)
sys.stdout.write(report)
