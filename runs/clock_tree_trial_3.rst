Third clock tree, on the placement with repair
===============================================

The pix_clk tree was built again on the newest placement (the re-synthesized
netlist, placed setup WNS +0.853 ns with ideal clocks), and the repair after
the tree was then added as a stage of its own. Every figure is at
ss_100C_1v60 with propagated clocks, placement estimates and the 5 % late
derate, measured by the project's insertion and skew script over all 4,200
pix_clk sinks, the 16 macro clock pins included. Routing and extraction were
not run, so these are estimates before routing.

Result
------

=====================  ==========  ========  ==========  ========
tree                   insertion   skew      hclk ins.   hclk skew
=====================  ==========  ========  ==========  ========
second trial           3.816 ns    1.215 ns  0.799 ns    0.004 ns
this run               3.256 ns    0.499 ns  0.787 ns    0.005 ns
limit                  3.5 ns      0.6 ns    3.5 ns      0.6 ns
=====================  ==========  ========  ==========  ========

Both limits are met, but not with the margin aimed at (3.2 ns and
0.45 ns), so 0.24 ns of insertion and 0.10 ns of skew are left for routing
and extraction. The latest sink is u_pixel_output.g_entry[4].value[25] at
3.256 ns and the earliest is the clk1 pin of bank 3 at 2.757 ns. The figures
are the same after the repair stage, which keeps the tree.

Structure
---------

The second trial lost most of its time below the taps: a gate drove a root,
branches and leaves across its whole register group, and groups that span
1.5 mm stayed late whatever drove them. This tree takes the groups apart
instead.

* Leaves. The registers behind each gate are split into leaves of at most
  24 pins within 200 um. The gate moves to its first leaf, and every other
  leaf gets a copy of the gate (same CLK, GATE and SCE nets) at its middle,
  which drives the registers directly. The 100 gates got 256 copies. This
  also handles the scattered groups: each locator's fraction registers,
  g_bank[2] capture0 on both sides of its macro and the address registers
  at both macro ends each get one copy per place. Ungated sinks get a
  clkbuf_2 in place of a gate, 49 of them.
* Taps. The 405 gates, copies and stand-ins are split into 91 taps of at
  most 12 within 400 um, each a clkinv_16 at their middle.
* Sectors and arms. The taps of each column's halves (quarters in the west)
  are split into 19 sectors of at most six taps, each a clkinv_16. The spine
  and east arms are inverters at the centre of the spine (clkinv_8 for the
  spine, which is near). The four west arms sit among their own taps and
  hang on a second trunk inverter at the pin, so the west no longer runs to
  the centre and back.
* Pads. Paths through light or central branches come early. In four rounds,
  every gate, copy or stand-in whose latest sink is more than 0.30 ns ahead
  of the tree's latest gets one more clkbuf_1 in front of it (217, 105, 26
  and 12 of them).

Each path has four inverters from the pin, then a gate or stand-in, and
sometimes pads. The placed tree nets keep double width and spacing. hclk is
still built by the tree builder.

Trials
------

======  ==============================================================  =========  ======
run     change                                                          insertion  skew
======  ==============================================================  =========  ======
t1      gate copies of six leaves each, leaf buffers, inverter taps,     4.877      2.411
        three arms, six sectors by column half
t2      sectors by quarter, buffer taps, buffer arms                    3.750      1.222
t3      one gate copy per leaf, no leaf buffers                         4.116      1.645
t4      as t3, ungated sinks taken before the copies, sectors by count  3.514      1.030
t5      all tree cells inverters                                        3.433      1.119
t6      west arms among their taps, clkinv_8 spine arms                 3.483      1.131
t7      second trunk inverter for the west, west arms by quarter        3.259      1.119
t8      delay pads, window 0.35 ns                                      3.258      0.501
t9      leaves of 16 within 160 um                                      3.397      0.784
t10     sectors within 700 um                                           3.519      0.720
t11     as t8, window 0.30 ns (kept)                                    3.256      0.499
t12     leaves of 20                                                    3.304      0.470
t15     window 0.25 ns                                                  3.256      0.499
t16     a leaf of its own for each macro clock pin                      3.379      0.651
======  ==============================================================  =========  ======

In t1 a sector drove 20 tap inverters (1.27 ns, 1.35 ns of slew) and gates
with six leaves spent 0.56 to 0.79 ns before their leaf buffers. In t2 the
buffer arms spent 0.65 to 0.87 ns. In t3 the ungated list was taken after
the copies had joined the port's net, so stand-ins went in front of gates
(fixed in t4). From t4 on, the slowest stages were the west arm (driving
back from the centre to five sectors) and the gates with 24 loads (0.55 to
0.65 ns). t5 and t7 took 0.25 ns off the worst path, which left the spread
of 2.1 to 3.26 ns that the pads closed in t8. Smaller leaves (t9, t12) and
sectors (t10) gave more copies and sectors, which loaded the taps and arms
more than the gates gained.

The worst path of the kept tree:

.. code-block:: text

   clk_trunk     (10,60)      out 0.956   slew 0.574   4 arms
   clk_arm_2_0   (1475,1020)  out 1.753   slew 0.536
   clk_sector_16 (2599,944)   out 2.365   slew 0.303
   clk_tap_82    (2494,987)   out 2.606   slew 0.134
   g_entry[4] gate copy 1     out 3.256   slew 0.435   24 registers

What is left open
-----------------

* The session that builds the tree reads its own latest sink 0.08 ns lower
  (3.173 ns) than the report script does on the saved database, and the
  earliest sink 0.04 ns lower. The cause was not found. Because of it the pad
  window does not translate exactly into the reported skew: windows of
  0.25 and 0.30 ns both gave 0.499 ns.
* The earliest sinks are macro clock pins that share a leaf with later
  registers, so their stand-in is not padded. A leaf of their own (t16)
  changed the taps and made the tree worse. The next try is to keep the
  leaves and put pads on the macro pin alone.
* The trunk is the largest single stage. The port drives two clkinv_16
  (0.36 ns at their inputs) and the centre trunk 2.4 mm and four arms
  (0.96 ns out, 0.57 ns slew).
* Copying gates replaces splitting them in the RTL. No RTL was changed, and
  placement was not changed either, so the placed figures stand: setup WNS
  +0.853 ns with ideal clocks, and the floorplan check passes on the
  database (all seven checks).

Timing with the tree, before and after repair
---------------------------------------------

The repair stage reads the tree with the slow and the fast Liberty
(ff_n40C_1v95) as two corners, marks the tree as built and reads the
functional constraints once, so the port budgets follow the mean clock
arrival. It then repairs setup, then hold with a margin of 0.05 ns, and
legalizes. The SRAM view is the typical one at both corners.

==========================  ===========  ==========  ==========  ==========
check                       WNS before   TNS before  WNS after   TNS after
==========================  ===========  ==========  ==========  ==========
setup, ss                   -2.696 ns    -129.97 ns  +0.708 ns   0
hold, ss                    -0.085 ns    -1.052 ns   +0.336 ns   0
hold, ff                    +0.019 ns    0           +0.086 ns   0
==========================  ===========  ==========  ==========  ==========

Before repair the setup misses were the enables of the gate copies (the
worst, g_bank[6] data gate copy 2 GATE, -2.696 ns), which now sit at their
registers, far from the enable logic, and meet a clock that comes about
0.6 ns before the registers'. The hold miss at ss was a removal check on
the AHB slave's RESET_B pins. Repair inserted 346 buffers and removed 872,
resized 2,091 cells and added 3 hold buffers. After it the worst hold at ff
is u_pixel_input.stage_q[6] D at +0.086 ns, and the worst setup is
u_ink_limiter.sum_q[10] D at +0.708 ns. TNS is per session over both
corners, so the split by corner rests on the worst paths of each.

Not run: routing, extraction, sign-off, the clock slew check and the
equivalence check of the netlist with gate copies.
