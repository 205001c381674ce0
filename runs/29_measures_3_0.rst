Runs 47 and 48: the meet run tried again, and the top's coverage and mutants at 1 GHz
======================================================================================

Both runs judge the layout and RTL of runs 44 and 45 (release 3.0 at 1,000 ps), which no later commit changed. Their check and verdict lines are in ``runs/excerpts/release_3_0_runs47_48.txt``.

Run 47: sign-off's bench tried again
------------------------------------

The top's bench was run again alone by sign-off 1.6d, the version of runs 45 and 46, at commit c2fa669 (``signoff run signoff/ppu.toml --only bench -j 4`` with an output folder of its own, 5 minutes). It gave the same result: 15 of the 16 items passed, and ``+test=meet +seed=11`` failed with "never met: AXI4 error during a write of 1 to ERROR.AXI, bit cleared", which ``tb/pending`` holds open under 'tool:'. The run's figures are those of run 45: lookup latency 3 cycles, swap 4,154 cycles. The four 'tool:' rows therefore stay as they are, and the top is still not signed off at the release bars.

Run 48: coverage and mutants without meet seed 11
-------------------------------------------------

Sign-off's coverage and mutant checks need every run to pass with no mutant on, so runs 44 to 46 could not measure them at 1 GHz. ``make measure-without-meet`` (commit f341ef2) runs sign-off's own two checks on a copy of the design description without the meet run ("Project checks, Coverage and mutants without meet seed 11"). It is a measurement and signs nothing off. It took 10 minutes on 8 threads.

============================== ================== ===================== =======================
figure                         bar                3.0, without meet     2.2, every run (run 40)
============================== ================== ===================== =======================
lines                          at least 90%       99.5% (1,133/1,139)   100%
branches                       at least 90%       98.8% (515/521)       99.4%
mutants                        at least 85% of 30 28 of 30              29 of 30
mutants in control logic       at least 70% of 20 19 of 20              20 of 20
============================== ================== ===================== =======================

Both checks pass their bars without the meet run. The three branches missed beyond 2.2's are the error branches of the copy engine's read beats and write responses and the swap's wait after an error, which only the meet run's AXI4 error cases reach. The survivors are 17 (as in every release since 1.x), 108 (a load condition behind a gate whose enable holds the same term, so the change acts only in reset and scan) and 9 (the reset condition of ``u_slice0``'s epoch valid bits). "Project checks, Surviving mutants" gives each, with two scratch probes (not committed) in the project's simulator: a hand-written copy of 108 also passed the meet run, and one of 9 failed four runs, which was not followed up. A first run of the same sign-off command line, before the target was committed, gave the same figures.

``make signoff`` now runs the measurement after the burst cases, and CI does not.

Placed checks
-------------

``make -k checks-placed THREADS=4`` ran for the first time on a layout of release 3.0, at commit c2fa669 on the placed databases of run 45's sources. It fails, as it must before the tree: hold at FF is \-5.9 ps with ideal clocks before hold repair, and the clock check names the unbuffered clock net. Flat setup at SS is +58.4 ps in ``func``, +573.6 ps in ``shift`` and +83.5 ps across slice ports, and the four-state runs and the scan shift of every chain pass ("Project checks, Results").
