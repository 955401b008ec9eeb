Channel protection ECO stage
============================

The ECO stage (flow/protect_eco.tcl) builds the channel protection revision on
the base's routed database, 9_eco. Each run below is one ``make eco_layout``
at 8 threads on the base of commit 5dc600d and later (the same 9_eco
throughout), judged on the stage's own extraction at ss and ff. Every path
through the SRAMs rests on their typical-only view.

What the patch needs
--------------------

``scripts/eco_patch.py`` simulated the routed base and the synthesis of the
patched RTL on 4,096 random states of every register, port and macro output,
and found these register inputs changed, plus the eight new PROTECT registers:

=========================================  =====
register input                             count
=========================================  =====
``u_ink_limiter.sum_q`` D                  11
``u_ink_limiter.allowance_q`` D            11
``u_ink_limiter.low_result_q`` D           32
``u_pixel_output.g_entry[*].value`` D      288
``u_cfg_cdc.read_data_q`` D (bits 0 to 7)  8
=========================================  =====

Copying every changed cone from the synthesis would have taken 555 cells,
because the synthesis folds each channel's new select into its multiplier and
the PROTECT read-back into the whole read mux. With the selects and the
read-back built by hand as one mux in front of each register
(eco/protect_rules.py), the patch came to 399 cells, 312 of them the cycle 12
sums and allowance and 79 the hand-built muxes and decode. Every run's patch
matched the new synthesis at all 5,636 register and port inputs in the
simulation, and the read-back simulation holds PROTECT's address in every
fourth word, since random addresses almost never hit it.

Runs
----

===  =============================================================  ==========  ==========  =====  ===========
run  change                                                         WNS, first  WNS, final  hold   added/moved
===  =============================================================  ==========  ==========  =====  ===========
1    cells at the mean of all their pins, repair on the whole die   -28.545     -0.675      0.088  925 / 0
2    cells at the registers they feed, repair on the patch only     -17.086     -7.558      0.129  381 / 0
3    each far input from the nearest copy of its buffer tree        -16.541     -2.824      0.129  330 / 24
4    two-cycle paths from LIMIT and PROTECT                         (-2.580)
5    spares taken in order from the inputs, within 500 um           -4.861      -1.633      0.127  304 / 47
6    allowance as one sum, spares within 40 um                      -2.434      -0.208      0.124  409 / 10
7    spares within 90 um                                            -3.003      -0.393      0.124  359 / 8
8    patch drivers may be sized                                     -16.558     -0.369      0.125  345 / 9
9    a mux in front of several registers sits at the old driver     -2.661      +0.020      0.123  352 / 19
===  =============================================================  ==========  ==========  =====  ===========

WNS is setup at ss on pix_clk in ns, before repair (run 1 on placement
estimates, the others on the extracted first route) and after the second
route; hold is the worse of ss and ff. Run 4 only re-timed run 3's layout with
the new constraints. Added and moved are scripts/eco_cell_count.py's counts
against 9_eco.def, fill, decap and taps aside.

Diagnosis
---------

Run 1 placed each new cell at the mean of all its pins. The cycle 12 cone
reads LIMIT from the configuration registers in the west, ``ink_pair`` from
the spine and the pair registers in the east, so its cells spread across the
die, and the repair sized 7,910 cells and added 672 buffers over the whole
design.

Run 2 anchored every cell at the registers it feeds and kept every start cell
from repair. The new cones sat beside the limiter, but each base net they read
was taken by its plainest name, the register's own Q, so LIMIT came as one
unbuffered 2.3 mm wire:

.. code-block:: text

   u_config_regs.limit[6]$_DFF_PP1_/Q  ...  (no repeaters)  ...  allowance_q[3]/D   -7.558

Run 3 takes the copy of each base signal whose driver lies nearest the new
load, from the buffer trees that the base already has. LIMIT then arrived at
8.08 ns through the base's own repeaters, and the allowance, built by the
synthesis as a protected sum followed by a compare and a subtraction, took
8.8 ns more through four full adders and a six-gate tail:

.. code-block:: text

   rebuffer1556/Y (inv_2)              0.614    8.082
   spare_limiter_0/COUT (fa_1)         1.548    9.630
   ...                                          13.831  (4 full adders)
   spare_limiter_3/X (xor2_1)          0.834   14.665
   ...                                          16.948  allowance_q[2]/D   -2.824

LIMIT and PROTECT change only with the pipeline empty, so their paths into the
cycle 12 registers took two cycles (run 4, with the limiter's assertion). That
left the paths from the channels, which went through fa_1 spares strung over
the 131 um spare group at 1.2 to 1.6 ns a stage. Run 5 placed the cells in
order from their inputs, each at the middle of its placed inputs and its
loads, and the allowance was rewritten as one sum of LIMIT, the inverted
protected channels and 8, so that it shares the counted sum's tree (run 6).
Runs 6 and 7 set how far a spare may lie from where a cell belongs: 40 um gave
the best timing but 411 cells added or moved, over the limit, and 90 um
-0.393 ns with 367.

Run 7's worst paths were a base buf_1 repeater that now drove six new loads
at a 1.06 ns edge, and the channel 7 result, whose new mux sat at the nine
buffer entries, far from the multiplier's output. Run 8 lets repair size the
cells that drive the patch, which mended the first. Run 9 places a mux that is
put in front of a path to several registers at that path's driver, and one in
front of a single register at the register, which mended the second and the
read-back path that run 8 had made worse by the same rule applied to a single
register.

=========================================  ===========
run 9                                      value
=========================================  ===========
patch cells on spares                      115
new patch cells                            292
cells left without loads, removed          124
setup WNS at ss, after the second route    +0.020 ns
hold WNS, ss and ff                        +0.123 ns
router DRC, antenna violations             0, 0
cells added, moved (against 9_eco.def)     352, 19
cells resized                              32
=========================================  ===========

Sign-off of run 9 and what followed
-----------------------------------

The first whole sign-off of the revision, on run 9, failed four checks. Its
equiv check found the next state of all eight PROTECT flops different from the
synthesis of the patched RTL, the bench on the final netlist read 0x43 and
other values back from 0x4010 after reset, and five new nets broke the slew
and load limits:

.. code-block:: text

   FAIL  equiv        8 of 4280 registers' next states differ from the synthesised netlist: u_config_regs.protect[0] ...
   FAIL  gatesim      final/test=config: read 0x4010 at 363565.644 ns returned 0x00000043, expected 0x00000008
   FAIL  electrical   slew/func/ss_100C_1v60: 5 pins over; worst eco_cell_3/A1 1.626 ns (at most 1.5)

In the random simulation the PROTECT write enable never rose, because it needs
an access in the pixel side's first state, the pipeline empty and one exact
address together. Its value matched the base's tie cell, so the generator had
cut the enable there, and the project's simulation check of the patch could
not see the difference for the same reason. The generator now never cuts a
cone at a net whose simulated value never changes unless the new netlist ties
it, and eco/protect_rules.py holds a bus access at PROTECT's address, or one
bit off it, in every fourth simulated word. The enable then came out at 512
of 4,096 states, and the patch grew by three cells. The stage's repair now
keeps a fifth of the slew and load limits in hand.

===  ===========================================================  ==========  =========  =====  ===========
run  change                                                       flow WNS    sign-off   hold   added/moved
===  ===========================================================  ==========  =========  =====  ===========
10   enable from the new netlist, repair with 20 % in hand        +0.103      +0.014     0.124  361 / 20
11   read-back ORed into the read data (a21o) instead of a mux    +0.100      +0.113     0.124  361 / 15
12   the change routed on met1 and met2 only                      failed
===  ===========================================================  ==========  =========  =====  ===========

After run 10 sign-off's worst paths ran from ``pix_in_valid`` through the base's
read mux and the new read-back mux into ``u_cfg_cdc.read_data_q`` (mux2 0.47 to
0.94 ns). The base's read data is 0 whenever the read-back is selected, so an
a21o whose OR input takes the base's late path does the same work (run 11).
Run 11's revision passed every sign-off check but the record, which had no
figures for it yet, with 366 cells added and 15 moved by sign-off's count.

Its routed clock report read pix_clk insertion 3.515 ns, against 3.497 ns on
the base and the 3.5 ns limit. The tree's cells and places are unchanged
(sign-off's frozen check), but the router had stepped the arm ``clk_arm_2_0``
aside for the new nets, from 72 to 80 shapes, which added 0.011 ns on the arm
and 0.005 ns on the sector behind it. Run 12 kept the change's nets to met1
and met2, below the tree's met3 and met4, and its first route left 17,934
shorts, so extraction refused it. Run 11 is the revision's layout, and the
insertion miss stays open.

Run 13: the base's clock wires held
------------------------------------

The ECO stage set the clock nets dont_touch only after its first route, and
the router moves wires that are in its way whether they are dont_touch or
not. Run 13 holds every clock net of both clocks and the SRAM pin wires from
the start of the stage. They are kept from repair and never routed again, and
they are special nets while the router runs, since it leaves a special net's
wires as they are. Three things followed from holding them:

* New cells that the legalizer put under held li1 or met1 metal had no way
  into their pins (20 pins), so a cell that lands on held metal is
  placed again beside it.
* Setup repair sized cells up and the legalizer moved a neighbouring clock
  sink by one site, which left its held leaf open (extraction refused
  ``clk_leaf_2046616``). Cells on held nets are now locked while repair and
  antenna repair run.
* With the clock wires fixed, the new wires were routed beside them at the
  least spacing. ``clk_arm_2_0`` took 0.30 pF of coupling where the base has
  0.19 pF, and insertion read 3.612 ns. The held clock wires on met3 and met4
  now keep a free track on each side while the router runs.

The stage's hold repair also padded 53 ends that met its margin, for the
tool's own allowance for coupling, where no end missed the margin; with the
wires held that took the cell count to 419. Those ends are now left alone,
and the margin of 0.07 ns stands.

``make eco_clock_wires`` (scripts/clock_wires.py) compares every clock net and
SRAM pin net of the revision's DEF with the base's, shape for shape, and its
pins by cell, place and pin name. On the layouts of release 1.0 it failed on
33 nets, ``clk_arm_2_0`` among them (72 pieces in the base, 80 in the
revision). On run 13 it passes: 1,561 clock nets and 528 SRAM pin nets equal.

=================================  ===============  ===============
figure                             run 11           run 13
=================================  ===============  ===============
clock nets changed by the ECO      33               0
pix_clk insertion, routed, ss      3.515 ns         3.423 ns
pix_clk skew, routed, ss           0.451 ns         0.394 ns
setup WNS, flow / sign-off         +0.100 / +0.113  +0.079 / +0.067
hold WNS, sign-off (ff)            +0.121           +0.121
cells added / moved, own count     361 / 15         354 / 23
=================================  ===============  ===============

Insertion now reads below the base's 3.497 ns, because the nets that the ECO
routes again keep off the tree, which the base's own route does not. The new
wires' detours around the kept tracks cost the setup margin 0.05 ns. The
revision passed every check of ``signoff run signoff/colorsep_eco.toml`` on
run 13's layout (31 passed, setup +0.067 ns, hold +0.121 ns). The router still
counts held metal inside another held net's keep-out as a fault (9,536 in each
route of the stage); ``drt::check_drc`` after the held nets are released found
0, as did sign-off's DRC.

Checks seen to fail
-------------------

Each check that this work added was seen to fail once on a bad input:
scripts/eco_cell_count.py with its limit set to 10 (exit 1 at 351 cells);
the patch generator's own comparison, which stopped with 406 differing
register inputs while the new registers' outputs were still misnamed in its
model; the clock report on a layout with one SRAM pin at 0.042 ns and on the
revision's 3.515 ns insertion; the scan shift on the revision with the base's
lengths (chains 4 to 7 held 525 flops, 524 expected); and the divide step and
port budget scripts on a missing sign-off folder (exit 1).
