Divide step restructured and compared with its first revision
=============================================================

The limiter's divide step runs from the remainder register through three
trial subtractions and the digit select back to the remainder, in one cycle.
The divider was restructured, and both revisions were placed with the same flow, at
ss_100C_1v60 with 5 % OCV and 3 % setup uncertainty, on placement wire
estimates and ideal clocks. The clock tree, routing, extraction and sign-off
were not run on either.

Structure
---------

The first revision shifts the remainder left by two bits, subtracts S, 2S and
3S from it in 14 bits each, and picks the digit with an if-else chain on the
three signs, so the remainder mux sits behind a priority decode.

The restructured revision keeps the function and the cycles (four radix-4
restoring steps in cycles 14 to 17, quotient registered at the end of 17):

* The shifted remainder ends in two zeros, so the two low bits of every trial
  difference and their borrow depend only on S, 2S and 3S. Each trial is an
  11-bit subtraction of the operand's upper bits, with that borrow as carry
  in, instead of a 14-bit one.
* The three subtractions run in parallel from the registered S, 2S and 3S.
* The three signs form a thermometer code, so each of the four one-hot
  selects is one gate of at most two signs.
* The remainder mux is an AND-OR of four candidates driven by the one-hot
  selects.

The operand assertion now checks a step only when the step before it was seen
in the cycle before. The first clock edge can sample stage bits that a random
start state has set and that the asynchronous reset has not yet cleared, and
the old form fired there.

Placed slack of the loop
------------------------

Each revision was synthesized and placed with the project's stages, and then
the paths were reported from the divider's remainder registers to themselves
(report_checks -from and -to on u_ink_limiter.u_divider.remainder_q and
quotient_q).

==============================================  =========  =============
path                                            first      restructured
==============================================  =========  =============
remainder to remainder (the loop)               +1.804 ns  +2.161 ns
remainder to quotient                           +2.632 ns  +2.688 ns
any start point to the remainder                +1.166 ns  +1.333 ns
cells of the divider, flops included            160        146
design worst slack at placement                 +1.157 ns  +0.928 ns
==============================================  =========  =============

The worst path of the design lies outside the limiter in both runs. The worst
path into the remainder starts at the stage 14 bit in the input unit, which
selects A for the first step.

The loop's worst path, first revision:

.. code-block:: text

   0.608    0.608 v u_ink_limiter.u_divider.remainder_q[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.595    1.204 v u_ink_limiter.u_divider._181_/X (sky130_fd_sc_hd__a22o_1)
   0.949    2.154 v u_ink_limiter.u_divider._206_/COUT (sky130_fd_sc_hd__fa_1)
   ...      6.792 v u_ink_limiter.u_divider._212_/COUT (sky130_fd_sc_hd__fa_1)   6 carries
   0.239    7.031 ^ u_ink_limiter.u_divider._215_/Y (sky130_fd_sc_hd__o22ai_1)
   0.356    7.388 ^ u_ink_limiter.u_divider._216_/X (sky130_fd_sc_hd__o22a_1)
   0.305    7.693 ^ u_ink_limiter.u_divider._233_/X (sky130_fd_sc_hd__maj3_1)
   0.346    8.039 ^ u_ink_limiter.u_divider._234_/X (sky130_fd_sc_hd__and3_1)
   0.273    8.312 ^ u_ink_limiter.u_divider._246_/Y (sky130_fd_sc_hd__nand3b_1)
   0.217    8.529 v u_ink_limiter.u_divider._247_/Y (sky130_fd_sc_hd__inv_2)
   0.598    9.128 v u_ink_limiter.u_divider._268_/X (sky130_fd_sc_hd__a221o_1)
            9.128 v u_ink_limiter.u_divider.remainder_q[3]$_DFF_P_/D
           10.932   data required time
            1.804   slack (MET)

Restructured revision:

.. code-block:: text

   0.629    0.629 v u_ink_limiter.u_divider.remainder_q[0]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
   0.552    1.181 v u_ink_limiter.u_divider._170_/X (sky130_fd_sc_hd__a22o_1)
   0.950    2.131 v u_ink_limiter.u_divider._219_/COUT (sky130_fd_sc_hd__fa_1)
   ...      7.030 ^ u_ink_limiter.u_divider._227_/COUT (sky130_fd_sc_hd__fa_1)   8 carries
   0.120    7.151 v u_ink_limiter.u_divider._228_/Y (sky130_fd_sc_hd__a21oi_1)
   0.165    7.315 ^ u_ink_limiter.u_divider._229_/Y (sky130_fd_sc_hd__nor2_1)
   0.213    7.528 v u_ink_limiter.u_divider._230_/Y (sky130_fd_sc_hd__o22ai_1)
   0.351    7.880 ^ u_ink_limiter.u_divider._235_/Y (sky130_fd_sc_hd__nand2_1)
   0.247    8.128 v u_ink_limiter.u_divider._237_/Y (sky130_fd_sc_hd__inv_2)
   0.640    8.769 v u_ink_limiter.u_divider._243_/X (sky130_fd_sc_hd__a221o_1)
            8.769 v u_ink_limiter.u_divider.remainder_q[1]$_DFF_P_/D
           10.930   data required time
            2.161   slack (MET)

The gain of 0.36 ns comes from the select. From the last carry to the
remainder input takes 2.34 ns in the first revision and 1.74 ns in the new
one. The carry chain itself did not get shorter. Synthesis builds both subtractions
as ripple chains of full adders (about 0.93 ns a falling carry at this
corner), since the loop meets its clock with its synthesis margin either way,
and the 11-bit chain came out at 5.85 ns against 5.59 ns for the 14-bit one.

A copy was also placed that splits each 11-bit subtraction at bit 6 and
selects its upper half by the lower half's borrow. The loop went to
+2.311 ns and the path from the stage 14 bit to +1.721 ns, for 30 more cells.
The simpler form was kept, because the loop already closes with 2.2 ns to
spare at placement.

Loop comparison
---------------

``make loop`` builds the engine twice in Verilator, once with the
restructured divider and once with the first revision in its place, and runs
the same workload on both from the same random start state. The workload
loads the full_grid case over the AHB port, then writes LIMIT = 700, so that
almost every pixel is scaled, and streams 2,048 pixels from a fixed seed with
the source never idle and the sink always ready. Every pixel clock cycle
prints every output port. The script fails on a build failure, a run that
fails or doesn't finish, a trace of fewer than 8,192 cycles, any cycle whose
lines differ, or fewer than half of the pixels scaled.

.. code-block:: text

   loop: 74964 cycles compared, 2041 of 2048 pixels scaled
   loop: PASS, the two revisions agree on every port in every cycle

Results left at one per four cycles, from cycle 66,711 to 74,899. A one-off
script also checked the 2,048 results against the reference model, and all
matched.

To see the comparison fail, it was run on a copy of the divider whose select
for digit 2 took the sign of the S trial instead of the 2S trial. It exited
with status 1 at the first result:

.. code-block:: text

   < 66711 1 1 652d7f5e943a3c3f 1 0 00000000 000
   > 66711 1 1 662e805f943b3c40 1 0 00000000 000
   loop: FAIL: the traces differ (... differ: byte 2924186, line 66712; 74964 and 74964 cycles)

A divider file that does not compile and a missing divider file each ended
the script with status 1 as well.

Unit checks
-----------

A unit testbench written for this check, outside the repository, ran the restructured
divider over every A < S <= 1785 (1,594,005 pairs) against floor(256 A / S)
with no error, in Verilator and in the four-state simulator. Both revisions
gave the same quotient for all 4,194,304 pairs of 11-bit A and S. With stage
bits set by the start state and cleared at the first clock edge, the
restructured assertion stayed quiet and the first revision's fired at that
edge. An operand changed in step 16 made both fire. Lint of the whole design
in Verilator gives no warning in the divider beyond the unused stage bits,
which the first revision has too.

Not run at that point: the clock tree, routing and extraction on either
revision, the fast corner, the top-level testbench and the equivalence check
of the new netlist. The routed figures follow.

Routed and signed off
---------------------

``make signoff_figures`` and ``make eco_signoff_figures`` read the divide step
with sign-off's own database, parasitics and constraints at ss_100C_1v60
(scripts/divide_step.tcl in OpenROAD), after the sign-off of each revision.
The remainder loop is the worst path from ``remainder_q`` back to itself, and
the operand path the worst from the cycle 13 operand registers
(``divide_allowance_q``, ``divide_sum_q``, ``divide_sum_x2_q``,
``divide_sum_x3_q``) to ``remainder_q``. The first revision of the divider was
placed only, never routed.

==============================================  ==============  ==============  ==============
path, ss_100C_1v60                              first, placed   base, routed    revision, routed
==============================================  ==============  ==============  ==============
remainder to remainder (the loop)               +1.804 ns       +2.814 ns       +2.812 ns
operands to remainder                                           +2.835 ns       +2.815 ns
==============================================  ==============  ==============  ==============

The restructured divider placed gave +2.161 ns on the loop, and the routed,
extracted layout gives it 0.65 ns more. The placed run timed ideal clocks on
placement wire estimates, and that difference was not broken down. The ECO
leaves the divider
as it is, so the two revisions differ by 2 ps on the loop and 20 ps on the
operand path, where the revision's new cycle 12 logic sits next to the
operand registers. Figures are from the sign-off run at commit 3febeb1
(Sign-off of both revisions).
