Faster grade, trials from placement to sign-off
===============================================

The faster grade is laid out by the base's stages with flow/fast_settings.tcl
read after flow/settings.tcl, in the base's die and core (2,740.68 x
2,113.44 um), with the base's macro places, power grid and, from trial 3 on,
its pins. Each trial was judged at placement and after a trial clock tree on the
placed worst paths (scripts/path_classes.tcl), the congestion map and the
layout picture, before it was routed. Every figure is at ss_100C_1v60 with 5%
OCV. "Flow end" is the ECO stage's own report on its extraction; sign-off
figures are the ``signoff`` command's.

Trials
------

===  =========================================  =========  ========  ===================  ===================  ========
No.  Change                                     Placed     After     Trial tree           Routed tree          Flow end
                                                setup      the tree  insertion, slew      insertion, skew,
                                                                                          slew
===  =========================================  =========  ========  ===================  ===================  ========
1    metal-only RTL, the base's floorplan and   +0.221     +0.002    3.496, 0.720 ns      3.524 (over 3.5),    -0.130
     tree, the pin buffer of the derivative                                               0.513, 0.707 ns
2    as 1, the east column's channel taps on    +0.221     +0.036    3.333, 0.720         3.361, 0.520, 0.703  +0.086
     the spine's arms
3    as 2, pins from the base's table                                3.365, 0.734         3.519 (over 3.5),
                                                                                          0.484, 0.818 (over)
4    the channels' taps on two arms of their                         3.210, 0.750 (over
     own at the centre                                               at 5 arm inputs)
5    as 4, a third trunk for the channels'                           3.284, 0.732         3.302, 0.342, 0.769
     and the east region's arms                                                           (over, west trunk)
6    as 5, a fourth trunk for the two                     -0.009     3.262, 0.653         3.340, 0.474, 0.719  +0.064
     northern quarters of the west
7    restructured RTL (fast/rtl.patch), tree    +0.524     +0.396    3.350, 0.653         3.384, 0.485, 0.757  +0.300
     as 6                                                                                 (over, 4 pins)
8    as 7, a fifth trunk: the channels' arms    +0.524     +0.339    3.309, 0.616         3.351, 0.383, 0.652  +0.266
     and the east region's on one each
9    as 8, the data inputs keep their port      +0.567     +0.343    3.309, 0.616         see Sign-off         +0.297
     buffers through repair
===  =========================================  =========  ========  ===================  ===================  ========

Trial 1 signed off 0.198 ns short on 20 endpoints, every one a path from
``pix_in_valid`` to a table bank (``signoff run --only slack``), with its
routed tree 24 ps over the insertion limit. Its latest sinks hung on the two
east arms, which drove 0.64 and 0.60 ns of slew into sectors spread over the
east column's channels and the east region (800 um across), while the spine's
arms drove two sectors each. Trial 2 moved the channels' taps to the spine's
arms: 163 ps less insertion on the trial tree, and the slack, clock and
electrical checks of sign-off passed at +0.024 ns.

Trial 3 placed the base's pins shape for shape from a table of the base
floorplan. The grade's own pin placement had moved 192 of the 222 pins, since
the placer of pins follows the netlist (found by scripts/compare_pins.py). With
the new placement the spine's south arm drove eight sectors, reached 0.767 ns at
its output after routing and 0.818 ns at a sector input, and the routed
insertion went 19 ps over. Giving the channels their own arms (trial 4) put six
arm inputs on one trunk, at 0.750 ns each; a third trunk (trial 5) fixed those,
and then the west trunk's far end, in the north margin 3 mm from the pin, read
0.769 ns after routing. A fourth trunk for the west's two northern quarters
(trial 6) left every tree pin under the limit with 31 ps in hand after routing.

The routed trees read 40 to 160 ps more insertion and up to 0.1 ns more slew
than the estimates, mostly on the long trunks. With the restructured RTL
(trial 7) the trunk of the channels' and east region's four arms read 0.757 ns
after routing, so trial 8 gave those two groups a trunk each. Trial 8's full
sign-off failed three checks: the port buffer rule on ``pix_in_valid``, whose
buffer setup repair at placement had removed to tie four gates to the pin; one
gate-level run of the locked testbench (see Sign-off); and the record check,
which had no row yet. Trial 9 keeps the data inputs' nets from the pin to
their buffers untouched through repair (``keep_port_buffers``).

Detailed routing started in trials 1, 2, 6 and 7 to 9 only after the tree,
with post-tree setup slack no worse than -0.009 ns, and from trial 7 on with
placed slack of +0.524 ns and more as well. Trials 3 to 5 were routed to
measure their trees after routing, and their post-tree slack was not read
first, so those three runs did not keep to that rule; none of them was signed
off.

Clock tree
----------

The final tree has five trunk inverters at the pin, all driven by one
``clkbuf_16``: one to the spine's two arms at the centre, one to the two arms
of the east column's channels, one to the two arms of the east region, and two
to the west's southern and northern halves. Each arm drives the sectors of its
part, each sector its taps, each tap its gates and stand-ins, and each of those
one leaf buffer. The trial tree of trial 9 (``make fast_clock_report`` on the
placement's estimates) reads 3.309 ns of insertion, 0.191 ns in hand against
3.5 ns and the 0.1 ns aimed at, 0.300 ns of skew and 0.616 ns of tree-pin slew.

Congestion and picture
----------------------

.. image:: fast_demand_4_place.png
   :alt: Wire demand over track supply of the final placement, 20 um bins, blue low to red at 1, macros grey

The demand map (``python3 scripts/demand_map.py --def
build/fast/layout/4_place.def`` with the technology, cell and SRAM LEFs and
``--picture``) puts the spine (x from 1,193 to 1,740 um) at 0.25 of its tracks
on average and 1.03 at worst, in one bin at the table read corner (1,220,
480 um), the west region at 0.06 and 0.77, and the east region at 0.04 and
0.65. The first trial's spine read 0.23 and 0.97. Global routing ended with no
overflow in every trial, and detailed routing with no violation.

.. image:: fast_layout_4_place.png
   :alt: Final placement of the faster grade: two columns of four SRAM banks, the spine between them, the locators in the west, the limiter and output buffer in the east

The picture (scripts/layout_picture.tcl from the same DEF, 500 pixels wide)
shows the base's arrangement: the spine between the columns from the south
channel to the north one, the locators and input register at mid height in the
west, the limiter and output buffer at the east edge beside the output pins, the
bank logic in the channels and the spare clusters on their grid.
