Run 37: clean release of 2.1
============================

Release 2.1 was rebuilt from a clean clone of commit d9f2ac8, beside the project's folder so that ``lock`` applies, with ``build`` a link to an empty folder: ``make signoff SIGNOFF_OPTIONS=--release THREADS=8``, then ``make handoff THREADS=8``. The run took 63 minutes, and ``make spare-table`` followed in the same clone. The verdict and check lines are in ``runs/excerpts/release_2_1_run37.txt``.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff: PASS ppu_slice outline 78.192 x 124.740 um and pins as released
   handoff: PASS ppu outline 348.408 x 217.620 um and pins as released
   spares: PASS ppu_slice 8 islands, 168 spare cells, ... farthest cell 24.3 um from a spare (XOR2)
   spares: PASS ppu 73 islands, 1533 spare cells, ... farthest cell 27.4 um from a spare (XOR2), 7 islands near u_swap.u_copy.*

Both levels passed at the release bars, ``lock``, ``record`` and ``levels`` included, and every own check passed: flat timing, the clock through the gates, the slice models, the four-state runs, scan shift with the spare and synchronizer counts, the floorplans, the macros and the slice port budgets. The routed DEFs of both levels equal those of run 36 byte for byte, and the spare tables equal those in the specification. The GDS files differ only in their header's date.

================================= ============ ============ ============ ============
figure                            slice 2.0    slice 2.1    top 2.0      top 2.1
================================= ============ ============ ============ ============
setup at SS (sign-off)            +8.6 ps      +19.6 ps     +24.6 ps     +36.1 ps
worst from ``rst_n`` at SS        +8.6 ps      +32.9 ps     \-           \-
hold, worst corner (sign-off)     +7.9 ps      +14.2 ps     +9.8 ps      +8.2 ps
flat setup at SS, ``func``        \-           \-           +17.5 ps     +17.6 ps
clock insertion, skew at SS       \-           \-           535.9, 65.0  532.0, 73.7
                                                            ps           ps
power at TT                       8.9 mW       8.9 mW       49.2 mW      49.8 mW
islands, spare cells              none         8, 168       none         73, 1,533
================================= ============ ============ ============ ============

A trial of ``.ci/run`` from a clean clone of commit b0122c2 with an empty HOME passed in 18 min 20 s. Not run in this clone: ``make check-demos``, which passed on the same layout in the working build, ``make checks-placed`` and the Murphi models.
