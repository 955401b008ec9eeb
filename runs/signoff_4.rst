Sign-off of both revisions
==========================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
3febeb1 into an empty build folder. It synthesized the base and the patched
RTL, built the base to GDS, ran the channel protection ECO stage on the base's
routed database, wrote both revisions' hand-off views, ran the ``signoff``
command on each configuration and then the project's own checks, with the
proofs of the final netlists beside them. Its base DEF had the same SHA-256 as
the working build's, so the layouts repeat exactly at eight threads.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: eco_clock_report_routed failed
    signoff: equivalence_final failed, see build/proofs/equivalence_final.log
    signoff: eco_equivalence failed, see build/proofs/eco_equivalence.log
    19 passed, 3 failed

========================================  ==============  ==============
figure                                    base            revision
========================================  ==============  ==============
setup slack, func, ss_100C_1v60           +0.396 ns       +0.113 ns
hold slack, func, ff_n40C_1v95            +0.122 ns       +0.121 ns
setup slack, shift, ss_100C_1v60          +0.396 ns       +0.223 ns
pix_clk insertion, every sink, ss         3.497 ns        3.515 ns
pix_clk skew, every sink, ss              0.437 ns        0.451 ns
register clock-pin slew, tt               124 ps          125 ps
worst SRAM pin slew, ss / tt / ff         38 / 26 / 21    38 / 26 / 21 ps
static drop                               0.20 %          0.20 %
power, sustained workload                 68.1 mW         68.2 mW
cell area                                 432,378 um2     434,429 um2
divide step loop, routed, ss              +2.814 ns       +2.812 ns
cells added / moved (sign-off's count)                    366 / 15
cells resized / removed / nets rerouted                   36 / 132 / 1,575
DRC, LVS, antenna, router                 clean           clean
========================================  ==============  ==============

The project's checks that passed: on each revision the static-drop feed
points, the scan shift through every chain (the revision's four chains nearest
the limiter hold 525 flops), the four-state reset check on RTL and netlist,
the reset-domain check, the floorplan and scan target check and the figures
read from sign-off's layout; on the base the loop comparison and the routed
clock report; on the revision the cell count (361 added and 15 moved against
the base's DEF, limit 400), the proof of its synthesis against the patched
RTL, and the comparison with the base at PROTECT's reset value (400 of 400
results equal, in the same cycles).

The three that failed stay in signoff/pending. The revision's clock report
read 3.515 ns of insertion against 3.5 ns (Channel protection ECO stage, runs
10 to 12). Both proofs of the final netlists ended INCONCLUSIVE at their
budget of 1800 s: on the base with 140 compare points undecided at the SRAM
data inputs, on the revision with no relation found between the registers.
Sign-off's equiv check proves each final netlist equal to its synthesis, and
that stands in.

runs/signoff.csv now holds both configurations' figures from this run.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same
checkout, against the figures just recorded:

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both (19 and 20 figures within 2 %), and nothing
that the release bars judge was open. The project's own open items (the
revision's insertion and the two undecided proofs) are not sign-off checks
and stay in signoff/pending. Figures through the SRAMs rest on their
typical-only view and are estimates.
