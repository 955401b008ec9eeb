#!/usr/bin/env python3
"""Power by group from sign-off's per-instance power report of two runs."""
import argparse
import json
import math
import re
import sys

MACRO_CELL = "sky130_sram_2kbyte_1rw1r_32x512_8"
MACRO_COUNT = 8
# The specification's figure for each macro, which sign-off adds to the Liberty power
MACRO_ASSUMED_MW = 2.5
TOLERANCE_MW = 0.01
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LIBRARY = "sky130_fd_sc_hd__"

MACRO_GATE = re.compile(r"^g_bank\[(\d)\]\.u_bank\.u_gate_sram([01])\.u_icg(_copy_\d+)?$")
CLOCK_GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
REGISTER_CELL = re.compile(r"^sky130_fd_sc_hd__(s?e?df[a-z]*|dl[xr][a-z]*)_\d+$")
PHYSICAL_CELL = re.compile(r"^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_\d+$")
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+)_\d+$")

# Clock tree cells by name
# The pixel clock's tree is placed by the layout's own clock stage, and the fabric clock's
# tree comes from the tree builder.
TREE_PARTS = [
    ("pix_clk tree cells", re.compile(r"^clk_(root|trunk(_[a-z]+)?|arm_\d+_\d+|sector_\d+|tap_\d+)_cell$")),
    ("delay pads", re.compile(r"^clk_pad_\d+$")),
    ("leaf buffers and stand-ins", re.compile(r"^clk_(leaf|ungated)_\d+$")),
    ("hclk tree", re.compile(r"^(clkbuf_\S+|clkload\d+)$")),
]
GATE_PART = "other clock gates and copies"

GROUPS = [
    "macros, Liberty",
    f"macros, {MACRO_ASSUMED_MW} mW each assumed",
    "macro clock gates",
    "clock tree",
    "registers",
    "rest",
]


class BreakdownError(Exception):
    pass


def read_power(run):
    path = f"{run}/report.json"
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    figures = {}
    for key in ("power_mw", "placed_cells"):
        value = report.get("figures", {}).get(key)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path} has no figure {key}")
        figures[key] = value
    return report.get("name", "?"), report.get("verdict", "?"), figures


def group_of(name, cell):
    """The group of one instance, and the part of the clock tree for a tree cell."""
    if cell == MACRO_CELL:
        return GROUPS[0], None
    if not cell.startswith(LIBRARY):
        raise BreakdownError(f"instance {name} of cell {cell} falls in no group")
    for label, pattern in TREE_PARTS:
        if pattern.match(name):
            if not BUFFER_CELL.match(cell):
                raise BreakdownError(f"clock tree instance {name} is a {cell}, not a buffer or inverter")
            return "clock tree", label
    if name.startswith("clk_"):
        raise BreakdownError(f"instance {name} has a clock tree name that matches no part of the tree")
    if CLOCK_GATE_CELL.match(cell):
        if MACRO_GATE.match(name):
            return "macro clock gates", None
        return "clock tree", GATE_PART
    if MACRO_GATE.match(name):
        raise BreakdownError(f"macro clock gate {name} is a {cell}")
    if REGISTER_CELL.match(cell):
        return "registers", None
    return "rest", None


def read_instances(run):
    path = f"{run}/power/instances.tsv"
    try:
        with open(path) as file:
            lines = file.read().split("\n")
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path} does not begin with the header {' '.join(HEADER)}")
    if len(lines) == 1:
        raise BreakdownError(f"{path} lists no instance")

    power = dict.fromkeys(GROUPS, 0.0)
    counts = dict.fromkeys(GROUPS, 0)
    tree = {label: 0.0 for label, _ in TREE_PARTS}
    tree[GATE_PART] = 0.0
    seen = set()
    placed = 0
    macro_gates = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError(f"{len(fields)} fields")
            internal, switching, leakage, total = (float(field) for field in fields[2:])
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise ValueError("a value that is not finite")
        except ValueError as error:
            raise BreakdownError(f"{path}:{number}: unparsed line ({error}): {line[:100]}")
        # Sign-off's figures are single precision, so the parts agree with the total to about 1e-7.
        if abs(internal + switching + leakage - total) > 1e-15 + 1e-5 * abs(total):
            raise BreakdownError(f"{path}:{number}: total_w is not the sum of its parts: {line[:100]}")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise BreakdownError(f"{path}:{number}: unparsed line (empty name or cell): {line[:100]}")
        if name in seen:
            raise BreakdownError(f"{path}:{number}: instance {name} is listed twice")
        seen.add(name)
        if cell != MACRO_CELL and not PHYSICAL_CELL.match(cell):
            placed += 1

        try:
            group, part = group_of(name, cell)
        except BreakdownError as error:
            raise BreakdownError(f"{path}:{number}: {error}")
        power[group] += total * 1e3
        counts[group] += 1
        if part:
            tree[part] += total * 1e3
        match = MACRO_GATE.match(name)
        if group == "macro clock gates" and not match.group(3):
            macro_gates.add((match.group(1), match.group(2)))

    if counts[GROUPS[0]] != MACRO_COUNT:
        raise BreakdownError(f"{path} lists {counts[GROUPS[0]]} macros, not {MACRO_COUNT}")
    power[GROUPS[1]] = MACRO_ASSUMED_MW * counts[GROUPS[0]]
    counts[GROUPS[1]] = counts[GROUPS[0]]
    return power, counts, tree, len(macro_gates), placed


def load(run, gated):
    name, verdict, figures = read_power(run)
    power_mw = figures["power_mw"]
    power, counts, tree, gates, placed = read_instances(run)
    # Sign-off counts every placed cell but the macros, fill, decap and tap cells.
    if placed != figures["placed_cells"]:
        raise BreakdownError(f"{run}: the power report lists {placed} placed cells, and the run counted "
                             f"{figures['placed_cells']}")
    if gated and gates != 2 * MACRO_COUNT:
        raise BreakdownError(f"{run} has {gates} of the {2 * MACRO_COUNT} macro clock gates")
    if not gated and counts["macro clock gates"]:
        raise BreakdownError(f"{run} has {counts['macro clock gates']} macro clock gates, and should have none")
    total = sum(power.values())
    if abs(total - power_mw) > TOLERANCE_MW:
        raise BreakdownError(f"{run}: the groups add up to {total:.3f} mW, and the run's power_mw is {power_mw:.3f} mW")
    return {"run": run, "name": name, "verdict": verdict, "power_mw": power_mw, "power": power,
            "counts": counts, "tree": tree, "total": total, "gated": gated}


def show(stepping, reference):
    for label, side in (("stepping", stepping), ("reference", reference)):
        print(f"power breakdown: {label}: {side['run']} ({side['name']}, verdict {side['verdict']})")
    print(f"{'group':<36} {'stepping mW':>12} {'cells':>7} {'reference mW':>13} {'cells':>7} {'difference mW':>14}")
    rows = []
    for group in GROUPS:
        rows.append((group, group, None))
        if group == "clock tree":
            rows += [(f"  {part}", None, part) for part in stepping["tree"]]
    for label, group, part in rows:
        cells = []
        for side in (stepping, reference):
            if group == "macro clock gates" and not side["gated"]:
                cells.append(None)
            elif part:
                cells.append((side["tree"][part], None))
            else:
                cells.append((side["power"][group], side["counts"][group]))
        text = f"{label:<36}"
        for cell, width in zip(cells, (12, 13)):
            if cell is None:
                text += f" {'-':>{width}} {'':>7}"
            else:
                count = "" if cell[1] is None else str(cell[1])
                text += f" {cell[0]:>{width}.3f} {count:>7}"
        if cells == [None, None]:
            text += f" {'-':>14}"
        else:
            values = [0.0 if cell is None else cell[0] for cell in cells]
            text += f" {values[0] - values[1]:>+14.3f}"
        print(text)
    print(f"{'total':<36} {stepping['total']:>12.3f} {'':>7} {reference['total']:>13.3f} {'':>7} "
          f"{stepping['total'] - reference['total']:>+14.3f}")
    print(f"{'power_mw of the run':<36} {stepping['power_mw']:>12.3f} {'':>7} {reference['power_mw']:>13.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stepping", required=True, help="sign-off run of the stepping")
    parser.add_argument("--reference", required=True, help="sign-off run of the metal-only revision")
    parser.add_argument("--estimate", nargs=2, type=float, metavar=("LOW_MW", "HIGH_MW"),
                        help="the architecture's estimate of the stepping's power")
    parser.add_argument("--ungated", action="store_true",
                        help="let the stepping's side have no macro clock gates, to try a reference run there")
    arguments = parser.parse_args()

    try:
        stepping = load(arguments.stepping, not arguments.ungated)
        reference = load(arguments.reference, False)
    except BreakdownError as error:
        print(f"power breakdown: FAIL: {error}")
        sys.exit(1)
    show(stepping, reference)

    if arguments.estimate:
        low, high = sorted(arguments.estimate)
        measured = stepping["power_mw"]
        if measured < low:
            place = f"{low - measured:.2f} mW below it"
        elif measured > high:
            place = f"{measured - high:.2f} mW above it"
        else:
            place = "inside it"
        print(f"power breakdown: estimate {low:g} to {high:g} mW, measured {measured:.2f} mW on {stepping['run']}, {place}")
    print("power breakdown: PASS: the groups of both runs add up to their power_mw "
          f"within {TOLERANCE_MW} mW")


if __name__ == "__main__":
    main()
