#!/usr/bin/env python3
"""Design description of the faster grade: the metal-only revision's with the grade's pixel clock."""
import argparse
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("design", help="the copy's design description, as scripts/eco_design.py writes it")
parser.add_argument("--period-ns", type=float, required=True, help="period of pix_clk")
parser.add_argument("--sdc", nargs="+", required=True, help="functional constraints, in reading order")
arguments = parser.parse_args()

with open(arguments.design) as stream:
    design = json.load(stream)

clocks = [clock for clock in design["clocks"] if clock["port"] == "pix_clk"]
if len(clocks) != 1:
    raise SystemExit("fast_design: the design has no single pix_clk")
clocks[0]["period_ns"] = arguments.period_ns
clocks[0]["target_ns"] = arguments.period_ns
design["flow"]["sdc"] = arguments.sdc

# The run that delays the crossings by two pixel periods gets the grade's two periods.
crossing = f"+crossing_delay_ns={2 * arguments.period_ns:g}"
plusargs = [re.sub(r"\+crossing_delay_ns=\S+", crossing, entry) for entry in design["bench"]["plusargs"]]
if plusargs == design["bench"]["plusargs"]:
    raise SystemExit("fast_design: no run delays the crossings")
design["bench"]["plusargs"] = plusargs
print(json.dumps(design, indent=2))
