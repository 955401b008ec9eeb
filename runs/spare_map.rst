Spare cells after the channel protection ECO
============================================

The layout holds two groups of spare cells, ``spare_limiter_*`` beside the
limiter's operand logic and ``spare_config_*`` beside the configuration
registers. ``scripts/spare_map.py`` reads a routed DEF with the technology,
cell and SRAM LEFs and lists what is left of them. A cell of a group counts as
a spare while all its inputs, the flops' clock aside, are on its group's tie
nets (``spare_<group>_tie_<n>_lo``, driven by that tie's LO) and its outputs
drive nothing. Every other cell of a group has been used. A number missing
from a group's sequence belongs to a cell that was renamed or removed. The ECO
renames the spare flops that it takes to its registers' names, so these are
the flops it used.

The script then samples the core, taken from the rows, every 10 um and marks
each sample that has no unused spare gate (flops and ties left out) within
100 um of it, measured straight to the gate's centre. It reports that area as
a share of the core, with the bounding rectangle of each connected region and
the largest rectangles that lie wholly outside the reach, each with the SRAM
macros that it covers. It fails on a DEF without UNITS, COMPONENTS, NETS or
rows, on a count of components or nets other than the DEF declares, on a
master or site that the LEFs do not give, and on a DEF without a spare group.

``make metal_spares`` runs it on build/metal/layout/11_metal.def and writes
build/metal/spares.txt. It was run on the other two revisions through the
variables, for example::

   make -o build/eco/layout/10_protect.def metal_spares SPARE_DEF=build/eco/layout/10_protect.def \
       SPARE_MAP=/tmp/mx/spares_10_protect.txt

The ``-o`` option keeps make from checking the revision's build chain. Each
run took 9 to 12 s.

Results
-------

The channel protection revision's DEF gives:

.. code-block:: text

   group      centre (um)          box (um)                            gates  flops  ties  used  absent
   config     (373.8, 964.2)       (337.2, 935.7) (410.3, 992.8)          48     12     8     0       0
   limiter    (2549.6, 1020.0)     (2477.1, 949.3) (2622.0, 1090.7)      136      4    34   118       8

   points with no unused spare gate within 100 um: 55875 (97.5 % of the core, about 5.59 mm2), 184 gates counted

The ECO took 118 gates of the limiter's group as they stood and 8 of its
flops under the PROTECT registers' names (spare_limiter_127, 128, 130 and 133
to 137). The config group is untouched. For comparison the map was also made of the
base and of the metal-only revision as it stood at the time (11_metal.def with sha256 starting
2d994ee1e70d). Spares left, by kind:

============  =====  =======  ==========  ==========  ==========
kind          type   limiter  limiter     config      config
                     base     protection  protection  metal-only
============  =====  =======  ==========  ==========  ==========
a21oi_1       gate   4        1           6           5
and2_1        gate   12       1           6           1
fa_1          gate   92       45
ha_1          gate   4        4
inv_1         gate   16       7           6           2
maj3_1        gate   4        4
mux2_1        gate   20       5           10          9
nand2_1       gate   6        1           8           6
nor2_1        gate   6        2           8           4
nor2b_1       gate   80       63
o21ai_1       gate   6        1           4           4
xor2_1        gate   4        2
sdfrtp_1      flop   8        1           9           8
sdfstp_1      flop   2        1           3           3
sdfxtp_1      flop   2        2
total gates          254      136         48          31
total flops          12       4           12          11
============  =====  =======  ==========  ==========  ==========

The config group of the base equals that of the channel protection revision,
and the metal-only revision leaves the limiter's group as the channel
protection revision left it. The base's limiter group has its centre at
(2549.6, 1028.2), 8 um north of the revision's, because the ECO moved some
of the cells that it used further south (the box's south edge went from
y = 965.6 to 949.3). In the metal-only revision the config group's box
ends at x = 404.3 instead of 410.3, because spare_config_31 became the LOCK
register and left the group.

Where no spare gate reaches
---------------------------

The unused gates lie in two clusters, so the part that no spare gate reaches
is one region that wraps around both and has the whole core as its box. The
largest rectangles wholly outside the reach describe it better (channel
protection revision, in um):

=========================  ========  ==============================================
rectangle                  area      holds
=========================  ========  ==============================================
(500, 11) (2390, 2103)     3.97 mm2  all eight SRAM macros, 94 % or more of each
(10, 1091) (500, 2103)     0.50 mm2  none (northwest)
(10, 11) (500, 841)        0.41 mm2  none (southwest)
(2390, 1191) (2731, 2103)  0.32 mm2  5 to 6 % of g_bank[6] and g_bank[7]
(2390, 11) (2731, 871)     0.30 mm2  4 to 6 % of g_bank[4] and g_bank[5]
(10, 841) (240, 1091)      0.06 mm2  none (west edge, west of the config group)
=========================  ========  ==============================================

Only (2390, 871) to (2720, 1191) around the limiter, 0.091 mm2, and (240, 841)
to (500, 1091) around the configuration registers, 0.054 mm2, are within
100 um of an unused gate. The base gives 97.4 % unreached, because all 254
gates of its limiter group are free and reach 10 um further west, and the
metal-only revision 97.5 %, the same as the channel protection revision. The
17 gates that it used lie among the config group's other gates, so the
reached region around the configuration registers keeps its shape.

Error cases
-----------

=========================================================  ====  ==============================================
DEF                                                        exit  message
=========================================================  ====  ==============================================
10_protect.def cut at 60 MB                                1     no NETS section
10_protect.def with every spare\_ renamed keep\_           1     no spare group (no cell named spare_<group>_<n>)
a tie net naming component spare_config_9999               1     net spare_config_tie_0_lo names unknown component
missing file                                               1     cannot read ...
10_protect.def with the cell LEF only                      1     no LEF size for site unithd
=========================================================  ====  ==============================================

``make metal_spares`` on the DEF without spares stopped with make's exit
status 2 and wrote no report.

Not checked
-----------

The reach is a straight line to the gate's centre. A wire is Manhattan and
the ECO stage picks spares within ``spare_reach`` (90 um, Manhattan), so the
reached area is somewhat larger here than a later ECO would find usable. A
renamed cell is seen only as a gap in its group's numbers, so one renamed from
the top of a group's sequence would go unseen. The metal-only figures are from
a stage still being worked on, and ``make metal_spares`` has to run again on
its final DEF.
