Hand-off SDC without the sign-off helper
========================================

The hand-off SDC of release 1.0 (build/handoff and build/eco/handoff, both
modes) was a copy of the project's constraints. These source the sign-off
command's own helper from its install and count every port budget from the
register clock pin that its ``at_mean_arrival`` picks, the one nearest the
mean clock arrival of the clock's registers. A chip integrator's timer has no
such file, so it could not read the hand-off SDC at all.

scripts/handoff_sdc.tcl now writes each mode's hand-off SDC on the signed-off
layout. It loads sign-off's database and the SPEF of all three corners,
evaluates the project's constraints command by command as ``read_sdc`` does,
and takes the pin that ``at_mean_arrival`` gives for all corners together. The
written SDC is the project's, line for line, except that the helper's source
line is left out and each ``{*}$pixel_edge`` or ``{*}$fabric_edge`` is written
out as ``-clock X -reference_pin [get_pins {PIN}]``. A comment there gives the
pin's arrival against the mean at each corner. The script then runs the file
in a safe Tcl interpreter that has only stubs of the SDC commands, so that a
``source`` line, a call of another proc or an unknown variable stops it. Plain
variables such as ``$pixel_period`` keep their ``set`` lines.

The pins are picked on sign-off's extraction, not on the hand-off SPEF. With
the hand-off SPEF, which the router's extraction gives, the helper picked
``u_pixel_output.g_entry[4].value[52]$_DFF_P_/CLK`` for the base's pix_clk. In
sign-off's extraction that pin arrives 17.7 ps after the mean at ss, and the
pixel links' port slack, timed as sign-off times it, moved by 18.6 ps with it.
The Makefile therefore writes the hand-off SDC files after each revision's
sign-off run, and refuses a run that is older than the final DEF.

Reference pins
--------------

From the comments of the generated files, with sign-off's own database and
SPEF of release 1.0 (the clean build of commit 3febeb1). Both modes of a
revision get the same pins. Arrivals are midway between early and late, in
ns, against the mean of all the clock's registers.

==========  =======  ==================================================  ===============  ===============  ===============  =======
Revision    Clock    Reference pin                                       ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95     Largest
==========  =======  ==================================================  ===============  ===============  ===============  =======
base        pix_clk  ``g_bank[5].u_bank.capture0_q[24]$_DFF_P_/CLK``     3.2018 / 3.2017  1.8301 / 1.8290  1.2373 / 1.2354  1.92 ps
base        hclk     ``u_cfg_cdc.write_data_q[29]$_DFFE_PP_/CLK``        0.7883 / 0.7884  0.4488 / 0.4489  0.3081 / 0.3080  0.14 ps
revision    pix_clk  ``u_vertex_xbar.vertex_nodes[129]$_DFF_P_/CLK``     3.2112 / 3.2130  1.8350 / 1.8363  1.2381 / 1.2394  1.77 ps
revision    hclk     ``u_cfg_cdc.write_data_q[29]$_DFFE_PP_/CLK``        0.7889 / 0.7891  0.4492 / 0.4494  0.3084 / 0.3083  0.15 ps
==========  =======  ==================================================  ===============  ===============  ===============  =======

Sign-off times one corner per session and so picks a pin for each corner. At
ss it took ``u_vertex_xbar.vertex_nodes[84]`` and ``u_cfg_cdc.write_data_q[8]``
on the base, and ``u_pixel_output.g_entry[5].value[10]`` and
``u_ahb_slave.hrdata_q[4]`` on the revision. One SDC can name only one pin
for all corners. On the revision no register lies within 1.77 ps of the mean
at all three corners, and the one picked arrives 1.8 ps early at ss.

Port slack
----------

Worst slack of each port group at ss, from scripts/port_budgets.tcl on
sign-off's database and ss SPEF, printed with five decimals and given here
with four. "Sign-off" is the
project's SDC in a session of ss alone, as ``make signoff_figures`` and
sign-off's own timing run it. "Hand-off" is the written SDC, read without the
helper. The shift mode rows differ from sign-off's by the same amounts as the
functional ones, within 0.01 ps.

===================  ==================  ==================  =======  ==================  ==================  =======
Base, func           Setup, sign-off     Setup, hand-off     ps       Hold, sign-off      Hold, hand-off      ps
===================  ==================  ==================  =======  ==================  ==================  =======
pixel input          0.5443              0.5442              -0.09    0.6727              0.6727              +0.08
pixel input ready    4.4406              4.4407              +0.09    1.8828              1.8827              -0.09
pixel output         1.5464              1.5465              +0.09    1.2882              1.2881              -0.09
pixel output ready   1.4238              1.4237              -0.09    1.1533              1.1534              +0.09
AHB inputs           6.7765              6.7766              +0.12    0.5569              0.5568              -0.11
AHB outputs          7.7265              7.7264              -0.12    1.0394              1.0395              +0.12
===================  ==================  ==================  =======  ==================  ==================  =======

===================  ==================  ==================  =======  ==================  ==================  =======
Revision, func       Setup, sign-off     Setup, hand-off     ps       Hold, sign-off      Hold, hand-off      ps
===================  ==================  ==================  =======  ==================  ==================  =======
pixel input          0.1131              0.1151              +2.03    0.6797              0.6778              -1.83
pixel input ready    4.4478              4.4457              -2.03    1.8761              1.8780              +1.84
pixel output         1.5374              1.5353              -2.03    1.3084              1.3103              +1.83
pixel output ready   1.1170              1.1190              +2.03    1.1876              1.1858              -1.84
AHB inputs           6.7766              6.7767              +0.15    0.5567              0.5565              -0.14
AHB outputs          7.7294              7.7292              -0.15    1.0399              1.0400              +0.13
===================  ==================  ==================  =======  ==================  ==================  =======

Rounded to 1 ps, the sign-off column is the port budget table of the README,
and sign-off's own report gives the worst output setup and hold at ss as
1.5464 and 1.0394 ns (base) and 1.5374 and 1.0399 ns (revision).

``make handoff_sdc_check`` and ``make eco_handoff_sdc_check`` compare like
with like. Each reads the project's SDC and the hand-off SDC in OpenROAD
sessions that load all three corners, so that ``at_mean_arrival`` in the
project's SDC picks the pin that the generator wrote, and fails where a port
group's worst setup or hold slack at ss differs by more than 1 ps, where the
hand-off SDC names ``signoff`` or where its reading warns and the project's
did not. Both passed on all 24 rows of each revision, with no difference at
0.01 ps, in about three and a half minutes each:

.. code-block:: text

   handoff sdc check: 12 port groups, largest difference 0.00 ps, limit 1 ps
   handoff sdc check: PASS

Both checks are in the project checks of ``make signoff``, which builds the
hand-off SDC files through them after each sign-off run.

Failures seen
-------------

With ``g_bank[3].u_bank.wmask0_n_q[0]$_DFF_P_/CLK`` written in for pix_clk in
the base's functional hand-off SDC (the port register that sign-off's clocks
check finds 0.27 ns before the mean at ss), ``make handoff_sdc_check`` failed:

.. code-block:: text

   pixel input, func                   0.54416    0.82951  +285.35    0.67274    0.41456  -258.18 over 1 ps
   handoff sdc check: 12 port groups, largest difference 285.35 ps, limit 1 ps
   handoff sdc check: FAILED, 4 findings

With sign-off's own ss pin, ``u_pixel_output.g_entry[5].value[10]``, written
into the revision's functional hand-off SDC, ``make eco_handoff_sdc_check``
failed by 2.03 ps on the four pixel groups. With release 1.0's hand-off SDC,
the check stopped at its first step on ``source /opt/signoff/sdc.tcl``. The
generator, given the project's functional SDC with a line
``set pixel_latency [mean_clock_arrival pix_clk ss_100C_1v60]`` added, wrote
nothing and exited 1:

.. code-block:: text

   handoff sdc: could not write: not plain SDC, invalid command name "mean_clock_arrival", in: set pixel_latency [mean_clock_arrival pix_clk ss_100C_1v60]

With ``set_max_transition 0.25 -clock_path [all_clocks]`` added to a copy of
the functional SDC, the generator carried the line and its comment unchanged.

Not checked
-----------

* The runs read a copy of release 1.0's build and sign-off databases. No
  ``make signoff``, ``make handoff`` or sign-off run was made with this
  change, and the Liberty, LEF, netlist and SPEF views were not rebuilt.
* On the hand-off SPEF, which comes from the router's extraction, the written
  pins lie 2.4 ps (base) and 9.5 ps (revision, pix_clk) from the mean at ss,
  and the mean pix_clk arrival is 74 ps (base) and 75 ps (revision) earlier
  than on sign-off's extraction. An integrator timing with those SPEFs reads the port budgets
  that far from sign-off's figures.
* At tt and ff the port slack was not compared. By the comments above, the
  written pins lie up to 1.9 ps from each corner's mean, where sign-off's own
  pin for that corner lies nearer.
* The timing models still read the project's constraints, helper and all, in
  the layout tool.
* Every path through the SRAMs rests on their typical-only view.
