Run 44: first sign-off of release 3.0
=====================================

Both levels of commit 1957222, as routed in run 43, were signed off in full with ``--record`` (``tb/pending`` as in commit 0873773), and then the own checks and the burst cases ran on the same build (``make checks check-floorplan check-macros check-budgets spare-table burst-cases``). The verdicts:

::

   SIGNOFF PASS ppu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ppu (not signed off): 25 passed; failed: coverage, mutants, gatesim; open: bench;
                not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top that judges the layout passed: slack, electrical, clocks, corners, parasitics, crossings, equivalence, DRC, LVS, IR drop, power, placement, routing, macros, levels and the goals. What failed is one run of the locked testbench. ``+test=meet +seed=11`` sweeps a write of 1 to ``ERROR.AXI`` across a copy's error response and must see both outcomes. At 1,000 ps the 4 ns register clock is exactly four core periods, so every write lands at one phase of the register clock, and in sign-off's simulator no error fell between a write's request and its answer:

::

   OPEN  bench    fail run/test=meet,seed=11: BENCH FAIL: never met: AXI4 error during a write of 1 to ERROR.AXI, bit cleared
   FAIL  gatesim  fail synth/test=meet,seed=11 and final/test=meet,seed=11, the same line, from seed1, seed2, seed3, ones
   ERROR coverage run test=meet,seed=11 of ppu_tb does not pass
   ERROR mutants  with no mutant on, run test=meet,seed=11 of ppu_tb does not pass on the RTL as Yosys reads it

The project's simulator runs the same test to BENCH PASS at 1,000 ps and at 1,111 ps, and at 1,111 ps sign-off's simulator passed it in release 2.2 with the same RTL. Coverage and mutants need every run to pass, so they could not be measured at 1 GHz. The testbench is locked for this release, and the seed of a failing run is not changed, so the four items were added to ``tb/pending`` with this reason (commit d3b44ab), and the top stays not signed off at the release bars.

The project's simulator also showed a weakness that sign-off does not. In the top's ``workload`` run it measures a lookup latency of 5 cycles at 1,000 ps, over the bound of 4, and 4 cycles at 1,111 ps. Sign-off's simulator measures 3 cycles at 1,000 ps and 4 at 1,111 ps (release 2.2). A scratch copy of the monitor that printed every lookup counted as free of contention found 2,680 of 2,682 at 3 cycles, one at 4 (cycle 3,244) and one at 5 (cycle 4,218), both early in the run, and at 1,111 ps a single one at 4. The lookup path is 2.2's, so a few lookups that the testbench's filter takes as clean meet some contention. Which one was not found.

Own checks, all passed:

::

   flat: PASS func (worst setup +10.9 ps at SS, hold +10.3 ps at FF), PASS shift (+344.0 ps, +10.3 ps)
   clock: PASS insertion 555.7 ps, skew 82.9 ps (ppu flat, extracted parasitics, clock tree)
   boundary: 26 groups compared, largest difference -1.6 ps (ss setup, crd output)
   xcheck: PASS ppu_slice, 9 control outputs known in 142 cycles; PASS ppu, 15 in 5678 cycles
   scan: PASS ppu_slice, 8 chains, 2863 flops; PASS ppu, 57 chains, 20881 flops
   ok   budgets: every slice port path's top share lies within its budget
   spares: PASS ppu_slice 8 islands, farthest cell 23.9 um; PASS ppu 73 islands, farthest cell 27.1 um
   bursts: PASS burst_short, burst_one, burst_long, burst_no_limit, burst_limit_write

======================================= ================= ================= ================= =================
figure                                  slice 2.2 (40)    slice 3.0         top 2.2 (40)      top 3.0
======================================= ================= ================= ================= =================
period                                  1,111 ps          1,000 ps          1,111 ps          1,000 ps
setup at SS, ``func``                   +19.6 ps          +28.2 ps          +36.1 ps          +24.2 ps
hold at FF                              +14.2 ps          +17.7 ps          +8.2 ps           +10.6 ps
setup at SS, ``shift``                  \-                +5,584.7 ps       +423.4 ps         +356.1 ps
clock at the port registers, SS         149.2 ps          156.7 ps          448.2 ps          466.4 ps
power at TT                             8.9 mW            9.8 mW            49.8 mW           54.7 mW
static IR drop                          0.35%             0.27%             1.53%             1.67%
placed cells, SLVT share                15,084, 2.7%      15,421, 2.2%      35,656, 4.1%      36,226, 6.0%
synthesized cells                       12,679            12,682            21,874            22,067
======================================= ================= ================= ================= =================

The slice's bench figures are unchanged: sample latency 5 cycles, 1,000 and 501 samples per 1,000 cycles, with coverage of 100% of lines and branches and every drawn mutant caught. The top's swap takes 4,154 cycles and the lookup 3 (sign-off's bench). ``make model`` ran on the same sources: the 49 model tests and both Murphi models passed, and each planted fault was caught.

Not run here: ``make checks-placed``.

Correction (run 45): the cause given above is wrong. Sign-off's simulator executes the testbench's nonblocking drive of the register port as blocking assignments, so the design takes each register request one register clock early, and at 1,000 ps the write then clears only errors earlier than the sweep's first point. The clock ratio is not the cause: the sweep moves one cycle a point in both simulators. The slow lookups of the project's simulator waited behind a sample held ahead of them in their link. Both findings are in ``runs/28_clean_release_3_0.rst``. The verdict above is FAIL, with ``bench`` open under the one row that ``tb/pending`` then held.
