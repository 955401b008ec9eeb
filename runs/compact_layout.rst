Compact derivative: first placement, trial tree and layout
==========================================================

The derivative runs the base's stages with flow/compact_settings.tcl read after
flow/settings.tcl (``make compact_layout``, 8 threads), on the synthesis of the
metal-only revision's RTL, which is the metal-only revision's netlist but for
its comment lines (33,635 cells). Each stage took seconds to a minute; the
whole layout, from the floorplan to the GDS, about four minutes. Trials that
change one setting ran in a scratch build folder outside the checkout, with a
settings file that reads flow/compact_settings.tcl and then sets that one
value, from the same placed database. Every path through the SRAMs rests on
their typical-only view.

Floorplan
---------

The floorplan stage gives a core of 2,129.34 x 2,091.68 um (4,629 sites, the
base's 769 rows) and a die of 2,149.58 x 2,113.44 um, 1.017:1, at 58.90%
utilization counted as the base counts it (346,968 um2 of cells and
2,276,308 um2 of macros). The macro rows are the base's; the west column
starts at x = 330.28 um and the east column ends at 2,029.06 um, so the spine
is 332.6 um and the east region 110.4 um wide.

First placement
---------------

Regions of the first global placement (from the stage's log):

===========  ====================================  =======  ==========  =====
Region       Box (um)                              Cells    um2         Fill
===========  ====================================  =======  ==========  =====
locate       (48.3, 806.7) (298.3, 1306.7)         3,683    44,770      35.8%
fabric       (10.1, 10.9) (298.3, 310.9)           386      5,140       5.9%
table read   (1045.4, 10.9) (1195.4, 499.6)        230      1,794       2.4%
spine        (1045.4, 499.6) (1314.0, 2102.6) and  24,618   247,123     50.6%
             (1195.4, 10.9) (1314.0, 499.6)
east         (2061.1, 10.9) (2139.5, 2102.6)       2,913    39,854      24.3%
===========  ====================================  =======  ==========  =====

The placement stage's repair left +0.878 ns of setup and +0.142 ns of hold on
wire estimates with ideal clocks, and stitched the chains to 524 x 7, 525 and
88 flops.

Congestion. scripts/demand_map.py spreads each net's half perimeter over the
box of its pins and sets it against the met1 to met4 tracks of 20 um bins. On
the first placement (4_place.def, with the final spare grid) and, for
comparison, on release 1.2's base placement:

==================================  ===============  ===============
Region                              Compact, worst   Base, worst
                                    and mean         and mean
==================================  ===============  ===============
whole die                           1.05, 0.18       1.17, 0.11
west region                         0.89, 0.08       0.83, 0.05
spine                               1.05, 0.40       1.17, 0.23
east region                         0.75, 0.12       0.54, 0.03
margin below bank 0                 0.35, 0.11       0.36, 0.10
lowest west channel                 0.60, 0.24       0.67, 0.24
its east end and mouth              0.90, 0.39       1.11, 0.43
east end, lowest east channel       0.41, 0.07       0.09, 0.02
==================================  ===============  ===============

The spine is the busiest part, at twice the base's mean, with its worst bin at
(1060, 480), the table read corner beside bank 0's northeast corner; the west
region, which the split narrowed most, stays light, and the places where the
base overflowed read lower than in the base. The router's own look at the same
placement (its routability check, without timing) found that it would route:
its tightest area, (1062.6, 979.8) to (1090.2, 1007.4) um at the spine's west
edge by bank 1, asks for 120% of what detailed routing fills with ease, and 4%
of the die for over 100%. After the tree, global routing overflowed on no gcell
edge in either pass, and detailed routing ended with 0 violations.

.. image:: compact_demand_4_place.png
   :alt: Wire demand over track supply of the first placement, 20 um bins, blue low to red at 1, macros grey

The map above (runs/compact_demand_4_place.png) was written by
``python3 scripts/demand_map.py --def build/compact/layout/4_place.def`` with
the technology, cell and SRAM LEFs and ``--picture``; the picture below
(runs/compact_layout_4_place.png) by scripts/layout_picture.tcl in OpenROAD
from the same DEF, scaled to 500 pixels.

.. image:: compact_layout_4_place.png
   :alt: First placement of the compact derivative: two columns of four SRAM banks, the spine between them, the locators in the west, the east cells along the east edge

The layout picture of the first placement shows the spine full from north to
south, narrowed south of bank 1's top edge to the part east of the table read
corner, the locators in a block at mid height in the west region, the east
cells in a column along the east edge, the bank logic in the channels, and the
132 spare clusters as dots on their grid. The west region north and south of
the locate fence and the fabric corner hold little, which leaves the routes
from the south pins and along the channels' west mouths free. The split was
kept on these figures.

Spare grid
----------

The first grid, with clusters 180 um apart from 95 um east of the core's west
edge, started each shifted row at 95 + 90 um and so left a column of sites
along the west edge uncovered: ``make compact_spare_map`` failed with 291 of
21,195 site samples beyond 150 um, the farthest 192.4 um from a gate at
(15.1, 405.9). With each row started at the phase modulo the pitch, the grid
holds 132 clusters (1,452 gates, 132 ties), and the map passed, the farthest
site 130.3 um from a gate at (2135.1, 1395.9).

Spare flops. At first a cluster took flops only with 24 registers of the
clock's own net (no clock gate between) within 60 um: only the hclk cluster
had any. The design has 112 such register clock pins, in the crossing, the
input register, the configuration registers, the output buffer and three in
each bank, and the other 4,100 registers sit behind clock gates, whose leaves a
spare flop cannot join. With four within 80 um, 9 clusters take flops: 8 on
``pix_clk`` beside those registers and the hclk cluster, 18 flops in all.

Trial tree
----------

The clock tree stage on the first placement, with every spare gate, tie and
flop in place, measured by scripts/clock_report.tcl on placement estimates at
ss. The aim is 0.2 ns of insertion and 30 ps of tree-pin slew in hand, against
3.5 ns and 0.75 ns.

===  ===============================================  =====  =========  =========  =========
run  tree                                             grid   stand-ins  insertion  tree slew
===  ===============================================  =====  =========  =========  =========
1    the base's                                       first  51         3.313 ns   0.648 ns
2    the base's, no spare flops on ``pix_clk``        first  54         3.391 ns
3    two sectors at most on an arm                    first  51         3.292 ns   0.770 ns
4    a clkbuf_16 at the pin before the trunks         first  51         3.270 ns   0.635 ns
5    as 4                                             final  53         3.311 ns   0.678 ns
6    as 5, east arms among their taps on a third      final             3.434 ns   0.811 ns
     trunk from the pin
===  ===============================================  =====  =========  =========  =========

The latest sink in runs 1, 5 and 6 is in the limiter's divider, at the end of
the trunk, an east arm, a sector and a tap; the trunk drove 0.51 pF and the
east arm 0.53 pF through one clkinv_16 each in run 1. The spare flops add no
leaf: the tree has 51 stand-in leaves with them (run 1) and 54 without (run 2),
the split of the sinks moving with them. Splitting the arms (run 3) gave 21 ps
and raised the trunk's load until eight arm inputs broke 0.75 ns; a third trunk
for the east arms (run 6) left the whole wire across the east column on that
trunk and broke the limit at its arms. The buffer at the pin (run 4) lets the
port's driver see 7 fF instead of two clkinv_16 inputs of 38 fF and their
wire, and gives the trunks a sharp edge: 43 ps less insertion and 13 ps less
slew. It is in the flow (clock_root_buffer). On the final grid (run 5) the
trial tree keeps 0.189 ns of insertion in hand, 11 ps short of the aim, and
72 ps of tree-pin slew. Routed, after the ECO stage, ``make
compact_clock_report_routed`` reads 3.410 ns of insertion (0.090 ns in hand),
0.444 ns of skew and 0.696 ns of tree-pin slew (54 ps in hand), every corner
and mode passing; the routed tree reads 0.1 ns over its estimate, as the
base's did along its spine branch.

Routed layout
-------------

With the final grid and the pin buffer, global routing overflowed nowhere,
detailed routing and the antenna repair ended with 0 violations, and the ECO
stage's own timing on its extraction read +0.302 ns of setup at ss and
+0.117 ns of hold, with 56 cells added, 20 resized and 6 moved.

Sign-off in the project's build
-------------------------------

``signoff run signoff/colorsep_compact.toml --record`` on that layout took
about 20 min and wrote the derivative's 18 figures to runs/signoff.csv:

::

    SIGNOFF PASS colorsep-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.343 ns at ss (``u_weight_gen.weights[57]`` into the tree's bit sums),
hold +0.113 ns at ff (an AHB write data input) and +0.455 ns at ss, shift setup
+0.865 ns; register clock-pin slew 130.75 ps at tt; static drop 0.17% on VGND
and 0.16% on VPWR; 68.26 mW on the workload; DRC, LVS, antennas and routing
clean; die 2149.6 x 2113.4 um against 2,150 um; 4 cycles a pixel and 20 of
latency. Cell area 449,317 um2 and 3.122 m of wire.

The project's checks on the same build all passed: the sources check (64
files equal to the metal-only revision's; a copy with one line added to
rtl/config_regs.sv failed it with make's exit status 2), the routed clock
report in both modes, scan shift through all nine chains, the four-state reset
check, the reset-domain check, the floorplan and scan check (58.90% and 1.017:1
against 59% and 1.02:1, the south pins from x = 20.5 to 310.3 um), the feed
points (35 straps and 70 points a net), the spare map, both steps of the proof,
the divide step (+2.168 ns loop, +2.297 ns from the operands), the port budgets
and the hand-off SDC check (12 port groups, 0.00 ps). The spare map on the
channel protection revision's DEF failed as it should: 31,687 of 33,526 site
samples beyond 150 um, exit status 2 from make. The direct proof of the final
netlist against the RTL ended INCONCLUSIVE at its 1800 s with 150 compare
points undecided, as the other revisions' direct proofs do, and is listed in
signoff/pending.
