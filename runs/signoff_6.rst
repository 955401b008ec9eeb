Sign-off of the three revisions, release 1.2
============================================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit
afa50a3 into an empty build folder, in 1 h 54 min. It synthesized the base, the
channel protection RTL and the metal-only RTL, built the base to GDS, ran the
channel protection ECO stage on the base's routed database and the metal-only
stage on the channel protection revision's, wrote the three revisions' hand-off
views, and ran the ``signoff`` command on each configuration and then the
project's own checks of each, with the direct proofs of the final netlists
beside them.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN colorsep-metal (not signed off): 29 passed; open: frozen; not applicable: rebuilt, levels, faults, record
    signoff: equivalence_final failed, see build/proofs/equivalence_final.log
    signoff: eco_equivalence failed, see build/proofs/eco_equivalence.log
    signoff: metal_equivalence failed, see build/proofs/metal_equivalence.log
    42 passed, 3 failed

The earlier revisions
---------------------

The base's and the channel protection revision's layouts came out as release
1.1's, the clean build of commit 89aa8d6. Their DEF files are equal byte for
byte, and so are their syntheses. Their GDS files differ only in the write
dates that KLayout puts in the library header and in each cell's header: with
those masked, ``scripts/gds_digest.py`` gives the same digest for both builds.

=====================================  ============================================
file                                   release 1.1 and 1.2
=====================================  ============================================
build/layout/9_eco.def                 sha256 f28c700df875eac6..., equal
build/eco/layout/10_protect.def        sha256 00b745c72aac99bf..., equal
build/layout/9_eco.gds                 dates masked 4952750d5805dc3b..., equal
                                       (353 dates, 2,118 bytes differ unmasked)
build/eco/layout/10_protect.gds        dates masked 711e92eb7016a524..., equal
                                       (357 dates)
=====================================  ============================================

Their sign-off figures are release 1.1's but for the power on the sustained
workload, 0.4 uW lower on each, since every bench run now reads 0x4014 and
PROTECT after reset and the workload's measured window starts 282 ns later.

Figures
-------

=======================================  ===============  ================  ================
figure                                   base             channel prot.     metal-only
=======================================  ===============  ================  ================
setup slack, func, ss_100C_1v60          +0.396 ns        +0.067 ns         +0.055 ns
hold slack, func, ff_n40C_1v95           +0.122 ns        +0.121 ns         +0.121 ns
setup slack, shift, ss_100C_1v60         +0.396 ns        +0.287 ns         +0.180 ns
pix_clk insertion, every sink, ss        3.497 ns         3.423 ns          3.443 ns
pix_clk skew, every sink, ss             0.437 ns         0.394 ns          0.399 ns
worst tree pin slew, ss / tt / ff (ps)   736 / 566 / 509  712 / 548 / 493   728 / 559 / 503
pixel input budget, setup / hold         +0.544 / +0.673  +0.067 / +0.665   +0.055 / +0.668
static drop                              0.20 %           0.20 %            0.20 %
power, sustained workload                68.1 mW          68.1 mW           68.1 mW
cell area                                432,378 um2      434,415 um2       434,415 um2
divide step loop, routed, ss             +2.814 ns        +2.813 ns         +2.813 ns
cells added / removed (sign-off)                          352 / 132         1 / 1
cells resized / moved / nets rerouted                     38 / 23 / 3,556   0 / 0 / 92
DRC, LVS, antenna, router                clean            clean             clean
=======================================  ===============  ================  ================

The metal-only revision's one cell added and one removed are the spare flop
that took the LOCK register's name, which the frozen check's except names;
base_layers finds every cell in its place, and scripts/eco_cell_count.py
counts 0 added, moved, resized or removed and one spare renamed. Its worst
setup path is the channel protection revision's, from ``pix_in_valid`` to
``u_cfg_cdc.read_data_q[1]``, 12 ps shorter of slack, and the shift-mode path
from the address register to ``u_cfg_cdc.read_data_q[12]`` lost 0.107 ns to
the new loads and wires on the offset decode.

The project's checks that passed on the metal-only revision: the static-drop
feed points, its clock and SRAM pin wires against the channel protection
revision's (1,561 and 528 nets equal, shape for shape), the mask XOR (only the
drawing layers of mcon, met1 to met4 and via to via3 differ, in 153 s), the
routed clock report in both modes, the scan shift through the nine chains at
524, 523, 523, 523, 525, 525, 525, 525 and 88 flops, the four-state reset check
on its RTL and netlist, the reset-domain check, the floorplan and scan target
check, the cell count, the spare map (97.5 % of the core beyond 100 um of an
unused spare gate), both steps of the proof against its RTL, the comparison
with the channel protection revision over the workload with LOCK clear (400
results equal, in the same cycles), the figures read from sign-off's layout,
and the hand-off SDC against the project constraints (12 port groups within
0.00 ps). The base's and the channel protection revision's checks passed as in
release 1.1.

What is open
------------

The three direct proofs of the final netlists against their RTL ended
INCONCLUSIVE at their budget of 1800 s: on the base with 126 compare points
undecided (137 in release 1.1), on the two later revisions with no relation
found between the registers. The two-step proofs stand in for them and passed.

The metal-only revision's sign-off is open on one item, listed with a reason
that starts with ``tool:``. Sign-off files each li1-to-met1 contact under li1,
so its frozen li1 entry reports the contacts that the change makes on the
spares' pins (44 nets) as li1 changes. No li1 wire exists in either DEF, and
the GDS XOR finds the li1 mask equal.

runs/signoff.csv now holds the three configurations' figures from this run.

Release bars
------------

``signoff run --release`` then ran on each configuration in the same checkout,
against the figures just recorded, in 21, 22 and 24 min:

::

    SIGNOFF PASS colorsep: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS colorsep-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL colorsep-metal (not signed off): 30 passed; failed: frozen; not applicable: rebuilt, levels, faults

The record check passed on all three (19, 20 and 20 figures). The release bars
allow nothing open, so the metal-only revision's listed li1 item fails them.
Figures through the SRAMs rest on their typical-only view and are estimates.
