Third routing attempt: configuration registers beside the locators
==================================================================

The nets over every overflowing gcell edge of the routing stage were listed,
with driver and sinks traced through buffers. The configuration registers were
then moved into the locator region and the port's address decode into the
fabric region. The first global route of the stage now has no overflow. The
stage still stops, now at the check after repair on global routes, on 3
tracks over 3 gcell edges. Detailed routing, antennas, the final stage, the
GDS, sign-off's routing and antenna checks, extracted timing and the routed
picture were therefore not run. The SRAM view is typical only, so every path
through a macro is an estimate.

Cause
-----

Before the change the stage stopped on 20 tracks over 18 edges, all
vertical, in two groups. Under the locator region (y = 738 to 786 um, x = 331
to 503 um) the nets were breakpoint and reciprocal bits. Each runs from its
register in the west region to a locator gate just across the edge, and to
a gate of the register readback beside the register:

.. code-block:: text

   _0822_ | u_config_regs.g_breakpoint[1].g_byte[1].g_stored.value[0] @399,759 | 3 sinks |
       u_cfg_cdc._1018_/A2 @412,767 ...value[5]/SCD @416,762 u_locate_c._0675_/A2 @411,835

About 650 of these bits feed the locators alone, besides the readback, so
they all crossed the region's bottom edge. The earlier bands of lower
density along that edge only moved the registers back from it.

At the top of the table read corner (y = 490 um, x = 1207 to 1311 um) the
nets were bank words coming down from banks 1 to 3, readback terms of the
configuration registers, each read data register's output coming back to its
hold gate in the corner and that gate's output going back to the fabric
region, and the address selects. One select came from the configuration
registers' side with 59 sinks in the corner:

.. code-block:: text

   net2520 | rebuffer2520 @471,503 | src u_cfg_cdc._0731_ @470,724 | 59 sinks |
       u_cfg_cdc._0836_/B1 @1231,487 u_cfg_cdc._0863_/A2 @1226,264 ...

The selects decode the AHB address registers only, but the placement had
given them the module of the configuration registers, so they started in
the west region (and, once those registers moved, in the locator region).

Capacity
--------

The router's met3 and met4 resources of 745,329 and 720,608, against 666,342
and 482,234 in the stage, are not a loss. That route of the older database
still had over 3,000 tracks of overflow after eight rounds, and the router
then gave met3 and met4 the closer tracks that it keeps as a last resort
(its log says so, warning GRT-9013). The stage never reaches that point, so
it counts the tracks of the DEF. Its first pass counted the same 666,254 and
481,378 as the stage, without the macro LEF copy, so neither that copy nor
the clock rule changes the totals. The grid does cost capacity locally:
an edge under a met4 strap, one every 20 um, has 12 to 15 vertical tracks,
against 19 elsewhere, and most overflowing edges were such edges. The grid is
not part of this change.

Fixes
-----

* The configuration registers join the locator region, which now holds
  3,742 cells at 35.9 %. The west region held nothing else, because the
  address generator has no cells of its own name, so that region is gone,
  and the density bands along the locator region's edges with it.
* The read path's cells outside the table words' cone are split. Those that
  the configuration registers reach stay with those registers (427 cells);
  the rest decode the address and go to the fabric region (154 cells).
* Setup repair on global routes keeps to sizing up, pin swaps, buffering
  and buffer removal, without its finishing pass. It resized about 2,000
  cells before, 1,690 of them up, mostly on paths that met.
* After repair all nets are routed again. The incremental update of the
  repaired netlist left 35 tracks where a full route leaves 3.

Runs
----

Overflow is the router's total over the adjusted capacity (met1 0.1, met2
0.2, met3 0, met4 0), in tracks and gcell edges. "First" is the stage's
first global route, "after repair" the route that follows repair.

======================================================  =========  ============  ==============================
run                                                     first      after repair  where
======================================================  =========  ============  ==============================
committed scripts, current netlist                      20 on 18   not reached   locator bottom edge, corner top
A: configuration registers in the locator region        9 on 8     not reached   east end of channel 0/1
B: A and the address decode in the fabric region        0          60 on 49      channel 0/1 east end, below
                                                                                 bank 0
C: B and setup repair kept to its sizing moves          0          35 on 32      same
D: C and a full route after repair (kept)               0          3 on 3        x 1166 to 1180, y 531 to 572
======================================================  =========  ============  ==============================

A trial with B's scripts and no setup repair at all left 37 tracks after
the incremental update, so the repair's cells alone do not explain it.

Figures of run D, all before detailed routing:

.. code-block:: text

   worst slack max 0.568, min 0.053 (after the tree, ss and ff)
   worst slack max -0.640, min 0.030 (first global route, before repair)
   repair: 87 buffers and 50 resized cells for slew and load, 1,370 cells
     sized up for setup (WNS -0.088 to +0.421 ns), 96 hold buffers
   clock pix_clk: insertion 3.321 ns, limit 3.5, met
   clock pix_clk: skew 0.300 ns, limit 0.6, met
   clock hclk: insertion 0.814 ns, skew 0.004 ns

Setup after the tree fell from +0.887 to +0.568 ns, and hold from +0.072 to
+0.053 ns. The clock tree scripts were not changed. ``make floorplan_check``
passes.

What failed or was not run
--------------------------

* The stage stops on 3 tracks after repair, so detailed routing, antennas,
  the final stage, the GDS, sign-off's routing and antenna checks, extracted
  setup and hold, the clock report on routed wires and the layout picture
  were not run.
* The remaining edges lie inside channel 0/1 at its east end. Their nets
  are mostly the words of bank 0's port 1 and bank 1's port 0, captured in
  that channel on their way to the crossbar and the table read mux, with
  repair buffers among them. In run A the capture registers of bank 2 and of
  bank 5 (east column) also sat there, pulled by the same loads. That was not
  checked again in run D. The next step is to keep each bank's capture
  registers beside its own macro pins, then list the edges' nets again.
* ``make placed_checks`` and ``make clock_report`` ran on run D's database
  after the tree and pass; ``make clock_report`` still reads 6_post_cts only.
