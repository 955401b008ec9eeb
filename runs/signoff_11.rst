Release 1.5: six builds signed off, the power recovery stepping among them
=========================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 42214b5
with an empty build folder, at the project's fixed thread counts (8 for the
layout, 4 for the other steps), on a machine that had built none of the
project before. It built the six parts side by side from the RTL to GDS and
their hand-off views, ran the ``signoff`` command with its release bars on
each configuration one at a time, ran each part's project checks in the
background during the next sign-off, and ran the six direct proofs two at a
time beside them. It took 2 h 46 min (9,947 s). CI's clean run of the same
commit shared the machine for its first half hour.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    96 passed, 7 failed

All six builds are signed off. Against release 1.4.1 the release adds the
power recovery stepping (Sign-off of the power recovery stepping), the
handshake assertion's window derived from the crossing bounds, and
``pix_rst_n`` held for 100 ns in the testbench's reset runs (Crossing at its
delay bounds). The record check compared each configuration's figures with
runs/signoff.csv and passed on all six (19 to 21 items), the stepping's
against the row of its ``--record`` run at b0ebe84.

=================  ==========  ==========  =======  ===============  ===========
Configuration      DRC         LVS         Bench    Gate-level runs  Mutants
=================  ==========  ==========  =======  ===============  ===========
colorsep           1,590 s     966 s       16/16    24/24            30/30 18/20
colorsep-eco       1,445 s     888 s       16/16    24/24            30/30 18/20
colorsep-metal     1,599 s     996 s       16/16    24/24            30/30 18/20
colorsep-compact   989 s       646 s       16/16    24/24            30/30 18/20
colorsep-fast      1,365 s     803 s       16/16    24/24            30/30 18/20
colorsep-lp        1,412 s     801 s       16/16    24/24            30/30 19/20
=================  ==========  ==========  =======  ===============  ===========

The mutant columns are all modules and control logic. The faster grade's
control count fell from 19 to 18 of 20 against release 1.4.1. The new survivor,
mutant 90, leaves the reset synchronizer's first flop without reset, so the
pixel logic leaves reset one edge early after a reset that follows a run. The
same draw on the testbench of ad4b2b0 caught it in ``test=resets``, with the
pixel resets at 60 ns. The 100 ns resets no longer catch it. The project's
crossing bench now checks the release edge after every pixel reset and
catches the same fault in a copy of reset_sync in 40 of 40 runs in each grade
(d16741b, after the release commit, Crossing at its delay bounds). Sign-off's
count runs its own bench only, so the survivor stays there. The other
survivors are those of earlier releases: the bank address term of
bank_addr_gen and the waiting term of config_regs, which a miter proved
unreachable in the grade (Surviving control mutant of the faster grade).

Project steps
-------------

The 96 steps that passed are the six sign-offs and every project check of
the six builds but the seven listed ones. Among them are the two new runs of
the crossing among the base's checks:

::

    four-edge copy: stopped on the assertion in 16 of 16 runs at the bounds and 26 of 48 others
    four-edge copy: stopped on the assertion in 16 of 16 runs at the bounds and 11 of 48 others
    CROSSING DELAYS PASS
    pixel reset 60 ns: write landed in 6 of 610 runs; 100 ns: in 0
    pixel reset 60 ns: write landed in 5 of 610 runs; 100 ns: in 0
    CROSSING RESET LENGTH PASS

The stepping's checks gave the figures of its sign-off record: 3.290 ns of
insertion and 0.449 ns of skew, the gate enable checks (+8.108 ns setup,
+1.151 ns hold at ss, +0.339 ns at ff), its power breakdown adding up to
30.80 mW, and the hand-off SDC within 0.00 ps. Its ports equal the metal-only
revision's over 1,508,768 cycles of the bench's 12 runs, 1,527 more than
before, since the pixel resets are longer.

The seven failed steps are those listed in signoff/pending. The direct proofs
of the six final netlists against their RTL gave no verdict at their 1800 s
(141 to 196 compare points undecided on the base, derivative, grade and
stepping, no relation between the registers on the two revisions), and the
two-step proofs of all six passed. ``fast_config_mutant_equivalence`` left the
grade's first surviving mutant undecided, and its miter proof passed.

Layouts unchanged
-----------------

The five released builds' final DEF files (9_eco.def, 10_protect.def,
11_metal.def, the derivative's and the grade's 9_eco.def) equal byte for byte
those of a build of release 1.4.1 (9630341) on the same machine, and the
stepping's equals the one built at ad4b2b0 in the first hours of this
machine. The GDS digests, with the write dates masked (scripts/gds_digest.py),
are release 1.4.1's recorded ones for the five:

======================  ==========================  ==============  ===========
Build                   Final DEF (SHA-256)         GDS digest      Records
======================  ==========================  ==============  ===========
base                    f28c700df875                4952750d5805    10,374,756
channel protection      00b745c72aac                711e92eb7016    10,567,420
metal-only              2d994ee1e70d                41d5b5434b02    10,573,556
compact                 a3f70183fe59                1acf972b89a0    9,706,532
faster grade            30397ebf8142                16b734b8e163    11,028,155
power recovery          db9ff08a37f9                c248efc05f74    10,524,105
======================  ==========================  ==============  ===========

Release 1.5 is commit 42214b5. Figures through the SRAMs rest on their
typical-only view and are estimates.

Not run
-------

No ``--record`` run was made on this build, because no figure moved and
every record check passed. An earlier start of the same run at ad4b2b0 was
stopped after two sign-offs (both PASS), once the crossing's two changes were
ready, so that one run would sign off all six builds with them.
