Faster grade, path classes and RTL restructuring
================================================

The faster grade starts from the metal-only revision's RTL at 100 MHz. This
record gives the worst setup paths of its first placement grouped by class, the
restructuring of each class that needed it, and the cell counts before and
after.

First placement
---------------

The metal-only RTL was synthesized with the grade's constraints (``make
fast_synth``, no fast/rtl.patch yet, commit 1092580) and placed in the base's
floorplan (``make fast_place``). ``make fast_path_classes_placed`` runs
scripts/path_classes.tcl on the placed database at ss_100C_1v60 with ideal
clocks and the placement's wire estimate, with the 5% OCV derate and 0.300 ns
of setup uncertainty. A class is the register family (or port) where a path
starts and the one where it ends. For its worst path the table gives the logic
depth in cells, the wire delay and the wire length.

The placement met the clock at +0.221 ns, with 10,170 endpoints in 589 classes.

=======  =====  =====  ======  ======  ====================================================================
Slack    Ends   Depth  Wire    Wire    Class
(ns)                   (ns)    (um)
=======  =====  =====  ======  ======  ====================================================================
+0.221   261    23     0.035   1,176   ``u_weight_gen.copy_k`` to ``u_weight_gen.weights``
+0.234   1      20     0.010   461     ``u_weight_gen.copy_y`` to ``product_cmy_top``
+0.249   58     19     0.006   335     ``u_weight_gen.product_cm`` to ``product_cmy``
+0.257   147    20     0.006   480     ``u_weight_gen.copy_y`` to ``product_cmy``
+0.259   256    9      0.026   769     ``u_weight_gen.weights`` to ``u_accum_tree.bit_sum``
+0.284   11     19     0.108   1,699   ``u_accum_tree.ink_pair`` to ``u_ink_limiter.allowance_q``
+0.297   32     19     0.276   3,889   ``pix_in_valid`` to ``u_cfg_cdc.read_data_q``
+0.305   8      23     0.019   681     ``u_locate_m.offset_q`` to ``u_locate_m.fraction_q``
+0.308   36     9      0.037   793     ``u_weight_gen.weights`` to ``u_accum_tree.first_bit_sum``
+0.319   14     28     0.005   958     ``u_config_regs`` breakpoints to ``u_locate_k.offset_q``
+0.321   8      14     0.301   4,630   ``pix_in_valid`` to ``g_bank[*].u_bank.web0_q``
+0.373   64     9      0.024   809     ``u_pixel_output.read_pointer`` to ``pix_out_data``
+0.400   32     15     0.284   4,346   ``pix_in_valid`` to ``g_bank[*].u_bank.wmask0_n_q``
+0.416   8      29     0.017   627     ``u_pixel_input.pixel`` to ``u_locate_m.offset_q``
+0.417   32     21     0.079   1,482   ``u_locate_m.interval_q`` to ``g_bank[*].u_bank.addr0_n_q``
+0.433   276    9      0.026   771     ``u_weight_gen.weights`` to ``u_accum_tree.bit_carry``
+0.439   8      30     0.083   3,626   ``u_pix_reset_sync.stage2`` to the banks' ``web0_q`` set pin
+0.484   9      24     0.006   451     ``u_accum_tree.total_sum`` to ``u_accum_tree.ink_pair``
+0.522   1      16     0.122   2,316   ``pix_in_valid`` to ``u_cfg_cdc.acknowledge``
+0.766   11     19     0.143   1,901   ``u_pixel_input.stage_q`` to ``u_ink_limiter.u_divider.remainder_q``
=======  =====  =====  ======  ======  ====================================================================

Placement closed every class, but with less than the 0.5 ns that this
floorplan has lost from placement to sign-off. The same RTL, routed with the
first clock tree and signed off (``signoff run signoff/colorsep_fast.toml
--only slack``), missed by 0.198 ns on 20 endpoints, every one in the
``pix_in_valid`` class: the pin is on the west edge, and the path crosses about
4 mm to bank 7's write clock gate through 14 cells after the input buffer, with
0.3 ns of wire. The register-to-register classes signed off at +0.164 ns and
better. The pixel output link kept +0.373 ns at placement against its 5.0 ns
budget outside the block, and the pixel input link's other paths +0.416 ns.

Restructuring
-------------

Every class under +0.5 ns at placement was restructured in the RTL, within the
20 cycles of latency and without a new stage. The changes are fast/rtl.patch on
the metal-only RTL, 65 hunks, each with a comment that names its class and the
figure that called for it.

===================================  ====================================================================
Class                                Change
===================================  ====================================================================
``pix_in_valid`` into the banks,     ``pixel_input`` holds "no pixel in the pipeline" a cycle ahead
the crossing and the registers       (``stages_empty_q``) and nine copies of the ready register. Every
                                     access term of ``config_regs``, the banks and ``cfg_cdc`` is formed
                                     from registered state as "due unless a pixel is accepted", and each
                                     bank clears it with its own accept in its last gate. ``busy`` and
                                     ``acknowledge`` are formed for both outcomes of the accept, which
                                     selects at the end. ``read_data_q`` loads only on read answers.
pixel output link                    The binary read pointer becomes a one-hot pointer in two copies
                                     (low and high half of the word) into an AND-OR select.
``pix_out_ready`` into the count     The count is formed for both values of ``pix_out_ready``.
locators, cycle 1                    The pixel value is subtracted from every breakpoint at once; each
                                     borrow is the compare, and the select picks the difference.
``ink_pair`` into the limiter        The sum and the headroom are formed two channels a cycle over
                                     cycles 9 to 12 (``sum_part_q``, ``headroom_part_q``).
``copy_y``, ``copy_k`` into the      Each product takes its own copy of the Y and K fractions and their
products and weights                 registered complements; a second copy of the C x M products feeds
                                     the low-Y products.
weights into the tree                Two copies of the weight registers, one for each ink of a cycle.
``total_sum`` into ``ink_pair``      The rounding constant joins stage 2's tree as a 17th row, in the
                                     slot that passes the first level unchanged.
===================================  ====================================================================

The placement of the restructured RTL in layout trial 9 (``make
fast_path_classes_placed``, with the data inputs' port buffers kept) met the
clock at +0.567 ns, with 11,292 endpoints in 688 classes; the table gives its
classes. The final layout, trial 10, moved only the read data registers and
placed at +0.583 ns.

=====================================================================  ==========  ==========
Class                                                                  First       After
=====================================================================  ==========  ==========
``copy_k`` (after: its copies and complements) to ``weights``          +0.221      +0.567
``copy_y`` to ``product_cmy``                                          +0.257      +0.635
``product_cm`` to ``product_cmy`` (after: the low-Y copy)              +0.249      +0.627
``weights`` to ``u_accum_tree.bit_sum``                                +0.259      +0.671
``weights`` to ``u_accum_tree.first_bit_sum``                          +0.308      +0.770
``ink_pair`` to ``u_ink_limiter.allowance_q``                          +0.284      +1.373
``pix_in_valid`` to ``u_cfg_cdc.read_data_q``                          +0.297      +1.376
``pix_in_valid`` to the banks' ``web0_q``                              +0.321      +1.287
``pix_in_valid`` to the banks' ``wmask0_n_q``                          +0.400      +1.481
``pix_in_valid`` to the banks' write clock gates                       +0.981      +1.567
``u_locate_*.offset_q`` to ``fraction_q``, worst locator               +0.305      +0.694 [#]_
breakpoints to ``u_locate_k.offset_q``                                 +0.319      +0.833 [#]_
``read_pointer`` (after: ``read_high``) to ``pix_out_data``            +0.373      +0.933
``u_pixel_input.pixel`` to ``u_locate_m.offset_q``                     +0.416      +1.074
``total_sum`` to ``ink_pair``                                          +0.484      +1.153
``u_pixel_input.stage_q`` to the divider's ``remainder_q``             +0.766      +0.966
``u_vertex_xbar.vertex_nodes`` to ``u_accum_tree.bit_sum``             +0.785      +0.641
=====================================================================  ==========  ==========

.. [#] Not changed in the RTL: the K locator's, +0.708 ns for C. After the
   clock tree the M locator's class reads +0.355 ns.
.. [#] Now the pixel, not the breakpoints, ends the worst path into
   ``offset_q``.

The crossbar's paths into the tree were not changed and lost about 0.14 ns,
since the tree's cells moved with the two weight copies. After the clock tree
the worst class was ``weights`` to ``bit_sum`` at +0.343 ns in trial 9 (+0.424 ns
in trial 10)
(``make fast_path_classes_post_cts``), within the -0.1 ns that detailed routing
may start from.

The divide step, the locators' cycle-2 multiply and the bank addresses were not
changed. The reset synchronizer's paths to the banks' set pins are left to the
layout.

Cell counts
-----------

``make fast_synth`` writes the cells by unit (scripts/cell_counts.tcl). The
first synthesis is the metal-only RTL with the grade's constraints; the second
is the restructured RTL.

=====================  ===============  ===============  ===============  ===============
Unit                   Cells, first     Flops, first     Cells, after     Flops, after
=====================  ===============  ===============  ===============  ===============
top level              2,464            0                2,081            0
each bank              200 to 207       121              201 to 214       121
``u_accum_tree``       11,815           690              12,065           690
``u_ahb_slave``        111              49               117              49
``u_cfg_cdc``          778              77               782              77
``u_config_regs``      725              592              725              592
``u_ink_limiter``      926              323              800              346
``u_locate_c``         723              37               723              37
``u_locate_k``         838              37               964              37
``u_locate_m``         731              37               740              37
``u_locate_y``         736              37               734              37
``u_pixel_input``      79               55               96               65
``u_pixel_output``     715              588              775              602
``u_vertex_xbar``      1,322            259              1,324            259
``u_weight_gen``       12,957           530              13,598           1,027
total                  36,549           4,281            37,184           4,825
cell area              369,731 um2                       376,945 um2
=====================  ===============  ===============  ===============  ===============

Function
--------

``make fast_compare`` runs the locked testbench's 12 runs on the metal-only RTL
and on the grade's, at the grade's period, and compares every output port at
every rising edge of both clocks: 12 runs, 1,524,633 edges equal. A copy whose
weight generator loads stage 2 one cycle late fails it in 11 of the 12 runs
(``make fast_compare_selftest``). The bench never makes a bus access meet an
accepted pixel in the same cycle, which is the case that the restructured access
terms decide, so ``make fast_compare_random`` drives both RTLs side by side with
random traffic, backpressure, resets of both domains and bus accesses timed to
meet accepted pixels: 8 seeds, 4,799,997 edges equal, 24,916 cycles in which an
access met an accept. A copy that starts an access beside an accepted pixel
fails it in all 8 seeds (``make fast_compare_random_selftest``).
