Clock-path slew on sign-off's wires
===================================

The constraints limit the slew on clock paths to 0.75 ns
(``set_max_transition 0.75 -clock_path``), and the requirements ask the
project to read that slew itself at every tree pin, corner and mode of the
final layout and let ``make signoff`` fail where one is over. The routed clock
report (``make clock_report_routed`` and its forms) did so, but on the ECO
stage's own extraction, the slow corner's file read at every corner. Read on
the wires that each build's sign-off run extracts, the trees of the base, the
channel protection revision, the metal-only revision and the compact
derivative of release 1.5 break the limit at ss, in both modes. Sign-off's
electrical check passes all six layouts, so only the project's own report can
show it. This record covers the corrected report, the trials of a fix, the fix
taken for the compact derivative and the misses that stay.

The check
---------

d83da6e: ``scripts/clock_report.tcl`` takes ``PARASITICS_DIR``, a folder with
one SPEF for each corner named as the kit's Liberty files end, and reads
each at its own corner. The routed targets give it the build's sign-off run's
``parasitics`` folder (maximum RC at ss, minimum at ff, typical at tt) and
refuse a run older than the build's final DEF. The stage's extraction gives
long nets 7 to 17% less capacitance than sign-off's (Flow against sign-off
timing), which is why the old reading passed.

Run on the layouts of release 1.5 (the build of main at e250325, whose DEFs
equal the release's), each with ``signoff run --only electrical`` into its own
folder for the wires and the functional constraints:

=================  ============  ==========  ====================================  ========
Build              Insertion     Skew        Worst tree pin, ss (tt, ff)           Verdict
=================  ============  ==========  ====================================  ========
base               3.647 ns      0.569 ns    0.800 ns (0.520, 0.375) at            FAILED
                                             ``clk_arm_1_0_cell/A``; 4 over
channel            3.638 ns      0.554 ns    0.791 ns (0.513, 0.373); 4 over       FAILED
protection
metal-only         3.657 ns      0.568 ns    0.806 ns (0.524, 0.379); 4 over       FAILED
compact            3.551 ns      0.510 ns    0.755 ns (0.480, 0.346) at            FAILED
                                             ``clk_arm_0_3_cell/A``; 1 over
faster grade       3.487 ns      0.588 ns    0.687 ns (0.439, 0.309)               passed
stepping           3.380 ns      0.513 ns    0.676 ns (0.431, 0.303)               passed
limit              3.5 ns        0.6 ns      0.75 ns
=================  ============  ==========  ====================================  ========

The four pins over the limit on the base and both revisions are the inputs
of the four arm inverters at the spine's centre (``clk_arm_1_0``, ``1_1``,
``2_0``, ``2_1``), all on the centre trunk. The same reading shows the
insertion of those four builds over its 3.5 ns limit. On the stage's
extraction they had read 3.497, 3.423, 3.443 and 3.410 ns. The report fails on
a bad input, as seen here on all four.

Cause
-----

The pin ``pix_clk`` stands near the south-west corner (0, 59 um). Each trunk
inverter sits beside it and drives its wire to the arms: the base's centre
trunk runs 2.56 mm, east along the south margin, up the west region on met4
at x = 390 um and east on met3 to the spine at (1,463, 1,016 um). Sign-off's
ss file gives that net 0.45 pF and 723 ohm, against 0.16 pF of arm inputs, so
the far end's slew comes from the wire's own RC and drops little with fewer
loads. The compact derivative's west trunk reaches its farthest arm, in the
north quarter, 510 um east of the trunk's route up the west region.

Trials
------

Each trial is a change in the ECO stage of the routed base (flow/eco.tcl),
built with ``make gds`` in the build of main, then ``signoff run
--only electrical`` into its own folder and the clock report on its wires.
The base's DEF before the trials is release 1.5's (f28c700df875).

========================================  =========  ========  ===================  ================================
Base trial                                Insertion  Skew      Worst tree pin, ss   Note
========================================  =========  ========  ===================  ================================
second trunk from the pin for the two     3.870 ns   0.569 ns  0.803 ns (east       the new trunk's route is 2.59 mm,
east arms                                                      trunk; 0.752 on the  0.50 pF; the pin drives three
                                                               centre's)            inverters
clock buffer halfway along the trunk,     3.822 ns   0.745 ns  0.712 ns (arms       the buffer into 0.41 pF takes
(392, 950 um), all four arms behind it                         0.460)               0.63 ns
wide rule on the trunk                    --         --        1.18 ns              set up wrong: the trunk's wire
                                                                                    was removed outside the
                                                                                    stage's routing round; not
                                                                                    repeated
buffer at the pin before both trunks,     3.623 ns   0.525 ns  0.695 ns             latest sink a padded west leaf
centre inverter moved to (392, 950 um)
buffer at the pin before the centre       3.752 ns   0.847 ns  0.695 ns             the west trunk stays on the pin
trunk only, inverter at (392, 950 um)
buffer at the pin before both trunks,     3.611 ns   0.499 ns  0.703 ns
inverter at (390, 560 um)
buffer at the pin before both trunks,     3.596 ns   0.500 ns  0.700 ns             taken to the revisions' builds
inverter at (390, 750 um)
========================================  =========  ========  ===================  ================================

The last trial met the slew limit on the base with its own setup slack intact
(+0.424 ns on the stage's extraction, as before). Built through in a clean
clone of 1ece341, the channel protection revision's ECO then missed setup by
0.121 ns on the stage's extraction, from ``u_pixel_input.stage_q[19]`` (a
west leaf behind five pads, clock at 3.379 ns) to
``u_ink_limiter.low_result_q[14]`` (a centre leaf, clock at 2.964 ns), through
the spare multiplexer that the revision puts in that path; the metal-only
revision missed by 0.118 ns. The revision's ECO holds the start cells, so its
repair could not size the path's full adders. The buffer made the centre's
clock 0.1 to 0.2 ns earlier against the west's, and the release's tree kept
only 67 ps of the revision's setup and 31 ps of the base's skew. With one pad
before the limiter's result leaf the revision still missed by 0.047 ns, now
into ``u_pixel_output``, and with two by 0.264 ns, where the metal-only
revision's patch no longer found a cell that it names. That clean run was
stopped, and the base and both revisions keep release 1.5's tree (65261d7).

Compact derivative trials, in the same way on the derivative's ECO stage:

========================================  =========  ========  ===================
Compact trial                             Insertion  Skew      Worst tree pin, ss
========================================  =========  ========  ===================
buffer at the farthest arm's branch       3.550 ns   0.734 ns  0.702 ns
(310, 1,100 um), that arm behind it
west trunk's inverter moved 0.72 mm       3.746 ns   0.543 ns  0.706 ns
along its route, to (330, 500 um)
farthest arm moved beside the trunk's     3.550 ns   0.577 ns  0.703 ns
route, to (330, 1,590 um)
========================================  =========  ========  ===================

The last is taken: ``clock_tree_moves`` in flow/compact_settings.tcl, which
the ECO stage applies in a round of its own (move, legalize, route the
moved cell's nets) before the extraction that its repair reads. The faster
grade and the stepping move nothing and keep their layouts, byte for byte.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 65261d7 with an
empty build folder (a link to a folder outside the checkout), CI beside it.
The DEFs of the base (f28c700df875), the channel protection revision
(00b745c72aac), the metal-only revision (2d994ee1e70d), the faster grade
(30397ebf8142) and the stepping (db9ff08a37f9) equal release 1.5's. The compact
derivative's is new (9aed4fcb8e85); its ECO stage moved ``clk_arm_0_3_cell``
from (785.7, 1,613.0) to (329.8, 1,591.2 um) and routed its two nets again.

Sign-off, each build in turn:

==================  ==============  =================================================
Build               Verdict         Notes
==================  ==============  =================================================
base                SIGNOFF PASS    29 passed; record renewed
channel protection  SIGNOFF PASS    30 passed
metal-only          SIGNOFF PASS    30 passed
compact             SIGNOFF PASS    29 passed; setup +0.343 ns, hold +0.113 ns (ff),
                                    cell area 449,422 um2 (449,317 before)
faster grade        SIGNOFF PASS    29 passed
stepping            SIGNOFF PASS    29 passed
==================  ==============  =================================================

The routed clock report on each build's sign-off wires (``make
clock_report_routed`` and its forms in the run for the functional mode; the
shift mode of the four failing builds read with the same script and wires
afterwards, since the recipe at 65261d7 stopped at the first mode that failed,
which 5b64946 mends; that recipe, run on the base of this clean run, read
both modes and failed):

=================  ============  ==========  ====================================  =========================
Build              Insertion     Skew        Worst tree pin, ss (tt, ff),          Register clock pins, tt
                                             both modes                            (ss, ff)
=================  ============  ==========  ====================================  =========================
base               3.647 ns      0.569 ns    0.800 ns (0.520, 0.375); 4 over       124 ps (196, 94)
channel            3.638 ns      0.554 ns    0.791 ns (0.513, 0.373); 4 over       126 ps (199, 96)
protection
metal-only         3.657 ns      0.568 ns    0.806 ns (0.524, 0.379); 4 over       127 ps (201, 96)
compact            3.550 ns      0.577 ns    0.703 ns (0.458, 0.326)               131 ps (207, 99)
faster grade       3.487 ns      0.588 ns    0.687 ns (0.439, 0.309)               128 ps (201, 97)
stepping           3.380 ns      0.513 ns    0.676 ns (0.431, 0.303)               127 ps (201, 96)
limit              3.5 ns        0.6 ns      0.75 ns                               150 ps
=================  ============  ==========  ====================================  =========================

The compact derivative's port budgets (``make compact_signoff_figures``):
pixel input +0.420 / +0.765 ns (+0.456 / +0.689 before), pixel output
+1.002 / +1.292 ns (+1.027 / +1.269), AHB inputs and outputs, the divide
step (+2.168 / +2.297 ns), power (68.26 mW) and static drop (0.17%) as before.

The closing line: 92 passed, 11 failed, in 15,594 s (4 h 20 min, CI beside it
for 47 min). The failures are the four routed clock reports above (base, both
revisions, compact), the six direct proofs of the final netlists, which gave
no verdict in 1800 s, and ``fast_config_mutant_equivalence``; the last seven
are in signoff/pending as before, with their stand-ins passing. Every other
project check passed, the gate-level runs among them.

CI (``.ci/run`` in a clean clone of 65261d7 with an empty HOME, beside the
sign-off): 28 of 28 steps in 47 min.

Misses
------

- Clock-path slew at ss on the base (0.800 ns), the channel protection
  revision (0.791 ns) and the metal-only revision (0.806 ns), both modes,
  four arm inputs each: no change was found that meets it and keeps the
  channel protection revision's setup and the base's skew.
- pix_clk insertion on the base (3.647 ns), the channel protection revision
  (3.638 ns), the metal-only revision (3.657 ns) and the compact derivative
  (3.550 ns), against 3.5 ns. No trial brought the base under 3.596 ns.
- ``make signoff`` fails on the four builds' routed clock reports for these.
- Not tried: a tree rebuilt from the tree stage on, with its trunk driven
  from the pin's side through repeaters on both trunks and the pads set
  again on routed wires; for the revisions that is a new base layout.
- The ECO stage's own extraction stays lighter than sign-off's; its repair
  and the stage's clock pads are still judged on it.
