Second routing attempt: read path of the configuration port
===========================================================

The layout was pointed at the platform's technology and cell LEFs, which
sign-off reads, and rebuilt from the floorplan. Then the cause of the overflow
between banks 0 and 1 was sought. The stage still stops at global routing, now
on 13 tracks over 11 gcell edges, none of them in that channel. Detailed
routing, the final stage, the GDS and sign-off were not run. The netlist is
the one synthesized from the current RTL (the weight generator changed since
the first routing record), so the first row below is a separate global route of
the old database and not a run of the new one. The SRAM view is typical only.

Cause
-----

On the guides of a global route of the old database, every net crossing a
vertical line through the middle of the west column (x = 850 um) was counted
and traced through buffers and inverters to its source and sinks.
136 of the 246 nets between banks 0 and 1, and 93 of the 144 below bank 0,
are captured port 0 words of a bank, each bit going to the crossbar and to
a gate named after the fabric's read data register:

.. code-block:: text

   _0077_ | g_bank[1].u_bank.capture0_q[12] @799,514 | 3 sinks |
       g_bank[0].u_bank.capture0_q[15]/SCD u_cfg_cdc._1147_/B1 @467,223 u_vertex_xbar._1271_/B2 @1226,473

These gates are the read mux of the configuration registers
(``table_data = table_read_words[32*table_bank +: 32]`` and the register
readback), 227 gates between the 512 bank word registers and the 32 read
data registers, and 581 more from the other registers. The placement gives a
cell the module of the register its output reaches first, so the whole mux
went into the fabric fence, at its northeast corner. The 256 table bits then
ran from all eight banks to the southwest corner, and the outputs of every
configuration register to the fence's top edge (y = 305 um), which is where
the rest of the overflow lay. The traffic is not a design choice: only 32
bits need to reach the fabric region. The east column carries 20, 97, 51, 46
and 17 nets in its five crossings, none of them table reads.

Fixes
-----

* LEFs. flow/settings.tcl now reads sky130_fd_sc_hd.tlef and
  sky130_fd_sc_hd_merged.lef from the platform, and takes setRC.tcl and the
  extraction rules from the same folder. Tracks come from the same table and
  match the platform's (same offsets and pitches), the site unithd is in both,
  and every cell of the netlist is in the merged LEF. The GDS merge in the
  Makefile names the same two files.
* Read path. The placement traces the fan-out of the bank word registers and
  the fan-in of the read data registers. Cells in both go to a region of
  their own, the spine's southwest corner (150 um wide, up to the top of the
  lowest bank), and the other cells of the read mux join the configuration
  registers in the west region.
* Density. The channel limit of 40 % now also covers 60 um at both mouths of
  every channel and a band of 20 um on each side of the locator region's top,
  bottom and west edges.

The floorplan was not changed: with the read path moved, the channel between
banks 0 and 1 holds no overflowing gcell, so giving it height from the upper
channels has no figure to rest on yet.

Runs
----

Overflow is the router's total over the adjusted capacity (met1 0.1, met2
0.2, met3 0, met4 0), in tracks and gcell edges.

=========================================================  ===========  ==============================================
run                                                        overflow     where
=========================================================  ===========  ==============================================
old database, kit LEFs, committed scripts                  251          channel 0/1, fabric fence, bank 0 edges
A: platform LEFs, table mux in the spine                   29 on 25     fabric fence top edge (y 276 to 324), locator
                                                                        region bottom edge (y 807), 3 at channel 0/1
B: A and the register readback with the registers          122 on 111   spine west edge, y 900 to 1150: the table mux
                                                                        settled at mid height among crossbar and tree
C: B and the table mux in the spine's southwest corner     15 on 15     west region below the locator region, top
                                                                        edge of the new corner
D: C and the mouth and edge bands (kept)                   13 on 11     y 759 to 780 at x 290 to 476, and y 490 at x
                                                                        1207 to 1297 (top of the corner)
E: D with 40 um bands and one along the corner's top       18 on 18     spine west edge, y 650 to 800 (reverted)
=========================================================  ===========  ==============================================

In D every overflowing edge is vertical and one or two tracks over a
capacity of 12 to 16. Global-route wire length fell from 4.36 to 3.63 m.
The router's met3 and met4 resources read 666,342 and 482,234 in the stage
against 745,329 and 720,608 in that route of the old database. The
cause was not found (the two LEFs give those layers the same pitch, width and
spacing).

Other figures of run D, all before routing:

.. code-block:: text

   worst slack max 0.801 (placement), 0.618 (after the tree, ss and ff)
   worst slack min 0.074 (after the tree)
   clock pix_clk: insertion 3.312 ns, limit 3.5, met
   clock pix_clk: skew 0.299 ns, limit 0.6, met
   clock hclk: insertion 0.815 ns, skew 0.003 ns

The clock tree scripts were not changed. ``make clock_report`` ran on
6_post_cts only; reading the routed database was not tried.

What failed or was not run
--------------------------

* The routing stage stops on the overflow, so detailed routing, antennas,
  the final stage, the GDS, sign-off's routing and antenna checks, extracted
  setup and hold, and the layout picture were not run.
* ``make floorplan_check`` fails one of its checks on run D: "chain 1 forks
  or breaks after 126 flops; 3875 of 4272 scan flops are in chains", while
  the placement log stitched 523 flops into each pixel chain. The cause was
  not found, and whether it fails on the committed scripts with the new
  netlist was not checked. scripts/ci_placed.tcl was not run.
* The remaining overflow sits where the configuration registers meet the
  locator region and at the top of the table mux's corner. The next step would
  be to look at which registers feed the locators across that edge before
  changing any band again.
