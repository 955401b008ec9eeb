Crossing at its delay bounds
============================

The constraints bound every path between ``hclk`` and ``pix_clk`` by one pixel
period (11.764 ns, 10.0 ns for the faster grade's handshake), and the bus
wait states are derived over every delay within that bound. Two figures of
the crossing had been worked out with no delay on it: the window of the
handshake assertion in ``cfg_cdc`` and the minimum length of ``pix_rst_n``.
Both were wrong at the bounds. We wrote a unit testbench that puts the delays
on the crossing, derived both figures again from the bounds, and fixed the
assertion (de9adc7) and the reset length (9db80db).

Return-to-zero window
---------------------

The assertion required ``acknowledge_sync`` low once ``request`` had been
sampled low at four ``hclk`` edges. At the bounds the request's fall takes a
pixel period to reach the pixel synchronizer, the pixel side drops the
acknowledge at its third edge after that, and the fall takes another period
back, five pixel periods in all. At 85 MHz that is 58.8 ns, 1.2 ns before the
third ``hclk`` edge, which may then miss it, so the slave's two flops take it
at the fourth and fifth edges and the sixth edge samples it low. At 100 MHz
the five periods end 10 ns before the third edge, so five edges are enough.
The base and its revisions now check six edges and the faster grade five. The
handshake itself was never at fault: ``returning`` keeps a new request from
starting until ``acknowledge_sync`` is low.

``make crossing_delays`` runs tests/crossing/run.sh on ``cfg_cdc`` alone for
each grade, the grade's copy from its patched sources. A wrapper of
``sync_2ff`` puts a transport delay on each synchronizer input (request,
acknowledge and both up states), and the bench delays the held address, write
data and read data as each side sees them. Each grade runs 16 clock phases
with four delay sets (every path at its bound less 0.05 ns, all zero, two
random draws), 400 register and table reads and writes a run, each checking
its own data. A copy whose antecedent is cut back to four edges, the
assertion as it stood before the fix, must stop on it at the bounds.

::

    current cfg_cdc: 64 of 64 runs passed, acknowledge seen high up to 4 hclk edges after the request fell, window 6
    four-edge copy: stopped on the assertion in 16 of 16 runs at the bounds and 26 of 48 others
    current cfg_cdc: 64 of 64 runs passed, acknowledge seen high up to 4 hclk edges after the request fell, window 5
    four-edge copy: stopped on the assertion in 16 of 16 runs at the bounds and 11 of 48 others
    CROSSING DELAYS PASS

The first two lines are the base, the next two the grade. The simulated flops
have no setup window, so the acknowledge is seen high at most four edges
after the fall in both grades. The sixth edge in the base covers an edge that
meets the fall inside its window, which simulation does not show.

Minimum length of ``pix_rst_n``
-------------------------------

The 60 ns minimum was derived so that each domain sees the other's reset.
A write waiting for the pipeline when ``pix_rst_n`` falls is abandoned, the
slave sees the link down, ends the transfer with ERROR and drops the
request. If the pixel side leaves reset before that fall has reached its
synchronizer, it takes the request as a new access and makes the write after
the reset. The slave sees the link down as late as 80 ns after the assertion
(Interface of colorsep, Responses and the link), drops the request at its
next edge, 100 ns, and the fall takes up to one pixel period more on the
wire. The pixel side first samples the request two pixel periods after the
release, so the release must come more than 88.2 ns after the assertion at
85 MHz and 90 ns at 100 MHz. The minimum is now 100 ns (Specification of
colorsep, Clocks and resets). ``hresetn`` keeps 60 ns, because it clears the
request itself.

``make crossing_reset_length`` runs the same bench with a real
``reset_sync`` in front of the crossing and 2 ns on its output, every
handshake path at its bound less 0.05 ns, and a register write held by the
pixel model when ``pix_rst_n`` falls. Each length is tried at 610 offsets of
the assertion against both clocks, and a sweep from 60 to 100 ns in 2 ns steps
gives the shortest length at which no run makes the write.

===========================================  ==============  ==============
Run                                          Base, 85 MHz    Grade, 100 MHz
===========================================  ==============  ==============
write made after a 60 ns ``pix_rst_n``       6 of 610        5 of 610
write made after a 100 ns ``pix_rst_n``      0 of 610        0 of 610
shortest length with no write made           62 ns           62 ns
``hresetn`` of 60 ns during accesses         32 of 32 pass   32 of 32 pass
===========================================  ==============  ==============

The simulated shortest length, 62 ns, lies well below the derived 88.2 ns and
90 ns. In the bench the slave sees the link down 53.7 ns after the assertion,
because the reset's own wire is 2 ns and no flop has a sampling window. The
derivation takes the documented 80 ns, which leaves a pixel period for the
``pix_rst_n`` wire to its synchronizer, as the constraints allow, and an edge
for each window. With 60 ns, no run that made the write stopped on an
assertion of ``cfg_cdc``, so only the bench's own check sees this fault.

The testbench's reset runs (tb/reset_runs.sv and the runs that eco/tb.patch
and metal/tb.patch add) hold ``pix_rst_n`` for 100 ns and ``hresetn`` for
60 ns. The sign-off bench then passed 16 of 16 items on each of the six
configurations (``signoff run CONFIG --only bench`` with its own output
folder).

Layouts unchanged
-----------------

The assertion is outside synthesis. After both changes, a build of all six
parts in the project's build folder synthesized again, since the RTL's
content had changed, and gave the same netlists. Every final DEF equals the
one of the clean build of ad4b2b0 byte for byte, and the five released ones
equal a build of release 1.4.1 (9630341) on the same machine. The GDS
digests, with the write dates masked (scripts/gds_digest.py):

======================  ==========================  ==============  ===========
Build                   Final DEF (SHA-256)         GDS digest      Records
======================  ==========================  ==============  ===========
base                    f28c700df875                4952750d5805    10,374,756
channel protection      00b745c72aac                711e92eb7016    10,567,420
metal-only              2d994ee1e70d                41d5b5434b02    10,573,556
compact                 a3f70183fe59                1acf972b89a0    9,706,532
faster grade            30397ebf8142                16b734b8e163    11,028,155
power recovery          db9ff08a37f9                c248efc05f74    10,524,105
======================  ==========================  ==============  ===========

No ECO or metal change was needed, and none was written. Release 1.5
(42214b5) signed all six builds off again with both changes (Release 1.5: six
builds signed off, the power recovery stepping among them).

A control mutant lost
---------------------

With the pixel resets at 100 ns, the faster grade's sign-off bench no longer
catches mutant 90 of its draw, ``u_pix_reset_sync.stage1`` never reset, which
lets the pixel logic leave reset one edge early after a reset that follows a
run. The same draw on the testbench of ad4b2b0 caught it in ``test=resets``.
The crossing bench now checks after every release of ``pix_rst_n`` that the
synchronized reset is still low after the first ``pix_clk`` edge and high
after the second, and ``make crossing_reset_length`` runs a copy of
reset_sync.sv without that flop's reset, one line removed, on 40 reset times
at 100 ns (d16741b):

::

    early-release copy of reset_sync: caught leaving reset at the first edge in 40 of 40 runs

in each grade. Sign-off counts its own bench only, so the mutant stays a
survivor there (18 of 20 control mutants, against a bar of 70%).

Weaknesses
----------

- The simulated flops have no setup window or metastability, so a delayed
  edge that meets a clock edge resolves in the data's favour. The bench puts
  clock edges and delayed edges on odd and even picoseconds to keep them
  apart.
- In the grade, the four-edge copy escapes when the ``hclk`` edge lies within
  about 0.05 ns of a ``pix_clk`` edge. None of the 16 phases falls there.
- The grade's accept inputs (``pix_in_valid``, ``ready``, ``cfg_status``) are
  tied off in this bench. The zero-delay bench of ``make fast_crossing``
  drives them.
- The pixel side is a model with random pipeline waits, not
  ``config_regs``.
- The ``pix_rst_n`` wire to the reset synchronizer is not modelled. With
  one pixel period on it, the shortest safe length would rise to about 72 ns
  by the same reasoning (not run).
- At this record's commit the locked testbench's case runs reset the pixel
  domain for 80 ns between cases, and its start-up reset lasted 97 to 137 ns.
  No access is in progress at either, so the fault above could not arise
  there. Since 1021ee0 they hold 100 ns and 100 to 140 ns (Reset minimum in
  every test).
