Fifth clock tree, clock pin slew and scan enable
================================================

The first sign-off run on a routed layout found three electrical faults in
the clock tree and the repair stages. Two of them were fixed in the tree and
the repair after it, and the SRAM address and mask wires were kept free of
repair. All figures below come from the make flow through the repair stage
(make post_cts clock_report), on placement estimates, so routing and
extraction are still to come. Insertion and skew are at ss_100C_1v60 with
the 5 % late derate; slews are read at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, the SRAM on its typical view at all three.

Result
------

==================================  ============  ============  =========
figure                              before        this run      limit
==================================  ============  ============  =========
pix_clk insertion, ss               3.321 ns      3.410 ns      3.5 ns
pix_clk skew, ss                    0.300 ns      0.301 ns      0.6 ns
register clock pin slew, tt         0.409 ns      0.121 ns      0.150 ns
register clock pins over, tt        3,117         0             0
register clock pin slew, ss         0.617 ns      0.182 ns
clock gate SCE slew, ss             1.992 ns      0.929 ns      1.5 ns
clock gate SCE slew, tt             1.324 ns      0.635 ns      1.5 ns
clock gate SCE slew, ff             1.048 ns      0.525 ns      1.5 ns
SRAM address and mask pins, ss      0.147 ns      0.147 ns      0.04 ns
SRAM address and mask pins, tt      0.087 ns      0.087 ns      0.04 ns
SRAM address and mask pins, ff      0.066 ns      0.066 ns      0.04 ns
setup WNS after repair, ss                        +0.960 ns
hold WNS after repair, ss and ff                  +0.060 ns
==================================  ============  ============  =========

The "before" column is the committed scripts run in the same way, before
routing, so its SCE and SRAM figures are lower than sign-off's routed ones
(3.04 ns and 0.113 ns at ff with the router's hold buffers).

.. code-block:: text

   clock pix_clk: insertion 3.410 ns at u_weight_gen.weights[183]$_DFF_P_/CLK, limit 3.5, met
   clock pix_clk: skew 0.301 ns, limit 0.6, met
   clock slew tt: register clock pins worst 0.121 ns at u_config_regs.g_breakpoint[6].g_byte[1].g_stored.value[0]$_DFF_PP0_/CLK
   clock slew tt: 0 of 4312 register clock pins over 0.150 ns, met
   scan enable ss: 374 clock gate SCE pins, worst 0.929 ns at g_bank[4].u_bank.u_gate_address.u_icg_copy_4/SCE, limit 1.5, met
   sram inputs ss: 176 address and mask pins, worst 0.147 ns at g_bank[7].u_bank.u_sram.u_macro/wmask0[2], 176 over 0.04 ns

Clock pin slew
--------------

Each gate copy drove its leaf of up to 24 registers within 200 um
directly, and each clkbuf_2 stand-in its ungated leaf. On estimates that
gave 0.43 ns at the pins at ss and 0.28 ns at tt behind a gate, and
0.62 ns and 0.41 ns behind a stand-in. Now every gate, copy and stand-in
drives one clkbuf_16 beside it, and that buffer drives the leaf. The gate
into a single input takes about 0.35 ns, the buffer about 0.30 ns, so the
leaf stage grew by about 0.09 ns. The pads now measure the registers behind
the leaf buffers. They converged in seven rounds.

The path to the latest sink:

.. code-block:: text

   clk_tap_64_cell/Y                   2.758   slew 0.148
   u_stage3_gate.u_icg_copy_13/GCLK    3.111   slew 0.087
   clk_leaf_1126862/X                  3.407   slew 0.124   17 registers
   u_weight_gen.weights[183]/CLK       3.410

Insertion is 3.410 ns against the aim of 3.35 ns, which leaves 0.09 ns for
routing and extraction. The arms and sectors are unchanged, and their
slew is still 0.79 ns at ss (0.54 ns at tt) at clk_arm_0_3_cell/A. That is
within the constraints' 1.5 ns but above 150 ps. Sign-off limits only the
register clock pins, so the report fails only on those.

Scan enable at the gate copies
------------------------------

The copies of a clock gate were tied to its SCE net, a leaf of the placed
scan enable tree, which then reached across the die (75 loads on
scan_en_l13813). The functional constraints hold scan_en at 0, and the
timer gives a constant net no wire load and no slew, so neither the repair
stages nor the clock report saw it. The repair stage now lifts the case on
scan_en, runs repair_design with a 30 % slew margin and sets the case
again before timing repair. It inserted 47 buffers and resized 44 cells.
The router's repair_design runs with the case set, so it never sees these
nets, which is why the margin is taken here.

SRAM address and mask wires
---------------------------

The 176 nets from the pin inverters to the macro pins are found from the
macros' addr0, addr1 and wmask0 pins and set dont_touch before the repairs
in the repair stage and in the routing stage. Hold repair therefore works
ahead of the inverters. The routing stage was not run, so the hold
buffers that sign-off found are not yet shown to be gone.

Even without any repair on these wires, every one of the 176 pins misses
0.04 ns at ss (0.092 to 0.147 ns), and at tt and ff. The inverters do
not have a sharp input. Each inv_16 (0.03 pF at its input) hangs on the Q
of its address register, an sdfxtp_1 or sdfxtp_2, which also drives a scan
input:

.. code-block:: text

   u_wmask0_drv_2/A   rise 0.84 ns at ss   Y rise 0.10, fall 0.11 ns
   u_addr1_drv_4/A    rise 0.47 ns at ss   Y rise 0.06, fall 0.07 ns

The 34 to 39 ps that the architecture expects need a strong driver at the
inverter's input. That is not done here. Until it is, all 176 pins are
macro pin limits that the present netlist does not meet, each with its
slew at ss as the report lists it ("sram input over the limit at ss").

Report script
-------------

The clock report now loads ss, tt and ff. It gives insertion and skew as
before. It adds the worst slew at the register clock pins and over every
pin of the trees (walked from each clock's port) at ss and tt, and fails
when a register clock pin is above 0.150 ns at tt. It also gives the SCE
slew of every clock gate at each corner with the case on scan_en lifted,
failing above 1.5 ns, and lists the slew of the 176 SRAM address and mask
pins at each corner.

Not run
-------

Routing, extraction, sign-off and the equivalence check of the netlist
with leaf buffers were not run, so every figure rests on placement
estimates. The settings change made the worktree rebuild floorplan to
placement from the committed scripts. The "before" figures come from the
placement copied from the main build, and they equal those of the
previous run record (3.321 ns, 0.300 ns). Whether the rebuilt placement
matches that copy exactly was not checked.
