Sixth clock tree, routed insertion
==================================

On the routed layout, extracted as the ECO stage extracts it (the kit's
maximum calibre rules at ss and the kit's via resistances), the pix_clk
tree read 3.682 ns of insertion against the 3.5 ns limit, where the
placement estimates had read 3.41 ns. Each stage was measured on both. The
tree's double-width rule made the router step the long tree nets through
single via3 cuts, so the tree was routed at the default rule. Figures
are from ``make gds clock_report_routed`` on 9_eco, at ss_100C_1v60 with the
5 % late derate.

Result
------

=================================  ==========  ==========  =========
figure                             before      this run    limit
=================================  ==========  ==========  =========
pix_clk insertion, routed          3.682 ns    3.450 ns    3.5 ns
pix_clk earliest, routed           3.181 ns    3.069 ns
pix_clk skew, routed               0.501 ns    0.381 ns    0.6 ns
register clock pin slew, tt        0.139 ns    0.136 ns    0.150 ns
worst tree pin slew, ss            0.845 ns    0.719 ns
setup WNS, ECO stage               +0.341 ns   +0.475 ns
hold WNS, ECO stage                +0.131 ns   +0.130 ns
=================================  ==========  ==========  =========

Insertion is met, but not with the margin aimed at (3.35 ns).

Stage delays
------------

Arrivals at the tree cells, placement estimate against the routed layout,
before this change:

.. code-block:: text

   clk_trunk_cell      est out 0.973        routed out 0.936
   clk_arm_1_0_cell    est in 1.117 (0.661) routed in 1.202 (0.843 slew)
   clk_arm_2_1_cell    est out 1.848        routed out 1.955
   clk_sector_6_cell   est out 2.104        routed out 2.377
   clk_tap_33_cell     est out 2.369        routed out 2.704
   clk_arm_0_1_cell    est out 1.510        routed out 1.531   (west)

The west branch matched its estimate, and the centre trunk, the spine and
the east came 0.1 to 0.34 ns late. The latest sink of the old tree sat
behind two pads (0.41 ns), which the estimates had put on tap_33 because it
looked early there.

Cause
-----

The routed tree nets carried 1 via3 for every 13 to 14 um of met3
(105 on clk_trunk, 109 and 113 on the east arms), where other long met3
nets carry 1 for every 60 to 300 um. The router stepped the double-width,
double-spacing wires between met3 tracks through a short met4 jog at every
met4 strap. Each single via3 cut is 3.41 ohm, so the steps added about
0.24 ohm/um, three times what the double width saved; the routed trunk
summed 737 ohm. The placement estimate prices no via, so it never saw this.

Fix
---

flow/clock_tree.tcl no longer assigns the double-width rule to the tree
nets. At the default rule clk_trunk routes with 11 via3 cuts, the arm
input slew falls from 0.845 to 0.719 ns at ss, and the centre trunk's
branch arrives about 0.2 ns earlier at the taps.

A clkbuf_16 repeater was also tried at the corner of the centre trunk with
clock wires estimated at 0.24 ohm/um: the buffer cost 0.64 ns, the arm
inputs came 0.3 ns later, and the estimated latest sink was 3.652 ns, so
that was dropped before routing.

Routing and checks
------------------

The ECO stage added 484 cells (hold), resized 33 and moved 7, and its
detailed route and drt::check_drc ended with 0 violations; check_antennas
found 0 net and 0 pin violations after one round of antenna repair. The
route and final stages also ended at 0 antenna and check_drc violations.

What is left open
-----------------

* The latest sink is still behind two pads on tap_33 (3.450 ns, of which
  0.41 ns is pads), because the spine branch still reads about 0.1 ns later
  routed than estimated. Balancing the pads on a routed estimate of the
  tree would take the insertion to about 3.3 ns.
* Sign-off, DRC, LVS and the netlist checks were not run on this layout in
  this trial; the whole sign-off run after it is in the README.
