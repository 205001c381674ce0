Integration notes
=================

Umatilla-PPU is handed to chip integration as the hard block ``ppu``, which contains four instances of the hardened partition ``ppu_slice`` (``u_slice0`` to ``u_slice3``) and six SRAMs of its own. Its ports, messages and registers are specified in "Umatilla-PPU interface" and its design in "Umatilla-PPU specification". These notes give what the chip around the block must provide and what each hand-off view is good for.

These notes describe release 3.0, which closes the block of release 2.2 at a core clock of 1 GHz. Four portrait slices stand in a row along the south edge under a band of top logic that runs the full width. Every release from 1.0 to 3.0 has the same outlines, pins and power grids. Release 2.0 added clock gates, which changed the block's power and clock arrivals, and release 2.1 added islands of spare cells in the base layers ("Spare cells"), which change the timing inside the views a little and nothing at the ports. Release 2.2 (ECO 2) changed the routed 2.1 top in its metal layers alone and differs in function from release 1.1 only in a bounded wait for the read beats of a failed copy ("Chiplets and AXI4 port"). Release 3.0 has that function in its RTL. Its constraints and port budgets are those given below. The measured figures are of the layout of release 2.1, run 37, ``make signoff`` from a clean clone of commit d9f2ac8, unless a row names another run, and the clock arrivals, power and IR drop of release 3.0 are those of its release build, run 73. The tables generated from the routed DEF are made by ``make doc-pins``. A figure that rests on the typical-only SRAM views is an estimate, even where it is measured.

Outline and keep-outs
---------------------

=========================== ====================================== =====================================
item                        ``ppu``                                ``ppu_slice``
=========================== ====================================== =====================================
outline                     348.408 x 217.620 um, 75,821 um2       78.192 x 124.740 um, 9,754 um2
signal routing              M1 to M7                               M1 to M6
power                       M1, M2 rails, M5 to M9 straps          M1, M2 rails, M5 and M6 straps
supply pins                 ``VDD``, ``VSS`` on M9                 ``VDD``, ``VSS`` on M6
LEF obstructions            M1 to M9 over the whole outline        M1 to M6 over the whole outline
=========================== ====================================== =====================================

The abstract obstructs every metal layer over the whole outline, so the chip may route nothing over the block. The chip's grid meets the block's M9 supply straps. Inside the block, soft placement blockages cover the three channels between the slices, the top's SRAMs and slices keep a halo of 1.08 um, and the slice's SRAMs one of 0.54 um. These lie inside the outline and ask nothing of the chip.

The GDS of the block contains the slice's layout, merged at the top, and the standard cells. The SRAM cells ``fakeram_256x64`` and ``fakeram7_256x256`` are empty in it, because the kit ships them as LEF abstracts without layout. The layout of the released memories must be merged in their place before the chip is streamed out.

Pins
----

Every signal pin stands on the die edge. The table is generated from the routed DEF by ``scripts/pin_table.py``, and the exact shapes are in the block's LEF. A position is the distance along the edge from the die's lower-left corner, and the two columns give the first and the last pin of the row.

.. include:: ppu_pins.inc
   :end-before: .. power grid

Links A and B stand on the north edge, links C and D on the south edge at the mouths of the channels east of ``u_slice1`` and ``u_slice2``, the AXI4 port on the west edge over the height of the swap buffers, and the register port, clocks, resets and scan on the east edge of the band, with ``clk`` 4 um above the band's south edge.

Clocks
------

``clk`` (1 GHz) and ``reg_clk`` (250 MHz) are asynchronous to each other. In scan shift both run at 100 MHz. The clock root of ``clk`` is shared with the die-to-die adapters of links A to D and with the NoC port of the AXI4 manager. The register requester drives and samples its port on ``reg_clk``.

The neighbours on the clock root (the link adapters and the NoC port) are balanced to 600 ps at SS, the insertion delay of the requirements, and launch and capture there. At TT and FF they arrive at 445 ps and 357 ps, which is 600 ps scaled by the ratio of the block's own mean arrival at its port registers at that corner to the one at SS in run 44 (345.9/466.4 and 277.6/466.4). The block's port registers are clocked earlier, at the mean arrival in the table below. The constraints count every link and AXI4 delay from that mean and move it by the neighbours' lead over it. An input arrives later by the lead, so its maximum delay is the budget plus the lead and its minimum delay stays 0 ps, which is earlier than the neighbour can launch. An output must hold until the neighbour's edge, so its minimum delay is minus the lead, and its maximum delay stays the budget, which is tighter than the neighbour needs by the lead. The constraints measure the lead at each corner from the layout's own mean arrival.

============================================================== ======== ======== ======== ========================
figure                                                         SS       TT       FF       source
============================================================== ======== ======== ======== ========================
neighbours' ``clk`` arrival (link adapters, NoC port)          600.0 ps 445.0 ps 357.0 ps requirements, scaled
``clk`` mean arrival at the port registers                     529.0 ps 388.5 ps 308.5 ps top sign-off, run 73
neighbours' lead over that mean                                71.0 ps  56.5 ps  48.5 ps  top sign-off, run 73
``reg_clk`` mean arrival at the port registers                 68.5 ps  50.5 ps  40.4 ps  top sign-off, run 73
``clk`` insertion delay to any flop or SRAM, all levels        591.0 ps \-       338.2 ps flat clock check, run 73
``clk`` skew over the top and the four slices                  46.1 ps  \-       41.4 ps  flat clock check, run 73
``clk`` mean arrival at a slice's port registers, from its pin 156.7 ps 114.5 ps 90.8 ps  slice sign-off, run 73
``clk`` mean arrival at the port registers, 3.0's first layout 466.4 ps 345.9 ps 277.6 ps top sign-off, run 44
``clk`` mean arrival at the port registers, release 2.2        448.2 ps 330.6 ps 264.0 ps top sign-off, run 37
``clk`` mean arrival at the port registers, release 1.1        340.5 ps 256.3 ps 208.8 ps top sign-off, run 27
============================================================== ======== ======== ======== ========================

The limits are 600 ps of insertion and 100 ps of skew at SS, from the ``clk`` pin to every flop and SRAM clock pin in the top and the slices, behind a clock gate or not. The layout of run 73 meets both, with its latest sink, a counter SRAM of ``u_slice2``, at 591.0 ps. Sign-off holds the port registers' arrivals within 50 ps of their mean at 1 GHz (55 ps at 900 MHz). The neighbours stay at 600 ps at SS whatever the release, and the block's constraints take up the difference.

Port budgets
------------

The external delays of the block are set in its constraints and held by sign-off. A budget is the time that the chip takes outside the block, counted from the neighbours' clock edge (Clocks). Every input assumes a ``BUFx4_ASAP7_75t_L`` driver, and the loads are those in the table.

==================== ================================================== =========== ============ ============= =====
interface            ports                                              clock       ``func`` max ``shift`` max load
==================== ================================================== =========== ============ ============= =====
chiplet links A to D ``lnk_*``                                          ``clk``     555 ps       5,000 ps      10 fF
AXI4 manager         ``axi_*``                                          ``clk``     445 ps       5,000 ps      5 fF
register port        ``reg_*``                                          ``reg_clk`` 1,600 ps     5,000 ps      5 fF
scan chains 0 to 55  ``scan_en``, ``scan_in[55:0]``, ``scan_out[55:0]`` ``clk``     500 ps       5,000 ps      5 fF
scan chain 56        ``scan_in[56]``, ``scan_out[56]``                  ``reg_clk`` 2,000 ps     5,000 ps      5 fF
core reset           ``rst_n``                                          ``clk``     0 ps         0 ps          \-
register port reset  ``reg_rst_n``                                      ``reg_clk`` 0 ps         0 ps          \-
==================== ================================================== =========== ============ ============= =====

The same figure applies to inputs and outputs, and every minimum delay is 0 ps at the neighbour. With 33 ps of setup uncertainty the links leave 412 ps inside the block at 1 GHz and the AXI4 port 522 ps (523 ps and 633 ps at 900 MHz), counted between the neighbours' edges. The block's port registers are clocked by the lead ahead of those edges, so an input has the lead less inside the block and an output the lead more. That is enough for the wire to a port register and no logic, so every port is registered at the boundary. The scan budgets in ``func`` are half the period, although the scan ports are static in that mode. The resets are asynchronous. Their paths are bounded to one ``clk`` period and have no hold check.

Resets
------

``rst_n`` resets the core domain and everything that holds state learned from it. The chip must connect it to the reset of the chiplets' translations of window pages and to ARESETn of the AXI4 subordinate, so that all three are reset together. ``reg_rst_n`` resets the register port and both halves of the register bridge, and can be driven from the register requester's own reset. Both are active low, asserted asynchronously and released through a two-stage synchronizer in their own domain, in any order and at any time.

=============== ============================================ =============================================================================
reset           minimum length                               alone
=============== ============================================ =============================================================================
``rst_n``       16 ns, 4 ``reg_clk`` and 16 ``clk`` periods  empties the remap table, holds every link not ready, every AXI4 valid and ready output low and the register bridge in reset, and sweeps the table for 256 cycles after the release
``reg_rst_n``   16 ns, 4 ``reg_clk`` and 16 ``clk`` periods  resets the register port and both halves of the bridge and abandons a transfer in progress, and leaves the core domain, the table and all traffic as they are
=============== ============================================ =============================================================================

The release latency of each reset, the order in which the block's outputs come out of reset and the first cycle in which each port accepts a transfer are given in "Umatilla-PPU interface, Clocks and resets".

After a core reset, software writes ``WINDOW``, ``FRAME_BASE`` and the other settings and then sets ``CTRL.ENABLE``. The links stay not ready until then. ENABLE cannot be cleared by software, so a new window or frame base needs a core reset. When ``STATUS`` shows an acknowledgement owed after a timeout, swaps stop until it arrives, and a core reset is the only other way to clear it ("Umatilla-PPU interface, Swaps").

Scan
----

The block has ``SCAN_CHAINS`` = 57 chains on ``scan_in[56:0]`` and ``scan_out[56:0]``, with ``scan_en`` as the shift enable, all on the east edge. A chain stays within one clock domain and holds at most 400 flops. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock gate, and with ``rst_n`` and ``reg_rst_n`` held high. The synchronizers are on no chain.

======== =============== =========== =============== ======
bits     chains          clock       flops per chain flops
======== =============== =========== =============== ======
0 to 31  8 in each slice ``clk``     359 to 360      11,516
32 to 55 24 in the top   ``clk``     382 to 387      9,283
56       1 in the top    ``reg_clk`` 81              81
======== =============== =========== =============== ======

The scan flops have only an inverted output, and 6 of the 57 chains invert from input to output in the current netlists. Patterns must take the order and the polarity of each chain from the hand-off netlists, in which the chains are stitched (9,429 scan flops in the top's netlist and 2,863 in the slice's). The project's scan shift check passed every chain on these netlists ("Project checks, Scan shift").

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at 0.7 V typical. Its supply pins are the M9 straps of its grid, which run the full height of the block. The slice has its pins on its M6 straps, where the top's M7 straps meet them. The grid of the current layout, generated from the routed DEF:

.. include:: ppu_pins.inc
   :start-after: .. power grid

The static IR-drop limit of 3% a rail counts from the block's supply pins, so the drop of the chip's grid up to them is outside it. It is shared as 2% in the top and 1% in each slice, because the drops of the two levels add. Sign-off feeds each level at its supply pins on their highest layer.

=============================================== ============== ============== =====================
figure (estimates)                              ``ppu``        ``ppu_slice``  source
=============================================== ============== ============== =====================
static IR drop                                  1.73%          0.27%          sign-off, run 73
power at TT, release 3.0                        54.9 mW        9.8 mW         sign-off, run 73
static IR drop, release 2.1                     1.53%          0.35%          sign-off, run 37
power at TT, release 2.1                        49.8 mW        8.9 mW         sign-off, run 37
of which SRAMs and slices                       39.2 mW        6.8 mW         sign-off, run 37
power at TT, release 2.0                        49.2 mW        8.9 mW         sign-off, run 34
power at TT, release 1.1                        130.9 mW       25.8 mW        sign-off, run 30
=============================================== ============== ============== =====================

The top's power counts its own cells from the activity of the top testbench's workload run on the final netlist (70,125 cycles with 4,122 lookups, 231 register transfers and 8 swaps) and each slice with its own figure. The slice's comes from the slice testbench's workload run (4,000 samples, three quarters of them to 40 hot pages, 80 counter reads and an epoch end every 1,500 cycles). The SRAM power comes from their typical-only Liberty views, so every power and IR-drop figure is an estimate. Release 2.0 clocks each SRAM only in the cycles that access it, and the views charge every clock edge whether the macro is selected or not, so most of its saving against 1.1 rests on that charge and would be smaller on silicon ("Umatilla-PPU specification, Clock gates").

Spare cells
-----------

Since release 2.1 both levels hold islands of spare cells in their base layers, so that a later change of the function can be made in the metal layers alone. Each island holds two flops, three NAND2, three NOR2, an AND2, an OR2, an XOR2, an XNOR2, three AOI22, an OAI22, two inverters and a buffer of the L flavor, with a tie-low and a tie-high cell of its own on every data input. The spare flops hang on the ungated ``clk`` tree, with the tree's balance, and stand outside the scan chains, so a change that uses one needs neither new clock wiring nor restitching. A change connects a spare by cutting its input from the tie and routing its output, and must leave the scan chains and the other islands as they are.

======================================= ======= ===============
figure, release 2.1 (run 37)            ``ppu`` ``ppu_slice``
======================================= ======= ===============
islands                                 73      8 in each slice
spare cells                             1,533   168
spare flops                             146     16
largest distance to a spare of a kind   27.4 um 24.3 um
islands within 30 um of the copy engine 7       \-
======================================= ======= ===============

Every cell in the rows lies within 30 um (x plus y) of a spare of each function. In the slice the cells inside the two SRAM pin channels are served by the island at each channel's mouth, within the channel's length plus its width (89.9 um). The hand-off netlists hold the spare cells, whose names begin with ``spare_``, and "Umatilla-PPU specification, Spare cells" lists every island with its place. The first change, ECO 2 of release 2.2 (review case E5), used 23 spares of the 2.1 top in islands 31, 34, 30 and 44, in the copy engine and the swap sequence, and spent both XOR2 spares at the west edge. Release 3.0 is built from RTL that holds that change and places its islands anew by the same method, so every spare of both levels is unused in its views. A later change lists the spares it uses to ``make spare-table`` (``SPARES_USED``), which measures the distances over the spares left ("Project checks, Spare cells").

Chiplets and AXI4 port
----------------------

Each chiplet's link adapter must meet the obligations of "Umatilla-PPU interface, Chiplet obligations". Two of them bear on the adapter's design: responses and notices are taken without waiting on the request channel, and the chiplet must be able to hold the four acknowledgements it may owe. The frame addresses of "Umatilla-PPU interface, AXI4 manager" must reach each chiplet's memory through the system address map.

The AXI4 manager has one ID and omits the signals below. The subordinate's inputs for them are tied as follows.

================================ ========================================================================
signal                           tie
================================ ========================================================================
ARID, AWID                       one constant, so responses return in order, and RID and BID are not used
ARSIZE, AWSIZE                   ``3'b101``, 32 bytes, the full bus width
ARBURST, AWBURST                 ``2'b01``, INCR
WSTRB                            all 32 bits high
ARLOCK, AWLOCK                   normal access (0)
ARCACHE, AWCACHE, ARPROT, AWPROT the system's values for ordinary memory
ARQOS, AWQOS, ARREGION, AWREGION the system's values for ordinary memory
================================ ========================================================================

The subordinate must return exactly 16 beats for every read burst, with RLAST high on the 16th beat and low on the others, as the AXI4 protocol requires for the ARLEN of 15 that the block always sends. Release 1.1 checks RLAST against its own beat count (ECO 1). A misplaced flag is an AXI4 error like a response other than OKAY, so it sets ``ERROR.AXI``, the swap ends with the old homes and ``SWAPS_FAILED`` counts it ("Umatilla-PPU interface, AXI4 manager"). Release 1.0 ignored RLAST.

A read burst of another length misplaces RLAST against the count, so it is an AXI4 error as well. Since release 2.2 (ECO 2) the wait for the read beats of a copy in error is bounded. It starts at the copy's first error and lasts ``ACK_TIMEOUT`` cycles with bit 16 set, so at least 65,536 cycles (about 66 us at 1 GHz). When it has passed and every write burst issued has its response, the copy ends as failed, with the old homes, ``SWAPS_FAILED`` counting the swap and ``ERROR.AXI`` set. A short burst (15 beats or a single beat), or a long one of 17 beats or more, therefore ends its copy as failed within that bound, and the next swap runs as usual. With ``ACK_TIMEOUT`` = 0 the wait has no limit ("Umatilla-PPU interface, Swaps"). In releases 1.0 to 2.1 a short burst, or one of 32 beats or more, held the swap until a core reset, with ``STATUS`` bit 4 set.

The bound rests on an obligation of the subordinate and of the interconnect in front of it. Every read address that the block presents up to the edge after a copy's first error must be accepted, and all beats of its burst must arrive, within 65,536 cycles of that error. An interconnect that holds ARREADY low past that bound breaks the obligation too. Two faults stay unhandled, so the chip must rule them out:

- Whole read bursts that arrive later than the bound while the next copy runs are taken by it as its own. They are written into that copy's frames and corrupt its pages without any error.
- A write response that never comes holds the copy, and with it every later swap, until a core reset.

ECO 1 changes no pin, pin shape, LEF or constraint, and no view of ``ppu_slice``. ``axi_rlast``, which had no load in release 1.0, now ends at a port register like the other AXI4 inputs, under the same 445 ps budget. The block's timing models therefore carry a setup and hold check on ``axi_rlast`` that the models of release 1.0 did not have. ECO 2 changes no pin, pin shape or LEF and no view of ``ppu_slice`` either, because its change lies in the top's metal layers alone. Release 3.0 changes no pin, pin shape or outline. Its timing models and SDC carry the constraints at 1 GHz, and the slice's views carry its port budgets derived again at that clock.

Hand-off views
--------------

``make handoff`` builds the views of release 3.0 from each level's routed database (``12_final``) into ``build/LEVEL/handoff/``, under the same names as in release 1.x. The make target fails unless each level's outline and every signal pin (name, layer, shape and order) equal those in the pin tables of these notes, which are release 1.0's and were kept by every later release, and it passes on release 3.0. Releases 1.0 to 2.2 are rebuilt from their own commits, as the README says. Each timing model and each SPEF is written in a session with that corner alone, because with several corners loaded the fast model gets the slow clock-to-output.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - view (``LEVEL`` is ``ppu`` or ``ppu_slice``)
     - made from
     - good for
   * - ``LEVEL.gds``
     - the routed DEF streamed with the cells' layouts, with the slice merged in the top's
     - the tape-out merge, once the SRAM layouts are added
   * - ``LEVEL.lef``
     - an abstract of the routed database, with every metal layer obstructed
     - chip floorplan and routing
   * - ``LEVEL.v``
     - the netlist after the last ECO, with the scan chains stitched
     - chip netlist, gate-level simulation and scan patterns
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - a timing model of each corner, written without the clock port's driving cell
     - chip timing, and the top's sign-off reads the slice's
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - the extraction of the routed database, once for each corner
     - flat timing of the chip with the block's netlist
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode as read after the clock tree
     - the block's own timing and the budgets at its ports
   * - ``LEVEL_pins.rst``
     - the pins by interface and the power grid, from the routed DEF
     - the tables of these notes, copied into the documents by ``make doc-pins``
   * - ``manifest.txt``
     - every view above with its size and checksum, the database's checksum and the commit
     - a record of what was handed off

The models at SS and FF are estimates and say so in their comment attribute. The SRAMs have a typical view only and are timed from it with a 10% derate. No port path of either level passes through an SRAM, so in the models only the minimum period and the clock tree arcs can rest on them. The TT models are not estimates on that account.

The kit's extraction rules hold a single model, so the three SPEF files of a level carry the same resistance and capacitance. Sign-off also extracts one set for all three corners. The hand-off extraction gives 8% to 9% more net capacitance than sign-off's own (50.5 against 46.4 pF in the top and 22.1 against 20.5 pF in a slice, run 27, totals by ``scripts/spef_total.py``), so timing from these files is slightly more pessimistic for setup and more optimistic for hold than sign-off's.

Slice models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times the slices by their models, so a path across a slice port is never timed whole there. ``make checks`` (``check-boundary``) compares the flat timing of the top with the four slice netlists and their parasitics against the top alone on the slice models, one corner a session, on the hand-off views. Each row is the worst slack through a group of slice ports over the four slices, in ``func``. The figures are of run 27, ``make signoff`` from a clean clone of commit e719664 (``runs/excerpts/handoff_e719664.txt``).

================== ================ ================ ================ ================ ================ ================
slice ports        SS setup, flat   SS setup, models difference       FF hold, flat    FF hold, models  difference
================== ================ ================ ================ ================ ================ ================
``smp`` inputs     399.3 ps         400.2 ps         +0.9 ps          91.8 ps          90.7 ps          -1.1 ps
``smp`` outputs    303.5 ps         301.9 ps         -1.6 ps          42.7 ps          43.7 ps          +1.0 ps
``crd`` inputs     346.8 ps         347.7 ps         +0.9 ps          89.3 ps          88.2 ps          -1.1 ps
``crd`` outputs    295.9 ps         294.5 ps         -1.4 ps          47.9 ps          48.8 ps          +0.9 ps
``epo`` inputs     451.2 ps         452.3 ps         +1.1 ps          99.8 ps          98.7 ps          -1.1 ps
``epo`` outputs    242.9 ps         241.4 ps         -1.5 ps          62.1 ps          63.1 ps          +1.0 ps
``cnd`` inputs     368.0 ps         369.0 ps         +1.0 ps          92.4 ps          91.3 ps          -1.1 ps
``cnd`` outputs    248.5 ps         246.7 ps         -1.8 ps          64.7 ps          65.6 ps          +0.9 ps
``cfg`` inputs     467.8 ps         468.7 ps         +0.9 ps          110.4 ps         109.2 ps         -1.2 ps
``evt`` outputs    403.9 ps         401.9 ps         -2.0 ps          71.7 ps          72.8 ps          +1.1 ps
``rst_n``          346.7 ps         347.3 ps         +0.6 ps          180.7 ps         180.0 ps         -0.7 ps
``scan`` inputs    617.7 ps         618.7 ps         +1.0 ps          61.1 ps          60.3 ps          -0.8 ps
``scan`` outputs   681.4 ps         679.6 ps         -1.8 ps          29.7 ps          30.6 ps          +0.9 ps
================== ================ ================ ================ ================ ================ ================

The models agree with the flat timing within 2.0 ps on every group, the scan ports included. On inputs they read up to 1.1 ps more setup slack and up to 1.2 ps less hold slack than the flat timing, and on outputs up to 2.0 ps less setup slack and up to 1.1 ps more hold slack. The flat timing of the whole block passes with 42.9 ps of setup at SS and 2.5 ps of hold at FF ("Project checks, Flat timing"). The column floorplan's build at commit 78abadf differed by up to 3.4 ps on the functional groups and by 11.3 ps on the scan outputs (``runs/excerpts/handoff_78abadf.txt``); the scan ports now enter and leave each slice through a top flop beside its pins. On release 2.1's views (run 37) the largest difference over the 26 groups is 2.6 ps, on the SS setup of the ``crd`` outputs (``build/checks/routed/boundary.rpt``).

Slice views
~~~~~~~~~~~

The slice's views are what the top reads and are handed off with it. Its pins all stand on the north edge on M5, ten tracks apart, facing the top logic. Its port budgets were derived again for release 3.0 from the top placed at 1 GHz and lie between 40% of the period (the scan ports) and 77% (``epo_done``, ``cnd_valid`` and ``cnd_last``). They are given port by port in "Umatilla-PPU specification, Slice port budgets" and stand in the slice's constraints, so the slice's hand-off SDC carries them.

.. include:: ppu_slice_pins.inc
   :end-before: .. power grid

Open items and estimates
------------------------

- The SRAM views are typical only. Timing through the SRAMs, the SS and FF models, every power figure and the IR drop are estimates.
- The clock arrivals, power and IR drop of release 3.0 in these notes are those of run 73, the clean release build of commit 3e20228, which gave SIGNOFF PASS at both levels.
- The SRAM cells are empty in the GDS. The released memories' layouts must be merged before tape-out.
- The three SPEF files of a level are one extraction, since the kit has one set of extraction rules. No RC corner is modelled.
- A read burst of another length than 16 beats ends its copy as failed within the bounded wait that release 2.2 added (design review case E5, fixed by ECO 2). In releases 1.0 to 2.1 a short burst holds both pages of the swap pending and stops every later swap until a core reset.
- Whole read bursts that arrive more than 65,536 cycles after their copy's first error, while the next copy runs, corrupt its pages without an error, and a write response that never comes holds the swap until a core reset. The subordinate's obligation in "Chiplets and AXI4 port" is the only protection against both, and no test produces either fault.
