#!/usr/bin/env python3
"""Cells that the ECO added, removed, moved or resized, from the start and final DEFs."""
import argparse
import re
import sys

# Fill, decap and tap cells are placed again around every change and carry no logic.
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|tap)_")


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"eco cell count: FAIL: cannot read {path}: {error}")
    match = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not match:
        sys.exit(f"eco cell count: FAIL: {path} has no COMPONENTS section")
    cells = {}
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    for statement in statements:
        parts = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not parts:
            sys.exit(f"eco cell count: FAIL: unparsed component in {path}: {statement[:80]}")
        name, master, rest = parts.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            sys.exit(f"eco cell count: FAIL: component {name} in {path} has no place")
        cells[name] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    if len(cells) != int(match.group(1)):
        sys.exit(f"eco cell count: FAIL: {path} declares {match.group(1)} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--limit", type=int, default=400, help="most cells added or moved")
    arguments = parser.parse_args()

    start = {name: cell for name, cell in components(arguments.start).items() if not PHYSICAL.search(cell[0])}
    final = {name: cell for name, cell in components(arguments.final).items() if not PHYSICAL.search(cell[0])}
    if not start or not final:
        sys.exit("eco cell count: FAIL: no logic cells in a DEF")

    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    # A spare that took a register's name stays where it was, with its master.
    removed_at = {start[name]: name for name in removed if name.startswith("spare_")}
    renamed = [name for name in added if final[name] in removed_at]
    added = [name for name in added if final[name] not in removed_at]
    removed = [name for name in removed if start[name] not in {final[other] for other in renamed}]
    kept = set(start) & set(final)
    moved = sorted(name for name in kept if start[name][1:] != final[name][1:])
    resized = sorted(name for name in kept if start[name][0] != final[name][0])

    print(f"eco cell count: {len(added)} added, {len(moved)} moved, {len(resized)} resized, "
          f"{len(removed)} removed, {len(renamed)} spares renamed as registers; "
          f"{len(start)} logic cells at the start, {len(final)} at the end")
    for label, names in (("moved", moved), ("resized", resized)):
        if names:
            print(f"eco cell count: {label}: {' '.join(names[:10])}{' ...' if len(names) > 10 else ''}")
    changed = len(added) + len(moved)
    if changed > arguments.limit:
        print(f"eco cell count: FAIL: {changed} cells added or moved, limit {arguments.limit}")
        sys.exit(1)
    print(f"eco cell count: PASS: {changed} cells added or moved, limit {arguments.limit}")


if __name__ == "__main__":
    main()
