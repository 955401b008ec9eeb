#!/usr/bin/env python3
"""Clock and SRAM pin wires of the revision against the base's, from the two final DEFs."""
import argparse
import re
import sys

SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_PIN = re.compile(r"^(addr0|addr1|wmask0)\[")


def fail(message):
    sys.exit(f"clock wires: FAIL: {message}")


def section(text, name, path):
    match = re.search(rf"^\s*{name} (\d+) ;(.*?)^\s*END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    statements = [statement.strip() for statement in match.group(2).split(";") if statement.strip()]
    if len(statements) != int(match.group(1)):
        fail(f"{path} states {match.group(1)} {name.lower()} and holds {len(statements)}")
    return statements


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    srams = set()
    places = {}
    for statement in section(text, "COMPONENTS", path):
        parts = statement.split()
        if len(parts) < 3 or parts[0] != "-":
            fail(f"unparsed component in {path}: {statement[:80]}")
        if parts[2] == SRAM_MASTER:
            srams.add(parts[1])
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not place:
            fail(f"component {parts[1]} in {path} has no place")
        places[parts[1]] = (parts[2], *place.groups())
    if not srams:
        fail(f"{path} places no SRAM")

    # Held nets: every clock net, the SRAM pin wires and the wires between their driver stages
    held = {}
    for statement in section(text, "NETS", path):
        head = re.match(r"-\s+(\S+)(.*)", statement, re.S)
        if not head:
            fail(f"unparsed net in {path}: {statement[:80]}")
        name, rest = head.groups()
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+", 1)[0])
        clock = re.search(r"\+\s+USE\s+CLOCK\b", rest) is not None
        sram_pin = any(inst in srams and SRAM_PIN.match(pin) for inst, pin in pins)
        if not (clock or sram_pin or name.startswith("sram_pin_input_")):
            continue
        routed = re.search(r"\+\s+ROUTED\b(.*)", rest, re.S)
        if not routed:
            fail(f"held net {name} in {path} has no routing")
        # Wire pieces in any order; the DEF writer may list them differently.
        pieces = sorted(" ".join(piece.split()) for piece in re.split(r"\bNEW\b", routed.group(1)))
        # Pins by cell, place and pin name, since the ECO renames the spare flops that it takes.
        pin_places = []
        for inst, pin in pins:
            if inst == "PIN":
                pin_places.append(("port", pin))
            elif inst in places:
                pin_places.append((*places[inst], pin))
            else:
                fail(f"net {name} in {path} connects {inst}, which is not placed")
        held[name] = ("clock" if clock else "sram pin", sorted(pin_places), pieces)
    return held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    args = parser.parse_args()
    base = read_def(args.base)
    revision = read_def(args.revision)
    clocks = sum(1 for kind, _, _ in base.values() if kind == "clock")
    if clocks == 0:
        fail(f"{args.base} has no clock net")

    differences = []
    for name, (kind, pins, pieces) in sorted(base.items()):
        if name not in revision:
            differences.append(f"{kind} net {name} is missing or no longer held in the revision")
            continue
        _, revision_pins, revision_pieces = revision[name]
        if revision_pins != pins:
            differences.append(f"{kind} net {name} connects other cells, pins or places")
        if revision_pieces != pieces:
            gone = len(set(pieces) - set(revision_pieces))
            new = len(set(revision_pieces) - set(pieces))
            differences.append(f"{kind} net {name}: {len(pieces)} pieces in the base, {len(revision_pieces)} "
                               f"in the revision, {gone} removed, {new} added")
    for name in sorted(set(revision) - set(base)):
        differences.append(f"{revision[name][0]} net {name} is new in the revision")

    print(f"clock wires: {clocks} clock nets and {len(base) - clocks} SRAM pin nets of the base compared")
    for line in differences:
        print(f"clock wires: {line}")
    if differences:
        fail(f"{len(differences)} held nets differ")
    print("clock wires: PASS, every held net is routed as in the base")


if __name__ == "__main__":
    main()
