Releases
========

A release is one commit whose clean checkout rebuilt the released builds from
the RTL to GDS and their hand-off views, and passed the ``signoff`` command on
each build that it signs off. Every figure through the SRAMs rests on the macro's typical-only Liberty
view and is an estimate.

The project's routed clock report reads each build's sign-off wires since
d83da6e. On them the layouts of the base and of the channel protection and
metal-only revisions, equal since release 1.2, and the compact derivative's of
releases 1.3 to 1.5 miss the 3.5 ns ``pix_clk`` insertion limit and the
constraints' 0.75 ns clock-path limit. No release signs those builds off; the
faster grade (from release 1.4) and the power recovery stepping (1.5) are
signed off. The layouts of releases 1.0 and 1.1 were not read on sign-off's
wires. After release 1.5, the compact derivative's tree on five trunks meets
both limits (2f06fcb), and the base's tree with a clock buffer at the pin and
its centre trunk's inverter moved up its route meets the clock-path limit on
the base and both revisions, whose insertion stays over 3.5 ns (69ab3e9,
Clock-path slew with a root buffer on the routed tree); neither change is
released.

Release 1.5
-----------

Release 1.5 is commit 42214b5. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean checkout of that commit into an empty build folder, on a machine
that had built none of the project before, and took 2 h 46 min (Release 1.5:
six builds signed off, the power recovery stepping among them). It rebuilt the
six builds from the RTL to GDS and their hand-off views, ran the ``signoff``
command with its release bars on each configuration, and ran every project
check of each.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    96 passed, 7 failed

The ``signoff`` command passed all six builds. The faster grade and the
stepping are signed off. The base, the two revisions and the compact
derivative of this release are not: on the wires of their sign-off runs their
routed clock reports fail, with ``pix_clk`` insertion over 3.5 ns and tree
pins over the constraints' 0.75 ns at ss on all four (Clock insertion and
clock-path slew at sign-off). The release brings the power recovery
stepping, the metal-only function with the SRAM clock pins gated, at 30.80 mW
on the workload against 68.11 mW (Sign-off of the power recovery stepping).
The crossing's handshake assertion checks a window derived from the crossing
bounds, six ``hclk`` edges and five in the faster grade, and the testbench
holds ``pix_rst_n`` for its minimum of 100 ns (Crossing at its delay bounds).
Neither changes a netlist: the five released builds' DEF files equal release
1.4.1's byte for byte and give its recorded GDS digests, and the stepping's
layout gives the figures of its ``--record`` sign-off at b0ebe84.

The failed steps are the six direct proofs of the final netlists, which gave
no verdict within 1800 s, and the grade's mutant equivalence run. They stand
in signoff/pending, and the two-step proofs and the miter stand in for them.
With the longer pixel resets the grade's sign-off bench no longer catches one
control mutant (18 of 20 against 19 of 20), a reset synchronizer whose first
flop keeps its value. The crossing bench catches that fault after the release
commit (d16741b); sign-off's own count keeps it as a survivor.

Release 1.4.1
-------------

Release 1.4.1 is commit 9630341. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean checkout of that commit into an empty build folder and took
4 h 17 min (Release 1.4.1: the faster grade signed off with the fixed
scoreboard). It rebuilt the five builds from the RTL to GDS and their hand-off
views, ran the ``signoff`` command with its release bars on each
configuration, and then every project check of each.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    72 passed, 5 failed

All five builds are signed off. The release changes the testbench alone: the
scoreboard no longer takes a table word that no run has written as zero when a
reset catches a write to it (Never-written table words). The five final DEF
files equal release 1.4's byte for byte, and their GDS files give release
1.4's recorded digests with the write dates masked. A ``--record`` run of the grade on the
same clean build afterwards gave SIGNOFF PASS and left runs/signoff.csv
unchanged.

The failed steps of ``make signoff`` are the five direct proofs of the final
netlists, which gave no verdict within 1800 s. They stand in signoff/pending,
and the two-step proofs of all five passed. The grade's surviving control
mutant was proved unreachable after the release commit (Surviving control
mutant of the faster grade); its checker run is listed as undecided.

Release 1.4
-----------

Release 1.4 is commit 4967abc. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean checkout of that commit into an empty build folder and took
4 h 04 min (Release 1.4: clean-checkout sign-off of the five
configurations). It rebuilt the three revisions, the compact derivative and
the faster grade from the RTL to GDS and their hand-off views, ran the
``signoff`` command with its release bars on each configuration, and then
every project check of each.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL colorsep-fast (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults
    70 passed, 6 failed

The base, the channel protection and metal-only revisions and the compact
derivative are signed off. Their DEF files equal byte for byte those of
release 1.3's commit rebuilt on the same machine, and their GDS files give
release 1.3's recorded digests with the write dates masked.
The faster grade, colorsep-fast at 100 MHz in the base's slot, is in the
release and not signed off: its ``signoff`` run with the release bars
failed on gatesim alone, where the locked testbench's run ``test=lock,seed=2``
fails at gate level on both netlists, and passed the other 29 checks, DRC and
LVS on its final layout among them. Its record check held all 21 figures
to the row that its record run on trial 10's layout wrote (Faster grade,
trials from placement to sign-off).

A ``--record`` run of the grade on the same clean build afterwards gave
SIGNOFF OPEN, open on gatesim alone, and left runs/signoff.csv unchanged.

The six failed steps of ``make signoff`` are the grade's sign-off and the five
direct proofs of the final netlists, which gave no verdict within 1800 s. All
stand in signoff/pending; the two-step proofs of all five passed.

Targets of the changes themselves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These targets belong to the revisions' and the derivative's changes, not to
every build. The figures are release 1.2's and 1.2.1's (the revisions) and
1.3's (the derivative), whose layouts release 1.4 rebuilt unchanged.

=============================================  ===================  ==============================================
Target (specification)                         Limit                Figure (check)
=============================================  ===================  ==============================================
restructured divide step against its first     every cycle equal    base: 74,964 cycles equal (``make loop``);
revision                                                            the others keep the divider unchanged
ECO cells added or moved                       400                  channel protection: 346 + 23 (sign-off's
                                                                    count 352 + 23); metal-only: 0 + 0 (sign-off's
                                                                    1 + 0, the renamed spare flop)
                                                                    (``make eco_cell_count``, ``metal_cell_count``)
ECO frozen against the revision before         unchanged            channel protection: ports, pins, pin order,
                                                                    outline, clock tree, met5 and via4; metal-only:
                                                                    base layers, ports, pins, pin order, outline,
                                                                    clock tree, via4 and met5 (sign-off frozen)
masks that the stepping changes                mcon, met1 to met4,  those eight, no other layer
                                               via to via3          (``make metal_masks``)
ECO clock and SRAM pin wires against the       every shape equal    1,561 clock nets and 528 SRAM pin nets equal,
revision before                                                     on both revisions (``make eco_clock_wires``,
                                                                    ``metal_clock_wires``)
ECO against the revision before, new           every result equal   400 of 400 results equal, same cycles; on the
register at reset                                                   metal-only revision with LOCK clear
                                                                    (``make eco_compare``, ``metal_compare``)
sources against the metal-only revision's      every file equal     derivative: 64 files equal
                                                                    (``make compact_sources_check``)
=============================================  ===================  ==============================================

Open at this release
~~~~~~~~~~~~~~~~~~~~

Release 1.3's open list below stands for the four builds it released. For the
faster grade:

* The locked testbench's run ``test=lock,seed=2`` fails at gate level on both
  netlists, on its scoreboard's zero start of unwritten table words (above);
  listed in signoff/pending.
* The direct proof of its final netlist gives no verdict in 1800 s; the
  two-step proof stands in.
* Its divide step keeps +0.816 ns (loop) and +0.767 ns (from the operands),
  against the +1.10 ns expected from the base's figure.
* One mutant in control logic survives (19 of 20 caught): a term of the
  metal-only RTL that no state reaches.

The README is about 10,600 characters, over the 9,000 aimed at, since its
table carries five builds.

Release 1.3
-----------

Release 1.3 is commit 77bf89d. ``make signoff SIGNOFF_FLAGS=--release`` ran
from a clean checkout of that commit into an empty build folder and took
2 h 43 min (Release 1.3: clean-checkout sign-off of the four configurations).
It rebuilt the three revisions and the compact derivative from the RTL to GDS
and their hand-off views, ran the ``signoff`` command with its release bars on
each configuration, and then every project check of each.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    55 passed, 4 failed

All four configurations are signed off. The release bars allow nothing open,
and their record check held each configuration's figures to runs/signoff.csv.
The three revisions' rows there are release 1.2's, the metal-only one renewed
unchanged in 1.2.1. The derivative's row comes from its sign-off in the
project's build of the same layout (Compact derivative: first placement, trial
tree and layout). The clean run measured the same figures and wrote no record.
A ``--record`` run of the derivative on the same clean build afterwards gave
SIGNOFF PASS with 29 checks passed and left runs/signoff.csv unchanged.

The four failed project steps are the direct proofs of the final netlists
against their RTL, which gave no verdict within 1800 s and are listed in
signoff/pending. The two-step proofs of all four passed. The base's, the
channel protection revision's and the metal-only revision's DEF files are
release 1.2's byte for byte, and their GDS files are equal record for record
with the write dates masked (scripts/gds_digest.py). The commits after 77bf89d
change only documents and run records.

Project checks
~~~~~~~~~~~~~~

After the ``signoff`` command, ``make signoff`` runs the project's own checks
of each build:

* the routed clock, tree slew and SRAM pin report in both modes,
* the scan shift through every chain,
* the four-state reset check and the reset-domain check,
* the floorplan and scan target check,
* the feed points of the static drop,
* the loop comparison,
* each ECO's cell count, its clock wires against the revision before and its
  comparison with that revision,
* the metal-only revision's mask XOR and spare map,
* the derivative's sources check and spare map,
* the equivalence proofs, direct and in two steps,
* the hand-off SDC against the project constraints,
* the divide step's and the ports' slack on the signed-off layouts.

Other figures
~~~~~~~~~~~~~

The three revisions' figures below are release 1.2's, whose layouts they are.
The derivative's come from its sign-off in the project's build, which the clean
run of release 1.3 repeated. Synthesis of the metal-only RTL serves the
derivative too.

======================================  ==========  ===========  ===========  ==============
Figure                                  Base        Channel      Metal-only   Compact
                                                    protection
======================================  ==========  ===========  ===========  ==============
power on the sustained workload         68.1 mW     68.1 mW      68.1 mW      68.26 mW
of it in the macros                     57.7 mW     57.7 mW      57.7 mW
cell area (um2)                         432,378     434,415      434,415      449,317
die area (um2)                          5,792,263   5,792,263    5,792,263    4,543,008
utilization at the floorplan            46.02%      46.02%       46.02%       58.90%
wire                                    2.90 m      2.98 m       2.99 m       3.12 m
lines covered                           100%        100%         100%         100%
branches covered                        99.3%       99.4%        99.4%        99.4%
mutants drawn over all, caught          30 of 30    30 of 30     30 of 30     30 of 30
mutants in control logic, caught        18 of 20    18 of 20     18 of 20     18 of 20
cells from synthesis                    33,208      33,543       33,635       33,635
======================================  ==========  ===========  ===========  ==============

The derivative's cell area includes its 132 spare clusters, which take 2.60% of
it. The metal-only revision also caught 10 of 10 of its own mutants of the lock
and REVISION (``make metal_mutants``).

Closed at this release
~~~~~~~~~~~~~~~~~~~~~~

The compact derivative passes every check of the ``signoff`` command with its
locked limits in the 2,150 um slot (die 2149.58 x 2113.44 um), and every
project check but its direct proof. Its sources equal the metal-only
revision's file for file, its bench is the locked one, and its layout runs the
base's stages with its own settings (flow/compact_settings.tcl). Its first
placement was judged on a congestion map and a picture before the tree and
routing. Global routing overflowed nowhere, and no timing ECO beyond the flow's
scripted stage was needed. Its spares reach every site of the core within
130.3 um (Manhattan) at 2.60% of the cell area. The findings on its plan (C1
to C5) are in Design review (Compact derivative).

The clock trees of all four configurations meet a clock-path transition limit
of 0.75 ns in both modes' constraints. The routed clock report holds every
tree pin to it at every corner and mode.

Open at this release
~~~~~~~~~~~~~~~~~~~~

Besides the four direct proofs in signoff/pending, these margins and limits
stand:

* The metal-only stage gives the tree no free track beside it, because with
  every other net held the channel protection ECO's keep-outs only made the
  router move free nets. The new wires beside the tree add 20 ps of insertion
  (3.443 ns against 3.423 ns, limit 3.5 ns).
* The base's clock tree has 3 ps in hand (3.497 ns against 3.5 ns), not the
  0.1 ns aimed at (Seventh clock tree, room beside the tree). The tree's trunk
  and east arms each drive about 0.5 pF of wire through one clkinv_16, which
  is what limits it.
* The compact derivative's trial tree on its first placement keeps 0.189 ns of
  insertion in hand (3.311 ns), 11 ps short of the 0.2 ns aimed at, and 72 ps
  of tree-pin slew against the 30 ps aimed at. Routed, it keeps 0.090 ns
  (3.410 ns) and 54 ps (0.696 ns). Of three changes tried, a buffer at the
  clock pin gained 43 ps and is kept. Two arms a part, and a third trunk for
  the east arms, broke the 0.75 ns limit.
* The compact derivative has 18 spare flops, in nine clusters. Only the 112
  registers on the pixel clock's own net have leaves that a spare flop can
  join, because the other registers sit behind clock gates.
* The SRAM has only a typical Liberty view, so every timing, power and drop
  figure through the macros is an estimate.
* No unused spare gate of the metal-only revision lies within 100 um of 97.5%
  of the core, so a later metal-only change can reach only the limiter, the
  configuration registers and what lies beside them.

Release 1.2.1
-------------

Release 1.2.1 is commit 1ec8f21. It signs off the metal-only revision of
release 1.2 with the ``signoff`` command (Sign-off of the metal-only revision,
release 1.2.1). The revision's configuration had named li1 among the frozen
layers. A frozen layer covers its vias too, and an L1M1 via (cut mcon) is a via
on li1, so that entry forbade every new contact on a cell pin, which any
metal-only change on spares needs. Commit 56328cf leaves li1 out and keeps the
cells' own layers (base_layers), ports, pins, pin order, outline, clock tree,
via4 and met5 frozen. ``make metal_masks``, which fails on any li1 difference,
judges the li1 mask.

The layout did not change. Both runs read release 1.2's clean build, in a
clean checkout of 1ec8f21.

::

    signoff run signoff/colorsep_metal.toml --record
    SIGNOFF PASS colorsep-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff run signoff/colorsep_metal.toml --release
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults

All three revisions are signed off from release 1.2.1 on. Their figures are
release 1.2's and hold for release 1.2.1, but for the metal-only revision's
frozen check, which passes on every item. The metal-only revision passes every
check of the command and its release bars from this release on.

Release 1.2
-----------

Release 1.2 is commit afa50a3. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean checkout of that commit into an empty build folder (Sign-off of the
three revisions, release 1.2). It rebuilt the three revisions from the RTL to
GDS and their hand-off views, and ran the ``signoff`` command on each and then
every project check of each.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN colorsep-metal (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    42 passed, 3 failed

``signoff run --release`` on each configuration afterwards, in the same
checkout, gave SIGNOFF PASS on the base and the channel protection revision
(30 and 31 checks, the record check passing against the figures just
recorded). It gave SIGNOFF FAIL on the metal-only revision, whose release bars
take its one open item for a failure (30 passed, the record check among them).

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL colorsep-metal (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The base and the channel protection revision were signed off. They pass every
check of the ``signoff`` command with the same locked limits, and build byte
for byte as in release 1.1. The metal-only revision passed every check but one
item of the frozen check, its li1 entry, which counted every new li1-to-met1
contact on the spares' pins as a li1 change. The pending list then called this
a fault of the command, which it was not, and release 1.2.1 mends the
configuration. The XOR of the two revisions' GDS files (``make metal_masks``)
found the li1 mask and every layer below it equal, and only the drawing layers
of mcon, met1 to met4 and via to via3 changed. The make step of its sign-off
counted as passed, since the command exits 0 on SIGNOFF OPEN.

The three failed project steps are the direct proofs of the final netlists
against their RTL, which gave no verdict within 1800 s. Each final netlist is
proved equal to its RTL in two steps instead, and those proofs passed. The
base's and the channel protection revision's layouts are release 1.1's. Their
DEF files are equal byte for byte, and their GDS files record for record but
for the write dates. The commits after afa50a3 change only documents, run
records, runs/signoff.csv, the pending list and scripts/gds_digest.py, with
which the run record compares the GDS files.

The metal-only revision is built on the channel protection revision's final
database by a scripted stage (flow/metal_eco.tcl, metal/patch.tcl) with no cell
added, removed, resized or moved (Metal-only revision stage). It takes 17 spare
gates, one spare flop and one spare tie output of the config group. 39 nets are
routed again and every other net is held, but for 53 beside the changed cells
that the router moved. The revision passes every other sign-off check, the
bench's lock runs, its own mutants, the comparison with the channel protection
revision over the workload, the two-step proof, the mask XOR and every project
check. Its clock and SRAM pin wires equal the channel protection revision's
shape for shape. The spares used and left and the regions that no spare
reaches are in Integration notes (The metal-only revision), and the review of
its plan (M1 to M6) in Design review (Review of the metal-only revision).

Release 1.1
-----------

Release 1.1 is commit 89aa8d6. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean checkout of that commit into an empty build folder (Sign-off of both
revisions, release 1.1). It rebuilt the base and the channel protection
revision from the RTL to GDS and their hand-off views, and ran the ``signoff``
command on each and then every project check of each.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    26 passed, 2 failed

``signoff run --release`` on each configuration afterwards, in the same
checkout, gave SIGNOFF PASS on both (30 and 31 checks), with the record check
passing against the figures just recorded and nothing open that the release
bars judge. Both revisions were signed off. The two failed project steps are
the direct proofs of the final netlists against their RTL, which gave no
verdict within 1800 s. Each final netlist is proved equal to its RTL in two
steps instead, and those proofs passed (Final netlists proved in two steps).
The hand-off SDC files became plain SDC with the port budgets' reference pins
written in. OpenROAD reads them without the sign-off install and gets the
project constraints' port slacks (Hand-off SDC without the sign-off helper).

Release 1.0
-----------

Release 1.0 is commit 3febeb1. ``make signoff SIGNOFF_FLAGS=--record`` ran from
a clean checkout of that commit (Sign-off of both revisions). It rebuilt the
base and the channel protection revision from the RTL to GDS and their
hand-off views, and ran the ``signoff`` command on each.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    19 passed, 3 failed

``signoff run --release`` on each configuration afterwards gave SIGNOFF PASS on
both. The base passed every project check but the direct proof of its final
netlist, which gave no verdict. The channel protection revision missed the
clock insertion target by 15 ps (3.515 ns against 3.5 ns), and the direct proof
of its final netlist gave no verdict either, so the revision was not signed off
on the project's own terms. In release 1.1 its insertion reads 3.423 ns.
