Second and third full sign-off
==============================

The second whole run read the routed layout of commit 2254db4, built by
``make gds`` from a clean synthesis, after the fixes that the first run called
for (runs/signoff_1.rst). It gave SIGNOFF FAIL with 28 checks passed. Structure,
crossings, rtl, clocks, electrical, drc and lvs, which had failed or not run
before, all passed. Only slack failed:

::

    fail setup/func/ss_100C_1v60: -0.067732 ns (at least 0), pix_in_valid to
         u_cfg_cdc.read_data_q[31]$_DFFE_PP_/D; 1 of 9342 endpoints miss
    fail hold/func/ff_n40C_1v95: -0.022438 ns (at least 0),
         g_bank[0].u_bank.addr1_n_q[0]$_DFF_P_/Q to g_bank[0].u_bank.addr0_n_q[8]$_DFF_P_/SCD;
         2 of 8503 endpoints miss
    fail hold/shift/ff_n40C_1v95: the same two endpoints

The flow's own extraction had read setup +0.51 ns and hold +0.07 ns on that
layout, because it used the platform's rules at both corners and priced vias
as free. The ECO stage on the routed database (runs/eco_timing_1.rst) extracts
with the kit's maximum and minimum rules and via resistances and repairs with
margin. The third whole run, on that layout (commit 4f5a5b4, stage 9_eco), gave

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================================  ==============  ==============
Figure                                      2254db4         4f5a5b4
==========================================  ==============  ==============
setup slack, func, ss_100C_1v60             -0.068 ns       +0.325 ns
hold slack, func, ff_n40C_1v95              -0.022 ns       +0.129 ns
hold slack, func, ss_100C_1v60              +0.353 ns       +0.398 ns
setup slack, shift, ss_100C_1v60            +1.146 ns       +1.144 ns
register clock-pin slew at tt               130 ps          130 ps
clock skew at the registers (sign-off's)    0.624 ns        0.625 ns
power on the sustained workload             67.8 mW         67.8 mW
static drop, fed at the strap ends          not run         0.20% (3.6 mV)
placed cell area                            428,087 um2     430,266 um2
router and DRC violations                   0, 0            0, 0
==========================================  ==============  ==============

Sign-off's clock skew counts registers only and is not a limit of the
specification; the project's own script measures insertion and skew over every
sink, macro clock pins included. On 4f5a5b4 that script read pix_clk insertion
3.682 ns against the specification's 3.5 ns, so the design was not signed off
there: the tree's double-width nets had been routed through a via every 14 um.
Routing them at the default rule followed (Sixth clock tree).

The run at 4f5a5b4 wrote runs/signoff.csv with ``--record``. The SRAM views are
typical only, so every path, power and drop figure through the macros is an
estimate.
