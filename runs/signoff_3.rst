Sign-off of the base revision
=============================

``make signoff SIGNOFF_FLAGS=--record`` at commit db26e3c rebuilt the layout
with the clock tree routed at the default rule (Sixth clock tree), wrote the
hand-off views, ran the whole sign-off and then the project's own checks.

::

    SIGNOFF PASS colorsep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    8 passed, 0 failed

==========================================  ==============  ==============
Figure                                      4f5a5b4         db26e3c
==========================================  ==============  ==============
setup slack, func, ss_100C_1v60             +0.325 ns       +0.479 ns
hold slack, func, ff_n40C_1v95              +0.129 ns       +0.129 ns
setup slack, shift, ss_100C_1v60            +1.144 ns       +1.684 ns
register clock-pin slew at tt               130 ps          127 ps
clock skew at the registers (sign-off's)    0.625 ns        0.358 ns
insertion over every sink (own script)      3.682 ns        3.450 ns
skew over every sink (own script)           0.501 ns        0.381 ns
static drop, fed at the strap ends          0.20%           0.20%
placed cell area                            430,266 um2     434,541 um2
DRC, LVS, router, antenna                   clean           clean
==========================================  ==============  ==============

The project's checks in that run: the clock report on the routed layout, the
scan shift through all nine chains (0 wrong bits), the four-state reset check
on RTL and netlist, the reset-domain check, the floorplan and scan target
check, the static-drop feed points against the layout and the loop
comparison, all passed. runs/signoff.csv holds this run's figures. What
was not run: the channel-protection ECO, which does not exist yet. Figures
through the SRAMs rest on their typical-only view and are estimates.
