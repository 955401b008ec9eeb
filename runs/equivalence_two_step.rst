Final netlists proved in two steps
==================================

The direct proofs of each revision's final routed netlist against its RTL
ended without a verdict at their 1800 s budget in signoff_4. On the base, 140
compare points at the SRAM data inputs stayed undecided. On the channel
protection revision no relation between the registers was found. Each final
netlist is now proved the way a production flow does, in two steps through its
synthesized netlist, with the same equivalence checker.

Steps
-----

==================================  ==========================  ===============================  ================================
target                              reference                   netlist under proof              claim
==================================  ==========================  ===============================  ================================
``equivalence_synth``               base RTL (design.json)      build/synth/colorsep.v           from reset, registers free
``equivalence_final_synth``         build/synth/colorsep.v      build/layout/9_eco.v             register by register, any state
``eco_equivalence_synth``           patched RTL (eco/src)       build/eco/synth/colorsep.v       from reset, registers free
``eco_equivalence_final_synth``     build/eco/synth/colorsep.v  build/eco/layout/10_protect.v    register by register, any state
==================================  ==========================  ===============================  ================================

The first step of each revision is the proof that CI already makes of the
placed netlist, applied to the synthesis. It compares the netlist with the
RTL after both resets have been held for eight cycles, and the registers may
be merged or moved. The second step reads both netlists through the same
Liberty files and pairs every flop and clock gate of the synthesis with the
routed instance of the same name. The layout keeps the synthesis' names. The
scan swap changes a flop's cell but not its name, and the ECO gives every
spare flop that it takes the name of its register. All 4,372 registers of the
base's synthesis and all 4,380 of the revision's found their partner. A
wrong pair cannot make the proof pass, because every paired register's next
state and every output must then be equal as functions of the paired state
and the inputs.

Together the two steps tie the final netlist to the RTL. Step 2 shows that
the final netlist, started in the same state as the synthesis and with each
gate copy in its gate's state, stays in the same state and gives the same
outputs. Step 1 shows that the synthesis
behaves as the RTL after reset. The chain of the two is the project's argument and is
not checked by a tool.

Constants and mappings
----------------------

==============================  ==================================================================
constant or mapping             reason it is sound
==============================  ==================================================================
``scan_en`` held at 0           Functional mode, which sign-off's functional constraints also
                                hold (set_case_analysis). The shift path of every scan flop and
                                chain is covered by ``make scan_shift``. ``scan_mode`` is left
                                free in both steps.
``scan_out`` left out           Synthesis ties the port and the layout drives it from the chains'
                                ends, so it is no functional output. It is compared by the scan
                                shift simulation.
gate copies as their gate       The tree adds 256 copies (``u_icg_copy_N``) of 67 of the 100
                                clock gates, each fed its gate's enable, directly or through a
                                repair buffer. A copy is taken to power up as its gate. That
                                holds from the first low phase of the clock, when every copy's
                                latch takes the same enable, well inside the eight reset cycles
                                of step 1. A copy fed another gate's enable fails the proof
                                (below).
pulse and crossing rule off     The chains let a second flop read each synchronizer's first
                                stage (``u_cfg_cdc.u_pixel_up_sync.stage1`` feeds a scan data
                                pin). The two clocks are asynchronous. Glitches and crossings are
                                judged by sign-off's clock and crossing checks, as for the direct
                                proofs.
spare cells                     Their inputs are tied and their outputs open, so they give no
                                compare point. The 24 spare flops of the base and the 16 left on
                                the revision have no partner and no reader.
taps, fill and antenna diodes   Taps and fill have no pins and leave the copy. The 80 antenna
                                diodes of the base and 83 of the revision only load a net, and
                                the verdict counts them as let off.
buffers, resized cells, patch   Hold and repair buffers, scan_en's buffer tree, resized cells and
                                the ECO's patch cones are compared as logic and need no mapping.
==============================  ==================================================================

The base's second step was tried once without the rule on pulses and
crossings and once without the gate copies standing for their gate. Both
ended with exit 2, the first on the synchronizer stage that the chain reads
and the second on the 256 copies without a partner.

Runs on the release inputs
--------------------------

The inputs were copied from the clean-checkout build of release 3febeb1 into
a fresh build folder (both syntheses with their stage folders, the patched
sources, build/layout/9_eco.v and build/eco/layout/10_protect.v). The layout
databases were not copied, so make got ``-o`` for the two final netlists and
the three digest files of synthesis and the ECO sources, and ``make -n``
showed that nothing but the proof would run. The checker ran on 4 threads.

=================================  =========  ===========  ============  ========
target                             exit code  verdict      checker wall  make wall
=================================  =========  ===========  ============  ========
``equivalence_synth``              0          EQUIVALENT   13.0 s        14.9 s
``equivalence_final_synth``        0          EQUIVALENT   1.2 s         3.8 s
``eco_equivalence_synth``          0          EQUIVALENT   12.6 s        14.6 s
``eco_equivalence_final_synth``    0          EQUIVALENT   1.4 s         4.1 s
=================================  =========  ===========  ============  ========

Peak memory was 1.4 GB for a synthesis against its RTL and 0.3 GB for a
netlist pair. Step 2 compared 10,108 points on the base and 10,132 on the
revision, step 1 872 on each. No step stayed undecided, so no further attempt
was needed. The section Two-step proofs of the tool notes keeps the
checker's verdict lines of these runs and of those below.

Seen to fail
------------

Each step ran once more on a copy of its netlist under proof with one gate
changed, made with sed in build/mutants and named on make's command line,
for example::

    sed 's/^ sky130_fd_sc_hd__and2_1 _4067_ (/ sky130_fd_sc_hd__or2_1 _4067_ (/' \
        build/layout/9_eco.v > build/mutants/base/9_eco.v
    make equivalence_final_synth FINAL_PROOF_NETLIST=build/mutants/base/9_eco.v

==================================  ==================================================  =========  ==============  =========
target                              change                                              exit code  verdict         make wall
==================================  ==================================================  =========  ==============  =========
``equivalence_synth``               ``_4479_`` and2_1 to or2_1                          2          INCONCLUSIVE    1799 s
``equivalence_synth``               ``u_ink_limiter._0331_`` and2_1 to or2_1            2          INCONCLUSIVE    1215 s
``equivalence_final_synth``         ``_4067_`` and2_1 to or2_1                          2          INCONCLUSIVE    16 s
``equivalence_final_synth``         enable of ``g_bank[1]``'s data gate copy 1 taken    2          INCONCLUSIVE    14 s
                                    from ``g_bank[0]``'s data gate
``eco_equivalence_synth``           ``_5039_`` and2_1 to or2_1, in the patch cone       1          NOT EQUIVALENT  97 s
``eco_equivalence_final_synth``     ``eco_cell_100`` and2_1 to or2_1, in the patch      2          INCONCLUSIVE    9 s
                                    cone
==================================  ==================================================  =========  ==============  =========

The changed copies were named by ``SYNTH_PROOF_NETLIST``,
``FINAL_PROOF_NETLIST``, ``ECO_SYNTH_PROOF_NETLIST`` and
``ECO_FINAL_PROOF_NETLIST`` in the same order. Make stopped with an error in
every one of these runs. For each changed gate but the first, the checker
named that cell as the suspect. For the gate copy it named other cells as
suspects, but listed bank 1's ``din0_q`` among the eight points that differ. Between two netlists the checker ends a real
difference with exit 2 rather than 1, because it cannot follow a trace
through the gate copies, which have no partner. The base's synthesis with a
changed gate used up most or all of the budget before the checker gave up.
Only exit 0 passes, so each of these runs is a failure.

What stays open
---------------

The direct proofs, ``make equivalence_final`` and ``make eco_equivalence``,
still end without a verdict. They stay in ``make signoff``, and the two-step
proofs run there as project checks beside them. The chain of the two steps
is an argument, not a proof that one tool made. Neither step looks at scan
shift, at ``scan_out``, or at glitches on clocks and resets. Neither
``make signoff`` nor a sign-off run was made, only the four targets and the
runs with a changed gate. A faulty synthesis can hold ``make signoff`` for up to the
1800 s budget before the step fails.
