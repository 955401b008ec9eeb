Sign-off of the metal-only revision, release 1.2.1
==================================================

The metal-only revision's sign-off configuration had named li1 among its frozen
layers. A frozen layer covers its wires, vias and fill, and an L1M1 via (cut
mcon) is a via on li1, so that entry forbade every new contact on a cell pin,
which any metal-only change on spares needs; release 1.2 stood open on it (44
nets, runs/signoff_6.rst). Commit 56328cf leaves li1 out of the layers and keeps
``base_layers`` (every cell's master and place, and so the cells' own li1),
``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and the layers
via4 and met5 frozen. ``make metal_masks`` judges the li1 mask by XOR of the
two revisions' GDS files and fails on any li1 difference; in release 1.2 it
found li1 equal (runs/mask_xor.rst). The 'tool:' row left signoff/pending.

The layout did not change. Both runs below read release 1.2's clean build
(the build folder of runs/signoff_6.rst, from commit afa50a3), in a clean
checkout of commit 1ec8f21, whose sources and scripts equal afa50a3's but for
the configuration, the pending list, the derivative's new limits file and run
records.

``signoff run signoff/colorsep_metal.toml --record`` took about 24 min:

::

    SIGNOFF PASS colorsep-metal: 30 passed; not applicable: rebuilt, levels, faults, record

It wrote the revision's 18 figures to runs/signoff.csv, which came out equal to
the committed file. The frozen check passed on every item with 0 changes:
base_layers, ports, clock_tree, pins, pin_order, outline, layer/via4 and
layer/met5, and no except name matched nothing. Its figures are those of
release 1.2: 1 cell added and 1 removed (the spare flop that took the LOCK
register's name, listed under except), 0 resized, 0 moved and 92 nets
rerouted.

``signoff run signoff/colorsep_metal.toml --release`` then took about 25 min:

::

    SIGNOFF PASS colorsep-metal: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on 20 of 20 figures. Every other check passed as in
release 1.2 (setup +0.055 ns at ss, hold +0.121 ns at ff, DRC, LVS and antennas
clean). Release 1.2.1 is commit 1ec8f21: the metal-only revision is signed off
by the command, beside the base and the channel protection revision of release
1.2, whose layouts it did not touch. The direct proof of the final netlist
against its RTL stays listed as in release 1.2, the two-step proof standing in.
Figures through the SRAMs rest on their typical-only view and are estimates.
