Flow and sign-off timing on the base layout
===========================================

The ECO stage (flow/eco.tcl) repairs setup with a margin of 0.30 ns and hold
with 0.10 ns, because sign-off had read the paths that failed on the earlier
routed layout about 0.22 ns (setup) and 0.07 ns (hold) worse than the stage's
own timing. The worst paths of the signed-off base layout were re-timed in both
set-ups to find where they part.

The base is 9_eco as built at commit db26e3c. ``git log`` shows that no commit
between db26e3c and 4bb23cf, which recorded the sign-off run, touched flow/, constraints/ or
tools/. build/layout has been rebuilt from a later commit since, so the runs
after that read sign-off's copy of the base DEF, whose SHA-256 (0176b04a...) is
the one that sign-off recorded for 9_eco.def. All the runs and scripts of this record are in
build/correlation.

What was compared
-----------------

Flow set-up
   The lines of flow/eco.tcl up to its first timing report. That is both
   corners in one session (ss and ff cell Liberty, the layout's SRAM view),
   the functional SDC, propagated clocks, the kit's via resistance, the
   router's extraction with the calibre maximum and minimum rules, and each
   SPEF read for its own corner. This session gave the stage's own figures after
   repair (setup +0.475 ns, hold +0.130 ns).

Sign-off set-up
   The set-up lines of sign-off's generated timing script, run in OpenROAD.
   That is one corner per session, the kit's SRAM view, sign-off's own
   export and OpenRCX extraction, the SPEF read before and again after the
   SDC, on-chip variation analysis, recovery, removal and clock gating checks.
   It gave sign-off's figures exactly.

The two were then crossed, each timer on the other's SPEF and the SDC read
before or after the wires. Beside the four paths below, the slack of every
functional endpoint in sign-off's sta.tsv was compared with the flow's. Derates
(5 % on cells and wires, 10 % on the SRAM) apply in both. Removing them moves
the setup path below from +0.475 to +1.059 ns in the flow session, so the
remark in the record of the first timing ECO that set_timing_derate changed
no slack does not hold here. Uncertainty, CRPR (none on port paths, 31.2
against 31.5 ps on a register hold path) and the libraries agree, and so do
the library setup and hold times wherever the slews agree.

The worst paths
---------------

Worst setup, ss, from ``pix_in_valid`` to ``u_cfg_cdc.read_data_q[13]$_DFFE_PP_/D``
(times in ns):

.. code-block:: text

                                       flow/eco.tcl           sign-off
   port budget counted from            u_weight_gen.          u_config_regs.g_breakpoint[6].
                                       product_cmy[1][21]     g_byte[3].g_stored.value[7]
   clock at that register, late         3.4349                 3.3963
   input external delay                 4.4000                 4.4000
   pix_in_valid to D                    5.5549                 5.6039
   data arrival                        13.3898                13.4002
   clock at the capture register       14.7201                14.7442
   clock uncertainty                   -0.3530                -0.3530
   clock reconvergence pessimism        0.0000                 0.0000
   library setup time                  -0.5025 (slew 0.199)   -0.5122 (slew 0.221)
   slack                               +0.4749                +0.4788

Worst hold, ff, from ``ahb_hwrite`` to ``u_ahb_slave.write$_DFFE_PP_/D``:

.. code-block:: text

                                       flow/eco.tcl           sign-off
   port budget counted from            u_ahb_slave.           u_cfg_cdc.
                                       address[14]            write_data_q[17]
   clock at that register, early        0.2825                 0.2883
   ahb_hwrite to D                      0.1733                 0.1721
   clock at the capture register        0.3143                 0.3194
   clock uncertainty                   +0.0500                +0.0500
   library hold time                   -0.0383                -0.0382
   slack                               +0.1297                +0.1293

At ss the worst early check is the removal from ``hresetn`` to
``u_ahb_slave.hresp_q$_DFFE_PP0P_/RESET_B`` (+0.4050 flow, +0.3956 sign-off)
and the worst hold check is ``scan_in[8]`` to
``u_ahb_slave.hreadyout_q$_DFFE_PP1P_/SCD`` (+0.4746, +0.4671). All four are
port paths, and on each the two set-ups count the port budget from a
different register.

Slack of the four paths by set-up (ns):

=========  ==================  ===========  =========  =======  ==========  =======
Timer      Wires               SDC read     Setup ss   Hold ff  Removal ss  Hold ss
=========  ==================  ===========  =========  =======  ==========  =======
router     router's SPEF       before SPEF  +0.4749    +0.1297  +0.4050     +0.4746
router     sign-off's SPEF     before SPEF  +0.3554    +0.1284  +0.3936     +0.4648
router     sign-off's SPEF     after SPEF   +0.4817    +0.1292  +0.3959     +0.4671
router     router's SPEF       after SPEF   +0.5924    +0.1311  +0.4080     +0.4776
OpenSTA    router's SPEF       after SPEF   +0.5958    +0.1307  +0.4076     +0.4776
OpenSTA    sign-off's SPEF     after SPEF   +0.4788    +0.1293  +0.3956     +0.4671
=========  ==================  ===========  =========  =======  ==========  =======

The first row is flow/eco.tcl today, the fourth is the proposed fix and the
last is sign-off. On the same wires, with the SDC read after them, the two
timers agree within 3.4 ps on these paths, and in the third row the flow
reads no functional endpoint more than 4.7 ps better than sign-off.
Today's close match on the setup path is two errors of about 0.12 ns that
cancel.

Causes
------

The port budget's reference register. The SDC counts every port delay from
the register nearest the mean clock arrival (``at_mean_arrival``), and that
register is picked once, when the SDC is read. flow/eco.tcl reads the SDC on
lines 17 to 19, before its extraction, so the pick is made on an unloaded
tree. There the mean pix_clk arrival at ss is 1.98 ns, against 3.16 ns on the
extracted wires, and the register picked sits 0.12 ns later than the one
picked on the wires. Sign-off reads its SPEF before the SDC. With the same
SPEF and only this order changed, the flow's slack moves by -0.13 to +0.11 ns
at 459 setup endpoints at ss, and by -0.21 to +0.11 ns (ss) and -0.08 to
+0.04 ns (ff) at hold endpoints, all on ports and the paths from them. The
flow reads pixel inputs pessimistically for setup and optimistically for
hold, and outputs the other way round. The flow then picks one register for
both corners and sign-off one per corner, which costs no more than 5 ps.

The extraction. With the same rules file and via resistances, the router's
extraction gives nets over 50 fF a median 0.99 and a tenth percentile 0.93
of sign-off's capacitance at ss (0.97 and 0.91 at ff). The clock trunk, arm
and sector nets get 7 to 15 % less, and long data nets up to 17 % less.
Short nets under 5 fF get a median 28 % more, and resistance is about 3 %
lower. The router counts 40 % of the capacitance as coupling against
sign-off's 47 %. With the SDC read after the wires, this leaves the flow
0.114 ns optimistic on the setup path above, and up to 0.27 ns at other
endpoints. Those paths cross the die on long nets, for example
``u_pixel_input.stage_q[4]`` to the bank clock gate enables and
``u_cfg_cdc.write_data_q`` to the bank ``din0_q`` registers. Many register
paths read pessimistic instead, by up to 0.30 ns, most of them in the weight
generator and the output buffer. None
of the router's extraction options tried (coupling threshold, search
reach and context depth, older engine versions, the legacy engine) moved the
long-net capacitance toward sign-off's. No setting in flow/ causes this part.

The fix
-------

In flow/eco.tcl, read the constraints once the first extraction is in. Lines
17 to 19 go:

.. code-block:: tcl

   set ::clock_tree_built 1
   read_sdc $::env(SDC_FILE)
   set_propagated_clock [all_clocks]

and the block below goes between ``extract_corners $corner_rules
$report_stem.before`` and ``report_timing_summary "before repair"``:

.. code-block:: tcl

   # Constraints on extracted wires
   # The port budgets count from the register nearest the mean clock arrival,
   # which the SDC picks when it is read. Read before the wires, it picked a
   # register 0.12 ns late at ss, so it is read here, as sign-off reads it.
   set ::clock_tree_built 1
   read_sdc $::env(SDC_FILE)
   set_propagated_clock [all_clocks]

Nothing between the two places needs the constraints, and the SDC is still
read once. The extraction after repair keeps the register picked before it,
which moves little because the tree is kept from repair. These lines ran
in a copy of the stage's set-up on the base layout (fourth row above), not the
whole stage with repair and routing.

Remaining gap and margins
-------------------------

Largest amount by which the flow reads better than sign-off (ns). "Near"
means endpoints under 1.5 ns of setup slack or 0.6 ns (ss) or 0.3 ns (ff) of
hold slack at sign-off:

==============================  ==========  ==========  ==========  ==========  ==========  ==========
Flow set-up                     Setup ss    Near        Hold ss     Near        Hold ff     Near
==============================  ==========  ==========  ==========  ==========  ==========  ==========
flow/eco.tcl today              0.268       0.117       0.172       0.065       0.056       0.056
with the fix                    0.268       0.234       0.172       0.015       0.046       0.046
with the fix, sign-off's SPEF   0.005       0.005       0.004       0.000       0.001       0.001
==============================  ==========  ==========  ==========  ==========  ==========  ==========

With the fix the flow reads the four paths within 3 ps of sign-off on the same
wires. On its own wires it still reads the setup path 0.114 ns better than
sign-off, and the hold paths within 1.8 ps (ff) and 12 ps (ss).

The setup margin should stay at 0.30 ns. It covers the 0.27 ns that the
extraction leaves on long nets at ss, and after the fix the pixel input paths
no longer get the 0.12 ns of cover that the late reference register gave them
by chance. The hold margin can come down to 0.07 ns. The largest hold gap at
ff on this layout is 0.046 ns, on the scan link into
``g_bank[4].u_bank.din0_q[26]``, whose capture clock sign-off reads 0.075 ns
later on its arm nets. The earlier layout's failing scan link, a register path
that the reference register does not reach, showed 0.067 ns. Hold gaps over
0.05 ns at ss (up to 0.17 ns) fall only on paths with 0.73 ns or more of slack
at sign-off.

Not checked
-----------

* Shift mode and the tt corner were not compared.
* The earlier layout (2254db4), on which the 0.22 and 0.07 ns were read, is
  no longer built, so the split of those two figures between the two causes
  was not measured.
* flow/route.tcl and flow/final.tcl also read the SDC with the tree marked as
  built before they have wires, so their port budgets may start from the
  wrong register too. They were not re-timed.
* Where sign-off reads better than the flow on the same wires, the cause was
  not found. That is the hrdata_q paths from ``u_cfg_cdc.request`` under their
  ``set_max_delay -ignore_clock_latency`` (5.5 ns) and output hold at
  ``pix_out_data``, ``scan_out`` and ``pix_in_ready`` (up to 0.32 ns at ss,
  0.12 ns at ff). They make the flow pessimistic, never optimistic.
* Every path through the SRAMs rests on their typical-only view.

After the fix
-------------

The fix went into flow/eco.tcl at commit 3d188ee (the constraints read after
the extraction, hold margin 0.07 ns, setup margin kept at 0.30 ns), and the
base was rebuilt and signed off with it (Sign-off of the base with the new pin
drivers). The channel protection ECO stage reads its constraints the same way.

=====================================  ============  ============
worst slack at ss and ff               flow          sign-off
=====================================  ============  ============
base setup, ss                         +0.423 ns     +0.396 ns
base hold, ff                          +0.124 ns     +0.122 ns
revision setup, ss                     +0.100 ns     +0.113 ns
revision hold, ff                      +0.124 ns     +0.121 ns
=====================================  ============  ============

The gap on the base's worst setup path is now 27 ps, and sign-off read the
revision's worst path 13 ps better than the flow.

