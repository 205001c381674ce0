Run 2: slice through routing and the whole sign-off
===================================================

The slice was taken through clock tree, repair, global and detailed routing, ECO, fill and GDS at commit a0634bb, and the whole sign-off was run on it with ``--record``. The verdict was SIGNOFF PASS (28 checks passed, the rest not applicable), and its figures are in ``runs/signoff.csv``. An earlier whole run on the same layout before the port buffers were added failed only ``electrical`` (15 input ports met logic with no buffer) and ``record``.

The slice's tree was built at the slice with a bounded skew and clock wires estimated on M5, and each SRAM got a leaf buffer of its own after the tree. Insertion at the slice pin is 136 ps at SS (plan: about 250 ps), skew 11.8 ps.

=============================== =========================
figure                          sign-off, commit a0634bb
=============================== =========================
setup slack, func, SS           +78.7 ps
hold slack, func, FF            +10.0 ps
router violations               0
DRC (judged rules)              0
placed cells                    14,433
cell area                       2,199.3 um2
die                             117.288 x 84.24 um
power (workload)                25.8 mW, of which SRAMs 20.5 mW
static IR drop                  0.46% (limit 1%)
coverage, lines and branches    100%, 100%
mutants                         30 of 30, 20 of 20
=============================== =========================

Lines of the report are kept in ``runs/excerpts/ppu_slice_signoff_a0634bb.txt``. The SRAMs have only a typical timing view, so the paths that touch them and their power are estimates.
