Power recovery stepping, layouts from placement to sign-off
===========================================================

The stepping is laid out by the base's stages with flow/lp_settings.tcl read
after flow/settings.tcl, in the base's die and core (2,740.68 x 2,113.44 um),
with the base's macro places, pins (from the base floorplan's pin table) and
power grid, the grade's tree, spare grid and ECO settings, and one stage more:
flow/clock_balance.tcl, between the tree and its repair, judges the tree's last
round of delay pads on global routes. Each layout was read at placement, after
the tree and at global route before detailed routing. Figures are at
ss_100C_1v60 with 5% OCV; "flow end" is the ECO stage's own report on its
extraction, and the sign-off figures are the ``signoff`` command's.

Layouts
-------

===  ==========================================  ======  =========  ===========  ===========  ============  ======================
No.  Change                                      Placed  After the  Global       Flow end     Trial tree    Routed tree
                                                 setup   tree,      route,                    insertion     insertion, skew,
                                                         setup /    after                     (placement    tree-pin slew
                                                         hold       repair                    estimates)
===  ==========================================  ======  =========  ===========  ===========  ============  ======================
1    metal-only RTL with lp/rtl.patch, the       +0.992  +0.936 /   +0.290       +0.740 /     3.276 ns      3.268, 0.405, 0.623 ns
     grade's settings but its read register              +0.069                  +0.126
     rule
2    as 1, the balancing stage on global routes  +0.992  +0.835 /   +0.034       +0.512 /     3.276         3.245, 0.361, 0.627
                                                         +0.069                  +0.125
3    as 2, the read data registers in the table  +1.375  +0.931 /   +0.267       +0.437 /     3.203         3.290, 0.449, 0.628
     read corner (the grade's rule)                      +0.073                  +0.117
===  ==========================================  ======  =========  ===========  ===========  ============  ======================

Global routing overflowed on no gcell edge in any layout, and detailed routing
ended with 0 violations in each. Detailed routing started with the post-tree
setup slack at +0.835 ns or more. Layout 2's timing at global route read
-0.388 ns before repair and +0.034 ns after it. That was nearly met, but slew
was not read there. Its repair on global routes left nine pins over 1.5 ns of
slew, up to 1.93 ns, on mux inputs of ``cfg_cdc`` and a bank 1 address register.
The base leaves similar misses at that point, and its ECO stage clears them.

Layout 2 was signed off in full (``signoff run signoff/colorsep_lp.toml``, 2,121
s). It passed 28 groups. It failed ``electrical`` and ``record``. The record
failed only because runs/signoff.csv had no row for the stepping yet.

::

    FAIL  electrical   15 of 19 items passed, 349 s
          fail slew/func/ss_100C_1v60: 9 pins over; worst u_cfg_cdc._1238_/B2 2.291 ns (at most 1.5),
          fail capacitance/func/ss_100C_1v60: 3 pins over; worst load_slew8864/X 412.4 fF (at most 353.4)
    figures: ... power_mw=31.373 period_ns=11.764 setup_slack_ns=0.42845 hold_slack_ns=0.12337

The nine pins were the ECO stage's own work. Its slew repair buffered three
register data inputs of the read mux of ``cfg_cdc``. Those inputs come from the
configuration registers in the west and go to the mux in the table read corner.
It then rerouted them with every other net's wires in place. One of them went
round through the south margin, and its antenna diodes stand at y = 84 um. The
ECO stage's closing report showed the same nine pins. The mouth of the lowest
west channel was the layout's densest spot: 1.28 of its tracks at (1,240, 480
um) at placement, against 1.17 in the base. In the stepping the gate and the
leaf buffer of bank 0's port 1 clock (``sdlclkp_4`` and ``clkbuf_16``) stand
there too, at (1,160, 500 um), and the bank's enable runs along the channel
from its flop beside port 0.

The grade's ``cfg_cdc`` had met the same problem (Faster grade, trials from
placement to sign-off). Its fix was to put the read data registers in the
table read corner, so that only their path to the bus slave crosses the
channel, and not the mux output going back west as well. Layout 3 takes that
rule (``read_registers_in_corner``). The worst bin fell to 1.20 at (1,220, 480
um), and the ECO stage ended with no slew or capacitance miss. It added 62
cells, resized 30 and moved 5 (layout 2: 119, 25 and 0).

Clock tree and the balancing stage
----------------------------------

Each macro clock pin now has its own gate, a ``sdlclkp_4`` in place of the
stand-in buffer. The tree script treats it like every other gate. It moves the
gate to the pin and puts a leaf buffer beside it. Layout 3's tree has 116
gates, 253 copies and 54 stand-ins. The pad rounds on placement estimates set
pads until every leaf was within 0.30 ns of the latest, 3.203 ns.

The balancing stage then routed every net globally and read the arrivals on
those routes, at 2.912 to 3.432 ns. It found the latest sink behind a pad,
took that pad out, and routed again. The sinks then read 2.903 to 3.414 ns,
with the latest sink behind no pad. In layout 2 the stage took out five pads in
one round, and the latest arrival on global routes moved from 3.469 to
3.466 ns. The extracted tree after detailed routing reads less than the global
routes do. ``make lp_clock_report_routed`` on layout 3 reads an insertion of
3.290 ns, at ``u_accum_tree.bit_carry[0][3][6]``, so 0.110 ns is in hand against 3.40 ns
and 0.210 ns against 3.5 ns. It also reads 0.449 ns of skew and 0.628 ns of
tree-pin slew, and no register clock pin is over 0.150 ns at tt. The path to
that sink runs from the root buffer through a trunk, arm, sector and tap
inverter to a copy of the tree's stage-1 gate and its leaf buffer. It passes
no pad, which a walk up the routed netlist confirmed.

Congestion and picture
----------------------

.. image:: lp_demand_4_place.png
   :alt: Wire demand over track supply of layout 3's placement, 20 um bins, blue low to red at 1, macros grey

The demand map (``python3 scripts/demand_map.py --def
build/lp/layout/4_place.def`` with the technology, cell and SRAM LEFs,
``--box`` for the spine, the corner and the west, and ``--picture``) of layout 3
puts the spine at 0.23 of its tracks on average and 1.20 at worst, 0.1% of its
bins over 1, all at the table read corner, and the west region at 0.05 and 0.68.

.. image:: lp_layout_4_place.png
   :alt: Layout 3's placement: two columns of four SRAM banks, the spine between them, the locators in the west, the limiter and output buffer in the east

The picture (scripts/layout_picture.tcl from the same DEF, 500 pixels wide)
shows the base's arrangement. The spine runs between the columns, the locators
and input register sit in the west, and the limiter and output buffer sit at
the east edge.

Spare share at placement
------------------------

The spare grid is the grade's, 199 clusters of 11 gates and a tie, 18 flops in
9 of them. On layout 3 ``make lp_spare_map`` passes, with every site within
129.3 um of a spare gate and the spares at 3.86% of the cells. At placement,
before the tree and repair add their 28,000 um2, the same spares are 4.12% of
the cells, and ``make lp_spare_map_placed`` fails:

::

    sites: 33526 samples on rows, 0 beyond 150 um; farthest 129.3 um from a gate at (1815.1, 505.9)
    spare area: 17268 um2 of 419277 um2 of standard cells, 4.12 %
    verdict: spares take 4.12 % of the standard-cell area, over 4 %

The grade passes at placement because it has more cells. A trial layout with
the columns 190 um apart, at a phase of 125 um, took 174 clusters and 3.63% at
placement, with the farthest site 143.2 um from a spare. It kept 3.39% on its
final layout. But the ECO stage again left four pins over the slew limit (up to
1.96 ns) on the read mux inputs of ``cfg_cdc`` that cross the lowest west
channel, so that layout was not taken. The share is judged on the final
layout, and the placed check is kept out of CI and listed in the README.

Not done
--------

The route stage runs global and detailed routing in one run, and stops before
detailed routing on any overflow. The timing at global route in the table was
read from its log afterwards. The post-tree slack was read before each route
was started, but not the slew at global route. Layout 1 was not signed off, and layout 3's first sign-off ran with
``--record`` (Sign-off of the stepping in runs/lp_signoff.rst). The demand maps
of layouts 1 and 2 were written over by layout 3's. Their worst bin, 1.28 at
(1,240, 480 um), is quoted above from the run log.
