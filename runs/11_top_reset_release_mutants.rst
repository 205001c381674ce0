Run 26: reset release latency and the top's surviving mutants
=============================================================

Three mutants of the top survived every run of the top testbench: 16 (the reset value of ``u_slice3.u_epoch.state`` set to ``DRAIN``), 28 (``u_reg_reset.sync_stage1`` stuck at 1) and 108 (``u_regs.accept`` stuck at 1 as the load condition of ``crd_page``). Mutant 28 releases the register port one ``reg_clk`` edge early. No run could see that, because the interface gave no release latency and every test raised ``reg_req`` only after the port had opened.

The interface now states the release latency of each reset at the ports ("Umatilla-PPU interface, Clocks and resets"). ``reg_req`` is sampled from the second ``reg_clk`` edge after the later of the two resets rises, and after a core reset every link can take its first request at ``clk`` edge 261 (two synchronizer stages, the 256-cycle sweep, the sweep status register and the ready register). The new test ``reset_release`` holds a request through the release and withdraws it before edge 2, where it must never be acknowledged or performed, and raises one for edge 2, which must be. After a core reset it writes ``CTRL.ENABLE`` in that first cycle and checks that all four links take their first request exactly at edge 261 and answer it. It does this for the register reset alone with the links busy and for the core reset alone and both together, each at 16 ns and at several release phases. The bench is at its limit of twelve runs, so the test runs after ``register_reset`` in the same simulation (``+test=register_reset,reset_release +seed=6``). Mutant 28 now fails that run. The simulator had to see ``reg_req`` change at the falling edge of ``reg_clk``, because a change made at the rising edge was taken by the design at that same edge and hid the mutant.

Mutants 16 and 108 are not visible at the ports. The slice in mutant 16 spends its first two cycles after a reset in ``DRAIN`` and ``CLEAR`` and pulses ``epo_done``, but the top is reset with it and reads ``epo_done`` only during a readout, which needs a register write that takes far longer to arrive. Mutant 108 loads ``crd_page`` from the bridge in every cycle, and the bridge changes that data only for a new request, which cannot arrive within the five cycles that a counter read waits for the slice. Both were put to the equivalence checker with ``tools/mutant_proof.sh`` (the mutated design against itself with no mutant selected, from reset on both clocks, 1,500 s). Neither proof finished: the search for a register relation ran out of its share of the budget, with about 11,600 and 12,500 registers left unknown, and no differing run was found. Mutant 16 gave the same answer in an earlier attempt with 1,200 s. Both therefore stay survivors and are not called equivalent. The checker's lines are in ``tools/excerpts/mutant_proofs_run26.txt`` and the sign-off lines in ``runs/excerpts/ppu_mutants_run26.txt``.

========================================= =============== ==============
figure (design, bench, coverage, mutants) before, 0166f73 after, f85d84c
========================================= =============== ==============
bench runs                                12 of 12 pass   12 of 12 pass
line and branch coverage                  100%, 100%      100%, 100%
mutants over all modules                  28 of 30        29 of 30
mutants in control logic                  19 of 20        19 of 20
survivors                                 16, 28, 108     16, 108
========================================= =============== ==============

Only the RTL was simulated. The gate-level runs of the new test, on the synthesized and the final netlists, were not made, and the flow was not run again, since ``rtl/`` did not change.
