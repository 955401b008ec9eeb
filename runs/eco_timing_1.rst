First timing ECO on the routed layout
=====================================

A full sign-off of 8_final found one setup miss and two hold misses, while the
final stage's own timing on its extracted wires read setup +0.510 ns and hold
+0.074 ns. A layout stage was added after the final one, flow/eco.tcl, which
repairs the routed database in place and routes only what changed. The GDS,
the routed clock report and the netlist checks now read its database, 9_eco.

Misses on 8_final
-----------------

Sign-off (5 % derate, 10 % on the SRAM, its own extraction):

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.067732 ns, pix_in_valid to u_cfg_cdc.read_data_q[31]$_DFFE_PP_/D; 1 of 9342 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.022438 ns, g_bank[0].u_bank.addr1_n_q[0]$_DFF_P_/Q to g_bank[0].u_bank.addr0_n_q[8]$_DFF_P_/SCD; 2 of 8503 endpoints miss
   fail hold/shift/ff_n40C_1v95: the same path

The setup path runs from the pixel input through the configuration read mux,
where a buf_6 (load_slew9086) drives 330 fF with a 1.0 ns edge. The hold path
is a scan link between two address registers of bank 0 whose clocks come from
different arms of the tree. Sign-off clocks the capturing register 0.16 ns
later than the flow did, 0.22 ns of it in the arm clk_arm_1_0_cell.

Why the flow read better
------------------------

The flow extracted with the platform's rules at both corners. Sign-off takes the
kit's rules from the calibre decks (maximum at ss, minimum at ff) and, before
extracting, gives the cut layers the kit's via resistances (mcon 9.3, via 4.5,
via2 and via3 3.41, via4 0.38 ohm). The platform's technology LEF gives the
cut layers no resistance, so the flow counted vias as free. On the arm net
above, sign-off's SPEF sums 351 ohm and the flow's 168 ohm for nearly the same
capacitance.

Slack on 8_final at the two failing endpoints, by extraction:

===========================================  ===============  =================
Extraction                                   setup, ss (ns)   hold, ff (ns)
===========================================  ===============  =================
platform rules (final stage)                 +0.510 (1)       +0.074 (1)
calibre rules by corner                      +0.256           +0.142
calibre rules by corner, kit via resistance  +0.151           +0.045
sign-off                                     -0.068           -0.022
===========================================  ===============  =================

(1) Worst over all endpoints, as the final stage reports it.

That left 0.22 ns of setup and 0.07 ns of hold between the two. Sign-off
derates by 5 %, and on the setup path it also saw a slower edge at the weak
buf_6 (1.02 ns against 0.83 ns), which the derate and the remaining
difference in extraction both feed. set_timing_derate changed no slack in the
layout session, so the stage covers the gap with its margins instead. After
the ECO the gap on that path is 0.06 ns (+0.429 here, +0.369 at sign-off).

The stage
---------

flow/eco.tcl reads 8_final.odb and times ss and ff in one session with
propagated clocks and the functional SDC read once. It sets the kit's via
resistances, extracts each corner with its calibre rules and reads each SPEF
for its corner. The clock nets (by signal type), the spare cells, the SRAM
address and mask nets and the SRAM pin buffers and their nets are set
dont_touch. Fill is removed and an incremental global route is opened. Then
repair_design, repair_timing -setup with a margin of 0.30 ns (no buffer
removal, no cell moves, no clock changes) and repair_timing -hold with a
margin of 0.10 ns. Every unchanged placed cell except the tie cells is locked
around detailed_placement. Ties stay free because the legalizer kept their
padding only while it could move them; with them locked, a new cell abutted
spare_limiter_tie_20 and check_placement failed. Wires are destroyed on every
net whose pins changed or moved, the global route is closed, detailed_route
runs, antennas are repaired and routed again if any remain, fill and supplies
follow, and 9_eco.odb and 9_eco.def are written. The checks and the timing
after repair run on a fresh extraction. 9_eco.spef is the ss file, which the
routed clock report reads.

The Makefile runs it as the layout stage eco, after final; FINAL now names
9_eco, so gds, clock_report_routed, scan_shift, xprop and reset_domains read
it. signoff/colorsep.toml reads 9_eco.def and 9_eco.gds. The stage took about
a minute on 8 threads.

The repair sized load_slew9086 on the setup path from buf_6 to buf_8, and
the hold buffer hold9043 on the failing scan link from clkbuf_2 to
clkdlybuf4s50_1. Comparing the components of the two DEFs, no cell that
kept its master moved.

Results
-------

.. code-block:: text

   repair                     1 cell sized up for setup, 506 hold buffers for 40 endpoints
   changed                    506 cells added, 14 resized, 6 of these moved, 0 removed; 875 nets rerouted
   detailed route             0 violations; 7 antenna faults on the new routes, 7 jumpers, 0 after
   drt::check_drc             0 violations
   check_antennas             0 net, 0 pin violations
   utilization                49.0 %
   wire                       2,910,714 um, 359,304 vias

===============================  =================  ==================  =========================
Figure                           8_final            9_eco               source
===============================  =================  ==================  =========================
setup, ss                        +0.151             +0.341              flow, calibre and vias
hold, ss                         +0.320             +0.408              flow, calibre and vias
hold, ff                         +0.008             +0.131 (2)          flow, calibre and vias
setup/func/ss_100C_1v60          -0.068             +0.325              sign-off
hold/func/ff_n40C_1v95           -0.022             +0.129              sign-off
hold/shift/ff_n40C_1v95          -0.022             +0.129              sign-off
read_data_q[31]/D, ss            -0.068             +0.369              sign-off
addr0_n_q[8]/SCD, ff             -0.022             +0.199              sign-off
cell area (um2)                  428,090            430,270             sign-off
===============================  =================  ==================  =========================

(2) On hclk, which was not repaired; pix_clk reads +0.153.

Sign-off on 9_eco
-----------------

``signoff run signoff/colorsep.toml --only
slack,electrical,routing,antenna,placement --out build/signoff_eco`` ran on
9_eco.def and 9_eco.gds, in 6.5 minutes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 106 s
   PASS  placement    4 of 4 items passed, 113 s
   PASS  electrical   19 of 19 items passed, 129 s
   PASS  slack        45 of 45 items passed, 130 s
   PASS  routing      6 of 6 items passed, 382 s
   figures: ... cell_area_um2=4.3027e+05 wire_length_um=2.9107e+06 period_ns=11.764 setup_slack_ns=0.32451 hold_slack_ns=0.12931
   SIGNOFF PARTIAL colorsep (not signed off): 5 passed; not run: lock, design, bench, ...

The worst setup is now u_cfg_cdc.read_data_q[9] from pix_in_valid at ss
(+0.325 ns), which the repair left alone at +0.341 ns here. The worst hold is
u_ahb_slave.write from ahb_hwrite at ff (+0.129 ns) on hclk, and on pix_clk
u_pixel_output.g_entry[0].value[21] (+0.146 ns).

What failed or was not run
--------------------------

* make clock_report_routed fails on 9_eco: pix_clk insertion 3.682 ns at
  u_vertex_xbar.vertex_nodes[207], against the 3.5 ns limit (skew 0.501 ns,
  met). The ECO left the tree alone. The clock report now reads the ss SPEF
  with the calibre rules and via resistances, where 8_final's SPEF had the
  platform's rules. On 8_final with the same extraction the script reads 3.685
  ns, so the miss was there before and the final stage's SPEF hid it (3.416 ns).
  The same report lists the 176 SRAM address and mask pins at 0.044 to
  0.047 ns at ss, as before. Those are already listed as a known limit.
* Sign-off was run only with slack, electrical, routing, antenna and
  placement. DRC, LVS, the clock checks and the netlist simulations were not
  run on 9_eco, nor were scan_shift, xprop and reset_domains.
* The final stage still extracts with the platform's rules and no via
  resistance, so its figures stay optimistic. The repair stages before routing
  were not changed.
