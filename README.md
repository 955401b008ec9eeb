# colorsep

`colorsep` is one multi-ink color separation engine of a digital press
controller, in sky130_fd_sc_hd at 85 MHz with eight 512x32 dual-port SRAM
macros. It maps 8-bit CMYK pixels to eight 8-bit ink channels by interpolation
in a nonuniform 4D grid, limits the total ink and gives one result every four
cycles. Six builds are made: the base, the channel protection revision (an
ECO), the metal-only revision (on spare cells, with metal and via layers alone),
the compact derivative, the metal-only function in a 2,150 um square slot,
21.6% smaller than the base, the faster grade, the metal-only function at
100 MHz (25 Mpixel/s) in the base's slot, and the power recovery stepping, the
metal-only function at 85 MHz in the base's slot with the SRAM clock pins
gated, which draws 30.80 mW on the workload against the metal-only
revision's 67.90 mW.

![Routed layout of the channel protection revision](doc/layout.png)

## Targets and results

The base's and both revisions' figures are the clean run of `make signoff`
at 69ab3e9, which gave SIGNOFF PASS on those three and built all six again
([Clock-path slew with a root buffer on the routed tree](runs/clock_slew_eco_tree.rst)).
The other three builds' figures are the clean run at 2f06fcb
([Clock insertion and clock-path slew at sign-off](runs/clock_limits_signoff.rst)),
whose layouts the run at 69ab3e9 rebuilt byte for byte. Of those, the faster
grade's and the power recovery stepping's layouts equal release 1.5's
(42214b5, [Release 1.5](runs/signoff_11.rst)), and their figures equal the
grade's record run at 3156c11 ([layout record](runs/fast_layout.rst)) and
the stepping's `--record` sign-off at b0ebe84
([Sign-off of the power recovery stepping](runs/lp_signoff.rst)); the
compact derivative's tree on five trunks is new at 2f06fcb. The clock rows are
the routed clock report on each build's sign-off wires in those runs.
Figures through the SRAMs rest
on the macro's typical-only Liberty view and are estimates. The base's and
metal-only revision's falling-edge read figures are
`scripts/macro_clock_timing.tcl` on the sign-off runs at 69ab3e9
(`make macro_clock_timing_reference`, with the revision's run and constraints
for the metal-only revision). The revisions' own ECO
targets and other figures are in [Releases](runs/releases.rst).

| Target (specification) | Limit | Base | Channel protection | Metal-only | Compact | Faster grade | Power recovery stepping | Source |
|---|---|---|---|---|---|---|---|---|
| run record (commit) | | 69ab3e9, tree with a root buffer and pads judged on routed wires | 69ab3e9, the base's tree | 69ab3e9, the base's tree | 2f06fcb, tree on five trunks | 2f06fcb, as release 1.5 and its record run (3156c11) | 2f06fcb, as release 1.5 and its --record sign-off at b0ebe84 | |
| pix_clk setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.414 ns | +0.198 ns | +0.161 ns | +0.477 ns | +0.313 ns at 10 ns | +0.720 ns | sign-off slack |
| hold, func, ff_n40C_1v95 (ss) | slack >= 0 | +0.122 ns (+0.328) | +0.123 ns (+0.328) | +0.123 ns (+0.328) | +0.113 ns (+0.432) | +0.114 ns (+0.455) | +0.115 ns (+0.381) | sign-off slack |
| shift (25 MHz) setup, ss | slack >= 0 | +0.414 ns | +0.255 ns | +0.161 ns | +1.048 ns | +6.248 ns | +1.111 ns | sign-off slack |
| hold uncertainty | 50 ps | 50 ps on both clocks | 50 ps | 50 ps | 50 ps | 50 ps | 50 ps | constraints/colorsep_func.sdc, sign-off sdc |
| pixel input budget 4.4 ns, worst setup / hold, func (shift) | slack >= 0 | +0.595 / +0.601 (+22.384 / +0.601) | +0.198 / +0.589 (+21.987 / +0.589) | +0.191 / +0.589 (+21.980 / +0.589) | +0.746 / +0.595 (+22.535 / +0.595) | +0.491 / +0.678 (+23.991 / +0.678) | +1.010 / +0.688 (+22.799 / +0.688) | `make signoff_figures` and forms |
| pixel output budget 5.0 ns, worst setup / hold, func (shift) | slack >= 0 | +1.565 / +1.270 (+23.954 / +1.270) | +1.556 / +1.275 (+23.945 / +1.275) | +1.555 / +1.276 (+23.944 / +1.276) | +0.860 / +1.216 (+23.249 / +1.216) | +0.839 / +1.197 (+24.939 / +1.197) | +1.319 / +1.243 (+23.708 / +1.243) | `make signoff_figures` and forms |
| AHB budget 10 ns, inputs, worst setup / hold, func (shift) | slack >= 0 | +6.776 / +0.559 (+26.176 / +0.559) | +6.776 / +0.559 (+26.176 / +0.559) | +6.776 / +0.559 (+26.176 / +0.559) | +5.680 / +0.517 (+25.080 / +0.517) | +6.840 / +0.539 (+26.240 / +0.539) | +5.787 / +0.586 (+25.187 / +0.586) | `make signoff_figures` and forms |
| AHB budget 10 ns, outputs, worst setup / hold, func (shift) | slack >= 0 | +7.727 / +1.039 (+27.127 / +1.039) | +7.732 / +1.039 (+27.132 / +1.039) | +7.732 / +1.039 (+27.132 / +1.039) | +7.776 / +1.025 (+27.176 / +1.025) | +7.583 / +1.039 (+26.983 / +1.039) | +7.603 / +1.000 (+27.003 / +1.000) | `make signoff_figures` and forms |
| clock insertion, every sink incl. SRAM clock pins, ss, sign-off's wires | 3.5 ns | 3.596 ns, missed | 3.565 ns, missed | 3.573 ns, missed | 3.350 ns | 3.487 ns | 3.380 ns (3.290 ns on the stage's own wires, where 3.40 ns was aimed at) | `make clock_report_routed` and forms |
| clock skew, every sink, ss, sign-off's wires | 0.6 ns | 0.499 ns | 0.491 ns | 0.491 ns | 0.494 ns | 0.588 ns | 0.513 ns | `make clock_report_routed` and forms |
| clock-path transition, every tree pin, ss (tt, ff), both modes, sign-off's wires | 0.75 ns (constraints) | 0.700 ns (0.434, 0.320) | 0.710 ns (0.441, 0.328) | 0.710 ns (0.441, 0.329) | 0.639 ns (0.403, 0.286) | 0.687 ns (0.439, 0.309) | 0.676 ns (0.431, 0.303) | `make clock_report_routed` and forms |
| register clock-pin slew, tt (ss, ff), sign-off's wires | 150 ps | 124 ps (196, 94) | 127 ps (200, 96) | 128 ps (202, 97) | 130 ps (206, 98) | 128 ps (201, 97) | 127 ps (201, 96) | clock report, sign-off clocks |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | 20 | 20 | 20 | 20 | 20 | sign-off bench |
| outline 1.3:1, 46% start, die area goal | 5,800,000 um2 | 2740.68 x 2113.44 um, 5,792,263 um2 | same | same | not its target: the slot below | the base's slot: 2740.68 x 2113.44 um, pins, core and grid equal to the base's | the base's slot, as the grade's | sign-off goals, `make floorplan_check` |
| slot: die width and height, compact | 2,150 um each | | | | 2149.58 x 2113.44 um, 4,543,008 um2; 58.90% at 1.017:1 against 59% and 1.02:1 | | | sign-off goals, `make compact_floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | same | same | same | same | same | sign-off routing, floorplan check |
| static drop per rail, 2.5 mW a macro, fed at the met5 strap ends | 3% | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.20% (3.7 mV) | 0.17% (3.0 mV) | 0.23% (4.1 mV) | 0.09% (1.7 mV) | sign-off ir |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off |
| divide step, one cycle, routed, ss: loop / from operands | slack >= 0 | +2.814 / +2.835 ns | +2.811 / +2.812 ns | +2.811 / +2.812 ns | +2.158 / +2.145 ns | +0.816 / +0.767 ns | +2.688 / +2.657 ns | `make signoff_figures` and forms |
| final netlist against RTL, two steps | equivalent | proved | proved | proved | proved | proved | proved | `make equivalence_synth`, `equivalence_final_synth` and forms |
| hand-off SDC, port slack against the project constraints | within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | 0.00 ps | `make handoff_sdc_check` and forms |
| spare gates within the ECO stage's reach of every site, Manhattan; spares' share of the cell area | 150 um; 3% | | | | 130.3 um; 2.62% (132 clusters) | 129.3 um; 3.67% (199 clusters, limit 4%) | 129.3 um; 3.86% (199 clusters, limit 4%) | `make compact_spare_map`, `fast_spare_map`, `lp_spare_map` |
| pixel rate, grade | 25 Mpixel/s | 21.25 | 21.25 | 21.25 | 21.25 | 25.0 | 21.25 | sign-off goals |
| ports against the metal-only revision's, every clock edge | equal | | | | | 1,526,313 cycles of the bench's 12 runs; 4,799,997 cycles of 8 random runs, 24,409 accesses beside accepted pixels | 1,508,849 cycles of the bench's 12 runs; 5,082,236 cycles of 8 random runs, 26,616 accesses beside accepted pixels | `make fast_compare`, `fast_compare_random`, `lp_compare`, `lp_compare_random` |
| held crossing values stable two pixel periods before use | assertion holds | | | | | every bench run; early copy caught | | `make fast_crossing` |
| handshake back to zero, every crossing path at its bound | assertion holds, six hclk edges (five in the grade) | 64 of 64 runs over 16 phases; the four-edge copy caught in 16 of 16 runs at the bounds | the base's cfg_cdc | the base's | the base's | 64 of 64; the four-edge copy caught in 16 of 16 | the base's | `make crossing_delays` |
| abandoned write after a pix_rst_n at its minimum, every crossing path at its bound | never, at 100 ns | 0 of 610 runs at 100 ns (6 of 610 at 60 ns) | the base's cfg_cdc | the base's | the base's | 0 of 610 at 100 ns (5 of 610 at 60 ns) | the base's | `make crossing_reset_length` |
| pins, die and core against the base's | equal | | | | | 222 pins, die and core rows equal | 222 pins, die and core rows equal | `make fast_pins`, `lp_pins` |
| power on the workload, tt | | 67.92 mW | 67.89 mW | 67.90 mW | 67.68 mW | 76.70 mW | 30.80 mW (goal 52.0 mW) | sign-off power |
| macro clock pins pulse exactly at the edges where a select is low, but the first after a reset | assertion holds | | | | | | every bench run from zero, all-ones and random starts (36); held-open and per-port copies caught | `make lp_gate_assertion` and its self-test |
| macro clock gates' enable checks, ss (ff) | slack >= 0 | | | | | | setup +8.108 ns, hold +1.151 ns (+0.339) | `make lp_macro_clock_timing` |
| falling-edge read, macro pin to capture registers, worst of 16 ports, ss | slack >= 0 | +2.955 ns | | +2.919 ns | | | +3.031 ns | `make lp_macro_clock_timing`, `macro_clock_timing_reference` |
| cell area | | 431,837 um2 | 433,874 um2 | 433,874 um2 | 445,763 um2 | 475,692 um2 | 447,683 um2 | sign-off placement |
| wire length | | 2.90 m | 2.98 m | 2.99 m | 3.11 m | 3.10 m | 2.95 m | sign-off routing |

## Closed and open

Signed off: the compact derivative, the faster grade and the power recovery
stepping, each with SIGNOFF PASS in the clean run at 2f06fcb and every
project check of its build passed there but its direct proof (and the
grade's mutant equivalence run), which give no verdict and whose stand-ins
pass (Other open items, [signoff/pending](signoff/pending)). Their layouts
are unchanged since: the clean run at 69ab3e9 built them again, byte for
byte.

Not signed off: the base, the channel protection revision and the metal-only
revision. In the clean run at 69ab3e9 each gives SIGNOFF PASS, but its routed
clock report fails on pix_clk insertion (Known issues), and the three reports
stand in [signoff/pending](signoff/pending).

Closed at 69ab3e9: clock-path slew at every tree pin of those three builds,
which sign-off's electrical check does not hold to the constraints' 0.75 ns
on clock paths, so only the routed clock report shows it. The items
`colorsep:electrical:slew/func/ss_100C_1v60` and
`colorsep:electrical:slew/shift/ss_100C_1v60` read 0.700 ns at worst
(`clk_sector_17_cell/A`), `colorsep-eco:electrical:slew/func/ss_100C_1v60`
and `colorsep-eco:electrical:slew/shift/ss_100C_1v60` 0.710 ns, and
`colorsep-metal:electrical:slew/func/ss_100C_1v60` and
`colorsep-metal:electrical:slew/shift/ss_100C_1v60` 0.710 ns, with no tree
pin over the limit at any corner in either mode
([Clock-path slew with a root buffer on the routed tree](runs/clock_slew_eco_tree.rst)).

That run's closing line is 41 passed, 9 failed (193 min, SIGNOFF PASS on all
three): the three routed clock reports, on
insertion, and the six direct proofs under Other open items. The compact
derivative's, the grade's and the stepping's own checks last ran in the clean
run at 2f06fcb (93 passed, 10 failed, the three reports and seven steps under
Other open items).

### Known issues

- `clock_report_routed` (base): pix_clk insertion 3.596 ns on sign-off's wires
  at ss against the 3.5 ns limit, at `g_bank[5].u_bank.din0_q[4]`, a sink that
  no pad delays.
- `eco_clock_report_routed` (channel protection revision): insertion
  3.565 ns at the same sink.
- `metal_clock_report_routed` (metal-only revision): insertion 3.573 ns at the
  same sink.

Skew and clock-path slew are met on all three. The tree's trunk inverters
stand at the pin in the south-west corner, and the centre trunk runs 2.56 mm
to the spine. On the routed layout the ECO stage puts a clock buffer at the
pin ahead of both trunk inverters and moves the centre trunk's inverter
1.06 mm along its route, which meets the slew limit, and takes out the 118
pads that the tree no longer needs; the latest sink then carries no pad. A
tree on five trunks behind a root buffer, as in the faster grade, meets
3.447 ns on the base, but the channel protection revision's ECO does not close
on that layout ([Clock insertion and clock-path slew at
sign-off](runs/clock_limits_signoff.rst)).

### Other open items

In the clean runs (69ab3e9 for the base and both revisions, 2f06fcb for the
other three) every other project check passes but these, also listed in
[signoff/pending](signoff/pending):

- `equivalence_final`, `eco_equivalence`, `metal_equivalence`, `compact_equivalence`, `fast_equivalence`, `lp_equivalence`: the direct proof of each final netlist gives no verdict in 1800 s. The two-step proofs pass and stand in ([Final netlists proved in two steps](runs/equivalence_two_step.rst)).
- `fast_config_mutant_equivalence`: the equivalence checker leaves the grade's first surviving control mutant undecided on the access path from reset. A miter of the two paths proves the mutant unreachable and stands in ([Surviving control mutant](runs/config_mutant.rst)).

Also open, outside `make signoff` and CI:

- `lp_spare_map_placed`: at placement the stepping's spares take 4.12% of the
  cells, since the tree and repair add 28,000 um2 later. The final layout's
  spare map passes at 3.86%. A coarser grid that kept 3.63% at placement left
  four slew misses after the ECO stage and was not taken
  ([Layouts of the stepping](runs/lp_layout.rst)).
- With `pix_rst_n` held for its minimum of 100 ns, the grade's sign-off bench
  no longer catches one control mutant, a reset synchronizer whose first flop
  keeps its value (18 of 20 caught, bar 70%). The crossing bench catches the
  same fault in a copy since d16741b, and sign-off's count keeps the survivor
  ([Crossing at its delay bounds](runs/crossing_bounds.rst),
  [Reset minimum in every test](runs/reset_minimum.rst)).

Release 1.5 derived the crossing's two figures again at the crossing bounds:
the handshake assertion's window (six `hclk` edges, five in the faster grade)
and the minimum length of `pix_rst_n` (100 ns, `hresetn` 60 ns). The power figure of 30.80 mW is over the whole
workload run, which streams pixels for about 19 us of its 815 us. An engine
that streams without a pause draws about 49 mW
([Specification](doc/specification.rst), Power recovery stepping).

Margins short of their aims: the faster grade's tree keeps 12 ps of its 0.6 ns
skew limit on sign-off's wires (0.588 ns), the grade's divide step +0.816 ns against +1.10 ns expected, and one
control mutant of the grade survives the testbench, proved unreachable. These
and other limits are listed under each release in Releases.

## Building and testing

The project needs the `signoff` command, which is its sign-off, tools for
synthesis, layout, simulation and equivalence, Verilator, KLayout, OpenROAD,
Python 3 with NumPy, `patch` and the sky130A kit in `$PDK_ROOT`. All that names
the specific tools stays in tools/ ([Tools](tools/README.rst)).

`make signoff` rebuilds the six builds from a clean checkout to GDS and
hand-off views, four steps at a time, then runs `signoff run` on each
configuration in signoff/ one at a time (`SIGNOFF_BUILDS` names fewer;
the six are still built). Each build's project checks run in
the background while the next build is signed off, and the direct proofs run
two at a time beside them. Every step's log is in build/steps or build/proofs,
and the closing line counts them all. Only SIGNOFF PASS signs a build off. Other targets: `make bench`, `bench_unwritten`,
`bench_four_state`, `loop`, `crossing_delays`, `crossing_reset_length`, and the layout, hand-off and check targets with
their `eco_`, `metal_`, `compact_`, `fast_` and `lp_` forms. A layout stage runs again
only when its inputs' content changes. `build/` may be a link to a folder
outside the checkout; a clean checkout starts with none.

## Continuous integration

`.ci/run` runs `make ci`: sign-off's source checks (lock, design, bench,
mutants, coverage) on the three revisions and the faster grade, the metal-only
revision's own mutants, the base's flow through placement with its proof,
early sign-off and floorplan checks, the derivative's sources check, placement,
floorplan check and spare map, the grade's port comparison, crossing check,
placement, floorplan check and spare map, and the stepping's source checks,
port comparison, gate assertion with its self-test, placement and floorplan
check, and the two runs of the crossing at its delay bounds. The stepping's
spare map is judged on its final layout in `make signoff`, because at
placement the spares are 4.12% of its cells, over the 4% that the final
layout keeps (3.86%). In a clean clone with an empty HOME it passed 28 of 28
steps at 42214b5 (30 min, beside the release run), at d16741b (26 min), at
6dc7d0f (28 min, beside the clean sign-off), at 9aea2d6 (32 min), at
65261d7 (47 min, beside the clean sign-off), at 2f06fcb (57 min, beside
the clean sign-off), at 6fed4e0 (33 min) and at 69ab3e9 (62 min, beside the
clean sign-off).

## Releases

| Release | Commit | Run record |
|---|---|---|
| 1.5 | 42214b5 | [Release 1.5: six builds signed off, the power recovery stepping among them](runs/signoff_11.rst) |
| 1.4.1 | 9630341 | [Release 1.4.1: the faster grade signed off with the fixed scoreboard](runs/signoff_10.rst) |
| 1.4 | 4967abc | [Release 1.4: clean-checkout sign-off of the five configurations](runs/signoff_9.rst) |
| 1.3 | 77bf89d | [Release 1.3: clean-checkout sign-off of the four configurations](runs/signoff_8.rst) |
| 1.2.1 | 1ec8f21 | [Sign-off of the metal-only revision, release 1.2.1](runs/signoff_7.rst) |
| 1.2 | afa50a3 | [Sign-off of the three revisions, release 1.2](runs/signoff_6.rst) |
| 1.1 | 89aa8d6 | [Sign-off of both revisions, release 1.1](runs/signoff_5.rst) |
| 1.0 | 3febeb1 | [Sign-off of both revisions](runs/signoff_4.rst) |

Of the builds that these releases name, the faster grade and the power
recovery stepping are signed off; the base and both revisions are not
(Closed and open), nor the compact derivative as released.

## Documents

- [Specification of colorsep](doc/specification.rst), the plan of every build.
- [Interface of colorsep](doc/interface.rst), ports, registers, resets and ordering.
- [Integration notes](doc/integration.rst), for chip integration and hand-off.
- [Design review](doc/design_review.rst), the findings and what covers each.
- [Runs](runs/README.rst), the table of runs and their records.
- [Releases](runs/releases.rst), each release and its sign-off.
