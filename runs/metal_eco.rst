Metal-only revision stage
=========================

The stage (flow/metal_eco.tcl) applies metal/patch.tcl to the channel
protection revision's final database, 10_protect, of release 1.1. Each run
below is one ``make metal_layout`` at 8 threads on that same database, judged
on the stage's own extraction at ss and ff. A run takes about 90 s, most of it
extraction and timing. Every path through the SRAMs rests on their
typical-only view.

Where the change goes
---------------------

The channel protection revision's final netlist was read and its sign-off
database timed at ss before the patch was written. The decoded register write
(the nand3 ``_4765_`` and the buf_12 ``rebuffer2355`` after it) drives the
answer and ``cfg_done``, the HOLD strobe, PROTECT's strobe and all the
clock-gate enables, and the answer side of it is the revision's worst path
(+0.067 ns). The config group's spares lie 130 to 220 um from that nand3, so a
gate at its output would have loaded the worst path with that wire. The enables
had 1.41 to 2.61 ns of setup slack at their clock gates and PROTECT's flops
0.39 ns, so the enables take LOCK after ``rebuffer2355`` and PROTECT takes it
on its offset decode, which had 2.67 ns. A three-valued simulation of the
address decode over all 4,096 register offsets found the nets that select
offsets 0x00 and 0x14, and for each net in register data bits 0 and 1 whether
forcing it at those offsets sets the bit; the patch enters REVISION and LOCK
at such nets ahead of the answer term.

Runs
----

===  ==============================================================  ===  =====  ==========  =========  ======
run  change                                                          DRC  moved  WNS (ns)    hold (ns)  proof
===  ==============================================================  ===  =====  ==========  =========  ======
1    every other net held                                            12   0      (no RC)
2    nets within 2 um of a changed cell free, keep-outs beside the   0    154    slew fails
     tree as in the channel protection ECO
3    no keep-outs; bit 0 through a mux behind _0105_, LOCK set from  0    52     +0.082      +0.124
     the CTRL decode and write data
4    the enable gate as one mux2 instead of a nor2 and an inverter   0    52     -0.179      +0.124
5    nor2 and inverter again, NODES takes LOCK on its decode         0    42     +0.082      +0.124     fails
6    REVISION enters bit 0 at _0105_'s A2, where the table data      0    53     +0.093      +0.124     passes
     select still rules
7    run 6 with double spacing on met3 and met4 for the changed      0    157    +0.082      +0.124
     nets
===  ==============================================================  ===  =====  ==========  =========  ======

DRC is the router's count at the end of detailed routing, moved the nets
outside the change that the router routed again (each within 2 um of a changed
cell), WNS setup at ss on every group and hold the worse of ss and ff, both on
the stage's extraction; the worst setup path of runs 3, 5 and 7 is an
unchanged limiter path. The proof is ``make metal_equivalence_final_synth``.
No run added, removed, resized or moved a cell.

Diagnosis
---------

Run 1 held every net but the changed ones, and the router left 12 shorts and
spacing faults between the three nets of each of two small spare gates, whose
pins it could not reach past the held wires around them. Run 2 freed the nets
within 2 um of every changed cell and routed clean, but the keep-outs that the
channel protection ECO puts beside the tree's met3 and met4 wires now covered
held wires, which the router counted as 9,536 faults and tried to mend by
moving 154 free nets. It also showed two weak drivers sent to the spare group,
130 to 150 um away::

   u_cfg_cdc._0835_/Y                      1.49    2.69   -1.20 (VIOLATED)
   u_config_regs._0132_/Y                  1.47    2.45   -0.97 (VIOLATED)

Run 3 dropped the keep-outs, since with every other net held they only move
free nets, took bit 0 from a point near the spares and set LOCK from the CTRL
decode and write data near the spares rather than from the HOLD strobe. The
move of the eight enables from ``net2355`` to ``rebuffer2356`` left the second
copy of NODES's clock gate at +0.090 ns, and run 4's mux2, slower than the nor2
and inverter at that load (1.108 ns falling into 0.040 pF), took it to -0.179
ns. Run 5 left NODES's enable on the fast net and gated its offset decode
instead. Its proof found one differing point, ``u_cfg_cdc.read_data_q[0]``:
the mux forced bit 0 at offset 0x14 even while the table data select held
``_0105_`` low, so a table access to word 5 of bank 0 would have read 1 there.
Run 6 puts REVISION on ``_0105_``'s A2 input, under that select, and the proof
passes. Run 7 tried a double-spacing rule on met3 and met4 for the changed nets,
to keep them a track off the tree without keep-outs; it moved 157 nets and left
timing and the tree as they were, so it was not kept. A further trial put the
channel protection ECO's keep-outs back in 10 um pieces, leaving out each
piece that another net's met3 or met4 wire crossed (127 of 15,706). The router
still counted 26,926 faults against the keep-outs and moved 134 nets, so the
stage keeps none.

Run 6 is the revision's layout. Against the channel protection revision its
pix_clk insertion reads 3.443 ns (3.423 before) and its skew 0.399 ns (0.394),
with every clock and SRAM pin wire equal shape for shape (``make
metal_clock_wires``), and the worst tree pin reads 0.728 ns at ss against the
clock-path limit of 0.75 ns. The 20 ps come from new wires beside the tree,
which run 2's keep-outs would have kept a track away. Its sign-off trial (all
but the source checks) passed every check but frozen, with setup +0.055 ns at
ss (``pix_in_valid`` to ``u_cfg_cdc.read_data_q[1]``) and hold +0.121 ns:

.. code-block:: text

   FAIL  frozen       7 of 10 items passed, 312 s
           fail clock_tree: 1 changes: spare_config_31 (removed)
           fail layer/li1: 44 changes: _0410_ (L1M1_PR new at 402.965 957.95), ...
           fail listed: 1 frozen.except names that match no change: spare_config_24

The first and last came from an except that named the wrong spare flop. The
li1 entry counts every li1-to-met1 contact as li1, so it fails on the contacts
that any metal-only change makes on the spares' pins. The XOR of the two GDS
files finds li1 equal and only mcon, met1 to met4 and via to via3 changed
(runs/mask_xor.rst), and the item stands in signoff/pending.
