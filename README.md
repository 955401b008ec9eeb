# colorsep

`colorsep` is one multi-ink color separation engine of a digital press
controller. It takes 8-bit CMYK pixels on a 32-bit valid/ready link, locates
each one in a nonuniform 4D grid, interpolates eight 8-bit output channels (C,
M, Y, K, orange, green, violet and a spare) from grid nodes held in eight
512x32 dual-port SRAM macros, limits the total ink, and sends the result on a
64-bit valid/ready link. Tables and registers load over a 32-bit AHB-Lite slave
on the fabric clock. It runs at 85 MHz in sky130_fd_sc_hd and takes one pixel
every four cycles.

![Routed layout: two columns of four SRAM banks, the weight generator, crossbar and tree in the spine, locators and configuration to the west, limiter and output buffer to the east](doc/layout.png)

## Status

**The base revision is signed off.** `make signoff` at commit db26e3c rebuilt
the design, ran the `signoff` command, which gave SIGNOFF PASS with 29 checks
passed (frozen, rebuilt, levels and faults not applicable), and then ran the
project's own checks, 8 passed and 0 failed. The job as a whole is not done:
the channel-protection ECO and its sign-off are still open.

The RTL is frozen at commit 76c5b1e. Its
synthesis gives 33,208 cells and 342,428 um2 of cell area
(`build/synth/cell_counts.txt`), which with the 2,276,308 um2 of the eight
macros at 46% gives a core of 2720.44 x 2091.68 um and a die of 2740.68 x
2113.44 um. From here on an RTL change needs a reason from a report, a review
or a failing test, written in its commit.

The figures below are from commit db26e3c, built by `make gds` from a clean
synthesis (stage 9_eco, after the ECO stage on the routed database).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.479 ns, TNS 0 | sign-off |
| hold at ff_n40C_1v95 and ss | slack >= 0 | +0.129 ns at ff, +0.396 ns at ss | sign-off |
| shift mode (25 MHz) setup at ss | slack >= 0 | +1.684 ns | sign-off |
| clock insertion, every sink incl. SRAM clock pins, at ss | 3.5 ns | 3.450 ns | `make clock_report_routed` |
| clock skew, every sink incl. SRAM clock pins, at ss | 0.6 ns | 0.381 ns | `make clock_report_routed` |
| register clock-pin slew at tt | 150 ps | 127 ps | sign-off |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | sign-off bench |
| outline aspect, starting utilization | 1.3:1, 46% | 1.297:1, 46.02% | `make floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | sign-off routing, `make floorplan_check` |
| static drop per rail, 2.5 mW per SRAM, fed at the met5 strap ends | 3% | 0.20% (3.6 mV) | sign-off ir |
| DRC, LVS, antennas, router checks | none | 0 DRC markers, LVS clean, 0 antenna, 0 router | sign-off |
| divide step, one cycle (placed, ss) | slack >= 0 | first revision +1.804 ns, restructured +2.161 ns | runs/divide_step.rst |
| restructured divide step against the first revision | every cycle equal | 74,964 cycles equal | `make loop` |

Other sign-off figures of that run: 67.8 mW on the sustained workload (57.7 mW of it in the macros), placed cell area 434,541 um2,
utilization 48.6% after the flow, wire 2.90 m, lines 100% and branches 99.3%
covered, mutants 30 of 30 and 18 of 20 in control logic caught. Sign-off's own
clock skew, which counts registers only, reads 0.358 ns. Every timing, power and drop figure through the SRAMs
rests on the macro's typical-only Liberty view and is an estimate.

The project's own checks on the same routed netlist all pass: the scan shift
through all nine chains (8 x 523 and 88 flops, 0 wrong bits), the four-state
reset check on RTL and netlist, the reset-domain check, the floorplan and scan
target check, the feed-point list against the layout, and the loop
comparison.

## Open items

What is not met or not built stands in [signoff/pending](signoff/pending):

- The channel-protection ECO, its patch in `eco/`, its sign-off variant and
  its proof against the patched RTL are not built. The base has spare cells
  for it beside the limiter and the register decode.
- The 176 SRAM address and mask pins read 0.044 to 0.047 ns at ss against the
  typical-only view's 0.04 ns, with an inv_16 at each pin and a buffer at its
  input (at most 0.031 ns at tt and 0.024 ns at ff). They are listed as macro
  pin limits with these figures, as the plan allows.
- The design review's case C2 (exact AHB wait states need the handshake to
  cross within about 2.9 ns, which no constraint bounds) and C6 (the sampling
  edge of the link state is not stated) are open in
  [doc/design_review.rst](doc/design_review.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block,
  with its pipeline, floorplan, clocking and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, number formats,
  resets and ordering rules, which the model and the testbench follow.
- [doc/integration.rst](doc/integration.rst): notes for chip integration.
- [doc/design_review.rst](doc/design_review.rst): the review's findings and
  the test or run that covers each.
- [runs/](runs/README.rst): the table of runs and a record of each run that
  decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's source checks (lock, design, bench, mutants, coverage), the
flow through placement, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed design and the project's placement
and floorplan checks, and closes with a count of the steps. In a clean clone
with an empty HOME it passed 7 of 7 steps in about eight minutes.

`make signoff` rebuilds everything from a clean checkout to GDS and the
hand-off views, runs the `signoff` command, which is the project's sign-off,
and then the project's own checks. Other targets: `make bench` (the twelve
testbench runs), `make bench_four_state` (the same runs in the four-state
simulator), `make loop`, `make gds`, `make handoff` (GDS, LEF, Liberty and
SPEF by corner, netlists and SDC in `build/handoff/`), `make
clock_report_routed`, `make scan_shift`, `make xprop`, `make reset_domains`,
`make power_sources` and `make floorplan_check`. Each layout stage saves a
database in `build/layout/` and runs again only when the content of its
inputs changes.

The tools needed are the `signoff` command, the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names,
Verilator, KLayout, OpenROAD (for the picture), Python 3 and the sky130A kit
in `$PDK_ROOT`. `build/` may be a link to a folder outside the checkout; a
clean checkout starts with none.
