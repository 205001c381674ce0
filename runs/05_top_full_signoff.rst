Run 5: whole sign-off of the top
================================

The top's layout of commit b850e2b, with the slice's routed views and the slice's passing run of commit a0634bb, went through the whole sign-off twice. The first run passed 29 checks and failed only ``record``, because ``runs/signoff.csv`` had no row for the top yet. The second, with ``--record``, gave SIGNOFF PASS and wrote the row.

=============================== =========================
figure                          sign-off, commit b850e2b
=============================== =========================
setup slack, func, SS           +79.9 ps
setup slack, shift, SS          +528.9 ps
hold slack, FF                  +8.4 ps
mean clk arrival, port flops    343.7 ps at SS
router violations, DRC          0, 0
placed cells of the top         31,095
cells over all levels           73,675 (sign-off's count)
power (workload)                131.2 mW, of which SRAMs 118.8 mW
static IR drop                  1.77% (limit 2%)
coverage, lines and branches    100%, 100%
mutants                         28 of 30, 19 of 20
=============================== =========================

The three mutants that survive (a reset state constant in the slice's epoch control, the release of the register reset synchronizer one ``reg_clk`` edge earlier, and a register-file accept condition) are judged equivalent at the ports or not observable without a stated release latency, and are left as they are. DRC ran on a sample of the die's windows, as sign-off chooses them. Lines of the report are in ``runs/excerpts/ppu_signoff_b850e2b.txt``. Power, IR drop and the paths that touch the SRAMs rest on their typical-only views and are estimates.
