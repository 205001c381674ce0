Runs 71 to 75: the insertion limit met, CI's budget check on the hand-off views, and mutant 17 caught
=====================================================================================================

Run 69, the release build of the repaired top, left two misses of the own checks. The clock check read 610.0 ps of insertion at SS at a counter SRAM of ``u_slice2`` against the limit of 600 ps, and CI's slice port budget check failed on CI's own placement of the top. Sign-off's mutant draw of the top also kept its survivor, mutant 17. Check and verdict lines are in ``runs/excerpts/release_3_0_runs71_75.txt``.

Run 71: the slices balanced by their latest sink
-------------------------------------------------

The top's tree brings every branch to the latest one with delay cells ("Umatilla-PPU specification, Clock tree"). A slice pin counted with its slice's own tree at the midpoint of the slow model's earliest and latest register (154.9 ps), so each slice's registers were balanced to the band's mean, and its latest memories came about 20 ps after the band's latest register. In run 69 the latest sinks of the four slices read 596.4 to 610.0 ps and the top's 588.2 ps. The insertion limit binds at those memories, so a slice pin now counts with its slice's tree up to its latest sink (174.4 ps, commit 2a51c73). Each slice pin took one delay cell less, and the pins moved about 20 ps earlier.

Run 71 copied run 69's build folder and ran ``make handoff THREADS=8``, which redid the top from its clock tree stage in 4 minutes. The slice and the top's placement are unchanged, so the port budgets read as before.

=================================== ================ ================
figure                              run 69           run 71
=================================== ================ ================
insertion at SS, latest sink        610.0 ps         591.0 ps
skew at SS                          64.7 ps          46.1 ps
latest sink, top / ``u_slice2``     588.2 / 610.0 ps 588.6 / 591.0 ps
sign-off setup at SS                +11.7 ps         +12.1 ps
sign-off hold at FF                 +8.7 ps          +10.1 ps
flat setup at SS / hold at FF       +11.4 / +3.0 ps  +15.8 / +2.1 ps
flat, across slice ports, SS setup  +139.0 ps        +62.5 ps
=================================== ================ ================

The setup path across the slice ports that lost most runs from ``u_slice3``'s ``cnd_valid`` to the epoch counter ``u_epoch.remaining``. Its launch moved 21 ps earlier, but its part in the top came out of the repairs after the tree 99 ps longer (669 ps against 570 ps). The cause was not traced, and the path keeps +62.5 ps. Sign-off's ``slack`` and ``electrical`` passed (``--only slack,electrical``, 2 minutes), and so did every own check of ``make checks``.

``make -k checks-placed`` ran on the same placed databases and fails, as it must before the tree and hold repair: hold at FF \-22.1 ps in ``func`` and \-6.5 ps in ``shift``, and the clock check on the unbuffered clock net. Setup at SS was +6.1 ps. ``make model`` ran after the Debian package rumur was installed: the 49 model tests passed, ``swap_protocol`` explored 4,868,247 states and ``remap_bank`` 274,101 without an error, and each of the five broken variants failed with its expected message.

Run 72: a test for mutant 17
----------------------------

Mutant 17 resets ``u_slice3.u_epoch.state`` to DRAIN. The locked testbench sees the slices only through the top's ports, where an ``epo_done`` outside a readout is ignored, so it cannot see the mutant. The own testbench's new test ``epoch_done_unrequested`` holds every ``epo_done`` of each slice to a request of the top's epoch control ("Project checks, Own testbench"). On a copy of the RTL outside the repository, with only ``u_slice3`` mutated, it failed after the power-up reset and after each of its eight core resets, 9 faults in all:

::

   BENCH FAIL: epoch_done_unrequested: power-up reset: u_slice3 raised epo_done at clk edge 5 after rst_n rose, with no epo_req outstanding

The two other tests passed on that copy, and all three passed on the RTL in ``make own-bench``. Sign-off's draw still counts mutant 17 as a survivor, since its locked bench is unchanged.

Run 73: the release build
-------------------------

``make signoff SIGNOFF_OPTIONS=--release THREADS=8`` ran in a clean clone of commit 3e20228 with an empty build folder, in 81 minutes, beside run 74. The top's routed DEF equals run 71's byte for byte, and the slice's that of release 3.0's first layout.

- ``ppu_slice``: SIGNOFF PASS, 29 checks passed.
- ``ppu``: SIGNOFF PASS, 30 checks passed, ``record`` among them. Setup at SS +12.1 ps, hold at FF +10.1 ps, IR drop 1.73% on VDD and 1.53% on VSS, power 54.9 mW, lines 100%, branches 99.6%, mutants 29 of 30 and 20 of 20 (survivor 17), bench 16 of 16 with a lookup latency of 3 cycles and a swap of 4,154 cycles, gate-level runs 24 of 24, port registers within 16.2 ps of their mean at SS.
- Own checks: all passed. Clock insertion 591.0 ps and skew 46.1 ps at SS, flat timing as in run 71, the slice models within 1.6 ps of flat timing, port budgets, four-state outputs, scan shift, floorplan and scan, the spare table, the own testbench (the two tests of that commit) and the burst cases.

``runs/signoff.csv`` now holds run 73's figures of both levels (``scripts/record_figures.py``).

Run 74: CI on the slice's hand-off views
----------------------------------------

CI had placed the top on views of the placed slice, which have ideal clocks inside. The top's placement then saw the slice port paths with over 200 ps of slack (``u_slice0/cnd_key[5]`` 271 ps, ``crd_page[3]`` 217 ps), left them long, and the budget check failed on a placement that the full flow never makes (run 70). The slice's full layout takes about a minute, so CI now builds the slice's hand-off and places the top on it, as the full flow does (commit efdf6b0). ``.ci/run`` from a clean clone of commit bcc355a with an empty HOME passed in 25 minutes: the budget check read ``cnd_key`` at 412.2 ps against 500 ps and ``crd_page`` at 461.1 ps against 520 ps, the same figures as the full flow's placement, and the top's bench (16 of 16), coverage and mutants, the own testbench with its three tests and the burst cases passed.

Run 75 repeated ``.ci/run`` in the same way on commit 86f790b, which adds the records of runs 71 to 74 and the ECO files in ``eco/``, and passed in 28 minutes with the same results.

What was not run
----------------

The own testbench runs on the RTL only. The release build ran the own testbench of its commit, without ``epoch_done_unrequested``, which runs 72 and 74 ran. The slice was not laid out again.
