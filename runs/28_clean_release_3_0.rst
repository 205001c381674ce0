Run 45: clean release build of 3.0
==================================

Release 3.0 was built from a clean clone of commit 3424386 beside the project folder, with an empty build folder, by ``make signoff SIGNOFF_OPTIONS=--release THREADS=8``. The run took 67 minutes: layout of both levels to the hand-off views about 4, the slice's sign-off about 5, the top's 56 (DRC the longest) and the own checks the rest. The check and verdict lines are in ``runs/excerpts/release_3_0_run45.txt``. An earlier attempt at commit 5172f93 was cut off when the machine shut down, and its log and build folder were lost with it, so it is not counted.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppu (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
                not applicable: frozen, antenna, rebuilt, faults

The layout is that of run 44. Both routed DEFs equal, byte for byte, those of a second build of the same sources in the project folder, and ``record`` passed at both levels against ``runs/signoff.csv``, which holds run 44's figures: setup at SS +28.2 and +24.2 ps, hold at FF +17.7 and +10.6 ps, power 9.8 and 54.7 mW, IR drop 0.27% and 1.67%, 15,421 and 36,226 placed cells. Every own check passed with run 44's figures: flat timing (``func`` +10.9 ps at SS, +10.3 ps hold at FF; ``shift`` +344.0 ps), clock insertion 555.7 ps and skew 82.9 ps, the slice models within 1.6 ps, four-state outputs, scan shift through 57 and 8 chains, the floorplan and memory checks, the port budgets, the spare table (23.9 and 27.1 um) and the five burst cases. The figures of the own checks are in "Project checks, Results".

The top failed as run 44 did, through the run ``+test=meet +seed=11`` alone: ``bench`` (the RTL run), ``gatesim`` (the synthesized and routed netlists, from every start), and ``coverage`` and ``mutants``, which need every run to pass with no mutant on. ``--release`` allows nothing open, so the rows of ``tb/pending`` did not count.

Cause of the failing run
------------------------

Run 44's record put the failure down to the 4 ns register clock being exactly four core periods at 1,000 ps. Two scratch probes, not committed, found another cause. Each was a copy of the testbench outside the project that printed, for each of the 16 points of the sweep, the cycles of the error response, of the write's request and of its answer, and the bit read back, and then the register bridge's state in every cycle of the write. One ran in the project's simulator and one in Verilator 5.046, built as sign-off builds the bench.

In both simulators the error came 20, 19 and so on down to 5 cycles after the request, one cycle earlier at each point, so the sweep moves as it should at 1,000 ps. In the project's simulator the answer came 24 cycles after the request, the points from 5 to 8 cycles found the bit cleared and those from 9 to 20 found it set, and the run passed. In Verilator the answer came after 20 cycles and all 16 points found the bit set. Its bridge trace shows the port register ``port_request`` rising in the same cycle as ``reg_req``, one register clock (four core cycles) earlier than in the project's simulator, where it rises at the next register clock edge.

The testbench's task ``reg_request`` drives ``reg_we``, ``reg_addr``, ``reg_wdata`` and ``reg_req`` with nonblocking assignments after ``@(posedge reg_clk)``, in a process that an ``initial`` block starts. Verilator warns for each (``INITIALDLY``: "This will be executed as a blocking assignment"), 25 warnings in the top testbench, and the design's port register then takes the new value at the same edge. The language orders a nonblocking update after every process that the edge wakes, so the register takes it one edge later. With the request one register clock early, the write of 1 to ``ERROR.AXI`` clears only errors up to 4 cycles after the request, earlier than any point of the sweep, and "bit cleared" is never met. In release 2.2, at 1,111 ps, the same register clock was 3.6 core cycles and the run passed.

The testbench is locked, and the RTL is not changed to move a test's meeting, so the four rows of ``tb/pending`` now start with 'tool:' and name this cause (commit 4329e29). Their stand-in is ``make bench-meet``, which runs the same locked run at 1,000 ps in the project's simulator on the RTL, on the synthesized netlists and on the routed netlists of both levels, four-state from X. ``make bench-meet-demo`` makes the four assignments blocking in a copy of the testbench, and the RTL run then fails with sign-off's message. Both ran on this build after the run, at commit 4329e29, which changed no input of the layout:

::

   meet: PASS rtl      bit cleared: 4, bit left set: 12
   meet: PASS synth    bit cleared: 4, bit left set: 12
   meet: PASS final    bit cleared: 4, bit left set: 12
   demo meet_blocking  BENCH FAIL: never met: AXI4 error during a write of 1 to ERROR.AXI, bit cleared

No stand-in was made for the top's coverage and mutants. On the same RTL and testbench at 1,111 ps, release 2.2 had 100% of lines, 99.4% of branches, 29 of 30 and 20 of 20 mutants (run 40).

Run 46: the top with the pending rows
-------------------------------------

The top was then signed off once more on the release build, at commit 792c559 and without ``--release``, so that the rows of ``tb/pending`` count (``signoff run signoff/ppu.toml -j 4`` with its own output folder, 55 minutes). Every figure was again run 45's, and everything that failed stood under a 'tool:' row:

::

   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  gatesim      22 of 24 items passed
   SIGNOFF OPEN ppu (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
                not applicable: frozen, antenna, rebuilt, faults

CI trial
--------

A trial of ``.ci/run`` from a clean clone of commit 4329e29, with an empty build folder and an empty HOME, passed in 16 min 1 s. It is the first commit with the meet run in CI (``make bench-meet-rtl bench-meet-demo``), which passed and failed as it must, and the top's ``bench``, ``coverage`` and ``mutants`` stood open under the rows of ``tb/pending``. Its first minutes overlapped the end of run 45's own checks.

Lookup latency
--------------

The project's simulator fails the top's ``workload`` run at 1,000 ps on its lookup bound, with 5 cycles for one lookup the testbench counts as clean and 4 for another (run 44). A third scratch probe dumped the waveforms of both. Each lookup arrived on its link while a sample stood ahead of it: on link A at cycle 4,218 a sample for slice 3, whose ``smp_ready`` was low for two cycles, and on link C at cycle 3,244 a sample for slice 1, low for one. A link handles its requests in order, so the lookup reached its remap bank two and one cycles late, and the bank answered in its usual cycles. The testbench's filter of clean lookups looks at other lookups, the table and the responses, but not at samples held ahead on the same link. Sign-off's simulator measures 3 cycles in the same run. Why it meets no such case was not examined. The item stays open in the README.
