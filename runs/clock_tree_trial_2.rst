Second clock tree on the first placement
=========================================

The pix_clk tree was rebuilt on the placement of the first trial (4_place.odb,
30,983 cells) and measured with the insertion and skew script at
ss_100C_1v60, propagated clocks, placement estimates and the 5% late derate.
Routing, extraction, repair after the tree and sign-off were not run, so every
figure below is an estimate before routing.

Result
------

The tree still misses both limits, but by less:

=====================  ==========  ========
tree                   insertion   skew
=====================  ==========  ========
first trial            6.736 ns    2.604 ns
this run               3.816 ns    1.215 ns
limit                  3.5 ns      0.6 ns
=====================  ==========  ========

hclk stays at 0.799 ns and 4 ps. Before any repair, setup WNS went from
-9.237 to -6.005 ns and hold WNS from -5.563 to -2.943 ns.

Stage delays
------------

At ss a clkbuf_16 costs 0.20 ns with a light load and 1.08 ns per pF more, and
a clkinv_16 0.06 to 0.11 ns and 0.67 ns per pF. The met3 and met4 clock wire
is about 0.19 fF and 0.16 ohm per um, so on a 2.4 mm trunk the driver's load
costs far more than the wire's own delay. Single chains were timed from the pin
to the centre of the spine:

=================================================  ==================
trunk                                              arrival at centre
=================================================  ==================
clkbuf_16 at the pin and halfway (first trial)     1.253 ns
one clkbuf_16 at the pin                           0.885 ns
clkinv_16 at the pin and halfway                   0.981 ns
one clkinv_16 at the pin                           0.795 ns
=================================================  ==================

The nets that insert_buffer made for the first trial's trunk were priced as
met1 signal wires (0.121 ns of wire delay on 1.2 mm, against 0.029 ns once
they were marked as clock nets), so the first trial's trunk figures were
pessimistic as well as slow.

Structure
---------

One clkinv_16 at the pin drives the trunk to the centre of the spine. Three
inverters at the centre drive the west, spine and east arms, a north and a
south inverter in each column drive two taps each, and the taps are inverters
too, so every path has four. The placed nets get double width and spacing on
met1 to met4. Below the taps the project's script builds the leaves: the registers
behind each gate are split into leaves of at most 24 pins within 160 um, and
the leaves into branches of at most eight. A group with one branch has it
beside its gate, and a group with more gets a root buffer beside the gate and
hangs on its arm, two inverters above the taps. The ungated sinks of each tap
(control flops, synchronizers and the 16 macro clock pins) sit behind a
clkbuf_16 that stands in for the gate. The gates are resized to sdlclkp_4 and
moved to the middle of their registers. The tree builder now makes only the
hclk tree.

Trials
------

===  ====================================================  =========  =======
run  change                                                insertion  skew
===  ====================================================  =========  =======
2    inverter trunk and H-tree, tree builder below taps    5.532      2.582
3    as 2, clustering, slew and distance options           4.931 to   1.983 to
                                                           5.113      2.119
4    own branch and leaf levels, split arms and columns    4.595      2.052
5    as 4, gates moved to their registers                  4.844      2.255
6    branches of eight within 800 um                       4.732      2.143
7    single branches beside their gates                    4.281      1.686
8    gates legalized first, root buffers on the arms       3.816      1.215
9    taps at equal-count shares of each column             4.107      1.526
10   branches by count alone, root groups on taps          3.993      1.399
11   as 10, root groups on the arms (kept)                 3.816      1.215
12   leaves within 300 um, branches of twelve              3.902      1.309
===  ====================================================  =========  =======

In run 2 the taps' outputs came at 1.7 to 2.4 ns against 3.3 to 3.8 in the
first trial, but the tree builder still put two to four levels between a tap
and a gate and up to four behind it, and it balances each net on its own, so
gated nets ended between 0.37 and 1.66 ns after their gates. None of its
options changed that by more than 0.6 ns. In runs 4 to 6 the gates drove up to
seven branches across 1.1 mm (1.5 ns, 1.55 ns slew). In run 7 the 590
registers behind u_accum_tree.u_stage1_gate still needed four branches from
one gate (1.27 ns). Run 9 put the west taps among the registers, but their
wires to the channels grew and the west came later still.

What sets the figures
---------------------

The latest sinks are in the west. The west arm carries 1.2 mm of wire and the
root groups of the locators, so its taps give out their edge at 2.47 ns,
against 1.95 ns in the east:

.. code-block:: text

   clk_trunk     (16,61)      0.55   clk_arm_0     (1443,1024)  1.53
   clk_column_0  (260,1046)   1.81   clk_tap_0_0   (260,273)    2.47   41 loads
   stand-in, root, branch, leaf                                   3.81   bank 0 clk0

The earliest are the taps with one to six sinks (tap_2_3 has one, and its
sinks arrive at 2.60 ns) and the spine's root groups on the spine arm (2.70 to
2.79 ns). Groups whose registers lie far apart arrive late whatever drives
them: the eight fraction_q registers behind each locator's fraction gate span
1.5 mm of the west region (3.58 to 3.67 ns), and g_bank[2] capture0 has its 32
registers in the channels on both sides of a macro.

Needed from placement
---------------------

- Registers behind one gate placed together: the fraction_q registers of each
  locator, the capture0 registers of banks 2 and 3 (one channel each), and the
  bank address registers at each macro end.
- Each clock gate placed at the middle of its registers, so that the enable
  paths are timed with the gate where the clock tree puts it. The tree stage
  moves them now (up to 136 um in legalization).

Next
----

The west arm needs its own drive from the trunk, which passes the west
column on its way to the centre, and light taps need merging with their
neighbours. The insertion and skew of this tree on routed, extracted wires
have not been measured, and the layout picture of the tree was not made.
