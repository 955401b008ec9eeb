Seventh clock tree, room beside the tree
========================================

Release 1.0's base read 3.497 ns of routed pix_clk insertion against the
3.5 ns limit, with the tree's own aim at 3.35 ns. This run looked at where the
latest path spends its time on the routed, extracted layout, gave the tree a
clock-path transition limit, and tried three kinds of change, each judged on the
routed clock report (``make clock_report_routed``, ss_100C_1v60 with the 5 %
late derate). Every layout in the tables was built from the release 1.0
placement.

The latest path
---------------

The latest sink, ``g_bank[5].u_bank.din0_q[4]``, sat behind six stages (arrival at the next stage's input, ss):

=====================  ===========  ==============  ===========  ===========
stage                  next input   load            input slew   wire
=====================  ===========  ==============  ===========  ===========
port (buf_4 driver)    0.351 ns     2 clkinv_16                  short
``clk_trunk``          0.831 ns     0.56 pF         0.456 ns     2,494 um
``clk_arm_2_0``        1.960 ns     0.56 pF         0.736 ns     2,492 um
``clk_sector_17``      2.403 ns     0.46 pF         0.653 ns     1,898 um
``clk_tap_60``         2.861 ns     one gate        0.528 ns     3 um
gate and leaf buffer   3.497 ns     17 registers    0.095 ns     185 um
=====================  ===========  ==============  ===========  ===========

The trunk, the east arm and the sector each drive a long met3 and met4 net,
and on each the extraction gave 30 to 47 % of the capacitance to coupling
with signal wires at the least spacing (``clk_trunk`` 0.146 of 0.407 pF,
``clk_arm_2_0`` 0.192 of 0.411 pF). The slow edges that follow make every
next stage slower. The trunk's resistance was 717 ohm over 2,494 um, so the
wire's own RC is only a small part of its stage.

Attempts
--------

===  ======================================================  ==============  ============
run  change                                                  insertion (ss)  worst tree
                                                                             slew (ss)
===  ======================================================  ==============  ============
--   release 1.0                                             3.497 ns        0.736 ns
1    twice the spacing on the tree nets (a routing rule)     3.573 ns        0.852 ns
2    the tree nets routed first                              3.497 ns        0.736 ns
3    signal nets routed again beside the held tree, one      3.407 ns        0.711 ns
     free track beside every clock wire
4    as 3, two tracks                                        3.349 ns        0.680 ns
5    as 3, three tracks beside trunks and arms, two beside   3.338 ns        0.674 ns
     sectors and taps, one beside the leaves
6    as 5, with a trunk of its own for the east column       3.403 ns        0.639 ns
7    as 5, keep-outs cut back from all held metal            3.355 ns        0.683 ns
===  ======================================================  ==============  ============

Run 1 made the router step the tree nets through extra vias, as the double
width had done in the sixth trial: the trunk's resistance rose from 717 to
945 ohm and its coupling did not fall. Run 2 changed nothing, since the tree
nets were already routed first. Runs 3 to 5 hold every clock net as routed
(special nets, which the router leaves alone), take up every other net's
wire and route them again with keep-outs beside the tree's met3 and met4
wires. Coupling on ``clk_trunk`` fell to 0.023 pF in run 5. Run 6 split the
trunk so that each of its inverters drives two arms, which loaded the clock
port with a third inverter; every sink came later, and 24 register clock
pins went over 0.15 ns at tt.

Runs 3 to 5 left the router counting held metal under other nets' keep-outs
as faults (about 10,000), and after three starts at that count it stopped
repairing antennas in the timing ECO stage. Run 7 cuts each keep-out back
from all held metal by the layer's spacing; the router then counts 170, and
``drt::check_drc`` after the keep-outs are removed reads 0 in the route,
final and ECO stages. The estimate's clock wire values were also set to the
routed tree's (0.41 ohm and 0.149 fF per um); the tree stage's estimate did
not move, so the setting was taken out again.

Run 7 gave the best tree: 3.355 ns of insertion on the base (0.145 ns in
hand), 2.978 ns at the earliest sink and 0.377 ns of skew, with coupling on
``clk_trunk`` at 0.044 pF and on ``clk_arm_2_0`` at 0.065 pF. It is not in the
flow, for the reasons under the next two headings, and the release keeps
release 1.0's tree: 3.497 ns, 3 ps in hand.

What limits the tree is its stages: a clkinv_16 into 0.5 pF at ss takes 0.5
to 0.7 ns, and the trunk and the east arms each carry that much wire. A
repeater on the trunk costs more than it saves (0.64 ns for a clkbuf_16 in the
sixth trial; an inverter pair adds about 0.3 ns and saves about 0.15 ns on
the arms by its sharper edge).

Clock-path transition limit
---------------------------

Both modes' constraints now set ``set_max_transition 0.75 -clock_path``. The
clock cells' tables sample input transition at 0.22, 0.63 and 1.77 ns, and a
clkinv_16 into 0.3 pF is 0.04 ns slower at 0.75 ns than at 0.63 ns, so the
tree stays near the middle point. The layout stages read the constraints
without that line: the tree builder took it as its slew aim for hclk's
leaves, which put 37 register clock pins over sign-off's 0.15 ns at tt, and
before the tree it only moved the placement. The routed clock report reads
every pin of both trees at ss, tt and ff in both modes. On release 1.0's
tree, which the release keeps, the worst is the arm inputs at 0.736 ns at ss
on the base and 0.712 ns on the revision (0.683 and 0.688 ns on run 7). With
the limit at 0.70 ns the report failed on the four arm inputs of the base
(0.736 ns), and with no limit in the constraints it stopped unrun.

The revision and sign-off on run 7
----------------------------------

The channel protection ECO runs on the base's final database, so run 7 moved
its starting point. Its repair on the first route's wires ended at +0.007 ns
of setup in the flow, on the limiter's ``allowance_q`` paths, which run
through four full adders. A second round of repair on the extracted wires of
the ECO's second route, by sizing and pin swaps only, took that to +0.207 ns
with 375 cells added or moved; with buffering allowed in that round the
repair added 188 buffers, 623 cells in all, over the limit of 400. Sign-off's
timing checks alone (``signoff run --only timing``) then passed the revision
at +0.264 ns of setup and +0.119 ns of hold.

On the base they failed the electrical check: two pins read 1.519 ns of slew
against 1.5 ns, on nets that the route with keep-outs had made longer and that
the router's extraction reads lighter than sign-off's. Giving the base's
timing ECO a tenth of the slew and load limits in hand made it buffer six
nets, whose new wires read up to 2.23 ns; a twentieth gave 3.10 ns. With no keep-outs
beside the leaves the base read 3.353 ns, but the revision then missed setup
by 0.019 ns in the flow and left a net of its read-back path routed over
2,587 um between cells 262 um apart (2.21 ns of slew at
``u_cfg_cdc._1263_/B2``), and repair on that net's wires did not mend it. No
fix could be judged before the release run, so the flow keeps
release 1.0's route, and the base's routed insertion stays 3.497 ns.

On the way, with the clock-path line in the constraints that every stage
read, placement had changed, and the revision's ECO missed setup by 1.06 ns on
paths from the accumulator's registers that the new placement had stretched.
The stages now read the constraints without the line, and the base's
placement, tree and route are release 1.0's, byte for byte.

=================================  ==============  ==============
figure (ss)                        release 1.0     run 7
=================================  ==============  ==============
base insertion / skew              3.497 / 0.437   3.355 / 0.377
revision insertion / skew          3.423 / 0.394   3.368 / 0.375
worst tree pin slew, base          0.736 ns        0.683 ns
register clock pin slew, tt        0.141 ns        0.148 ns
base setup / hold, flow            +0.423 / 0.124  +0.516 / 0.125
revision setup / hold, flow        +0.079 / 0.124  +0.207 / 0.125
base pins over 1.5 ns, sign-off    0               2 (1.519 ns)
=================================  ==============  ==============
