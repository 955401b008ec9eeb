#!/usr/bin/env python3
"""Design description of the channel protection revision, whose sources lie in a patched copy."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy", help="folder of the patched copy, relative to the project's root")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)


def moved(path):
    return f"{arguments.copy}/{path}"


# RTL, testbench, test data and model come from the copy; the specification,
# constraints and flow settings are shared by both revisions.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
