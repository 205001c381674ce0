Run 39: first sign-off of the ECO 2 top
=======================================

The second trial's layout of run 38 (commit 3c59ca8, 23 spares) was signed off after the slice had been signed off again in the same build, so that ``levels`` found the slice's GDS judged. The run had ``--record`` and wrote the ECO top's figures into ``runs/signoff.csv``, and its testbench was still release 2.1's, since the ECO 2 tests had not been merged. The figures that the record holds do not depend on those tests. The verdicts are in ``runs/excerpts/ppu_eco2_signoff_run39.txt``.

::

   SIGNOFF PASS ppu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 600 s
   PASS  electrical   13 of 13 items passed, 100 s
   SIGNOFF PASS ppu_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proved the ECO's routed netlist equal to the synthesis of the patched RTL, register by register, and ``rtl`` matched it to the patched RTL. ``frozen`` found the base layers, ports, pins, pin order, outline and clock tree of the 2.1 top unchanged, and counted no cell added, removed, moved or resized and 55 nets changed.

================================== ============ ============
figure                             2.1 top      ECO 2 top
================================== ============ ============
setup at SS, ``func``              +36.1 ps     +36.1 ps
hold at FF, ``func``               +8.2 ps      +8.2 ps
setup at FF, ``func``              +260.6 ps    +260.5 ps
setup at SS, ``shift``             +423.3 ps    +423.4 ps
power at TT, with the slices       49.778 mW    49.779 mW
static IR drop                     1.53%        1.53%
wire length                        347,697 um   348,880 um
vias                               344,960      345,362
cell area                          5,858.0 um2  5,858.0 um2
synthesized cells (reference)      21,874       21,714
clock insertion (sign-off, SS)     448.2 ps     448.2 ps
================================== ============ ============

The patched RTL synthesizes to 160 cells fewer than 2.1's, because synthesis took other choices across the whole top, but that netlist is only the reference of equivalence. With 2.1's testbench, ``mutants`` caught 29 of 30 and 20 of 20, as in run 37, with survivor 17 in the slice's epoch control. The ECO 2 tests were then merged (commit f0f69ff), and ``lock``, ``design``, ``bench`` and ``gatesim`` passed with them on the same layout (``--out build/so_eco2/gatesim``): the meet run, which now ends with ``burst_held_responses`` and ``slow_reads``, passed on both netlists, and ``make eco-function`` passed its five cases on the patched RTL. It first ran them with Verilator in 42 s, after a three-minute build, and then with the simulator of "Implementation tools" in 14 s, which it keeps (commit 8f2aab6). On the 2.1 RTL the same cases fail (``make eco-function-demo``: ``BENCH FAIL: copy in error did not end at the limit of 65836 cycles after its error``). Coverage and mutants with the new tests were run in the testbench's own build folder and passed (lines 100%, branches 99.4%, 29 of 30 and 20 of 20). The own checks on the ECO top passed on the first trial's layout of run 38 (flat timing, clock insertion and skew, slice models, four-state, scan shift, floorplan, budgets, spare table and masks).
