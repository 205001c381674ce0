Run 30: clean rebuild and release sign-off of release 1.1
==========================================================

``make signoff SIGNOFF_OPTIONS=--release`` ran from a clean clone of commit 3246320 with an empty build folder and a pinned thread count, followed by ``make handoff``. It took 94 min 54 s. It rebuilt both 1.0 levels from synthesis to GDS, applied the ECO 1 patch to a copy and synthesized it, ran the ECO stage on the routed 1.0 top, and wrote the hand-off views of release 1.1 and of release 1.0. It then held ``ppu_slice``, ``ppu`` and ``ppu_eco1`` to the release bars, one whole run at a time, and ran the own checks on the 1.0 top and on the ECO top. ``make handoff`` afterwards found every view up to date. The verdicts and the own checks' verdict lines are in ``runs/excerpts/release_1_1_run30.txt``:

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ppu_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The 1.0 figures equal those of run 27, which answers review case E4: the ECO's synthesis and stage write only under ``build/ppu_eco1``, and the 1.0 netlist and database came out unchanged. The ECO top's figures equal run 29's.

=============================== ================ ================ ================
figure                          ``ppu_slice``    ``ppu`` (1.0)    ``ppu_eco1``
=============================== ================ ================ ================
setup, func SS                  +33.0 ps         +72.3 ps         +72.3 ps
hold, worst of all corners      +14.1 ps         +4.0 ps          +4.0 ps
setup, shift SS                 +5,594.3 ps      +767.3 ps        +767.3 ps
static IR drop VDD / VSS        0.41% / 0.46%    1.55% / 1.57%    1.55% / 1.57%
power                           25.8 mW          130.9 mW         130.9 mW
cell area                       2,181.7 um2      5,319.9 um2      5,320.8 um2
frozen cells added, removed,    \-               \-               6, 0, 0, 0
resized, moved
nets routed again               \-               \-               15
flat timing func SS setup, FF   \-               +42.9, +2.5 ps   +42.9, +2.5 ps
hold (own script)
clock insertion, skew at SS     \-               405.9, 62.4 ps   405.9, 62.4 ps
scan shift (own check)          8 chains         57 chains,       57 chains,
                                                 20,880 flops     20,881 flops
=============================== ================ ================ ================

Every own check passed on both tops: flat timing in both modes, clock insertion and skew, the slice models against flat timing (largest difference 2.0 ps), the four-state runs (the ECO's on the patched RTL), scan shift through every chain, the floorplan and scan check, the memory check of all three netlists and the port budgets. The top's LEF of release 1.1 equals that of release 1.0, which ``make handoff`` checks.

Not run here: the demonstrations of the own checks on bad inputs (``make check-demos``), which were seen to fail in earlier runs, and ``make model``.
