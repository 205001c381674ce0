Run 36: first sign-off of release 2.1
=====================================

The layout of commit 3080ffd (run 35) was signed off level by level, first each into a folder of its own, and then by ``make signoff SIGNOFF_OPTIONS=--record THREADS=8``, which wrote the figures of release 2.1 into ``runs/signoff.csv`` (commit d9f2ac8). The verdicts are in ``runs/excerpts/first_signoff_2_1_run36.txt``.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL ppu (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ppu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ppu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first run failed ``levels`` and ``record`` only because the slice had been signed off into a folder of its own, where the top's configuration does not look for it. Without the slice's run the top's power held its own cells alone (14.0 mW), and its cell area had grown by 5% with the spares, against release 2.0's recorded figures. The run by ``make signoff`` passed at both levels, and every own check passed on the same build, the spare check and the scan check's new count included. ``equiv`` and ``rtl`` passed with the spare cells in the netlists, and no configuration entry was needed for them.

The slice's reset margin was read from sign-off's setup report at SS. In release 2.0 the worst path was from ``rst_n`` to the gate of epoch-valid group 14 at +8.6 ps. In release 2.1 the worst path from ``rst_n`` ends at the candidate list's gate at +32.9 ps, and the slice's worst path is from ``smp_valid`` to the input queue's ready register at +19.6 ps.

================================= ============ ============ ============ ============
figure                            slice 2.0    slice 2.1    top 2.0      top 2.1
================================= ============ ============ ============ ============
setup at SS (sign-off)            +8.6 ps      +19.6 ps     +24.6 ps     +36.1 ps
worst from ``rst_n`` at SS        +8.6 ps      +32.9 ps     \-           \-
hold, worst corner (sign-off)     +7.9 ps      +14.2 ps     +9.8 ps      +8.2 ps
static IR drop                    0.38%        0.35%        1.64%        1.53%
power at TT                       8.9 mW       8.9 mW       49.2 mW      49.8 mW
spare cells' power                \-           0.02 mW      \-           0.16 mW
cell area                         2,205.5 um2  2,235.0 um2  5,579.6 um2  5,858.0 um2
wire length                       122,369 um   123,905 um   341,795 um   347,697 um
synthesized cells                 12,679       12,679       21,817       21,874
================================= ============ ============ ============ ============

The top's hold margin at FF fell by 1.6 ps, on the register port's write data (``reg_wdata[8]``), which is a port path that the spares do not touch. The top's synthesis took 57 cells more than in 2.0, since it reads the slice's new timing views. Not run here: ``make checks-placed`` and the Murphi models.
