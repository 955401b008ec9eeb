Runs
====

Each row is a run that decided something, with the record that explains it.
WNS and TNS are setup at ss_100C_1v60 on ``pix_clk``, hold is the worse of ss
and ff where both were timed, and overflow is global-route overflow in tracks
on gcell edges. Figures before extraction come from placement or global-route
estimates, and every path through the SRAMs rests on their typical-only view.

==========================  ============================  ============  =========  ==========  ============  ============  ===========
Record                      Stage reached                 WNS (ns)      TNS (ns)   Hold (ns)   Overflow      DRC           Cells (um2)
==========================  ============================  ============  =========  ==========  ============  ============  ===========
synthesis_1                 synthesis                     met (est.)                                                       344,850
layout_trial_1              trial clock tree              -4.312        -419.0     -0.125                                  334,960
placement_timing_1          placement with repair         +0.853        0          +0.028                                  394,284
divide_step                 placement, both dividers      +0.928        0                                                  
clock_tree_trial_2          clock tree, before repair     -6.005                   -2.943
clock_tree_trial_3          repair after the tree         +0.708        0          +0.086
clock_tree_trial_4          repair after the tree         +0.649        0          +0.064
route_1                     global route                  -1.00                                13 to 15
route_2                     global route                                                       13 / 11
route_3                     global route after repair     +0.421        0          +0.053      3 / 3
signoff_1                   GDS, full sign-off            -2.768 (1)    -5.535     +0.003      29 / 26 (2)   0 router,     417,810
                                                                                                             6 npc.2
route_4                     GDS, extracted                +0.472        0          +0.061      0             0 router      418,618
clock_tree_trial_5          repair after the tree         +0.960        0          +0.060
signoff_2 (2254db4)         GDS, full sign-off            -0.068        -0.068     -0.022      0             0             428,087
eco_timing_1                GDS, ECO, sign-off slack      +0.325        0          +0.129                    0 router      430,270
signoff_2 (4f5a5b4)         GDS, full sign-off, PASS      +0.325        0          +0.129      0             0             430,266
clock_tree_trial_6          GDS, ECO (flow's figures)     +0.475        0          +0.130      0             0 router
signoff_3 (db26e3c)         make signoff, PASS            +0.479        0          +0.129      0             0             434,541
sram_pin_drivers            GDS, flow's figures           +0.423        0          +0.124      0             0 router
eco_protect run 1           ECO stage, routed             -0.675        -8.110     +0.088                    0 router
eco_protect run 9           ECO stage, routed             +0.020        0          +0.123                    0 router
eco_protect run 11          ECO stage, full sign-off      +0.113        0          +0.121                    0             434,429
eco_protect run 13          ECO stage, full sign-off      +0.067        0          +0.121                    0             434,415
clock_tree_trial_7 run 7    GDS, sign-off timing only     +0.675        0          +0.118                    2 slew (4)
signoff_4 (3febeb1) base     make signoff, PASS            +0.396        0          +0.122      0             0             432,378
signoff_4 (3febeb1) eco      make signoff, PASS (3)        +0.113        0          +0.121      0             0             434,429
signoff_5 (89aa8d6) base     make signoff, PASS (5)        +0.396        0          +0.122      0             0             432,378
signoff_5 (89aa8d6) eco      make signoff, PASS (5)        +0.067        0          +0.121      0             0             434,415
metal_eco run 1             metal-only stage, routed                                                         12 router
metal_eco run 6             metal-only stage, routed      +0.093        0          +0.124                    0 router
metal_eco run 6             sign-off trial (6)            +0.055        0          +0.121                    0             434,415
signoff_6 (afa50a3) base     make signoff, PASS (8)        +0.396        0          +0.122      0             0             432,378
signoff_6 (afa50a3) eco      make signoff, PASS (8)        +0.067        0          +0.121      0             0             434,415
signoff_6 (afa50a3) metal    make signoff, OPEN (7)        +0.055        0          +0.121      0             0             434,415
signoff_7 (1ec8f21) metal    sign-off, --release, PASS     +0.055        0          +0.121      0             0             434,415
compact_layout trial         first placement, repair       +0.878        0          +0.142
compact_layout run 5         repair after the tree         +0.553        0          +0.070
compact_layout               GDS, ECO (flow's figures)     +0.302        0          +0.117      0             0 router
compact_layout               sign-off, PASS                +0.343        0          +0.113      0             0             449,317
signoff_8 (77bf89d) base    make signoff, release, PASS   +0.396        0          +0.122      0             0             432,378
signoff_8 (77bf89d) eco      make signoff, release, PASS   +0.067        0          +0.121      0             0             434,415
signoff_8 (77bf89d) metal    make signoff, release, PASS   +0.055        0          +0.121      0             0             434,415
signoff_8 77bf89d compact    make signoff, release, PASS   +0.343        0          +0.113      0             0             449,317
fast_rtl first placement     placement with repair         +0.221        0                                                  469,324 (9)
fast_layout trial 1          sign-off, slack only          -0.198        -0.956     +0.126
fast_layout trial 8          sign-off, FAIL (10)           +0.219        0          +0.121      0             0             478,390
fast_layout trial 10         sign-off, OPEN (11)           +0.313        0          +0.114      0                           475,692
signoff_9 (4967abc) base    make signoff, release, PASS   +0.396        0          +0.122      0             0             432,378
signoff_9 (4967abc) eco     make signoff, release, PASS   +0.067        0          +0.121      0             0             434,415
signoff_9 (4967abc) metal   make signoff, release, PASS   +0.055        0          +0.121      0             0             434,415
signoff_9 4967abc compact   make signoff, release, PASS   +0.343        0          +0.113      0             0             449,317
signoff_9 (4967abc) fast    release run, FAIL (12)        +0.313        0          +0.114      0             0             475,692
signoff_10 (9630341) base   make signoff, release, PASS   +0.396        0          +0.122      0             0             432,378
signoff_10 (9630341) eco    make signoff, release, PASS   +0.067        0          +0.121      0             0             434,415
signoff_10 (9630341) metal  make signoff, release, PASS   +0.055        0          +0.121      0             0             434,415
signoff_10 9630341 compact  make signoff, release, PASS   +0.343        0          +0.113      0             0             449,317
signoff_10 (9630341) fast   make signoff, release, PASS   +0.313        0          +0.114      0             0             475,692
lp_layout 1                  ECO stage (flow's figures)    +0.740        0          +0.126      0             0 router
lp_layout 2                  sign-off, FAIL (13)           +0.428        0          +0.123      0             0             449,260
lp_layout 3                  sign-off, --record, PASS      +0.720        0          +0.115      0             0             447,683
lp_signoff (b0ebe84)         sign-off, --release, PASS     +0.720        0          +0.115      0             0             447,683
lp_signoff (19fba67)         make signoff, metal and lp    +0.720        0          +0.115      0             0             447,683
                             only, release, PASS (15)
signoff_11 (42214b5) base   make signoff, release, PASS   +0.396        0          +0.122      0             0             432,378
signoff_11 (42214b5) eco    make signoff, release, PASS   +0.067        0          +0.121      0             0             434,415
signoff_11 (42214b5) metal  make signoff, release, PASS   +0.055        0          +0.121      0             0             434,415
signoff_11 42214b5 compact  make signoff, release, PASS   +0.343        0          +0.113      0             0             449,317
signoff_11 (42214b5) fast   make signoff, release, PASS   +0.313        0          +0.114      0             0             475,692
signoff_11 (42214b5) lp     make signoff, release, PASS   +0.720        0          +0.115      0             0             447,683
reset_minimum (6dc7d0f)     make signoff, six PASS (16)
clock_slew_signoff_wires    make signoff, six PASS (17)
clock_limits_signoff 1      --only electrical,timing      +0.477        0          +0.113      0
                            compact, five trunks (18)
clock_limits_signoff 2      --only electrical,timing      +0.269        0          +0.123      0
                            base, five trunks (19)
clock_limits_signoff 3      channel protection ECO on     -0.135                   +0.130
                            five trunks (flow) (20)
clock_limits_signoff        make signoff at 2f06fcb,      +0.477        0          +0.113      0             0             445,763
                            compact, six PASS (21)
clock_slew_eco_tree 1       ECO stage, channel            -0.063        -0.179     +0.123
                            protection, latest pads (22)
clock_slew_eco_tree 2       --only electrical,timing      +0.414        0          +0.122      0
                            base, pads judged (23)
clock_slew_eco_tree         make signoff at 69ab3e9,      +0.414        0          +0.122      0             0             431,837
                            base, PASS (24)
clock_slew_eco_tree         make signoff at 69ab3e9,      +0.198        0          +0.123      0             0             433,874
                            eco, PASS (24)
clock_slew_eco_tree         make signoff at 69ab3e9,      +0.161        0          +0.123      0             0             433,874
                            metal, PASS (24)
==========================  ============================  ============  =========  ==========  ============  ============  ===========

(1) A recovery check in shift mode; functional setup passed at every corner.
(2) Routed on purpose past the overflow to see every class of violation.
(3) Sign-off passed; the project's clock insertion check missed by 15 ps, and
    the proofs of both final netlists gave no verdict (signoff_4).
(4) Two pins at 1.519 ns of slew against 1.5 ns in sign-off's electrical
    check; the tree of this run is not in the flow.
(5) Sign-off and every project check passed but the direct proofs of both
    final netlists, which gave no verdict; the two-step proofs passed
    (signoff_5).
(6) Every check but the source checks; all passed but frozen, on the
    configuration's li1 entry, which counts every new contact to a cell pin
    (metal_eco).
(7) Sign-off open only on the configuration's frozen li1 entry, which asked
    sign-off to forbid every new contact on a cell pin; every project check
    passed but the direct proof (signoff_6). Release 1.2.1 took li1 out of the
    frozen layers (signoff_7).
(8) Sign-off and every project check passed but the direct proof of the
    final netlist, which gave no verdict; the two-step proof passed
    (signoff_6).
(9) The faster grade, metal-only RTL at 10 ns; cell area at the placement.
(10) Port buffer of ``pix_in_valid`` missing, one gate-level run of the locked
     testbench (listed), no record row yet.
(11) Every group but drc and lvs, with --record; open on one gate-level run of
     the locked testbench on both netlists (signoff/pending).
(12) Every check passed but gatesim, on the two listed gate-level runs of the
     locked testbench; DRC and LVS clean on the final layout (signoff_9).
(13) Slew and capacitance on three read mux inputs of ``cfg_cdc`` that the
     ECO stage rerouted round the south margin, and no record row yet.
(14) The release bars on the --record run's layout, in a folder of its own
     (lp_signoff).
(15) A rehearsal of the parallel make signoff in a clean clone: all six parts
     built, the five released DEF files equal to release 1.4.1's, the
     metal-only revision and the stepping signed off with their checks; the
     two direct proofs gave no verdict (lp_signoff).
(16) make signoff with the release bars in a clean clone, every pixel reset of
     the tests at its 100 ns minimum: all six builds PASS, with the figures and
     layouts of signoff_11 (reset_minimum).
(17) make signoff with --record in a clean clone of 65261d7: all six builds
     PASS; the compact derivative's tree arm moved, the other five layouts
     those of signoff_11; the routed clock reports, now on sign-off's wires,
     fail on four builds (clock_slew_signoff_wires).
(18) The compact derivative's tree on five trunks in a scratch build; its
     routed clock report on that run's wires passed both modes, 3.350 ns and
     0.639 ns (clock_limits_signoff).
(19) The base's tree on five trunks in a scratch build; its routed clock
     report passed, 3.447 ns and 0.682 ns, but the channel protection ECO did
     not close on that layout (clock_limits_signoff).
(20) The ECO stage's own figures after its second route, with a trial rule
     that routes again the nets lying over a pin of a rerouted net; 2.90 ns of
     slew on one detoured net; not taken (clock_limits_signoff).
(21) make signoff with --record in a clean clone of 2f06fcb: all six builds
     PASS, 93 passed and 10 failed, all ten in signoff/pending; the base's and
     both revisions' routed clock reports fail, so those three builds are not
     signed off (clock_limits_signoff).
(22) The ECO stage's own figures for the channel protection revision on the
     base with the root buffer, where pads left the tree only while the latest
     sink was behind one; not taken (clock_slew_eco_tree).
(23) The base with the root buffer, the moved trunk inverter and the pads
     judged again on routed wires, in a scratch build; its routed clock report
     met the clock-path limit (0.700 ns) and missed insertion (3.596 ns)
     (clock_slew_eco_tree).
(24) make signoff with --record in a clean clone of 69ab3e9, the base and both
     revisions signed off by the command (SIGNOFF PASS), all six builds made
     again; the three routed clock reports meet the clock-path limit and fail
     on insertion, so those builds are not signed off (clock_slew_eco_tree).

``scan_and_xprop``, ``spare_cells``, ``mutants_1``, ``flow_signoff_correlation``,
``equivalence_two_step``, ``handoff_sdc``, ``mask_xor``, ``spare_map``,
``bench_unwritten``, ``config_mutant``, ``lp_rtl`` and ``crossing_bounds``
record checks and comparisons rather than layouts. The compact_layout rows are
the compact derivative, the fast_rtl and fast_layout rows the faster grade, and
the lp_layout and lp_signoff rows the power recovery stepping. The eco_protect rows are the channel protection revision, judged on
the ECO stage's own extraction except where sign-off is named. ``releases``
gives each release with its commit and the sign-off run that made it, newest
first.
