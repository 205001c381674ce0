Run 34: clean rebuild and release sign-off of release 2.0
=========================================================

``make signoff SIGNOFF_OPTIONS=--release THREADS=8`` ran from a clean clone of commit a2dea1f with an empty build folder, followed by ``make handoff``. It took 60 min 50 s. It synthesized and laid out both levels from the RTL, wrote the slice's hand-off views for the top, held ``ppu_slice`` and ``ppu`` to the release bars, one whole run at a time, and ran the own checks. ``make handoff`` afterwards found every view up to date and the outlines and pins of both levels equal to the released tables. The verdicts and the own checks' verdict lines are in ``runs/excerpts/release_2_0_run34.txt``:

::

   SIGNOFF PASS ppu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The clone stood outside the project's folder, where sign-off finds no lock to compare, so ``lock`` was not applicable in these runs. ``signoff lock`` and ``signoff run --only lock`` of both configurations passed at the same commit in a worktree beside it. The routed DEFs of both levels equal those of run 33 byte for byte, so the layout, the pictures and every figure of run 33 are those of the release.

================================ ================ ================ ================ ================
figure                           slice 1.1        slice 2.0        top 1.1          top 2.0
================================ ================ ================ ================ ================
setup, func SS                   +33.0 ps         +8.6 ps          +72.3 ps         +24.6 ps
hold, worst of all corners       +14.1 ps         +7.9 ps          +4.0 ps          +9.8 ps
setup, shift SS                  +5,594.3 ps      +5,572.4 ps      +767.3 ps        +735.4 ps
static IR drop, worst rail       0.46%            0.38%            1.57%            1.64%
power at TT                      25.8 mW          8.9 mW           130.9 mW         49.2 mW
cell area                        2,181.7 um2      2,205.5 um2      5,319.9 um2      5,579.6 um2
flat timing func SS setup, FF    \-               \-               +42.9, +2.5 ps   +17.5, +9.8 ps
hold (own script)
clock insertion, skew at SS      \-               \-               405.9, 62.4 ps   535.9, 65.0 ps
scan shift (own check)           8 chains         8 chains         57 chains,       57 chains,
                                                                   20,881 flops     20,881 flops
================================ ================ ================ ================ ================

Both power goals are met: the slice draws 8.9 mW against 18.0 mW and the top with its four slices 49.2 mW against 95 mW, 65% less than release 1.1. By group the slice's SRAMs fell from 20.5 to 6.8 mW, its registers from 3.2 to 0.8 mW and its tree from 1.4 to 0.6 mW. The top's own SRAMs fell from 15.4 to 3.4 mW and its registers from 8.2 to 6.4 mW ("Umatilla-PPU specification, Power"). Every figure rests on the typical-only SRAM views, which charge every clock edge, so the saving is an estimate.

Setup margins are smaller than in 1.1. The slice's worst path runs from ``rst_n`` to an epoch-valid group's gate, whose enable holds the reset as review case G1 asks, and the top's from ``lnk_c_rsp_ready`` into an outbound queue slot. Hold improved at the top and in the flat timing. The top's clock reaches its port registers 123 ps later at SS than in 1.1, since its tree is balanced to the latest register gate's branch. That stays within the insertion limit, but the chip's neighbours on the clock root must be balanced to the new arrival.

Not run for this release: the own checks on the placed databases (``make checks-placed``), and the reference model's Murphi models (``make model``), which the RTL change does not touch.
