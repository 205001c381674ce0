Runs 17 to 25: portrait slices in a row of four
================================================

The column floorplan gave a slice of 117.72 x 84.24 um (1.40:1), because two SRAM rows set its height and the 53% rule its width. The attempt below makes the slice portrait: the eight counter memories form one block of two rows of four at the south end, in facing pairs with a pin channel inside each pair, and the logic fills the north end under the pins. The block sets the width (78.19 um) and the 53% rule the height. The top holds the four slices in one row along its south edge under a band of 92 um that runs the full width. The arrangement follows the data flow: every slice pin faces the band, the swap buffers sit at the band's west end beside the AXI4 pins, the remap banks in the middle between the links, and the clock trunk runs west from the east pin just above the slices.

Attempts
--------

One arrangement was tried, and it met every target that the column met, so it was adopted. Figures at global route, at SS, after the repair on the global routes. Overflow counts the tracks over the adjusted capacity, every one of them on an edge with free tracks. Insertion is the flow's estimate at SS: for a slice its earliest register and its latest SRAM clock pin, for the top the registers' mean arrival that its balancing reaches.

========================== ================ =========== ========= ======================= ========== ==========
attempt                    outline          utilization WNS (ps)  overflow                insertion  die (um2)
========================== ================ =========== ========= ======================= ========== ==========
column, slice (run 16)     117.72 x 84.24,  52.2%       +5.4      1 track on 1 edge       134-201 ps 9,917
                           1.40:1
column, top (run 16)       233.33 x 372.60, \-          +77.8     8 tracks on 8 edges     362 ps     86,940
                           1.60:1
portrait, slice (run 25)   78.19 x 124.74,  52.7%       +18.9     30 tracks on 29 edges   131-188 ps 9,754
                           1.60:1
portrait, top (run 25)     348.41 x 217.62, \-          +54.1     18 tracks on 10 edges   363 ps     75,821
                           1.60:1
========================== ================ =========== ========= ======================= ========== ==========

The column's figures are those of the clean run 16. The slice's utilization is the floorplan check's, at placement. The top's band holds its cells at about 19% of the area outside its macros and slices, so its utilization is not a target.

Runs
----

====== ========== =============================================================== ============================ =========
run    level      change                                                          result                       markers
====== ========== =============================================================== ============================ =========
17     ppu_slice  first pass of the portrait slice, column budgets                +2.3 / +8.9 ps               4
18     ppu        first placement and global route of the row                     placed +93.0 ps, routed      not routed
                                                                                  globally +102.8 / +10.0 ps
19     ppu_slice  SRAM rows 0.24 um apart, budgets from placement 1               +21.6 / +13.3 ps             0
20     ppu        on slice 19                                                     +83.9 / +10.0 ps             2,269
21     ppu_slice  budgets from placements 1 and 2, pins ten tracks apart          +51.3 / +13.4 ps             0
22     ppu        on slice 21                                                     +64.0 / +4.3 ps              1,008
23     ppu        slice abstract clipped to its outline                           +63.6 / +6.9 ps              10
24     ppu        link C and D pins a halo's width from the slices                +50.6 / +8.3 ps              0
25     both       budgets from placements 1 to 5                                  slice +29.6 / +14.3 ps,      0 and 0
                                                                                  top +68.3 / +5.2 ps
====== ========== =============================================================== ============================ =========

Setup at SS and hold at FF at the end of the flow. Run 17 is the state before commit 6d1b6ad, runs 19 to 24 lie between 6d1b6ad and 6751dfe, and run 25 is commit 6751dfe with the budgets of the five placements.

Slice
-----

In run 17 the two rows of the memory block abutted, and the router left four spacing markers at the lowest M4 pin of each north-row memory, next to the south row's blockage. The north row now stands 0.24 um above the south row, five M4 tracks, so its pins stay on track. A gap of one placement row (0.27 um) put them off track and left 556 pins with no access point.

The first global route of the slice overfilled 29 gcell edges by one track each (30 tracks), all in the two pin channels at the boundary between the rows, and every one with free tracks (congestion map, ``make pictures``). That is where the channel's wires for the far row jog out over the near row, as the review expected. The tightest area reads 107% of what detailed routing can fill and covers 1.2% of the die, and detailed routing left no marker. Read paths from the far row have +535.7 ps at SS against +542.2 ps from the near row, and write paths into the far row +422.1 ps against +448.0 ps (run 19), so the distance to the far row costs little.

Top
---

The top's first placement met setup by 93.0 ps with ideal clocks. Its global route overfilled 16 gcell edges by 21 tracks, all with free tracks. The tightest area (103%) lies in the AXI4 strip at the band's west end, where the 624 AXI4 pins enter. The clock trunk put the registers at 420.8 ps at SS with 30 delay cells, against the review's estimate of about 440 ps.

Run 20 left 2,089 markers after detailed routing, every one at the north edges of the slices, on M5, M6 and V6. The slice's pins stood four M5 tracks apart, and its abstract's obstructions reached 23 nm past the north edge over the pins' outer ends::

    M5      RECT  0 -0.023 78.192 125.033 ;
    LAYER M5 ;  RECT  76.56 124.926 76.584 125.01 ;     (pin scan_in[0])

No wire of the top could enter a pin along M5, so the router stacked vias onto each pin, whose M6 pads lay over the slice's obstruction and against the pads of the neighbouring pins. Ten tracks apart (run 22) the pads no longer touched each other, and 1,008 markers were left, all shorts with the obstruction. A run that kept the router's vias out of pins above M4 left 1,003 and was not adopted. With the obstructions clipped to the outline (run 23) the router enters each pin along M5, and 10 markers were left, at the link C and D pins beside the slices at the channel mouths. Those pins now keep a halo's width from the slices, and run 24 routed with no marker.

Port budgets
------------

The slice's pins moved, so its port budgets were derived again by the specification's method from five placements of the new top (runs 18, 20, 22, 23 and 24). The top's share of a port group moved by up to 174 ps from one placement to the next (``smp_ready``, 596 to 771 ps). Each budget is the largest share with 10% of the period added, rounded up, and never under 40%:

=================== ===== ===== ===== ===== ===== ====== ========
group               p1    p2    p3    p4    p5    budget column
=================== ===== ===== ===== ===== ===== ====== ========
samples             583.6 459.5 450.3 519.1 499.6 63%    53%
sample ready        695.2 694.5 632.2 596.4 770.9 80%    75%
counter reads       493.6 541.0 396.5 457.9 460.8 59%    55%
read handshake      601.9 636.5 613.0 645.8 622.2 69%    73%
read data           357.0 344.3 339.6 341.3 343.1 43%    50%
epoch               370.2 494.9 395.4 481.8 377.6 55%    47%
epoch done          711.7 537.9 678.7 643.3 660.2 75%    76%
candidate ready     350.4 334.0 355.8 406.5 358.4 47%    48%
candidate control   719.6 562.7 676.8 639.3 628.5 75%    72%
candidate data      485.5 474.2 411.8 389.6 443.2 54%    55%
threshold           452.9 444.2 424.2 547.1 498.1 60%    53%
events              551.8 543.1 628.1 541.4 570.9 67%    60%
reset               607.1 552.0 665.5 483.6 611.0 70%    55%
scan in             201.1 178.8 195.9 180.0 185.3 40%    83%
scan out            52.9  83.6  125.9 115.4 82.2  40%    85%
=================== ===== ===== ===== ===== ===== ====== ========

Shares are in ps in ``func``. Every share in ``shift`` lies under 40% of its 10 ns period. Placement 2 exceeded the budget of the epoch inputs then in force (495 ps against 489 ps), which the budget check reported. On the placement of run 25, made against these budgets, every share lies within them.

The scan ports had 83% and 85% in the column, because the top's scan ports carry half the period as an outside budget and the wire from the port to a far slice took the top's share to 893 ps. Each slice chain now enters through a top flop placed next to the slice's ``scan_in`` pin and leaves through one next to its ``scan_out`` pin, so the top's share fell to at most 201 ps, and both scan budgets are 40%. The slice gained its setup margin from that change: +29.6 ps at the end of the flow, where the column's slice had +5.2 ps on a scan input.

Not checked in these runs: sign-off's whole run, the flat timing and the project's clock check, which the clean run of the final floorplan covers.
