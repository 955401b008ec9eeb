Sign-off of the power recovery stepping
=======================================

Layout 3 of the stepping (Power recovery stepping, layouts from placement to
sign-off) was signed off with ``signoff run signoff/colorsep_lp.toml --record``
at commit b0ebe84, in 2,100 s. The run gave SIGNOFF PASS and wrote the
stepping's row of runs/signoff.csv. The project checks of the stepping's chain
in ``make signoff`` then ran one by one on the same layout and run folder.

::

    PASS  electrical   19 of 19 items passed, 272 s
    PASS  slack        45 of 45 items passed, 276 s
    PASS  clocks       16 of 16 items passed, 454 s
    PASS  gatesim      24 of 24 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 530 s
    PASS  power        4 of 4 items passed, 610 s
    PASS  lvs          10 of 10 items passed, 1234 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=30.803 period_ns=11.764 setup_slack_ns=0.72031 hold_slack_ns=0.11465
    SIGNOFF PASS colorsep-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout before it (layout 2) failed ``electrical`` on slew and capacitance,
which layout 3 fixed. Mutants: 30 of 30 over all modules and 19 of 20 in
control logic were caught. The survivor is the same ``table_bank == 3'(b)``
term held at 1 in the write enable of ``bank_addr_gen`` that the metal-only RTL
has. It moves only the write data gate of banks that are not selected.

The release bars were then checked on the same layout, with ``signoff run
signoff/colorsep_lp.toml --release --out build/signoff/lp_release`` (1,946 s),
which also compares the run with its record row:

::

    PASS  record       20 of 20 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1934 s
    SIGNOFF PASS colorsep-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

=================================  ======  ======================================================================
Check                              Result  Figure
=================================  ======  ======================================================================
``lp_compare``                     pass    12 runs, 1,507,241 edges equal
``lp_compare_selftest``            pass    the copy with port 1's enable a cycle late differs
``lp_compare_random``              pass    8 seeds, 5,082,236 edges equal, 26,635 collisions
``lp_compare_random_selftest``     pass    the late copy differs
``lp_gate_assertion``              pass    36 runs (12 from zero, all-ones and random starts)
``lp_gate_assertion_selftest``     pass    held-open and per-port copies fail on the assertion
``lp_bench_four_state``            pass    12 runs from unknown values, no failed assertion
``lp_pins``                        pass    222 pins, die and core rows equal to the base's
``lp_power_sources``               pass    70 feed points a supply, equal to signoff/colorsep.sources.toml
``lp_clock_report_routed``         pass    3.290 ns, 0.449 ns skew, 0.628 ns tree-pin slew at ss
``lp_scan_shift``                  pass    9 chains (7 of 525, 526, 88 flops), 0 bits wrong
``lp_xprop``                       pass    RTL and final netlist
``lp_reset_domains``               pass    4,307 flops
``lp_floorplan_check``             pass    46.12% at the floorplan, target 46.1%
``lp_spare_map``                   pass    farthest site 129.3 um from a spare gate, 3.86% of the cell area
``lp_equivalence_synth``           pass    synthesis equal to the RTL
``lp_equivalence_final_synth``     pass    final netlist equal to the synthesis, register by register
``lp_equivalence``                 listed  INCONCLUSIVE after 1,800 s, 182 compare points undecided
``lp_signoff_figures``             pass    divide step +2.688 / +2.657 ns; port budgets below
``lp_macro_clock_timing``          pass    gates +8.108 ns setup, +1.151 ns hold at ss, +0.339 ns at ff;
                                           read +3.031 ns
``lp_power_breakdown``             pass    30.80 mW against 68.11 mW, groups below
``lp_handoff_sdc_check``           pass    12 port groups, largest difference 0.00 ps
=================================  ======  ======================================================================

``lp_power_breakdown`` read the metal-only revision's power report from
release 1.4.1's clean run, since this build folder holds no metal-only sign-off
run. Within ``make signoff`` it reads the metal-only run of the same release.

Port budgets, worst slack at ss_100C_1v60 (``make lp_signoff_figures``)::

    port budget: pixel input, func mode, ss_100C_1v60: setup 1.010 ns, hold 0.688 ns
    port budget: pixel output, func mode, ss_100C_1v60: setup 1.319 ns, hold 1.243 ns
    port budget: AHB inputs, func mode, ss_100C_1v60: setup 5.787 ns, hold 0.586 ns
    port budget: AHB outputs, func mode, ss_100C_1v60: setup 7.603 ns, hold 1.000 ns

Power
-----

::

    group                                 stepping mW   cells  reference mW   cells  difference mW
    macros, Liberty                             0.842       8        37.706       8        -36.864
    macros, 2.5 mW each assumed                20.000       8        20.000       8         +0.000
    macro clock gates                           0.040      16             -                 +0.040
    clock tree                                  8.090    1340         8.589    1559         -0.500
      pix_clk tree cells                        4.807                 4.713                 +0.093
      delay pads                                0.909                 1.471                 -0.562
      leaf buffers and stand-ins                1.382                 1.416                 -0.034
      hclk tree                                 0.106                 0.103                 +0.003
      other clock gates and copies              0.887                 0.886                 +0.000
    registers                                   1.049    4307         1.006    4296         +0.042
    rest                                        0.782  453663         0.809  451291         -0.027
    total                                      30.803                68.111                -37.307
    power breakdown: estimate 49 to 50 mW, measured 30.80 mW on build/signoff/colorsep-lp, 18.20 mW below it

The plan's estimate of 49 to 50 mW halves the 37.6 mW of free-running pins,
as at full rate over the whole run. The workload run lasts 815 us, and port 0's
select is low in about 1.9% of its cycles. Most of the run loads the tables
over the bus, and pixels stream for about 19 us. So the gated pins draw
0.84 mW, and the whole engine draws 30.80 mW. At full rate the pins would draw
about 18.8 mW. The largest unit outside the clock tree is ``cfg_cdc`` at
0.23 mW, so no RTL lever of 0.5 mW or more was found. The pads (0.91 mW) hold
the skew and the hold margins and were left as they are.

Macro clock timing
------------------

``make lp_macro_clock_timing`` reads the run's database and parasitics, one
corner a session::

    macro clock gate: worst setup of the 16, 8.108 ns at g_bank[1].u_bank.u_gate_sram1.u_icg, ss_100C_1v60
    macro clock gate: worst hold of the 16, 1.151 ns at g_bank[5].u_bank.u_gate_sram0.u_icg, ss_100C_1v60
    falling-edge read: worst of the 16 ports, bank 6 port 0, setup 3.031 ns at g_bank[6].u_bank.capture0_q[5]$_DFF_P_/D;
        macro pin later than that register's clock pin by 0.009 ns (2.952 against 2.943 ns), ss_100C_1v60
    macro clock gate: worst hold of the 16, 0.339 ns at g_bank[5].u_bank.u_gate_sram0.u_icg, ff_n40C_1v95

The same script with ``UNGATED=1`` on release 1.4.1's base and metal-only
runs gives +3.127 ns and +3.131 ns for the worst read, at bank 7 port 0, with the
pin 64 and 45 ps later than its register. No gated pin of the stepping is
later than its capture registers by more than 0.378 ns (bank 0, port 1).

Checks changed for the stepping
-------------------------------

No existing check needed a change for the gated macro clocks. The clock
report takes every register clock pin that the clock reaches, so it counts the
macro pins behind their gates as it counted them behind the stand-ins. Scan
shift, the reset checks and the floorplan check read the gates as they read
the others. Two checks were widened for the stepping. fast/compare.sh and
fast/compare_random.sh take the period as an optional argument, and their runs
at 10 ns are unchanged (runs/lp_rtl.rst). The four-state bench rule now also
fails on a failed assertion in a log, because the simulator reports one and
runs on. Its stepping form fails all 12 runs on the held-open copy.

Rehearsal of make signoff
-------------------------

``make signoff`` now builds the six parts side by side and overlaps each part's
project checks with the next sign-off. It was rehearsed at 19fba67 in a clean
clone with an empty build folder, with the release bars and two of the six
sign-offs: ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_BUILDS="metal lp"
PROOF_STEPS="metal_equivalence lp_equivalence"``. It ran for 5,773 s beside
CI's clean run.

=======================================  ===========================================================
Step                                     Result
=======================================  ===========================================================
builds of all six parts, 4 at a time     about 5 min
the five released parts' DEF files       byte-equal to release 1.4.1's clean build
their GDS digests                        4952750d5805, 711e92eb7016, 41d5b5434b02, 1acf972b89a0,
                                         16b734b8e163, release 1.4.1's
the stepping's DEF                       byte-equal to the signed-off layout 3
metal-only sign-off, --release           SIGNOFF PASS, 31 passed, 38 min
stepping sign-off, --release             SIGNOFF PASS, 30 passed, 35 min
project checks of both parts             all 35 passed; ``lp_power_breakdown`` read the metal-only
                                         run of the same make run (30.80 against 68.11 mW)
direct proofs                            both INCONCLUSIVE at 1,800 s, listed
closing line                             37 passed, 2 failed
=======================================  ===========================================================

At that pace a run of all six parts takes about four hours. That is the
builds, six sign-offs of 33 to 45 minutes one after another, and the
stepping's checks after the last sign-off.

Not run
-------

The direct proof is listed in signoff/pending. The run of ``make signoff``
over all six parts from a clean checkout is release 1.5's (Release 1.5: six
builds signed off, the power recovery stepping among them).
