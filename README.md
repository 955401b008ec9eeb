# colorsep

`colorsep` is one multi-ink color separation engine of a digital press
controller. It takes 8-bit CMYK pixels on a 32-bit valid/ready link, locates
each one in a nonuniform 4D grid, interpolates eight 8-bit output channels (C,
M, Y, K, orange, green, violet and a spare) from grid nodes held in eight
512x32 dual-port SRAM macros, limits the total ink, and sends the result on a
64-bit valid/ready link. Tables and registers load over a 32-bit AHB-Lite slave
on the fabric clock. It runs at 85 MHz in sky130_fd_sc_hd and takes one pixel
every four cycles.

Three revisions are built. The base revision leaves K alone unscaled by the
ink limit. The channel protection revision adds the PROTECT register at
0x4010, which names the channels that the limiter neither counts nor scales,
and is built as a functional ECO on the base's routed database. The metal-only
revision adds CTRL.LOCK, which freezes the configuration, and a REVISION
register at 0x4014, and is built on the channel protection revision's routed
database with spare cells and metal and via layers alone, as a stepping that
keeps the base layers. The compact derivative is the metal-only revision's
function, its RTL unchanged, in a square slot of at most 2,150 x 2,150 um: a
new all-layer part built through every stage, 21.6% smaller than the base,
with spare cells spread over the whole core.

![Routed layout of the channel protection revision: two columns of four SRAM banks, the weight generator, crossbar and tree in the spine, locators and configuration to the west, limiter and output buffer to the east](doc/layout.png)

## Release 1.3

Release 1.3 is commit 77bf89d. `make signoff SIGNOFF_FLAGS=--release` from a
clean checkout of that commit, into an empty build folder, rebuilt the three
revisions and the compact derivative from the RTL to GDS and their hand-off
views, ran the `signoff` command with its release bars on each configuration,
and then every project check of each, in 2 h 43 min
([runs/signoff_8.rst](runs/signoff_8.rst)):

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    55 passed, 4 failed

All four configurations are signed off. The release bars allow nothing open,
and their record check held each configuration's figures to runs/signoff.csv:
the three revisions' rows from release 1.2 (the metal-only one renewed
unchanged in 1.2.1), and the derivative's row from its sign-off in the
project's build of the same layout
([runs/compact_layout.rst](runs/compact_layout.rst)); the clean run measured
the same figures and wrote no record, and a `--record` run of the derivative
on the same clean build afterwards (SIGNOFF PASS, 29 passed) left
runs/signoff.csv unchanged. The four failed project steps are the
direct proofs of the final netlists against their RTL, which gave no verdict
within 1800 s and are listed in signoff/pending; the two-step proofs of all
four passed. The base's, the channel protection revision's and the metal-only
revision's DEF files are release 1.2's byte for byte, and their GDS files
equal record for record with the write dates masked (scripts/gds_digest.py).
The commits after 77bf89d change only documents and run records. Every figure
through the SRAMs rests on the macro's typical-only Liberty view and is an
estimate. The table gives release 1.3's figures; the three revisions' equal
release 1.2's.

| Target (specification) | Limit | Base | Channel protection | Metal-only | Compact | Source |
|---|---|---|---|---|---|---|
| pix_clk setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.396 ns | +0.067 ns | +0.055 ns | +0.343 ns | sign-off slack |
| hold, func, ff_n40C_1v95 (ss) | slack >= 0 | +0.122 ns (+0.476) | +0.121 ns (+0.481) | +0.121 ns (+0.481) | +0.113 ns (+0.455) | sign-off slack |
| shift (25 MHz) setup, ss | slack >= 0 | +0.396 ns | +0.287 ns | +0.180 ns | +0.865 ns | sign-off slack |
| hold uncertainty | 50 ps | 50 ps on both clocks | 50 ps | 50 ps | 50 ps | constraints/colorsep_func.sdc, sign-off sdc |
| pixel input budget 4.4 ns, worst setup / hold, func (shift) | slack >= 0 | +0.544 / +0.673 (+22.333 / +0.673) | +0.067 / +0.665 (+21.856 / +0.665) | +0.055 / +0.668 (+21.844 / +0.668) | +0.456 / +0.689 (+22.245 / +0.689) | `make signoff_figures` and forms |
| pixel output budget 5.0 ns, worst setup / hold, func (shift) | slack >= 0 | +1.546 / +1.288 (+23.935 / +1.288) | +1.532 / +1.298 (+23.921 / +1.298) | +1.531 / +1.299 (+23.920 / +1.299) | +1.027 / +1.269 (+23.416 / +1.269) | `make signoff_figures` and forms |
| AHB budget 10 ns, inputs, worst setup / hold, func (shift) | slack >= 0 | +6.777 / +0.557 (+26.177 / +0.557) | +6.776 / +0.557 (+26.176 / +0.557) | +6.776 / +0.557 (+26.176 / +0.557) | +5.690 / +0.516 (+25.090 / +0.516) | `make signoff_figures` and forms |
| AHB budget 10 ns, outputs, worst setup / hold, func (shift) | slack >= 0 | +7.727 / +1.039 (+27.127 / +1.039) | +7.725 / +1.040 (+27.125 / +1.040) | +7.725 / +1.040 (+27.125 / +1.040) | +7.788 / +1.029 (+27.188 / +1.029) | `make signoff_figures` and forms |
| clock insertion, every sink incl. SRAM clock pins, ss | 3.5 ns | 3.497 ns | 3.423 ns | 3.443 ns | 3.410 ns | `make clock_report_routed` and forms |
| clock skew, every sink, ss | 0.6 ns | 0.437 ns | 0.394 ns | 0.399 ns | 0.444 ns | `make clock_report_routed` and forms |
| clock-path transition, every tree pin, ss (tt, ff), both modes | 0.75 ns (constraints) | 0.736 ns (0.566, 0.509) | 0.712 ns (0.548, 0.493) | 0.728 ns (0.559, 0.503) | 0.696 ns (0.499, 0.431) | `make clock_report_routed` and forms |
| register clock-pin slew, tt (ss, ff) | 150 ps | 141 ps (210, 111) | 143 ps (213, 112) | 144 ps (215, 113) | 148 ps (222, 116) | clock report, sign-off clocks |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | 4.00 | 4.00 | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | 20 | 20 | 20 | sign-off bench |
| outline 1.3:1, 46% start, die area goal | 5,800,000 um2 | 2740.68 x 2113.44 um, 5,792,263 um2 | same | same | not its target: the slot below | sign-off goals, `make floorplan_check` |
| slot: die width and height, compact | 2,150 um each | | | | 2149.58 x 2113.44 um, 4,543,008 um2; 58.90% at 1.017:1 against 59% and 1.02:1 | sign-off goals, `make compact_floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | same | sign-off routing, floorplan check |
| static drop per rail, 2.5 mW a macro, fed at the met5 strap ends | 3% | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.17% (3.0 mV) | sign-off ir |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off |
| divide step, one cycle, routed, ss: loop / from operands | slack >= 0 | +2.814 / +2.835 ns | +2.813 / +2.812 ns | +2.813 / +2.812 ns | +2.168 / +2.297 ns | `make signoff_figures` and forms |
| restructured divide step against its first revision | every cycle equal | 74,964 cycles equal | unchanged divider | unchanged divider | unchanged divider | `make loop` |
| final netlist against RTL, two steps | equivalent | proved | proved | proved | proved | `make equivalence_synth`, `equivalence_final_synth` and forms |
| hand-off SDC, port slack against the project constraints | within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | `make handoff_sdc_check` and forms |
| ECO cells added or moved | 400 | | 346 + 23 (sign-off's count 352 + 23) | 0 + 0 (sign-off's 1 + 0, the renamed spare flop) | | `make eco_cell_count`, `metal_cell_count`, sign-off frozen |
| ECO frozen against the revision before | unchanged | | ports, pins, pin order, outline, clock tree, met5 and via4 unchanged | base layers, ports, pins, pin order, outline, clock tree, via4 and met5 unchanged (1.2.1; 1.2 named li1 too, open) | | sign-off frozen |
| masks that the stepping changes | mcon, met1 to met4, via to via3 | | | those eight, no other layer | | `make metal_masks` |
| ECO clock and SRAM pin wires against the revision before | every shape equal | | 1,561 clock nets and 528 SRAM pin nets equal | 1,561 and 528 equal | | `make eco_clock_wires`, `metal_clock_wires` |
| ECO against the revision before, new register at reset | every result equal | | 400 of 400 results equal, same cycles | 400 of 400 equal, same cycles, LOCK clear | | `make eco_compare`, `metal_compare` |
| sources against the metal-only revision's | every file equal | | | | 64 files equal | `make compact_sources_check` |
| spare gates within the ECO stage's reach of every site, Manhattan; spares' share of the cell area | 150 um; 3% | | | | 130.3 um; 2.60% (132 clusters) | `make compact_spare_map` |

Sign-off's other figures: power on the sustained workload 68.1 mW for each
of the three revisions (57.7 mW of each in the macros) and 68.26 mW for the
compact derivative; cell area 432,378, 434,415, 434,415 and 449,317 um2 (the
derivative's with its 132 spare clusters, 2.60% of it); die area 5,792,263 um2
for the three revisions and 4,543,008 um2 for the derivative; utilization at
the floorplan 46.02% and 58.90%; wire 2.90, 2.98, 2.99 and 3.12 m; lines 100%
and branches 99.3%, 99.4%, 99.4% and 99.4% covered; mutants 30 of 30 and 18 of
20 in control logic caught on each; and on the metal-only revision 10 of 10 of
its own mutants of the lock and REVISION (`make metal_mutants`). Synthesis
gives 33,208 cells for the base, 33,543 for the channel protection RTL and
33,635 for the metal-only RTL, which the derivative shares. The three
revisions' figures are release 1.2's, whose layouts they are; the derivative's
come from its sign-off in the project's build
([runs/compact_layout.rst](runs/compact_layout.rst)), which the clean run of
release 1.3 repeated.

## Release 1.2.1

Release 1.2.1 is commit 1ec8f21. It signs off the metal-only revision of
release 1.2 with the `signoff` command. Its configuration had named li1 among
the frozen layers; a frozen layer covers its vias too, and an L1M1 via (cut
mcon) is a via on li1, so that entry forbade every new contact on a cell pin,
which any metal-only change on spares needs. Commit 56328cf leaves li1 out and
keeps the cells' own layers (base_layers), ports, pins, pin order, outline,
clock tree, via4 and met5 frozen; `make metal_masks`, which fails on any li1
difference, judges the li1 mask. The layout did not change. On release 1.2's
clean build, in a clean checkout of 1ec8f21
([runs/signoff_7.rst](runs/signoff_7.rst)):

    signoff run signoff/colorsep_metal.toml --record
    SIGNOFF PASS colorsep-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/colorsep_metal.toml --release
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults

All three revisions are signed off from release 1.2.1 on. Their figures in
the table above are release 1.2's and hold for release 1.2.1, but for the
metal-only revision's frozen check, which passes on every item.

## Release 1.2

Release 1.2 is commit afa50a3. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of that commit, into an empty build folder, rebuilt the three
revisions from the RTL to GDS and their hand-off views, and ran the `signoff`
command on each and then every project check of each
([runs/signoff_6.rst](runs/signoff_6.rst)):

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN colorsep-metal (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    42 passed, 3 failed

`signoff run --release` on each configuration afterwards, in the same
checkout, gave SIGNOFF PASS on the base and the channel protection revision
(30 and 31 checks, the record check passing against the figures just
recorded), and SIGNOFF FAIL on the metal-only revision, whose release bars
take its one open item for a failure (30 passed, the record check among
them):

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL colorsep-metal (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The base and the channel protection revision were signed off. The metal-only
revision passed every check but one item of the frozen check, its li1 entry,
which counted every new li1-to-met1 contact on the spares' pins as a li1
change; the pending list then called this a fault of the command, which it was
not, and release 1.2.1 mends the configuration. The XOR of the two revisions'
GDS files (`make metal_masks`) found the li1 mask and every layer below it
equal, and only the drawing layers of mcon, met1 to met4 and via to via3
changed. The make step of its sign-off counted as passed, since the command
exits 0 on SIGNOFF OPEN. The three failed project steps are the direct proofs of the final
netlists against their RTL, which gave no verdict within 1800 s; each final
netlist is proved equal to its RTL in two steps instead, and those proofs
passed. The base's and the channel protection revision's layouts are release
1.1's: their DEF files are equal byte for byte, and their GDS files record for
record but for the write dates. The commits after afa50a3 change only
documents, run records, runs/signoff.csv, the pending list and
scripts/gds_digest.py, with which the run record compares the GDS files. Every figure
through the SRAMs rests on the macro's typical-only Liberty view and is an
estimate.

## Closed and open

Closed:

- Release 1.3: from one clean checkout of 77bf89d, all four configurations
  pass the `signoff` command with its release bars, and every project check
  passes but the four direct proofs, which are listed
  ([runs/signoff_8.rst](runs/signoff_8.rst)).
- The base and the channel protection revision pass every check of the
  `signoff` command with the same locked limits, and build byte for byte as
  in release 1.1 (runs/signoff_6.rst). The metal-only revision passes every
  check of the command and its release bars since release 1.2.1
  (runs/signoff_7.rst).
- The metal-only revision is built on the channel protection revision's final
  database by a scripted stage (flow/metal_eco.tcl, metal/patch.tcl) with no
  cell added, removed, resized or moved: 17 spare gates, one spare flop and
  one spare tie output of the config group, 39 nets routed again and every
  other net held, but for 53 beside the changed cells that the router moved
  ([runs/metal_eco.rst](runs/metal_eco.rst)). It passes every other sign-off
  check, the bench's lock runs, its own mutants, the comparison with the
  channel protection revision over the workload, the two-step proof, the mask
  XOR and every project check, and its clock and SRAM pin wires equal the
  channel protection revision's shape for shape. The spares used and left and
  the regions that no spare reaches are in
  [doc/integration.rst](doc/integration.rst), and the review of its plan (M1
  to M6) in [doc/design_review.rst](doc/design_review.rst).
- The compact derivative passes every check of the `signoff` command with its
  locked limits in the 2,150 um slot (die 2149.58 x 2113.44 um) and every
  project check but its direct proof: its sources equal the metal-only
  revision's file for file, its bench is the locked one, and its layout runs
  the base's stages with its own settings (flow/compact_settings.tcl). Its
  first placement was judged on a congestion map and picture before the tree
  and routing, global routing overflowed nowhere, and no timing ECO beyond
  the flow's scripted stage was needed
  ([runs/compact_layout.rst](runs/compact_layout.rst)). Its spares reach every
  site of the core within 130.3 um (Manhattan) at 2.60% of the cell area, and
  the findings on its plan (C1 to C5) are in
  [doc/design_review.rst](doc/design_review.rst).
- Each revision's final routed netlist is proved equal to its RTL in two
  steps by the equivalence checker: the synthesis against the RTL, then the
  final netlist against that synthesis with every register paired by name
  ([runs/equivalence_two_step.rst](runs/equivalence_two_step.rst)).
- The hand-off SDC files are plain SDC, with the port budgets' reference pins
  written in, and OpenROAD reads them without the sign-off install and gets
  the project constraints' port slacks
  ([runs/handoff_sdc.rst](runs/handoff_sdc.rst)).
- The clock trees meet a clock-path transition limit of 0.75 ns in both modes'
  constraints, which the routed clock report holds every tree pin to at every
  corner and mode, on all four configurations.

Open, in [signoff/pending](signoff/pending) where it is a check:

- The metal-only stage gives the tree no free track beside it, since with
  every other net held the channel protection ECO's keep-outs only made the
  router move free nets; the new wires that run beside the tree add 20 ps of
  insertion (3.443 ns against 3.423 ns, limit 3.5 ns).
- The base's clock tree has 3 ps in hand (3.497 ns against 3.5 ns), not the
  0.1 ns aimed at ([runs/clock_tree_trial_7.rst](runs/clock_tree_trial_7.rst)).
  The tree's trunk and east arms each drive about 0.5 pF of wire through one
  clkinv_16, which is what limits it.
- The direct proofs of each final netlist against its RTL give no verdict
  within 1800 s, the compact derivative's too. The two-step proofs stand in.
- The compact derivative's trial tree on its first placement keeps 0.189 ns
  of insertion in hand (3.311 ns), 11 ps short of the 0.2 ns aimed at, and
  72 ps of tree-pin slew against 30 ps aimed at; routed it keeps 0.090 ns
  (3.410 ns) and 54 ps (0.696 ns). Of three changes tried, a buffer at the
  clock pin gained 43 ps and is kept; two arms a part and a third trunk for
  the east arms broke the 0.75 ns limit
  ([runs/compact_layout.rst](runs/compact_layout.rst)).
- The compact derivative's spare flops are 18, in nine clusters: only the 112
  registers on the pixel clock's own net have leaves that a spare flop can
  join, the other registers sitting behind clock gates.
- The SRAM has only a typical Liberty view, so every timing, power and drop
  figure through the macros is an estimate.
- No unused spare gate lies within 100 um of 97.5% of the core, so a later
  metal-only change can reach only the limiter, the configuration registers
  and what lies beside them.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan of the block,
  with its pipeline, floorplan, clocking, budgets, the two later
  revisions and the compact derivative's outline, region split, pins, tree
  and spare grid.
- [doc/interface.rst](doc/interface.rst): ports, registers of the three
  revisions (the compact derivative behaves as the metal-only one), number
  formats, resets, wait states, ordering rules and writes while locked, which
  the models and the testbenches follow.
- [doc/integration.rst](doc/integration.rst): notes for chip integration,
  the three revisions, the hand-off views, the ECO and the metal-only
  revision's change list, masks and spares, and the compact derivative's
  outline, pins, timing and power against the base and its spares.
- [doc/design_review.rst](doc/design_review.rst): the reviews' findings and
  the test or run that covers each.
- [runs/](runs/README.rst): the table of runs and a record of each run that
  decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs sign-off's source checks (lock, design, bench, mutants, coverage) on
the three revisions, the metal-only revision's own mutants of the lock and
REVISION, the flow through placement, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the placed design and the
project's placement and floorplan checks, then the compact derivative's
sources check, its synthesis and layout through placement, and its floorplan
check and spare map on that placement, and closes with a count of the steps.
The derivative's sign-off source checks are not in it: its sources equal the
metal-only revision's, whose checks run. In a clean clone with an empty HOME
it passed 14 of 14 steps in 21 minutes at commit 77bf89d (beside a sign-off
run).

`make signoff` rebuilds the three revisions and the compact derivative from a
clean checkout to GDS and the hand-off views, runs the `signoff` command,
which is the project's sign-off, on `signoff/colorsep.toml`,
`signoff/colorsep_eco.toml`, `signoff/colorsep_metal.toml` and
`signoff/colorsep_compact.toml`, and then the project's own checks of each: the
routed clock, tree slew and SRAM pin report in both modes, the scan shift
through every chain, the four-state reset check, the reset-domain check, the
floorplan and scan target check, the feed points of the static drop, the loop
comparison, each ECO's cell count, clock wires against the revision before and
comparison with it, the metal-only revision's mask XOR and spare map, the
derivative's sources check and spare map, the
equivalence proofs (direct and in two steps), the hand-off SDC against the
project constraints, and the divide step's and ports' slack on the signed-off
layouts. The hand-off SDC files are written from each revision's sign-off
database, so they follow its sign-off run. Other targets: `make bench`,
`make bench_four_state`, `make loop`, `make gds`, `make handoff`, `make
eco_handoff` and `make metal_handoff` (GDS, LEF, Liberty and SPEF by corner,
netlists and SDC in `build/handoff/`, `build/eco/handoff/` and
`build/metal/handoff/`, where `make metal_masks` adds the mask table), `make eco_layout`,
`make metal_layout`, `make metal_compare`, `make metal_mutants`, `make
compact_layout` and `make compact_handoff` (in `build/compact/`), and the
`eco_`, `metal_` and `compact_` forms of the project checks. Each layout stage saves a database
and runs again only when the content of its inputs changes.

The tools needed are the `signoff` command, the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names,
Verilator, KLayout, OpenROAD (for the picture and the signed-off figures),
Python 3 with NumPy, `patch` and the sky130A kit in `$PDK_ROOT`. `build/` may
be a link to a folder outside the checkout; a clean checkout starts with none.
