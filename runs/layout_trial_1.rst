First floorplan, placement and trial clock tree
===============================================

The layout stages (floorplan, power grid, scan swap, placement, clock
tree) ran on the first synthesized netlist, 30,983 cells and 4,259 flops, with the
functional constraints, at ss_100C_1v60 with 8 threads. The SRAM timing view is
typical only, so every figure through a macro is an estimate. Routing, repair
after the tree and sign-off were not run. Before the netlist existed, the same
scripts were tried on a stand-in netlist made for the trial, with the eight macros and
37,700 cells, which is not part of the project.

Floorplan
---------

The core is sized from the netlist at 46 % of cells plus macros, then rounded to
whole rows and sites.

=====================  ===================================
cell area              334,960 um2
macro area             2,276,308 um2
core                   2716.76 x 2088.96 um
die                    2737.00 x 2110.72 um (1.297 to 1)
utilization            46.01 % at the floorplan, 46.98 % after the scan swap
=====================  ===================================

The kit's LEF puts port 0 read data on the bottom edge (141 to 530 um from the
west end), port 0 write data on the bottom edge (116 to 296 um) and port 1 read
data on the top edge (143 to 531 um), as the plan states. Port 0 has 47 control
and write pins, port 1 has 11, so the distance of all of them was summed from the
middle of the west region, where the address generator and the configuration
registers sit, for each orientation:

======  ===========  ===========
column  R0           MY
======  ===========  ===========
west    29,082 um    40,722 um
east    101,844 um   113,484 um
======  ===========  ===========

Both columns therefore stay unmirrored (R0), with port 0 facing west. Bank b
goes to the column of its C parity bit and to the row of its M and Y bits, so
the crossbar's Y partners share a channel, its M partners are two rows apart
and its C partners face each other across the spine. The macro tops land at
497.6, 1008.2, 1518.8 and 2029.4 um, each 0.8 um above a 6.9 um line, with
70 um to the core edges and 94 um between macros. Each macro has a 2 um halo,
rows are cut around it and row pieces under 14 um are dropped before the taps
go in.

Power grid
----------

Both nets pass check_power_grid. Every macro bar is crossed by six or seven
met5 straps of its net (60 um pitch, 3.2 um wide), each with a via4:

==========  =======================  =======================
banks       vccd1, west and east     vssd1, west and east
==========  =======================  =======================
0, 4        7 and 7                  7 and 7
1, 5        7 and 7                  7 and 7
2, 6        6 and 6                  7 and 7
3, 7        7 and 7                  7 and 7
==========  =======================  =======================

Four met4 straps end where a met5 strap only touches them beside a macro halo
and get no via there. They are fed from their other crossings.

Placement
---------

All 4,259 flops became scan flops, which grew their area from 89,839 to
116,541 um2. Synthesis keeps module names only on registers, so every other
cell takes the module of the register it feeds. The fences hold each module's
cells in its region during global placement and are removed before
legalization, because later buffers belong to no region and would be pushed
out of every fence. The 176 pin inverters sit at most 9.09 um from their macro
pins.

The first placement missed by 5.0 ns from u_pixel_input.stage_q[19] in the
west to the output buffer in the east. The stage valid shift register follows
each pixel through every unit, but it had been fenced west, so the late bits
crossed the die through 11 inverters. With that register and its fan-in left
out of the fences:

================  ===========  ===========
                  fenced       unfenced
================  ===========  ===========
setup WNS         -5.004 ns    -4.312 ns
setup TNS         -1417.8 ns   -419.0 ns
hold WNS          -0.189 ns    -0.125 ns
================  ===========  ===========

Timing uses ideal clocks and placement wire estimates before any repair after
the tree. The worst path is now the fraction multiply in u_locate_m, whose last
gate drives a 0.27 pF wire to its register, and the next is pix_out_data[10]
at -2.9 ns.

The chains hold 521, 521, 521, 521, 521, 521, 521 and 522 flops on pix_clk and
90 on hclk, none ending on a synchronizer's first stage. The scan enable tree
has 256 buffers over the loads, 16 above them, and the port drives those 16.

Trial clock tree
----------------

The trial tree misses both limits at ss_100C_1v60. hclk meets them (0.81 ns,
4 ps). The structure was changed four times on the stand-in netlist and twice
on the real one:

=====================================================  ==========  ========
structure                                              insertion   skew
=====================================================  ==========  ========
stand-in: buffers every 400 um, arms, quarters         8.11 ns     2.46 ns
stand-in: 2 trunk buffers, no arm buffers, 4 taps      6.61 ns     2.30 ns
  per column
stand-in: as above, leaf clusters of 30 within 250 um  6.94 ns
stand-in: arm buffers and quarters, clusters of 64     7.26 ns
real: 2 trunk buffers, 4 taps per column               7.15 ns     3.02 ns
real: 4 trunk buffers, arm buffers, half columns       7.77 ns     3.01 ns
real: 2 trunk buffers, stage valid register unfenced   6.74 ns     2.60 ns
=====================================================  ==========  ========

A clkbuf_16 stage costs 0.4 ns at this corner, wire included, so 3.5 ns allows
about eight stages from the port. The worst sink now has 17. The placed part
(two trunk buffers, the centre, a column buffer and the tap) reaches the taps'
outputs at 3.4 to 3.8 ns, since the centre drives 2.4 mm of arms (slew 0.64 ns)
and each column buffer 1.6 mm (0.47 ns). Below each tap the tree builder makes
a binary tree four levels deep even for 13 sinks, and behind each clock gate
four more, even for the 8 flops behind u_locate_k.u_gate_fraction. The sinks
that no gate drives (bank control flops, stage valid flops, macro clock pins)
arrive about 2.6 ns before the gated flops, which is the skew.

The next structure to try keeps the taps' leaves shallow: the H-tree reaching
the 100 clock gates and the few ungated sinks directly at the taps, one leaf
level behind each gate, and the gated and ungated sinks balanced in one run of
the tree builder, not net by net. On these figures the path is then about
seven stages, roughly 3.0 to 3.3 ns, which leaves little margin.

What was not run
----------------

Global and detailed routing, repair after the tree, antenna and drop
analysis, and sign-off. The tap distance was not measured on its own.
