Interface of colorsep
=====================

``colorsep`` takes 8-bit CMYK pixels on a 32-bit valid/ready link, interpolates
eight output channels from a nonuniform 4D grid held in eight SRAM banks, limits
the total ink, and sends the result on a 64-bit valid/ready link. Software loads
the grid, the breakpoints, the reciprocals and the ink limit over a 32-bit
AHB-Lite slave on the fabric clock. This page gives everything that can be seen
at the ports and registers, and is the reference that the testbench and the
model are written from. It covers the three revisions of the block (base,
channel protection and metal-only, see Revisions), and says where they differ;
the compact derivative, the faster grade and the power recovery stepping behave
as the metal-only revision.

Ports
-----

======================  ====  =====  =========  ==========================================
Port                    Dir   Width  Clock      Meaning
======================  ====  =====  =========  ==========================================
``pix_clk``             in    1                 pixel clock, 85 MHz (100 MHz, faster grade)
``pix_rst_n``           in    1                 pixel-domain reset, active low, asynchronous
``pix_in_valid``        in    1      pix_clk    a pixel is offered
``pix_in_data``         in    32     pix_clk    ``{K, Y, M, C}``, C in bits 7:0
``pix_in_ready``        out   1      pix_clk    the pixel is taken when valid and ready are high
``pix_out_valid``       out   1      pix_clk    a result is offered
``pix_out_data``        out   64     pix_clk    channel n in bits 8n+7:8n
``pix_out_ready``       in    1      pix_clk    the result is taken when valid and ready are high
``hclk``                in    1                 fabric clock, 50 MHz, asynchronous to pix_clk
``hresetn``             in    1                 fabric reset, active low
``ahb_hsel``            in    1      hclk       slave select
``ahb_haddr``           in    15     hclk       byte address in the 32 KB window
``ahb_htrans``          in    2      hclk       IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``          in    1      hclk       write when high
``ahb_hsize``           in    3      hclk       only 2 (word) is accepted
``ahb_hburst``          in    3      hclk       ignored
``ahb_hprot``           in    4      hclk       ignored
``ahb_hwdata``          in    32     hclk       write data
``ahb_hready``          in    1      hclk       bus ready from the interconnect
``ahb_hrdata``          out   32     hclk       read data
``ahb_hreadyout``       out   1      hclk       slave ready
``ahb_hresp``           out   1      hclk       0 OKAY, 1 ERROR
``scan_en``             in    1                 scan shift enable
``scan_mode``           in    1                 test mode
``scan_in``             in    9                 chain inputs, 0 to 7 on pix_clk, 8 on hclk
``scan_out``            out   9                 chain outputs
======================  ====  =====  =========  ==========================================

Both clocks run at their rated frequencies, for which the wait states, link
timing and reset lengths are derived. Other frequencies are not supported.
Either clock may stop while no bus transfer is in progress, and the other
domain runs on.

Output channels, in order from bit 0: C, M, Y, K, orange (O), green (G),
violet (V) and a spare channel (S). All eight are computed alike by
interpolation. K is the only channel that the base limiter leaves unscaled.

In functional use ``scan_en`` and ``scan_mode`` are held low. ``scan_out`` is
then undefined.

Pixel stream
------------

A pixel is accepted in a cycle of ``pix_clk`` in which ``pix_in_valid`` and
``pix_in_ready`` are both high. ``pix_in_ready`` is driven from a register,
and ``pix_out_valid`` and ``pix_out_data`` from the output buffer's registers
through its read select, so no input reaches any of them within a cycle.
``pix_in_ready`` is low

* while the pixel domain is in reset,
* in the three cycles after each accepted pixel, so that pixels are at least
  four cycles apart,
* while the output buffer has no free entry for every pixel in flight, counting
  the one that would be accepted. Entries are counted at the start of the cycle
  before, so an entry that the sink frees counts from the second cycle after it
  is taken,
* while ``CTRL.HOLD`` is set,
* from the cycle after a write or a table read arrives in the pixel domain to
  the cycle after the pixel side answers or abandons it.

For example, a register write that arrives behind a pixel accepted in cycle 0,
with no other pixel in flight, is answered in cycle 20, and the next pixel is
accepted in cycle 22 at the earliest.

A result is offered on ``pix_out_valid`` exactly 20 cycles after its pixel was
accepted when the output buffer holds no earlier result. The latency is never
less than 20 cycles, and behind earlier results that the sink has not taken a
result waits in the buffer. Results leave in the order in which their pixels were accepted,
and none is ever dropped. ``pix_out_data`` is stable while ``pix_out_valid`` is
high and ``pix_out_ready`` is low. ``pix_out_data`` has no meaning while
``pix_out_valid`` is low.

The output buffer holds nine results. A source that is never idle and a sink
that is always ready give one result every four cycles. ``pix_out_ready`` can
stay low for up to twelve cycles without slowing the stream.

Computation of a result
-----------------------

The result depends only on the pixel and on the configuration that held in the
cycle in which the pixel was accepted. All arithmetic is on unsigned integers.

Axis location
~~~~~~~~~~~~~

Each axis a (C, M, Y, K) has ``n`` nodes with breakpoints ``bp[0..n-1]`` and
reciprocals ``recip[0..n-2]``. C, M and Y have from 2 to 6 nodes and K from 2
to 9. ``bp[0]`` is 0. Software writes breakpoints that increase strictly and
``recip[i] = min(65535, 65536 / (bp[i+1] - bp[i]))`` rounded down. For an axis
value x (0 to 255):

* ``last`` is true when ``x >= bp[n-1]``.
* If ``last``, the interval is ``i = n-2`` and the fraction ``f = 255``.
* Otherwise ``i`` is the number of breakpoints ``bp[j]``, j from 1 to n-2, with
  ``x >= bp[j]``, and ``f = min(255, ((x - bp[i]) * recip[i]) >> 8)``.

For increasing breakpoints, ``i`` is the interval with ``bp[i] <= x < bp[i+1]``.
Breakpoints that do not increase give results that follow these formulas, with
the offset ``x - bp[i]`` taken modulo 256, but have no meaning. Because the
reciprocal is rounded down, the fraction is ``floor(256 * offset / width)`` or one
less. On the last breakpoint the fraction is 255, so the top node of an axis
is reached to within 1/256 of its interval. An interval of width 1 only ever
has offset 0, so its reciprocal has no effect.

Vertex weights
~~~~~~~~~~~~~~

The cell has 16 vertices ``v = {dk, dc, dm, dy}`` (``dk`` in bit 3, ``dy`` in
bit 0), where a 0 selects the low node ``i`` and a 1 the high node ``i+1`` of
that axis. The factor of an axis is ``256 - f`` for the low node and ``f`` for
the high node. With ``P`` the product of the four factors,

``w[v] = min(65535, (P + 32768) >> 16)``

The product is exact, up to 2^32, before the rounding. Only the all-low vertex
of a pixel whose four fractions are 0 reaches the saturation, and then
``(node * 65535 + 32768) >> 16`` equals the node for every 8-bit node, so a
pixel on a grid node returns the node exactly.

Interpolation
~~~~~~~~~~~~~

Node ``(c, m, y, k)`` holds eight 8-bit channel values ``T[c][m][y][k][ch]``
(see Table memory). For each channel,

``ch_i = min(255, (sum over v of w[v] * T[ic+dc][im+dm][iy+dy][ik+dk][ch] + 32768) >> 16)``

with the sum exact (at most 28 bits).

Ink limit
~~~~~~~~~

The limiter leaves a set of protected channels out of the ink total and never
scales them. In the channel protection and metal-only revisions the protected
channels are those whose bit is set in PROTECT (channel n in bit n). In the base revision
the set is K alone and cannot be changed, so the base gives the same results
as the revision with PROTECT at its reset value, 0x08.

Let ``P`` be the sum of the protected interpolated channels, ``S`` the sum of
the others and ``A = max(0, LIMIT - P)``.

* If ``S <= A`` the result is the eight interpolated channels unchanged.
* Otherwise ``q = floor(256 * A / S)``, which is 0 to 255 because ``A < S``.
  Every unprotected channel becomes ``floor(ch_i * q / 256)`` and every
  protected channel is passed unchanged.

S is at most 1,785 in the base and 2,040 in the revision, where all eight
channels can be counted. P is at most 2,040 and A at most 2,047.

For example, take PROTECT = 0xC8 (K, V and the spare channel protected),
LIMIT = 400 and the interpolated channels C, M, Y, K, O, G, V and spare at
100, 100, 100, 150, 0, 0, 100 and 0. Then P = 250, S = 300 and A = 150. S is above A, so q = 128, C, M and Y become 50, and K and V
stay at 150 and 100. The base takes P = 150, S = 400 and A = 250 for the same
pixel, so q = 160 and the result is 62 62 62 150 0 0 62 0.

The edge cases come out as follows.

======================================  ==========================================================
Case                                    Result
======================================  ==========================================================
every channel protected (0xFF)          S = 0, so every pixel passes unchanged, whatever LIMIT is
no channel protected (0x00)             P = 0 and A = LIMIT, and all eight channels, K included,
                                        are counted and scaled alike
S = 0                                   the pixel passes unchanged, also when P is above LIMIT
P >= LIMIT and S > 0                    A = 0 and q = 0, so every unprotected channel becomes 0
                                        and the protected ones pass
P = LIMIT - 1                           A = 1, so the pixel passes when S <= 1 and is otherwise
                                        scaled by q = floor(256 / S)
write to PROTECT with pixels in flight  every pixel accepted up to and including the cycle in which
                                        the write reaches the pixel domain uses the old value, and
                                        every later pixel the new one (Ordering and conflicts)
======================================  ==========================================================

A pixel is therefore never limited with two values of PROTECT, whether
``CTRL.HOLD`` is set around the write or not.

Resets
------

``pix_rst_n`` and ``hresetn`` are asserted asynchronously. ``hresetn`` must be
released synchronously to ``hclk``, as AHB-Lite requires. ``pix_rst_n`` may be
released at any time, and is released into the pixel logic through a
synchronizer, two ``pix_clk`` cycles later. ``pix_rst_n`` must be held low for
at least 100 ns, so that the slave has dropped an abandoned request before the
pixel side leaves reset, and ``hresetn`` for at least 60 ns (three ``hclk``
periods), so that the pixel domain sees it.

``pix_rst_n`` alone

* clears the pipeline and the output buffer, so that results in flight are lost,
* sets every register to its reset value, with ``CTRL.HOLD`` set,
* leaves the table contents as they were, except that a table write caught by
  the reset is either made at its own address or not made at all,
* holds ``pix_in_ready`` and ``pix_out_valid`` low from its assertion until at
  least two ``pix_clk`` cycles after its release,
* clears ``CTRL.LOCK`` in the metal-only revision, so that every register takes
  writes again. It is the only way to clear it.

No pixel is accepted after ``pix_rst_n`` until software has cleared
``CTRL.HOLD``, so results are never made from a configuration that was lost in
the reset.

``hresetn`` alone returns the AHB slave to idle and leaves the stream running.
It never disturbs the pixel domain, whose logic sees it only through a
synchronizer. The pixel domain sees the assertion at the second ``pix_clk``
edge after it, or at the third when the assertion falls in the first edge's
sampling window. A write or table read that is waiting for the pipeline is made
only if the pipeline is empty in the cycle that ends at that edge or in an
earlier one, and is otherwise abandoned. ``pix_in_ready`` may rise again from
the second cycle after the abandonment. ``CTRL.LOCK`` lives in the pixel domain
and keeps its value through ``hresetn`` alone, so after the link is up the same
writes are blocked as before.

An access that is in progress when either reset is asserted is made once or not
at all. Its response tells which only in one direction: OKAY means that the
access was made (a read returns the word read), and ERROR means that it may or
may not have been made (a table write caught this way may have landed). A read
that ``pix_rst_n`` catches and that ends OKAY returns the word from before the
reset. While the pixel domain is in reset, and after any reset until the link
to the pixel domain is up again, every NONSEQ or SEQ transfer to the slave ends
with an ERROR response and has no effect. The bus-facing flops leave reset with
``hresetn`` itself, so the slave captures a transfer in the first cycle after
``hresetn`` is released and answers it with ERROR. The edges at which the link
comes up are given under Responses and the link.

AHB-Lite slave
--------------

The slave decodes ``ahb_haddr[14:0]`` when ``ahb_hsel``, ``ahb_hready`` and a
NONSEQ or SEQ ``ahb_htrans`` are sampled together. IDLE and BUSY transfers get
a zero-wait OKAY. Only word transfers with ``ahb_haddr[1:0] = 0`` are accepted.
Any other size or alignment ends with the ERROR response below and has no
effect. Write data is taken from the data phase as usual. One transfer is
handled at a time, so accesses are made in bus order.

``ahb_hrdata`` is driven from a register that is loaded only for the last
cycle of a read answered OKAY. It holds that word through later writes, ERROR
responses and idle cycles, and ``hresetn`` clears it to 0.

Wait states
~~~~~~~~~~~

Every accepted transfer crosses into the pixel domain with a four-phase request
and acknowledge. The slave raises the request at the ``hclk`` edge after the
address phase, and the pixel side takes it through two ``pix_clk`` flops. The
pixel side answers a register access in the cycle in which the request arrives,
a table write one cycle later and a table read three cycles later. A write or a
table read first waits until the pipeline is empty, for at most 20 ``pix_clk``
cycles (see Ordering and conflicts), while a register read never waits. The
acknowledge returns through two ``hclk`` flops, and the transfer ends at the
third ``hclk`` edge after the one at which the first of them takes it.

The count therefore depends on the phase between the two clocks, which can be
any, and on the delay of the request and of the acknowledge on their way across.
The constraints bound each of these paths by one pixel period (11.764 ns). The
table gives the range of wait states over every phase and every delay within
that bound. The second column applies when pixels accepted before the request
arrived are still on their way to the output buffer.

==============  ==============  ================
Access          Pipeline empty  Pixels in flight
==============  ==============  ================
Register read   5 to 6          5 to 6
Register write  5 to 6          5 to 18
Table write     5 to 7          5 to 19
Table read      6 to 8          6 to 20
==============  ==============  ================

As an example, take a register read whose address phase is sampled at edge 0.
The request rises at edge 1, 20 ns later. It waits up to 11.764 ns for the
first ``pix_clk`` edge after it arrives, the synchronizer and the answer take
two pixel periods, and each of the two paths can add up to one more. The
acknowledge therefore reaches the slave 43.5 to 78.8 ns after edge 0. It is
taken at edge 3 or 4, and the read ends with 5 or 6 wait states. With no delay
on the paths it always arrives by 55.3 ns, and the read has 5. The latest
acknowledge arrives 1.2 ns before edge 4, more than the clock skew that the
specification allows. The other entries follow in the same way, with one more
pixel period for a table write, three more for a table read and up to 20 more
for the pipeline.

The held address and write data, and the read data held on the way back, add
no wait state. Each leaves with or before the request or acknowledge that it
travels with and is used at least two pixel periods later, while its path has
the same bound of one.

In the faster grade the pixel period is 10 ns. Its request and acknowledge keep
the bound of one pixel period and its held values get two, which they still
meet, since each is used more than two pixel periods after it leaves. The same
derivation at 10 ns puts the acknowledge of a register read 40 to 70 ns after
edge 0 and gives this table.

==============  ==============  ================
Access          Pipeline empty  Pixels in flight
==============  ==============  ================
Register read   5 to 6          5 to 6
Register write  5 to 6          5 to 16
Table write     5 to 6          5 to 16
Table read      6 to 7          6 to 17
==============  ==============  ================

A transfer that closely follows an earlier one waits for the handshake to
return to zero before its request rises. If its address phase is sampled g
``hclk`` cycles after the last transfer answered OKAY ended (g = 0 when it
follows at once), it waits 3 - g to 4 - g cycles more than the table gives, for
g from 0 to 3. From g = 4 on the table holds as it stands.

Responses and the link
~~~~~~~~~~~~~~~~~~~~~~

The slave takes a transfer only while the link to the pixel domain is up, and
it samples the link state at the ``hclk`` edge that samples the address phase.
A transfer sampled while the link is down, like one of another size or
alignment, gets the two-cycle ERROR response at once. In the first cycle of its
data phase ``ahb_hreadyout`` is low and ``ahb_hresp`` high, in the second both
are high, and the transfer ends with that second cycle, after one wait state. A
transfer that the slave took before the link went down first has wait states
with ``ahb_hresp`` low, then the same two cycles.

The link goes down when ``hresetn`` is asserted. The assertion of
``pix_rst_n`` clears the pixel side at once and reaches the slave through two
``hclk`` flops, so the slave sees the link down once ``pix_rst_n`` has been low
for four ``hclk`` periods (80 ns), which leaves one period for the wires. The
link comes up again once the release of both resets has reached both domains. The rising edges of
``hclk`` are counted from the first one after the later release, which is edge 1. For
``hresetn``, which is released synchronously, edge 1 is the first edge that
samples it high.

==========================  ================
Address phase sampled at    Response
==========================  ================
edges 1 to 3                ERROR
edges 4 to 6                ERROR or carried
edge 7 or later             carried
==========================  ================

The release passes two flops in the other domain and two more back into the
slave, so no transfer sampled before edge 4 is carried. Edge 7 allows one pixel
period on the ``pix_rst_n`` wire to its synchronizer and on each crossing path,
as the constraints do. With no delay on them, a transfer sampled at edge 6 is
always carried. After a release of ``pix_rst_n``, a transfer sampled no later
than three ``pix_clk`` periods plus two ``hclk`` periods (75.3 ns) after it also
ends with ERROR, because that release passes two ``pix_clk`` edges in the reset
synchronizer and two more in the crossing before the two ``hclk`` edges in the
slave.

Address map
~~~~~~~~~~~

===================  ==========================================================
Address              Contents
===================  ==========================================================
0x0000 to 0x3FFF     table memory: bank ``haddr[13:11]``, word ``haddr[10:2]``
0x4000 to 0x7FFF     registers, below; other offsets read 0 and ignore writes
===================  ==========================================================

Registers
~~~~~~~~~

Reserved bits read 0 and ignore writes.

===========  ============  ======  ===========  ===========================================================
Address      Name          Access  Reset        Fields
===========  ============  ======  ===========  ===========================================================
0x4000       CTRL          RW      0x0000_0001  bit 0 HOLD: while set, no pixel is accepted;
                                                bit 1 LOCK: set by a write of 1, kept by a write of 0
0x4004       STATUS        RO      0x0000_0001  bit 0 EMPTY: no accepted pixel is still before the output buffer;
                                                bits 11:8 OUT_COUNT: results in the output buffer
0x4008       LIMIT         RW      0x0000_07FF  bits 10:0 ink limit
0x400C       NODES         RW      0x0000_2222  bits 3:0 C, 7:4 M, 11:8 Y, 15:12 K node counts
0x4010       PROTECT       RW      0x0000_0008  bits 7:0 protected channels, bit n for channel n
0x4014       REVISION      RO      0x0000_0003  bits 31:0 revision number
0x4020       BP_C0         RW      0            bytes 0 to 3: ``bp[0..3]`` of C
0x4024       BP_C1         RW      0            bytes 0 to 1: ``bp[4..5]`` of C
0x4030       BP_M0, BP_M1  RW      0            as for C, at 0x4030 and 0x4034
0x4040       BP_Y0, BP_Y1  RW      0            as for C, at 0x4040 and 0x4044
0x4050       BP_K0 to 2    RW      0            bytes of 0x4050, 0x4054, 0x4058: ``bp[0..8]`` of K
0x4100       RECIP_C[i]    RW      0            bits 15:0 ``recip[i]`` of C at 0x4100 + 4i, i = 0 to 4
0x4140       RECIP_M[i]    RW      0            as for C
0x4180       RECIP_Y[i]    RW      0            as for C
0x41C0       RECIP_K[i]    RW      0            bits 15:0 ``recip[i]`` of K at 0x41C0 + 4i, i = 0 to 7
===========  ============  ======  ===========  ===========================================================

Byte ``j`` of a breakpoint word is bits ``8j+7:8j``. ``bp[0]`` always reads 0
and ignores writes, and so do the bytes above ``bp[5]`` of C, M and Y and above
``bp[8]`` of K, whatever the node count.

A node count written outside its range is stored as the nearest count in the
range: 2 to 6 for C, M and Y, 2 to 9 for K. It reads back as stored.

PROTECT exists in the channel protection and metal-only revisions. Bit n
protects output channel n in the order C, M, Y, K, O, G, V and spare, so the
reset value 0x08 protects K alone (see Ink limit). In the base revision offset
0x4010 is reserved like every other unused offset, so it reads 0 and ignores
writes.

``CTRL.LOCK`` and REVISION exist only in the metal-only revision. In the other
two, bit 1 of CTRL is reserved and offset 0x4014 reads 0 and ignores writes.
REVISION reads 3 whatever has been written to it.

Lock
~~~~

``CTRL.LOCK`` lets software freeze a loaded configuration. A write of CTRL with
bit 1 set sets it, a write with bit 1 clear leaves it as it is, and only
``pix_rst_n`` clears it. CTRL reads it back in bit 1. While it is set, writes to
LIMIT, NODES, PROTECT, the breakpoint and reciprocal words and the table memory
have no effect, as if they were read-only. Each of them still holds
``pix_in_ready`` low until the pipeline is empty, keeps its place in the order
of accesses and ends OKAY, with the wait states of the same write unlocked. A
locked table write reads the addressed word on the bank's port 0 in place of
writing it, and the word read is dropped. ``CTRL.HOLD`` stays writable while
locked, and reads of every register and table word are unchanged.

For example, software loads the tables and registers under HOLD, then writes
CTRL = 0x2, which sets LOCK and clears HOLD in one write. From then on CTRL =
0x1 and CTRL = 0x0 (or 0x3 and 0x2) set and clear HOLD, and CTRL reads 0x3 and
0x2. A later write of LIMIT = 100 ends OKAY, LIMIT still reads its old value and
every pixel is limited with it.

Table memory
~~~~~~~~~~~~

Node ``(c, m, y, k)`` lies in bank ``b = {c[0], m[0], y[0]}`` (c[0] in bit 2)
at the two words

``word = ((c >> 1) * 9 + (m >> 1) * 3 + (y >> 1)) * 18 + k * 2 + w``

where word ``w = 0`` holds C, M, Y and K in bytes 0 to 3, and ``w = 1`` holds O,
G, V and the spare channel in bytes 0 to 3. The largest word address in use is
485. Words 486 to 511 can be written and read, and are never used by the
computation. The tables are not initialized by any reset.

Ordering and conflicts
----------------------

* A write (register or table) or a table read that arrives in the pixel domain
  holds ``pix_in_ready`` low (Pixel stream) and waits until every pixel accepted
  up to and including the cycle of its arrival has reached the output buffer,
  and is then made. Those pixels use the old configuration, every later pixel
  the new one. A pixel accepted in the cycle in which the request arrives is one
  of the earlier pixels.
* Register reads are made at once, without holding the stream, and return the
  value at that time.
* The output buffer keeps draining while an access waits, so an access waits at
  most 20 ``pix_clk`` cycles for the pipeline, whatever ``pix_out_ready`` does.
* Software that changes several words of the configuration sets ``CTRL.HOLD``
  first and clears it after the last write, so that no pixel is computed with
  a mixture of old and new values. Without the hold the stream can resume
  between two writes.
* A table read returns the word as last written.

Writes while locked
~~~~~~~~~~~~~~~~~~~

In the metal-only revision a write is blocked when ``CTRL.LOCK`` is set at the
moment it is made, after its wait for the pipeline. The slave handles one
transfer at a time, so LOCK can change only through a CTRL write that has
already ended, or through ``pix_rst_n``, which also abandons any access in
progress. A write therefore sees LOCK as it was when it arrived in the pixel
domain. The cases where requests meet come out as follows.

==========================================  ==============================================================
Case                                        Outcome
==========================================  ==============================================================
LOCK set, then at once a write              the CTRL write is made first. The next write (to LIMIT or a
                                            table word, say) arrives in the pixel domain only after it has
                                            ended, has no effect and ends OKAY
LOCK set while the stream runs              the CTRL write waits for the pipeline like any write. No other
                                            write can wait at the same time, and the next one waits in
                                            its turn and is blocked
a table write, then at once LOCK set        the table write is made, in bus order
CTRL written while locked                   HOLD takes bit 0, and LOCK stays set whatever bit 1 holds
REVISION, STATUS or reserved words written  no effect, locked or not
``pix_rst_n`` alone while locked            LOCK is cleared with every other register. A write that the
                                            reset catches is either made before it, and so blocked, or not
                                            made at all, so it never lands after the reset
``hresetn`` alone while locked              LOCK stays set and the stream runs on. A write that the reset
                                            catches is made blocked or abandoned, so it has no effect
access in the first cycle after a reset     ERROR at once, as in every revision (Responses and the link).
                                            Once the link is up, writes are still blocked after
                                            ``hresetn`` alone and made again after ``pix_rst_n``
locked table write caught by a reset        the table word keeps its value
==========================================  ==============================================================

Revisions
---------

The block has three revisions with the same ports, wait states and address
map. The channel protection revision adds PROTECT, and the metal-only
revision adds ``CTRL.LOCK`` and REVISION to it. Software tells them apart after
``pix_rst_n``, before it writes PROTECT, by reading REVISION and then PROTECT.

========================  =============  ============================
Revision                  0x4014 reads   0x4010 reads after reset
========================  =============  ============================
base                      0              0 (reserved)
channel protection        0              0x08 (PROTECT)
metal-only                3 (REVISION)   0x08 (PROTECT)
========================  =============  ============================

REVISION alone tells only the metal-only revision apart, so software that reads
0 there reads PROTECT next. Its reset value is 0x08 in the channel protection
revision, while the reserved offset of the base reads 0. PROTECT must be read
before software writes it, since a write of 0 would read the same as the base.
Both revisions before the metal-only one ignore bit 1 of CTRL, so software
that sets LOCK on them loses nothing but the protection.

The compact derivative is the metal-only revision's function in a smaller
outline, with the same RTL, registers and behaviour, so REVISION reads
0x0000_0003 there too and software treats it as the metal-only revision. A
register that told the two apart would change the function that the
derivative keeps; the chip tells its parts apart by its own identification,
which records which outline it instantiated.

The faster grade runs ``pix_clk`` at 100 MHz (10.000 ns) and is otherwise the
metal-only revision at every port, cycle for cycle: the same registers, reset
values, wait states in pixel clocks, latency and throughput. Its RTL is
restructured inside for the shorter period, and its ports are compared with the
metal-only revision's on every clock edge. REVISION reads 0x0000_0003 there too,
for the same reason as in the compact derivative, and the chip tells the grades
apart by its own identification. At 100 MHz a pixel every four cycles is
25 Mpixel/s.

The power recovery stepping is the metal-only revision at 85 MHz with the SRAM
clocks gated inside. Every port behaves as the metal-only revision's on every
clock edge, with the same registers, reset values, wait states, latency and
throughput, and REVISION reads 0x0000_0003. Nothing that software can see
depends on the gating. Table words keep their contents while the stream is
idle, and a table access meets the same outcome and wait states as in the
metal-only revision. The chip tells the stepping apart by its own
identification.

Spare and test logic
--------------------

Scan shift runs both clocks at 25 MHz with ``scan_mode`` and ``scan_en`` high.
While ``scan_mode`` is high, the reset synchronizer of the pixel domain and the
direct reset of the fabric domain are held inactive, and while ``scan_en`` is
high every clock gate is open, the stepping's SRAM clock gates among them. The
SRAM contents are outside the scan chains. In the metal-only revision ``CTRL.LOCK`` is a scan flop like the
other registers, so a scan test can leave it set, and ``pix_rst_n`` after the
test clears it.
