"""Spare cells left in a routed DEF, and the parts of the core that no unused spare gate reaches."""

import argparse
import collections
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--out", help="report file, written as well as printed")
parser.add_argument("--reach", type=float, default=100.0, help="um from a point to a spare gate's centre")
parser.add_argument("--step", type=float, default=10.0, help="grid pitch in um")
parser.add_argument("--regions", type=int, default=8, help="connected regions listed")
parser.add_argument("--rectangles", type=int, default=6, help="rectangles listed for the unreached area")
parser.add_argument("--metric", choices=("straight", "manhattan"), default="straight",
                    help="distance from a point to a gate: straight line, or Manhattan as the ECO stage measures it")
parser.add_argument("--require-reach", action="store_true",
                    help="fail unless every sample on a row of the core outside the macros is within the reach")
parser.add_argument("--max-share", type=float,
                    help="fail if the spare cells take more than this share (%%) of the standard-cell area")
options = parser.parse_args()


def fail(message):
    sys.exit(f"spare_map: {message}")


def plain(name):
    return name.replace("\\", "")


# LEF: sites, macro sizes and classes, pin directions
sites = {}
macros = {}
for path in options.lef:
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    site = macro = pin = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        keyword = fields[0]
        if keyword == "SITE" and macro is None:
            site = fields[1]
        elif keyword == "MACRO":
            macro = {"size": None, "class": "CORE", "pins": {}}
            macros[fields[1]] = macro
        elif keyword == "PIN" and macro is not None:
            pin = [fields[1], "INOUT", "SIGNAL"]
        elif keyword == "END" and len(fields) > 1:
            if pin is not None and fields[1] == pin[0]:
                macro["pins"][pin[0]] = (pin[1], pin[2])
                pin = None
            elif macro is not None and pin is None and macros.get(fields[1]) is macro:
                if macro["size"] is None:
                    fail(f"{path}: macro {fields[1]} has no SIZE")
                macro = None
            elif site is not None and fields[1] == site:
                site = None
        elif keyword == "SIZE" and len(fields) >= 4:
            size = (float(fields[1]), float(fields[3]))
            if macro is not None and pin is None:
                macro["size"] = size
            elif site is not None:
                sites[site] = size
        elif keyword == "CLASS" and macro is not None and pin is None:
            macro["class"] = fields[1]
            macro["subclass"] = " ".join(fields[2:]).rstrip(";").strip()
        elif keyword == "DIRECTION" and pin is not None:
            pin[1] = fields[1]
        elif keyword == "USE" and pin is not None:
            pin[2] = fields[1]
    handle.close()
    if macro is not None:
        fail(f"{path}: macro without END")
if not macros:
    fail("the LEF files define no macro")

# DEF sections
try:
    text = open(options.def_file).read()
except OSError as error:
    fail(f"cannot read {options.def_file}: {error}")
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
components_section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
nets_section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                  r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M)
for label, found in (("UNITS", units), ("COMPONENTS", components_section), ("NETS", nets_section)):
    if found is None:
        fail(f"{options.def_file}: no {label} section")
if not rows:
    fail(f"{options.def_file}: no ROW")
dbu = int(units.group(1))
del text

# Core from the rows, and each row's box
core = [math.inf, math.inf, -math.inf, -math.inf]
row_boxes = []
for site, x, y, across, up, step_x, step_y in rows:
    if site not in sites:
        fail(f"no LEF size for site {site}")
    width, height = sites[site]
    x, y = int(x) / dbu, int(y) / dbu
    step_x = int(step_x or 0) / dbu or width
    step_y = int(step_y or 0) / dbu or height
    core[0] = min(core[0], x)
    core[1] = min(core[1], y)
    core[2] = max(core[2], x + (int(across) - 1) * step_x + width)
    core[3] = max(core[3], y + (int(up) - 1) * step_y + height)
    row_boxes.append((x, y, x + (int(across) - 1) * step_x + width, y + (int(up) - 1) * step_y + height))

# Components
cells = {}
statements = components_section.group(2).split(";")
for statement in statements:
    fields = statement.split()
    if not fields:
        continue
    if fields[0] != "-" or len(fields) < 3:
        fail(f"{options.def_file}: cannot parse component {' '.join(fields[:6])}")
    name, master = fields[1], fields[2]
    if master not in macros:
        fail(f"no LEF for master {master} of {plain(name)}")
    place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    box = None
    if place:
        width, height = macros[master]["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
        box = (x, y, x + width, y + height)
    cells[name] = {"master": master, "box": box, "pins": {}}
if len(cells) != int(components_section.group(1)):
    fail(f"{options.def_file}: {len(cells)} components read, {components_section.group(1)} declared")

# Nets: the connection list of each statement, before its first option
nets = {}
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
for statement in nets_section.group(2).split(";"):
    head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
    fields = head.split()
    if not fields:
        continue
    if fields[0] != "-" or len(fields) < 2:
        fail(f"{options.def_file}: cannot parse net {' '.join(fields[:6])}")
    name = fields[1]
    pins = connection.findall(head)
    nets[name] = pins
    for instance, pin in pins:
        if instance == "PIN":
            continue
        if instance not in cells:
            fail(f"net {plain(name)} names unknown component {plain(instance)}")
        cells[instance]["pins"][pin] = name
if len(nets) != int(nets_section.group(1)):
    fail(f"{options.def_file}: {len(nets)} nets read, {nets_section.group(1)} declared")

# Spare groups
member = re.compile(r"^spare_(\w+?)_(tie_)?(\d+)$")
groups = collections.defaultdict(lambda: {"cells": {}, "ties": {}})
for name, cell in cells.items():
    found = member.match(name)
    if found:
        group = groups[found.group(1)]
        group["ties" if found.group(2) else "cells"][int(found.group(3))] = name
if not groups:
    fail(f"{options.def_file}: no spare group (no cell named spare_<group>_<n>)")


def tie_net(group, net):
    found = re.match(rf"^spare_{re.escape(group)}_tie_(\d+)_lo$", net or "")
    return bool(found) and (f"spare_{group}_tie_{found.group(1)}", "LO") in nets.get(net, [])


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


# Each cell of a group is a spare while its inputs, clock aside, are on the group's ties and
# its outputs drive nothing.
unused = []
used = []
absent = []
for group_name, group in sorted(groups.items()):
    for index in range(max(group["cells"], default=-1) + 1):
        if index not in group["cells"]:
            absent.append(f"spare_{group_name}_{index}")
    for index, name in sorted(group["cells"].items()):
        cell = cells[name]
        master = macros[cell["master"]]
        sequential = any(use == "CLOCK" for _, use in master["pins"].values())
        reasons = []
        for pin, (direction, use) in sorted(master["pins"].items()):
            net = cell["pins"].get(pin)
            if use in ("POWER", "GROUND"):
                continue
            if use == "CLOCK":
                if net is None:
                    reasons.append(f"{pin} on nothing")
            elif direction == "INPUT" and not tie_net(group_name, net):
                reasons.append(f"{pin} on {plain(net) if net else 'nothing'}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                reasons.append(f"{pin} drives {plain(net)}")
        entry = {"name": name, "group": group_name, "master": cell["master"],
                 "kind": "flop" if sequential else "gate", "box": cell["box"], "reasons": reasons}
        (used if reasons else unused).append(entry)

lines = [f"DEF: {options.def_file}", ""]

# Groups and places
lines.append(f"{'group':<10} {'centre (um)':<20} {'box (um)':<34} {'gates':>6} {'flops':>6} {'ties':>5} "
             f"{'used':>5} {'absent':>7}")
for group_name, group in sorted(groups.items()):
    boxes = [cells[name]["box"] for name in list(group["cells"].values()) + list(group["ties"].values())
             if cells[name]["box"]]
    box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    group_unused = [entry for entry in unused if entry["group"] == group_name]
    x, y = centre(box)
    lines.append(f"{group_name:<10} {f'({x:.1f}, {y:.1f})':<20} "
                 f"{f'({box[0]:.1f}, {box[1]:.1f}) ({box[2]:.1f}, {box[3]:.1f})':<34} "
                 f"{sum(entry['kind'] == 'gate' for entry in group_unused):>6} "
                 f"{sum(entry['kind'] == 'flop' for entry in group_unused):>6} {len(group['ties']):>5} "
                 f"{sum(entry['group'] == group_name for entry in used):>5} "
                 f"{sum(name.startswith(f'spare_{group_name}_') for name in absent):>7}")
lines += ["", "Gates and flops count unused spares. A used cell is one of the group whose inputs have "
          "left the ties or whose output drives a net;", "an absent number was renamed or removed.", ""]

# Kinds
names = sorted(groups)
counts = collections.Counter((entry["master"], entry["group"]) for entry in unused)
kinds = sorted({(entry["kind"], entry["master"]) for entry in unused},
               key=lambda item: (item[0] != "gate", item[1]))
lines.append(f"{'kind':<28} {'':<5} " + " ".join(f"{name:>8}" for name in names) + f" {'total':>6}")
for kind, master in kinds:
    row = [counts[(master, name)] for name in names]
    lines.append(f"{master.removeprefix('sky130_fd_sc_hd__'):<28} {kind:<5} "
                 + " ".join(f"{count:>8}" for count in row) + f" {sum(row):>6}")
lines.append("")

# Used spares
lines.append(f"used: {len(used)}, absent: {len(absent)}")
for entry in used:
    lines.append(f"  {entry['name']:<20} {entry['master'].removeprefix('sky130_fd_sc_hd__'):<12} "
                 f"{'; '.join(entry['reasons'][:3])}{' ...' if len(entry['reasons']) > 3 else ''}")
if absent:
    lines.append(f"  absent: {' '.join(absent)}")
lines.append("")

# Reach of the unused gates
# The core is sampled at the centres of a square grid. A sample is reached when an unused
# spare gate's centre lies within the reach of it.
columns = int(math.ceil((core[2] - core[0]) / options.step))
rows_count = int(math.ceil((core[3] - core[1]) / options.step))
reached = [[False] * columns for _ in range(rows_count)]
gates = [centre(entry["box"]) for entry in unused if entry["kind"] == "gate" and entry["box"]]
span = int(math.ceil(options.reach / options.step))
for gx, gy in gates:
    column = int((gx - core[0]) / options.step)
    row = int((gy - core[1]) / options.step)
    for j in range(max(0, row - span - 1), min(rows_count, row + span + 2)):
        y = core[1] + (j + 0.5) * options.step
        for i in range(max(0, column - span - 1), min(columns, column + span + 2)):
            x = core[0] + (i + 0.5) * options.step
            if options.metric == "manhattan":
                if abs(x - gx) + abs(y - gy) <= options.reach:
                    reached[j][i] = True
            elif (x - gx) ** 2 + (y - gy) ** 2 <= options.reach ** 2:
                reached[j][i] = True
total = columns * rows_count
unreached = sum(not value for line in reached for value in line)
lines.append(f"core ({core[0]:.2f}, {core[1]:.2f}) ({core[2]:.2f}, {core[3]:.2f}) um, sampled every "
             f"{options.step:g} um: {total} points")
lines.append(f"distance: {'Manhattan' if options.metric == 'manhattan' else 'straight line'}")
lines.append(f"points with no unused spare gate within {options.reach:g} um: {unreached} "
             f"({100.0 * unreached / total:.1f} % of the core, about {unreached * options.step ** 2 / 1e6:.2f} mm2), "
             f"{len(gates)} gates counted")
lines.append("")

large = []
for name, cell in sorted(cells.items()):
    box = cell["box"]
    if macros[cell["master"]]["class"] not in ("BLOCK", "PAD", "RING") or box is None:
        continue
    inside = [(i, j) for j in range(rows_count) for i in range(columns)
              if box[0] <= core[0] + (i + 0.5) * options.step < box[2]
              and box[1] <= core[1] + (j + 0.5) * options.step < box[3]]
    large.append((plain(name), inside))


def holds(test):
    # Large objects with samples for which test holds, and their share where it is partial
    held = []
    for name, inside in large:
        share = sum(test(i, j) for i, j in inside) / len(inside) if inside else 0.0
        if share > 0:
            held.append(name if share == 1 else f"{name} ({100 * share:.0f} %)")
    return ", ".join(held) or "none"


def rectangle(i0, j0, i1, j1):
    return (f"({core[0] + i0 * options.step:.0f}, {core[1] + j0 * options.step:.0f}) "
            f"({min(core[2], core[0] + i1 * options.step):.0f}, {min(core[3], core[1] + j1 * options.step):.0f})")


def regions(value):
    # Connected regions of samples whose reach equals value, four-neighbour connected
    label = [[-1] * columns for _ in range(rows_count)]
    found = []
    for j in range(rows_count):
        for i in range(columns):
            if reached[j][i] != value or label[j][i] >= 0:
                continue
            number = len(found)
            stack = [(i, j)]
            label[j][i] = number
            members = []
            while stack:
                a, b = stack.pop()
                members.append((a, b))
                for c, d in ((a + 1, b), (a - 1, b), (a, b + 1), (a, b - 1)):
                    if 0 <= c < columns and 0 <= d < rows_count and reached[d][c] == value and label[d][c] < 0:
                        label[d][c] = number
                        stack.append((c, d))
            found.append(members)
    found.sort(key=len, reverse=True)
    return found, label


def list_regions(value, title, with_objects):
    found, label = regions(value)
    lines.append(title)
    for members in found[:options.regions]:
        i0 = min(i for i, _ in members)
        j0 = min(j for _, j in members)
        i1 = max(i for i, _ in members) + 1
        j1 = max(j for _, j in members) + 1
        number = label[members[0][1]][members[0][0]]
        line = f"  {rectangle(i0, j0, i1, j1):<30} {len(members) * options.step ** 2 / 1e6:>7.3f} mm2"
        if with_objects:
            line += f"  holds {holds(lambda i, j: label[j][i] == number)}"
        lines.append(line)
    rest = found[options.regions:]
    if rest:
        lines.append(f"  and {len(rest)} smaller regions, {sum(map(len, rest)) * options.step ** 2 / 1e6:.3f} mm2 in all")
    if not found:
        lines.append("  none")
    lines.append("")


list_regions(False, "Regions that no unused spare gate reaches (bounding rectangles, um)", True)

# Largest free rectangles
# A region that wraps around the reached parts has the whole core as its bounding box, so the
# largest rectangles wholly outside the reach are listed as well, each one found after the last.
taken = [[value for value in line] for line in reached]
lines.append("Largest rectangles outside the reach (um)")
for _ in range(options.rectangles):
    best = (0, 0, 0, 0, 0)
    heights = [0] * columns
    for j in range(rows_count):
        for i in range(columns):
            heights[i] = heights[i] + 1 if not taken[j][i] else 0
        stack = []
        for i in range(columns + 1):
            height = heights[i] if i < columns else 0
            start = i
            while stack and stack[-1][1] >= height:
                start, top = stack.pop()
                if top * (i - start) > best[0]:
                    best = (top * (i - start), start, j - top + 1, i, j + 1)
            stack.append((start, height))
    area, i0, j0, i1, j1 = best
    if area == 0:
        break
    for j in range(j0, j1):
        for i in range(i0, i1):
            taken[j][i] = True
    lines.append(f"  {rectangle(i0, j0, i1, j1):<30} {area * options.step ** 2 / 1e6:>7.3f} mm2  "
                 f"holds {holds(lambda i, j, box=(i0, j0, i1, j1): box[0] <= i < box[2] and box[1] <= j < box[3])}")
lines.append("")

list_regions(True, "Regions within reach of an unused spare gate (bounding rectangles, um)", False)

# Sites outside the reach
# A sample is a site of the core when it lies on a row; rows stop at the macros' halos. Each
# such sample's distance to the nearest unused spare gate is measured, and with
# --require-reach any sample beyond the reach fails the map.
faults = []
if options.require_reach:
    on_row = [[False] * columns for _ in range(rows_count)]
    for x1, y1, x2, y2 in row_boxes:
        for j in range(max(0, int((y1 - core[1]) / options.step) - 1), min(rows_count, int((y2 - core[1]) / options.step) + 2)):
            y = core[1] + (j + 0.5) * options.step
            if not y1 <= y < y2:
                continue
            for i in range(max(0, int((x1 - core[0]) / options.step) - 1), min(columns, int((x2 - core[0]) / options.step) + 2)):
                if x1 <= core[0] + (i + 0.5) * options.step < x2:
                    on_row[j][i] = True
    site_samples = [(i, j) for j in range(rows_count) for i in range(columns) if on_row[j][i]]
    if not site_samples:
        fail("no sample lies on a row")
    worst = (0.0, None)
    for i, j in site_samples:
        x = core[0] + (i + 0.5) * options.step
        y = core[1] + (j + 0.5) * options.step
        if options.metric == "manhattan":
            nearest = min((abs(x - gx) + abs(y - gy) for gx, gy in gates), default=math.inf)
        else:
            nearest = min((math.hypot(x - gx, y - gy) for gx, gy in gates), default=math.inf)
        if nearest > worst[0]:
            worst = (nearest, (x, y))
    beyond = sum(not reached[j][i] for i, j in site_samples)
    lines.append(f"sites: {len(site_samples)} samples on rows, {beyond} beyond {options.reach:g} um; farthest "
                 f"{worst[0]:.1f} um from a gate at ({worst[1][0]:.1f}, {worst[1][1]:.1f})")
    if beyond:
        faults.append(f"{beyond} of {len(site_samples)} site samples lie beyond {options.reach:g} um of an unused spare gate")

# Share of the standard-cell area
# Spare cells are every cell of a group, ties and used ones included; the standard cells are
# every placed cell of class CORE without a subclass (no fill, tap, spacer or diode).
spare_area = 0.0
cell_area = 0.0
for name, cell in cells.items():
    master = macros[cell["master"]]
    if master["class"] != "CORE" or master.get("subclass"):
        continue
    width, height = master["size"]
    cell_area += width * height
    if member.match(name):
        spare_area += width * height
if cell_area == 0:
    fail("no standard cell in the DEF")
share = 100.0 * spare_area / cell_area
lines.append(f"spare area: {spare_area:.0f} um2 of {cell_area:.0f} um2 of standard cells, {share:.2f} %")
if options.max_share is not None and share > options.max_share:
    faults.append(f"spares take {share:.2f} % of the standard-cell area, over {options.max_share:g} %")
lines.append("")
lines.append("verdict: " + ("; ".join(faults) if faults else "passed"))

report = "\n".join(lines).rstrip("\n") + "\n"
if options.out:
    with open(options.out, "w") as handle:
        handle.write(report)
sys.stdout.write(report)
if faults:
    sys.exit(1)
