Fourth clock tree, in the project's own build
==============================================

The third tree met both limits on an earlier netlist, but the project's own
build (the make flow from synthesis through the repair stage) gave an
insertion of 3.448 ns and a skew of 0.657 ns, over the 0.6 ns limit. This run
found why the tree-building session read its sinks lower than the report
on the saved database, let the delay pads run until they converge, and
made the spine's arms stronger. Every figure is at ss_100C_1v60 with
propagated clocks, placement estimates and the 5 % late derate, read by the
insertion and skew script (make clock_report) on the saved database of the
repair stage, over all 4,200 pix_clk sinks (16 of them macro clock pins).
Routing and extraction were not run, so these are estimates before routing.

Result
------

==========================  ==========  ========  ==========  ========
tree                        insertion   skew      hclk ins.   hclk skew
==========================  ==========  ========  ==========  ========
before, saved database      3.448 ns    0.657 ns  0.790 ns    0.004 ns
before, building session    3.399 ns    0.653 ns
this run                    3.271 ns    0.300 ns  0.790 ns    0.004 ns
aim                         3.3 ns      0.45 ns
limit                       3.5 ns      0.6 ns    3.5 ns      0.6 ns
==========================  ==========  ========  ==========  ========

The building session now reads exactly what the report reads on the saved
database (3.271 and 2.970 ns in both), and the repair stage leaves the tree
as it is. That leaves 0.23 ns of insertion and 0.30 ns of skew for routing
and extraction.

.. code-block:: text

   clock pads: round 6, sinks 2.970 to 3.271 ns, 0 leaf drivers and 0 sinks padded
   clock pix_clk: insertion 3.271 ns at u_pixel_output.g_entry[4].value[44]$_DFF_P_/CLK, limit 3.5, met
   clock pix_clk: earliest 2.970 ns at g_bank[0].u_bank.capture0_q[6]$_DFF_P_/CLK
   clock pix_clk: skew 0.300 ns, limit 0.6, met

Why the two sessions differed
-----------------------------

The setup of the two sessions was compared first. Both read the same
constraints, so the port's driving cell gives 0.354 ns at pix_clk in each.
Both source the same wire and layer resistances, set the clock layers to
met3 and met4, and propagate pix_clk. The paths differed only in the wire
delay of the placed tree nets. On the trunk it was 0.073 ns in the building
session and 0.133 ns after reading the database, with the same wire
capacitance:

.. code-block:: text

   building session   clk_trunk/Y 0.631   wire to clk_arm_1_1/A 0.073   slew 0.591
   saved database     clk_trunk/Y 0.601   wire to clk_arm_1_1/A 0.133   slew 0.623

The tree nets carry a double-width rule. The estimates price that rule only
in the session that created it: the database holds the rule and its nets,
but a session that reads it prices them at the default width, and assigning
the stored rule again changes nothing. Only a rule created anew in that
session brought the figure back to 3.399 ns. The building session without
the rule gave exactly the report's 3.448 ns.

The rule is now assigned after the last estimate, just before the database
is written. The tree is therefore balanced and reported on the widths that
every later session sees, which is the higher of the two estimates. The rule
is still in the database for the router, and the routed wires will be wider
than the estimates assume. The pads made by insert_buffer used to take the
rule over from the net they split (810 nets carried it), and now only the
112 tree nets and the two of the fabric tree do.

Changes
-------

* Pads until converged. Four rounds were not enough (the earliest sinks
  were still 0.66 ns early after them). The rounds now go on until no leaf
  driver is early, up to clock_pad_rounds (12), and the stage fails beyond
  that. The last round pads nothing, so the tree is written as it was last
  measured.
* Pads at single sinks. A sink that is early by more than the window both
  against the tree's latest sink and against its own leaf gets a pad at its
  pin. The sinks of each leaf driver are kept from before the pads, so that
  a sink behind a pad is still measured at its own pin. In this build every
  macro clock pin has a stand-in of its own, so the macro pins are padded
  with their stand-ins (four to six pads each) and the rule pads nothing.
* Spine arms. The two arms of the spine were clkinv_8, which took 0.76 ns
  into the 0.36 pF of arm_1_0 (four sectors from y = 237 to 855 um). As
  clkinv_16 they are as strong as the east ones. The trunk carries 0.04 pF
  more, which costs the east 0.05 ns.

============  =================  =================
arm output    clkinv_8 spine     clkinv_16 spine
============  =================  =================
trunk         0.957 ns           0.974 ns
arm_1_0       1.851 ns           1.718 ns
arm_1_1       1.718 ns           1.642 ns
arm_2_0       1.797 ns (east)    1.797 ns
============  =================  =================

The arm_2_0 figure for clkinv_8 comes from the same run as the others, and
arm_2_0 was 1.750 ns there: the trunk's extra load accounts for the
difference.

Trials
------

======  ==============================================================  =========  ======
run     change                                                          insertion  skew
======  ==============================================================  =========  ======
base    committed scripts, project build                                3.448      0.657
t17     rule assigned last, pads until converged, pads at any sink      3.853      0.704
        below the bound
t17b    as t17, sinks kept from before the pads                         3.453      0.298
t18     as t17b, sink pads only for sinks early against their leaf      3.448      0.300
t19     as t18, clkinv_16 spine arms (kept)                             3.271      0.300
make    t19 through the make flow from the floorplan                    3.271      0.300
======  ==============================================================  =========  ======

In t17 the building session reported 3.149 to 3.448 ns, and the report
3.853 ns. A pad at a sink takes the sink off its driver's net, so the loop
measured the pad's input from then on, found it early and padded the same
sinks again, up to six deep. In t17b the sinks are kept from before the
pads, which cured that, but 46 registers just below the bound in leaves
just above it got a pad each and then arrived at the tree's latest. In t18
a sink is padded alone only when it is early against its own leaf as well,
and no sink needed that.

The latest sinks of this tree are in the east (sector_17 at the limiter and
the output buffer), then the spine's sector_10 at 3.20 ns:

.. code-block:: text

   clk_trunk                 out 0.974
   clk_arm_2_0               out 1.797   4 sectors
   clk_sector_17             out 2.402   5 taps
   clk_tap_68                out 2.625   12 leaf drivers
   g_entry[4] gate           out 3.268
   g_entry[4].value[44]/CLK      3.271

The pads are 521 clkbuf_1 cells, against 698 in the base run.

Timing with the tree, before and after repair
---------------------------------------------

The repair stage is unchanged: slow and fast Liberty as two corners, the
functional constraints read once with the tree marked as built, setup
repair, hold repair with a margin of 0.05 ns, legalization.

==========================  ===========  ==========  ==========  ========
check                       WNS before   TNS before  WNS after   TNS after
==========================  ===========  ==========  ==========  ========
setup, ss, pix_clk          -3.829 ns    -81.13 ns   +0.649 ns   0
hold, ss, pix_clk           +0.454 ns                +0.454 ns
hold, ff, pix_clk           +0.038 ns                +0.064 ns
hold, ss, hclk              +0.565 ns                +0.564 ns
hold, ff, hclk              +0.134 ns                +0.133 ns
removal, ss                 -0.119 ns                +0.773 ns
removal, ff                 -0.008 ns                +0.312 ns
hold, both corners                       -2.04 ns                0
==========================  ===========  ==========  ==========  ========

Before repair the setup misses were again the enables of the gate copies
(worst g_bank[4] address gate copy 1 GATE, -3.829 ns), and the hold misses
the removal checks of the AHB slave's RESET_B pins. Repair removed 755
buffers, inserted 307, resized 1,688 cells and added 8 hold buffers. After
it the worst setup is u_weight_gen.product_cmy[2][23] D at +0.649 ns and
the worst hold at ff is g_bank[2].u_bank.capture0_q[4] SCD at +0.064 ns.
TNS is per session over both corners, so the hold TNS has one row. In the
base run the worst hold at ff before repair was -0.002 ns (g_bank[0].u_bank.capture1_q[20] SCD), and with the smaller
skew it is +0.038 ns.

What is left open
-----------------

* Routing, extraction, sign-off and the clock slew check were not run, and
  the figures rest on the typical SRAM view at both corners.
* The trunk stays the largest single stage (0.97 ns at its output, 0.6 ns
  of slew at the arms).
* The equivalence check of the netlist with gate copies and pads was not
  run.
