Clock insertion and clock-path slew at sign-off
===============================================

The requirements limit ``pix_clk`` insertion to 3.5 ns, and the constraints
limit clock-path slew to 0.75 ns at every tree pin. The routed clock report
(``make clock_report_routed`` and its forms) reads both on the wires of each
build's sign-off run, in both modes. In the clean run at 65261d7
(Clock-path slew on sign-off's wires) it
failed on four builds:

===============================  ==========  ==========  ============================
Build                            Insertion   Skew        Worst tree pin, ss
===============================  ==========  ==========  ============================
base                             3.647 ns    0.569 ns    0.800 ns, 4 over
channel protection revision      3.638 ns    0.554 ns    0.791 ns, 4 over
metal-only revision              3.657 ns    0.568 ns    0.806 ns, 4 over
compact derivative               3.550 ns    0.577 ns    0.703 ns
faster grade                     3.487 ns    0.588 ns    0.687 ns
power recovery stepping          3.380 ns    0.513 ns    0.676 ns
limit                            3.5 ns      0.6 ns      0.75 ns
===============================  ==========  ==========  ============================

The faster grade and the stepping give the east column's channels two arms of
their own and hang the tree's arms on five trunk inverters at the pin, behind
one ``clkbuf_16`` (``clock_root_buffer``, ``clock_east_arms apart`` in their
settings); the base and the derivative hung them on two. This record covers
the five-trunk tree tried on the base and on the derivative,
the derivative's change, why the base keeps its tree, and the listing of the
misses that stay.

Five trunks on the compact derivative
-------------------------------------

``flow/compact_settings.tcl`` takes ``set clock_east_arms apart`` and drops
the arm move of the ECO stage (``clock_tree_moves``), which the five trunks do
not need; the root buffer was already there. Every stage from the floorplan
on ran again at 8 threads in a scratch build (the change on a8b4ea7, 2 min 49 s
for the layout). The tree stage's pads set the sinks at 2.798 to 3.099 ns on
its estimate, against 3.010 to 3.311 ns with two trunks.

``signoff run signoff/colorsep_compact.toml --only electrical,timing`` into a
folder of its own passed all four groups (parasitics, electrical, corners,
slack; setup +0.477 ns and hold +0.113 ns). ``make
compact_clock_report_routed`` on that run's wires passed both modes:

- pix_clk insertion 3.350 ns at ``g_bank[5].u_bank.din0_q[16]``, skew
  0.494 ns;
- worst tree pin 0.639 ns at ss (0.403 tt, 0.286 ff), at
  ``clk_arm_3_1_cell/A``; none over 0.75 ns.

This is taken (2f06fcb). The clean run's figures are below.

Five trunks on the base
-----------------------

The same two settings in ``flow/settings.tcl`` (the root buffer and
``clock_east_arms apart``), every stage again at 8 threads in a scratch
build (2 min 38 s). The tree stage's pads set the sinks at 2.155 to 3.331 ns,
against 2.312 to 3.444 ns with two trunks.

``signoff run signoff/colorsep.toml --only electrical,timing``: all four
groups passed, setup +0.269 ns (release 1.5: +0.396 ns), hold +0.123 ns.
``make clock_report_routed`` on its wires passed both modes: insertion
3.447 ns at ``g_bank[4].u_bank.din0_q[19]``, skew 0.492 ns, worst tree pin
0.682 ns at ss (0.435 tt, 0.305 ff) at ``clk_arm_3_0_cell/A``. On its own the
base meets both limits with this tree.

The two revisions are ECOs on the base's routed database, so they were laid
out again on it (``make metal_gds`` in the scratch build):

1. The channel protection ECO (``flow/protect_eco.tcl``) stopped in its second
   route: no access point for ``eco_cell_181/A`` (a ``nand2_1`` of the patch,
   DRT-0073). A dump of the database before that route shows the cell's own
   output net, which the stage does not route again, running on met2 over pin
   A, with its via1 beside it.
2. In a scratch copy of the ECO steps, the nets of such a cell whose li1 to
   met2 wires lie over a pin of a net to be routed were routed again too (205
   nets). The stage then ran to its end, but:

   - repair on the first route's wires stopped at -0.280 ns of setup on
     ``u_ink_limiter.allowance_q[1]`` (release 1.5's layout: +0.089 ns);
   - after the second route the stage read -0.135 ns at
     ``u_ink_limiter.low_result_q[14]`` and 2.90 ns of slew (limit 1.5 ns) at
     ``u_cfg_cdc._1299_/A2``. That net, from the repeater ``load_slew8871``
     that the ECO's repair added, is routed 2.42 mm long for a span of
     0.41 by 0.03 mm: west to x = 352 um, south to the core's edge at
     y = 31 um, east and north again. Its global route runs straight east
     through the macro channel between banks 0 and 1. In that stretch of the
     channel the five-trunk tree has 1.86 mm of clock wire on met3 against
     1.39 mm with two trunks, and the ECO holds every clock wire with a free
     track on each side; that the detour comes from there is likely but was
     not shown.

   A broader form of the same rule (every net whose wires lie over such a pin,
   835 nets) gave -0.067 ns and 2.86 ns of slew on the same net, routed
   2.41 mm long; a second net of the patch, from ``load_slew8860``, ran
   2.15 mm there for a span of 1.07 mm.
3. The metal-only patch (``metal/patch.tcl``) names nets and cells of the
   channel protection revision's netlist. Against the trial layout's revision,
   ``net7554`` drives a register's D input and no longer the decode that the
   patch taps, ``load_slew9117`` is gone (its place is taken by
   ``load_slew8836``), and ``net3120`` and ``_3095_`` have other sinks. The
   patch would have to be derived again from the new netlist, and its ECO
   closed; this was not started.

So the base keeps release 1.5's tree, and with it the two revisions, and the
base, the channel protection revision and the metal-only revision are not
signed off. The trial rule for the second route was not committed.

The trees tried on the base
---------------------------

Each measured on sign-off's wires at ss:

==============================================  ==========  ==========  ==========  =========================
Tree                                            Insertion   Skew        Tree pin    Outcome
==============================================  ==========  ==========  ==========  =========================
release 1.5 (two trunks, no root buffer)        3.647 ns    0.569 ns    0.800 ns    kept
second trunk from the pin for two arms          3.870 ns                0.803 ns    slew and insertion missed
buffer halfway along the centre trunk                       0.745 ns    0.712 ns    skew missed
root buffer, centre inverter moved 1.06 mm      3.596 ns    0.500 ns    0.700 ns    revision missed setup by
                                                                                    0.121 ns
five trunks behind a root buffer (above)        3.447 ns    0.492 ns    0.682 ns    revision's ECO did not
                                                                                    close
limit                                           3.5 ns      0.6 ns      0.75 ns
==============================================  ==========  ==========  ==========  =========================

The first three are in Clock-path slew on sign-off's wires. The cause of the
miss on the kept tree: the centre trunk's inverter stands at the pin in the
south-west corner and drives 2.56 mm of wire, 0.45 pF and 723 ohm, to the
spine, so the far end's slew and the centre's arrival come from that wire.

Listed
------

``signoff/pending`` takes a row for each failing report, under the project's
own keys: ``clock_report_routed``, ``eco_clock_report_routed`` and
``metal_clock_report_routed``, with the figures above and the cause. No check,
limit or constraint changed.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 2f06fcb, into an
empty build folder, with the compact derivative signed off first
(``SIGNOFF_BUILDS="compact base eco metal fast lp"``). The builds took 7 min.
The DEF files of the base, both revisions, the faster grade and the stepping
equal those of release 1.5 byte for byte (f28c700df875, 00b745c72aac,
2d994ee1e70d, 30397ebf8142, db9ff08a37f9, the first 12 digits of each
SHA-256); the derivative's is new (c7f899b44708) and equals the trial's.

The derivative::

    SIGNOFF PASS colorsep-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and every project check of the derivative passed: sources, power sources,
routed clock report (both modes), scan shift, X-propagation, reset domains,
floorplan check, spare map, the two proof steps, sign-off figures. Its
figures, with release 1.5's layout of the derivative in brackets (clean run
at 65261d7):

- setup +0.477 ns (+0.343), hold +0.113 ns at ff (+0.113), shift setup
  +1.048 ns (+0.865);
- pixel input budget +0.746 / +0.595 ns (+0.420 / +0.765), pixel output
  +0.860 / +1.216 ns (+1.002 / +1.292), AHB inputs +5.680 / +0.517 ns, AHB
  outputs +7.776 / +1.025 ns;
- divide step +2.158 / +2.145 ns (+2.168 / +2.297);
- insertion 3.350 ns (3.550), skew 0.494 ns (0.577), tree-pin slew 0.639 ns
  at ss (0.703), register clock-pin slew 130 ps at tt;
- spares within 130.3 um of every site, 2.62% of the cell area;
- power 67.68 mW (68.26), static drop 0.17% (3.0 mV), cell area 445,763 um2
  (449,422), wire length 3.11 m (3.12).

The other five builds, in that order after it::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    93 passed, 10 failed

The run took 268 min, with CI beside it for its first hour. The ten failed
steps are all in ``signoff/pending``: the three routed clock reports of the
base and both revisions, with the figures of the clean run at 65261d7
(insertion 3.647, 3.638 and 3.657 ns; worst tree pin at ss 0.800, 0.791 and
0.806 ns at ``clk_arm_1_0_cell/A``; skew 0.569, 0.554 and 0.568 ns), the six
direct proofs of the final netlists (no verdict in 1800 s) and the faster
grade's mutant equivalence run. The faster grade's and the stepping's routed
clock reports passed with the figures of that run (3.487 and 3.380 ns, 0.687
and 0.676 ns). ``--record`` renewed the derivative's rows of
``runs/signoff.csv``; the other builds' rows did not change.

So the compact derivative, the faster grade and the power recovery stepping
are signed off, and the base, the channel protection revision and the
metal-only revision are not.

Weaknesses
----------

- The five-trunk base was judged on one ECO stage run of each form; its
  revisions' closure on it was not pursued further, and the detour of the
  patch's net is not proved to come from the channel's clock wires.
- The figures of the trials are from ``--only electrical,timing`` runs, not
  whole sign-off runs; the derivative's whole sign-off is the clean run's.
