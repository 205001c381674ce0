Run 27: clean make signoff on the portrait floorplan
====================================================

``make signoff`` ran from a clean clone of commit e719664 with an empty build folder, inside the project folder, at a pinned thread count. It took 48 min 23 s. It rebuilt both levels from synthesis to GDS and hand-off views, ran the whole sign-off of the slice and then of the top, and then the project's own checks. The flow's figures equal those of run 25, so the flow repeats exactly.

================================ ================================= =================================
figure                           ``ppu_slice``                     ``ppu``
================================ ================================= =================================
verdict                          SIGNOFF PASS, 29 checks passed    SIGNOFF PASS, 30 checks passed
setup at SS                      +33.0 ps                          +72.3 ps
hold at FF                       +14.1 ps                          +4.0 ps
static IR drop                   0.46% (limit 1%)                  1.57% (limit 2%)
power (estimate)                 25.8 mW                           130.9 mW
die                              78.19 x 124.74 um, 9,754 um2      348.41 x 217.62 um, 75,821 um2
router and DRC markers           0 and 0                           0 and 0
================================ ================================= =================================

``lock``, ``record``, ``goals`` (die-area goals included) and, at the top, ``levels`` passed. The own checks passed: flat timing in ``func`` +42.9 ps setup at SS and +2.5 ps hold at FF, in ``shift`` +713.7 ps setup, clock insertion 405.9 ps and skew 62.4 ps at SS (245.8 ps and 49.9 ps at FF), the slice models within 2.0 ps of the flat timing, four-state outputs at both levels, every scan chain shifting (57 at the top, 20,880 flops), the floorplan and macro checks, and every slice port within its budget. Lines of the reports are in ``runs/excerpts/make_signoff_e719664.txt``.

The flat hold margin at FF is small, +2.5 ps, on a path inside a slice, where the slice alone has +14.1 ps. The top's own hold at FF is +4.0 ps at sign-off.

On the same build, ``signoff run signoff/NAME.toml --release`` gave SIGNOFF PASS at both levels, with no item open: the slice with 29 checks passed, the top with 30 (``runs/excerpts/release_e719664.txt``).
