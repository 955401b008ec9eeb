Integration notes
=================

These notes are for the team that places the six ``colorsep`` engines in the
press controller. The compact derivative, for a square slot, has a section of
its own at the end. The behaviour at the ports and registers is given in
Interface of colorsep, and the internal plan in Specification of colorsep.

Block abstract
--------------

The block is one flat hard macro with a rectangular outline of 1.3:1. Its
signal pins are on met3 on the west and east edges and on met2 on the south
edge, and its signal wiring stays on met1 to met4. The supply pins are the
horizontal met5 straps of VPWR and VGND, which run across the whole block and
are meant to be joined by the chip's met5 grid at the west and east edges. No
chip signal may be routed over the block on met1 to met4.

=========  ========================================================
Edge       Pins
=========  ========================================================
west       ``pix_in_*`` at mid height, ``pix_clk`` and ``pix_rst_n``
           at the south end, next to the controller's PLL
east       ``pix_out_*`` at mid height
south      ``ahb_*``, ``hclk``, ``hresetn`` and ``scan_*``, all within
           the west third of the edge
=========  ========================================================

Clocks and resets
-----------------

``pix_clk`` (85 MHz) and ``hclk`` (50 MHz) are asynchronous to each other, and
the block holds its own synchronizers between them. The insertion delay from
the ``pix_clk`` pin to the registers is part of the block's timing model, and
the pixel link's port budgets count from the mean clock arrival at the
registers, so the chip's clock tree must deliver ``pix_clk`` to the block's pin
balanced against the decompressor and the halftoner that share the links.
The block's constraints hold every pin of its clock trees to 0.75 ns of
transition at every corner (``set_max_transition -clock_path``), and the
routed clock report checks that limit in both modes.

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires,
because the bus-facing flops take it directly. ``pix_rst_n`` may be released at
any time. ``pix_rst_n`` must stay low for at least 100 ns and ``hresetn`` for
at least 60 ns.

Port budgets
------------

======================  =============  =================================================
Interface               Delay outside  Meaning for the neighbour
======================  =============  =================================================
``pix_in_*``            4.4 ns         the decompressor drives the link within 4.4 ns
``pix_out_*``           5.0 ns         the halftoner needs 5.0 ns after the block's edge
``ahb_*``, ``hresetn``  10 ns          half of the ``hclk`` period on each side
======================  =============  =================================================

Software sequence
-----------------

After ``pix_rst_n`` the engine accepts no pixel, because ``CTRL.HOLD`` resets to
1. Software then

1. writes the node counts, breakpoints, reciprocals and ``LIMIT``,
2. writes the table words of every node in use,
3. clears ``CTRL.HOLD``.

To change the configuration while the stream runs, software sets
``CTRL.HOLD``, makes its writes and clears ``CTRL.HOLD`` again. Each write then
waits for the pixels in flight, at most 20 ``pix_clk`` cycles, and no pixel is
computed from a mixture of old and new values.

Test
----

Scan has nine chains, eight on ``pix_clk`` and one on ``hclk``, with
``scan_in[k]`` and ``scan_out[k]`` as chain k. Shift runs both clocks at 25 MHz
with ``scan_mode`` and ``scan_en`` high. The SRAM macros are outside the chains.

Revisions
---------

Two revisions are handed over. The base revision has the fixed K bypass, and
the channel protection revision adds the PROTECT register at 0x4010. The
second is a functional ECO of the first: the same die, pins, macros, clock tree
and power grid, with the changed logic built on spare cells and new cells and
only the changed nets routed again. At the ports they differ only in what
0x4010 does (the base reads 0 and ignores writes, the revision reads and writes
PROTECT, reset 0x08), and with PROTECT at its reset value the revision gives
the base's output on every pixel, in the same cycle. Software that writes
PROTECT does so like any other register write (Software sequence).

In timing the revision keeps the base's port budgets and clock, and its
functional constraints add two-cycle paths from LIMIT and PROTECT into the
limiter's cycle 12 registers. At sign-off (clean run at 69ab3e9, ss_100C_1v60) the
base reads +0.414 ns of setup slack and the revision +0.198 ns. The
revision keeps every clock net and SRAM pin wire of the base exactly as
routed, and on sign-off's wires its pix_clk insertion
reads 3.565 ns against the base's 3.596 ns: the nets that its ECO routes again keep a free track
beside the tree, which the base's own route does not. Both trees meet the
0.75 ns clock-path limit at every tree pin (0.710 and 0.700 ns at ss), and
both are over the 3.5 ns insertion limit, so neither build is signed off
(README, Known issues). Each revision's timing
models come from its own extraction, so a chip timed with the base's views
must take the revision's views when it takes that revision.

Hand-off views
--------------

``make handoff`` writes the base's views to build/handoff, and ``make
eco_handoff`` the revision's to build/eco/handoff, both from the final database
of their layout (9_eco and 10_protect).

=============================  ==============================================================
View                           How it is made
=============================  ==============================================================
colorsep.gds                   KLayout merges the routed DEF with the kit's cell layouts and
                               the SRAM layout (scripts/stream_gds.py)
colorsep.lef                   abstract of the final database, met1 to met4 blocked whole and
                               the met5 straps as the supply pins (scripts/write_handoff.tcl)
colorsep.v, colorsep_power.v   netlist of the final database, without and with supply pins
colorsep_CORNER.spef           extraction of the final layout at ss with the kit's maximum
                               rules, at ff with the minimum rules and at tt with the nominal
                               ones, with the kit's via resistances
colorsep_CORNER.lib            timing model at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95,
                               each written in a session of its own from that corner's SPEF
colorsep_func.sdc              functional constraints as plain SDC, with each clock's
                               reference pin for the port budgets written in; the revision's
                               adds the two-cycle paths of LIMIT and PROTECT into the
                               limiter's operands (scripts/handoff_sdc.tcl)
colorsep_shift.sdc             scan shift constraints as plain SDC, with the revision's own
                               reference pins
=============================  ==============================================================

The timing models read the functional constraints without the inputs' driving
cell, which they would otherwise count into every arc, and the SRAM's
typical-only view, so every arc through the macros is an estimate.

The project's constraints pick the port budgets' reference pin through a
helper of the sign-off install, which an integrator's timer does not have.
The hand-off SDC files therefore name the pin: the register clock pin whose
arrival lies nearest the mean of its clock's registers at all three corners of
the signed-off layout, picked on sign-off's own database and extraction after
each revision's sign-off run. A comment in each file names the pin and gives
its arrival against the mean at each corner. OpenROAD reads each file without
the install, and ``make handoff_sdc_check`` and ``make eco_handoff_sdc_check``
hold every port group's worst slack at ss, in both modes, to the project
constraints' within 1 ps. Sign-off picks a pin for each corner alone, so at ss
the hand-off SDC reads the port slack within about 2 ps of sign-off's own
figures (runs/handoff_sdc.rst).

The ECO
-------

The revision is rebuilt from the base's committed files by ``make
eco_layout``. ``make eco_sources`` applies eco/rtl.patch, eco/model.patch and
eco/tb.patch to a copy of the RTL, model, testbench and test cases in
build/eco/src. ``make eco_synth`` synthesizes the patched RTL with the base's
settings, ``make eco_patch`` runs scripts/eco_patch.py with eco/protect_rules.py
to find the logic that changed and write it as a patch, and flow/protect_eco.tcl
builds that patch on the base's routed database. scripts/eco_cell_count.py
counts the cells that the ECO added, moved, resized and removed against the
base's DEF, and scripts/clock_wires.py (``make eco_clock_wires``) checks that
every clock net and SRAM pin wire of the revision equals the base's, shape for
shape.

The revision's final netlist is proved equal to the patched RTL in two steps
by the equivalence checker. ``make eco_equivalence_synth`` proves the
synthesis of the patched RTL equal to it, and ``make
eco_equivalence_final_synth`` proves build/eco/layout/10_protect.v equal to
that synthesis, with every register paired by name, the spare flops that the
ECO took and renamed included (runs/equivalence_two_step.rst). The base's
final netlist is proved the same way (``make equivalence_synth``, ``make
equivalence_final_synth``). The direct proofs of each final netlist against
its RTL give no verdict within 1800 s and stay listed as open.

The metal-only revision
-----------------------

The third revision, ``colorsep-metal``, is the channel protection revision
with CTRL.LOCK and REVISION (Interface of colorsep), made as a stepping that
keeps the channel protection revision's base layers. ``make metal_layout``
applies metal/patch.tcl to the channel protection revision's final database
(flow/metal_eco.tcl) and writes build/metal/layout/11_metal. No cell is added,
removed, resized or moved: the change takes 17 spare gates, one spare flop and
the high output of one spare tie of the config group, and every other cell
keeps its pins' nets but for the 14 pins that the patch moves (13 in its list and
one for the scan link). ``make
metal_handoff`` writes the revision's views to build/metal/handoff in the same
forms as the other two.

The stage routes again only the 39 nets whose pins the change moves (the new
nets, the nets that gained or lost a pin and the spares' tie nets) and holds
every other net while the router runs, but for those within 2 um of a changed
cell. Of those, the router moved 53 to reach the changed pins or keep their
spacing, so sign-off's frozen check reports 92 nets rerouted
(runs/metal_eco.rst, run 6). It counts the spare flop that took the LOCK
register's name as one cell removed and one added, while its base-layer entry
finds every cell in its place. The held clock and SRAM pin wires are equal
shape for shape (``make metal_clock_wires``), and the revision's pix_clk
insertion reads 3.573 ns on sign-off's wires, 8 ps over the channel protection
revision's, from
the new wires that now run beside the tree; its tree pins meet the 0.75 ns
clock-path limit (0.710 ns at ss).

Change list
~~~~~~~~~~~

Each line is one spare cell of the config group, which lies north of the
configuration registers around (371, 964) um. The nets are the channel
protection revision's, named as its final netlist names them.

=====================  ======================================================================
Function               Cells
=====================  ======================================================================
LOCK register          spare_config_31 (sdfrtp_1) renamed ``u_config_regs.lock$_DFFE_PP0P_``,
                       cleared by the pixel reset (net2818), on its own ``pix_clk`` leaf
LOCK set               spare_config_22 (nand2) of the CTRL offset decode and write data
                       bit 1, spare_config_54 and spare_config_42 (nor2) and spare_config_37
                       (inv): LOCK is set by a CTRL write with bit 1 and then holds
Register enables       spare_config_9 (nor2) and spare_config_11 (inv) give the decoded write
                       with LOCK clear to rebuffer2356, which now drives all 34 clock-gate
                       enables of LIMIT, the breakpoints and the reciprocals; NODES takes
                       LOCK on its offset decode through spare_config_14 (mux2)
PROTECT enable         spare_config_44 (inv) and spare_config_3 (and2) gate the offset
                       decode where it enters the first buffer of its wire to the limiter
Table write            spare_config_43 (and2) gates the table write strobe before it
                       fans out to the eight banks' write enables and masks
REVISION and LOCK      spare_config_10 (and2), spare_config_15 (nand2), spare_config_4 (inv),
read                   spare_config_23 (nor2) decode offsets 0x14 and 0x00; spare_config_5
                       (a21oi) and spare_config_17 (and2) add REVISION and LOCK to register
                       data bit 1, and spare_config_36 (and2) adds REVISION to bit 0, each
                       at an early input of its read-back term
=====================  ======================================================================

The HOLD strobe, the access sequence and the answer keep their nets, so a
locked write ends as any write does, and nothing is added after the answer
term on the revision's worst setup path. The LOCK register joins the first
``pix_clk`` chain between ``u_config_regs.g_reciprocal[16].value[12]`` and
``u_config_regs.g_reciprocal[15].value[15]``, whose clock arrivals lie within
0.02 ns of its own at ff in shift mode, so that chain holds 524 flops.

Masks that change
~~~~~~~~~~~~~~~~~

``make metal_masks`` compares the two revisions' GDS files by XOR of every
layer and writes the table to build/metal/handoff/masks.txt. The layers that
differ are the drawing layers of mcon, met1, via, met2, via2, met3, via3 and
met4, and no other layer, pin and label datatypes included. li1, via4 and met5
and every layer below li1 are equal. A later stepping of this revision starts
from its own final database in the same way.

Spares left
~~~~~~~~~~~

``make metal_spares`` lists the spare cells left after the change in
build/metal/spares.txt.

=============  =============================  =====================================
Group          Place (centre, um)             Left
=============  =============================  =====================================
config         (371, 964), 67 x 57 um         31 gates: 9 mux2, 6 nand2, 5 a21oi,
                                              4 nor2, 4 o21ai, 2 inv, 1 and2;
                                              11 flops: 8 sdfrtp, 3 sdfstp; 8 ties
limiter        (2550, 1020), 145 x 141 um     136 gates: 63 nor2b, 45 fa, 7 inv,
                                              5 mux2, 4 ha, 4 maj3, 2 and2, 2 nor2,
                                              2 xor2, 1 a21oi, 1 nand2, 1 o21ai;
                                              4 flops: sdfrtp, sdfstp, 2 sdfxtp
=============  =============================  =====================================

A metal-only change can only reach logic near a spare. No unused spare gate
lies within 100 um of 97.5 % of the core (about 5.59 mm2). Only two regions are
reached: (240, 841) to (500, 1091) um around the configuration registers and
(2390, 871) to (2720, 1191) um around the limiter. By the cells' places in the
channel protection revision, they hold all of the ink limiter, 98 % of the
pixel output unit, 80 % of the configuration registers, 94 % of the C axis
locator and 36 to 56 % of the other locators, of the configuration crossing and
of the pixel input unit. None of the weight generator, the vertex crossbar, the
accumulation tree, the AHB slave or the SRAM banks' pin logic lies within
reach, so a later change there needs new cells and so a new base-layer
stepping.

The compact derivative
----------------------

The compact derivative is the metal-only revision's function for a controller
that places each engine in a square slot of at most 2,150 x 2,150 um. Its RTL,
registers, behaviour and REVISION value (3) are the metal-only revision's, so
software treats it as that revision, and the chip tells the parts apart by its
own identification. It is a new all-layer part, not a stepping of the others:
its views replace theirs wholesale. ``make compact_handoff`` writes them to
build/compact/handoff, made as the other revisions' are, with the metal-only
revision's functional constraints (the base's and the two-cycle paths into the
limiter's operands).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 2,149.58 x 2,113.44 um (4.543 mm2, 21.6% less than the base's
2,740.68 x 2,113.44 um), with the same height and all of the saving in the
width. The supply pins are the met5 straps of VPWR and VGND across the block,
35 of each, meant to be joined at the west and east edges as on the other
revisions. The signal pins keep their edges and order:

=========  ========================================================  =================================
Edge       Pins                                                      Place (um from the south or west)
=========  ========================================================  =================================
west       ``pix_in_*`` on met3                                      within 60 of mid height
west       ``pix_clk``, ``pix_rst_n`` on met3                        20 to 60
east       ``pix_out_*`` on met3                                     within 80 of mid height
south      ``ahb_*``, ``hclk``, ``hresetn`` and ``scan_*`` on met2   x = 20.5 to 310.3, about 2.5 apart
=========  ========================================================  =================================

The 118 south pins stand closer than on the base (4 um apart) and all lie west
of the west macro column, which starts at x = 330.3 um.

Timing and power against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At sign-off (the derivative: the clean run at 2f06fcb, with the tree on five
trunks, runs/clock_limits_signoff.rst; the base: the clean run at 69ab3e9,
runs/clock_slew_eco_tree.rst; ss_100C_1v60 unless named):

=================================================  ================  ================
Figure                                             Compact           Base
=================================================  ================  ================
pix_clk setup, func                                +0.477 ns         +0.414 ns
hold, func, ff                                     +0.113 ns         +0.122 ns
pixel input budget, setup / hold                   +0.746 / +0.595   +0.595 / +0.601
pixel output budget, setup / hold                  +0.860 / +1.216   +1.565 / +1.270
AHB inputs, setup / hold                           +5.680 / +0.517   +6.776 / +0.559
AHB outputs, setup / hold                          +7.776 / +1.025   +7.727 / +1.039
pix_clk insertion, every sink (1)                  3.350 ns          3.596 ns
pix_clk skew, every sink (1)                       0.494 ns          0.499 ns
tree-pin transition, ss (1)                        0.639 ns          0.700 ns
power on the workload, tt                          67.68 mW          67.9 mW
static drop, worse rail                            0.17%             0.20%
=================================================  ================  ================

(1) The routed clock report on each build's sign-off wires. The derivative
meets the 3.5 ns insertion limit and the 0.75 ns clock-path limit there; the
base meets the clock-path limit, misses the insertion limit and is not signed
off (README, Known issues).

Every port budget keeps at least 0.51 ns at ss. The pixel output and the AHB
inputs keep less slack than on the base, the pixel input and the AHB outputs
a little more; the worst path of each group is in the sign-off report (slack
check). Power is the base's within 0.5 mW. The wire length is 3.11 m against
the base's 2.90 m, 0.21 m more; the derivative also carries the 132 spare clusters' tie nets
over the whole core. A chip timed with another revision's views must take the
derivative's own views with it.

Spares and their reach
~~~~~~~~~~~~~~~~~~~~~~

The derivative has spare cells over the whole core rather than beside known
changes: 132 clusters on a grid, each with fa_1, mux2_1, inv_1, nand2_1,
nor2_1, and2_1, a21oi_1, o21ai_1, xor2_1, two nor2b_1 and a tie cell, and 18
flops (one sdfrtp_1 and one sdfstp_1 in each of nine clusters: eight among the
registers on the pixel clock's own net and one beside the AHB slave on
``hclk``). Every site of the core outside the macros lies within 130.3 um
(Manhattan) of an unused spare gate, inside the 150 um that the ECO stage
reaches, so a later metal-only change can find gates anywhere; the spares take
2.62% of the standard-cell area (clean run at 2f06fcb). Flops are scarcer: registers behind a clock
gate sit on gated leaves, which a spare flop cannot join, so a change that
needs a new register away from those nine clusters needs new cells.
``make compact_spare_map`` lists the clusters and kinds in
build/compact/spares.txt.

The faster grade
----------------

The faster grade is the metal-only revision's function with ``pix_clk`` at
100 MHz (10.000 ns), for a controller that needs 25 Mpixel/s from each engine.
Its registers, behaviour and REVISION value (3) are the metal-only revision's at
every port, cycle for cycle, so software treats it as that revision, and the
chip tells the grades apart by its own identification. It is a new all-layer
part that drops into the base's slot: the die (2,740.68 x 2,113.44 um), the
core, every pin (name, place, layer and size), the met5 supply straps and their
feed points are the base's, and ``make fast_pins`` holds them so. Its views
replace the base's wholesale. ``make fast_handoff`` writes them to
build/fast/handoff, made as the other builds' are, with the grade's own
constraints (the period file, the functional or shift-mode file and the
crossing bounds).

Timing and power against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the grade's sign-off (Faster grade, trials from placement to sign-off, in
runs; ss_100C_1v60 unless named), against the base at 85 MHz (clean run at
69ab3e9):

=================================================  ==================  ==================
Figure                                             Grade, 100 MHz      Base, 85 MHz
=================================================  ==================  ==================
pix_clk setup, func                                +0.313 ns           +0.414 ns
hold, func, ff                                     +0.114 ns           +0.122 ns
pixel input budget 4.4 ns, setup / hold            +0.491 / +0.678     +0.595 / +0.601
pixel output budget 5.0 ns, setup / hold           +0.839 / +1.197     +1.565 / +1.270
AHB inputs 10 ns, setup / hold                     +6.840 / +0.539     +6.776 / +0.559
AHB outputs 10 ns, setup / hold                    +7.583 / +1.039     +7.727 / +1.039
pix_clk insertion, every sink (1)                  3.487 ns            3.596 ns
pix_clk skew, every sink (1)                       0.588 ns            0.499 ns
tree-pin transition, ss (1)                        0.687 ns            0.700 ns
power on the workload, tt                          76.70 mW            67.92 mW
static drop, worse rail                            0.23%               0.20%
=================================================  ==================  ==================

(1) The routed clock report on each build's sign-off wires, clean runs at
2f06fcb (the grade) and 69ab3e9 (the base). The base's tree meets the 0.75 ns
clock-path limit there and misses the 3.5 ns insertion limit, and the base is
not signed off (README, Known issues).

The pixel links keep the requirements' 4.4 and 5.0 ns outside the block at
100 MHz, with 0.49 ns and 0.84 ns in hand inside. The chip's own paths to the
links must therefore fit the same budgets as on the base, in 1.764 ns less of
each period. Power rises about 13%, with the clock and 10% more cells. The
wire length is 3.10 m against the base's 2.90 m.

Crossing bounds against the base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside the block the paths between ``hclk`` and ``pix_clk`` are bounded as
follows, in both modes. A chip that times the block flat, or that reads the
hand-off SDC, takes the same bounds.

=====================================  ===================  ===================
Paths                                  Grade                Base
=====================================  ===================  ===================
request, acknowledge and up states     10.0 ns, one pixel   11.764 ns, one
                                       period               pixel period
held address, write flag, write data   20.0 ns, two pixel   11.764 ns
                                       periods
held read data to the bus slave        20.0 ns              11.764 ns
=====================================  ===================  ===================

The held values are used only after the request or acknowledge has passed two
synchronizer flops, which leaves them more than two pixel periods (Crossing
bounds, in Specification of colorsep). The bus sees the same number of wait
states as on the base for a register access, and up to one fewer for a table
access, since each pixel period is shorter (the grade's table in Interface of
colorsep).

The power recovery stepping
---------------------------

The stepping is the metal-only revision's function at 85 MHz with the 16 SRAM
clock pins gated, for a controller that carries six engines. Its registers,
behaviour and REVISION value (3) are the metal-only revision's at every port,
cycle for cycle, so software treats it as that revision, and the chip tells it
apart by its own identification. It is a new all-layer part that drops into
the base's slot. The die, the core, every pin (name, place, layer and size),
the met5 supply straps and their feed points are the base's, and ``make
lp_pins`` holds them so. ``make lp_handoff`` writes its views to
build/lp/handoff, made as the other builds' are, with the metal-only revision's
constraints.

Nothing changes for the chip at the ports. The macro clock gates sit inside
the block. Their test enable is ``scan_en``, like every other gate, so scan
shift clocks the macros as before.

Timing and power against the metal-only revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the stepping's sign-off (Sign-off of the power recovery stepping, in runs;
ss_100C_1v60 unless named), against the metal-only revision (clean run at
69ab3e9):

=================================================  ==================  ==================
Figure                                             Stepping            Metal-only
=================================================  ==================  ==================
pix_clk setup, func                                +0.720 ns           +0.161 ns
hold, func, ff                                     +0.115 ns           +0.123 ns
pixel input budget 4.4 ns, setup / hold            +1.010 / +0.688     +0.191 / +0.589
pixel output budget 5.0 ns, setup / hold           +1.319 / +1.243     +1.555 / +1.276
AHB inputs 10 ns, setup / hold                     +5.787 / +0.586     +6.776 / +0.559
AHB outputs 10 ns, setup / hold                    +7.603 / +1.000     +7.732 / +1.039
pix_clk insertion, every sink (1)                  3.380 ns            3.573 ns
pix_clk skew, every sink (1)                       0.513 ns            0.491 ns
tree-pin transition, ss (1)                        0.676 ns            0.710 ns
power on the workload, tt                          30.80 mW            67.90 mW
=================================================  ==================  ==================

(1) The routed clock report on each build's sign-off wires, clean runs at
2f06fcb (the stepping) and 69ab3e9 (the metal-only revision). The revision's
tree meets the 0.75 ns clock-path limit there and misses the 3.5 ns insertion
limit, and the revision is not signed off (README, Known issues).

The power on the workload falls by 37.3 mW. Nearly all of it is the macros'
clock pins, which now pulse only at the edges where a port samples an access.
The workload run streams pixels for about 19 us of its 815 us. At full rate
the gated pins would draw about 18.8 mW, so an engine that streams without a
pause draws about 49 mW (Power, under Power recovery stepping, in
Specification of colorsep). A controller budget should take that figure for
sustained printing.
