First full sign-off
===================

The whole sign-off ran once on a routed layout, however dirty, so that every
class of violation would be on the table. The layout came from the committed
scripts at 63ce69d (with the spare cells) through the tree repair, then through
a scratch copy of the routing stage that only warned on global-route overflow
(29 tracks on 26 edges after repair) and went on to detailed routing, the final
stage and the GDS. That copy is not part of the project. The router finished
with 0 violations and check_antennas with 0. The run took 32 minutes.

Verdict: SIGNOFF FAIL, 22 checks passed. Every check of the function group
passed: bench (16 items), coverage, mutants, gatesim (24 runs on both
netlists) and equiv. So did placement, macros, grid, antenna, routing, power,
ir, lvs, corners, parasitics, constrained, exceptions and sdc.

========================  =================================================================  ======================================================
Check                     Report line                                                        Cause and fix
========================  =================================================================  ======================================================
structure                 8 unread inputs not listed: ahb_hburst[0..2], ahb_hprot[0..3],     The slave ignores them by the interface. Listed under
                          ahb_htrans[0]                                                      [[allow]] with the reason.
crossings                 2564 crossings with no [[crossing]] entry                          The configuration crossing's schemes were not yet
                                                                                             listed. Synchroniser, qualified and reset entries
                                                                                             added; the check passed on the same layout (7 of 7).
rtl                       sync/hresetn: design.json says sync but hresetn resets only        hresetn is released synchronously but acts
                          asynchronously                                                     asynchronously at the flops; declared as such.
rtl                       106 of 4252 registers' next states differ, all in u_accum_tree     Synthesis re-splits the carry-save registers and keeps
                          (first_bit_sum, total_sum, total_carry, ink_pair)                  their totals. Listed under [[retimed]]; the
                                                                                             equivalence proof of the netlist against the RTL
                                                                                             covers the tree's outputs.
slack                     recovery/shift/ss: -2.768 ns, pix_rst_n to u_pix_reset_sync        The shift constraints gave the reset a 10 ns input
                                                                                             delay and bounded it by one pixel period. Now bounded
                                                                                             by the 40 ns shift period.
clocks                    slew/func/tt: 326.48 ps (at most 150), 2902 of 4296 pins over      Gate copies and stand-ins drove up to 24 registers.
                                                                                             Each now drives one clkbuf_16 beside it.
electrical                slew/ss: 262 pins over, worst u_accum_tree ... u_icg_copy_1/SCE    The gate copies' SCE pins hung unbuffered on the scan
                          3.039 ns (at most 1.5)                                             enable, which repair never saw under its case
                                                                                             analysis. Repaired with the case lifted.
electrical                slew/ff: 174 pins over, worst g_bank[1] ... addr1[5] 0.113 ns      Hold buffers (buf_1) had been put between the pin
                          (at most 0.04)                                                     inverters and the SRAM pins, and the inverters' own
                                                                                             inputs were slow. The wires are kept from repair and
                                                                                             each inverter gets a buf_12 at its input.
drc                       rule/npc.2: 6 markers                                              Each was an and2_0 beside another cell. and2_0 is kept
                                                                                             out of synthesis and repair, and tie cells keep a free
                                                                                             site on each side.
record                    runs/signoff.csv has no row                                        Recorded once a run is worth recording.
========================  =================================================================  ======================================================

Figures of the run: setup slack -2.768 ns (the shift recovery above), hold
slack +0.003 ns, power 67.1 mW on the sustained workload, 33,669 synthesized
cells, 417,810 um2 of placed cells, 2.84 m of wire. The SRAM views are typical
only, so every path and power figure through the macros is an estimate.
