#!/usr/bin/env python3
"""Compares the pins, die area and core rows of a DEF with those of a reference DEF.

Exits with 1 on a difference and with 2 on a DEF that cannot be read or parsed."""

import argparse
import sys

SHOWN = 10


class DefError(Exception):
    pass


def points(tokens, start, count):
    """Reads count points "( x y )" from tokens[start:], returns them and the next index."""
    result = []
    index = start
    for _ in range(count):
        if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
            raise DefError("expected a point at '%s'" % " ".join(tokens[index:index + 4]))
        result.append((int(tokens[index + 1]), int(tokens[index + 2])))
        index += 4
    return result, index


def parse_pin(tokens):
    """Parses one pin statement, without its ';', into (name, properties)."""
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError("a pin statement must begin with '- NAME'")
    name = tokens[1]
    pin = {"net": None, "special": False, "direction": None, "use": None}
    ports = []
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError("expected '+' at '%s'" % tokens[index])
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[index]
            index += 1
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            shape = [keyword, tokens[index]]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                shape += tokens[index:index + 2]
                index += 2
            if keyword == "LAYER":
                corners, index = points(tokens, index, 2)
            elif keyword == "VIA":
                corners, index = points(tokens, index, 1)
            else:
                corners = []
                while index < len(tokens) and tokens[index] == "(":
                    point, index = points(tokens, index, 1)
                    corners += point
            ports[-1]["shapes"].append(tuple(shape) + tuple(corners))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if not ports:
                ports.append({"shapes": [], "place": None})
            corner, index = points(tokens, index, 1)
            ports[-1]["place"] = (keyword, corner[0], tokens[index])
            index += 1
        else:
            raise DefError("unknown pin keyword '%s'" % keyword)
    pin["ports"] = [(tuple(port["shapes"]), port["place"]) for port in ports]
    return name, pin


def read_def(path):
    """Reads the die area, rows and pins of a DEF as a stream."""
    die = None
    rows = []
    pins = {}
    declared = None
    in_pins = False
    ended = False
    statement = []
    first_line = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not in_pins:
                if line.startswith("DIEAREA"):
                    tokens = line.split()
                    if tokens[-1] != ";":
                        raise DefError("%s:%d: DIEAREA on more than one line" % (path, number))
                    die, _ = points(tokens, 1, (len(tokens) - 2) // 4)
                elif line.startswith("ROW "):
                    tokens = line.split()
                    # ROW name site x y orient DO nx BY ny STEP sx sy ;
                    if len(tokens) != 14 or tokens[6] != "DO" or tokens[8] != "BY" or tokens[10] != "STEP":
                        raise DefError("%s:%d: row not understood: %s" % (path, number, line.strip()))
                    rows.append((tokens[2], int(tokens[3]), int(tokens[4]), tokens[5],
                                 int(tokens[7]), int(tokens[9]), int(tokens[11]), int(tokens[12])))
                elif line.startswith("PINS "):
                    if ended:
                        raise DefError("%s:%d: a second PINS section" % (path, number))
                    declared = int(line.split()[1])
                    in_pins = True
                continue

            if line.startswith("END PINS"):
                if statement:
                    raise DefError("%s:%d: pin statement without ';'" % (path, first_line))
                in_pins = False
                ended = True
                continue
            tokens = line.split()
            if not tokens:
                continue
            if not statement:
                first_line = number
            statement += tokens
            if statement[-1] == ";":
                try:
                    name, pin = parse_pin(statement[:-1])
                except (DefError, IndexError, ValueError) as error:
                    raise DefError("%s:%d: pin not understood (%s): %s"
                                   % (path, first_line, error, " ".join(statement[:12])))
                if name in pins:
                    raise DefError("%s:%d: pin %s given twice" % (path, first_line, name))
                pins[name] = pin
                statement = []

    if die is None:
        raise DefError("%s: no DIEAREA" % path)
    if not rows:
        raise DefError("%s: no ROW statements" % path)
    if declared is None:
        raise DefError("%s: no PINS section" % path)
    if in_pins or not ended:
        raise DefError("%s: PINS section without END PINS" % path)
    if len(pins) != declared:
        raise DefError("%s: PINS declares %d pins and holds %d" % (path, declared, len(pins)))
    return die, rows, pins


def core(rows):
    """Bounding box of the rows' origins and spans, with their sites and steps."""
    left = min(row[1] for row in rows)
    bottom = min(row[2] for row in rows)
    right = max(row[1] + row[4] * row[6] for row in rows)
    top = max(row[2] + (row[5] - 1) * row[7] for row in rows)
    return {
        "box": (left, bottom, right, top),
        "rows": len(rows),
        "row lines": len({row[2] for row in rows}),
        "sites": sum(row[4] * row[5] for row in rows),
        "site names": tuple(sorted({row[0] for row in rows})),
        "steps": tuple(sorted({(row[6], row[7]) for row in rows})),
    }


def show_place(place):
    if place is None:
        return "not placed"
    return "%s ( %d %d ) %s" % (place[0], place[1][0], place[1][1], place[2])


def show_shapes(shapes):
    return ", ".join(" ".join(str(part) for part in shape) for shape in shapes)


def compare_pin(name, design, reference):
    """Lists the differences of one pin, one line each."""
    differences = []
    for key in ("net", "special", "direction", "use"):
        if design[key] != reference[key]:
            differences.append("pin %s %s %s, reference %s" % (name, key, design[key], reference[key]))
    if len(design["ports"]) != len(reference["ports"]):
        differences.append("pin %s has %d ports, reference %d"
                           % (name, len(design["ports"]), len(reference["ports"])))
        return differences
    for number, (ours, theirs) in enumerate(zip(design["ports"], reference["ports"])):
        if ours[0] != theirs[0]:
            differences.append("pin %s port %d shapes %s, reference %s"
                               % (name, number, show_shapes(ours[0]), show_shapes(theirs[0])))
        if ours[1] != theirs[1]:
            differences.append("pin %s port %d %s, reference %s"
                               % (name, number, show_place(ours[1]), show_place(theirs[1])))
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the base's DEF")
    parser.add_argument("--design", required=True, help="the DEF to check")
    parser.add_argument("--shown", type=int, default=SHOWN, help="differences printed")
    arguments = parser.parse_args()

    try:
        reference_die, reference_rows, reference_pins = read_def(arguments.reference)
        design_die, design_rows, design_pins = read_def(arguments.design)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("pins: FAIL, %s" % error)
        return 2

    differences = []
    if design_die != reference_die:
        differences.append("die area %s, reference %s" % (design_die, reference_die))
    reference_core = core(reference_rows)
    design_core = core(design_rows)
    for key in reference_core:
        if design_core[key] != reference_core[key]:
            differences.append("core %s %s, reference %s" % (key, design_core[key], reference_core[key]))

    for name in sorted(set(reference_pins) | set(design_pins)):
        if name not in design_pins:
            differences.append("pin %s only in the reference" % name)
            continue
        if name not in reference_pins:
            differences.append("pin %s only in the design" % name)
            continue
        differences += compare_pin(name, design_pins[name], reference_pins[name])

    if differences:
        for line in differences[:arguments.shown]:
            print("  " + line)
        print("pins: FAIL, %d differences against the reference" % len(differences))
        return 1
    print("pins: %d pins, die and core equal to the reference" % len(design_pins))
    return 0


if __name__ == "__main__":
    sys.exit(main())
