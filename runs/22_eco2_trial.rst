Run 38: first trials of the ECO 2 stage
=======================================

The ECO stage ran on the routed 2.1 top of run 36's build, whose DEFs equal those of the clean release of run 37, with the patched RTL synthesized into ``build/ppu_eco2``. Each trial of the stage takes about 20 s at 8 threads, of which detailed routing of the changed nets takes under 10 s. The stage's lines are in ``runs/excerpts/eco2_stage_run38.txt``.

The cut points were found by function in the routed netlist. The timer's load select was the net ``_11633_``, which fans out through two buffers to the 32 timer bits and the OR that forms the timer gate's enable with the reset, so one OR in series on it serves both. The copy engine's ``finish`` (net ``net7105``) had been folded with the write-response compare, and the compare of bits 0 and 1 existed only inside two complex gates that mixed it with the read-burst compare (review case D3). The stage therefore adds a term beside ``finish`` through an OR and rebuilds that part of the compare from two XOR spares.

The first trial used 22 spares of islands 31, 34 and 30, routed 51 nets again with no marker and changed no cell. Equivalence with the patched synthesis, the frozen keeps and the mask comparison passed. A whole sign-off of ``ppu_eco2`` on that layout (``--out build/so_eco2/trial``) then failed three checks:

::

   FAIL  electrical   11 of 13 items passed, 113 s
           fail slew/func/SS: 1 pins over; worst spare_34_nor22/B 0.3293 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ppu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ppu_eco2: run once with --record, and commit it

The slew miss is the expiry's net, which the NAND2 at the timer drove 191 um across the band to the copy engine's island. The stage's own report did not show it, because the layout session holds the Liberty limits and not sign-off's 0.32 ns. The second trial takes the buffer of island 44, halfway, and the slew passed (``electrical`` 13 of 13). ``levels`` failed because the slice's GDS had been streamed again in this checkout after the slice's last sign-off, and ``record`` because ``ppu_eco2`` had no figures yet. Both are answered by run 39, which signs the slice off again and records the ECO top. The top's power of 14.0 mW in this trial is its own cells alone, since the slice's run was not found.

================================== ============ ============ ============
figure                             2.1 top      first trial  second trial
================================== ============ ============ ============
spare gates used                   \-           22           23
nets routed again by the stage     \-           51           53
nets changed (sign-off)            \-           54           55
cells added, removed, moved        \-           0            0
route markers                      \-           0            0
setup at SS (stage)                +27.9 ps     +27.8 ps     +27.8 ps
hold at FF (stage)                 +9.3 ps      +9.3 ps      +9.3 ps
worst new path, setup at SS        \-           +47.9 ps     +49.6 ps
worst new path, hold at FF         \-           +91.5 ps     +90.0 ps
setup at SS (sign-off)             +36.1 ps     +36.1 ps     run 39
hold at FF (sign-off)              +8.2 ps      +8.2 ps      run 39
wire length                        347,697 um   348,850 um   run 39
================================== ============ ============ ============

The worst new setup path runs from the timer's bits to ``timer_limited`` through the limited flag's rebuilt next state. The expiry into ``done`` lost 18 ps to the relay buffer and keeps +84.9 ps.

The mask comparison of the first trial against the 2.1 top found every layer below Metal1 and every placement equal, Metal1 unchanged, and M2 to M7 with their vias changed. It failed on release 2.0's top against 2.1's, as it must, since the islands took the place of fillers (placements and eleven layers below Metal1 differ). The spare table of the ECO top lists the spares used. Both XOR2 spares at the west edge are spent, so 647 cells now lie farther than 30 um from an XOR2 left, the farthest 40.8 um.

During the trial sign-off the stage was run once more, by ``make eco-checks`` with 4 threads in place of 8, and wrote its outputs again. A later run with 8 threads routed the same nets with no marker. The trial sign-off is therefore no record, and runs 39 and 40 are.
