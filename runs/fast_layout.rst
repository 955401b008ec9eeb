Faster grade, trials from placement to sign-off
===============================================

The faster grade is laid out by the base's stages with flow/fast_settings.tcl
read after flow/settings.tcl, in the base's die and core (2,740.68 x
2,113.44 um), with the base's macro places, power grid and, from trial 3 on,
its pins. Each trial was judged at placement and after a trial clock tree on the
placed worst paths (scripts/path_classes.tcl), the congestion map and the
layout picture, before it was routed. Every figure is at ss_100C_1v60 with 5%
OCV. "Flow end" is the ECO stage's own report on its extraction; sign-off
figures are the ``signoff`` command's.

Trials
------

===  =========================================  =========  ========  ===================  ===================  ========
No.  Change                                     Placed     After     Trial tree           Routed tree          Flow end
                                                setup      the tree  insertion, slew      insertion, skew,
                                                                                          slew
===  =========================================  =========  ========  ===================  ===================  ========
1    metal-only RTL, the base's floorplan and   +0.221     +0.002    3.496, 0.720 ns      3.524 (over 3.5),    -0.130
     tree, the pin buffer of the derivative                                               0.513, 0.707 ns
2    as 1, the east column's channel taps on    +0.221     +0.036    3.333, 0.720         3.361, 0.520, 0.703  +0.086
     the spine's arms
3    as 2, pins from the base's table                                3.365, 0.734         3.519 (over 3.5),
                                                                                          0.484, 0.818 (over)
4    the channels' taps on two arms of their                         3.210, 0.750 (over
     own at the centre                                               at 5 arm inputs)
5    as 4, a third trunk for the channels'                           3.284, 0.732         3.302, 0.342, 0.769
     and the east region's arms                                                           (over, west trunk)
6    as 5, a fourth trunk for the two                      -0.009    3.262, 0.653         3.340, 0.474, 0.719  +0.064
     northern quarters of the west
7    restructured RTL (fast/rtl.patch), tree    +0.524     +0.396    3.350, 0.653         3.384, 0.485, 0.757  +0.300
     as 6                                                                                 (over, 4 pins)
8    as 7, a fifth trunk: the channels' arms    +0.524     +0.339    3.309, 0.616         3.351, 0.383, 0.652  +0.266
     and the east region's on one each
9    as 8, the data inputs keep their port      +0.567     +0.343    3.309, 0.616         3.362, 0.487, 0.665  +0.297
     buffers through repair
10   as 9, the read data registers in the       +0.583     +0.424    3.267, 0.610         3.359, 0.466, 0.629  +0.301
     table read corner, 15% slew in hand in
     the ECO stage's repair
===  =========================================  =========  ========  ===================  ===================  ========

Trial 1 signed off 0.198 ns short on 20 endpoints, every one a path from
``pix_in_valid`` to a table bank (``signoff run --only slack``), with its
routed tree 24 ps over the insertion limit. Its latest sinks hung on the two
east arms, which drove 0.64 and 0.60 ns of slew into sectors spread over the
east column's channels and the east region (800 um across), while the spine's
arms drove two sectors each. Trial 2 moved the channels' taps to the spine's
arms: 163 ps less insertion on the trial tree, and the slack, clock and
electrical checks of sign-off passed at +0.024 ns.

Trial 3 placed the base's pins shape for shape from a table of the base
floorplan. The grade's own pin placement had moved 192 of the 222 pins, since
the placer of pins follows the netlist (found by scripts/compare_pins.py). With
the new placement the spine's south arm drove eight sectors, reached 0.767 ns at
its output after routing and 0.818 ns at a sector input, and the routed
insertion went 19 ps over. Giving the channels their own arms (trial 4) put six
arm inputs on one trunk, at 0.750 ns each; a third trunk (trial 5) fixed those,
and then the west trunk's far end, in the north margin 3 mm from the pin, read
0.769 ns after routing. A fourth trunk for the west's two northern quarters
(trial 6) left every tree pin under the limit with 31 ps in hand after routing.

The routed trees read 40 to 160 ps more insertion and up to 0.1 ns more slew
than the estimates, mostly on the long trunks. With the restructured RTL
(trial 7) the trunk of the channels' and east region's four arms read 0.757 ns
after routing, so trial 8 gave those two groups a trunk each. Trial 8's full
sign-off failed three checks: the port buffer rule on ``pix_in_valid``, whose
buffer setup repair at placement had removed to tie four gates to the pin; one
gate-level run of the locked testbench (see Sign-off); and the record check,
which had no row yet. Trial 9 keeps the data inputs' nets from the pin to
their buffers untouched through repair (``keep_port_buffers``).

Trial 9's full sign-off passed every check but two: the same gate-level run,
and the slew check, with one pin at 1.536 ns against 1.5 ns. The pin was an
input of the read data register's mux. The grade's ``cfg_cdc`` holds the read
data through the same gate that selects the table word, which the base's rules
put in the table read corner while the register stayed in the fabric region,
so the register's own output crossed the lowest west channel to the corner and
back, and the router took it round through the south margin. A slew margin in
the ECO stage's repair moved the miss to another pin of the same kind
(1.554 ns). Trial 10 puts the read data registers in the table read corner
too (``read_registers_in_corner``), so that only their path to the bus slave,
bounded by two pixel periods, crosses, and keeps the 15% slew margin.

Detailed routing started in trials 1, 2, 6 and 7 to 9 only after the tree,
with post-tree setup slack no worse than -0.009 ns, and from trial 7 on with
placed slack of +0.524 ns and more as well. Trials 3 to 5 were routed to
measure their trees after routing, and their post-tree slack was not read
first, so those three runs did not keep to that rule; none of them was signed
off.

Sign-off
--------

``signoff run signoff/colorsep_fast.toml --record`` on trial 10's layout, with
every group but drc and lvs (which passed on trial 9's layout in 1,742 and
1,097 s and passed again on trial 10's layout in release 1.4's clean run),
ended SIGNOFF PARTIAL:
26 groups passed and gatesim is open. It wrote the grade's row of
runs/signoff.csv.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        45 of 45 items passed
    PASS  clocks       16 of 16 items passed
    OPEN  gatesim      22 of 24 items passed
    PASS  mutants      2 of 2 items passed
    figures: synth_cells=37184 cell_area_um2=4.7569e+05 wire_length_um=3.0994e+06
      power_mw=76.698 period_ns=10 setup_slack_ns=0.31258 hold_slack_ns=0.11429
      pixel_rate_mpix_s=25

=================================================  ==================  ==================
Figure                                             Grade, 100 MHz      Base, 85 MHz
=================================================  ==================  ==================
``pix_clk`` setup, func, ss                        +0.313 ns           +0.396 ns
hold, func, ff                                     +0.114 ns           +0.122 ns
pixel input budget 4.4 ns, setup / hold            +0.491 / +0.678     +0.544 / +0.673
pixel output budget 5.0 ns, setup / hold           +0.839 / +1.197     +1.546 / +1.288
AHB inputs, setup / hold                           +6.840 / +0.539     +6.777 / +0.557
AHB outputs, setup / hold                          +7.583 / +1.039     +7.727 / +1.039
divide step, loop / from operands                  +0.816 / +0.767 ns  +2.814 / +2.835 ns
insertion, skew, tree-pin slew, every sink, ss     3.359, 0.466,       3.497, 0.437,
                                                   0.629 ns            0.736 ns
static drop, worse rail                            0.23% (4.1 mV)      0.20% (3.7 mV)
power on the workload, tt                          76.70 mW            68.12 mW
cell area                                          475,692 um2         432,378 um2
wire length                                        3.10 m              2.90 m
=================================================  ==================  ==================

The port budgets and the divide step are ``make fast_signoff_figures`` on that
run; the clock figures ``make fast_clock_report_routed``. The divide step keeps
+0.816 ns, less than the +1.10 ns that the base's figure predicted: the
limiter's sum, now formed over four cycles, adds cells to the east region,
and the divider's loop spreads wider there. Lines are covered in full and
branches at 99.5% (one ``cond_then`` in ``accum_tree`` not reached). Mutants:
30 of 30 over all modules and 19 of 20 in control logic caught. The survivor
holds ``state == IDLE`` at 1 in ``config_regs``' ``waiting`` term, a line of
the metal-only RTL that the grade keeps. ``cfg_req`` rises only in the idle
state, so the term changes nothing that can be reached; the random comparison
ran all 8 seeds equal on that copy, and sign-off's proof left it undecided
within its minute.

The two open items are one run of the locked testbench, ``test=lock,seed=2``,
on the synthesized and the final netlist. The scoreboard starts every table
word at zero (its initial block), while gate-level runs start the SRAMs at
random. At 10 ns this run has ``hresetn`` alone catch a table write of
0x17e0 while LOCK is set. The block keeps the word, as the lock requires, and
the next read returns the memory's start value: 0xffffffff from the all-ones
start, random values from the others. The scoreboard allows only zero or the
written data. The metal-only revision's RTL fails the same run the same way at
10 ns once its SRAMs start at random, and passes it at 11.764 ns, where the
run takes another course. Every RTL run passes, since the simulator starts the
memories at zero. The bench is locked and stays as it is; the two items stand
in signoff/pending.

Project checks
--------------

The grade's project checks ran on trial 10's layout in the project's build,
one after another while other runs shared the machine. The hand-off views and
the figures read the record run's folder (``FAST_SIGNOFF_RUN`` given on the
command line):

===================================  ======  ==================================================================
Target                               Result  Figure
===================================  ======  ==================================================================
``fast_compare``, in fast_crossing   pass    12 runs, 1,524,633 clock edges equal to the metal-only revision's
``fast_compare_random``              pass    8 seeds, 4,799,997 edges equal, 24,916 accesses beside accepts
``fast_crossing``                    pass    18 unit runs, the early copy caught at all 6 phases
``fast_pins``                        pass    222 pins, die and core rows equal to the base's
``fast_power_sources``               pass    the base's 70 feed points a net
``fast_clock_report_routed``         pass    3.359 ns, 0.466 ns, 0.629 ns at ss, both modes
``fast_floorplan_check``             pass    46.63% against 46.6%, 1.297:1, 9 chains
``fast_spare_map``                   pass    farthest site 129.3 um, spares 3.58% of the cell area (1)
``fast_scan_shift``                  pass    9 chains, 24 spare flops outside them
``fast_xprop``                       pass    528 samples of the control outputs, none unknown
``fast_reset_domains``               pass
``fast_equivalence_synth``           pass    the synthesis equal to the grade's RTL
``fast_equivalence_final_synth``     pass    the final netlist equal to the synthesis, register by register
``fast_equivalence``                 listed  INCONCLUSIVE at 1800 s, 166 compare points (trial 9's netlist)
``fast_handoff``                     built   GDS, LEF, netlists, Liberty and SPEF at ss, tt and ff, SDC a mode
``fast_handoff_sdc_check``           pass    12 port groups, largest difference 0.00 ps
``fast_signoff_figures``             read    the port budgets and divide step of the Sign-off table
===================================  ======  ==================================================================

(1) Release 1.4's clean run read 3.67% on the same final DEF (17,463 of
    475,470 um2 of standard cells, Release 1.4: clean-checkout sign-off of the
    five configurations). The 3.58% above was written from a run in the
    project's build whose log did not survive a change of machine; it is not
    reproduced, and 3.67% is the figure that stands. The farthest site,
    129.3 um, is the same.

The self-tests failed as they should: a copy whose weight generator loads
stage 2 one cycle late fails ``fast_compare`` in 11 of 12 runs, a copy that
starts an access beside an accepted pixel fails ``fast_compare_random`` in all
8 seeds, and a DEF with ``ahb_haddr[0]`` moved by one met2 track fails
``fast_pins`` (``make fast_compare_selftest``, ``fast_compare_random_selftest``,
``fast_pins_selftest``). The spare map with the grade's reach and share fails
on the base's DEF, whose spares stand in two groups: 31,661 of 33,526 site
samples lie beyond 150 um (scripts/spare_map.py run by hand with the
arguments of ``make fast_spare_map``). The first ``fast_xprop`` run stopped on the crossing
assertion, which compared write data that no write had loaded, unknown in four
states; the assertions now compare by case equality.

Clock tree
----------

The final tree has five trunk inverters at the pin, all driven by one
``clkbuf_16``: one to the spine's two arms at the centre, one to the two arms
of the east column's channels, one to the two arms of the east region, and two
to the west's southern and northern halves. Each arm drives the sectors of its
part, each sector its taps, each tap its gates and stand-ins, and each of those
one leaf buffer. The trial tree of trial 10 (``make fast_clock_report`` on the
placement's estimates) reads 3.267 ns of insertion, 0.233 ns in hand against
3.5 ns and the 0.1 ns aimed at, 0.300 ns of skew and 0.610 ns of tree-pin slew.
Routed, after the ECO stage, it reads 3.359 ns (0.141 ns in hand), 0.466 ns of
skew and 0.629 ns of tree-pin slew at ss, with no register clock pin over 0.150 ns
at tt.

Congestion and picture
----------------------

.. image:: fast_demand_4_place.png
   :alt: Wire demand over track supply of the final placement, 20 um bins, blue low to red at 1, macros grey

The demand map (``python3 scripts/demand_map.py --def
build/fast/layout/4_place.def`` with the technology, cell and SRAM LEFs and
``--picture``) of trial 10 puts the spine (x from 1,193 to 1,740 um) at 0.25
of its tracks on average and 1.10 at worst, 0.1% of its bins over 1, at the
table read corner (1,220, 480 um), which now holds the read data registers as
well, the west region at 0.05 and 0.75, and the east region at 0.04 and 0.72.
Trial 9 read 1.03 at worst there and the first trial 0.97. Global routing of
trials 9 and 10 ended with no overflow and detailed routing with no violation;
the earlier trials' route logs were not kept, and trial 8's sign-off found no
routing or DRC fault.

.. image:: fast_layout_4_place.png
   :alt: Final placement of the faster grade: two columns of four SRAM banks, the spine between them, the locators in the west, the limiter and output buffer in the east

The picture (scripts/layout_picture.tcl from the same DEF, 500 pixels wide)
shows the base's arrangement: the spine between the columns from the south
channel to the north one, the locators and input register at mid height in the
west, the limiter and output buffer at the east edge beside the output pins, the
bank logic in the channels and the spare clusters on their grid.
