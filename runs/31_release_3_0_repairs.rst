Runs 50 to 69: the port repairs of release 3.0 and the top closed against the neighbours' clock
===============================================================================================

Release 3.0 had three faults at its ports and one eased check. A core reset left every link ready and valid, every AXI4 valid and ready and ``reg_ack`` high until the next edge. A lookup taken behind a sample that waited for its slice missed the 4-cycle bound. The constraints counted the link and AXI4 delays from the block's own mean clock arrival instead of the neighbours' 600 ps. And the top's coverage and mutants could not fail in CI, because the locked testbench's register port drive failed in sign-off's simulator. The lock was copied again with that drive moved to the falling edge of ``reg_clk``, and ``tb/pending`` holds no row of sign-off's checks. Check and verdict lines are in ``runs/excerpts/release_3_0_runs50_69.txt``.

Runs 50 and 51: the own testbench and the mended RTL
-----------------------------------------------------

``make own-bench`` runs the project's own top testbench (``tests/top/``, "Project checks, Own testbench"). On the RTL of commit 503ca98 both of its tests failed:

::

   BENCH FAIL: reset_edge: 87 faults, first: register port reset 1, 0.35 ns after a reg_clk edge: reg_ack high at reg_clk edge 1 after reg_rst_n fell, with reg_req 1
   BENCH FAIL: reset_edge: core reset 1, 0.30 ns after a clk edge: link A took request 4048c408 at clk edge 1 after rst_n fell
   BENCH FAIL: reset_edge: core reset 1, 0.30 ns after a clk edge: axi_arvalid high at clk edge 1 after rst_n fell
   BENCH FAIL: lookup_behind_samples: trial 4: lookup of page 02a6 with 4 samples ahead on link A, rsp_valid rose 10 cycles after its acceptance, bound 4

Every one of the 87 faults came at the first edge after an assertion: 17 link requests taken, 14 responses passed, ``axi_rready``, ``axi_bready`` and ``axi_wvalid`` high in all ten core resets, ``reg_ack`` high in all twenty resets. The lookup latency reached 6 cycles with 3 samples ahead and 10 with 4 to 8. With the flops behind those outputs cleared asynchronously (commit 8755d92) and the link's two queues (commit 28cee1f) both tests pass, at 3 cycles for every count of samples ahead.

Run 51 judged the mended RTL with the new lock by sign-off 1.6d (``--only design,bench`` and ``--only coverage,mutants``, 4 threads each). All 16 bench items passed, the meet run included, with a lookup latency of 3 cycles and a swap of 4,154 cycles. Coverage passed, and mutants passed with 29 of 30 and 20 of 20; the one survivor is 17, the reset value of ``u_slice3.u_epoch.state``, as in every release since 1.x.

Run 52: the 3.0 layout against the neighbours' clock
-----------------------------------------------------

The layout of commit 503ca98, rebuilt for this run, was timed with the new constraints in one session per corner, as sign-off times it. The lead of the neighbours over the port registers' mean arrival was 133.2 ps at SS and 80.1 ps at FF.

====================================== ================= ===================== =====================
class                                  SS setup          SS hold               FF hold
====================================== ================= ===================== =====================
link inputs                            \-101.6 ps, 102   met                   met
ready inputs                           \-114.9 ps, 389   met                   met
AXI4 inputs                            \-45.7 ps, 9      met                   met
link outputs                           +74.9 ps          \-52.4 ps, 92         \-43.5 ps, 116
AXI4 outputs                           +137.2 ps         \-51.1 ps, 122        \-47.5 ps, 321
====================================== ================= ===================== =====================

The counts are failing endpoints. The link inputs of C and D ran 137 um up their channel through slow buffers, and a hold buffer sat on every input.

Runs 53 to 60: closing the top
------------------------------

Each run laid out the top from synthesis on 7 or 8 threads (about 6 minutes), and each change came from the path reports of the run before. The slice's RTL and settings did not change, and its routed DEF stayed equal byte for byte to release 3.0's.

=== ============================================================== ================ ============================== ==============
run change                                                         flow, SS setup   worst at SS, one corner        sign-off slack
=== ============================================================== ================ ============================== ==============
53  the mends and the new constraints, outputs held to the larger  \-72.5 ps at     outputs' setup \-72.2 ps: hold \-
    lead in sessions with both corners                             repair, stopped  cells for 137 ps at FF
54  the FF lead for outputs in such sessions, the ready select     \-54.4 ps        267 endpoints, \-54.9 ps,       \-
                                                                                    ``lnk_a_rsp_ready``
55  the two longest hold cells left out, 20 ps setup margin        \-52.0 ps        316 endpoints, lead 145 ps     \-
    before routing
56  two delay cells at the clock root                              \-7.4 ps         1 endpoint, \-6.2 ps           \-7.7 ps, 6
57  the queue's head read from its slot                            \-25.2 ps, ECO   \-                              \-
                                                                   not routed
                                                                   clean, stopped
58  run 56 with the layout tool's routed rounds in the ECO stage   +0.8 ps          \-                              \-1.4 ps, 2
59  the rounds with ``-all_gains``                                 +0.8 ps          \-                              \-
60  one hold buffer taken out on each late path, 97 in all         +4.0 ps          \-                              +6.3 ps
=== ============================================================== ================ ============================== ==============

Three causes showed in the path reports. The port registers are clocked well ahead of the neighbours (lead 131 ps at SS in run 54), so the inputs had about 180 ps inside the block. Hold repair, which must hold the inputs from a minimum delay of 0 ps and the outputs for the lead, put its two longest cells (``HB3xp67`` and ``HB4xp67``, up to 114 ps at SS) on port paths, and overshot their window: one input of link A held by 30 ps at FF and missed setup by 21 ps. And the ready inputs passed through the queue's enable logic, five gates deep, ahead of the output register's select.

Run 56 put two delay cells ahead of the clock trunk. Every branch moved about 57 ps later together, the lead fell to 92 ps at SS and 63 ps at FF, and the flat clock check read 589.4 ps of insertion (532.2 ps before) against the limit of 600 ps. This closed all but one endpoint. Run 57 read the queue's head from its slot to keep the output register off its own enable, but the wider read muxes cost more than they gained and left routing markers over the swap buffer, so it was stopped and taken back. Runs 58 and 59 added the layout tool's routed repair in rounds, which reached +0.8 ps in the flow's extraction and \-1.4 ps in sign-off's on ``lnk_c_rsp_ready``. That path still held a hold buffer whose hold slack at FF was 47.6 ps, so run 60 took out one such buffer on each late path whose hold slack keeps the margin without it, 97 in all, and routed their nets again.

Run 60's own checks all passed (``make -k checks check-floorplan check-macros check-budgets spare-table``):

::

   flat: func ss setup: worst 4.1 ps, total negative 0.0 ps (extracted parasitics)
   flat: func ff hold: worst 6.8 ps, total negative 0.0 ps (extracted parasitics)
   clock: PASS insertion 589.4 ps, skew 59.6 ps (ppu flat, extracted parasitics, clock tree)
   scan: PASS ppu, 57 chains shifted in and out, 20867 flops in them, 12 synchronizer stages, 14 asynchronously reset flops and 210 spare flops outside the chains
   xcheck: PASS ppu, 15 control outputs known in 5678 cycles from reset
   ok   budgets: every slice port path's top share lies within its budget

Sign-off's ``--only slack,electrical`` on run 60 passed, with +6.3 ps of setup at SS and +6.6 ps of hold at FF.

Run 61: the first full sign-off, and the static drop
-----------------------------------------------------

Sign-off 1.6d judged run 60's layout in full (``signoff run signoff/ppu.toml --record``, 4 threads, 78 minutes), and the slice again. Every check of the top passed, bench, gate-level runs, coverage and mutants with all twelve runs among them, apart from power, IR drop, levels and goals, which need the slice's own sign-off report and ran again once it stood (9 minutes). Power was 55.0 mW, and the static drop failed: 2.10% on VDD and 2.42% on VSS against the top's 2%, at the north end of the AXI4 strip on the west edge, the point of the die farthest from a ground strap. The cell area had moved by 2.9% from run 44's, beyond the record's 2%, so the figures were recorded.

The corner (12 um by 22 um) held 183 of the 256 registers of the AXI4 read data, which load in every cycle and drew 0.30 mW of its 0.84 mW, beside their input, hold and repair buffers. The grid is release 1.0's and was kept.

Runs 62 to 69: the drop
-----------------------

=== ================================================================================================ ==================== ========================================
run change                                                                                           SS setup, FF hold    outcome
=== ================================================================================================ ==================== ========================================
62  one more M5 strap pair beside the west edge                                                      +3.6 ps / +10.4 ps   ``make handoff`` failed, since the grid table differs from the release's; taken back
63  the two longest hold cells allowed again                                                         \-3.7 ps / -12.5 ps  taken back
64  a placement blockage at 40% density over the corner                                              \-                   detailed placement failed its check; taken back
65  no setup margin before routing                                                                   \-5.2 ps / +10.3 ps  sign-off -4.6 ps, VSS drop 2.50%
66  the margin before the first repair alone                                                         \-1.8 ps / +2.6 ps   sign-off -7.4 ps, VSS drop 2.46%
67  run 65 with the read data registers padded by 4 sites and two passes of hold buffer trimming     +11.5 ps / +9.8 ps   sign-off +11.7 ps and hold +8.7 ps, drops 1.75% and 1.51%
68  the same padded by 8 sites                                                                       \-15.4 ps / +8.5 ps  taken back
69  the clean release build of commit b53bedf, with run 67's settings                                +11.5 ps / +9.8 ps          ``ppu`` fails ``record`` alone
=== ================================================================================================ ==================== ========================================

The margin before routing had put about 600 load buffers into the corner at global routing, and taking it out removed them but left the drop, since the registers and their hold buffers stayed. Padding the read data registers spread them along the strip and took the drop under the limit, and the second pass of trimming kept setup. The power and IR figures of runs 65 to 67 in their own worktrees counted the slices by their Liberty power alone, since the slice's report there was not taken. The drop at the corner moved by 0.04% between runs with and without the slices' own figures (runs 65 and 66).

Run 69: the clean release build
-------------------------------

``make signoff SIGNOFF_OPTIONS=--release THREADS=8`` ran in a clean clone of commit b53bedf with an empty build folder, in 79 minutes, beside the CI trial of run 70. The top's routed DEF equals run 67's byte for byte, and the slice's that of release 3.0's first layout.

- ``ppu_slice``: SIGNOFF PASS, 29 checks passed.
- ``ppu``: SIGNOFF FAIL, 29 checks passed and ``record`` failed. Setup at SS +11.7 ps, hold at FF +8.7 ps, IR drop 1.75% on VDD and 1.51% on VSS, power 54.9 mW, lines 100%, branches 99.6%, mutants 29 of 30 and 20 of 20 (survivor 17), bench 16 of 16 with a lookup latency of 3 cycles and a swap of 4,154 cycles, gate-level runs 24 of 24. The record held run 61's cell area (6,036.9 um2) and wire length (359,347 um), and run 69 read 5,907.0 um2 and 351,209 um, 2.1% and 2.3% away where 2% is allowed. These two figures were recorded afterwards from run 69's build (``--record --only placement,routing``), and the build was not repeated.
- Own checks: the clock check failed, with 610.0 ps of insertion at SS at a counter SRAM of ``u_slice2`` against 600 ps. On run 60's layout it read 589.4 ps. The padding of run 67 moved the top's latest branch, to which the tree balances every branch, about 20 ps later, and the slices with it. Run 67 had been judged by sign-off's checks alone, so this was found only in the release build. Flat timing (+11.4 ps setup, +3.0 ps hold at FF), the slice models, port budgets, four-state outputs, scan shift, floorplan and scan, the spare table, the own testbench and the burst cases passed.

Run 70: CI
----------

``.ci/run`` from a clean clone of commit b53bedf with an empty build folder and an empty HOME, beside run 69, failed after 26 minutes in one place: its check of the slice port budgets on CI's own placement of the top, made with the placed slice's views, read the top's share of ``u_slice0``'s ``cnd_key`` at 61% of the period against a budget of 50%, and of ``crd_page`` at 63% against 52%. On the layout of runs 67 and 69 the same check passes (``cnd_key`` at 52%), and CI's placement at commit 72c05fd, before the padding, passed it too (``cnd_key`` at 49%). Everything else in CI passed, the top's bench (16 of 16), coverage and mutants among them.

What was not run
----------------

No layout was tried with the neighbours balanced by a branch of the tree for the port registers alone, since the internal paths from the port registers, the lookup path above all, would lose what the inputs gain. The slice was not laid out again. ``make checks-placed`` and ``make model`` were not run for these changes.
