First routing on the repaired clock tree
========================================

The new routing stage ran on the database after the tree and its repair
(6_post_cts.odb, 38,404 cells without the taps, and the eight macros), with
signals on met1 to met4 and clocks on met3 and met4. The stage stops at global
routing, because the channel between banks 0 and 1 in the west column
overflows under every layer setting tried. A trial past that point is
described below, and its figures are not a result of the stage. The SRAM timing
view is typical only, so every path through a macro is an estimate.

Global route
------------

The stage first legalizes with a free site on both sides of each conb_1, then
routes. Overflow is the router's total over the adjusted capacity.

=================================  ===================  ==========  =========
met1, met2, met3, met4 adjustment  overflow (tracks)    setup WNS   hold WNS
=================================  ===================  ==========  =========
0.6, 0.45, 0.2, 0.15               16,990               -2.142 ns   +0.098 ns
0.45, 0.35, 0.1, 0.1               7,266                -2.023 ns   +0.088 ns
0.3, 0.3, 0.1, 0.1                 2,616                -1.464 ns   +0.111 ns
0.2, 0.2, 0.05, 0.1                1,243                -1.733 ns   +0.117 ns
0.1, 0.2, 0, 0 (kept)              13 to 15             -1.004 ns   +0.127 ns
=================================  ===================  ==========  =========

Timing is at ss_100C_1v60 on global-route estimates, before any repair. More
congestion rounds, another seed, routing without timing weights and padding of
the cells in the overflowing gcells each left 10 to 251 tracks.

The congestion map puts 9,952 of the 16,990 tracks of the first row in the
west column's channels, nearly all of it horizontal and between banks 0 and 1
(y = 498 to 592 um), and most of the rest in the fabric region and at bank 0's
west edge. With the kept setting, what is left lies at both mouths of the
channel and along the top edge of the fabric region (y = 303 to 310 um, x =
324 to 496 um), where the fabric and west fences packed cells against each
other. Counted on the guides, the nets that cross the west column are:

============================  ===========  =========
crossing                      nets         height
============================  ===========  =========
below bank 0                  145 to 164   70 um
between banks 0 and 1         238 to 315   94 um
between banks 1 and 2         108 to 160   94 um
between banks 2 and 3         43 to 76     94 um
above bank 3                  0 to 35      70 um
============================  ===========  =========

Of the nets between the fabric region and the spine, 70 join u_cfg_cdc with
the crossbar, and they take the crossings below bank 0 or between banks 0 and
1. In that channel another 49 nets run from its own cells to the spine. The
channel's share of the traffic, not its cells, sets the overflow, so no
routing setting removes it. Room would come from placement (density limits
over the channel mouths and along the fence edges, and the crossbar's shared
nets with the fabric region kept near the spine) or from a floorplan that
gives the two lowest crossings some of the height of the upper two.

Repair on global routes
-----------------------

The routes around the columns are longer than the placement estimates, so
slew, load and setup misses appear. In a trial on the kept setting, repair
with incremental global routing took setup WNS from -1.004 to +0.363 ns (370
buffers, 2,075 resized cells) and left hold at +0.122 ns at ss. It raised the
overflow from 13 to 16 tracks.

Trial past the overflow
-----------------------

One trial ran the stage's script with the overflow check changed to print
only, so it went on to repair, antennas and detailed routing. It also moved
cells 20 um out of the twelve channel mouths before routing, which did
not lower the overflow (18 tracks, and 100 after repair). Its detailed route
took about a minute on 7 threads:

=================================  =====================================
router's violations                0
router's antenna check             0
drt::check_drc                     0
sign-off routing                   passed, 6 of 6 items
sign-off antenna                   failed, 11 nets
wire length                        3,384,700 um
setup WNS, extracted               +0.342 ns (ss), TNS 0
hold WNS, extracted                +0.061 ns (worse of ss and ff)
=================================  =====================================

Extraction used the platform's rules. The router laid 40.8 % of the wire
off the tracks of the DEF, which its checker and sign-off accept.

The antenna misses are on met4 into flop inputs (net1042 into
g_bank[7].u_bank.capture0_q[22], ratio 4,385 against 3,130). The layout reads
the kit's cell LEF, whose diode cell gives its pin a gate area of 0.4347 um2
as well as its diffusion area. Sign-off reads the platform's LEF, where the
diode has no gate area, so every diode counts for less there. The same DEF
gave 0 violations with the kit's LEFs and 11 with the platform's.

Not run or not checked
----------------------

Detailed routing in the stage itself, which stops at the overflow. The final
stage and the GDS merge were run on the trial's database only, to prove the
scripts. The layout picture was not replaced. No drop, DRC or LVS deck ran,
and the clock insertion and skew were not measured on routed wires.