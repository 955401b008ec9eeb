Release 1.3: clean-checkout sign-off of the four configurations
===============================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 77bf89d
with an empty build folder, at the project's fixed thread counts (8 for the
layout, 4 for the other steps). It rebuilt the base, the channel protection
revision, the metal-only revision and the compact derivative from the RTL to
GDS and their hand-off views, ran the ``signoff`` command with its release
bars on each configuration, and then every project check of each, with the
four direct proofs beside them. It took 2 h 43 min, of which CI's own clean
run (14 of 14 steps in 21 min) and the proofs shared the machine for a while.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    55 passed, 4 failed

The release bars allow nothing open. Their record check compared each
configuration's figures with runs/signoff.csv and passed on every one (19, 20,
20 and 20 figures): the three revisions' rows, written by release 1.2's clean
run (the metal-only revision's renewed unchanged by release 1.2.1's), and the derivative's row,
written by its sign-off in the project's build of the same layout
(runs/compact_layout.rst). The run itself wrote no record; the figures it
measured equal those rows (setup +0.396, +0.067, +0.055 and +0.343 ns at ss;
cell area 432,378, 434,415, 434,415 and 449,317 um2; power 68.12, 68.10, 68.11
and 68.26 mW).

The 55 project steps that passed are every project check of the four
configurations, the compact derivative's among them: its sources check (64
files equal to the metal-only revision's), feed points, routed clock report in
both modes (3.410 ns of insertion, 0.444 ns of skew, 0.696 ns of tree-pin slew
at ss), scan shift through all nine chains, the four-state reset check, the
reset-domain check, the floorplan and scan check (58.90% and 1.017:1, the 118
south pins from x = 20.5 to 310.3 um), the spare map (every site within
130.3 um, 2.60% of the cell area), both proof steps, the divide step and port
budgets, and the hand-off SDC check (0.00 ps). The four failed steps are the
direct proofs of the final netlists against their RTL, which ended
INCONCLUSIVE at their 1800 s: 153 compare points undecided on the base, 159 on
the derivative, and no relation found between the registers on the channel
protection and metal-only revisions. Each stands listed in signoff/pending;
the two-step proofs passed on all four.

Released revisions unchanged
----------------------------

The base's, the channel protection revision's and the metal-only revision's
final DEF files (9_eco.def, 10_protect.def, 11_metal.def) equal release 1.2's
clean build byte for byte, and their GDS files give the same digest with the
write dates masked (scripts/gds_digest.py): 4952750d5805 (10,374,756 records),
711e92eb7016 (10,567,420) and 41d5b5434b02 (10,573,556), as in release 1.2. The
derivative's DEF equals the project build's that was signed off before, and
its GDS gives the same digest, 1acf972b89a0 (9,706,532 records).

Release 1.3 is commit 77bf89d. Figures through the SRAMs rest on their
typical-only view and are estimates.

Record of the derivative from the clean build
---------------------------------------------

``signoff run signoff/colorsep_compact.toml --record`` then ran on the same
clean build, in the same checkout brought to commit 29f6995 (documents only
after 77bf89d), in about 14 min:

::

    SIGNOFF PASS colorsep-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the derivative's 18 figures to runs/signoff.csv, which came out equal
to the committed file, so the derivative's record is the clean run's as well.
The three revisions' records were not written again in this release; their
record checks passed against release 1.2's rows.
