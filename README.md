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

## Release 1.0

Release 1.0 is commit 3febeb1. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of that commit rebuilt both revisions from the RTL to GDS and
their hand-off views, and ran the `signoff` command on each:

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    19 passed, 3 failed

`signoff run --release` on each configuration afterwards gave SIGNOFF PASS
on both, with the record check passing against the figures just recorded
([runs/signoff_4.rst](runs/signoff_4.rst)).

Of the 22 steps of that run, both sign-off runs and 17 of the project's checks
passed. The base passed every check of its own as well, except the proof of
its final netlist, which ran out of time without a verdict. The channel
protection revision misses the clock insertion target by 15 ps, and the proof
of its final netlist also gave no verdict, so the revision is not signed off
on the project's own terms. All three stand open below. The record check was
renewing runs/signoff.csv in that run, which is why it reads not applicable.
The commits after 3febeb1 change only documents, run records, the pending
list, CI's package list and how the sign-off loop writes a proof's status.
Every figure through the SRAMs rests on the macro's typical-only Liberty view
and is an estimate.

| Target (specification) | Limit | Base | Revision | Source |
|---|---|---|---|---|
| pix_clk setup, func, ss_100C_1v60, 5% OCV, 3% uncertainty | slack >= 0 | +0.396 ns | +0.113 ns | sign-off slack |
| hold, func, ff_n40C_1v95 (ss) | slack >= 0 | +0.122 ns (+0.260) | +0.121 ns (+0.282) | sign-off slack |
| shift (25 MHz) setup, ss | slack >= 0 | +0.396 ns | +0.223 ns | sign-off slack |
| hold uncertainty | 50 ps | 50 ps on both clocks | 50 ps | constraints/colorsep_func.sdc, sign-off sdc |
| pixel input budget 4.4 ns, worst setup / hold, func (shift) | slack >= 0 | +0.544 / +0.673 (+22.333 / +0.673) | +0.113 / +0.680 (+21.902 / +0.680) | `make signoff_figures` |
| pixel output budget 5.0 ns, worst setup / hold, func (shift) | slack >= 0 | +1.546 / +1.288 (+23.935 / +1.288) | +1.537 / +1.308 (+23.926 / +1.308) | `make signoff_figures` |
| AHB budget 10 ns, inputs, worst setup / hold, func (shift) | slack >= 0 | +6.777 / +0.557 (+26.177 / +0.557) | +6.777 / +0.557 (+26.177 / +0.557) | `make signoff_figures` |
| AHB budget 10 ns, outputs, worst setup / hold, func (shift) | slack >= 0 | +7.727 / +1.039 (+27.127 / +1.039) | +7.729 / +1.040 (+27.129 / +1.040) | `make signoff_figures` |
| clock insertion, every sink incl. SRAM clock pins, ss | 3.5 ns | 3.497 ns | **3.515 ns, missed** | `make clock_report_routed`, `eco_` form |
| clock skew, every sink, ss | 0.6 ns | 0.437 ns | 0.451 ns | `make clock_report_routed`, `eco_` form |
| register clock-pin slew, tt (ss, ff) | 150 ps | 124 ps (210, 111) | 125 ps | sign-off clocks, clock report |
| SRAM address and mask pin slew, ss / tt / ff | 40 ps | 38 / 26 / 21 ps | 38 / 26 / 21 ps | `make clock_report_routed`, `eco_` form |
| throughput, sustained workload | 4 cycles a pixel | 4.00 | 4.00 | sign-off bench |
| latency, accept to output valid | 22 cycles | 20 | 20 | sign-off bench |
| outline 1.3:1, 46% start, die area goal | 5,800,000 um2 | 2740.68 x 2113.44 um, 5,792,263 um2 | same | sign-off goals, `make floorplan_check` |
| signal layers | met1 to met4 | met1 to met4, met5 supply only | same | sign-off routing, floorplan check |
| static drop per rail, 2.5 mW a macro, fed at the met5 strap ends | 3% | 0.20% (3.7 mV) | 0.20% (3.7 mV) | sign-off ir |
| DRC, LVS, antennas, router | none | 0, clean, 0, 0 | 0, clean, 0, 0 | sign-off |
| divide step, one cycle, routed, ss: loop / from operands | slack >= 0 | +2.814 / +2.835 ns | +2.812 / +2.815 ns | runs/divide_step.rst |
| restructured divide step against its first revision | every cycle equal | 74,964 cycles equal | unchanged divider | `make loop` |
| ECO cells added or moved | 400 | | 361 + 15 (sign-off's count 366 + 15) | `make eco_cell_count`, sign-off frozen |
| ECO frozen: clock tree, macros, pins, grid | unchanged | | ports, pins, pin order, outline, clock tree, met5 and via4 unchanged | sign-off frozen |
| ECO at PROTECT's reset value against the base | every result equal | | 400 of 400 results equal, same cycles | `make eco_compare` |

Sign-off's other figures of that run: power on the sustained workload 68.1
mW for the base and 68.2 mW for the revision (57.7 mW of each in the macros),
cell area 432,378 and 434,429 um2, utilization 48.6% after the flow, wire
2.90 and 2.98 m, lines 100% and branches 99.3% and 99.4% covered, mutants 30
of 30 and 18 of 20 in control logic caught on each revision. Synthesis gives
33,208 cells for the base and 33,543 for the patched RTL.

## Closed and open

Closed:

- Both revisions pass every check of the `signoff` command (the record check
  renews runs/signoff.csv in this run), with the same locked limits, and the
  revision's `[frozen]` table holds the ports, pins, pin order, outline, clock
  tree and the met5 and via4 layers to the base.
- The SRAM address and mask pins meet the view's own 0.04 ns limit at every
  corner, so no pin is listed as an exception
  ([runs/sram_pin_drivers.rst](runs/sram_pin_drivers.rst)).
- The flow's timing reads sign-off's within 27 ps on the base's worst setup
  path, after the port budgets' reference register was picked after
  extraction ([runs/flow_signoff_correlation.rst](runs/flow_signoff_correlation.rst)).
- The review's cases C2 and C6 (wait-state ranges, link sampling and ERROR
  shape) are stated in doc/interface.rst and checked by the testbench, and the
  review of the revision's plan (E1 to E15) is in
  [doc/design_review.rst](doc/design_review.rst).
- The revision's synthesis is proved equal to the patched RTL by the
  equivalence checker, and sign-off's equiv check proves its final netlist
  equal to that synthesis; the revision at PROTECT's reset value gives the
  base's results, in the same cycles, over the sustained workload.

- Since commit a7775dc the ECO stage keeps every clock net and SRAM pin wire
  of the base exactly as routed, which `make eco_clock_wires` checks shape for
  shape. On the release 1.0 base, the revision then read 3.423 ns of pix_clk
  insertion and 0.394 ns of skew, and `signoff run signoff/colorsep_eco.toml`
  passed all 31 checks, with setup +0.067 ns and hold +0.121 ns
  ([runs/eco_protect.rst](runs/eco_protect.rst), run 13). The table above
  still shows release 1.0.

Open, in [signoff/pending](signoff/pending) where it is a check:

- The equivalence checker gave no verdict on either final routed netlist
  within its 1800 s, after three attempts. What stands in: sign-off's equiv
  check proves each final netlist equal to its synthesis, CI proves the base's
  placed netlist equal to the RTL, and `make eco_equivalence_synth` proves the
  revision's synthesis equal to the patched RTL.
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
steps. In a clean clone with an empty HOME it passed 8 of 8 steps in about 11
minutes at commit 3febeb1 (beside a sign-off run).

`make signoff` rebuilds both revisions from a clean checkout to GDS and the
hand-off views, runs the `signoff` command, which is the project's sign-off,
on `signoff/colorsep.toml` and `signoff/colorsep_eco.toml`, and then the
project's own checks of each: the routed clock and SRAM pin report, the scan
shift through every chain, the four-state reset check, the reset-domain check,
the floorplan and scan target check, the feed points of the static drop, the
loop comparison, the revision's cell count, its comparison with the base, the
equivalence proofs, and the divide step's and ports' slack on the signed-off
layouts. Other targets: `make bench`, `make bench_four_state`, `make loop`,
`make gds`, `make handoff` and `make eco_handoff` (GDS, LEF, Liberty and SPEF
by corner, netlists and SDC in `build/handoff/` and `build/eco/handoff/`),
`make eco_layout`, `make eco_cell_count`, `make eco_compare` and the `eco_`
forms of the project checks. Each layout stage saves a database and runs again
only when the content of its inputs changes.

The tools needed are the `signoff` command, the synthesis, layout, simulation
and equivalence tools that [tools/README.rst](tools/README.rst) names,
Verilator, KLayout, OpenROAD (for the picture and the signed-off figures),
Python 3 with NumPy, `patch` and the sky130A kit in `$PDK_ROOT`. `build/` may
be a link to a folder outside the checkout; a clean checkout starts with none.
