# colorsep

`colorsep` is one multi-ink color separation engine of a digital press
controller, in sky130_fd_sc_hd at 85 MHz with eight 512x32 dual-port SRAM
macros. It maps 8-bit CMYK pixels to eight 8-bit ink channels by interpolation
in a nonuniform 4D grid, limits the total ink and gives one result every four
cycles. Five builds are made: the base, the channel protection revision (an
ECO), the metal-only revision (on spare cells, with metal and via layers alone),
the compact derivative, the metal-only function in a 2,150 um square slot,
21.6% smaller than the base, and the faster grade, the metal-only function at
100 MHz (25 Mpixel/s) in the base's slot.

![Routed layout of the channel protection revision](doc/layout.png)

## Targets and results

The figures are those of release 1.3's clean run. The three revisions' equal
release 1.2's, and the derivative's equal its
[layout record](runs/compact_layout.rst). The faster grade's come from its
record run at 3156c11 ([layout record](runs/fast_layout.rst)); it is not yet
released. Figures through the SRAMs rest on
the macro's typical-only Liberty view and are estimates. Other figures are in
[Releases](runs/releases.rst).

| Target (specification) | Limit | Base | Channel protection | Metal-only | Compact | Faster grade | Source |
|---|---|---|---|---|---|---|---|
| run record (commit) | | release 1.3 (77bf89d), as 1.2 (afa50a3) | same | same, frozen check as 1.2.1 (1ec8f21) | release 1.3 (77bf89d), as its layout record | record run (3156c11), DRC and LVS on trial 9 | |
| pix_clk setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.396 ns | +0.067 ns | +0.055 ns | +0.343 ns | +0.313 ns at 10 ns | sign-off slack |
| hold, func, ff_n40C_1v95 (ss) | slack >= 0 | +0.122 ns (+0.476) | +0.121 ns (+0.481) | +0.121 ns (+0.481) | +0.113 ns (+0.455) | +0.114 ns (+0.455) | sign-off slack |
| shift (25 MHz) setup, ss | slack >= 0 | +0.396 ns | +0.287 ns | +0.180 ns | +0.865 ns | +6.248 ns | sign-off slack |
| hold uncertainty | 50 ps | 50 ps on both clocks | 50 ps | 50 ps | 50 ps | 50 ps | constraints/colorsep_func.sdc, sign-off sdc |
| pixel input budget 4.4 ns, worst setup / hold, func (shift) | slack >= 0 | +0.544 / +0.673 (+22.333 / +0.673) | +0.067 / +0.665 (+21.856 / +0.665) | +0.055 / +0.668 (+21.844 / +0.668) | +0.456 / +0.689 (+22.245 / +0.689) | +0.491 / +0.678 (+23.991 / +0.678) | `make signoff_figures` and forms |
| pixel output budget 5.0 ns, worst setup / hold, func (shift) | slack >= 0 | +1.546 / +1.288 (+23.935 / +1.288) | +1.532 / +1.298 (+23.921 / +1.298) | +1.531 / +1.299 (+23.920 / +1.299) | +1.027 / +1.269 (+23.416 / +1.269) | +0.839 / +1.197 (+24.939 / +1.197) | `make signoff_figures` and forms |
| AHB budget 10 ns, inputs, worst setup / hold, func (shift) | slack >= 0 | +6.777 / +0.557 (+26.177 / +0.557) | +6.776 / +0.557 (+26.176 / +0.557) | +6.776 / +0.557 (+26.176 / +0.557) | +5.690 / +0.516 (+25.090 / +0.516) | +6.840 / +0.539 (+26.240 / +0.539) | `make signoff_figures` and forms |
| AHB budget 10 ns, outputs, worst setup / hold, func (shift) | slack >= 0 | +7.727 / +1.039 (+27.127 / +1.039) | +7.725 / +1.040 (+27.125 / +1.040) | +7.725 / +1.040 (+27.125 / +1.040) | +7.788 / +1.029 (+27.188 / +1.029) | +7.583 / +1.039 (+26.983 / +1.039) | `make signoff_figures` and forms |
| clock insertion, every sink incl. SRAM clock pins, ss | 3.5 ns | 3.497 ns | 3.423 ns | 3.443 ns | 3.410 ns | 3.359 ns | `make clock_report_routed` and forms |
| clock skew, every sink, ss | 0.6 ns | 0.437 ns | 0.394 ns | 0.399 ns | 0.444 ns | 0.466 ns | `make clock_report_routed` and forms |
| clock-path transition, every tree pin, ss (tt, ff), both modes | 0.75 ns (constraints) | 0.736 ns (0.566, 0.509) | 0.712 ns (0.548, 0.493) | 0.728 ns (0.559, 0.503) | 0.696 ns (0.499, 0.431) | 0.629 ns (0.471, 0.421) | `make clock_report_routed` and forms |
| register clock-pin slew, tt (ss, ff) | 150 ps | 141 ps (210, 111) | 143 ps (213, 112) | 144 ps (215, 113) | 148 ps (222, 116) | 138 ps (205, 111) | clock report, sign-off clocks |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | 20 | 20 | 20 | 20 | sign-off bench |
| outline 1.3:1, 46% start, die area goal | 5,800,000 um2 | 2740.68 x 2113.44 um, 5,792,263 um2 | same | same | not its target: the slot below | the base's slot: 2740.68 x 2113.44 um, pins, core and grid equal to the base's | sign-off goals, `make floorplan_check` |
| slot: die width and height, compact | 2,150 um each | | | | 2149.58 x 2113.44 um, 4,543,008 um2; 58.90% at 1.017:1 against 59% and 1.02:1 | | sign-off goals, `make compact_floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | same | same | sign-off routing, floorplan check |
| static drop per rail, 2.5 mW a macro, fed at the met5 strap ends | 3% | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.17% (3.0 mV) | 0.23% (4.1 mV) | sign-off ir |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean (trial 9), 0, 0 | sign-off |
| divide step, one cycle, routed, ss: loop / from operands | slack >= 0 | +2.814 / +2.835 ns | +2.813 / +2.812 ns | +2.813 / +2.812 ns | +2.168 / +2.297 ns | +0.816 / +0.767 ns | `make signoff_figures` and forms |
| restructured divide step against its first revision | every cycle equal | 74,964 cycles equal | unchanged divider | unchanged divider | unchanged divider | unchanged divider | `make loop` |
| final netlist against RTL, two steps | equivalent | proved | proved | proved | proved | proved | `make equivalence_synth`, `equivalence_final_synth` and forms |
| hand-off SDC, port slack against the project constraints | within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | in the release run | `make handoff_sdc_check` and forms |
| ECO cells added or moved | 400 | | 346 + 23 (sign-off's count 352 + 23) | 0 + 0 (sign-off's 1 + 0, the renamed spare flop) | | | `make eco_cell_count`, `metal_cell_count`, sign-off frozen |
| ECO frozen against the revision before | unchanged | | ports, pins, pin order, outline, clock tree, met5 and via4 unchanged | base layers, ports, pins, pin order, outline, clock tree, via4 and met5 unchanged (1.2.1; 1.2 named li1 too, open) | | | sign-off frozen |
| masks that the stepping changes | mcon, met1 to met4, via to via3 | | | those eight, no other layer | | | `make metal_masks` |
| ECO clock and SRAM pin wires against the revision before | every shape equal | | 1,561 clock nets and 528 SRAM pin nets equal | 1,561 and 528 equal | | | `make eco_clock_wires`, `metal_clock_wires` |
| ECO against the revision before, new register at reset | every result equal | | 400 of 400 results equal, same cycles | 400 of 400 equal, same cycles, LOCK clear | | | `make eco_compare`, `metal_compare` |
| sources against the metal-only revision's | every file equal | | | | 64 files equal | | `make compact_sources_check` |
| spare gates within the ECO stage's reach of every site, Manhattan; spares' share of the cell area | 150 um; 3% | | | | 130.3 um; 2.60% (132 clusters) | 129.3 um; 3.58% (199 clusters, limit 4%) | `make compact_spare_map` |
| pixel rate, grade | 25 Mpixel/s | 21.25 | 21.25 | 21.25 | 21.25 | 25.0 | sign-off goals |
| ports against the metal-only revision's, every clock edge | equal | | | | | 1,524,633 edges of the bench's 12 runs; 4,799,997 edges of 8 random runs, 24,916 accesses beside accepted pixels | `make fast_compare`, `fast_compare_random` |
| held crossing values stable two pixel periods before use | assertion holds | | | | | every bench run; early copy caught | `make fast_crossing` |
| pins, die and core against the base's | equal | | | | | 222 pins, die and core rows equal | `make fast_pins` |
| power on the workload, tt | | 68.12 mW | 68.10 mW | 68.11 mW | 68.26 mW | 76.70 mW | sign-off power |
| cell area | | 432,378 um2 | 434,415 um2 | 434,415 um2 | 449,317 um2 | 475,692 um2 | sign-off placement |
| wire length | | 2.90 m | 2.98 m | 2.99 m | 3.12 m | 3.10 m | sign-off routing |

## Closed and open

The four released builds are signed off. Each gives SIGNOFF PASS with the
release bars and passes every project check but these, listed in
[signoff/pending](signoff/pending):

- `equivalence_final`, the base's direct proof of its final netlist, gives no verdict in 1800 s.
- `eco_equivalence` does the same on the channel protection revision.
- `metal_equivalence` does the same on the metal-only revision.
- `compact_equivalence` does the same on the compact derivative.

The proofs in two steps stand in for them
([Final netlists proved in two steps](runs/equivalence_two_step.rst)). Margins
short of their aim and other limits are listed under Release 1.3 in Releases.

The faster grade is not signed off. Its sign-off is open on one run of the
locked testbench, on both netlists, and its direct proof is listed like the
others:

- `colorsep-fast:gatesim:synth/test=lock,seed=2` and `final/...`: the scoreboard starts unwritten table words at zero, the gate-level runs start the SRAMs at random, and at 10 ns this run reads back a locked, never-written word. The bench is locked.
- `fast_equivalence` gives no verdict in 1800 s, like the others.

Every other check of the grade passes. DRC and LVS were last run on trial 9's
layout, and release 1.4's clean run repeats them on the final one. Margins
under the grade's aims: the divide step keeps +0.816 ns against the +1.10 ns
expected, and one control mutant (an unreachable term of the metal-only
RTL) survives ([layout record](runs/fast_layout.rst)).

## Building and testing

The project needs the `signoff` command, tools for synthesis, layout,
simulation and equivalence, Verilator, KLayout, OpenROAD (for the picture and
the signed-off figures), Python 3 with NumPy, `patch` and the sky130A kit in
`$PDK_ROOT`. All that names the specific tools stays in tools/, described in
[Tools](tools/README.rst).

`make signoff` rebuilds the five builds from a clean checkout to GDS and
hand-off views. It runs the `signoff` command, which is the project's sign-off,
on `signoff/colorsep.toml`, `colorsep_eco.toml`, `colorsep_metal.toml`,
`colorsep_compact.toml` and `colorsep_fast.toml`, then the project's own checks
of each (Release 1.3, in Releases, and the grade's `fast_` checks in its
[layout record](runs/fast_layout.rst)). Only SIGNOFF PASS signs a build off. Other targets are
`make bench`, `make bench_four_state`, `make loop`, and the layout, hand-off
and check targets with their `eco_`, `metal_`, `compact_` and `fast_` forms (Tools,
Integration notes). Each layout stage saves a database and runs again only when
the content of its inputs changes. `build/` may be a link to a folder outside
the checkout, and a clean checkout starts with none.

## Continuous integration

`make ci`, run through `.ci/run`, takes sign-off's source checks (lock, design,
bench, mutants, coverage) on the three revisions and the faster grade, the metal-only revision's
mutants of the lock and REVISION, the flow through placement, the proof of the
placed netlist against the RTL, the early sign-off and the placement and
floorplan checks. Then it runs the derivative's sources check, layout through
placement, floorplan check and spare map, the faster grade's port comparison
and crossing check, its layout through placement, floorplan check and spare
map, and a count of the steps. The
derivative's source checks are left out, since its sources equal the metal-only
revision's. In a clean clone with an empty HOME it passed 20 of 20 steps in 21
minutes at 0a8443c, beside a sign-off run.

## Releases

| Release | Commit | Run record |
|---|---|---|
| 1.3 | 77bf89d | [Release 1.3: clean-checkout sign-off of the four configurations](runs/signoff_8.rst) |
| 1.2.1 | 1ec8f21 | [Sign-off of the metal-only revision, release 1.2.1](runs/signoff_7.rst) |
| 1.2 | afa50a3 | [Sign-off of the three revisions, release 1.2](runs/signoff_6.rst) |
| 1.1 | 89aa8d6 | [Sign-off of both revisions, release 1.1](runs/signoff_5.rst) |
| 1.0 | 3febeb1 | [Sign-off of both revisions](runs/signoff_4.rst) |

## Documents

- [Specification of colorsep](doc/specification.rst), the plan of every build.
- [Interface of colorsep](doc/interface.rst), ports, registers, resets and ordering.
- [Integration notes](doc/integration.rst), for chip integration and hand-off.
- [Design review](doc/design_review.rst), the findings and what covers each.
- [Runs](runs/README.rst), the table of runs and their records.
- [Releases](runs/releases.rst), each release and its sign-off.
- [Tools](tools/README.rst), the tools, versions and steps.
