Run 40: clean release of 2.2
============================

Release 2.2 was built from a clean clone of commit 63a30ae beside the project folder, with an empty build folder, by ``make signoff SIGNOFF_OPTIONS=--release THREADS=8`` and then ``make handoff handoff-2.2 THREADS=8``. The run took 2 h 18 min, of which the three sign-off runs took most, and ran beside the CI trial below for its first 20 minutes. The verdict and check lines are in ``runs/excerpts/release_2_2_run40.txt``.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ppu: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ppu_eco2: 31 passed; not applicable: antenna, rebuilt, faults

The 2.1 levels were rebuilt exactly: both routed DEFs equal those of run 37, byte for byte. The ECO's routed DEF equals run 39's, and the ECO top's LEF equals 2.1's. ``record`` passed for all three against ``runs/signoff.csv``, and ``frozen`` counted no cell added, removed, moved or resized and 55 nets changed, the goal of the ECO's configuration. Every own check passed on both tops: flat timing, clock insertion and skew, slice models, four-state outputs, scan shift, floorplan and scan, port budgets, the spare table of the ECO top with its 23 used spares, and the mask comparison. ``make eco-function`` passed its five cases and ``make eco-model`` its 49 tests, and ``make handoff`` and ``make handoff-2.2`` found the released outlines and pins.

======================== ============ ============ ============ ============
``ppu`` scene            2.1 setup    2.2 setup    2.1 hold     2.2 hold
======================== ============ ============ ============ ============
``func`` at SS           +36.1 ps     +36.1 ps     +24.8 ps     +24.8 ps
``func`` at FF           +260.6 ps    +260.5 ps    +8.2 ps      +8.2 ps
``shift`` at SS          +423.3 ps    +423.4 ps    +24.8 ps     +24.8 ps
``shift`` at FF          +728.1 ps    +728.0 ps    +8.2 ps      +8.2 ps
======================== ============ ============ ============ ============

=================================== ============ ============
figure                              2.1 top      2.2 top
=================================== ============ ============
worst new path, setup at SS         \-           +49.6 ps
worst new path, hold at FF          \-           +90.0 ps
flat timing, func SS setup, FF hold +17.6, +9.3  +17.6, +9.3
flat timing, shift SS setup         +405.9 ps    +405.8 ps
clock insertion and skew at SS      532.0, 73.7  532.0, 73.7
power at TT, with the slices        49.778 mW    49.779 mW
static IR drop                      1.53%        1.53%
wire length                         347,697 um   348,880 um
mutants, all and control            29/30, 20/20 29/30, 20/20
lines and branches covered          100%, 99.4%  100%, 99.4%
lookup latency, swap time           4, 4,154     4, 4,154
=================================== ============ ============

The new paths by endpoint at SS and FF are in the excerpt: the timer's gate enable +297.8 and +204.4 ps, timer bit 16 +320.6 and +100.5 ps, ``timer_limited`` +49.6 and +90.0 ps, and the expiry into ``done`` +84.9 and +178.4 ps, ``active`` +216.5 and +133.9 ps and ``failed`` +148.7 and +140.9 ps. The mutant that survives is 17, in the slice's epoch control, as in 2.1. The spare table lists 647 top cells beyond 30 um of an XOR2 left (spent capacity), up to 40.8 um.

A trial of ``.ci/run`` from a clean clone of commit 828ace0, with an empty HOME, passed in 20 min 22 s. It is the release commit with the CI demonstration of ``make eco-function`` writing into its own folder. At commit 63a30ae the two ran in one make with ``-j 3`` and mixed their logs, which failed the first trial. ``make signoff`` runs ``make eco-function`` without its demonstration, so the release run was not affected.

Not run for 2.2: ``make checks-placed`` (the ECO changes no placement) and the Murphi models. The two trials of the ECO stage and the figures of run 39 are in runs 38 and 39.
