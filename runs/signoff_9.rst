Release 1.4: clean-checkout sign-off of the five configurations
================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean clone of commit 4967abc
with an empty build folder, at the project's fixed thread counts (8 for the
layout, 4 for the other steps), on a machine that held no earlier build. It
rebuilt the base, the channel protection revision, the metal-only revision,
the compact derivative and the faster grade from the RTL to GDS and their
hand-off views, ran the ``signoff`` command with its release bars on each
configuration, and then every project check of each, with the five direct
proofs beside them. It took 4 h 04 min (14,655 s). CI's own clean run at the same commit
(20 of 20 steps in 36 min) shared the machine for its first part.

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS colorsep-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL colorsep-fast (not signed off): 29 passed; failed: gatesim; not applicable: frozen, rebuilt, levels, faults
    70 passed, 6 failed

The release bars allow nothing open. Their record check compared each
configuration's figures with runs/signoff.csv: the three revisions' rows,
written by release 1.2's clean run (the metal-only revision's renewed
unchanged by release 1.2.1's), the derivative's, written by its sign-off in
the project's build (Compact derivative: first placement, trial tree and
layout), and the grade's, written by its record run at 3156c11 (Faster grade,
trials from placement to sign-off). The run itself wrote no record.

The four released configurations are signed off. The faster grade is not: its
run failed on gatesim alone, on the two items that signoff/pending lists
(``colorsep-fast:gatesim:synth/test=lock,seed=2`` and ``final/...``). Both
netlists fail that run of the locked testbench from all four starts (three
random, all ones) the same way: a read of table word 0x17e0 returns the
memory's start value (0x4bc2a09e from the first random start) after a LIMIT
write in the first cycle after ``hresetn`` alone, while locked, and the
scoreboard allows only zero or written data (Faster grade, trials from
placement to sign-off). The grade's other 29 checks passed, DRC (3 of 3 items,
1,858 s) and LVS (10 of 10, 1,072 s) on its final layout among them, which the
record run had left out; its record check passed 21 of 21 figures against the
row written at 3156c11. Its mutants caught 30 of 30 over all modules and 19 of
20 in control logic, the survivor being the unreachable term of the metal-only
RTL (``config_regs.sv`` line 124) named in the layout record.

Project steps
-------------

The 70 project steps that passed are the four released configurations'
sign-offs and every project check of the five builds but the direct proofs,
as in release 1.3 for the four, and the grade's 15 ``fast_`` checks:

==================================  ==================================================================
Step                                Result in this run
==================================  ==================================================================
``fast_compare``                    12 runs of the bench, every output port equal to the metal-only
                                    revision's on every clock edge
``fast_compare_random``             8 seeds, 4,799,997 cycles equal, 24,916 collisions
``fast_crossing``                   12 bench logs with no failed crossing assertion; the early copy
                                    caught at all 6 phases
``fast_pins``                       222 pins, die and core equal to the base's
``fast_power_sources``              passed
``fast_clock_report_routed``        3.359 ns insertion, 0.466 ns skew, 0.629 ns tree-pin slew at ss
                                    (0.471 tt, 0.421 ff), both modes
``fast_scan_shift``                 passed on the final netlist
``fast_xprop``                      passed
``fast_reset_domains``              passed
``fast_floorplan_check``            passed
``fast_spare_map``                  every site within 129.3 um; spares 17,463 of 475,470 um2 of
                                    standard cells, 3.67%
``fast_equivalence_synth``          proved
``fast_equivalence_final_synth``    proved
``fast_signoff_figures``            divide step +0.816 ns (loop), +0.767 ns (operands); port budgets
``fast_handoff_sdc_check``          12 port groups, largest difference 0.00 ps
==================================  ==================================================================

The five direct proofs of the final netlists against their RTL ended
INCONCLUSIVE at their 1800 s, as listed in signoff/pending: 152 compare points
undecided on the base, 167 on the derivative and 242 on the grade, and no
relation found between the registers on the channel protection and metal-only
revisions. The counts vary from run to run. The two-step proofs passed on all
five.

Released builds unchanged
-------------------------

The base's, the channel protection revision's, the metal-only revision's and
the compact derivative's final DEF files (9_eco.def, 10_protect.def,
11_metal.def and the derivative's 9_eco.def) equal byte for byte those of
commit 77bf89d (release 1.3) rebuilt on the same machine into another empty
folder (``make gds eco_gds metal_gds compact_gds``, 310 s). Their GDS files
give release 1.3's recorded digests with the write dates masked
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

The grade's digest is first recorded here. Its figures equal those of its
record run on trial 10's layout (the record check, 21 of 21 figures).

Release 1.4 is commit 4967abc. Figures through the SRAMs rest on their
typical-only view and are estimates.

Record of the grade from the clean build
----------------------------------------

``signoff run signoff/colorsep_fast.toml --record`` then ran on the same clean
build and checkout, with every group, in 1,704 s:

::

    SIGNOFF OPEN colorsep-fast (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, faults, record

It wrote the grade's 19 figures to runs/signoff.csv, which came out equal to
the committed file, so the grade's record is the clean build's as well. DRC
(1,695 s) and LVS (940 s) passed again; gatesim is open on the two listed
items only.
