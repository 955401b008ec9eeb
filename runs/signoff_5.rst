Sign-off of both revisions, release 1.1
=======================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
89aa8d6 into an empty build folder. It synthesized the base and the patched
RTL, built the base to GDS, ran the channel protection ECO stage on the base's
routed database, wrote both revisions' hand-off views, ran the ``signoff``
command on each configuration and then the project's own checks, with the
direct proofs of the final netlists beside them. The base's layout came out
byte for byte as release 1.0's, since the new constraint line is kept out of
the layout stages, and the revision's as run 13 of the Channel protection ECO
stage.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: equivalence_final failed, see build/proofs/equivalence_final.log
    signoff: eco_equivalence failed, see build/proofs/eco_equivalence.log
    26 passed, 2 failed

=======================================  ===============  ================
figure                                   base             revision
=======================================  ===============  ================
setup slack, func, ss_100C_1v60          +0.396 ns        +0.067 ns
hold slack, func, ff_n40C_1v95           +0.122 ns        +0.121 ns
setup slack, shift, ss_100C_1v60         +0.396 ns        +0.287 ns
pix_clk insertion, every sink, ss        3.497 ns         3.423 ns
pix_clk skew, every sink, ss             0.437 ns         0.394 ns
worst tree pin slew, ss / tt / ff (ps)   736 / 566 / 509  712 / 548 / 493
register clock-pin slew, tt              124 ps           126 ps
worst SRAM pin slew, ss / tt / ff (ps)   38 / 26 / 21     38 / 26 / 21
static drop                              0.20 %           0.20 %
power, sustained workload                68.1 mW          68.1 mW
cell area                                432,378 um2      434,415 um2
divide step loop, routed, ss             +2.814 ns        +2.813 ns
cells added / moved (sign-off's count)                    352 / 23
cells resized / removed / nets rerouted                   38 / 132 / 3,556
DRC, LVS, antenna, router                clean            clean
=======================================  ===============  ================

The project's checks that passed: on each revision the static-drop feed
points, the routed clock report in both modes with the clock-path transition
limit of 0.75 ns, the scan shift through every chain, the four-state reset
check on RTL and netlist, the reset-domain check, the floorplan and scan
target check, the figures read from sign-off's layout, both steps of the
proof of the final netlist against the RTL, and the hand-off SDC against the
project constraints (12 port groups within 0.00 ps on each); on the base the
loop comparison; on the revision its clock and SRAM pin wires against the
base's (1,561 and 528 nets equal), the cell count (346 added and 23 moved
against the base's DEF, limit 400) and the comparison with the base at
PROTECT's reset value (400 of 400 results equal, in the same cycles).

The two that failed stay in signoff/pending. The direct proofs of the final
netlists ended INCONCLUSIVE at their budget of 1800 s: on the base with 137
compare points at the SRAM data inputs undecided (140 and 150 in earlier
runs), on the revision with no relation found between the registers. The
two-step proofs stand in for them.

runs/signoff.csv now holds both configurations' figures from this run.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same
checkout, against the figures just recorded:

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on both (19 and 20 figures), and nothing that the
release bars judge was open. The project's open items (the base tree's 3 ps
in hand and the two undecided direct proofs) are not sign-off checks and stay
in the README and signoff/pending. Figures through the SRAMs rest on their
typical-only view and are estimates.
