Runs 12 and 13: a remap bank clocked behind a clock gate
========================================================

The whole sign-off of the top on the run 11 layout failed ``equiv``, ``rtl`` and ``gatesim``, and could not run ``power`` and ``ir``, whose workload failed on the final netlist::

    FAIL  equiv        5 of 6 items passed, 455 s
            fail macros: 1 of 1042 macro inputs differ from the synthesised netlist: u_table.g_bank[0].u_bank.u_sram.u_macro/clk
    ERROR power        0 of 1 items passed, 479 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL: TABLE_DATA reads 00000000, expected 00000004 (cycle 751, 835414)
    FAIL  gatesim      12 of 24 items passed, 718 s

The flow disconnects the SRAM clock pins before the tree is built and afterwards hangs each on a buffer of its own, fed from the net that feeds the nearest leaf buffer of the band's tree. It took any clock buffer that drove registers as a leaf, and those behind the top's clock gates are such buffers too. In this layout the nearest one to remap bank 0 was a leaf of a gated branch (``clkbuf_leaf_32__10213_``), so the bank was clocked only while that gate was on, and lookups of its pages read zeros. The earlier layouts had happened to find ungated leaves. No project check looks at the SRAM clock connections, and the flat timing and clock checks passed, because the gated branch is a valid clock.

The leaves are now found by following the band's tree from its root through buffers only, which finds 225 (``flow/ppu/clock.tcl``). All six memories of the top hang on leaves of ``clock_band_net``. The run was stopped after ``gatesim``, and its report lines are in ``runs/excerpts/ppu_signoff_run12_gated_memory_clock.txt``.

============================== ================= =================
figure                         run 12            run 13
============================== ================= =================
bank 0 SRAM clock fed from     gated leaf        band leaf
setup at SS, flow              +35.5 ps          +78.0 ps
hold at FF, flow               +9.2 ps           +7.5 ps
sign-off equiv, rtl, gatesim   fail              pass (run 14)
============================== ================= =================

Run 14 is the whole sign-off of the run 13 layout with ``--record``, which gave SIGNOFF PASS with the slice's passing run of the same slice layout (run 11). Its report lines are in ``runs/excerpts/ppu_signoff_472fa66.txt``.

=============================== =========================
figure                          sign-off, commit 472fa66
=============================== =========================
setup slack, func, SS           +82.0 ps
setup slack, shift, SS          +606.3 ps
hold slack, FF                  +8.0 ps
mean clk arrival, port flops    334.0 ps at SS
router violations, DRC          0, 0
placed cells of the top         31,696
cells over all levels           74,213 (sign-off's count)
power (workload)                131.5 mW, of which SRAMs 118.9 mW
static IR drop                  1.81% (limit 2%)
=============================== =========================
