Run 1: trial placement of both levels
=====================================

Both levels were synthesized at full size and taken through floorplan, scan swap, global placement, scan stitch and detailed placement at commit 2c602cf, with scan flops, the clock gate of the batch store, 5% derates and 33 ps setup uncertainty in, and ideal clocks.

The first synthesis of the slice gave 7,442 cells at a candidate depth of 16 and 12,028 at 48. The depth was set to 48, the value nearest the planned 24,000 cells, and the slice was not padded. Synthesis of the committed slice gave 12,969 cells (2,863 flops) and the top 22,140 own cells (9,440 flops).

============================ ============== ==============
figure                       ``ppu_slice``  ``ppu``
============================ ============== ==============
placed cells                 15,862         36,751
cell area (um2)              2,214.5        not recorded
utilization                  53.1%          18.1% of the band
core or die (um)             116.2 x 84.2   211.3 x 372.6
setup WNS at SS (ps)         +57.7          +3.2
setup TNS at SS (ps)         0              0
hold WNS at FF (ps)          -1.7           -7.8
global placement overflow    0.099          0.096
SLVT share                   2.9%           10.2%
============================ ============== ==============

Hold was read before the clock tree and was left to the repair after it. The worst slice paths run from the candidate list's entries and the cycle-3 key into the list's valid bits (22 to 26 cells). The worst top paths were the slices' ``scan_out`` feed-throughs to the east-edge ``scan_out`` pins in functional mode (``u_slice3``'s pin lies about 290 um from the east pins), and inside the band ``cfg_window`` into a remap bank's address (25 cells, +74 ps).

The slice's core followed the rule that its width is set by the cell area at 53% of the core outside the macros. With half the planned cells this gives 116 um instead of 134 um, so the slice is 1.38:1 instead of about 1.6:1, and the top with a 94 um band became 1.76:1. The band was widened afterwards to bring the top back to about 1.6:1. The slice's ratio stays open (see the README).

Not run: clock tree, routing, sign-off.
