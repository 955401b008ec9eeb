Clock-path slew with a root buffer on the routed tree
=====================================================

The constraints limit the slew on clock paths to 0.75 ns
(``set_max_transition 0.75 -clock_path``). On sign-off's wires at ss, in both
modes, the base's tree gave four tree pins 0.800 ns, the channel protection
revision's 0.791 ns and the metal-only revision's 0.806 ns: the inputs of the
four arm inverters at the spine's centre, ``clk_arm_1_0_cell/A``,
``clk_arm_1_1_cell/A``, ``clk_arm_2_0_cell/A`` and ``clk_arm_2_1_cell/A``
(Clock insertion and clock-path slew at sign-off). Sign-off's electrical check
holds pins to Liberty's limits and passed those layouts; the project's routed
clock report (``make clock_report_routed`` and its forms) reads the SDC's
clock-path limit at every tree pin and failed. This record covers the change
that meets the limit on all three builds, and what stays open.

Cause
-----

The centre trunk's inverter stood at the pin in the south-west corner and
drove 2.56 mm of wire (0.45 pF and 723 ohm on sign-off's ss extraction) east
along the south margin, up the west region at x = 390 um and east to the
spine at (1,463, 1,016 um), into 0.16 pF of arm inputs. The wire's own RC sets
the far end's slew, so fewer loads on it do not help; a second trunk for two
arms had read 0.803 ns (Clock-path slew on sign-off's wires).

Change
------

da27a76, in the ECO stage of the base (flow/eco.tcl), before the extraction
that its repair reads:

1. A ``clkbuf_16`` (``clk_root_cell``) at the pin drives both trunk inverters
   (``clock_trunk_repeaters``).
2. The centre trunk's inverter moves 1.06 mm along its routed wire, to
   (390, 750 um), up the west region (``clock_tree_moves``). The buffer drives
   the first part of the trunk, the inverter the rest.
3. The delay pads are judged again on the routed wires with the slow corner's
   extraction. The pad nearest the pin on a padded path leaves the tree where
   every sink behind it stays within 0.30 ns of the latest sink without the
   pad's own delay (``clock_pad_window``, the tree stage's aim), and the
   changed nets are routed again, until no pad can go.

The first two steps are those of the trial at 1ece341 (Clock-path slew on
sign-off's wires), which met the slew limit on the base (0.700 ns) but left the
channel protection revision 0.121 ns short of setup, from
``u_pixel_input.stage_q[19]`` on a west leaf behind five pads to
``u_ink_limiter.low_result_q[14]`` on a centre leaf. The buffer and the moved
inverter make the centre's sinks 0.1 to 0.2 ns earlier against the west's,
and the west's pads, set on placement estimates against the old centre, stay.
The third step takes them back.

The pad procedures are shared with the stepping's clock balance stage
(flow/clock_pads.tcl). The compact derivative, the faster grade and the
stepping set no repeater and no move, so their ECO stage skips all three steps.

Trials
------

Each in a scratch build of the working tree at 8 threads (base layout 4 min
45 s from the floorplan), then ``signoff run --only electrical,timing`` into a
folder of its own and the routed clock report on that run's wires. Figures
named "stage" are the ECO stage's own extraction.

1. Pads taken out only while the latest sink is behind one, from every padded
   sink within 0.05 ns of the latest (the stepping's rule): 13 pads went, and
   the latest sink then carried none. The base read 0.700 ns of tree-pin slew
   at ss, 0.500 ns of skew and 3.596 ns of insertion; sign-off's timing
   groups passed. The channel protection revision's stage read -0.063 ns of
   setup: the west leaf of ``u_pixel_input.stage_q[19]`` still arrived at
   3.382 ns behind five pads, against 2.966 ns at the capture leaf. Not taken.
2. The rule above (three rounds, 100, 18 and 0 pads found; 118 pads taken
   out, 488 left): the base's stage +0.405 ns of setup, +0.124 ns of hold;
   the channel protection revision's stage +0.113 ns of setup; the
   metal-only revision's stage +0.113 ns of setup and +0.126 ns of hold.
   Taken.

   On sign-off's wires:

   ===================  ==========  ========  =========================  ===========  ===========
   Build                Insertion   Skew      Worst tree pin, ss         Setup, ss    Hold
                                              (tt, ff)
   ===================  ==========  ========  =========================  ===========  ===========
   base                 3.596 ns    0.499 ns  0.700 ns (0.434, 0.320)    +0.414 ns    +0.122 ns
   channel protection   3.565 ns    0.491 ns  0.710 ns (0.441, 0.328)    +0.198 ns    +0.123 ns
   metal-only           3.573 ns    0.491 ns  0.710 ns (0.441, 0.329)    +0.161 ns    +0.123 ns
   limit                3.5 ns      0.6 ns    0.75 ns                    0            0
   ===================  ==========  ========  =========================  ===========  ===========

   The worst tree pin is ``clk_sector_17_cell/A`` on all three; no tree pin
   is over 0.75 ns at any corner. The revisions' reports were read with the
   clock report script on those runs' wires, functional mode.

The latest sink, ``g_bank[5].u_bank.din0_q[4]``, carries no pad, so the pads
can give no more insertion back; it stays 65 to 96 ps over the 3.5 ns limit.

Metal-only patch
----------------

The metal-only patch (metal/patch.tcl) names the channel protection
revision's cells and nets. On the new revision every net that it names keeps
its pins but one: the repair buffer on ``net2117`` that feeds the PROTECT
decode, ``load_slew9117`` in release 1.5, is the same cell in the same place,
renamed ``load_slew9067`` by the revision's repair on the new base. The first
build of the metal-only revision moved the input of the buffer that now bore
the old name, a buffer elsewhere (5.84 ns of slew on the stage's report). The
patch takes the new name, and each pin that it moves names the net it is on,
so a patch read against another netlist stops (69ab3e9). The revision's
equivalence to its RTL is proved in two steps in the clean run below.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_BUILDS="base eco metal"`` in a
clean clone of 69ab3e9 into an empty build folder, 193 min, CI beside it. It
built all six builds again; the compact derivative's, the faster grade's and
the stepping's DEF files equal those of the clean run at 2f06fcb
(c7f899b44708, 30397ebf8142, db9ff08a37f9, the first 12 digits of each
SHA-256), and the base's (5956b5c95ac0), the channel protection revision's
(d1c64df29aec) and the metal-only revision's (9342a784852c) equal those of
the scratch build above.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS colorsep-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    41 passed, 9 failed

The failures are the three routed clock reports, on insertion alone, and the
six direct proofs of the final netlists (INCONCLUSIVE, budget exhausted), all
in signoff/pending. Every other project check of the three builds passed:
the two-step proofs, the channel protection revision's cell count (368 cells
added or moved, limit 400) and clock wires (every held net routed as in the
base), the metal-only revision's mask comparison (no change outside the
allowed layers), clock wires, spares and port comparison, the gate-level
runs, scan shift, the hand-off SDC checks (0.00 ps) and the port budgets.

========================================  ================  ================  ================
Figure (ss_100C_1v60 unless named)        Base              Channel prot.     Metal-only
========================================  ================  ================  ================
pix_clk setup, func                       +0.414 ns         +0.198 ns         +0.161 ns
hold, func, ff (ss)                       +0.122 (+0.328)   +0.123 (+0.328)   +0.123 (+0.328)
pixel input budget, setup / hold          +0.595 / +0.601   +0.198 / +0.589   +0.191 / +0.589
pix_clk insertion, every sink             3.596 ns          3.565 ns          3.573 ns
pix_clk skew, every sink                  0.499 ns          0.491 ns          0.491 ns
worst tree pin, ss (tt, ff), both modes   0.700 (0.434,     0.710 (0.441,     0.710 (0.441,
                                          0.320)            0.328)            0.329)
register clock pins, tt (ss, ff)          124 ps (196, 94)  127 ps (200, 96)  128 ps (202, 97)
falling-edge read, worst port             +2.955 ns                           +2.919 ns
power on the workload, tt                 67.92 mW          67.89 mW          67.90 mW
cell area                                 431,837 um2       433,874 um2       433,874 um2
========================================  ================  ================  ================

The worst tree pin is ``clk_sector_17_cell/A`` in every build; the four arm
inputs that broke the limit read 0.700 ns or less. In the terms of sign-off's
electrical items, ``colorsep:electrical:slew/func/ss_100C_1v60`` and
``.../shift/ss_100C_1v60`` and their ``colorsep-eco`` and ``colorsep-metal``
forms have no tree pin over the constraints' 0.75 ns.

CI (``.ci/run`` in a clean clone of 69ab3e9 with an empty HOME, beside the
sign-off): 28 of 28 steps in 62 min.

Checks
------

- The metal-only ECO's new pin check was seen to fail: with the patch's entry
  naming ``load_slew9068`` (whose input is ``net8329``) in place of
  ``load_slew9067``, the stage stopped with "load_slew9068/A is not on
  net2117" before any change.
- ``make clock_report_routed`` and its forms failed on a bad input in the
  run itself (insertion over its limit).

Open
----

- pix_clk insertion on the base (3.596 ns), the channel protection revision
  (3.565 ns) and the metal-only revision (3.573 ns), against 3.5 ns, at
  ``g_bank[5].u_bank.din0_q[4]``, which no pad delays: no pad can give it
  back, and the root buffer adds its own delay to every sink. The three
  builds are not signed off. Not tried here: a tree rebuilt from the tree
  stage with the root buffer and the moved inverter, and pads set on routed
  wires, which would make a new base layout and a new derivation of both
  revisions.
- The ECO stage's balance reads the ECO stage's own extraction, which gives
  long nets less capacitance than sign-off's; the skew it leaves was read on
  sign-off's wires only through the clock report.
- The metal-only patch names cells of the channel protection revision's
  netlist; a change to the base's ECO stage can rename its repair buffers
  again. The new check stops the stage when a moved pin is not on the net
  that the patch names; a gate input on a renamed net is not checked that
  way, but the two-step equivalence proof of the revision would fail on it.
