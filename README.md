# colorsep

`colorsep` is one multi-ink color separation engine of a digital press
controller. It takes 8-bit CMYK pixels on a 32-bit valid/ready link, locates
each one in a nonuniform 4D grid, interpolates eight 8-bit output channels (C,
M, Y, K, orange, green, violet and a spare) from grid nodes held in eight
512x32 dual-port SRAM macros, limits the total ink, and sends the result on a
64-bit valid/ready link. Tables and registers load over a 32-bit AHB-Lite slave
on the fabric clock. It runs at 85 MHz in sky130_fd_sc_hd and takes one pixel
every four cycles.

Two revisions are built. The base revision leaves K alone unscaled by the ink
limit. The channel protection revision adds the PROTECT register at 0x4010,
which names the channels that the limiter neither counts nor scales, and is
built as a functional ECO on the base's routed database.

![Routed layout of the channel protection revision: two columns of four SRAM banks, the weight generator, crossbar and tree in the spine, locators and configuration to the west, limiter and output buffer to the east](doc/layout.png)

## Release 1.1

Release 1.1 is commit 89aa8d6. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of that commit, into an empty build folder, rebuilt both
revisions from the RTL to GDS and their hand-off views, and ran the `signoff`
command on each and then every project check of each:

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    26 passed, 2 failed

The record check was renewing runs/signoff.csv in that run, which is why it
reads not applicable there. `signoff run --release` on each configuration afterwards, in the same
checkout, gave SIGNOFF PASS on both (30 and 31 checks), with the record check
passing against the figures just recorded and nothing open that the release
bars judge:

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks all passed but the two direct proofs of the final
netlists against their RTL, which gave no verdict within 1800 s and stay open.
Each final netlist is proved equal to its RTL in two steps instead, and those
proofs passed. The commits after 89aa8d6 change only
documents, run records, runs/signoff.csv, the layout picture, the pending list
and the tools' README
([runs/signoff_5.rst](runs/signoff_5.rst)). Every figure through the SRAMs
rests on the macro's typical-only Liberty view and is an estimate.

| Target (specification) | Limit | Base | Revision | Source |
|---|---|---|---|---|
| pix_clk setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.396 ns | +0.067 ns | sign-off slack |
| hold, func, ff_n40C_1v95 (ss) | slack >= 0 | +0.122 ns (+0.260) | +0.121 ns (+0.260) | sign-off slack |
| shift (25 MHz) setup, ss | slack >= 0 | +0.396 ns | +0.287 ns | sign-off slack |
| hold uncertainty | 50 ps | 50 ps on both clocks | 50 ps | constraints/colorsep_func.sdc, sign-off sdc |
| pixel input budget 4.4 ns, worst setup / hold, func (shift) | slack >= 0 | +0.544 / +0.673 (+22.333 / +0.673) | +0.067 / +0.665 (+21.856 / +0.665) | `make signoff_figures`, `eco_` form |
| pixel output budget 5.0 ns, worst setup / hold, func (shift) | slack >= 0 | +1.546 / +1.288 (+23.935 / +1.288) | +1.532 / +1.298 (+23.921 / +1.298) | `make signoff_figures`, `eco_` form |
| AHB budget 10 ns, inputs, worst setup / hold, func (shift) | slack >= 0 | +6.777 / +0.557 (+26.177 / +0.557) | +6.776 / +0.557 (+26.176 / +0.557) | `make signoff_figures`, `eco_` form |
| AHB budget 10 ns, outputs, worst setup / hold, func (shift) | slack >= 0 | +7.727 / +1.039 (+27.127 / +1.039) | +7.725 / +1.040 (+27.125 / +1.040) | `make signoff_figures`, `eco_` form |
| clock insertion, every sink incl. SRAM clock pins, ss | 3.5 ns | 3.497 ns | 3.423 ns | `make clock_report_routed`, `eco_` form |
| clock skew, every sink, ss | 0.6 ns | 0.437 ns | 0.394 ns | `make clock_report_routed`, `eco_` form |
| clock-path transition, every tree pin, ss (tt, ff), both modes | 0.75 ns (constraints) | 0.736 ns (0.566, 0.509) | 0.712 ns (0.548, 0.493) | `make clock_report_routed`, `eco_` form |
| register clock-pin slew, tt (ss, ff) | 150 ps | 124 ps (210, 111) | 126 ps | sign-off clocks, clock report |
| SRAM address and mask pin slew, ss / tt / ff | 40 ps | 38 / 26 / 21 ps | 38 / 26 / 21 ps | `make clock_report_routed`, `eco_` form |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | 20 | sign-off bench |
| outline 1.3:1, 46% start, die area goal | 5,800,000 um2 | 2740.68 x 2113.44 um, 5,792,263 um2 | same | sign-off goals, `make floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | same | sign-off routing, floorplan check |
| static drop per rail, 2.5 mW a macro, fed at the met5 strap ends | 3% | 0.20% (3.7 mV) | 0.20% (3.7 mV) | sign-off ir |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off |
| divide step, one cycle, routed, ss: loop / from operands | slack >= 0 | +2.814 / +2.835 ns | +2.813 / +2.812 ns | `make signoff_figures`, `eco_` form |
| restructured divide step against its first revision | every cycle equal | 74,964 cycles equal | unchanged divider | `make loop` |
| final netlist against RTL, two steps | equivalent | proved | proved | `make equivalence_synth`, `equivalence_final_synth`, `eco_` forms |
| hand-off SDC, port slack against the project constraints | within 1 ps | 0.00 ps | 0.00 ps | `make handoff_sdc_check`, `eco_` form |
| ECO cells added or moved | 400 | | 346 + 23 (sign-off's count 352 + 23) | `make eco_cell_count`, sign-off frozen |
| ECO frozen: clock tree, macros, pins, grid | unchanged | | ports, pins, pin order, outline, clock tree, met5 and via4 unchanged | sign-off frozen |
| ECO clock and SRAM pin wires against the base | every shape equal | | 1,561 clock nets and 528 SRAM pin nets equal | `make eco_clock_wires` |
| ECO at PROTECT's reset value against the base | every result equal | | 400 of 400 results equal, same cycles | `make eco_compare` |

Sign-off's other figures of that run: power on the sustained workload 68.1
mW for each revision (57.7 mW of each in the macros), cell area 432,378 and
434,415 um2, utilization 48.6% after the flow, wire 2.90 and 2.98 m, lines
100% and branches 99.3% and 99.4% covered, mutants 30 of 30 and 18 of 20 in
control logic caught on each revision. Synthesis gives 33,208 cells for the
base and 33,543 for the patched RTL.

## Closed and open

Closed:

- Both revisions pass every check of the `signoff` command with the same
  locked limits, and the revision's `[frozen]` table holds the ports, pins,
  pin order, outline, clock tree and the met5 and via4 layers to the base.
- The ECO stage keeps every clock net and SRAM pin wire of the base exactly as
  routed, which `make eco_clock_wires` checks shape for shape. The revision's
  routed pix_clk insertion reads 3.423 ns, below the base's 3.497 ns, since
  the nets that the ECO routes again keep a free track beside the tree
  ([runs/eco_protect.rst](runs/eco_protect.rst), run 13). The check failed on
  release 1.0's layouts, on 33 nets.
- Each revision's final routed netlist is proved equal to its RTL in two
  steps by the equivalence checker: the synthesis against the RTL (the
  patched RTL for the revision), then the final netlist against that
  synthesis with every register paired by name
  ([runs/equivalence_two_step.rst](runs/equivalence_two_step.rst)).
- The hand-off SDC files are plain SDC, with the port budgets' reference pins
  written in, and OpenROAD reads them without the sign-off install and gets
  the project constraints' port slacks
  ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)).
- The clock trees have a clock-path transition limit of 0.75 ns in both modes'
  constraints, and the routed clock report holds every tree pin to it at
  every corner and mode.
- The timing ECO and the channel protection ECO share their closing steps
  (flow/eco_steps.tcl); built from release 1.0's inputs, the shared steps
  gave both revisions' layouts byte for byte as before.
- The SRAM address and mask pins meet the view's own 0.04 ns limit at every
  corner, and the review's cases C2 and C6 and the review of the revision's
  plan (E1 to E15) are in [doc/design_review.rst](doc/design_review.rst).

Open, in [signoff/pending](signoff/pending) where it is a check:

- The base's clock tree has 3 ps in hand (3.497 ns against 3.5 ns), not the
  0.1 ns aimed at. Routing the signal nets again with free tracks beside the
  tree read 3.355 ns on the base, but failed sign-off's slew check on two
  pins and left the revision's ECO without a clean result, so it is not in the
  flow ([runs/clock_tree_trial_7.rst](runs/clock_tree_trial_7.rst)). The
  tree's trunk and east arms each drive about 0.5 pF of wire through one
  clkinv_16, which is what limits it.
- The direct proofs of each final netlist against its RTL give no verdict
  within 1800 s. The two-step proofs stand in.
- The SRAM has only a typical Liberty view, so every timing, power and drop
  figure through the macros is an estimate.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block,
  with its pipeline, floorplan, clocking, budgets and the channel protection
  revision.
- [doc/interface.rst](doc/interface.rst): ports, registers of both revisions,
  number formats, resets, wait states and ordering rules, which the model and
  the testbench follow.
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  the two revisions, the hand-off views and the ECO.
- [doc/design_review.rst](doc/design_review.rst): the reviews' findings and
  the test or run that covers each.
- [runs/](runs/README.rst): the table of runs and a record of each run that
  decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's source checks (lock, design, bench, mutants, coverage) on
both revisions, the flow through placement, the equivalence proof of the
placed netlist against the RTL, the early sign-off of the placed design and
the project's placement and floorplan checks, and closes with a count of the
steps. In a clean clone with an empty HOME it passed 8 of 8 steps in about 20
minutes at commit 89aa8d6 (beside a sign-off run).

`make signoff` rebuilds both revisions from a clean checkout to GDS and the
hand-off views, runs the `signoff` command, which is the project's sign-off,
on `signoff/colorsep.toml` and `signoff/colorsep_eco.toml`, and then the
project's own checks of each: the routed clock, tree slew and SRAM pin report
in both modes, the scan shift through every chain, the four-state reset
check, the reset-domain check, the floorplan and scan target check, the feed
points of the static drop, the loop comparison, the revision's cell count,
its clock wires against the base's, its comparison with the base, the
equivalence proofs (direct and in two steps), the hand-off SDC against the
project constraints, and the divide step's and ports' slack on the signed-off
layouts. The hand-off SDC files are written from each revision's sign-off
database, so they follow its sign-off run. Other targets: `make bench`,
`make bench_four_state`, `make loop`, `make gds`, `make handoff` and
`make eco_handoff` (GDS, LEF, Liberty and SPEF by corner, netlists and SDC in
`build/handoff/` and `build/eco/handoff/`),
`make eco_layout`, `make eco_cell_count`, `make eco_compare` and the `eco_`
forms of the project checks. Each layout stage saves a database and runs again
only when the content of its inputs changes.

The tools needed are the `signoff` command, the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names,
Verilator, KLayout, OpenROAD (for the picture and the signed-off figures),
Python 3 with NumPy, `patch` and the sky130A kit in `$PDK_ROOT`. `build/` may
be a link to a folder outside the checkout; a clean checkout starts with none.
