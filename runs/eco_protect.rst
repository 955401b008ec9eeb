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
9    a mux in front of several registers sits at the old driver      -2.661      +0.020      0.123  352 / 19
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

Not checked here: sign-off, which reads the long nets with more capacitance
than the router's extraction (Flow and sign-off timing on the base layout), so
the stage's +0.020 ns is below the 0.30 ns setup margin it aims for.
