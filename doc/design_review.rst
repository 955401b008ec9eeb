Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. Each row gives the failing case, its
severity (S serious, L lesser), the fix or the reason for none, and the test or
run that covers it.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix
     - Covered by
   * - 1
     - On a grid node all four fractions are 0, so the all-low product is 2^32
       and its rounded weight of 65,536 wraps to 0 in 16 bits. The other 15
       weights are 0 as well, so pixel 0x00000000 and every pixel on nodes in all
       four axes come out as 0.
     - S
     - The weight saturates at 65,535. Since (node x 65,535 + 2^15) >> 16 equals
       the node for every 8-bit node, such pixels return the node exactly.
     - Case on_nodes and the node pixels of the other cases. The model's
       self-test against the node values and an independent interpolation. An
       assertion that no weight overflows.
   * - 2
     - A table read in an apparently free port 0 cycle has nowhere to land. At
       full rate each capture register holds live data in every cycle, so the
       read either overwrites a pixel's word or never completes and
       ``ahb_hreadyout`` stays low.
     - S
     - A table read holds the stream like a write and reads through port 0 once
       the pipeline is empty.
     - Table reads to every bank at random cycles of a full-rate stream, pixels
       and reads checked against the model. An assertion that no capture
       register loads table data while a pixel is in flight.
   * - 3
     - The next pixel overwrites the limiter's operands. S is replaced before the
       fourth divide step, and the channels and pass flag are gone before
       scaling. With LIMIT = 400, a pixel with C = M = Y = 200 and K = 0 followed
       by a white pixel leaves the first unscaled at S = 600.
     - S
     - A value read more than four cycles after it is registered is copied
       forward. S, 2S and 3S are registered together for the divide, and the
       channels and pass flag go into slot registers for scaling.
     - Case limit_mid (that pair, then scaled and passing pixels in both orders)
       and the other limit cases at full rate. An assertion that the divider's
       operands hold over all four steps.
   * - 4
     - A six-entry output buffer stalls the stream under ordinary back-pressure
       (5.33 cycles a pixel with ``pix_out_ready`` 16 cycles high and 16 low),
       and the latency was counted one cycle short.
     - S
     - Nine entries. The latency is stated as 20 cycles, with the fix of row 7.
     - Runs with ready random at 50%, 8 on and 8 off, and 16 on and 16 off,
       each printing cycles per pixel. The latency figure of the workload run.
   * - 5
     - The toggle handshake loses its phase when one side resets alone. After
       ``pix_rst_n`` alone the last write is replayed and the first read returns
       stale data, and after ``hresetn`` alone a read can be dropped and ended
       OKAY on a late acknowledge.
     - S
     - Both halves are cleared when either reset is asserted (through a
       synchronizer for the other domain, see row R1). No request starts until
       both releases have reached both sides, and transfers meanwhile end with
       ERROR. An access caught by a reset is made once or not at all.
       ``pix_rst_n`` lasts at least 100 ns and ``hresetn`` at least 60 ns
       (Clocks and resets, in Specification of colorsep).
     - The three cases at the minimum reset lengths. Each reset in every cycle
       of a read and of a write. A scoreboard that every transfer is made at
       most once and returns its own data. An assertion that request and
       acknowledge agree once the request has been low for six ``hclk``
       cycles, five in the faster grade. ``make crossing_reset_length``, a
       unit run of the crossing with every crossing path at its bound over
       many clock phases in both grades, which requires the abandoned write
       to be made after a 60 ns ``pix_rst_n`` in some runs and never after
       100 ns. ``make crossing_delays``, a unit run of ``cfg_cdc`` with
       transport delays up to each path's bound on the request, acknowledge
       and up-state paths, over many clock phases in both grades, where
       register and table accesses each check their own data and a copy with
       a window of four edges fails at the bounds.
   * - 6
     - With the long side vertical, a macro's only reachable supply shapes
       (vertical met4 bars at its short ends) run parallel to the horizontal
       met5 straps and never get a via, and the met4 straps cannot enter the
       macro.
     - S
     - Macros keep the long side horizontal, in two columns of four with a spine
       between them. At least three met5 straps of each net cross every macro's
       bars.
     - The grid check on each net after the grid stage, a via4 on every macro
       supply pin, and sign-off's macro and grid checks.
   * - 7
     - Weight stage 2 (two 17-bit pair products multiplied and rounded) needs
       about 12.6 to 13.3 ns at ss with OCV, against 11.4 ns.
     - S
     - A third weight stage. The SRAM reads move one cycle later and the latency
       becomes 20 cycles.
     - Placed timing at ss on the weight generator's paths in the trial netlist
       run.
   * - 8
     - No buffer meets the macros' 40 ps slew limit on address and mask pins at
       ss (buf_16 gives about 49 ps into 9 fF). An inv_16 or clkinv_16 at the pin
       with a sharp input gives 34 to 39 ps.
     - S
     - A strong inverter within 10 um of each of the 176 pins. A pin is listed
       as a limit that no cell meets only with a measured miss.
     - Slew report at ss on all 176 pins, and sign-off's electrical check.
   * - 9
     - The cell ceiling of 76,000 would pass a synthesis of 114,000 cells, and
       the limits hold no goal on clock latency or skew.
     - S
     - Not adopted. The ceiling only guards against a runaway synthesis, because
       synthesis settings alone move the count by half, and the planned size of
       about 38,000 is tracked by the project's own count. Sign-off's latency and
       skew figures cover registers only, so the project's script measures
       insertion and skew over every sink, macro clock pins included, and fails
       when either is over.
     - Cell count by unit at each synthesis, kept with the runs, and the
       insertion and skew script.
   * - 10
     - A configuration update of several words is not atomic. The stream resumes
       between two writes, so a pixel can use a new breakpoint with an old
       reciprocal.
     - L
     - ``CTRL.HOLD`` holds the stream off between accesses, and software sets it
       for any update of several words.
     - A mid-stream update of breakpoints and reciprocals under the hold,
       checked against the model.
   * - 11
     - A pixel can be accepted in the cycle in which a write arrives in the pixel
       domain, and its configuration was undefined.
     - L
     - That pixel counts as in flight and uses the old configuration, as the
       interface states.
     - Write requests at every phase of ``pix_in_valid`` in the configuration
       run.
   * - 12
     - Insertion from the southwest corner has little margin, about 3.4 to 3.6 ns
       estimated to the farthest sinks 4.5 mm away, against 3.5 ns.
     - L
     - A trial tree on the first placement measures the insertion before the
       floorplan is built on.
     - The insertion and skew script on the trial tree, and ``make
       clock_report_routed`` on the routed layout, which fails: 3.596 ns on
       sign-off's wires (clean run at 69ab3e9), open in signoff/pending.
   * - 13
     - Port 1's controls (``addr1``, ``csb1``, ``clk1``) lie at the end of each
       macro away from port 0's, and the early plan had no place for their
       drivers and clock leaves.
     - L
     - Drivers and clock leaves sit in the channels at both ends of each macro,
       and the column orientation is chosen for the shortest address wires.
     - The floorplan check script, and placed timing on the address paths.
   * - 14
     - The weight generator was underestimated. Sixteen 17x17 products are about
       12,000 cells, not 4,500.
     - L
     - Estimates revised. The count at the first synthesis corrects the planned
       size.
     - Cell count by unit at the first synthesis.
   * - 15
     - A value on the last breakpoint gets f = 255, so the top node is reached
       only to within 1/256 of its interval, and a width-1 interval would need
       2^16 as its reciprocal.
     - L
     - The interface states the error at the top node. A width-1 interval only
       ever has offset 0, so its reciprocal has no effect.
     - Cases axis_edges (x = 255, on and beside every breakpoint) and width_one
       (width-1 intervals with arbitrary reciprocals).
   * - 16
     - An asynchronous ``pix_rst_n`` near a write edge can move the SRAM address
       during the write and corrupt another word.
     - L
     - The address, data and mask flops have no reset. Only the chip selects
       and the write enable are reset.
     - ``pix_rst_n`` asserted in each cycle of a table write, then every table
       word read back.

The bench runs named above pass on the RTL at commit 8111692 and later, and
the two unit runs of the crossing in row 5 from de9adc7 on. The
layout findings were run on the routed layout of commit 4f5a5b4 (ECO stage
9_eco). Finding 6: sign-off's macros and grid checks pass, with six or seven
met5 straps of each net crossing every macro supply bar, each through a via4.
Finding 7: setup closes at ss in every stage, +0.325 ns at sign-off. Finding 8:
the 176 address and mask pins read 0.044 to 0.047 ns at ss with an inv_16 at
each pin and a buffer at its input, against the typical-only view's 0.04 ns,
and at most 0.031 ns at tt; they are listed as macro pin limits with these
figures. Finding 12: insertion 3.682 ns and skew 0.501 ns at ss on that layout,
and 3.450 ns and 0.381 ns with the tree at the default routing rule (Sixth
clock tree). Finding 13: sign-off's setup check covers the address paths to
both ends of every macro and passes.

Second reading
--------------

A second reading of the revised plan found four more cases. Each was fixed in
the plan before its unit was built, and the test named beside it passes on the
RTL at commit 8111692 (``make bench``, twelve runs).

.. list-table::
   :header-rows: 1
   :widths: 4 32 4 28 22 10

   * - No.
     - Failing case
     - Sev
     - Fix
     - Covered by
     - Status
   * - R1
     - One domain's reset clears the handshake flops of the other, running
       domain asynchronously. Its release is asynchronous to the running clock,
       so those flops can leave reset in different cycles or go metastable, and
       the running side sees a false request or acknowledge.
     - S
     - Each side's handshake flops are reset asynchronously only by their own
       reset. The other domain's reset state arrives through a synchronizer and
       clears them synchronously.
     - Each reset alone in every cycle of a read and of a write, from a random
       start state, with the transfer scoreboard (bench runs resets, three
       seeds). ``make reset_domains`` on the netlist: no flop of one clock
       domain is cleared by the other domain's reset. Sign-off's crossing check.
     - passed
   * - R2
     - The base limiter has no scaler for K, so the next stepping's channel
       protection, which must be able to scale K and leave other channels
       unscaled, would need another multiplier and its select, beyond the
       change's cell allowance.
     - S
     - All eight channels are scaled on four shared 8x8 multipliers over cycles
       18 and 19, and K is selected unscaled after its multiplier. Protection is
       then a change of that select.
     - The limit cases against the model (bench runs cases and edges). A trial
       synthesis of the change put it at about 160 cells, which sized the
       spare cells. The change itself is not built yet.
     - passed, change open
   * - R3
     - An AHB write in the first ``hclk`` cycle after ``hresetn`` is released.
       If the bus-facing flops left reset through a synchronizer, the slave
       would miss that address phase and the bus would see OKAY for a write
       that was lost.
     - S
     - The bus-facing flops are reset directly by ``hresetn``, which is released
       synchronously, so the first transfer is captured and answered with
       ERROR while the pixel domain is not yet ready.
     - A write and a read in the first cycle after each reset ends, expecting
       ERROR and no effect, and OKAY once the link is up (bench run resets).
     - passed
   * - R4
     - After ``pix_rst_n`` alone the configuration returns to its reset values
       while the source keeps offering pixels. With the hold cleared by reset,
       those pixels would be computed from the cleared configuration.
     - S
     - ``CTRL.HOLD`` resets to 1, so no pixel is accepted until software has
       reloaded the configuration and cleared the hold.
     - ``pix_rst_n`` alone in mid-stream. ``pix_in_ready`` stays low until
       CTRL is written 0, and the following results match the model (bench run
       resets).
     - passed

Review of the crossing change
-----------------------------

The crossing was planned as a toggle request and acknowledge and was built as
a four-phase one, because a flop cleared by its own reset can then only end a
phase, never start or answer one. A reviewer who had no part in the design
worked the changed crossing through from the requirements and the plan alone.
It found the 60 ns minimum of ``hresetn``, the link-up time, the wait states
and every reset in every phase of a transfer sound, with no replayed or
duplicated access, and reported the cases below. Its worked cases took no wire
delay on the crossing. With every crossing path at its bound, ``pix_rst_n``
needs 100 ns (Clocks and resets, in Specification of colorsep).

.. list-table::
   :header-rows: 1
   :widths: 4 40 4 30 22

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - C1
     - A read caught by ``pix_rst_n`` after the acknowledge could return OKAY
       with a cleared word if the register that holds the read data for the
       fabric side were reset.
     - S
     - None needed. That register has no reset and loads only with the
       acknowledge. The interface now says that OKAY means the access was made
       and ERROR that it may or may not have been.
     - Bench run resets (every reset in every half cycle of a read, each read
       checked against its own data).
   * - C2
     - The exact wait-state counts need the request and acknowledge to cross
       in about 2.9 ns together, while the constraints bound each crossing path
       by one pixel period.
     - L
     - The constraints stay as they are. The interface now gives the range over
       every clock phase and every delay within the bound: 5 to 6 wait states
       for a register access, 5 to 7 for a table write and 6 to 8 for a table
       read, up to 12 more behind pixels in flight and up to 4 more right after
       another transfer.
     - Every OKAY transfer clear of a reset, in every bench run, is checked
       against that range. The bench cannot delay the wires inside the design,
       so run config lengthens one ``pix_clk`` low phase in each transfer by up
       to two pixel periods, as both paths at the bound would
       (``+crossing_delay_ns``). Its three seeds pass, with 6 wait states seen
       on register reads. At three pixel periods the check fails.
   * - C3
     - ``hresetn`` asserted inside the first ``pix_clk`` edge's sampling window is
       seen at the third edge, not the second.
     - L
     - The interface now says second or third edge.
     - Bench places the assertion clear of the edges.
   * - C4
     - No end was stated for the hold of ``pix_in_ready`` when ``hresetn``
       abandons a waiting access.
     - L
     - The interface now says made or abandoned, and that ready may rise from
       the second cycle after the abandonment.
     - Bench run resets (stream at four cycles a pixel through ``hresetn``).
   * - C5
     - A table write caught by ``pix_rst_n`` can end with ERROR although the word
       was written.
     - L
     - The interface now states the meaning of each response.
     - Bench run reset_write (each word landed at its own address or not at
       all).
   * - C6
     - The edge at which the link state is sampled, the ERROR shape of a
       link-down transfer and the first edge counted are not stated.
     - L
     - The interface now states them. The link is sampled with the address
       phase, a transfer sampled with the link down gets the two-cycle ERROR at
       once with one wait state, and edges count from the first ``hclk`` edge
       after the later release: ERROR at edges 1 to 3, either at 4 to 6, carried
       from 7. Edge 7 allows one pixel period on the ``pix_rst_n`` wire, which
       the earlier sixth edge left out.
     - Bench runs resets (three seeds) require ERROR at edges 1 to 3, OKAY from
       edge 7 and one wait state on each ERROR that no later reset explains,
       and print the responses seen at each edge.

Review of the channel protection revision
-----------------------------------------

The plan of the second revision (Channel protection revision, in the
Specification of colorsep) was reviewed by two reviewers who had no part in it
and got only the requirements and the plan, one for function and protocol and
one for implementation. Severity is H for a wrong result or a requirement that
cannot be met as planned, M for a risk with a shown failing case and L for
something unstated.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - E1
     - ``hresetn`` asserted in the setup window of the edge that makes a
       PROTECT write could clear the pixel side's strobe mid-cycle, so the bits
       settle apart and 0x08 becomes 0x00 or 0x18.
     - H
     - None needed. Each side's handshake flops are reset only by their own
       reset, and ``hresetn`` reaches the pixel side through a synchronizer as
       a synchronous clear, so no pixel flop is cleared mid-cycle by it. The
       address and data that a write takes are held in fabric flops without a
       reset, which load only when no access is in progress.
     - ``make reset_domains`` on both revisions. Bench run protect (both
       resets with channels protected) and the revision's runs resets.
   * - E2
     - The plan does not say when a PROTECT write lands. PROTECT is read in
       cycles 12, 18 and 19, so a write before cycle 19 of the last pixel ends
       would give one pixel a mix of two values.
     - L
     - A write waits until no stage holds a pixel, cycle 19 included, as every
       register write does, and Interface of colorsep now says so.
     - Bench run protect (16 writes with pixels in flight, no pixel accepted
       across each). The limiter's assertion that LIMIT and PROTECT change only
       with every stage empty.
   * - E3
     - With nothing protected S reaches 2,040, beyond the base's divide check
       of S up to 1,785, and no model or case exercises PROTECT.
     - M
     - The revision's model checks the divide for every A < S up to 2,040 and
       the limiter under all 256 masks. Five generated cases cover every
       channel protected, none, S = 0, P at and above LIMIT and 22 masks.
     - Model self-test in the copy. Bench run cases on the revision.
   * - E4
     - The base's expectations at 0x4010 (reads 0, writes ignored) fail on the
       revision, and the base's register case writes set bits there.
     - M
     - The revision's patches change the model, the register case and the
       testbench's scoreboard; Interface of colorsep gives both revisions.
     - Bench run config and case register_fields on both revisions.
   * - E5
     - Bits 31:8 of PROTECT are unstated.
     - L
     - They read 0 and ignore writes.
     - Bench run protect (reserved bits written and read).
   * - E6
     - S names both the spare channel and the counted sum.
     - L
     - The documents name the spare channel in full.
     - Reading of the documents.
   * - E7
     - The spare flops hold their set or reset with every input tied, so the
       register would stay at 0x08 unless each pin is rewired.
     - L
     - The ECO stage connects D, the reset or set, and the scan pins of each
       flop it takes.
     - ``make eco_equivalence`` and the revision's gate-level bench.
   * - E8
     - The protected sum comes from the same channels as S, so as planned
       (sum, then LIMIT - P) the allowance ends near 17.3 ns against 14.1 ns
       required at ss, slack about -3.2 ns.
     - H
     - The allowance is one sum of LIMIT, the inverted protected channels and
       8, clamped on its sign, so it shares the counted sum's tree depth. LIMIT
       and PROTECT take two cycles into the cycle 12 registers, on the
       assertion above.
     - ECO stage timing and the revision's sign-off.
   * - E9
     - S itself has 0.98 ns of base slack less the mask, and fa_1 spares strung
       over a 131 um group leave nothing.
     - M
     - The stage places each cone beside its registers, takes spares only
       within 90 um and lets repair size the patch and its drivers.
     - runs/eco_protect.rst (first run -1.63 ns, final run of that record
       +0.02 ns in the flow).
   * - E10
     - PROTECT in the east makes 17 nets of about 2.6 mm through the macro
       channels (write data, enable, read-back).
     - M
     - Kept in the east, because the cycle 12 masks need PROTECT beside the
       channels. Repair buffers the long nets.
     - Routing with no DRC and the read-back paths' slack in the revision's
       sign-off.
   * - E11
     - 213 synthesized cells, the decode, repeaters and diodes come to about
       314 cells before repair, and the spare mix was sized for 159.
     - M
     - scripts/eco_cell_count.py counts cells added, moved, resized and
       removed against the base's DEF, and make signoff fails above 400 added
       or moved.
     - ``make eco_cell_count``.
   * - E12
     - Equivalence of the routed netlist may fail to read, and the PROTECT flops
       would carry spare names that match no RTL register.
     - H
     - The stage renames each flop it takes to its register's name.
     - ``make eco_equivalence`` and sign-off's equiv and rtl checks.
   * - E13
     - The floorplan check fails when a chain holds a spare flop.
     - L
     - The flops that the ECO takes are renamed, so they are no longer spares.
     - ``make eco_floorplan_check``.
   * - E14
     - The plan's clock figures (0.620 ns skew, 3.445 ns insertion) leave the
       frozen tree over its skew limit.
     - H
     - Those figures predate the routed tree. On sign-off's wires (clean run
       at 69ab3e9) the base's routed tree reads 3.596 ns of insertion,
       0.499 ns of skew and 0.700 ns at its worst tree pin at ss. The
       revision keeps the tree's cells, places, sinks and wires, held through
       the ECO's routes, and reads 3.565 ns, 0.491 ns and 0.710 ns. Skew and
       the 0.75 ns clock-path limit are met; insertion is over its 3.5 ns
       limit on both, so neither build is signed off. The miss stands in
       signoff/pending (Clock-path slew with a root buffer on the routed
       tree).
     - ``make clock_report_routed``, ``make eco_clock_report_routed`` and
       ``make eco_clock_wires``.
   * - E15
     - A new flop stitched into a chain across leaves with 0.37 ns of skew
       could miss shift hold at ff.
     - M
     - Each pair of flops is stitched just ahead of the chain flop nearest the
       spare group.
     - The revision's sign-off (shift mode, hold at ff) and ``make
       eco_scan_shift``.

Review of the metal-only revision
---------------------------------

The plan of the third revision (Metal-only revision, in the Specification of
colorsep) was read by one reviewer who had no part in it, against the
requirements and the channel protection revision's documents and scripts. The
findings were worked by reading the RTL, the ECO rules and the run records.
Severity is S for a wrong result or a target that cannot be met as planned and
L for a lesser risk.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - M1
     - Gating the decoded register write with LOCK hangs the bus: the same
       strobe ends the access and loads CTRL.HOLD, so a locked write to LIMIT
       leaves ``ahb_hreadyout`` low until a reset and HOLD unwritable. The
       strobe also lies on the revision's worst path.
     - S
     - Locked writes are blocked at the clock-gate enables, at PROTECT's
       decode in the configuration registers and at the table write strobe.
       The decoded write, the HOLD strobe and the answer keep their nets.
     - The lock runs of the bench (every class written while locked ends OKAY,
       reads back unchanged and the stream goes on; HOLD set and cleared while
       locked), ``make metal_mutants`` (hold_locked and the not_locked
       mutants), ``make metal_equivalence_final_synth`` and the revision's
       sign-off setup.
   * - M2
     - REVISION's read terms can only go in series after the answer term, on
       the +0.067 ns path, for about 0.3 ns at ss.
     - S
     - REVISION and LOCK enter register data bits 0 and 1 at early inputs of
       their read-back terms (a nand4 input of bit 1 and an a21oi input of
       bit 0), ahead of the answer term.
     - Reads of 0x4014 and CTRL in every bench run and the lock runs, the
       revision's sign-off setup and ``make metal_signoff_figures`` (pixel
       input port budget).
   * - M3
     - A LOCK flop that keeps its spare name has no partner in the two-step
       proof's register pairing, and the floorplan and scan check fails on a
       chain that holds a spare.
     - S
     - The flop takes its register's name, and both names stand under the
       frozen check's except with the reason that a name is on no mask.
     - ``make metal_equivalence_synth``, ``make
       metal_equivalence_final_synth``, ``make metal_floorplan_check`` and
       ``make metal_scan_shift``.
   * - M4
     - LOCK's scan link joins leaves that differ by up to 0.37 ns, and no hold
       buffer can be added.
     - L
     - The link goes between two flops whose routed clock arrivals lie within
       0.02 ns of the spare flop's at ff in shift mode, so no delay is needed.
     - Shift-mode hold at ff in the revision's sign-off and ``make
       metal_scan_shift`` (chain lengths 524, 523 x 3, 525 x 4 and 88).
   * - M5
     - With via4 and met5 frozen, antenna repair has no layer above met4 and
       no diode.
     - L
     - The stage repairs antennas by layer changes alone (jumpers on met1 to
       met4) before the detailed route.
     - Sign-off's antenna check on the revision, and the stage's own
       check_antennas.
   * - M6
     - REVISION reads 0 on both earlier revisions, so it alone tells only the
       metal revision apart, and the bench and model expect 0 at 0x4014.
     - L
     - Software then reads PROTECT's reset value (Revisions, in Interface of
       colorsep). The revision has its own model and bench patch.
     - Every bench run of each revision reads 0x4014 and PROTECT after reset
       and expects that revision's values.
   * - M7
     - The metal-only revision's frozen check named li1 among its layers. A
       frozen layer covers its wires, vias and fill, and an L1M1 via (cut
       mcon) is a via on li1, so every new contact on a spare's pin failed the
       check (44 nets) and the revision stood open, listed as a fault of the
       command, which it was not.
     - S
     - base_layers (the cells' own li1), via4 and met5 stay frozen and li1
       leaves the layers; the GDS XOR of ``make metal_masks`` judges the li1
       mask and fails on any li1 difference. The pending row is gone.
     - ``signoff run signoff/colorsep_metal.toml --release`` (release 1.2.1,
       runs/signoff_7.rst) and ``make metal_masks``.

Compact derivative
------------------

The findings below concern the derivative's plan (Compact derivative, in
Specification of colorsep), raised from the requirements and the signed-off
revisions' documents and run records before it was built. Each names the run or
check that covers it; the figures are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - C1
     - The slot cannot hold the base's outline target (1.3:1 at 46%): a 1.3:1
       die no wider than 2,150 um is at most 1,654 um high, below four macro
       rows, and the floorplan check held 46% and 1.3:1.
     - S
     - The slot is the derivative's outline target, in its limits (die width
       and height at most 2,150 um). The floorplan check reads the
       derivative's own settings: 59% within 0.5 points and 1.02:1 within 1%.
     - Sign-off goals die_width_um and die_height_um (2149.58 and 2113.44 um)
       and ``make compact_floorplan_check`` (58.90% at the floorplan, 1.017:1).
   * - C2
     - The 118 south pins, 4 um apart over 470 um in the base, no longer fit
       the narrower west region; 65 to 80 of them would land under the west
       column and run west through the 70 um margin below bank 0.
     - S
     - The pins keep the base's rule, 20 um from the west end to 20 um short of
       the west column, which closes their pitch to about 2.5 um on met2.
     - ``make compact_floorplan_check`` (118 south pins from x = 20.5 to
       310.3 um, west column at 330.3 um) and the congestion map of the first
       placement (runs/compact_layout.rst: the margin below bank 0 at 0.35 of
       its tracks at worst).
   * - C3
     - Only the width shrinks, so the farthest sinks stay far from the root,
       and spare flops in isolated clusters would add leaves of their own. The
       tree builder's own leaves broke the register clock-pin slew in an
       earlier trial.
     - S
     - The project's own leaf script builds the tree, as for the base. Spare
       flops go only to clusters among registers on the clock's own net. A
       trial tree on the first placement, with every spare and its flops in
       place, was measured before the region split was kept.
     - The trial tree in runs/compact_layout.rst (53 stand-in leaves with the
       spare flops and 54 without; 3.311 ns and 0.678 ns at ss) and ``make
       compact_clock_report_routed`` (insertion, skew, tree-pin and register
       clock-pin slew at every corner and mode).
   * - C4
     - A reach of 150 um measured straight is up to 212 um Manhattan, while
       the ECO stage takes a spare only within its Manhattan reach, and the
       planned mix left out fa_1 and nor2b_1.
     - S
     - Reach is measured in Manhattan distance and this build's spare_reach is
       150 um. Each cluster holds every gate kind that the two ECOs took, fa_1
       and nor2b_1 among them. The share is taken at the 132 clusters that the
       reach needs.
     - ``make compact_spare_map`` (every site within 130.3 um, spares 2.62% of
       the cell area in the clean run at 2f06fcb), seen to fail on the channel protection revision's DEF
       (runs/compact_layout.rst).
   * - C5
     - The plan counted 1,024 bits into the spine; 512 captured bits cross in
       the built design, and the base's overflows were in and beside the west
       region and at the east end of the lowest channels.
     - L
     - The spine is sized from its cells with the 512 crossing bits, and the
       first placement is judged in the west region, at the lowest channels'
       east ends and in the spine.
     - The congestion map and layout picture of the first placement in
       runs/compact_layout.rst.

Faster grade
------------

The findings below concern the grade's plan (Faster grade, in Specification of
colorsep), raised from the requirements, the limits and the signed-off builds'
documents and run records before it was built. The figures of the failing cases
were worked by hand from the 85 MHz results; those of the runs are named with
their runs.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - F1
     - The plan scaled the pixel links' delays with the period (3.74 and
       4.25 ns), which the requirements do not grant. Unscaled, the output link
       (4.88 ns inside the block at 85 MHz) is 0.18 ns short at 10 ns with
       5.0 ns outside, and the base's worst input path 1.17 ns short at 4.4 ns.
     - S
     - The grade keeps 4.4 and 5.0 ns on every input and output of both links,
       and both links are among the path classes that the first placement had
       to close. The output link got a one-hot read pointer.
     - Sign-off's port budgets and ``make fast_signoff_figures`` at 4.4 and
       5.0 ns; the path classes of the first placement and after the
       restructuring (runs/fast_rtl.rst: output link +0.373 ns placed, then
       +0.933 ns).
   * - F2
     - Every crossing bound was one pixel period, the shift-mode file holding
       the literal 11.764. The worst shift-mode path of each build, the held
       address through the offset decode into the crossing's read data
       register (+0.18 to +0.87 ns at 11.764 ns), is 0.9 to 1.6 ns short at
       10 ns, and restructuring the RTL for it would fix the wrong thing.
     - S
     - Bounds from the handshake in both modes, from one period variable:
       request and acknowledge one pixel period, held address, write data and
       read data two. Two assertions in the grade's ``cfg_cdc`` check the held
       values' stability in every testbench run.
     - ``make fast_crossing`` (both assertions in the testbench's runs and in a
       unit testbench, the copy that acts one pixel edge early caught at every
       phase); sign-off's constrained and slack checks in both modes.
   * - F3
     - Detailed routing was to start within 5% of the period at placement, but
       this floorplan lost 0.46 ns (base) and 0.54 ns (compact) from placement
       to sign-off, and the ECO stage has recovered about 0.4 ns on one
       endpoint only.
     - S
     - Detailed routing starts at placed setup slack of +0.5 ns or more at ss,
       or after the tree with post-tree slack no worse than -0.1 ns.
     - Placed and post-tree slack of every trial in runs/fast_layout.rst; the
       final placement +0.583 ns and +0.424 ns after the tree. Trials 3 to 5
       were routed for their trees without reading their post-tree slack
       first, and are listed there.
   * - F4
     - The plan expected +1.2 ns on the divide step at 100 MHz; 2.814 - 1.764
       + 0.053 gives +1.10 ns.
     - L
     - Corrected in the plan.
     - ``make fast_signoff_figures`` on the signed-off layout.
   * - F5
     - The aim of 0.1 ns of insertion in hand has nothing behind it but the
       clock pin buffer, which gave 43 ps in the derivative.
     - L
     - Kept as an aim and reported; the limit stays 3.5 ns. The grade's arms
       and trunks were rebuilt from the trial trees' figures.
     - The trial trees in runs/fast_layout.rst (3.267 ns on the final
       placement) and ``make fast_clock_report_routed``.

Testbench after release 1.4
---------------------------

The case below was found in the grade's gate-level runs of release 1.4 and
worked back to the testbench. The second row is the grade's surviving control
mutant from the same release.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - T1
     - A reset catches a table write to a word that no run has written. The
       scoreboard takes the old value as its own zero, while the tables have
       no reset, so a blocked (LOCK) or abandoned write leaves the memory's
       start value and the read is refused. At 10 ns ``test=lock,seed=2`` reads
       word 0x17e0 so on both gate-level netlists of the grade, from every
       start.
     - S
     - Such a write admits any old value, and the first read fixes the word in
       the scoreboard. A known word keeps its two candidates.
     - ``make bench_unwritten``: release 1.4's scoreboard fails and the fixed
       one passes that run on the metal-only RTL at 10 ns from all ones and
       three random starts, and the fixed one fails three design copies.
       Sign-off's gatesim on all five configurations (runs/bench_unwritten.rst).
   * - T2
     - The grade's control mutant that holds ``state == IDLE`` at 1 in
       config_regs' ``waiting`` term survives every testbench run, and was
       called unreachable from reasoning alone.
     - L
     - None needed. config_regs alone does reach it (``cfg_req`` held high
       into a table state), but the crossing raises ``cfg_req`` only in a
       request's first cycle, while config_regs is idle. The design and the
       mutant draw are unchanged.
     - ``make fast_config_mutant_proof`` (miter of the access paths from
       reset, proved). The equivalence checker's from-reset run on the path
       is undecided and listed; on config_regs alone it finds the mutant
       (runs/config_mutant.rst).

Power recovery stepping
-----------------------

The findings below concern the stepping's plan (Power recovery stepping, in
Specification of colorsep). They were raised from the requirements, the
macro's Liberty and netlist, and the signed-off builds' specification and RTL
before the stepping was built, and come from reading.

.. list-table::
   :header-rows: 1
   :widths: 4 38 4 30 24

   * - No.
     - Failing case
     - Sev
     - Fix or reason for none
     - Covered by
   * - P1
     - With each port's clock gated by its own select, a port never latches a
       deselect. The macro's netlist opens the latched row's wordline while
       the clock is low and precharges only while it is high, so after a
       stream port 1 keeps its last row open, and a table write by port 0 to
       that row meets unprecharged bitlines. Power-up and scan shift leave the
       latched selects random. No zero-delay model shows it.
     - S
     - The two gates of a bank share one enable, the OR of the two port
       selects, so a table access also clocks port 1 with its select high and
       closes its row before port 0 writes. At full rate both ports read in
       the same cycles, so the workload's power does not change.
     - The gate assertion in every testbench run (``make lp_gate_assertion``,
       36 runs from zero, all-ones and random starts), which fails on a copy
       with an enable held high and on a copy with port 1's gates on port 1's
       select (``make lp_gate_assertion_selftest``). ``make lp_compare_random``
       over bus accesses between and during streams (runs/lp_rtl.rst).
   * - P2
     - An enable taken from the chip select flops, which ``pix_rst_n`` clears
       asynchronously, falls inside the gate's latch window when the reset
       asserts next to an edge, and can cut a pulse shorter than the macro's
       0.978 ns minimum into its clock. A write caught by the reset could then
       land at a mixed address.
     - S
     - The enable is a flop of its own with the same next value and no reset,
       so it changes only just after a clock edge. The reset reaches the macro
       through ``csb`` and ``web`` as in the base.
     - The reset runs of the locked testbench at RTL and on both gate-level
       netlists (sign-off's bench and gatesim groups); the gate assertion
       allows exactly the first edge that samples the reset; the gates' enable
       checks at ss and ff (``make lp_macro_clock_timing``).
   * - P3
     - Keeping the base's tree and swapping only the macro leaves does not
       move the latest sink, which sits behind pads set on placement
       estimates that read about 0.1 ns early along the spine. The base ended
       3 ps inside 3.5 ns, so a 3.40 ns aim had nothing behind it.
     - L
     - The grade's tree, and a balancing stage after it that judges the last
       round of pads on global routes, so that the latest sink carries no
       pads.
     - The trial trees and the balancing stage's rounds (runs/lp_layout.rst)
       and ``make lp_clock_report_routed``: 3.290 ns over every sink, the aim
       reached with 0.110 ns in hand.
