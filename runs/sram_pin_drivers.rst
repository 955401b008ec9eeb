SRAM address and mask pin drivers
=================================

The SRAM view limits its 176 address and mask pins (addr0, addr1, wmask0 of
each bank) to 0.04 ns of transition. The base signed off with those pins
listed under ``[[timing.macro_pin]]``, at 0.044 to 0.047 ns at ss, each pin
driven by an inv_16 beside it with a buf_6 in front. The driver was redesigned
from the Liberty tables, and every pin now meets the limit at ss, tt and ff on
the routed, extracted layout, so the entry is gone and sign-off holds the pins
to the view's own limit. Figures are from ``make layout clock_report_routed``
at commit cc1c59e and later, on 9_eco, with the ECO stage's slow extraction.

Cause
-----

The SRAM view states its slews between 10 and 90 % of the swing, and the
cells' tables between 20 and 80 %. The timer converts a cell's output edge into
the load's thresholds, so at the pin it reads 4/3 of the table value, and the
0.04 ns limit is 0.030 ns in the cells' terms. On one of the worst pins
(g_bank[7] addr0[8]) ``report_dcalc`` gave the inv_16 a 0.0331 ns rise into
7.4 fF, and ``report_slews`` 0.0439 ns at the pin, with 0.5 fF of wire between.
An inv_16 cannot meet the limit at ss into that load whatever its input edge.

From the ss_100C_1v60 tables, converted to 10 to 90 %, into 7.5 fF:

==========  =========  ================  ================  ================
cell        A (fF)     edge in 0.028     edge in 0.050     edge in 0.079
==========  =========  ================  ================  ================
inv_16      33.6       0.041 rise        0.043 rise        0.045 rise
inv_12      26.0       0.043 rise        0.044 rise        0.046 rise
clkinv_8    20.4       0.038 fall        0.039 fall        0.042 rise
clkinv_16   38.3       0.033 fall        0.035 rise        0.039 rise
==========  =========  ================  ================  ================

Only clkinv_16 meets the limit, and only from an input edge under about
0.08 ns into its own 38 fF. No buffer drives that load so fast at ss (buf_16
gives 0.096 ns, clkbuf_16 0.100 ns), so the input comes from two inverter
stages. Worked through the tables with input edges of 0.3 and 0.9 ns on the
address wire and 1 fF between stages, the worst pin edge over ss, tt and ff
came to 0.0375 ns for inv_8, inv_16, clkinv_16 and 0.0415 ns for buf_16,
clkinv_16.

Change
------

The placement stage swaps every pin inverter to clkinv_16 before it places
them (flow/place.tcl). They are 11 um wide instead of 7.4 um, so along the
densest pin rows the farthest lands 11.5 um from its pin, and the reach is now
14 um. The stage after the tree puts an inv_8 and an inv_16 in front of each
(flow/post_cts.tcl), and the wires between the stages and to the pin are kept
from repair (flow/sram_pins.tcl). The clock report now fails on any of these
pins over 0.04 ns at any corner.

Result
------

=========================  ===================  ===================
figure                     before (db26e3c)     after
=========================  ===================  ===================
worst SRAM pin, ss         0.047 ns             0.038 ns
worst SRAM pin, tt         0.031 ns             0.026 ns
worst SRAM pin, ff         0.024 ns             0.021 ns
pins over 0.04 ns, ss      176                  0
cells added                176 buf_6            352 (inv_8, inv_16)
=========================  ===================  ===================

Side effect on the clock tree
-----------------------------

The wider drivers moved the bank logic around the pins, and the tree built on
the new placement reads later at its latest sink. pix_clk insertion went from
3.450 to 3.498 ns routed (limit 3.5 ns) and skew from 0.381 to 0.437 ns, both
at g_bank[5] din0_q. On placement estimates it is 3.444 ns where it was
3.41 ns, so the tree stage added 0.034 ns and routing adds 0.054 ns. The
latest path runs through sector 17, whose five taps lie on both sides of the
east column's lowest macro, so the sector inverter was placed at the macro's
south edge and drives 0.46 pF in 0.77 ns, against 0.42 to 0.55 ns for the
other sectors. Three changes were tried at the tree stage, judged on the clock report, and
none was kept:

=======================================  ============  ============
tree stage change                        estimate      routed
=======================================  ============  ============
none                                     3.444 ns      3.498 ns
sectors of at most five taps             3.444 ns      not routed
sectors no wider than 700 um             3.534 ns      not routed
east column in four bands, as the west   3.425 ns      3.503 ns
=======================================  ============  ============

Sector 17 already had five taps, so the first changed nothing. Splitting wide
sectors gave the arms more sectors to drive and made every
path later, and four bands in the east column gave the latest sink on the
estimate 19 ps back but routed 5 ps later at another bank. Insertion stays
met by 2 ps, and the revision, whose clock tree is frozen, has to keep it.

A further trial built the tree on the placement of the narrow inverters and
swapped them only after it, in the stage after the tree, so that the tree would
see the base's old placement. Judged on the routed clock report:

=============================================  ============  ================================
swap after the tree                            insertion     SRAM pins
=============================================  ============  ================================
inverters freed for the legalizer              3.447 ns      one pin 0.042 ns (24.6 um away)
inverters on new free sites within 14 um       3.546 ns      all within 0.038 ns
=============================================  ============  ================================

The legalizer either moved the wider inverters up to 24.6 um from their pins,
or, with the inverters held beside the pins, moved the capture and address
flops of the banks away from the leaves that the tree had built for them. So
the swap stays ahead of placement, and the tree's 3.497 ns (3 ps in hand) is
what the revision inherits.

