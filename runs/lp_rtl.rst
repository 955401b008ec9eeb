Power recovery stepping, RTL checks
===================================

The stepping gates the eight macros' 16 clock pins. Each bank has an enable
flop without reset, loaded with the OR of its two port selects' next values,
and two clock gates on it, one for each pin. Nothing at the ports may change,
so its RTL is compared with the metal-only revision's at every output port and
clock edge. A gate held open changes no port, only power, so an assertion in
``table_bank`` (simulation only) checks at every ``pix_clk`` edge that both
pins pulse exactly when either select is low, except at the one edge after
``pix_rst_n`` asserts. This record gives those checks on lp/rtl.patch as
committed in ca997b1, applied to the metal-only sources in build/lp/src, and
the mutants drawn on the stepping. The scripts are those of commits 6596960
(the faster grade's comparisons) and 24518fa (lp/).

Comparison with the metal-only revision
---------------------------------------

Both comparisons are the faster grade's scripts, which now take the pixel
clock period as an optional last argument. Without it they run at 10 ns as
before: the grade's comparisons gave 12 runs and 1,524,633 edges equal, and 8
seeds, 4,799,997 edges and 24,916 collisions, the figures of the grade's
record. The random seeds' logs are the same line for line as those of the
scripts before the change, apart from file paths and wall times. The random
testbench counts a collision in the second tree's configuration registers. The
metal-only revision has no deferred start, so for it a start is counted as
due when an access waits on an empty pipeline behind the accepted pixel.

::

    bash fast/compare.sh build/metal/src build/lp/src build/lp/compare 11.764
    bash fast/compare_random.sh build/metal/src build/lp/src build/lp/compare_random 11.764
    bash lp/compare_selftest.sh bench build/lp/src build/lp/compare_selftest
    bash lp/compare_selftest.sh random build/lp/src build/lp/compare_random_selftest

The copy for the self-tests (``lp/enable_copy.sh late_port1``) feeds bank 0's
port 1 gate from a second flop after the enable, so that its pulses come one
edge late. The gate assertion would stop each run at the first late pulse, so
the copy drops it, and only the port comparison can find the fault. The
untouched stepping is the reference in the self-tests.

==================================  ===============================================  ======================
Run                                 Result                                           Time
==================================  ===============================================  ======================
bench's 12 runs, metal-only and     COMPARE PASS: 12 runs, 1,507,241 edges equal,    builds 113 s, runs 9 s
stepping at 11.764 ns               every run BENCH PASS
random, 8 seeds of 400,000          RANDOM COMPARE PASS: 5,082,236 edges equal,      build 18 s, runs 14 s
``pix_clk`` cycles at 11.764 ns     26,635 collisions (19,299 deferred starts,
                                    7,336 answers), 141,902 transfers, 164,096
                                    pixels, 232 ``pix_rst_n``, 227 ``hresetn``
                                    and 463 joint resets
self-test, bench's runs             11 of 12 runs differ (all but reset_write),      140 s
                                    e.g. workload at line 107,492, pix_out_data
                                    c93027b5... for c93027b6...
self-test, random                   8 of 8 seeds differ on pix_out_data, the first   29 s
                                    at 574 us, the last at 1,361 us
==================================  ===============================================  ======================

The random runs found their first difference late, after 0.5 to 1.4 ms,
because the random table writes leave most words at zero and a stale word then
reads the same as the right one.

Gate assertion
--------------

``lp/gate_assertion.sh`` builds the bench in Verilator as the sign-off
command does (``--binary --timing``, with ``--x-initial unique``), and takes a
run as failing on the gate assertion only when its log names the assertion's
line of table_bank.sv. The self-test runs test=backpressure and test=config on
the stepping and on two copies, and the stepping must pass while each copy
fails on the gate assertion.

::

    bash lp/gate_assertion.sh selftest build/lp/src build/lp/gate_assertion_selftest
    bash lp/gate_assertion.sh check build/lp/src build/lp/gate_assertion

====================================================  ==============  ===============================================
Tree                                                  Expected        Result (both runs)
====================================================  ==============  ===============================================
stepping                                              pass            pass
bank 0's enable held high (held_open)                 gate assertion  ``table_bank.sv:178: Assertion failed in
                                                                      colorsep_tb.dut.g_bank[0].u_bank`` at 24 ns,
                                                                      in the power-on reset
port 1's gates on port 1's select alone               gate assertion  table_bank.sv:180, bank 0, at 18.611 us, at a
(port_select)                                                         table access on port 0
====================================================  ==============  ===============================================

The self-test passed in 186 s. Two more copies were run by hand with the same
build. With bank 0's enable held high only while ``pix_rst_n`` is high, the
assertion fails at 153 ns, so it catches an open gate outside reset as well.
With bank 5's enable held high, which is mutant 112 of the second draw below,
it fails at 24 ns.

The check mode runs the bench's 12 runs from zeros, all ones and a random
start (``+verilator+rand+reset``). It fails: 12 of 12 runs pass from zeros,
and all 24 from ones and from the random start stop at 12 ns, the first
falling edge, on the gate assertion. The enable flop has no reset, so it can
start at 1, and the gates then pulse once at the first rising edge while
``pix_rst_n`` is low and both selects are high. That is the edge that the
assertion excuses after a reset asserts, but it recognizes that edge by
``$past(rst_n, 3)`` being 0, and Verilator's history of ``$past`` starts at 0
whatever the start state. The pulse itself is harmless (it latches a
deselect), so this is a false failure of the assertion, which passes only from
a start with every enable at 0. Sign-off's RTL bench starts from zeros and its
gate-level runs have no assertions, so neither shows it. The assertion needs
to excuse the first edge of a run as it does the first edge of a reset. The
check stays as it is and fails until then. Whether the runs from ones and the
random start pass beyond 12 ns was not seen.

The assertion was then changed (commit 939baff) to leave the first two rising
edges after power-up unchecked, found by ``$past(clk, 4)`` not being 1. That
history is 0 at the start in Verilator and unknown in the four-state
simulator. By the second edge the enables' inputs have their reset values in
every start state, and the first edge of every later reset is still the only
one excused. ``make lp_gate_assertion`` then passed all 36 runs (71 s), and the
self-test still failed on both copies at table_bank.sv:180 and :182 (172 s).
Sign-off's bench and the four-state runs passed again on the changed RTL.

Four-state simulation
---------------------

The bench's 12 runs of the stepping ran in the four-state simulator, called as
the Makefile's ``bench_four_state`` rule calls it (``simulate_bench`` in
tools/tools.mk, with ``+period_ns=11.764``), in build/lp/src. Every register
starts unknown there. All 12 ended with BENCH PASS and no failed assertion, in
10 s. An unknown enable gives an unknown pin, which the assertion does not
take for a pulse, so the start raises no false failure. The same runs on the
held_open copy reported the failed assertion in all 12 logs. The simulator
reports a failed concurrent assertion and runs on to BENCH PASS, so a run's
last line alone does not show it. The base's ``bench_four_state`` rule reads
only the last line.

Mutants
-------

::

    signoff run signoff/colorsep_lp.toml --only lock,design,bench,mutants,coverage --out build/signoff/lp_v_mutants
    signoff run signoff/colorsep_lp.toml --only mutants --seed 2 --out build/signoff/lp_v_seed2

The first run passed: bench 16 of 16 items, mutants 30 of 30 over all modules
and 19 of 20 in control logic (survivor 93, ``table_bank == 3'(b)`` stuck at 1
in bank 0's write data gate enable), lines 100% (410 of 410) and branches
99.401% (166 of 167). The second draw passed with 29 of 30 and 15 of 20 (2
proved equivalent, 1 set aside).

Sign-off reads the RTL for mutants without its assertions (``signoff help
function``, mutants), so the gate assertion is in none of the mutant runs, and
every mutant below that was caught, was caught by the testbench's scoreboard.
No run log of either draw names table_bank.sv.

=====  =======  ==========================================================  ===========  ==============================
Draw   Mutant   Change in table_bank.sv                                     Verdict      Caught by
=====  =======  ==========================================================  ===========  ==============================
1      9        ``capture0_q[7]`` of bank 0 inverted                        caught       scoreboard, backpressure
1      28       ``addr0[6]`` stuck at 1 in bank 2's address flops           caught       scoreboard, backpressure
1      90       ``addr_load`` inverted in bank 4's enable                   caught       scoreboard, backpressure
                ``addr_load & ~(read0_n & read1_n)``
1      97       ``~addr_load`` inverted in bank 5's ``csb1_q``              caught       scoreboard, backpressure
1      100      bank 6's ``csb0_q`` next value stuck at 1                   caught       scoreboard, backpressure
1      108      ``read0_n`` stuck at 1 in bank 7's ``csb0_q``               caught       scoreboard, backpressure
2      4        ``addr_load`` stuck at 0 in bank 2's ``csb1_q``             caught       scoreboard, backpressure
2      23       ``capture0_q[9]`` of bank 6 stuck at 1                      caught       scoreboard, backpressure
2      90       ``~addr_load`` stuck at 0 in bank 1's ``csb0_q``            equivalent
2      92       bank 0's ``csb1_q`` inverted                                caught       scoreboard, backpressure
2      98       bank 5's ``capture0`` stuck at 0                            caught       scoreboard, backpressure
2      99       ``~addr_load`` stuck at 0 in bank 4's ``csb1_q``            equivalent
2      106      ``~addr_load | write0_n`` inverted in bank 7's ``web0_q``   caught       scoreboard, backpressure
2      112      bank 5's ``sram_enable_q`` stuck at 1                       survived
=====  =======  ==========================================================  ===========  ==============================

Two mutants fall on an enable. Mutant 90 of the first draw clocks bank 4 at the
wrong edges and changes its reads, so the scoreboard caught it at 114.870 us.
With the assertion in the build (a copy made by hand), test=backpressure fails
on the gate assertion at 42.574 us and test=config at 85.518 us, before any
result is wrong. Mutant 112 of the second draw holds bank 5's gates open,
which no port shows. It survives in sign-off, where its proof gave no verdict
and it was not set aside, while the same fault as a copy fails the bench on the gate assertion at 24 ns.
The assertion is therefore what catches an enable mutant that no port shows,
but only in a run that carries it, and sign-off's mutant count does not.

The port 1 select adds nothing to the enable as the banks are driven now. Port
1 reads only with the pixel reads, in which port 0 reads as well
(``bank_addr_gen``), so the OR equals port 0's select, and a mutant that
drops ``read1_n`` from the enable changes nothing that either the ports or the
assertion can see.

Not run
-------

The make rules for these checks are not yet in the Makefile, so every check
here was run by its script, with the arguments that the rules will give. The
metal-only sources were not rebuilt for the runs. Their digest differs from
the build's only by a testbench patch of tests/unwritten added since, which
the comparisons do not read. Gate-level runs, the netlists and sign-off beyond
the source groups were not run for this record.
