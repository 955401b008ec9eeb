Release 1.4.1: the faster grade signed off with the fixed scoreboard
====================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 9630341
with an empty build folder, at the project's fixed thread counts (8 for the
layout, 4 for the other steps), on the machine that had made release 1.4. It
rebuilt the five builds from the RTL to GDS and their hand-off views, ran the
``signoff`` command with its release bars on each configuration, and then every
project check of each, with the five direct proofs beside them. It took
4 h 17 min (15,448 s). CI's own clean run at the same commit (20 of 20 steps in 42 min)
shared the machine for its first part.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    72 passed, 5 failed

All five configurations are signed off. The only change from release 1.4 is
the testbench's scoreboard, which no longer takes a table word that no run has
written as zero when a reset catches a write to it (Never-written table
words), and the removal of the grade's two gatesim rows from
signoff/pending. The grade's gatesim passed 24 of 24 items, the locked
testbench's ``test=lock,seed=2`` among them on both netlists from three random
starts and all ones. Its mutants caught 30 of 30 over all modules and 19 of 20
in control logic. The survivor is the term of config_regs that a miter of the
access paths later proved unreachable (Surviving control mutant of the faster
grade).

The record check compared each configuration's figures with runs/signoff.csv,
as in release 1.4, and passed 21 of 21 items on the grade. Sign-off's DRC and
LVS, each on the final layout:

=================  ==========  ==========
Configuration      DRC         LVS
=================  ==========  ==========
colorsep           2,767 s     2,063 s
colorsep-eco       1,809 s     1,006 s
colorsep-metal     1,756 s     990 s
colorsep-compact   1,325 s     812 s
colorsep-fast      1,929 s     1,032 s
=================  ==========  ==========

Project steps
-------------

The 72 steps that passed are the five sign-offs and every project check of
the five builds but the direct proofs, as in release 1.4, with one step more:
``bench_unwritten``, among the grade's checks. It gave the outcome recorded
in Never-written table words for its first two design copies: release 1.4's
scoreboard failed ``test=lock,seed=2`` at 10 ns from all four starts and the
fixed one passed it, and the fixed one failed the copy whose locked table
write lands (3 of 12 runs) and the copy that makes an abandoned write inverted
(1 of 12). The grade's other checks gave release 1.4's figures, among them
3.359 ns insertion and 0.466 ns skew, the divide step at +0.816 ns (loop)
and +0.767 ns (operands), every spare site within 129.3 um with spares at
3.67% of the cell area, and the hand-off SDC within 0.00 ps on 12 port
groups.

The five failed steps are the direct proofs of the final netlists against
their RTL, INCONCLUSIVE at their 1800 s as listed in signoff/pending: 212
compare points undecided on the base, 252 on the derivative and 253 on the
grade, and no relation found between the registers on the channel protection
and metal-only revisions. The two-step proofs passed on all five.

``fast_config_mutant_proof`` and the listed ``fast_config_mutant_equivalence``
joined the grade's checks after the release commit (a0cb10e), so this run did
not include them. Their runs are in Surviving control mutant of the faster
grade.

Layouts unchanged
-----------------

The five final DEF files (9_eco.def, 10_protect.def, 11_metal.def, the
derivative's and the grade's 9_eco.def) equal byte for byte those of release
1.4's clean build at 4967abc, which was still on the machine. Their GDS files
give release 1.4's recorded digests with the write dates masked
(scripts/gds_digest.py):

=====================  ==============  ===========
Build                  Digest          Records
=====================  ==============  ===========
base                   4952750d5805    10,374,756
channel protection     711e92eb7016    10,567,420
metal-only             41d5b5434b02    10,573,556
compact                1acf972b89a0    9,706,532
faster grade           16b734b8e163    11,028,155
=====================  ==============  ===========

Release 1.4.1 is commit 9630341. Figures through the SRAMs rest on their
typical-only view and are estimates.

Record of the grade from the clean build
----------------------------------------

``signoff run signoff/colorsep_fast.toml --record --out
build/signoff/fast_record`` ran on the same clean build and checkout, with
every group, in 1,939 s. It started once the release run's sign-off of the
grade had ended, beside the grade's remaining project checks:

::

    SIGNOFF PASS colorsep-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the grade's 19 figures to runs/signoff.csv, which came out equal to
the committed file. DRC (1,925 s), LVS (1,078 s) and gatesim (24 of 24 items)
passed again.
