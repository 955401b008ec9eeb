Never-written table words in the scoreboard
===========================================

Release 1.4 left the faster grade open on one gate-level run of the locked
testbench, ``test=lock,seed=2``, on both netlists. In that run at 10 ns,
``hresetn`` alone catches a table write to word 0x17e0 while LOCK is set. The
block keeps the word, as the lock requires, and the next read returns whatever
the memory started with. The scoreboard had opened the address with two
candidates, the written value and its own copy of the word. No run had written
that word, so the copy was the zero of the scoreboard's initial block, while
the tables are not initialized by any reset (Interface of colorsep, Table
memory). A plain read of an unknown word was already passed over, so only a
caught write could reach the fault. Every revision's testbench carries it. At
85 MHz no run reaches it, and RTL runs start the memories at zero, which hides
it.

Fix
---

A caught table write to a word that is not yet known now opens the address
with no old value, and the first read of the word is taken as its contents, as
a plain write would set it. A known word keeps exactly the candidates it had,
the old value and the written one, and no stimulus changed. The change is in
``tb/colorsep_scoreboard.sv`` alone (commit b908176). eco/tb.patch and
metal/tb.patch were not regenerated, because both still apply as they stand:
every hunk applies with a line offset and none with fuzz.

Checks
------

``make bench_unwritten`` runs the testbench in Verilator with every variable
that has no initial value, the memories among them, started as in a
gate-level run (``--x-initial unique`` with ``+verilator+rand+reset``). The
design copies are patches in tests/unwritten, applied to a copy of the
metal-only revision's sources and never to rtl/.

=========================================  ===========================  ==========  ===========================================
Tree                                       Runs                         Expected    Result
=========================================  ===========================  ==========  ===========================================
metal-only RTL, release 1.4's scoreboard   lock,seed=2 at 10 ns, from   fail        4 of 4 fail: read 0x17e0 returned
                                           all ones and 3 random                    0xffffffff, 0xe1ff2557, 0x39bbe0af,
                                           starts                                   0x3fa5c15a, "none of the values it may
                                                                                    hold"
metal-only RTL, fixed scoreboard           the same                     pass        4 of 4 pass
copy: a locked table write lands           the revision's 12 runs at    fail        3 fail (cases, lock, lock,seed=2), e.g.
(locked_write_lands)                       11.764 ns from zero                      read 0x1808 returned 0x6cc94009,
                                                                                    expected 0xdecb1125
copy: an abandoned write is made with      the same                     fail        1 fails (resets): read 0x1fb8 returned
inverted data (caught_write_altered)                                                0xcf98f915, expected 0x305906e8
copy: ``pix_rst_n`` does not cancel an     the same                     fail        2 fail (resets, reset_write), e.g. read
issued write and loads inverted data                                                0x07c0 returned 0xf275fe10, "none of the
(reset_write_altered)                                                               values it may hold"
=========================================  ===========================  ==========  ===========================================

The copy ``caught_write_altered`` issues a write that ``hresetn`` abandoned,
in the same cycle, with its data inverted. The testbench catches it, but
through the rule that such a write cannot be made while the pipeline is busy,
so it does not exercise the two candidates. The copy ``reset_write_altered``
does: a write caught by ``pix_rst_n`` answers ERROR, the scoreboard opens the
known word with its old and its written value, and the read returns a third.
It was added in commit 23aec78, after release 1.4.1's commit
(9630341), whose ``make bench_unwritten`` runs the first two copies only.
``make bench_unwritten`` with all three copies passed at 23aec78 in 329 s.

``make bench_unwritten_selftest`` expects release 1.4's scoreboard to pass and
must see the run script exit 1. At 9630341 the target always failed, because
the shell stops at the script's exit status before it is tested. Commit
23aec78 fixed it, and it then passed, the script having printed
``UNWRITTEN CHECK FAIL`` on release 1.4's scoreboard.

Regression of every configuration
---------------------------------

On the fixed testbench at b908176, sign-off's source checks (``make
ci_signoff``, ``ci_eco_signoff``, ``ci_metal_signoff``, ``ci_fast_signoff``
and ``signoff run signoff/colorsep_compact.toml --only
lock,design,bench,mutants,coverage``):

=================  ==========  ==================  ==================  =======================
Configuration      Bench       Mutants, all        Mutants, control    Lines / branches
=================  ==========  ==================  ==================  =======================
colorsep           16 of 16    30 of 30            18 of 20            100% / 99.35%
colorsep-eco       16 of 16    30 of 30            18 of 20            100% / 99.38%
colorsep-metal     16 of 16    30 of 30            18 of 20            100% / 99.40%
colorsep-compact   16 of 16    30 of 30            18 of 20            100% / 99.40%
colorsep-fast      16 of 16    30 of 30            19 of 20            100% / 99.45%
=================  ==========  ==================  ==================  =======================

``signoff run <configuration> --only gatesim --out build/signoff/gatesim_<name>``
on release 1.4's synthesized and final netlists, with the fixed testbench at
b908176, each run from three random starts and all ones:

=================  ===============================  ========
Configuration      Items                            Time
=================  ===============================  ========
colorsep           24 of 24 passed                  462 s
colorsep-eco       24 of 24 passed                  460 s
colorsep-metal     24 of 24 passed                  241 s
colorsep-compact   24 of 24 passed                  444 s
colorsep-fast      24 of 24 passed (1)              488 s
=================  ===============================  ========

(1) The first run of the grade failed only on its two pending rows, which
    sign-off reported as having nothing under them (``remove the row``).
    The rows were removed (commit 9630341) and the run repeated.
