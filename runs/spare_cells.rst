Spare cells for the channel protection ECO
==========================================

Two groups of spare cells were added to the placement stage, so that the ECO
described under ECO provisions in the Specification of colorsep finds gates
and flops next to the logic it changes. The groups are made by
flow/spares.tcl, which the placement stage sources right after global
placement and scan stitching, and their mix is set in the placement part of
flow/settings.tcl. Every figure below is at ss_100C_1v60 with placement wire
estimates, and every path through a macro rests on the typical SRAM view, so
all of them are estimates. Routing, extraction and a full sign-off were not
run.

What and where
--------------

=======================  ===================  ======================================
group                    centre (um)          cells
=======================  ===================  ======================================
spare_limiter_*          (2592.5, 766.4)      254 gates, 12 flops, 34 ties, 131 um square
spare_config_*           (371.0, 378.5)       48 gates, 12 flops, 8 ties, 59 um square
=======================  ===================  ======================================

Each centre is the median place of the unit's cells after global placement,
found from the module that the placement stage gives every cell. The cells
are spread over a square that they fill to 20 %, and the legalization that
follows gives them their sites. In the limiter the square lies between the
operand registers (pair, sum and allowance at y = 575 to 750 um) and the
scaling registers (y = 695 to 865 um). In the configuration registers it lies
just north of the limit, state and hold registers (y = 311 to 336 um).

Every input but the clock is tied low by a conb_1, one for each run of eight
spare cells, and every output is open. The flops hold their reset (RESET_B or
SET_B low). Their clock pins sit on the pix_clk net, so the tree hangs them on
its leaves. When the ECO takes them, only their data, scan and reset pins
change, and the tree keeps its cells, places and sinks. A flop whose clock is
tied low would have to be added to a leaf by the ECO, which changes that
leaf's load and its sinks. It would also be an unclocked register until then,
and check_setup reports those, so the placed checks would fail. The spare flops
are outside the scan chains until the ECO stitches them in. The chain check in
scripts/check_floorplan.tcl now counts them apart and fails if a chain holds
one.

Sizing
------

The limiter's mix was sized from a synthesis of its operand logic before and
after the change (sum S over the unprotected channels, protected sum as the
total less S, allowance max(0, LIMIT - protected sum), a bypass select for
each channel). The change came to 159 cells more: 64 mask gates (nor2b), 73
full adders, 10 inverters, 8 muxes (a22o) and 18 small gates, less 14 cells
that it removes, most of them buffers. The register decode needs about 25
more, counted as follows: an offset compare, a write enable, eight hold muxes and
eight read terms. Each group also holds flops for the eight register bits
and a few more, so the register can sit at either end of its wires. This
matters because today's limit path already spends 3.3 ns crossing the die
and ends with 1.06 ns of slack, and the masked sums are deeper than the
subtraction of K. With the register at the limiter, or a copy of it there,
that crossing is taken out of the sum path.

The need column gives the limiter's synthesized cells (o21bai counted as
o21ai, a21o and a21boi as a21oi) and the register's flops. The decode's small
gates are covered by the config group.

============  ====  =======  =======
kind          need  limiter  config
============  ====  =======  =======
fa_1          73    92
ha_1                4
maj3_1              4
xor2_1        2     4
nor2b_1       64    80
and2_1        6     12       6
nand2_1             6        8
nor2_1        4     6        8
inv_1         10    16       6
a21oi_1       2     4        6
o21ai_1       4     6        4
mux2_1        16    20       10
sdfrtp_1      7     8        9
sdfstp_1      1     2        3
sdfxtp_1            2
============  ====  =======  =======

The 16 muxes are the eight bypass selects and the eight hold muxes of the
register, which has no clock gate of its own because the tree is frozen. Bit 3
(K) resets to 1, hence the set flops.

Each gate kind has a quarter or more to spare. The ECO can map its patch
onto these kinds alone by synthesizing it with every other cell as
don't-use.

Protection from repair
----------------------

The gates and ties are dont_touch from the moment they are made. The flops
are not, because the pix_clk tree moves their clock pins onto leaf buffers
with insert_buffer. In a trial with them as dont_touch, the clock tree stage
stopped at its first stand-in buffer, because insert_buffer refuses a load
pin on a dont_touch cell (spare_config_7 there).

A second trial with no dont_touch on any spare showed that repair at
placement and after the tree leaves all 279 spares of that run as they were
made (master, place and pins). Nothing arrives at them and nothing leaves
them, so they give repair no slack, slew or load to mend. To guard the stages
after the tree as well, the post-tree stage now sets dont_touch on every
spare_* cell before its repair. That trial's timing equalled the one without it,
to the picosecond. The ECO script has to clear dont_touch on the spares that
it uses.

Checks
------

The flow at this tree (HEAD, no spares) was compared with the spares, both
built in one folder each from the same synthesized netlist, through the
stage after the tree.

==================================  ================  ================
figure                              without spares    with spares
==================================  ================  ================
setup WNS at placement (ideal)      +0.760 ns         +0.734 ns
legalization, total displacement    84,720 um         86,430 um
setup WNS after the tree            +0.889 ns         +0.596 ns
hold WNS after the tree (ss, ff)    +0.075 ns         +0.064 ns
worst setup into u_ink_limiter      +0.945 ns         +0.979 ns
worst setup into u_config_regs      +2.984 ns         +2.648 ns
pix_clk insertion                   3.448 ns          3.445 ns
pix_clk skew (limit 0.6 ns)         0.657 ns          0.620 ns
leaves of ungated sinks             50                59
slew, load or fan-out violators     59                59
timed endpoints (early run)         19,098            19,098
==================================  ================  ================

The worst setup paths lie in the weight generator on both sides of the
table, far from either group, and none of the violators is on a spare net.
The pix_clk tree moves with every change of placement. Four runs with spares
(three mixes) gave a skew of 0.485, 0.615, 0.556 and 0.620 ns, and the run
without them 0.657 ns, so the 0.6 ns limit is missed at this tree with or
without spares. In the last run the latest sink is
u_ink_limiter.allowance_q[10] at 3.445 ns. Its leaf has the same 19 sinks
and box as without spares, and the arrival at its clock gate is 0.26 ns
later, which comes from the delay pads above the leaf. That is a matter for
the clock tree stage. The spare flops land on six leaves, four of which
hold spares alone, and the spares cost nine more stand-in buffers.

On the placed design with spares:

* make equivalence: EQUIVALENT (exit 0).
* make placed_checks (both modes), make floorplan_check and make early: all
  pass. The spare flops are not timed endpoints, because their inputs are
  constant.
* sign-off, --only structure,equiv,placement, on the placed DEF through a
  copy of the configuration: placement and equiv pass. equiv compares the
  4,272 registers of the design and no spare. In structure the spares raise
  no item, so they need no [[allow]] entry. It fails on eight AHB inputs
  (ahb_hburst, ahb_hprot and others) that are unread without spares too.
* sign-off's rtl fails on 106 registers of u_accum_tree, with and without
  spares alike. None of the points it leaves open is a spare.
* No slew, load or fan-out limit is broken on the spare nets.

Not run: routing, extraction, gate-level simulation, DRC and LVS, and the
structure check on the database after the tree. That check cannot read the
tree stage's DEF at all, because the tree names a cell and its output net
alike:

.. code-block:: text

   ERROR: Cannot add cell `\clk_arm_0_0' because a signal with the same name was already created

The conb_1 ties keep a free site on each side in the placement stage's
legalization. The later stages legalize without that padding, so the routing
stage has to set it again before its own.
