Run 4: scan pins at the outer channels
======================================

The cause in run 3 was the pin count at one channel mouth, not a setting, so the floorplan was changed (commit b850e2b). Moving the pins alone left 930 tracks of overflow along the bank region's north edge, because the placement regions held only each unit's registers; removing the bank region moved 1,191 tracks into the AXI4 strip, spreading the AXI4 pins over the swap buffers' height brought it to 96, and removing the strip region brought it to 0. Stacked memories were set one row apart, which cleared the four M4 markers. Each slice's scan chains now leave through the channel beside it: slices 0 and 1 and half of the top's own chains at the mouth of the north channel, slices 2 and 3 and the other half at the south. The register port, clocks, resets and ``scan_en`` stay at the middle mouth as planned. The layout tool's noise buffering was also kept off in the repairs on the routed database, because on the routed top it added 3,754 cells where the slew limit needed 10.

==================================== ================= =================
figure                               run 3             run 4
==================================== ================= =================
global-route overflow                2,107 tracks      0
router markers                       4                 0
setup at SS, flow                    -113.4 ps         +43.4 ps
setup at SS, sign-off                -85.8 ps          +79.9 ps
hold at FF, sign-off                 +10.6 ps          +8.4 ps
slew violations at SS                29                0
cells, area                          31,622, 5,551 um2 31,095, 5,390 um2
==================================== ================= =================

Sign-off's ``slack``, ``electrical``, ``clocks`` and ``routing`` checks pass on this layout. The project's own checks, run with the top's netlist and parasitics written from this routed database, give flat setup +53.2 ps at SS in functional mode (-116.4 ps before) and +524.7 ps in shift mode, hold +10.0 ps at FF, clock insertion 407.2 ps and skew 62.2 ps at SS over 20,843 sinks, and pass the four-state and scan shift runs.
