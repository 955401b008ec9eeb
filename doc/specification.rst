Specification of colorsep
=========================

``colorsep`` is one of the six color separation engines of the press controller,
one per printhead module. It turns an 8-bit CMYK pixel into eight 8-bit output
channels (C, M, Y, K, orange, green, violet and a spare) by multilinear
interpolation in a nonuniform 4D grid, and then limits the total ink. It takes
one pixel every four cycles of an 85 MHz pixel clock, and gives each result 20
cycles after its pixel was accepted. The grid nodes are held in eight
512x32 dual-port SRAM macros, and the rest is standard cells of
sky130_fd_sc_hd, 33,680 of them at synthesis.

What can be seen at the ports and registers, with the exact arithmetic, is
given in Interface of colorsep. The SRAM macro has only a typical Liberty view,
so every timing figure here that runs through an SRAM is an estimate. Layout
figures name the run that made them. Those from the planning and placement
runs rest on placement wire estimates, and the signed-off figures of both
revisions are in the run records (Sign-off of both revisions).

Units
-----

The block is implemented flat as one level. The table gives the cells and flops
of each unit from synthesis at commit a916a2b (Cell count at the first
synthesis), before scan, buffering and the clock tree, beside the estimates of
the plan. The eight SRAM macros are counted apart.

=====================================  ==================================================  ======  ======  =====  =====  =============
Unit                                   Work                                                Cells   Plan    Flops  Plan   Region
=====================================  ==================================================  ======  ======  =====  =====  =============
``pixel_input``, reset synchronizer    input register, slot, output credit, stage valids   81      400     57     60     locate
``config_regs``                        registers, table access sequencing                  700     2,500   583    500    west
four ``axis_locator``                  compare, offset, fraction                           2,548   3,200   148    200    locate
``weight_gen``                         16 vertex weights in three stages                   11,194  9,000   530    600    spine
``bank_addr_gen``                      16 read addresses, table accesses                   1,597   1,200   0      180    beside macros
eight ``table_bank``                   SRAM wrapper, pin drivers, capture, pair select     1,615   1,900   968    520    channels
``vertex_xbar``                        bank words to vertices, three butterfly stages      1,318   3,000   259    260    spine
``accum_tree``                         weighted sum over 16 vertices, two inks a cycle     12,188  14,000  690    700    spine
``ink_limiter``, ``limit_divider``     chromatic sum, divide, scaling                      645     2,800   323    390    east
``pixel_output``                       nine results, first in first out                    883     2,000   588    600    east
``ahb_slave``, ``cfg_cdc``             AHB-Lite slave, request and acknowledge             911     1,200   126    200    fabric
total                                                                                      33,680  41,200  4,272  4,210
=====================================  ==================================================  ======  ======  =====  =====  =============

The planned size was about 38,000 cells. The unit estimates came to 41,200
after the design review raised the weight generator, and synthesis gave 33,680
cells, 11% below the planned size. The weight generator is above its estimate,
and the crossbar, the limiter and the configuration registers are far below
theirs, because their work is mostly wiring and registers. Synthesis runs with
1.5 ns more setup uncertainty on ``pix_clk`` than the constraints, which costs
about 2,700 cells and keeps room for the wires (Repair at placement, locator
region and synthesis margin).

``bank_addr_gen`` has no registers of its own, so synthesis merged it into the
top level, and its row is the logic of the top level. The table banks hold the
address, mask and data flops at each macro as well as the capture registers,
which is why their flop count is above the estimate. The regions are described
under Floorplan.

The width of the tree is set by the parameter ``INKS_PER_CYCLE``. Only the value 2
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
13          S, 2S, 3S, A and the pass flag for the divider, channels and pass   ink_limiter
            flag into slot registers
14 to 17    four radix-4 divide steps, channels and pass flag copied again in   limit_divider, ink_limiter
            cycle 17
18          channels 0 to 3 scaled on four 8x8 multipliers, q copied            ink_limiter
19          channels 4 to 7 scaled on the same multipliers, result written      ink_limiter, pixel_output
            into the output buffer
20          ``pix_out_valid`` high when the buffer was empty                    pixel_output
==========  ==================================================================  ====================================

Ink pair p holds channels 2p and 2p+1. Pairs 0 and 1 (C, M and Y, K) come from
word 0 of each node and pairs 2 and 3 (O, G and V, S) from word 1. Each port's
single capture register holds word 0 in cycles 5 and 6 and word 1 in cycles 7
and 8, and the weights serve tree stage 1 in cycles 6 to 9. The next pixel
reloads the slot registers of cycle 13 at the end of its own cycle 13, which is
cycle 17 of this pixel, so the channels and the pass flag are copied once more
for the scaling.

The latency is 20 cycles against the limit of 22, so two more stages can still
be added where timing needs them. All eight channels are scaled on four shared
multipliers over cycles 18 and 19 rather than seven in one cycle. K goes
through a multiplier like the others and is then selected unscaled, so the
next stepping can scale K or protect another channel by changing that select,
within its cell allowance.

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

Divide step
-----------

The limiter finds q = floor(256 A / S) for A < S in four radix-4 restoring steps,
one in each of cycles 14 to 17. The first step starts from R = A. Each step
subtracts S, 2S and 3S from 4R, takes the largest digit d for which 4R - dS is
not negative, and keeps 4R - dS as the new remainder. Four digits give the
eight bits of q. S, 2S and 3S are registered together at the end of cycle 13 and
hold for all four steps, so the step holds no multiplier. The step runs from
the remainder register back to itself in one cycle, which the architecture
fixes.

The first revision subtracted in 14 bits and chose the digit with a priority
decode of the three signs in front of the remainder mux. The restructured
revision (``rtl/limit_divider.sv``) keeps the function and the cycles and
changes the loop as follows.

* The shifted remainder 4R ends in two zeros, so the two low bits of each trial
  difference and their borrow depend on the divisor multiple alone. Each trial
  is an eleven-bit subtraction of the multiple's upper bits, with that borrow as
  its carry in.
* The three subtractions run in parallel from the registered S, 2S and 3S.
* A trial that fails makes every larger one fail too, so the three signs form a
  thermometer code. Each of the four digit selects is one-hot and takes at most
  two of the signs.
* The new remainder is an AND-OR of the four candidates under the one-hot
  selects.

Both revisions were synthesized and placed with the same flow and timed at
ss_100C_1v60 with 5% OCV, placement wire estimates and ideal clocks (Divide
step restructured and compared with its first revision). The clock tree and
routing were not run on either.

=========================================  ==============  ============
Path                                       first revision  restructured
=========================================  ==============  ============
remainder to remainder (the loop)          +1.804 ns       +2.161 ns
remainder to quotient                      +2.632 ns       +2.688 ns
any start point to the remainder           +1.166 ns       +1.333 ns
cells of the divider, flops included       160             146
=========================================  ==============  ============

The gain of 0.36 ns on the loop comes from the select. The carry chain did not
get shorter, because synthesis builds both forms as ripple chains once the
loop meets its clock.

The first revision is kept as ``tests/reference/limit_divider_first.sv``.
``make loop`` builds the engine once with each revision and runs the same
sustained workload on both from the same random start state. The workload
loads the full_grid case, writes LIMIT = 700 so that almost every pixel is
scaled, and streams 2,048 pixels with the source never idle and the sink always
ready. Every output port is compared in every ``pix_clk`` cycle. On the
restructured revision of commit a916a2b the two agreed in all 74,964 cycles,
with 2,041 of the 2,048 pixels scaled.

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
read mux of the configuration registers then picks the bank's word. The
flops that drive the address, data and mask pins have no reset, and only the
chip selects and write enable are reset, so a write caught by a reset lands once
at its own address or not at all. Each of the 22 address and mask pins of a
macro is driven by a ``sky130_fd_sc_hd__inv_16`` placed at the pin, because the
macro's Liberty limits their slew to 40 ps and no buffer meets that at ss.

Number formats
--------------

All arithmetic is on unsigned integers. A fraction of 1/256 of an interval is
the unit of f, and 2^-16 is the unit of a weight. The limiter's rows give the
base first and then the channel protection and later revisions, whose limiter
counts the unprotected channels and takes the sum P of the protected ones off
the limit (Ink limit, in Interface of colorsep).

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
2S, 3S                 13     divisor multiples, registered once a pixel      up to 5,355
remainder R            11     below S between steps                           0 to 1,784
shifted remainder 4R   13     the operand of the three trials in a step       below 7,140
S, revisions           11     sum of the unprotected channels                 0 to 2,040
A, revisions           11     A = max(0, LIMIT - P), P the protected sum      0 to 2,047
2S, 3S, revisions      13     divisor multiples, as in the base               up to 6,120
R, revisions           11     below S between steps                           0 to 2,039
4R, revisions          13     as in the base                                  at most 8,156
quotient q             8      floor(256 A / S), in units of 2^-8              0 to 255
scaled channel         8      (channel x q) >> 8                              0 to 254
=====================  =====  ==============================================  ====================

The fraction is floor(256 x offset / width) or one less, because the
reciprocal is rounded down. A pixel on a node in all four axes has four
fractions of 0, so the all-low product is 2^32 and its weight saturates at
65,535, and (node x 65,535 + 2^15) >> 16 returns the node exactly.

Worked example
~~~~~~~~~~~~~~

The worked example follows pixel 0x6F823D3B through the configuration of the full-grid test case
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
asynchronous.

An accepted transfer crosses into the pixel domain with a four-phase request
and acknowledge in ``cfg_cdc``. The slave holds the address and write flag, and
the crossing holds the write data, in ``hclk`` flops without reset. The request
flop rises and reaches ``pix_clk`` through a ``sync_2ff``. The pixel side makes
the access, holds the read data in a ``pix_clk`` register and raises its
acknowledge, which returns through another ``sync_2ff``. The fabric side then
ends the bus transfer and drops the request. The pixel side drops the
acknowledge once it sees the request low, and no new request starts until the
fabric side has seen the acknowledge low. Both handshake flops are therefore
low whenever the link is idle. The constraints bound every path between the
two clocks to one ``pix_clk`` period and check no hold between them, because the
data beside a synchronizer is held for the whole phase. The wait states that
this gives at the bus are listed under AHB-Lite slave in Interface of colorsep.

An assertion in ``cfg_cdc`` checks at every ``hclk`` edge that the synchronized
acknowledge is low once the request has been low for six cycles, or five in the
faster grade. With every crossing path at its bound, the fall of the request
takes one pixel period to cross, and the pixel side drops the acknowledge at its
third edge after that, up to four pixel periods after the request fell. The
fall of the acknowledge takes one pixel period more to reach the slave, five
pixel periods in all (58.8 ns at 85 MHz, 50 ns at 100 MHz). At 85 MHz that is
only 1.2 ns before the third ``hclk`` edge after the fall, which may then miss
it, so the slave's two flops take it at the fourth and fifth edges and the
sixth samples it low. At 100 MHz the third edge comes 10 ns later and takes it,
so five cycles are enough. ``make crossing_delays`` runs ``cfg_cdc`` alone in
both grades with transport delays up to each path's bound on the request,
acknowledge and up-state paths, over many clock phases, with register and table
accesses that each check their own data. It also runs a copy whose window is
four edges, which must fail at the bounds.

Four phases are used rather than a toggle because of the resets. The reset value
of every handshake flop is its idle value, so a flop cleared by its own reset
can only end a phase, never start or answer one. In a toggle handshake the
phase lies in whether the two flops differ, and clearing one side alone turns
an idle link into a pending request or a pending answer, which replays or
drops an access (Design review, row 5).

Each side's handshake flops are reset asynchronously only by their own
domain's reset. The other domain's reset state arrives through a synchronizer
and clears them synchronously. A flop on the fabric side, low while
``hresetn`` is asserted, crosses into ``pix_clk``. While its synchronized copy
is low, the pixel side drops its acknowledge and abandons an access that it has
not yet made. That copy is also low while ``pix_rst_n`` is asserted, and it
crosses back into ``hclk`` as the link state of the slave. While the link is
down the slave starts no request, ends a pending one with ERROR and answers
every new transfer with ERROR, so the link is up only once the release of both
resets has reached both sides. A direct asynchronous clear from the
other domain's reset is avoided because its release is asynchronous to the running clock,
so the flops could leave reset in different cycles and show a false request or
acknowledge (Design review, row R1).

The externally visible rules for resets are given under Resets in Interface of
colorsep. Inside, ``pix_rst_n`` reaches the pixel logic through a
``reset_sync`` and releases it two ``pix_clk`` edges later. Pipeline data
registers have no reset, and every control flop (valids, counters, state, chip
selects) has an asynchronous reset. The bus-facing flops of the AHB slave and
the fabric side of the crossing are reset directly by ``hresetn``, which is
released synchronously to ``hclk`` as AHB-Lite requires. The slave therefore
captures the first transfer after the release and can answer it with ERROR
while the pixel domain is not yet ready, rather than lose it with OKAY (Design
review, row R3).

``pix_rst_n`` must last at least 100 ns. The slave sees the link down as late
as 80 ns after the assertion (Responses and the link, in Interface of colorsep)
and drops the request at its next edge, 100 ns after the assertion. The fall
then takes up to one pixel period on the wire to reach the pixel side's
synchronizer, so it arrives there up to about 112 ns after the assertion at
85 MHz and 110 ns at 100 MHz. The pixel side leaves reset at the second
``pix_clk`` edge after the release and takes any request that is high then as a
new access. Its synchronizer samples the request from two pixel periods after
the release (23.5 ns at 85 MHz, 20 ns at 100 MHz), and the request must already
be low then. The release must therefore come more than 100 ns plus one pixel
period less two pixel periods after the assertion, which is 88.2 ns at 85 MHz
and 90 ns at 100 MHz, and 100 ns covers both. A shorter reset lets a write that
the reset abandoned be made after the release. A CTRL write of 0 would then
clear HOLD with no software write after the reset, and a locked table write
would land after the reset that cleared LOCK.

``hresetn`` must last at least 60 ns, three ``hclk`` periods. It clears the
request itself at once, so no request is left high to be taken after the
release. The pixel side must still see the reset, which reaches it as a level
through a two-flop synchronizer, where an edge that falls in the level's setup
window can resolve either way. The fabric flop is low at the pixel synchronizer
within one pixel period of the assertion and stays low until the ``hclk`` edge
after the release, so 60 ns is sampled cleanly by at least two ``pix_clk``
edges. The pixel side then drops its acknowledge at its next edge, and that
fall reaches the slave within five pixel periods of the assertion (58.8 ns,
50 ns in the faster grade), before the slave's first edge after the release.
The pipeline and the buffer are cleared asynchronously and need no clock.

``pix_rst_n`` returns every register to its reset value, which leaves
``CTRL.HOLD`` set, so no pixel is computed from the cleared configuration
before software has reloaded it. The SRAM contents are kept.

Scan and clock gating
---------------------

Every flop is a scan flop. They form eight ``pix_clk`` chains of 523 flops and
one ``hclk`` chain of 88, 4,272 flops in all, so no chain mixes clocks (Scan
shift and four-state reset check). The flops are swapped for scan flops after
the floorplan and stitched by location after global placement, and no chain
ends on the first stage of a synchronizer. At 25 MHz a chain of 523 flops loads
in 21 us. The SRAM contents and the spare flops are outside the chains. The
scan enable port drives 16 buffers, which drive 256 more beside the loads
(First floorplan, placement and trial clock tree).

While ``scan_mode`` is high, the reset synchronizers' outputs and the reset of
the ``hclk`` domain are held inactive, so that no flop is held in reset during
shift and capture. While ``scan_en`` is high every clock gate is open.

Each group of pipeline registers loads once a slot through one ``clock_gate``
whose enable is the stage valid bit of its cycle. The configuration registers
load only on a write, through gates enabled by the register decode. Single
flops are not gated. The wrapper holds ``sky130_fd_sc_hd__sdlclkp_1``, and the
clock tree stage swaps each of the 100 ``pix_clk`` gates for the
``sdlclkp_4`` of the same family, because the small gate takes 0.73 ns into
50 fF at ss against 0.45 ns for the larger one.

Floorplan
---------

The outline is a rectangle of 1.3:1, landscape, sized at 46% utilization
counted as standard cells plus macros over the core. The floorplan stage
counts the cell area of the synthesized netlist, sizes the core from it and
rounds the core to whole sites and rows, so the outline follows the netlist. The
figures below are those of the first layout trial, on a netlist of 30,983 cells
(First floorplan, placement and trial clock tree). The netlist of commit a916a2b
has 9,890 um2 more cell area, which grows the core by about 5 um each way (Repair at
placement, locator region and synthesis margin).

======================  ===================================================  ==========================
Item                    Derivation                                           Value
======================  ===================================================  ==========================
cell area               synthesized netlist, before the scan swap            334,960 um2
macro area              8 x 683.1 x 416.54 um                                2,276,308 um2
core area               (cell area + macro area) / 0.46                      5.677 mm2
core                    1.3:1, rounded to whole sites and rows               2716.76 x 2088.96 um
die                     core and about 10 um on each side                    2737.00 x 2110.72 um
utilization             cells and macros over the core                       46.01% at the floorplan
free height             2,088.96 - 4 x 416.54 um                             422.8 um
edge margin, macro gap  free height shared 80 : 110 : 110 : 110 : 80         70 um and 94 um
spine                   2,716.76 - 500 - 2 x 683.1 - 300 um                  551 um between the columns
======================  ===================================================  ==========================

The scan swap raises the utilization to 46.98%. The margins and gaps are the
shares of the free height, and each macro's top edge is then moved to 0.8 um
above a line of a 6.9 um grid, where the channels routed cleanly in the trials.

Macros
~~~~~~

The macros keep their long side horizontal. Their only supply shapes that the
grid can reach are vertical met4 bars at both short ends, and the horizontal
met5 straps must cross them (Design review, row 6). They stand in two columns
of four. The west column starts 500 um from the west core edge, the east column
ends 300 um from the east core edge, and the spine lies between them.

The kit's LEF puts the port 0 clock, chip select, write enable and part of the
address on the macro's west short edge, and the rest of the address, the mask
and the write data (116 to 296 um from the west end) on its bottom edge. The
read data of port 0 lies on the bottom edge and that of port 1 on the top edge,
141 to 531 um from the west end. Port 1's clock, chip select and address lie at
the east end of the top edge and on the east short edge.

Both columns are placed unmirrored (R0). The floorplan stage sums the distance
of every control and write pin from the middle of the west region, where the
address generator and the configuration registers sit, for each orientation.
In the first layout trial R0 gave 29,082 um in the west column against 40,722 um
mirrored, and 101,844 um in the east column against 113,484 um, so port 0 faces
west in both.

Bank b goes to the column of its C parity bit (west for c[0] = 0) and to the
row of its M and Y bits. The crossbar exchanges words between banks that differ
in one parity bit, so the Y partners share a channel, the M partners are two
rows apart in one column and the C partners face each other across the spine.

=====  ==================  ===========  ===========
Row    Top edge (um)       West         East
=====  ==================  ===========  ===========
3      2,029.4             bank 3       bank 7
2      1,518.8             bank 2       bank 6
1      1,008.2             bank 1       bank 5
0      497.6               bank 0       bank 4
=====  ==================  ===========  ===========

The top edges are those of the first layout trial, with 70 um to the north and
south core edges and 94 um between macros. Each macro has a halo of 2 um. The
rows are cut around it, and row pieces under 14 um are dropped before the tap
cells go in, because they would get no tap.

Each 94 um channel between two macros carries the port 0 data of the macro
above it and the port 1 data of the macro below it. The capture registers, the
half select and the pin inverters sit in the channels beside the pins. The 176
address and mask inverters are placed at the free site nearest their pins and
fixed, at most 9.09 um away (First floorplan, placement and trial clock tree).

Regions
~~~~~~~

Synthesis keeps module names only on registers, clock gates and wrapped cells,
so the placement gives every other cell the module of the register that its
output reaches first. Regions hold each module's cells during global placement
and are removed before legalization, because the buffers that repair adds
belong to no region. The sizes below follow from the settings of the placement
stage. Each region keeps 30 um from the macro halos.

===========  ==========================================================  ==================================================
Region       Place                                                       Contents
===========  ==========================================================  ==================================================
west         west of the west column, above the fabric region and        ``config_regs`` and the register part of the
             around the locate region, 468 um wide                       read mux
locate       250 x 500 um at mid height, against the east edge of the    ``pixel_input`` and the four locators
             west region
fabric       south-west corner, 468 x 300 um                             ``ahb_slave`` and ``cfg_cdc``
table read   south-west corner of the spine, 150 um wide, up to the      the table part of the read mux
             top of the lowest bank
spine        between the columns, except the table read corner           ``weight_gen``, ``vertex_xbar``, ``accum_tree``
east         east of the east column, 268 um wide                        ``ink_limiter`` and ``pixel_output``
===========  ==========================================================  ==================================================

The table bank logic and the address logic of ``bank_addr_gen`` belong to no
region and go beside the macros. So does the stage valid shift register of
``pixel_input`` with its fan-in, because it follows each pixel through every unit.
Kept in the west, its late bits crossed the die and the first placement missed
by 5.0 ns (First floorplan, placement and trial clock tree).

The locate region puts the input register and the locators level with the pixel
pins and the weight generator. At the south end of the west region, where the
configuration registers had pulled them, the fractions ran 1.6 to 1.8 mm to the
spine (Repair at placement, locator region and synthesis margin).

The read mux of the configuration registers has 227 gates between the 512 bank
word registers and the 32 read data registers, and 581 more from the other
registers. While it lay in the fabric region, it drew the captured words of
all eight banks through the lowest crossings of the west column, and global
routing overflowed between banks 0 and 1. In the table read corner only its
32-bit result crosses to the fabric region (Second routing attempt).

Placement density is held to 40% in the channels, in 60 um at both mouths of
every channel and in bands of 20 um along the edges of the locate region, so
that the routes into the pins and through the channels stay open. Global
routing still overflows by 13 tracks on 11 gcell edges, just below the locate
region and at the top of the table read corner (Second routing attempt, run D).

Two groups of spare cells for the ECO are placed right after global placement,
at the median place of the limiter's cells and of the configuration registers'
cells (Spare cells for the channel protection ECO). Their mix is given under
ECO provisions.

=======================  ===================  ==========================================
Group                    Centre (um)          Cells
=======================  ===================  ==========================================
``spare_limiter_*``      (2592.5, 766.4)      254 gates, 12 flops, 34 ties, 131 um square
``spare_config_*``       (371.0, 378.5)       48 gates, 12 flops, 8 ties, 59 um square
=======================  ===================  ==========================================

Pins
~~~~

=====  =====================================================  ====  =================================
Edge   Pins                                                   Pins  Place
=====  =====================================================  ====  =================================
west   ``pix_in_*``                                           34    within 60 um of mid height
west   ``pix_clk``, ``pix_rst_n``                             2     20 to 60 um from the south end
east   ``pix_out_*``                                          66    within 80 um of mid height
south  ``ahb_*``, ``hclk``, ``hresetn`` and ``scan_*``        118   20 um from the west end to 20 um
                                                                    short of the west column
=====  =====================================================  ====  =================================

The pins of the west and east edges are on met3 and those of the south edge on
met2. The 118 pins of the south edge fit within the 470 um allowed to them at a
pitch of 4 um.

Power grid
----------

The supply nets are VPWR and VGND, and the macros' ``vccd1`` and ``vssd1`` join
them. Standard-cell rails are on met1, 0.48 um wide along the rows. Straps on
met4 run vertically, 1.6 um wide at a pitch of 40 um for each net, and connect
to the rails. Straps on met5 run horizontally, 3.2 um wide at a pitch of 60 um
for each net, across the whole block to the west and east die edges, and they
are the block's supply pins. Signals and clocks stay on met1 to met4.

The met4 straps do not enter the macros. Over each macro the met5 straps cross
its vertical met4 supply bars, and the grid stage puts a via4 at every crossing.
The stage then checks each net for connectivity and counts, for every macro
bar, the met5 straps of its net above it and the via4 under them. It fails when
a bar has fewer than three straps or a strap without a via. In the first layout
trial both nets passed, and every bar had six or seven straps, each with a
via4.

==========  ======================  ======================
Banks       vccd1 bars, west, east  vssd1 bars, west, east
==========  ======================  ======================
0, 4        7 and 7                 7 and 7
1, 5        7 and 7                 7 and 7
2, 6        6 and 6                 7 and 7
3, 7        7 and 7                 7 and 7
==========  ======================  ======================

Four met4 straps end where a met5 strap only touches them beside a macro halo
and get no via there. They are fed from their other crossings. The static drop
has not been analysed yet, so the figure under Budgets is an estimate.

Clock tree
----------

``pix_clk`` enters at the south end of the west edge, far from most of the
macros and from the spine, where most of the registers lie. The tree above
the clock gates is placed by the project's own script, stage by stage, and the tree
builder makes only the ``hclk`` tree. The structure, from the leaves up, is as
follows.

* Leaves. The registers behind each clock gate are split into leaves of at most
  24 pins within 200 um. The gate moves to the middle of its first leaf, and
  every other leaf gets a copy of the gate at its middle, on the same clock,
  enable and test enable. A gate never drives a long wire, and groups that are
  spread out (the fraction registers of a locator, the address registers at both
  ends of a macro) get one copy in each place. In the third trial the 100 gates
  got 256 copies (Third clock tree, on the placement with repair).
* Stand-ins. The sinks that no gate drives (control flops, synchronizers, the
  spare flops and the 16 macro clock pins) are split into leaves the same way,
  and each leaf gets a ``clkbuf_2`` that stands in for the delay of a gate.
* Taps. The gates, copies and stand-ins are split into taps of at most 12 within
  400 um, each driven by a ``clkinv_16`` at their middle.
* Sectors. The taps of each part are split into sectors of at most six, each
  driven by a ``clkinv_16`` at their middle. The parts are the quarters of the
  height in the west column and the south and north halves of the spine and of
  the east column.
* Arms. Each part hangs on one ``clkinv_16``. The four west arms sit among their
  own taps. The four arms of the spine and the east sit at the centre of the
  spine.
* Trunks. One ``clkinv_16`` at the pin drives each trunk branch, one to the
  centre of the spine (about 2.4 mm) and one to the four west arms, so the west
  arms are not fed back from the centre. The trunk wire runs on met3 and met4.
* Root buffer and trunk inverter on the routed layout. Driven from the pin, the
  centre trunk's 2.56 mm of wire gives its far end, the four arm inputs at the
  spine, more than the 0.75 ns clock-path limit at ss on sign-off's wires. The
  ECO stage therefore puts a ``clkbuf_16`` at the pin ahead of both trunk
  inverters and moves the centre trunk's inverter 1.06 mm along its route, up
  the west region, so that the buffer drives the first part of the wire and the
  inverter the rest.

Every path passes exactly four inverters (trunk, arm, sector and tap), so every
sink sees the polarity of the pin. Paths through light or central branches
come early, so the stage then pads them. In each round every leaf driver whose
latest sink is more than 0.30 ns ahead of the latest sink of the tree gets one
more ``clkbuf_1`` in front of it. A sink that is early against its own leaf as
well gets a pad at its pin. The rounds go on until nothing is early, and the
stage fails after 12. The root buffer and the moved inverter make the centre's
sinks earlier, so the ECO stage judges the pads again on the routed wires with
the slow corner's extraction: the pad nearest the pin on a padded path goes
where every sink behind it stays within 0.30 ns of the latest sink without it,
and the changed nets are routed again until no pad can go. In the fourth trial every macro clock pin had a stand-in
of its own with four to six pads in front of it, and the tree held 521 pads
(Fourth clock tree, in the project's own build). Each gate, copy and stand-in
drives one ``clkbuf_16`` beside it, which drives its registers, so that every
register clock pin sees at most 150 ps at tt (Fifth clock tree). The tree nets
are routed at the default rule. A rule of double width and spacing made the
router step them between met3 and met4 tracks through single via3 cuts every
14 um, which cost more resistance than the width saved (Sixth clock tree).

Insertion and skew are measured by the project's own script over every sink,
the macro clock pins included, since sign-off's clock figures count registers
only. ``make clock_report_routed`` reads the routed layout after the ECO stage
on the wires that the build's sign-off run extracted for each corner
(sky130A's maximum rules at ss_100C_1v60, minimum at ff_n40C_1v95, nominal at
tt_025C_1v80, with the kit's via resistances), with propagated clocks and the
5% late derate, and holds every tree pin to the constraints' clock-path slew
limit at each corner in both modes. On those wires the base's tree meets the
clock-path limit at every tree pin (worst 0.700 ns at ss) and the skew limit,
and misses the 3.5 ns insertion limit by 96 ps at a sink that no pad delays;
that miss stands in signoff/pending, and the base and its two revisions are
not signed off (Clock-path slew with a root buffer on the routed tree, in the
project's runs).

================================================  ==========  ========  =====================
Run                                               Insertion   Skew      Sinks
================================================  ==========  ========  =====================
fourth tree, placement estimates                  3.271 ns    0.300 ns  4,200, 16 on macros
fifth tree with leaf buffers, routed, 4f5a5b4     3.682 ns    0.501 ns  4,224, 16 on macros
sixth tree at the default rule, routed            3.450 ns    0.381 ns  4,224, 16 on macros
routed tree, sign-off's wires, run at 69ab3e9     3.596 ns    0.499 ns  4,224, 16 on macros
limit                                             3.5 ns      0.6 ns
================================================  ==========  ========  =====================

The placement estimates price vias as free, so the routed tree reads about
0.1 ns later than its estimate along the spine branch. On the routed base the
latest sink carries no pad, and the tree holds 488 pads, 118 fewer than before
the ECO stage judged them again.

``hclk`` enters beside the AHB pins and feeds only the 88 sinks of the fabric
region, so the tree builder's small tree gives 0.790 ns of insertion and 4 ps of
skew (Fourth clock tree, in the project's own build).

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
clock insertion              3.5 ns at ss        trunk to taps, measured over every sink          3.5 ns
clock skew                   0.6 ns at ss        measured over every sink                         0.6 ns
SRAM address and mask slew   40 ps at ss         inv_16 within 10 um of each of the 176 pins      40 ps
static drop (est.)           3% of each rail     48 mV at 1.60 V, fed at the met5 strap ends      48 mV
===========================  ==================  ===============================================  ============

The macro's read data leaves 0.38 to 0.53 ns after the falling edge in its
typical view, which sign-off derates by 10% to 0.583 ns. The data then has the
second half of the cycle to reach its capture flop. Every picosecond by which
the macro's clock pin is later than its capture flop's comes off the 4.6 ns.
The pads bring both within the tree's skew, 0.30 ns in the latest
measurement, which leaves at least 4.3 ns.

The divide step runs from the remainder register through three eleven-bit
trial subtractions, the digit select and the remainder mux back to the
remainder register. At placement it meets its clock with 2.161 ns to spare
(Divide step).

The static drop is small against its limit. The plan takes 20 mW in the macros
(2.5 mW each, the figure that the drop analysis assumes) and 15 mW in the logic,
an estimate that the sustained workload's activity will replace. At 1.60 V that
is 22 mA on each net. A met5 strap of 2.74 mm at 3.2 um width and 0.0285 ohm a
square has 24 ohm. With 35 straps of each net, fed at both ends and loaded
evenly, a strap carries 0.63 mA and its middle drops I x R / 8 = 1.9 mV. Twice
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
decode. Spare cells are placed beside both (see Regions), so that at most 400
cells are added or moved.

The mix of the limiter's group follows a synthesis of its operand logic before
and after the change, which came to 159 cells more, with a quarter or more to
spare of each kind (Spare cells for the channel protection ECO). The register
decode needs about 25 more, which the configuration group covers. Each group
also holds flops for the eight register bits and a few more, with set flops for
bit 3 (K), so the register can sit at either end of its wires. Every spare input
but the clock is tied low and every output is open. The spare flops' clock pins
are on the ``pix_clk`` net, so the tree hangs them on its leaves, and new flops
join existing leaves without a change to the tree. They join a scan chain when
the ECO stitches them in. Repair never changes the spare gates and ties, and
from the stage after the tree on it leaves the spare flops alone as well. The
ECO script releases the spares that it uses.

Channel protection revision
---------------------------

The second revision is built as a functional ECO on the routed base database,
so the clock tree, the macros, the pins and the power grid stay as they are.
Its RTL is the base RTL with the patch in eco/, which make applies to a copy.

Function. The register PROTECT at offset 0x4010 holds one bit for each output
channel, in the order C, M, Y, K, O, G, V and spare. A set bit protects the
channel, so the limiter neither counts it nor scales it, and the sum of the
protected channels comes off the limit. Reset selects K alone (0x08), so that after reset
the revision gives the base's output on every pixel. The arithmetic and its
edge cases are given under Ink limit in Interface of colorsep. A write to
PROTECT follows the stream rules of every other register write, so each pixel
is computed with the value that held when it was accepted.

Pipeline. Nothing moves between cycles. In cycle 12, where the base formed the
seven-channel sum and ``LIMIT - K``, the patched limiter masks each of the eight
channels with its PROTECT bit and forms two sums into the same ``sum_q`` and
``allowance_q`` registers. The counted sum S adds the eight masked channels.
The allowance adds LIMIT, the eight protected channels inverted in 12 bits and
the constant 8, which gives LIMIT - P, and its sign bit clamps it at zero.
Written so, all nine operands share one carry-save tree, where a protected sum
followed by a subtraction would have put a second adder behind the tree. With
nothing protected S can reach 2,040, which still fits the 11-bit sum, and 3S
(at most 6,120) still fits the 13-bit multiples, so the divider and the cycle
13 work are unchanged. In cycles 18 and 19 the select after each multiplier
takes its channel's PROTECT bit in place of the fixed K bypass. The PROTECT
flops load on a write like the HOLD bit, through an enable and not a clock
gate, so they need no new clock branch.

LIMIT lies in the west region and crosses the die to the limiter, and it now
enters a tree as deep as the counted sum's. LIMIT and PROTECT change only while
the pipeline is empty, and the next pixel reaches cycle 12 no sooner than 12
cycles later, so the revision's functional constraints give their paths into
``sum_q`` and ``allowance_q`` two cycles. An assertion in the limiter checks
that neither changes unless every stage was empty in that cycle and the one
before.

Implementation. The ECO stage (flow/protect_eco.tcl) works on the base's
routed database. scripts/eco_patch.py finds the register inputs whose function
changed by simulating the routed base and the synthesis of the patched RTL on
the same random values of every register, port and macro output, and copies
each changed input's cone from that synthesis, cut wherever a base net computes
the same function. The channel selects and the read-back of PROTECT are built
by hand (eco/protect_rules.py) as one mux in front of each register they feed,
because the synthesis folds them into the multipliers and the read mux. The
tool then checks the patched base against the synthesis at every register and
port. The stage places each cell beside the registers it feeds and takes a
spare of its kind within 90 um there, else a new cell. The eight PROTECT flops
are spare flops of the limiter group (a set flop for K), already on
``pix_clk`` leaves, and join the four nearest ``pix_clk`` chains, two flops
each, so the chains stay within the scan targets. The changed nets are routed,
repair works on extracted wires and may change only the patch's cells and the
cells that drive it, and the changed nets are routed again.

Metal-only revision
-------------------

The third revision is a metal-only change on the channel protection revision's
final routed database, for a stepping whose base layers are already made. Its
RTL is the channel protection revision's with the patch in metal/, which make
applies to the same copy after the patches in eco/.

Function. Bit 1 of CTRL, LOCK, lets software freeze a loaded configuration. A
write of 1 sets it, a write of 0 leaves it as it is, and only ``pix_rst_n``
clears it. While it is set, writes to LIMIT, NODES, PROTECT, the breakpoint and
reciprocal words and the tables have no effect, and in every other way behave
as writes do: each holds the stream until the pipeline is empty, keeps its
place in bus order and ends OKAY. HOLD stays writable and reads are unchanged.
REVISION at 0x4014 reads 3. The rules, the outcome wherever requests meet, and
the way software tells the three revisions apart are given under Lock, Writes
while locked and Revisions in Interface of colorsep.

Logic. LOCK is one flop on ``pix_clk`` in ``config_regs``, cleared through the
pixel domain's reset synchronizer, so ``hresetn`` never reaches it. It loads on
the decoded CTRL write when bit 1 of the write data is set. A locked write is
stopped where it would load a register, never in the access sequence: at the
clock-gate enables of LIMIT, NODES and the breakpoint and reciprocal words, at
the enable of the PROTECT flops and at the write enable of the table port. The
decoded register write stays as it is, because the same strobe ends the access
(``cfg_done``) and loads HOLD. Gated by LOCK, it would leave a locked transfer
waiting until a reset and make HOLD unwritable. The access sequence still takes
a locked table write for a write, so it ends one cycle after issue like any
table write, while the bank sees a read on port 0 whose word no register
captures. The fabric domain does not change, and the slave answers every locked
write OKAY with the wait states of the same write unlocked.

Implementation. Every cell of the channel protection revision keeps its master
and its place, and only mcon, met1 to met4 and via to via3 change. No cell is
added, removed, resized or moved, so timing, hold, slew and antenna repair can
use only spare cells and routing. The change takes spare gates and one spare
flop of the configuration group, which lies north of the limit, state and hold
registers. The LOCK flop is already on a ``pix_clk`` leaf and joins a scan chain
through metal. PROTECT's enable is gated in the configuration registers, where
its offset decode enters the first buffer of its 2.2 mm wire to the limiter,
because a spare gate cannot drive that wire within the slew limit. The other
enables take LOCK where the decoded write leaves for them, but for NODES,
whose second clock-gate copy has the least setup margin of them: it takes
LOCK on its offset decode, which arrives early. The register read path ends in the channel
protection revision's worst setup path (from ``pix_in_valid`` through the
pipeline-empty and answer terms into the read data register), so REVISION and
LOCK enter the read data through the early inputs of its read-back terms and
nothing is added after the answer term.

Verification. The revision's testbench is the channel protection revision's
with the patch in metal/. Its lock run, at two seeds, checks REVISION and the
writes that leave LOCK clear, sets LOCK in mid-stream, then writes LIMIT, NODES,
PROTECT, every breakpoint and reciprocal word, twelve node words and one unused
table word while the stream runs. Each of those writes must end OKAY, read back unchanged and leave
the stream going, and the scoreboard checks every result against the
configuration from before the lock. The run then sets and clears HOLD while
locked, applies ``hresetn`` alone and ``pix_rst_n`` alone in mid-traffic with a
write in the first cycle after each reset ends, and sets LOCK between two table
writes in mid-stream. Every run of every revision reads 0x4014 and 0x4010 after
reset and expects that revision's values. ``make metal_mutants`` applies ten
hand-written mutants of the lock and REVISION to copies of the revision's RTL
and runs the lock runs on each, and fails unless every mutant is caught and the
unmutated copy passes. ``make metal_compare`` runs the sustained workload on the
revision, whose bus trace must show LOCK clear, and on the channel protection
revision, and requires every result to be equal and in the same cycle.

Compact derivative
------------------

The fourth build is an area-recovery part for a controller that places each
engine in a square slot: the metal-only revision's function in a new outline,
built from the RTL through every stage as a new all-layer part. The three
released revisions stay as they are.

Function. The derivative's sources are the metal-only revision's, made the same
way (rtl/ with the patches in eco/ and then metal/ applied to a copy), and
``make compact_sources_check`` holds them equal to that revision's, file for
file. REVISION reads 0x0000_0003, because the derivative's registers and
behaviour are that revision's; the chip tells its parts apart by its own
identification (Revisions, in Interface of colorsep). The bench, model and cases
are the metal-only revision's, unchanged.

Outline
~~~~~~~

The slot replaces the base part's outline target (1.3:1 at 46% starting
utilization), which it cannot hold: a 1.3:1 die no wider than 2,150 um is at
most 1,654 um high, less than four macro rows need. The derivative's target is
a die at most 2,150 um wide and 2,150 um high. The height stays what the base's
four macro rows need with its three channels and its margins to the north and
south edges, and the whole saving comes out of the width. Its floorplan check
holds the utilization counted as the base counts it, 59% within 0.5 points,
and the die's aspect, 1.02:1 within 1%.

======================  ===================================================  ==========================
Item                    Derivation                                           Value
======================  ===================================================  ==========================
core height             the base's: 769 rows                                 2,091.68 um
core width              whole sites that 2,150 - 2 x 10.12 um leaves         4,629 sites, 2,129.34 um
die                     core and 10.12 um (x), 10.88 um (y) on each side     2,149.58 x 2,113.44 um
die area                                                                     4.543 mm2 (base 5.792 mm2)
utilization             (346,968 + 2,276,308 um2) / 4.454 mm2                58.90% at the floorplan
aspect                                                                       1.017:1
free width              2,129.34 - 2 x 683.1 um                              763.1 um
======================  ===================================================  ==========================

Macros keep the base's arrangement: two columns of four, long side
horizontal, unmirrored, port 0 facing west, with the base's row positions
(edge margins of 69.5 um, gaps of 95.5 um before the tops move to 0.8 um above
the 6.9 um grid).

Split of the free width
~~~~~~~~~~~~~~~~~~~~~~~

The free width is shared between the west region, the spine and the east
region from each region's cell area at the base's first placement and from the
derivative's own first placement, whose congestion map and picture are in
Compact derivative, first placement, trial tree and layout (runs).

==========  ==========  ===========================================  =============================================
Region      Width       Cells at the first placement                 Reason
==========  ==========  ===========================================  =============================================
west        320 um      locate fence 44,770 um2 in 250 x 500 um       keeps the locator fence's width and height at
                        (35.8%), fabric 5,140 um2 in 288 x 300 um     mid height beside the input pins, 30 um to the
                        (5.9%), the address logic unfenced            halo and 38 um to the core edge for the pins'
                                                                      wires
spine       332.6 um    247,123 um2 in the spine fence (50.6%),       the rest: three quarters of the cells and
                        1,794 um2 in the table read corner            the 512 captured bits that cross from the
                                                                      channels
east        110.4 um    39,854 um2 (24.3%)                            the limiter and output buffer beside the 66
                                                                      output pins, at a quarter of the fence
==========  ==========  ===========================================  =============================================

The base's overflows were in and beside the west region and at the east ends
of the lowest channels, so the first placement was judged there as well as in
the spine. The wire demand map of the first placement puts the spine's bins at
0.40 of their tracks on average and 1.05 at worst (the base: 0.23 and 1.17),
the west region at 0.08 and 0.89, the east end of the lowest west channel at
0.39 and 0.90 (the base: 0.43 and 1.11), and the margin below bank 0 at 0.35 at
worst. The router found that the placement would route, its tightest area at
120% of what detailed routing fills with ease and 4% of the die above 100%, and
global routing then overflowed nowhere.

Pins, power grid, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pins keep the base's edges and rules. The 118 south pins (AHB, ``hclk``,
``hresetn`` and scan) lie from 20 um east of the west end to 20 um short of the
west column, which closes their pitch to about 2.5 um on met2: from x = 20.5 to
310.3 um, west of the column at 330.3 um, so none lands under it. The floorplan
check holds that span.

The power grid is the base's scheme: met4 straps outside the macros, met5
straps across the block fed only at their west and east ends, 35 straps a
net, so 70 feed points a net in signoff/colorsep_compact.sources.toml, which
``make compact_power_sources`` holds to the layout.

The clock tree is the faster grade's structure on the base's script: one
``clkbuf_16`` at the pin drives five trunk inverters beside it, so the port's
driver sees a small input and the trunks a sharp edge. The trunks feed the
spine's arms, two arms of the east column's channels at the centre, the east
region's arms and the west region's southern and northern halves; the arms
drive sectors and taps, and the project's own leaves, with the macro clock
pins on the register tree. With the base's two trunks the derivative's latest
sinks hung on the long west and centre trunks, and on sign-off's wires its
insertion broke the 3.5 ns limit. On the five trunks, the routed clock report
on sign-off's wires (clean run at 2f06fcb) reads 3.350 ns of insertion,
0.494 ns of skew and 0.639 ns of tree-pin slew at ss
(Clock insertion and clock-path slew at sign-off).

Spare cells are spread over the whole core for changes that are not known yet.
Clusters stand on a grid whose rows run 126.5 um apart from the middle of the
south margin, so that a row runs through the middle of every channel and of
the north margin, with clusters 180 um apart along a row and every other row
shifted by half that. A grid point inside a macro or its halo moves to the
nearer side beyond 8 um if that is within half a pitch. Each of the 132
clusters holds one of each gate kind that the two ECOs took (fa_1, mux2_1,
inv_1, nand2_1, nor2_1, and2_1, a21oi_1, o21ai_1, xor2_1) and two nor2b_1,
the full adders' partner, with its tie cell, placed and fixed on legal sites
before global placement. Spare flops (one ``sdfrtp_1`` and one ``sdfstp_1``)
go only to clusters with at least four registers on the clock's own net within
80 um after the first global placement, so that they join those registers'
leaves, and to the cluster nearest the AHB slave's registers, on ``hclk``:
18 flops in 9 clusters, outside the scan chains. Every register behind a clock
gate is on a gated leaf, which a spare flop cannot join. Every site of the
core outside the macros lies within 130.3 um (Manhattan) of a spare gate, and
the ECO stage's reach is 150 um; the spares take 2.62% of the standard-cell
area. ``make compact_spare_map`` reports both and fails on any site beyond
150 um.

Faster grade
------------

The fifth build is the controller's faster grade: the metal-only revision's
function with ``pix_clk`` at 100 MHz, so that one engine takes 25 Mpixel/s
instead of 21.25. It is a new all-layer part, built from the RTL through every
stage, that drops into the base's slot. The four released builds stay as they
are.

Function. The grade's sources are the metal-only revision's with
fast/rtl.patch applied, which restructures the paths that miss at 10 ns
inside the units (Path classes at 100 MHz, below). Every output port behaves as
the metal-only revision's on every clock edge: ``make fast_compare`` compares
them over the testbench's 12 runs at the grade's period, and ``make
fast_compare_random`` over random traffic, resets and bus accesses that meet
accepted pixels, which the testbench never makes meet. REVISION reads
0x0000_0003, as in the compact derivative (Revisions, in Interface of
colorsep). The testbench, model and cases are the metal-only revision's,
unchanged.

Targets
~~~~~~~

=====================================  ===========================  ===========================  ==================================================
Item                                   Base                         Faster grade                 Reason
=====================================  ===========================  ===========================  ==================================================
``pix_clk``                            85 MHz, 11.764 ns            100 MHz, 10.000 ns           the grade
setup uncertainty                      0.353 ns                     0.300 ns                     3% of each period, as in the base
``hclk``, scan shift, hold             50 MHz, 25 MHz, 50 ps        unchanged                    the fabric and the tester do not change
uncertainty
pixel input and output delays          4.4 ns, 5.0 ns               4.4 ns, 5.0 ns               the requirements give them in ns; the
                                                                                                 neighbours' logic and the channel's wire do not
                                                                                                 shrink with the period
crossing bounds                        one pixel period             request and acknowledge one  from the handshake (Crossing bounds, below)
                                                                    pixel period, held values
                                                                    two
AHB delays                             10 ns                        10 ns                        on ``hclk``, unchanged
insertion, skew, tree-pin slew         3.5 ns, 0.6 ns, 0.75 ns      unchanged                    chip-level limits
outline                                2,740.68 x 2,113.44 um       the base's die, core, pins   a drop-in for the base's slot
                                                                    and grid
throughput, latency                    4 cycles, 20 cycles          4 cycles, 20 cycles          the testbench holds the latency at 20, within 22
everything else                                                     as the base                  met1 to met4 for signals, met5 grid, 3% drop with
                                                                                                 2.5 mW a macro, DRC, LVS, antennas
=====================================  ===========================  ===========================  ==================================================

The grade's limits add a goal on the pixel rate, 1,000 / (period x cycles a
pixel) at least 25 Mpixel/s, which the grade meets exactly, and hold its die to
the base's width and height.

Path classes at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The metal-only RTL was synthesized with the grade's constraints and placed in
the base's floorplan first, and its worst paths were grouped by the register
family (or port) where they start and end. Placement closed every class, the
worst at +0.221 ns, but this floorplan lost 0.46 ns (base) and 0.54 ns (compact
derivative) from placement to sign-off, and routed and signed off, the same RTL
missed by 0.198 ns on the ``pix_in_valid`` paths into the table banks. Every
class under +0.5 ns at placement was therefore restructured in the RTL, within
the 20 cycles, without a new stage (Faster grade, path classes and RTL
restructuring, in runs).

====================================  ==========  =========================================================  ==========
Class                                 First       Restructuring                                              After
                                      placement                                                              (trial 9)
====================================  ==========  =========================================================  ==========
``pix_in_valid`` into the banks'      +0.297 to   access terms formed a cycle ahead from registered state     +1.287 and
write gates, the crossing's read      +0.400;     as "due unless a pixel is accepted", each bank clearing     better
data and acknowledge                  -0.198 at   them with its own accept (nine copies of ``ready``) in
                                      sign-off    its last gate
pixel output link                     +0.373      one-hot read pointer in two copies into an AND-OR select    +0.933
weights into the tree's bit sums      +0.259      one copy of the weight registers for each ink of a cycle    +0.671
Y and K fractions into the products   +0.221      a copy of each fraction and its complement for each         +0.567
and weights                                       product
C x M products into C x M x Y         +0.249      a second copy for the low-Y products                        +0.627
``ink_pair`` into the limiter         +0.284      sum and headroom formed two channels a cycle over cycles    +1.373
                                                  9 to 12
locators, pixel and breakpoints       +0.319,     every breakpoint subtracted at once, the borrow as the      +0.833
into the offset                       +0.416      compare
``total_sum`` into ``ink_pair``       +0.484      the rounding constant a row of stage 2's tree               +1.153
====================================  ==========  =========================================================  ==========

The restructured RTL synthesizes to 37,184 cells and 376,945 um2 (the first
synthesis 36,549 and 369,731 um2), and places at +0.583 ns. The divide step
stays one cycle. The base signed it off with 2.814 ns to spare, and 1.764 ns
less period with 0.053 ns less uncertainty leave about +1.10 ns at 10 ns
(Design review, F4); ``make fast_signoff_figures`` reads it on the signed-off
layout.

Crossing bounds
~~~~~~~~~~~~~~~

The pixel and fabric clocks are asynchronous, and the paths between them are
bounded by ``set_max_delay -ignore_clock_latency`` with no hold check, in both
modes from the one period variable of constraints/colorsep_fast_period.sdc
(constraints/colorsep_fast_crossings.sdc).

* Request, acknowledge and the up states: one pixel period, 10.0 ns. Each
  passes a two-flop synchronizer on the other side, and the wait states that the
  bus sees (the grade's table in Interface of colorsep) rest on this bound.
* Held address, write flag and write data: two pixel periods, 20.0 ns. The
  address and write flag are loaded at the ``hclk`` edge that accepts the
  address phase and the write data at the one that raises the request. The
  first ``pix_clk`` edge after the request loads it into the first synchronizer
  flop, the second into the second, and only the third acts on the held values
  through ``cfg_req``. That edge comes more than two pixel periods after the
  request, and the values are stable from then on.
* Held read data: two pixel periods. It is loaded at the ``pix_clk`` edge that
  raises the acknowledge and kept until the request falls. The bus slave loads
  it on ``done``, which needs the acknowledge through both ``hclk``
  synchronizer flops, so no ``hclk`` edge within two ``hclk`` periods (four
  pixel periods) of the load samples it.

Two assertions in the grade's ``cfg_cdc`` check these in every testbench run:
each pixel edge that acts on an access finds the held address, write flag and
write data as they were at the two pixel edges before it, and the held read data
has not changed over the ``hclk`` period before ``done``, which is two pixel
periods in the grade. ``make fast_crossing`` also runs them in a unit testbench
of ``cfg_cdc`` with writes whose data change every time, where a copy that acts
one pixel edge early (one synchronizer flop) fails the first assertion at every
clock phase tried.

In the base the bounds were all one pixel period, written as 11.764 ns in the
shift-mode constraints. The worst shift-mode path of every build is the held
address through the offset decode into the crossing's read data register, which
at one pixel period of 10 ns would miss by 0.9 to 1.6 ns (Design review, F2);
with two pixel periods it has room.

Floorplan, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, macro places, rows, power grid and regions are the base's, by
the same script (flow/floorplan.tcl), with the die width and core height of the
base given to it. Pins are placed from a table of the base floorplan's pin
shapes (scripts/pin_table.tcl), so that each lands exactly where the base's
does: the pin placer follows the netlist, and the grade's own run had moved
192 of the 222 pins. ``make fast_pins`` holds every pin, the die and the core
rows to the base's. The fences and regions keep the base's sizes, since the
first placement's congestion map showed the spine at 0.23 of its tracks on
average and 0.97 at worst and the west at 0.81 at worst. One membership
changes: the read data registers of ``cfg_cdc`` join the table read corner.
The grade's read mux also holds the register's own value, and with the
register in the fabric region its output crossed the lowest west channel to the
corner and back, which the router took round through the south margin (1.55 ns
of slew at the mux). Only the registers' path to the bus slave crosses now,
bounded by two pixel periods. The starting utilization follows from the grade's
cells, 46.6% against the base's 46.0%, and the floorplan check holds that
figure. The flow keeps the data inputs' nets from pin to port buffer untouched
through repair, since setup repair at placement otherwise tied logic to the
``pix_in_valid`` pin, and the ECO stage's repair keeps 15% of the slew limit in
hand.

The clock tree is the base's structure and script, with the derivative's
``clkbuf_16`` at the pin. The grade's arms differ: the taps in the east
column's channels have two arms of their own at the centre, and five trunk
inverters at the pin feed the spine's arms, the channels', the east region's
and the west's southern and northern halves. In the first trial the east arms
drove sectors across both the channels and the east region, and the routed tree
went 24 ps over 3.5 ns (Faster grade, trials from placement to sign-off, in
runs). The trial tree on the final placement reads 3.267 ns of insertion, 0.233
ns in hand against 0.1 ns aimed at, and 0.610 ns of tree-pin slew at ss; routed,
3.359 ns (0.141 ns in hand), 0.466 ns of skew and 0.629 ns.

Spare cells follow the compact derivative's plan: clusters on the same grid,
with the same mix of gates, flops only in clusters among registers on the
clock's own net. The base's larger core takes 199 clusters and 14 flops in
7 clusters. ``make fast_spare_map`` holds every site of the core outside the
macros within 150 um (Manhattan) of a spare gate, the ECO stage's reach, and
the spares to 4% of the standard-cell area.

Budgets at 10 ns
~~~~~~~~~~~~~~~~

===========================  ==================  ===============================================  ============
Item                         Target              Derivation                                       Budget
===========================  ==================  ===============================================  ============
pixel input to register      input delay 4.4 ns  10.0 - 4.4 - 0.3                                 5.3 ns
register to pixel output     output delay 5.0    10.0 - 5.0 - 0.3                                 4.7 ns
AHB inputs and outputs       10 ns each          20 - 10 - 0.6                                    9.4 ns
port register skew           3% or 500 ps        the tighter of the two, around the mean arrival  0.3 ns
SRAM read to capture (est.)  half a cycle        5.0 - 0.583 - 0.3 - 0.3, equal arrival           3.8 ns
SRAM address setup (est.)    one cycle           10.0 - 0.3 - 0.6 - 0.113 macro setup             9.0 ns
divide step                  one cycle           10.0 - 0.3 - 0.6 - 0.3                           8.8 ns
request and acknowledge      one pixel period                                                     10.0 ns
held address and data        two pixel periods                                                    20.0 ns
clock insertion, skew        3.5 ns, 0.6 ns      as the base                                      3.5, 0.6 ns
static drop (est.)           3% of each rail     as the base                                      48 mV
===========================  ==================  ===============================================  ============

Power recovery stepping
-----------------------

The sixth build is a stepping of the metal-only revision's function that draws
less power at the same clock, for a controller that carries six engines. It is
a new all-layer part, built from the RTL through every stage, that drops into
the base's slot: the base's die, core, pins and power grid, with ``pix_clk`` at
85 MHz. The five released builds stay as they are.

Where the power goes. Release 1.4.1's sign-off gives 68.1 mW at tt on the
workload run for the base and the metal-only revision. Of that, 57.7 mW is in
the eight macros: the 2.5 mW a macro that the requirements assume, and 37.7 mW
of the macros' Liberty power, nearly all of it their clock pins. The macro's Liberty charges 13.81 pJ for each
transition of a clock pin whatever its chip select, so each of the 16 pins
costs 2.35 mW at 85 MHz while it runs free, as every pin does in the other
builds. A port samples a selected access in two of a pixel's four cycles at
full rate, in none while the stream is idle, and port 0 also in the cycle of a
table access.

Change. A clock gate (the ``clock_gate`` wrapper) stands in front of each of
the 16 macro clock pins. The two gates of a bank share one enable, the OR of
the bank's two port selects, so a bank's pins pulse at exactly the edges at
which either port samples a selected read or write. The enable is a flop of
its own beside the chip select flops in ``table_bank``, with the same next
value as the selects and no reset. The gates' test enable is ``scan_en``, as
for every other gate. The change is lp/rtl.patch on the metal-only revision's
RTL, one change a hunk: the enable flop, the gates on the pins, and an assertion.
Nothing else changes. The latency stays at 20 cycles with a pixel every 4
cycles, the registers stay as they are, and REVISION reads 0x0000_0003.

Two hazards shape the enable. First, the macro latches its chip select only at
a rising clock edge. Its netlist opens the latched row's wordline while the
clock is low and precharges only while it is high. A port whose clock stops
after an access therefore keeps that row open until its next edge. With a gate
for each port on its own select, port 1 would keep its last row open after a
stream, and a table write by port 0 to that row would meet unprecharged
bitlines. No zero-delay model shows this. With the shared enable, a table
access on port 0 also clocks port 1 with its select high, which closes port 1's
row before port 0 writes. At full rate both ports read in the same cycles, so
the workload's power does not change. Second, ``pix_rst_n`` clears the chip
select flops asynchronously. An enable taken from them would fall inside the
gate's latch window when the reset asserts next to an edge, and could cut a
pulse shorter than the macro's 0.978 ns minimum pulse width into its clock.
The macro would then take part of a new address and data, and a write caught by
the reset would land at a mixed address. The enable flop has no reset, so it
changes only just after a clock edge, and the reset reaches the macro through
``csb`` and ``web`` as in the base. The pins may then pulse once more after the
reset asserts, with both selects high, which the macro ignores.

Verification. The testbench, model, cases and the metal-only revision's
testbench and model patches are the stepping's, unchanged, and pass on it.
``make lp_compare`` runs the testbench's 12 runs on the stepping and on the
metal-only revision, and ``make lp_compare_random`` runs random traffic,
resets and bus accesses that meet accepted pixels. Both require every output
port to be equal at every clock edge, and each has a self-test on a copy with
port 1's enable one cycle late. A gate held open changes no port, only power,
so the assertion in ``table_bank`` checks the pins themselves. At every
``pix_clk`` edge, both pins of a bank pulse exactly when either select is low.
The one exception is the first edge that samples ``pix_rst_n`` asserted, and
the first two edges after power-up go unchecked. ``make lp_gate_assertion``
runs every testbench run from zero, all-ones and random start values, and its
self-test requires the assertion to fail on a copy with an enable held high
and on a copy whose port 1 gates follow port 1's select alone.

Targets
~~~~~~~

=====================================  ===========================  ===========================  ==================================================
Item                                   Base                         Stepping                     Reason
=====================================  ===========================  ===========================  ==================================================
``pix_clk``, ``hclk``, scan shift      85, 50, 25 MHz               unchanged                    the same slot and system
port delays, uncertainty, corners      as the base                  unchanged
power at tt on the workload run,       no goal (68.1 mW in          at most 52.0 mW              six engines on the controller's power budget
with 2.5 mW a macro                    release 1.4.1)
insertion, skew, tree-pin slew         3.5 ns, 0.6 ns, 0.75 ns      unchanged, insertion aimed   the tree's latest sink judged after global routing
                                                                    at 3.40 ns
outline                                2,740.68 x 2,113.44 um       the base's die, core, pins   a drop-in for the base's slot
                                                                    and grid
throughput, latency                    4 cycles, 20 cycles          4 cycles, 20 cycles          the testbench holds the latency at 20, within 22
spare cells                            groups beside known ECOs     the grade's grid: every      as the grade
                                                                    site within 150 um, at most
                                                                    4% of the cell area
everything else                                                     as the base                  met1 to met4 for signals, met5 grid, 3% drop, DRC,
                                                                                                 LVS, antennas
=====================================  ===========================  ===========================  ==================================================

Floorplan, clock and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The die, core, macro places, rows, power grid, regions and pins are the base's,
from the same scripts and the base floorplan's pin table, as in the grade. The
starting utilization follows from the stepping's cells, 46.1% against the
base's 46.0%. As in the grade, the read data registers of ``cfg_cdc`` join the
table read corner. In the first layout the ECO stage rerouted three mux inputs
from the configuration registers round the south margin, past the gate and
leaf buffer of bank 0's port 1 clock at the mouth of the lowest west channel,
and sign-off read 2.29 ns of slew on one of them. With the registers in the
corner, only their path to the bus slave crosses that channel. (Power recovery
stepping, layouts from placement to sign-off, in runs.)

The tree is the grade's. Each macro clock pin's gate takes the place of the
stand-in that fed the pin in the other builds. The tree script treats it like
every other gate and drives the pin through a leaf buffer beside the gate. The
macro leaves are the earliest in the tree, so the gates alone do not move the
latest sink. That sink sits behind pads that were set on placement estimates,
which read about 0.1 ns early along the spine. A balancing stage
(flow/clock_balance.tcl) therefore follows the tree. It routes every net
globally, reads the arrivals, and while the latest sink is behind pads, takes
one pad out of the path of each sink within 0.05 ns of the latest, then routes
again. In the final layout it took out one pad, and on global routes the sinks
then read 2.903 to 3.414 ns with the latest one behind no pad. Routed, the tree reads 3.290 ns of
insertion over every sink, the macro clock pins included, so the 3.40 ns aim is
reached with 0.110 ns in hand. It also reads 0.449 ns of skew and 0.628 ns of
tree-pin slew at ss (``make lp_clock_report_routed``). Every picosecond by which
a macro clock pin is later than its capture flops comes off the half cycle of
the falling-edge read, as in the base (Budgets, below).

Spare cells follow the grade's grid, mix and flop rule. ``make lp_spare_map``
holds every site of the core outside the macros within 150 um (Manhattan) of a
spare gate, and the spares to 4% of the standard-cell area (3.86%).

Power
~~~~~

Sign-off gives 30.80 mW at tt on the workload run, against the goal of at
most 52.0 mW. ``make lp_power_breakdown`` groups sign-off's power report by
instance of this run and of the metal-only revision's release 1.4.1 run.

==========================================  ==========  ===========  ==========
Group                                       Stepping    Metal-only   Difference
==========================================  ==========  ===========  ==========
macros, by their Liberty view               0.84 mW     37.71 mW     -36.86 mW
macros, 2.5 mW each as assumed              20.00       20.00        0
the 16 macro clock gates                    0.04                     +0.04
clock tree, gates and copies, pads          8.09        8.59         -0.50
registers                                   1.05        1.01         +0.04
the rest                                    0.78        0.81         -0.03
total                                       30.80       68.11        -37.31
==========================================  ==========  ===========  ==========

The plan estimated 49 to 50 mW, which halves the pins' 37.6 mW as at full rate
over the whole run. That holds only while the stream runs. The workload run
lasts 815 us, and most of it loads the tables over the bus. Pixels stream for
about 19 us of it, and port 0's select is low in about 1.9% of the cycles, so
the gated pins draw 0.84 mW. At full rate they would draw about 18.8 mW, which
gives the plan's figure. The clock tree shrinks by the pads that the macro
leaves no longer need (0.91 against 1.47 mW).

Further levers were taken only where the report shows one worth at least
0.5 mW. None of the RTL reaches that. The largest unit outside the clock tree
is ``cfg_cdc`` at 0.23 mW, and each bank at 0.14 mW. The clock tree's pads, at
0.91 mW, are the one part above the threshold. They hold the skew to 0.449 ns
and the hold margins, so they stay.

Budgets
~~~~~~~

The budgets are the base's. The macro's read data leaves on the falling edge,
so the read's half cycle runs from the macro clock pin to the capture
registers, and any time by which the pin is later than their clock pins comes
off it. ``make lp_macro_clock_timing`` reads sign-off's database and
parasitics one corner at a time. The worst of the 16 ports keeps +3.031 ns at
ss (bank 6, port 0, pin 9 ps later than its register), against +3.127 ns in
the base. No pin is later than its capture registers by more than 0.378 ns.
The gates' enable checks keep +8.108 ns of setup and +1.151 ns of hold at ss,
and +0.339 ns of hold at ff.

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

The channel protection revision's model and generator are the base's with the
patch in eco/, and its cases are generated in the revision's copy with
``python3 model/gen_cases.py --out tests/cases`` run there. Its self-test also
checks the divide for every A < S <= 2,040, PROTECT in the register map, and
the limiter under each of the 256 PROTECT values against an exact quotient,
with 0x08 against the base rule. The revision's generator writes every base
case again, with the base's results. Only register_fields changes its writes,
because 0x4010 is no longer unused. It sets the reserved bits of PROTECT over
the value 0x08 and writes the unused offset 0x4018 in its place.

A case of the revision can hold several groups, each a header word, its writes
and its pixels, in the base's format. The testbench makes the writes of a group
once every pixel of the group before has been accepted, without waiting for
their results, so the first write (CTRL = 1) of each later group meets pixels
in flight. Every group sets HOLD around its writes. The revision's cases below
all use a 4 x 4 x 4 x 4 grid whose 81 exact nodes hold chosen channel values,
and each group streams every exact node in a new order and then random pixels.

================  =============  ===============  ======  ======  ======  ==========================================
Case              PROTECT        LIMIT            Groups  Writes  Pixels  Covers
================  =============  ===============  ======  ======  ======  ==========================================
protect_all       0xFF           300              1       538     121     every channel protected, P around LIMIT
protect_none      0x00           1,000, 200,      3       546     363     K counted and scaled, S up to 2,040,
                                 2,039                                    q = 255
protect_zero_sum  0xC8, 0x31     400              2       542     242     S = 0 with P from 0 to 765, P = LIMIT - 1
                                                                          to LIMIT + 1 included
protect_at_limit  0x3C, 0x80     600, 200         2       542     242     P = LIMIT - 1, LIMIT, LIMIT + 1 and above,
                                                                          A = 0 and A = 1 against S = 1, 2, 255, 765
protect_masks     22 values      800              22      621     2,222   0x08 from reset, 0x00, each bit alone and
                                                                          each bit clear, 0x55, 0xAA, 0xFF, 0x08
================  =============  ===============  ======  ======  ======  ==========================================

In protect_masks every PROTECT bit is set in some groups and clear in others
while pixels are scaled, and the same exact nodes are streamed under every
value, so a bit that does not act changes the results.

The metal-only revision's model and generator are the channel protection
revision's with the patch in metal/, and its cases are generated in its own
copy in the same way. The model holds LOCK and REVISION, and its self-test adds
a check that the writes of 0 and of every bit but LOCK leave LOCK clear, that
while locked every register and every table word keep their values and pixels
their results, that HOLD follows bit 0, and that the pixel reset clears LOCK
and keeps the tables. register_fields writes CTRL with every bit set but LOCK,
which would block all the writes after it, and writes 0x4014 as before, now
REVISION, which ignores it. One case is added.

================  =============  ===============  ======  ======  ======  ==========================================
Case              PROTECT        LIMIT            Groups  Writes  Pixels  Covers
================  =============  ===============  ======  ======  ======  ==========================================
lock_writes       0x09           700              2       1,156   282     a load, LOCK set, then new values written
                                                                          to every register that LOCK blocks and to
                                                                          every node word, HOLD set and cleared
                                                                          while locked
================  =============  ===============  ======  ======  ======  ==========================================

Every pixel of lock_writes is computed with the configuration that held when
LOCK was set. The locked writes give every node word a new value, so a table
write that LOCK does not block changes the results of the pixels on that node.
