Run 31: trial layouts with the clock gates
==========================================

Two layouts of both levels were routed with the release 1.x flow before the flow was changed for the gates, to read the gates' timing and sign-off's power early. The first (commit 3462783) had only the SRAM gates, the second (commit 1516b65) every gate of release 2.0. Both ran ``make handoff`` with 4 and 8 threads into a scratch build folder, and ``signoff run --only power`` with its own ``--out`` on each level. The timing figures are the flow's final report, the power sign-off's.

The 1.x clock script takes every memory clock pin off the ``clk`` net before the tree is built. With the gates in the wrappers no memory pin is left on that net, so the step did nothing, and the tree builder built its tree through the gates on its own: in the slice it clocked the gates about 56 ps ahead of the flops, and the memories followed by the gates' delay.

================================= ============= ================ ================
figure                            release 1.1   SRAM gates       every gate
================================= ============= ================ ================
slice setup at SS (flow)          +33.0 ps      +24.9 ps         +26.3 ps
slice hold at FF (flow)           +14.1 ps      +11.7 ps         +10.3 ps
top setup at SS (flow)            +72.3 ps      +90.8 ps         +106.9 ps
top hold at FF (flow)             +4.0 ps       +5.6 ps          +6.1 ps
slice power                       25.8 mW       12.2 mW          8.9 mW
slice SRAMs, tree, registers,     20.5, 1.4,    6.8, 1.5,        6.8, 0.6,
logic                             3.2, 0.7 mW   3.1, 0.8 mW      0.8, 0.7 mW
top's own cells                   27.6 mW       15.7 mW          13.4 mW
top SRAMs, tree, registers, logic 15.4, 2.8,    3.4, 2.9,        3.4, 2.3,
                                  8.2, 1.2 mW   8.2, 1.3 mW      6.5, 1.2 mW
================================= ============= ================ ================

The release 1.1 column is sign-off's power of 1.1 rebuilt from commit 3246320 (``runs/excerpts/power_1_1.txt``) and the timing of run 30. A power-only run leaves the slices out of the top's figure, so the top's row is its own cells. With four slices at 8.9 mW the whole block would draw about 49 mW, against 130.9 mW in 1.1 and the goal of 95 mW.

The SRAM gates take the slice's SRAM power from 20.5 to 6.8 mW, since a counter macro is now clocked in 21% to 35% of the workload's cycles. The register gates take the slice's registers from 3.1 to 0.8 mW and its tree from 1.5 to 0.6 mW, because 2,249 of its 2,863 flops now stand behind gates that are open in at most 4% of the cycles. The counter-pair enables, which the plan named as the likely critical case, come from registers through a few gates. The placement report of run 32's slice reads every gate's enable pin: the worst setup is 105.0 ps at SS, from ``rst_n`` to an epoch-valid group's gate, and the memory gates have more, over 250 ps once routed.

Two faults of these trials decided the flow's changes. The slice's outline comes from the 53% rule in whole rows, and the gates' cells made it two rows taller (125.28 um against 124.74). The pins were placed by rule, and they moved at both levels. Both would change the abstracts that integration holds. The flow therefore fixes the slice at release 1.0's 462 rows (53.9% utilization) and places both levels' pins from ``flow/LEVEL/pins.tcl``, release 1.0's pins written from its own floorplans, and ``make handoff`` fails unless the pin tables and outlines equal the released ones. The clock scripts were rewritten to place each memory's gate beside its clock pin and build the tree through the gates, and at the top to give the memory gates and the register gates branches of their own from the band's feed.

Neither trial was held to sign-off beyond power, and their own checks were not run.
