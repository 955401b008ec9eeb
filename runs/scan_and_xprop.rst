Scan shift and four-state reset check
=====================================

Both checks ran on the netlist of the post-tree stage (6_post_cts), written
from its database by ``make build/layout/6_post_cts.v``, and the four-state check
also on the RTL. No routed netlist exists yet, so neither check has been run on
the final layout.

Scan shift
----------

``make scan_shift`` traces every chain in the netlist (scripts/scan_shift.tcl),
from ``scan_in[k]`` through buffers and inverters to one scan data pin at a
time, until it reaches ``scan_out[k]``. It then builds tests/scan with the kit's
cell models in Verilator and shifts a pseudo-random pattern of 1,110 bits
(twice the longest chain and 64) through all nine chains at once, with
``scan_mode`` and ``scan_en`` high and both clocks at 40 ns. Every bit that
leaves a chain after its length is compared with the bit sent.

=======  =======  ========  ============  =====
chain    clock    flops     bits checked  wrong
=======  =======  ========  ============  =====
0 to 7   pix_clk  523 each  587 each      0
8        hclk     88        1,022         0
=======  =======  ========  ============  =====

All 4,272 scan flops lie on a chain, no chain mixes clocks, none inverts, and
the lengths equal the stitching's even split of the 4,184 pixel flops. The
first pass was on the database of 14:43, the second (through the make target)
on the one rebuilt at 14:57.

The clock tree names 112 of its cells after the nets they drive (``clk_tap_*``,
``clk_sector_*``, ``clk_arm_*``, ``clk_trunk``). Instances and nets share one name
space in Verilog, so Verilator refuses the netlist as written. The script
simulates a copy in which those instances carry a suffix and the taps are left
out; the netlist itself is not changed. The simulator of the four-state check
only warns about them.

The build takes about four minutes on four cores and the shift under a second.

Four-state reset check
----------------------

``make xprop`` runs tests/xprop in the simulator, four-state from X, once on the
RTL and once on the netlist. Both resets fall at 1 ns and stay low for 60 ns
(``hresetn`` rises 1 ns after the next hclk edge, 71 ns). From then on every
change of ``pix_in_ready``, ``pix_out_valid``, ``ahb_hreadyout`` and ``ahb_hresp``,
and each clock edge, is checked for X or Z. After the sixth hclk edge the test
reads STATUS, clears ``CTRL.HOLD`` and sends one pixel.

=========  ==============  ===========================================
input      samples, X/Z    events
=========  ==============  ===========================================
RTL        528, 0          STATUS reads 1, pixel in at 534 ns, out at 774 ns
netlist    528, 0          the same
=========  ==============  ===========================================

The result comes from unloaded tables, so its data is unknown, but its valid
is not.

Deliberate failures
-------------------

Each check was run once on a copy made to fail, in a work folder outside the
repository:

======================================================  ====================================================
bad copy                                                outcome
======================================================  ====================================================
netlist, SCD of ``g_bank[0].u_bank.addr1_n_q[7]`` tied   exit 1: chain 2 stops after 134 flops, 389 flops on
to 0                                                    no chain, chain 2 holds 134 of 523
netlist, SCE of the same flop tied to 0                 exit 1: the trace passes, the shift finds 292 of 587
                                                        bits wrong on chain 2 alone
RTL, reset of ``hreadyout_q`` removed (ahb_slave.sv)    exit 1: ``ahb_hreadyout`` X from 78 ns on, 878 of
                                                        878 samples unknown, XPROP FAIL
netlist, SET_B of ``u_ahb_slave.hreadyout_q`` tied 1    exit 1: 881 of 881 samples unknown, ``ahb_hresp``
                                                        and ``ahb_hrdata`` X as well, XPROP FAIL
======================================================  ====================================================

The cut scan data pin is found by the trace, before any simulation. The
scan enable cut leaves the connections whole, so only the shift itself can
find it.

Not run
-------

Neither check has seen a routed netlist. The shift runs both clocks in phase,
so it shows no hold race between chains; the trace alone checks that each chain
keeps to one clock.
