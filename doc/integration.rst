Integration notes
=================

These notes are for the team that places the six ``colorsep`` engines in the
press controller. The behaviour at the ports and registers is given in
Interface of colorsep, and the internal plan in Specification of colorsep.

Block abstract
--------------

The block is one flat hard macro with a rectangular outline of 1.3:1. Its
signal pins are on met3 on the west and east edges and on met2 on the south
edge, and its signal wiring stays on met1 to met4. The supply pins are the
horizontal met5 straps of VPWR and VGND, which run across the whole block and
are meant to be joined by the chip's met5 grid at the west and east edges. No
chip signal may be routed over the block on met1 to met4.

=========  ========================================================
Edge       Pins
=========  ========================================================
west       ``pix_in_*`` at mid height, ``pix_clk`` and ``pix_rst_n``
           at the south end, next to the controller's PLL
east       ``pix_out_*`` at mid height
south      ``ahb_*``, ``hclk``, ``hresetn`` and ``scan_*``, all within
           the west third of the edge
=========  ========================================================

Clocks and resets
-----------------

``pix_clk`` (85 MHz) and ``hclk`` (50 MHz) are asynchronous to each other, and
the block holds its own synchronizers between them. The insertion delay from
the ``pix_clk`` pin to the registers is part of the block's timing model, and
the pixel link's port budgets count from the mean clock arrival at the
registers, so the chip's clock tree must deliver ``pix_clk`` to the block's pin
balanced against the decompressor and the halftoner that share the links.

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite requires,
because the bus-facing flops take it directly. ``pix_rst_n`` may be released at
any time. Each reset must stay low for at least 60 ns.

Port budgets
------------

=====================  =============  ===============================================
Interface              Delay outside  Meaning for the neighbour
=====================  =============  ===============================================
``pix_in_*``           4.4 ns         the decompressor drives the link within 4.4 ns
``pix_out_*``          5.0 ns         the halftoner needs 5.0 ns after the block's edge
``ahb_*``, ``hresetn``  10 ns          half of the ``hclk`` period on each side
=====================  =============  ===============================================

Software sequence
-----------------

After ``pix_rst_n`` the engine accepts no pixel, because ``CTRL.HOLD`` resets to
1. Software then

1. writes the node counts, breakpoints, reciprocals and ``LIMIT``,
2. writes the table words of every node in use,
3. clears ``CTRL.HOLD``.

To change the configuration while the stream runs, software sets
``CTRL.HOLD``, makes its writes and clears ``CTRL.HOLD`` again. Each write then
waits for the pixels in flight, at most 20 ``pix_clk`` cycles, and no pixel is
computed from a mixture of old and new values.

Test
----

Scan has nine chains, eight on ``pix_clk`` and one on ``hclk``, with
``scan_in[k]`` and ``scan_out[k]`` as chain k. Shift runs both clocks at 25 MHz
with ``scan_mode`` and ``scan_en`` high. The SRAM macros are outside the chains.
