Repair at placement, locator region and synthesis margin
========================================================

Setup was closed at placement on pix_clk at ss_100C_1v60, with scan flops,
clock gates, 5 % OCV (10 % on the SRAM's typical-only view) and 3 % setup
uncertainty from the functional constraints, and ideal clocks. The goal was a
worst slack no worse than -0.59 ns, 5 % of the period. Every figure here uses
placement wire estimates, and every path through a macro rests on the typical
SRAM view, so those are estimates. The clock tree, routing and sign-off were
not run.

The netlist of the first trial had been synthesized before the last changes
to seven RTL files and the functional constraints. The current RTL was
synthesized again (30,778 cells, 4,272 flops), and floorplan, grid, scan swap
and placement ran on it. The weight generator now has its Y and K fraction copies,
which the old netlist lacked.

Repair
------

The placement stage ended after legalization with no repair, so every long
wire was still driven by the cell that synthesis had sized for a short one.
The worst paths were ports and nets like these:

.. code-block:: text

   pix_out_data[52] (output)                6.411    9.538   -3.127 (VIOLATED)
   u_pixel_output.count[1]$_DFFE_PP0P_/D   10.229   13.328   -3.100 (VIOLATED)

On the old netlist the locator's last gate drove 0.274 pF with a slew of
4.3 ns. After legalization the stage now buffers the ports, repairs slew,
load, fan-out and wires over 600 um, repairs setup on the placement
estimates and legalizes again. Hold waits for the clock tree.

Causes
------

With the repair in, the paths within 1.3 ns of failing fell into three
groups. Logic, buffer and wire are the path's delays in ps.

=============================================  =====  =====  ======  ====  ========
path                                           slack  logic  buffer  wire  distance
=============================================  =====  =====  ======  ====  ========
u_locate_m.interval_q to g_bank[5] address     461    8268   1081    458   1299 um
u_weight_gen.product_cmy[1] to weights         472    8756   0       907   299 um
u_locate_m.fraction_q to product_cm[2]         574    7506   1346    873   1788 um
u_locate_c.fraction_q to product_cm[1]         668    7021   1922    670   1602 um
u_locate_c offset to fraction multiply         593    8341   0       1180  184 um
=============================================  =====  =====  ======  ====  ========

* Wires between regions. The locators sat at the south end of the west
  region, at y = 330 to 660 um, pulled there by the configuration registers
  and the crossing to the AHB slave. The pixel pins and the weight
  generator lie at mid height, so the fractions ran 1.6 to 1.8 mm to the
  spine and spent 1.9 to 2.6 ns in buffers and wire.
* Deep logic. Synthesis had met the clock with 0.04 ns to spare by its own
  estimate, and so left every stage at 8.3 to 8.9 ns of logic: weight stages
  2 and 3, the fraction multiply, the tree and the address sums.
* High fan-out. Each bit of the Y copy feeds eight products of stage 2 and
  each bit of the K copy sixteen of stage 3, which cost 0.5 to 1.0 ns in
  buffers.

The limiter to output buffer path and the pix_out ports were not among them
once the ports had buffers.

Fixes
-----

Placement. The input register and the four locators get a region of their
own, 250 by 500 um, at mid height against the east edge of the west region,
level with the pixel pins and the weight generator. The configuration
registers keep the rest of the west region. The worst fraction path into
weight stage 1 went from 0.574 to 0.678 ns of slack and the worst address
path from 0.461 to 0.791 ns. In that run the paths from the breakpoint
registers into the locators came within 0.71 to 0.74 ns of failing, since the
configuration registers stay at the south end.

Synthesis. The synthesis script gives pix_clk 1.5 ns more setup uncertainty
than the constraints, so that the logic keeps room for the wires. Layout
times against the constraints as written. The cells grew by 2,668 (8.7 %)
and their area by 9,663 um2 (2.9 %), most of it in the tree (1,579 cells)
and the weight generator (657 cells). After repair the placed cell area is
1.1 % above that of the run before, since repair had less to mend. The core
grew by 4.6 by 5.4 um.

RTL. Nothing was changed.

Results
-------

===================================  ========  ========  ========  ==========
run                                  WNS (ns)  TNS (ns)  hold WNS  cell area
===================================  ========  ========  ========  ==========
trial 1, old netlist, no repair      -4.312    -419.0    -0.125
current netlist, no repair           -3.127    -62.9     -0.150    380,811
with repair                          +0.461    0         0.000     387,343
and the locator region               +0.602    0         -0.023    389,962
and the synthesis margin             +0.853    0         +0.028    394,284
===================================  ========  ========  ========  ==========

Cell area is that of the movable cells after legalization, in um2. Hold is
with ideal clocks. Scan shift timing is met with 1.19 ns of setup slack on
the last run, and it has no slew, load or fan-out violation. Static timing
of a netlist and parasitics written from the last run gave the same worst
slack to 1 ps. The equivalence check proved the last placed netlist equal to
the RTL. The constraint, macro and supply checks of both modes and the
floorplan and scan check pass.

The worst paths of the last run:

.. code-block:: text

   u_weight_gen.weights[126]$_DFF_P_/D          10.921   10.068    0.853 (MET)
   u_weight_gen.product_cmy[3][23]$_DFF_P_/D    10.933   10.008    0.925 (MET)
   g_bank[7].u_bank.din0_q[11]$_DFF_P_/SCD      10.887    9.950    0.936 (MET)
   u_ink_limiter.sum_q[8]$_DFF_P_/D             10.917    9.975    0.942 (MET)
   g_bank[4].u_bank.addr0_n_q[8]$_DFF_P_/D      10.912    9.942    0.970 (MET)

Next
----

* The paths from the Y and K copies still spend 0.56 to 0.95 ns in buffers.
  A second copy of each, for half of the products apiece, would take most
  of that.
* The breakpoint and limit registers change only while the pipeline is
  empty, so their paths into the locators and the limiter could carry a
  multicycle exception with that reason.
* The first flop of chain 7 lies far from its scan input pin on the south
  edge, which costs 5.3 ns in buffers (0.94 ns of slack in functional mode).
* Wire limits of 600 um buffer long nets that repair then partly rebuffers.
  The limit was not varied.

What was not run: the clock tree on this placement, routing, extraction,
the fast corner and the testbench (no RTL changed). A margin of 0.75 ns was
synthesized (0.8 % more cell area, 0.28 ns to spare by the synthesis
estimate) but not placed.
