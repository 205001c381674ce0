Run 49: clean release build of 3.0 with the measurement of coverage and mutants
================================================================================

Release 3.0 was built again from a clean clone of commit 7fbf530 beside the project folder, with an empty build folder, by ``make signoff SIGNOFF_OPTIONS=--release THREADS=8``, which now ends with ``make measure-without-meet``. Sign-off was version 1.6d, as in runs 45 to 48. The run took 69 minutes 38 seconds. Its check and verdict lines are in ``runs/excerpts/release_3_0_run49.txt``.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppu (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
                not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PARTIAL ppu_without_meet (not signed off): 2 passed (coverage, mutants)

No input of the layout changed after commit 3424386, and both routed DEFs equal, byte for byte, those of run 45's sources in the project folder. Every sign-off figure equals run 45's: setup at SS +28.2 and +24.2 ps, hold at FF +17.7 and +10.6 ps, power 9.8 and 54.7 mW, 15,421 and 36,226 placed cells, and ``record`` passed at both levels. The top failed as in run 45, through the run ``+test=meet +seed=11`` alone, whose rows in ``tb/pending`` start with 'tool:' and which ``--release`` does not allow.

Every own check passed with run 45's figures: flat timing (``func`` +10.9 ps at SS and +10.3 ps hold at FF, ``shift`` +344.0 ps), clock insertion 555.7 ps and skew 82.9 ps, four-state outputs, scan shift through 8 and 57 chains, the floorplan and memory checks, the port budgets, the spare table (23.9 and 27.1 um), the five burst cases, and the meet run on the RTL and both netlists in the project's simulator, with its demonstration failing as it must. ``make handoff`` found the outlines and pins as released.

The measurement of the top's coverage and mutants without the meet run gave run 48's figures: 99.5% of lines, 98.8% of branches, 28 of 30 mutants and 19 of 20 in control logic, with survivors 9, 17 and 108 ("Project checks, Coverage and mutants without meet seed 11").

The make target ended with status 2, because the top's sign-off failed; nothing else failed.

CI trial
--------

A trial of ``.ci/run`` from a clean clone of commit 7009563, with an empty build folder and an empty HOME, passed in 13 min 46 s. The top's ``bench``, ``coverage`` and ``mutants`` stood open under the rows of ``tb/pending``, and the meet run on the RTL passed, with its demonstration failing as it must. CI does not run the measurement without the meet run.
