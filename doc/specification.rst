Specification of colorsep
=========================

``colorsep`` is one of the six color separation engines of the press controller,
one per printhead module. It turns an 8-bit CMYK pixel into eight 8-bit output
channels (C, M, Y, K, orange, green, violet and a spare) by multilinear
interpolation in a nonuniform 4D grid, and then limits the total ink. It takes
one pixel every four cycles of an 85 MHz pixel clock, and gives each result 20
cycles after its pixel was accepted. The grid nodes are held in eight
512x32 dual-port SRAM macros, and the rest is standard cells of
sky130_fd_sc_hd, about 41,000 cells in the current estimate.

What can be seen at the ports and registers, with the exact arithmetic, is
given in Interface of colorsep. Every timing figure here that runs through an
SRAM rests on the macro's typical-only Liberty view and is an estimate.

Units
-----

The block is implemented flat as one level. The cell and flop counts below are
estimates, and the first synthesis replaces them. Their total lies above the
planned size of about 38,000 cells because the weight generator was
re-estimated after the design review.

===================  ==========================  ==================================================  ======  =====  ===========
Unit                 Module                      Work                                                Cells   Flops  Region
===================  ==========================  ==================================================  ======  =====  ===========
input and slot       ``pixel_input``             input register, slot, output credit, stage valids   400     60     west
configuration        ``config_regs``             registers, table access sequencing                  2,500   500    west
axis locators (4)    ``axis_locator``            compare, offset, fraction                           3,200   200    west
weight generator     ``weight_gen``              16 vertex weights in three stages                   9,000   600    spine
address generator    ``bank_addr_gen``           16 read addresses, table accesses                   1,200   180    west
table banks (8)      ``table_bank``              SRAM wrapper, pin drivers, capture, pair select     1,900   520    channels
crossbar             ``vertex_xbar``             bank words to vertices, three butterfly stages      3,000   260    spine
accumulate tree      ``accum_tree``              weighted sum over 16 vertices, two inks a cycle     14,000  700    spine
ink limiter          ``ink_limiter``             chromatic sum, divide (``limit_divider``), scaling  2,800   390    east
output buffer        ``pixel_output``            nine results, first in first out                    2,000   600    east
AHB slave, crossing  ``ahb_slave``, ``cfg_cdc``  AHB-Lite slave, request and acknowledge             1,200   200    west, south
total                                                                                                41,200  4,210
===================  ==========================  ==================================================  ======  =====  ===========

The tree's width is set by the parameter ``INKS_PER_CYCLE``. Only the value 2
is built, which takes four cycles for the eight channels and so matches the
four-cycle slot. The wrappers ``clock_gate``, ``sync_2ff``, ``reset_sync`` and
``sram_512x32_1rw1r`` hold every library cell that the RTL names.

Pipeline
--------

Cycle 0 is the cycle in which a pixel is accepted. Each row names the work
whose result is registered at the end of that cycle. Pixels are at least four
cycles apart, so at most one pixel is in any cycle, and a register loaded at
the end of cycle c holds for cycles c+1 to c+4. A value that is read later than
that is copied forward into a slot register.

==========  ==================================================================  ====================================
Cycle       Work                                                                Units
==========  ==================================================================  ====================================
0           input register                                                      pixel_input
1           compare, interval index, offset, reciprocal select                  axis_locator
2           fraction, word 0 addresses into the address flops                   axis_locator, bank_addr_gen
3           weight stage 1, SRAMs sample the word 0 addresses                   weight_gen, table_bank
4           weight stage 2, word 0 captured after the falling edge, word 1      weight_gen, table_bank
            addresses into the address flops
5           weight stage 3 gives the weights, SRAMs sample the word 1           weight_gen, table_bank, vertex_xbar
            addresses, ink pair 0 selected and steered
6           word 1 captured, pair 1 steered, tree stage 1 of pair 0             table_bank, vertex_xbar, accum_tree
7, 8        pairs 2 and 3 steered                                               vertex_xbar
6+p to 8+p  tree stages 1 to 3 of pair p, pair p registered at the end of 8+p   accum_tree
9 to 12     pairs collected, chromatic sum S and allowance A in cycle 12        ink_limiter
13          2S, 3S and pass flag, channels and pass flag into slot registers    ink_limiter
14 to 17    four radix-4 divide steps                                           limit_divider
18          channels 0 to 3 scaled on four 8x8 multipliers, q copied            ink_limiter
19          channels 4 to 7 scaled on the same multipliers, result written      ink_limiter, pixel_output
            into the output buffer
20          ``pix_out_valid`` high when the buffer was empty                    pixel_output
==========  ==================================================================  ====================================

Ink pair p holds channels 2p and 2p+1. Pairs 0 and 1 (C, M and Y, K) come from
word 0 of each node and pairs 2 and 3 (O, G and V, S) from word 1. Each port's
single capture register holds word 0 in cycles 5 and 6 and word 1 in cycles 7
and 8, and the weights serve tree stage 1 in cycles 6 to 9.

The latency is 20 cycles against the specification's limit of 22, so two more
stages can still be added where timing needs them. We scale all eight channels
on four shared multipliers over cycles 18 and 19 rather than seven in one
cycle. K goes through a multiplier like the others and is then selected
unscaled, so the next stepping can scale K or protect another channel by
changing that select, within its cell allowance.

The output buffer holds nine results. At one pixel every four cycles and a
latency of 20 cycles, five pixels are in flight and one more can be accepted,
so six entries keep a sink that is always ready from stalling the stream.
Three more entries let ``pix_out_ready`` stay low for 12 cycles (three slots)
without slowing it. The input accepts a pixel only when the buffer has room for
every pixel in flight, so nothing inside the pipeline ever stalls.

A write, or a table read, holds ``pix_in_ready`` low until every accepted pixel
has reached the output buffer, and is then made. A table read needs this too,
because in a stream at full rate each capture register is busy in every cycle.
The wait is at most 20 cycles.

The limiter's divider is first written plainly, with the digit chosen from the
three trial subtractions in one step. That form is kept as the reference
revision. If the step does not close, the restructured revision (one-hot digit
select, trial subtractions in parallel from the registered 2S and 3S) must give
the same output in every cycle of the sustained workload.

Table banks and crossbar
------------------------

Node (c, m, y, k) lies in bank b = {c[0], m[0], y[0]}, so the eight C/M/Y
corners of a cell fall in eight different banks. Port 0 of each bank reads the
node at k and port 1 the node at k+1, so one read of all 16 ports returns a
whole cell, four channels at a time. The word address and the byte order in
the two words of a node are given in Interface of colorsep.

For a cell with low corner (ic, im, iy, ik), the address generator computes for
bank b the corner with c = ic when ic[0] equals b[2] and c = ic+1 otherwise,
likewise for m with b[1] and y with b[0]. Vertex {dc, dm, dy} of the cell is then
found in bank {dc, dm, dy} XOR {ic[0], im[0], iy[0]}. The crossbar undoes that
XOR in three butterfly stages, one for each parity bit, and vertices with dk = 0
take port 0 data while those with dk = 1 take port 1 data.

Each bank has a 32-bit capture register on each port beside the macro. The
half select sends 16 bits of each port to the crossbar a cycle, so each bank
gives 32 bits a cycle and the crossbar takes 256 bits a cycle from the eight
banks instead of the full 1,024.

Table accesses use port 0 once the pipeline is empty. The address flops load
in the cycle of the request, the SRAM samples at the end of the next cycle, and
a read word is captured one cycle later in the port 0 capture register. The
flops that drive the address, data and mask pins have no reset, and only the
chip selects and write enable are reset, so a write caught by a reset lands once
at its own address or not at all. Each of the 22 address and mask pins of a
macro is driven by a ``sky130_fd_sc_hd__inv_16`` placed at the pin, because the
macro's Liberty limits their slew to 40 ps and no buffer meets that at ss.

Number formats
--------------

All arithmetic is on unsigned integers. A fraction of 1/256 of an interval is
the unit of f, and 2^-16 is the unit of a weight.

=====================  =====  ==============================================  ====================
Quantity               Bits   Meaning                                         Range
=====================  =====  ==============================================  ====================
axis value x           8      one byte of the pixel                           0 to 255
breakpoint bp[j]       8      lower end of interval j                         bp[0] = 0
reciprocal recip[i]    16     2^16 / width, rounded down, at most 65,535      256 to 65,535
offset                 8      x - bp[i]                                       below the width
fraction f             8      (offset x recip) >> 8, at most 255              0 to 255
axis factor            9      256 - f for the low node, f for the high node   0 to 256
product P              33     exact product of four factors                   0 to 2^32
weight w[v]            16     (P + 2^15) >> 16, saturated                     0 to 65,535
weighted sum           28     exact sum of w x node over 16 vertices          below 2^28
channel                8      (sum + 2^15) >> 16, saturated                   0 to 255
chromatic sum S        11     sum of the seven channels other than K          0 to 1,785
LIMIT, allowance A     11     A = max(0, LIMIT - K)                           0 to 2,047
2S, 3S                 12/13  divisor multiples, formed once a pixel          up to 5,355
remainder R            13     below S between steps, 4R during a step         below 7,140
quotient q             8      floor(256 A / S), in units of 2^-8              0 to 255
scaled channel         8      (channel x q) >> 8                              0 to 254
=====================  =====  ==============================================  ====================

The fraction is floor(256 x offset / width) or one less, because the
reciprocal is rounded down. A pixel on a node in all four axes has four
fractions of 0, so the all-low product is 2^32 and its weight saturates at
65,535, and (node x 65,535 + 2^15) >> 16 returns the node exactly.

Worked example
~~~~~~~~~~~~~~

We follow pixel 0x6F823D3B through the configuration of the full-grid test case
(6 x 6 x 6 x 9 nodes, LIMIT = 1,020). Its axis values are C = 59, M = 61,
Y = 130 and K = 111. The model prints every step of it with
``python3 model/colorsep_model.py trace tests/cases/full_grid.hex 0x6F823D3B``.

====  ===  ========  ===============  ======  ======  ==========================
Axis  x    Interval  bp[i], bp[i+1]   recip   Offset  Fraction
====  ===  ========  ===============  ======  ======  ==========================
C     59   1         35, 146          590     24      24 x 590 >> 8 = 55
M     61   2         31, 66           1,872   30      30 x 1,872 >> 8 = 219
Y     130  3         121, 167         1,424   9       9 x 1,424 >> 8 = 50
K     111  5         111, 125         4,681   0       0
====  ===  ========  ===============  ======  ======  ==========================

The cell's low corner is (1, 2, 3, 5) with parity {1, 0, 1}. K sits on a
breakpoint, so every vertex with dk = 1 has a factor of 0 and a weight of 0.
The eight other vertices have the weights below. Vertex 2, for example, is
node (1, 3, 3, 5), which lies in bank 2 XOR 5 = 7 at words 82 and 83.

=======  ===========  ===========================  ==============  ======  ====
Vertex   {dc,dm,dy}   Factors C, M, Y, K           P               w[v]    C
=======  ===========  ===========================  ==============  ======  ====
0        000          201, 37, 206, 256            392,197,632     5,984   147
1        001          201, 37, 50, 256             95,193,600      1,453   54
2        010          201, 219, 206, 256           2,321,385,984   35,422  158
3        011          201, 219, 50, 256            563,443,200     8,597   13
4        100          55, 37, 206, 256             107,317,760     1,638   96
5        101          55, 37, 50, 256              26,048,000      397     0
6        110          55, 219, 206, 256            635,205,120     9,692   49
7        111          55, 219, 50, 256             154,176,000     2,353   89
=======  ===========  ===========================  ==============  ======  ====

The weights sum to 65,536. For channel C the weighted sum of the node values
in the last column is 7,508,120, and (7,508,120 + 32,768) >> 16 = 115. The
eight channels come out as follows.

=============  =====  =====  =====  =====  =====  =====  =====  =====
Channel        C      M      Y      K      O      G      V      S
=============  =====  =====  =====  =====  =====  =====  =====  =====
interpolated   115    184    168    181    188    177    154    170
limited        83     132    121    181    135    127    111    122
=============  =====  =====  =====  =====  =====  =====  =====  =====

The limiter takes K = 181, so A = 1,020 - 181 = 839, and S = 1,156. S is above A,
so the pixel is scaled. The divide starts from R = A and makes two quotient bits
a step, taking the largest digit d for which 4R - dS is not negative.

====  ======  ==  ======  ===
Step  4R      d   R       q
====  ======  ==  ======  ===
1     3,356   2   1,044   2
2     4,176   3   708     11
3     2,832   2   520     46
4     2,080   1   924     185
====  ======  ==  ======  ===

So q = 185 = floor(214,784 / 1,156), and each channel but K becomes
(channel x 185) >> 8, for C (115 x 185) >> 8 = 83. The result on
``pix_out_data`` is 0x7A6F7F87B5798453.

Clocks and resets
-----------------

``pix_clk`` (85 MHz, 11.764 ns) runs everything but the AHB slave. ``hclk``
(50 MHz, 20 ns) runs the AHB slave and its half of the crossing. The two are
asynchronous. An accepted transfer is held in hclk flops while a toggled
request crosses into the pixel domain through a ``sync_2ff``. The pixel side
makes the access and answers with a toggled acknowledge and held read data,
which cross back the same way.

The externally visible rules for resets are given under Resets in Interface
of colorsep. Inside, ``pix_rst_n`` reaches the pixel logic through a
``reset_sync`` and releases it two ``pix_clk`` edges later. Pipeline data
registers have no reset, and every control flop (valids, counters, state, chip
selects) has an asynchronous reset. The bus-facing flops of the AHB slave are
reset directly by ``hresetn``, which AHB-Lite releases synchronously to
``hclk``. The slave therefore captures the first transfer after the release
and can answer it with ERROR while the pixel domain is not yet ready, rather
than lose it with OKAY.

Each side's handshake flops are reset asynchronously only by their own domain's
reset. The other domain's reset state arrives through a synchronizer and clears
them synchronously. We avoid a direct asynchronous clear from the other reset
because its release is asynchronous to the running clock, so the flops could
leave reset in different cycles and show a false toggle.

Each reset must last at least 60 ns, three ``hclk`` periods. The other domain
sees the reset as a level through a two-flop synchronizer, and an edge that
falls in the level's setup window can resolve either way. A level of three
periods of the slower clock is sampled cleanly by at least two edges, so it is
seen for certain. In the pixel domain 60 ns is five cycles. The pipeline and
the buffer are cleared asynchronously and need no clock.

``pix_rst_n`` returns every register to its reset value, which leaves
``CTRL.HOLD`` set, so no pixel is computed from the cleared configuration
before software has reloaded it. The SRAM contents are kept.

Scan and clock gating
---------------------

Every flop is a scan flop. They form eight ``pix_clk`` chains of about 500
flops and one ``hclk`` chain of about 200, so no chain mixes clocks. The flops
are swapped after the floorplan and stitched by location after the first global
placement, and no chain ends on the first stage of a synchronizer. At 25 MHz a
chain of 500 flops loads in 20 us. The SRAM contents are outside the chains.

While ``scan_mode`` is high, the reset synchronizers' outputs and the AHB
slave's reset are held inactive, so that no flop is held in reset during shift
and capture. While ``scan_en`` is high every clock gate is open.

Each group of pipeline registers loads once a slot through one
``clock_gate`` (``sky130_fd_sc_hd__sdlclkp_1``) whose enable is the stage valid
bit of its cycle. The configuration registers load only on a write, through
gates enabled by the register decode. Single flops are not gated.

Floorplan
---------

The outline is a rectangle of 1.3:1, landscape, sized at 46% utilization
counted as standard cells plus macros over the core.

==========================  =====================================================  ==============
Item                        Derivation                                             Value
==========================  =====================================================  ==============
macro area                  8 x 683.1 x 416.54 um                                  2.276 mm2
flop area                   4,210 scan flops x 26.3 um2                            0.111 mm2
other cells                 about 37,000 cells x 11 um2                            0.41 mm2
cell area                   flops plus other cells                                 0.52 mm2
core area                   (0.52 + 2.276) mm2 / 0.46                              6.08 mm2
core width                  sqrt(1.3 x 6.08 mm2)                                   2.81 mm
core height                 6.08 mm2 / 2.81 mm                                     2.16 mm
column height               4 x 416.54 + 3 x 110 + 2 x 80 um                       2,156 um
spine width                 2,811 - 500 - 2 x 683.1 - 300 um                       about 640 um
==========================  =====================================================  ==============

The column of four macros with its channels fits the core height, which is how
the 110 um channels and the 80 um edge margins were chosen. The exact outline
follows from the cell area at RTL freeze.

The macros keep their long side horizontal. Their only supply shapes that the
grid can reach are vertical met4 bars at both short ends, and the horizontal
met5 straps must cross them. They stand in two columns of four. The west column
starts 500 um from the west edge, the east column ends 300 um from the east
edge, and the spine lies between them. Both columns are placed in R0, so each
macro has the pins of port 0 (clock, chip select, write enable and part of the
address on its west short edge, the rest of the address, the mask and the write
data on the west part of its bottom edge) toward the address generator in the
west region.
Port 1's clock, chip select and address lie at the east end of the top edge and
on the east short edge. The read data pins of port 0 are on the bottom edge and
those of port 1 on the top edge, between 142 and 531 um from the macro's west
end.

Each 110 um channel between two macros therefore carries the port 0 data of the
macro above it and the port 1 data of the macro below it. The capture
registers, the half select and the pin inverters sit in the channels beside
the pins. A channel sends 32 bits of pair data a cycle to the spine and 32
bits of table read data to the west region, and takes about 60 address, data
and control wires in. That is about 124 wires against about 160 met3 tracks at
0.68 um pitch, with met1 as well.

=============  ==================================================  ==================  =============
Region         Contents                                            Area                Cells (est.)
=============  ==================================================  ==================  =============
west           input register, locators, configuration registers,  0.50 x 2.16 mm      8,500
               address generator, AHB slave at the south end
channels       table bank logic of the eight banks                 6 x 0.075 mm2       1,900
spine          weight generator, crossbar, accumulate tree         0.64 x 2.16 mm      26,000
east           limiter and output buffer                           0.30 x 2.16 mm      4,800
=============  ==================================================  ==================  =============

The spine holds most of the logic at a local density of about 25% of its area,
which leaves room for the 256 bits of pair data arriving from the channels and
for the tree's wiring.

=====  =====================================================  ====
Edge   Pins                                                   Pins
=====  =====================================================  ====
west   ``pix_in_*`` at mid height, ``pix_clk`` and             36
       ``pix_rst_n`` at the south end
east   ``pix_out_*`` at mid height                             66
south  ``ahb_*``, ``hclk``, ``hresetn`` and ``scan_*``,        118
       within the west region
=====  =====================================================  ====

The 118 pins of the south edge fit within the 500 um of the west region at a
pitch of 4 um on met2 and met4.

Power grid
~~~~~~~~~~

The supply nets are VPWR and VGND. Standard-cell rails are on met1, met4 straps
run vertically outside the macros, and met5 straps run horizontally across the
whole block as the chip's grid. At least three met5 straps of each net cross
every macro's supply bars, with a via4 to each bar. The block's supply pins
are the met5 straps, and the drop analysis feeds each net only at the ends of
its met5 straps on the west and east edges. Signals and clocks stay on met1 to
met4.

We plan met5 straps 3.2 um wide at a pitch of 60 um for each net, which puts six
or seven straps of each net over every 416.54 um macro. The static drop is
derived in the budgets below.

Clock tree
----------

``pix_clk`` enters at the south end of the west edge. A trunk of placed buffers
runs from there to the middle of the spine, about 1.5 mm east and 1.06 mm north,
or 2.6 mm of wire. There an H-tree splits north and south to the quarter
heights and then west and east to taps in the west region, the spine and the
east region, and the tree builder makes the leaves below the taps. The macro
clock pins hang on the register tree, beside their capture flops, because the
half-cycle read depends on the skew between the two.

The farthest sinks are the clock pins of port 1 at the east column's far
corners, about 1.0 mm east and 1.0 mm north or south of the middle, so about
4.5 mm of wire from the root. The insertion delay to them was estimated at 3.4 to
3.6 ns at ss, against the limit of 3.5 ns. A trial tree on the first placement
measures it before anything else is built on the floorplan. Skew must stay
within 0.6 ns, and the project's own script measures insertion and skew over
every sink, the macro clock pins included.

``hclk`` enters beside the AHB pins and feeds only the AHB slave and its half of
the crossing in the south of the west region, so its tree is small and local.

Budgets
-------

The setup uncertainty is 3% of each period (0.353 ns for ``pix_clk``, 0.6 ns
for ``hclk``) and the hold uncertainty 50 ps. Timing is signed off at
ss_100C_1v60 with 5% OCV, and hold also at ff_n40C_1v95. Port budgets count
from the mean clock arrival at the registers, so the insertion delay does not
come off them. Clock-to-output of a scan flop at ss is about 0.6 ns and its
setup about 0.3 ns.

===========================  ==================  ===============================================  ============
Item                         Target              Derivation                                       Budget
===========================  ==================  ===============================================  ============
pixel input to register      input delay 4.4 ns  11.764 - 4.4 - 0.353                             7.0 ns
register to pixel output     output delay 5.0    11.764 - 5.0 - 0.353                             6.4 ns
AHB inputs and outputs       10 ns each          20 - 10 - 0.6                                    9.4 ns
port register skew           3% or 500 ps        the tighter of the two, around the mean arrival  0.353 ns
SRAM read to capture (est.)  half a cycle        5.882 - 0.583 - 0.353 - 0.3, equal arrival       4.6 ns
SRAM address setup (est.)    one cycle           11.764 - 0.353 - 0.6 - 0.113 macro setup         10.7 ns
divide step                  one cycle           11.764 - 0.353 - 0.6 - 0.3                       10.5 ns
clock insertion              3.5 ns at ss        trunk and H-tree, measured over every sink       3.5 ns
clock skew                   0.6 ns at ss        measured over every sink                         0.6 ns
SRAM address and mask slew   40 ps at ss         inv_16 within 10 um of each of the 176 pins      40 ps
static drop                  3% of each rail     48 mV at 1.60 V, fed at the met5 strap ends      48 mV
===========================  ==================  ===============================================  ============

The macro's read data leaves 0.38 to 0.53 ns after the falling edge in its
typical view, which sign-off derates by 10% to 0.583 ns. The data then has the
second half of the cycle to reach its capture flop. Every picosecond by which
the macro's clock pin is later than its capture flop's comes off the 4.6 ns, so
both hang on the same leaves.

The divide step runs from the remainder register through the shift, three
13-bit trial subtractions of S, 2S and 3S in parallel, the digit select from
their three signs and the remainder mux, back to the remainder register. 2S and
3S are registered once a pixel, so the step holds no multiplier. The four steps
of a pixel finish within its four-cycle slot.

The static drop is small against its limit. We plan with 20 mW in the macros
(2.5 mW each, the figure that the drop analysis assumes) and 15 mW in the logic, an
estimate that the sustained workload's activity will replace. At 1.60 V that is
22 mA on each net. A met5 strap of 2.81 mm at 3.2 um width and 0.0285 ohm a
square has 25 ohm. With 36 straps of each net, fed at both ends and loaded
evenly, a strap carries 0.61 mA and its middle drops I x R / 8 = 1.9 mV. Twice
that for the straps over the macro rows, plus the met4 straps, rails and vias,
stays below 10 mV, so the grid is sized by the rule of three straps over each
macro's bars rather than by the drop. The block is implemented flat, so the
whole 3% is its own share, counted from the ends of its met5 straps.

ECO provisions
--------------

The next stepping adds an 8-bit register that names the channels which the
limiter neither counts nor scales, reset to K alone, and subtracts their sum
from the allowance. Its offset, 0x4010, is reserved now and reads 0. Because
all eight channels already pass through the four shared multipliers and a
select, the change touches only the limiter's operand logic and the register
decode. Spare gates and spare flops are placed beside both, so that at most 400
cells are added or moved and the new flops join existing clock leaves and scan
chains.

Reference model and test cases
------------------------------

The reference model follows the computation in Interface of colorsep bit for
bit, including the register map, and models the divide as the four radix-4
steps of the hardware. ``python3 model/colorsep_model.py selftest`` checks the
divide against floor(256 A / S) for every A < S <= 1,785, the fraction bound,
the table layout, the register fields, pixels on nodes against the node values,
and random pixels against an independent multilinear sum. ``python3
model/gen_cases.py --out tests/cases`` writes the cases below, each a list of
AHB writes that ends with CTRL = 0 and then pixels with their expected results.

===============  ===============  ========  ======  ======  =================================================
Case             Nodes            LIMIT     Writes  Pixels  Covers
===============  ===============  ========  ======  ======  =================================================
full_grid        6 x 6 x 6 x 9    1,020     3,924   520     every table word in use, random breakpoints
min_grid         2 x 2 x 2 x 2    1,020     49      292     the smallest grid, x = 0 and 255 on every axis
width_one        6 x 4 x 3 x 9    1,000     1,327   236     intervals of width 1 with arbitrary reciprocals
on_nodes         4 x 4 x 4 x 5    0x7FF     666     320     every node, starting with 0x00000000
axis_edges       3 x 5 x 4 x 6    1,100     747     366     x = 0, 255, on each breakpoint and beside it
limit_zero       4 x 4 x 4 x 4    0         537     255     A = 0 with S = 0 and S > 0
limit_low        4 x 4 x 4 x 4    200       537     303     A = 0, q = 0, S = A and S = A + 1
limit_mid        4 x 4 x 4 x 4    400       537     278     a scaled pixel followed by white, alternation
limit_high       4 x 4 x 4 x 4    1,800     537     335     A = 1,784 against S = 1,785, q = 255
limit_max        4 x 4 x 4 x 4    0x7FF     537     225     the 11-bit limit, every pixel passes
register_fields  6 x 2 x 6 x 9    1,000     1,561   341     node-count clamping, read-only and unused fields
===============  ===============  ========  ======  ======  =================================================

In the limiter cases the exact nodes hold chosen channel values, so pixels on
them reach chosen S and A, and scaled and passing pixels follow each other in
both orders. The register case writes set bits into reserved, read-only and
unused fields and into unused offsets, so any of them that acts changes the
results.
