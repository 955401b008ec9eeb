Mutant survivors of the first testbench
=======================================

``signoff run signoff/colorsep.toml --only mutants`` ran on the RTL with the
testbench as first landed. The RTL around each survivor was read to work out
which port behaviour it changes. Four of the six changed behaviour that users
can see. One of these was already in the interface specification, and the
other three were added to it. Each then got a check in the existing runs, with
no new run. The other two are equivalent, and the reasons are given below. The
design was not changed.

============================  ==============  ==============
run                           drawn over all  control logic
============================  ==============  ==============
before (first testbench)      28 of 30        16 of 20
after (checks below)          30 of 30        18 of 20
bar                           26 of 30        14 of 20
============================  ==============  ==============

Before, the survivors were::

  survivor 2 (all): rtl/cfg_cdc.sv:152: the value after 'busy <= 1'b0;' inverted in 'busy <= 1'b1;'
  survivor 23 (all): rtl/config_regs.sv:111: u_cfg_cdc.cfg_abort stuck at 0 in '~cfg_abort'
  survivor 91 (control): rtl/reset_sync.sv:12: u_pix_reset_sync.stage1 is never reset
  survivor 92 (control): rtl/bank_addr_gen.sv:60: 'table_bank == 3'(b)' stuck at 1, in the logic of g_bank[0].u_bank.u_gate_data.enable
  survivor 99 (control): rtl/ahb_slave.sv:92: '~write' stuck at 1, in the logic of u_ahb_slave.hrdata_q
  survivor 106 (control): rtl/config_regs.sv:110: 'state == IDLE' stuck at 1, in the logic of u_config_regs.waiting

Mutant 29 (the reciprocal register ``g_reciprocal[8].value`` without its reset)
was caught in both runs. From the random start of the mutant check, the
backpressure run reads it as 0x0000FFFF. From a start of zeros, the resets run
reads it back after ``pix_rst_n`` as the last write data, because the register's
clock gate is open in reset. So it needed nothing more.

Survivors that needed a test
----------------------------

**2, busy inverted when it should clear.** While the link is idle ``busy`` now
sits at 1, so every access reaches ``config_regs`` one ``pix_clk`` cycle late.
For most phases of the two clocks, that is one more wait state. The interface
specification (AHB-Lite slave) already gives the counts: five for a register
read or write, five or six for a table write and six or seven for a table read
on an empty pipeline. The bench never compared them. The scoreboard now checks
every OKAY transfer more than ten ``hclk`` edges after the later reset release.
Register reads are checked always, and writes and table reads only when no
pixel was accepted from 20 cycles before the address phase on. Those counts
hold only on an idle link. A transfer sampled less than three ``hclk`` cycles
after the previous one ended waits up to three cycles more, while the
handshake returns to zero. That sentence was added to the specification, and
the bench allows it. All runs together now check 48,625 transfers. The mutant
fails in every run, at the first register read (``read 0x4000 ... had 6 wait
states, not 5 to 5``).

**23, abort ignored by the go term.** When ``hresetn`` is asserted while a write
waits for the pipeline, the mutant still makes the write in the one cycle in
which ``cfg_abort`` is high, if the pipeline empties in exactly that cycle. The
specification only said that a caught access is made once or not at all, and
the mutant keeps to that. The rule that the RTL follows was added (Resets). The
pixel domain sees the assertion at the second ``pix_clk`` edge after it, and a
waiting access is made only if the pipeline is empty in the cycle that ends at
that edge or earlier. The scoreboard now holds back each write that ``hresetn``
catches until that edge. If the pipeline was busy at every edge from the
address phase up to it, the write must not have been made, and the later
readback must show the old value. The hresetn sweep in a full-rate stream
moves the reset through the wait in 10 ns steps, so one step puts the emptying
cycle on the third edge. Each resets run now finds 47 or 48 writes that must
have been dropped. The mutant fails in all three resets runs (``read 0x410c
... returned 0x000005af, expected 0x000005ad``).

**91, first stage of the pixel reset synchronizer not reset.** In the mutant,
``stage1`` stays high through every reset after the first. The pixel logic then
leaves reset one edge after ``pix_rst_n`` rises, not two. ``CTRL.HOLD`` keeps
``pix_in_ready`` low until software clears it, so only the slave sees the
difference: the link comes up one ``pix_clk`` period early. The lower bound
was added to the specification (Resets). The release travels through the
synchronizer, two more ``pix_clk`` edges and two ``hclk`` edges, so no transfer
sampled within 3 x 11.764 + 2 x 20 = 75.3 ns of the release is carried. The
scoreboard checks this bound on every transfer. The resets run now has a
directed case as well. Reads go back to back through a ``pix_rst_n`` released
5 ns after the ``hclk`` edge that samples one of them, and ERROR responses space
the address phases 40 ns apart, so one is sampled 75 ns after the release. The
design answers OKAY first at 115 ns, and the mutant at 75 ns, which fails all
three resets runs.

**99, read data register loaded after writes too.** ``ahb_hrdata`` then shows,
after each write, the old value of the written register. The specification
said nothing about ``ahb_hrdata`` outside a read. The register holds its value
in the RTL, which is also what a bus monitor and the power figures expect, so
the specification gained the rule (AHB-Lite slave) that ``ahb_hrdata`` is loaded
only for the last cycle of a read answered OKAY and that ``hresetn`` clears it
to 0. The bench's bus master now compares ``ahb_hrdata`` on every ``hclk`` edge
with the last word read. The mutant fails every run at the first write.

Equivalent survivors
--------------------

**92.** In this mutant, the clock gate of bank 0's write data register opens
on a table write to any bank, not only to bank 0. Its address, mask, chip
select and write enable are untouched. That data register feeds only the
macro's ``din0`` pins, and the macro reads them only in a cycle in which bank
0's ``csb0`` and ``web0`` are both low. That happens only in the cycle after a
bank-0 write is issued, and the register is loaded at that same issue edge in
both designs. The extra loads come from writes to other banks, when bank 0's
port 0 is idle. Accesses are one at a time and several cycles apart, so no
extra load can fall between a bank-0 issue and the edge at which the macro
samples it. The mutant therefore changes only idle pins of the macro, and no
output in any cycle.

**106.** In this mutant, ``waiting`` takes ``cfg_req & stalled`` in every state, not
only in IDLE. WAIT already counts in both designs, so the mutant differs only
when ``cfg_req`` is high in TABLE_1, TABLE_2 or TABLE_3 (codes 5 to 7 are
unreachable). A table access enters TABLE_1 only through ``table_issue``. In
that cycle ``cfg_done`` is 0, so the crossing sets ``busy``, or ``busy`` is already
set from the WAIT state. ``busy`` stays set until ``cfg_done`` or ``cfg_abort``, and
each of these also returns the state machine to IDLE at the same edge. The
two flops share their reset. So ``busy`` is high in every TABLE state, and
``cfg_req = ~busy & ~acknowledge & linked`` is low there. The added term is
always 0. The proof needs this invariant, which spans two modules, and that is
probably why the prover did not decide it within its minute.

STATUS.EMPTY while pixels are in flight
---------------------------------------

The bench checked STATUS exactly only with the stream quiet. It now also
checks that EMPTY reads 0 when accepted pixels cover the whole transfer, from
its address phase to its end. Each pixel counts for 18 cycles after its
acceptance, and it is before the output buffer for 19. The config runs check
six such reads each. To see this check fail, the bench was built once on a copy
of config_regs.sv, outside the repository, in which EMPTY always reads 1. The
config runs then fail at the first such read (``read 0x4004 ... returned
0x00000001 with pixels in flight over the whole transfer``).

Runs
----

The bench (``tb/run_bench.sh``, all twelve runs in Verilator) passes before and
after, in 14.2 s and 11.8 s. The mutant check took 244 s before and 233 s
after. Both used four cores. Each survivor was run on the new bench by hand, on
the mutant check's netlist, before the check ran again. Nothing was run on
a netlist or in the four-state simulator for these changes.
