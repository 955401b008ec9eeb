Cell count at the first synthesis
=================================

The complete RTL was synthesized at ss_100C_1v60 with the functional
constraints and, for synthesis alone, 1.5 ns of extra setup uncertainty on
``pix_clk`` (see Placement timing, first round). The counts below are from
``make synth`` at commit a916a2b (``build/synth/cell_counts.txt``), before scan
flops, buffering and the clock tree. The eight SRAM macros are counted apart.

=====================  =======  ==========  =======  ==========  ============
Unit                   Cells    Plan cells  Flops    Plan flops  Area (um2)
=====================  =======  ==========  =======  ==========  ============
``accum_tree``         12,188   14,000      690      700         122,135
``weight_gen``         11,194   9,000       530      600         100,564
``vertex_xbar``        1,318    3,000       259      260         14,284
eight ``table_bank``   1,615    1,900       968      520         27,164
``bank_addr_gen``      1,597    1,200       0        180         11,148
four ``axis_locator``  2,548    3,200       148      200         20,172
``config_regs``        700      2,500       583      500         15,674
``pixel_output``       883      2,000       588      600         14,045
``ink_limiter``        645      2,800       323      390         9,532
``ahb_slave``,         911      1,200       126      200         8,691
``cfg_cdc``
``pixel_input``,       81       400         57       60          1,443
reset synchronizer
total                  33,680   41,200      4,272    4,210       344,850
=====================  =======  ==========  =======  ==========  ============

``bank_addr_gen`` has no registers of its own, so synthesis merged it into the
top level, and its row is the top level's logic. The table banks hold the
address, mask and data flops beside each macro as well as the capture
registers, which is why their flop count is above the plan's.

The total lies 11% below the planned size of about 38,000 cells and 18% below
the unit estimates. The weight generator is above its estimate (the design
review had raised it to about 12,000), and the crossbar, the limiter and the
configuration registers came out far below theirs, because their work is
mostly wiring and registers. Nothing was cut or added to reach a size. The
specification's unit table now gives these counts, and the core outline follows
from this cell area at 46% utilization.

An earlier synthesis without the extra uncertainty gave 30,983 cells; the
margin costs 2,700 cells (mostly in the tree and the weight generator) and
improved placed slack by 0.25 ns.
