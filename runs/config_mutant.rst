Surviving control mutant of the faster grade
============================================

The grade's mutant run catches 19 of 20 control mutants. The survivor holds
``state == IDLE`` at 1 in config_regs' ``waiting`` term::

    assign waiting = (state == WAIT) | ((state == IDLE) & cfg_req & stalled);

The mutant differs from the grade only while a table access is under way
(TABLE_1 to TABLE_3) with ``cfg_req`` and ``stalled`` high. In cfg_cdc,
``cfg_req = ~busy & ~acknowledge & linked``, and every access that leaves IDLE
or WAIT sets ``busy`` or ``acknowledge`` from the next cycle until it ends. So
``cfg_req`` is high only in the first cycle of a request, while config_regs is
idle. This also needs the crossing's copy of the accept flag (``ready_copy_q[8]``)
to equal config_regs' own (``ready_q``), which holds because both flops take
the same next value and the same reset. The earlier record called the term
unreachable from this reasoning alone. It is right for the design, but not for
config_regs by itself, so no testbench run was sought.

Proofs
------

fast/config_mutant.patch draws the mutant on a copy of the grade's RTL in the
build folder; the design and the grade's patches are unchanged. The runs below
were made in the project's build at ee313eb with the targets of the next
commit, while release 1.4.1's clean run shared the machine.

========================================  ================================  ==========================================  ========
Target                                    Scope                             Verdict                                     Time
========================================  ================================  ==========================================  ========
``fast_config_mutant_alone``              config_regs, every input free     different (``table_due``), as expected      12 s
``fast_config_mutant_equivalence``        access path from reset, other     undecided (INCONCLUSIVE), target fails,     290 s
                                          modules boxed                     listed in signoff/pending
``fast_config_mutant_proof``              miter of the two access paths     proved (property-directed engine,           701 s
                                          from a common reset               683.7 s); k-induction did not close at 40
``fast_config_mutant_equivalence_``       the same path, a mutant that a    different (``pix_in_ready``), as expected   5 s
``selftest``                              register read reaches
``fast_config_mutant_proof_selftest``     the miter, the same mutant        assertion fails at step 31, as expected     37 s
========================================  ================================  ==========================================  ========

The access path is pixel_input, cfg_cdc and config_regs with their resets.
Every input of the path, the bus side of the crossing included, is free on
every cycle, so the proof covers more than the design can drive. In the
miter, both copies share every input and start with both resets asserted;
the registers that no reset clears power up alike in both. The miter asserts
that every signal leaving the path is equal in both copies.

The equivalence checker's from-reset run on config_regs alone shows the
mutant with ``cfg_req`` held high into TABLE_1, which the crossing never
does. On the access path it ended undecided, its log reading::

    Verdict: INCONCLUSIVE (exit 2): difference-under-a-guessed-pairing u_bank_addr_gen.table_due differs under a pairing that names do not give

A run by hand on the whole design, with nothing boxed, had no verdict when it
was stopped after 9 minutes. The sby miter decides the question, and the
mutant is unreachable in the grade. It stays in the mutant draw, and the
design is unchanged.
