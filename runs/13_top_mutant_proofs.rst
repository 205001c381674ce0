Run 28: the top's surviving mutants 16 and 108
==============================================

Two mutants of the top survive every run of the top testbench: 16 (the reset value of ``u_slice3.u_epoch.state`` set to ``DRAIN`` instead of ``RUN``) and 108 (``u_regs.accept`` stuck at 1 as the load condition of ``crd_page``). This run tried again to prove 16 equivalent, worked out where 108 differs from the design, and added a directed test for that case.

Mutant 16
---------

After a core reset the mutated slice spends two cycles in ``DRAIN`` and ``CLEAR``. It holds ``smp_ready`` and ``crd_ready`` low for one more cycle than the design, clears a list and a count vector that the reset has already cleared, and pulses ``epo_done`` at the second edge. From the third edge on its state equals the design's. The top reads ``epo_done`` only during a readout, and the earliest readout after a core reset starts at the fourth ``clk`` edge, because ``EPOCH_NOW`` must pass the register bridge's synchronizer and two registers and the epoch timer is stopped by the reset. No sample or counter read can reach the slice in those two cycles either, since the links are closed for 260 edges and the register file is reset with the core. No test at the ports can therefore see the mutant, and only a proof can settle it.

The equivalence checker was run four more ways. None gave an answer.

===================================================== ========= ======== ======================================================
job                                                   budget    threads  result
===================================================== ========= ======== ======================================================
run 26 inputs, ``search: moved``                      1,800 s   4        refused at once (no register moved)
run 26 inputs, ``unset_registers: coupled``           3,600 s   6        search share used up at 738 s, 11,606 registers unknown
slices 0 to 2 as boxes                                1,800 s   4        search share used up at 581 s, 2,127 registers unknown
slices 0 to 2 as boxes, search share 4,800 s          5,400 s   8        search ended at 2,648 s with no relation, 2,123 unknown
===================================================== ========= ======== ======================================================

The boxed job is ``tools/mutant16_boxed_proof.sh``. It rebuilds the mutant from ``rtl/`` with the one changed reset value in a copy of the slice used by ``u_slice3`` alone, and holds slices 0 to 2 as boxes of the slice's SS Liberty view in both designs. A box's inputs are compared and its outputs are common free inputs, so a pass would hold for any behaviour of those slices. The script stops unless the two lowered netlists differ in the mutated register alone. Boxing took the unknown registers from 11,606 to about 2,100. Every attempt reports the same cause: the checker looks for a relation between the two designs' registers that holds from the reset on, and ``u_slice3.u_epoch.state`` already differs at the first edge, so no such relation exists for the state and the registers that it feeds in its first two cycles. The checker's lines are in ``tools/excerpts/mutant_proofs_run28.txt``. Mutant 16 stays a survivor and is not called equivalent.

Mutant 108
----------

The mutant loads ``crd_page`` from the register bridge in every cycle. The bridge holds its write data from the acceptance of a transfer until the register file reports it done, so both designs hold the same page for every counter read, except in one case. A ``COUNT_INDEX`` write is accepted while its slice is in an epoch readout, which takes no counter reads, a register reset then clears the bridge, and a new request reaches the core while the read still waits. The mutant's waiting read then takes the new request's bits [13:2] as its page. The slice takes the read in the first cycle after its readout, when the epoch end has cleared every count, so both pages read zero. Without a readout a counter read is taken within five edges of its request, and a new request cannot reach the core sooner than five ``clk`` edges after ``reg_rst_n`` rises.

In that case the two designs do differ: the counter SRAM of the other page is read, and when the two pages lie in different sub-banks the read waits one cycle more or less for its parity, which moves the completion of the next register transfer by a ``clk`` cycle. The interface allows both outcomes, since the read returns zero either way and its latency stays within the stated five cycles. A test that follows the interface therefore cannot catch the mutant, and the checker, which compares the SRAMs at their pins, cannot prove it equivalent. Mutant 108 stays a survivor, and this is listed as a limit of the bench.

The new test ``abandoned_read`` builds this case from the ports and runs after ``reset_release`` in the register reset run (``+test=register_reset,reset_release,abandoned_read +seed=6``), so the bench keeps twelve runs. With ``THRESHOLD`` at 1 it fills all four candidate lists, gives page index 11043 (slice 3) the counts 00030001 and leaves 05000000 in ``COUNT_DATA`` from a read of another page. It then writes ``EPOCH_NOW`` and at once ``COUNT_INDEX`` of page 11043, asserts ``reg_rst_n`` for 17 ns while ``reg_ack`` is still low, and raises a ``THRESHOLD`` write of 0x1D14 for the second ``reg_clk`` edge after the release, whose bits [13:2] name a page of the other sub-bank. It checks that the write completes and takes effect, that ``COUNT_DATA`` reads zero (neither the earlier value nor the old epoch's counts), that ``EPOCHS`` rose by one, and that later counter reads and traffic match the model. The run fails unless both of its meetings occur. Lines of the sign-off bench run:

::

   note: abandoned read: COUNT_INDEX of page 11043 requested (cycle 35864)
   note: abandoned read: register port reset at reg_clk edge 12 of the read, 42 cycles after its request, reg_ack low (cycle 35906)
   note: abandoned read: THRESHOLD write of 00001d14 requested for reg_clk edge 2 (cycle 35925)
   note: abandoned read: THRESHOLD write acknowledged at reg_clk edge 37, 204 cycles after the abandoned request (cycle 36068)
   note: abandoned read: an ordinary write is acknowledged at edge 7 (cycle 36068)
   note: abandoned read: COUNT_DATA reads 00000000 (cycle 36139)
   note: met register port reset while a counter read waits for an epoch end: 1 (cycle 39355)
   note: met request held behind a counter read abandoned by a register port reset: 1 (cycle 39355)

An ordinary counter read is acknowledged at ``reg_clk`` edge 8 or 9, so the read was still waiting when the reset came, and the write acknowledged 204 cycles after the abandoned request was held behind it. The mutant build of the sign-off run was run on this test with and without mutant 108 (its ``108.log.cmd`` with the run's plusargs). Both pass, and their notes are identical line for line: the ``reg_clk`` edges absorb the cycle that the other sub-bank can cost.

Figures
-------

The top's function checks were run with ``signoff run signoff/ppu.toml --only design,bench,gatesim,coverage,mutants`` on commit 88b0d47 and the netlists of run 27, whose RTL and layouts are unchanged.

============================== =================== ===================
figure                         run 26, f85d84c     run 28, 88b0d47
============================== =================== ===================
bench runs                     12 of 12 pass       12 of 12 pass
gate-level runs                not run             24 of 24 pass
line and branch coverage       100%, 100%          100%, 100%
mutants over all modules       29 of 30            29 of 30
mutants in control logic       19 of 20            19 of 20
survivors                      16, 108             16, 108
============================== =================== ===================

::

   PASS  design       14 of 14 items passed, 17 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 153 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  mutants      2 of 2 items passed, 609 s
           note: survivor 16 (all): rtl/ppu_slice_epoch.sv:48: bit 0 of a constant inverted in 'if (!rst_n) begin', in the logic of u_slice3.u_epoch.state (Yosys's $mux, pin A, bit 0 of 2)
           note: survivor 108 (control): rtl/ppu_regs.sv:241: u_regs.accept stuck at 1 as the condition of 'if (accept) begin', in the logic of u_regs.crd_page

The lines are also in ``runs/excerpts/ppu_function_run28.txt``. Not run: the other sign-off checks, which read the layouts of run 27, and the slice's checks, since neither the slice nor its bench changed. Open: mutants 16 and 108, for the reasons above.
