Reset minimum in every test
===========================

Interface of colorsep (Resets) sets ``pix_rst_n`` at 100 ns at least and
``hresetn`` at 60 ns at least. The testbench's reset runs already used those
lengths. Four other places still held the pixel reset for less: the
testbench's case runs (80 ns), its start-up reset (97 to 137 ns), the
four-state reset run (60 ns) and the random comparison of the faster grade
and the stepping (60 ns). This record covers the change and its runs. Only
stimulus and comments changed. No RTL, constraint, netlist or layout changed.

Changes
-------

- 1021ee0: tb/colorsep_tb.sv, tb/stream_runs.sv and eco/tb.patch are the
  locked copies. The case runs hold ``pix_rst_n`` for 100 ns and the start-up
  for 100 to 140 ns. The start-up still draws one random number for its
  length, so it takes no more draws than before. eco/tb.patch
  changes only in its context line for the case runs' reset. The five
  patched source trees are made with every patch applying.
- 6dc7d0f: tests/xprop/xprop_tb.sv drops both resets at 1 ns. ``pix_rst_n``
  rises after 100 ns, at 101 ns. ``hresetn`` rises 1 ns after the first
  ``hclk`` edge past its 60 ns, at 71 ns. Before, ``pix_rst_n`` rose at 61 ns
  and ``hresetn`` at 71 ns.
- 6dc7d0f: fast/compare_random_tb.sv holds each mid-traffic ``pix_rst_n``
  for 100 ns and each ``hresetn`` for 60 ns, alone or together. Its check
  that a release falls clear of ``pix_clk`` edges now takes each reset's own
  length. The power-on ``pix_rst_n`` lasts 103.3 ns. The reset draws repeat
  until a release falls clear of the edges, so the random stream after the
  first reset differs from the old one.

Runs
----

All runs used the build of main, whose layouts are release 1.5's (the
gate-level runs read their final netlists), with the tests of 6dc7d0f.

=====================================  ==================================================
Run                                    Result
=====================================  ==================================================
``xprop`` and its five forms           12 of 12 pass (RTL and final netlist of each
                                       build). Resets released at 101 ns, 526 samples
                                       of the control outputs each, 0 unknown.
``fast_compare_random``                8 seeds, 4,799,997 cycles equal, 24,409
                                       collisions (24,916 before). 239 ``pix_rst_n``,
                                       218 ``hresetn``, 462 both.
``lp_compare_random``                  8 seeds, 5,082,236 cycles equal, 26,616
                                       collisions (26,635 before). 229 ``pix_rst_n``,
                                       231 ``hresetn``, 471 both.
``fast_compare_random_selftest``       the copy fails 8 of 8 seeds: pass
``lp_compare_random_selftest``         the copy fails 8 of 8 seeds: pass
``fast_compare``                       12 runs, 1,526,313 cycles equal (1,526,262)
``lp_compare``                         12 runs, 1,508,849 cycles equal (1,508,768)
``eco_compare``, ``metal_compare``     400 results agree in data and cycle: pass
=====================================  ==================================================

The cycle counts of ``fast_compare`` and ``lp_compare`` grew because the case
runs' pixel resets and the start-up last longer. The cycle counts of the random
runs are fixed by the script, so only their collision counts changed.

Sign-off's lock, design, bench, mutants and coverage checks ran on each
configuration, each with its own output folder (``signoff run CONFIG --only
lock,design,bench,mutants,coverage -j 6``):

=================  ====  ======  ==========================  =====  ========
Configuration      Lock  Bench   Mutants, all / control      Lines  Branches
=================  ====  ======  ==========================  =====  ========
colorsep           pass  16/16   30/30, 18/20 (bar 70%)      100%   99.35%
colorsep-eco       pass  16/16   30/30, 18/20                100%   99.38%
colorsep-metal     pass  16/16   30/30, 18/20                100%   99.40%
colorsep-compact   pass  16/16   30/30, 18/20                100%   99.40%
colorsep-fast      pass  16/16   30/30, 18/20                100%   99.45%
colorsep-lp        pass  16/16   30/30, 19/20                100%   99.40%
=================  ====  ======  ==========================  =====  ========

The counts equal release 1.5's (Release 1.5, Mutants column), and so do the
survivors. No mutant that the bench caught before survives now. Those
survivors are the bank address term of bank_addr_gen (not the faster grade), the waiting
term of config_regs (not the stepping) and, in the faster grade, mutant 90,
whose reset synchronizer's first flop is never reset. Mutant 90 survived the
reset runs' 100 ns resets in release 1.5. It also survives the case runs'
100 ns resets. The crossing bench catches the same fault in a copy (Crossing
at its delay bounds). The workload's measured window is unchanged (795,952.2
to 814,986.4 ns, the grade 718,600 to 734,780 ns). Throughput stays 4 cycles a
pixel and latency 20 cycles, so the record check's bench figures hold.

Clean sign-off
--------------

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of 6dc7d0f with
an empty build folder, in 11,099 s (3 h 5 min), with CI running beside it for
its first 28 minutes. It made every part again from the committed files. No
release is declared on it.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    96 passed, 7 failed

=================  ==========  ==========  =======  ===============  ===========  ======
Configuration      DRC         LVS         Bench    Gate-level runs  Mutants      Record
=================  ==========  ==========  =======  ===============  ===========  ======
colorsep           1,590 s     993 s       16/16    24/24            30/30 18/20  19/19
colorsep-eco       1,645 s     1,009 s     16/16    24/24            30/30 18/20  20/20
colorsep-metal     1,648 s     1,009 s     16/16    24/24            30/30 18/20  20/20
colorsep-compact   1,180 s     812 s       16/16    24/24            30/30 18/20  20/20
colorsep-fast      1,663 s     953 s       16/16    24/24            30/30 18/20  21/21
colorsep-lp        1,724 s     973 s       16/16    24/24            30/30 19/20  20/20
=================  ==========  ==========  =======  ===============  ===========  ======

The record check compared each build's figures with runs/signoff.csv and
passed on all six. The gate-level runs of the testbench, now with 100 ns case
resets, pass 24 of 24 on every build. The seven failed steps are those listed
in signoff/pending: the six direct proofs of the final netlists, with no
verdict in 1800 s, and ``fast_config_mutant_equivalence``. Their stand-ins
passed: the two-step proofs of all six and the miter proof. Among the 96 that
passed are the runs of the table above. They give the same figures in the
clean build: 12 of 12 four-state runs, ``fast_compare`` 1,526,313 cycles,
``fast_compare_random`` 4,799,997 cycles with 24,409 collisions,
``lp_compare`` 1,508,849 cycles and ``lp_compare_random`` 5,082,236 cycles
with 26,616 collisions. ``bench_unwritten``, ``loop``, the reset-domain
checks, ``crossing_delays`` and ``crossing_reset_length`` (6 and 5 of 610 at
60 ns, 0 at 100 ns, as in release 1.5) passed too.

The six final DEF files equal release 1.5's byte for byte (SHA-256 f28c700df875,
00b745c72aac, 2d994ee1e70d, a3f70183fe59, 30397ebf8142, db9ff08a37f9). The GDS
digests with the write dates masked (scripts/gds_digest.py) are release 1.5's:
4952750d5805, 711e92eb7016, 41d5b5434b02, 1acf972b89a0, 16b734b8e163,
c248efc05f74.

CI (``.ci/run``) in another clean clone of 6dc7d0f with an empty HOME passed 28
of 28 steps in 1,678 s.

Not run: no ``--record`` run, because no recorded figure moved and every
record check passed.
