Fourth routing attempt: capture registers and the route reserve
================================================================

The layout now runs through to the GDS. Holding each bank's capture registers
beside their macro pins was tried and dropped, because every variant
overflowed more than the committed placement. The global route's reserve on
met1 and met2 was then halved. Both global routes of the stage, the first
one and the one after repair, then finish without overflow, and the detailed
route ends with no violations and no antenna faults. Sign-off's placement,
routing and antenna checks pass on the final DEF. The SRAM view is typical
only, so every path through a macro is an estimate.

Capture registers
-----------------

The places of the capture registers of each bank and port after the clock
tree were listed. Port 1's registers were beside their pins in six of the eight
banks. Port 0's had drifted toward the crossbar and the table read mux, up to
750 um from their pins. Bank 3's were at y = 862 to 1028 um, with their pins
at 1620 um. Some of bank 5's, from the east column, were at x = 1156 um, in
the east mouth of the channel between banks 0 and 1.
The pair select does not exist as a cell of its own. Synthesis merged it into
the crossbar's AND-OR gates, which carry the crossbar's name and so sit in
the spine:

.. code-block:: text

   u_vertex_xbar._1063_ (a22o_1): A1 select, A2 capture0_q[16], B1 select, B2 capture0_q[0]

Each bank and port was given a region 20 um deep along the span of its read
data pins, found from the macro pins that drive the registers, and each gate
that reads two registers of port 1 went into port 1's region. Port 0's words
also feed the table read mux, so port 0 was tried both in and out of the
bands. The read data registers of the configuration port were also tried in
the table read corner, beside their hold gates.

The first global route of the stage then overflowed in every variant (runs B
to E below). With port 0 in bands, every table word of banks 1 to 3 and 5 to
7 ran down to the top of the table read corner (y = 490 to 503 um) and
overflowed its vertical edges, which have a capacity of 13 or 14 tracks
there. Left free, the same registers had lined up along that strip instead.
The read data registers in the corner made it worse in both trials, and the
cause was not found. The placement is sensitive to such
changes, and a one-track result does not tell a better placement from a
lucky one. None of these changes was kept.

Route reserve
-------------

On the committed scripts the route after repair left one track over the
adjusted capacity on each of three gcell edges, at the east end of the
channel between banks 0 and 1. The router reported free tracks on all three.
That channel needs nearly every horizontal track, and each edge under a met4
strap has up to a third fewer vertical tracks than the others. The reserve was
halved on met1 (0.1 to 0.05) and met2 (0.2 to 0.1) in flow/settings.tcl.
met3 and met4 keep none, as before. The grid was not changed. The detailed
route reached no violations in its sixth pass, so the smaller reserve is
enough here.

Runs
----

Overflow is in tracks over gcell edges, over the adjusted capacity. "First" is
the stage's first global route, "after repair" the route that follows repair.

==========================================  ============  ============  ============================================
run                                         first         after repair  where
==========================================  ============  ============  ============================================
A: committed scripts                        0             3 on 3        channel 0/1 east end
B: bands for both ports                     13 on 11      not reached   table read corner top, bank 2 bottom edge
C: bands for port 1 with its pair select    6 on 6        not reached   channel 0/1 east mouth, corner top
D: C and read data registers in the corner  13 on 13      not reached   corner top, strip east of the west column
E: B and read data registers in the corner  24 on 24      not reached   spine west edge, y 945 to 1007 um
F: A with reserves of 0.05 and 0.1 (kept)   0             0             none
==========================================  ============  ============  ============================================

Figures of run F:

.. code-block:: text

   timing at first global route       setup -0.753 (TNS -4.350), hold +0.038
   repair on global routes            95 buffers and 54 resized cells for slew and load,
                                      1,331 cells sized up for setup, 87 hold buffers
   timing after repair (estimated)    setup -0.089 (TNS -0.105), hold +0.115
   tightest global route area         116 % of what detailed routing can fill, 0.6 % of the die above 100 %
   global route wire length           3.68 m (first route)
   detailed route                     0 violations, 0 antenna faults (136 diodes on global routes)
   final check_drc, check_antennas    0, 0
   extracted, ss and ff               setup +0.472 (TNS 0), hold +0.061 (TNS 0)
   worst setup                        u_ink_limiter.u_divider.remainder_q[7]/D, +0.472 at ss
   worst hold                         u_pixel_input.pixel[5]/D, +0.061 at ff, +0.217 at ss
   routed wire length                 2,889,038 um, 351,308 vias
   sign-off placement, antenna,       pass (cell area 418,618 um2, utilisation 48.3 %)
     routing
   clock pix_clk                      insertion 3.321 ns, skew 0.300 ns (limits 3.5 and 0.6)
   clock hclk                         insertion 0.814 ns, skew 0.004 ns

``make floorplan_check``, ``make placed_checks`` and ``make clock_report``
pass. The layout picture in the documentation was drawn again from the final
DEF.

What failed or was not run
--------------------------

* The capture register regions did not route, and are not part of this
  change. The words of port 0 still travel the strip east of the west column
  to the table read corner. Choosing the table word in two stages, one per
  column beside it, would cut those 256 wires to 64 if the netlist keeps
  such a stage. That is the next step if the placement changes again.
* After repair on global routes, the estimates still showed setup at -0.089
  ns, 22 slew and 9 capacitance misses. The final stage on extracted wires
  reports none of these, but sign-off's slack and electrical checks were not
  run.
* In both global routes the router also counted tracks between the DEF's
  tracks on met3 and met4 (745,329 and 720,608 against 666,254 and 481,378).
  The detailed route was clean all the same. How many wires it put off the
  DEF's tracks was not checked.
* The GDS stream warned that it found no LEF of the SRAM and drew a dummy
  macro before merging the SRAM layout. DRC and LVS were not run.
* ``make clock_report`` still reads 6_post_cts only, not the routed database.
* The picture shows cells and macros, not wires.
