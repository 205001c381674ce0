Umatilla-PPU specification
==========================

Umatilla-PPU is the page placement unit on the base die of a four-chiplet GPU. It counts sampled accesses to a migratable window of 16,384 pages of 64 KB, finds the pages that a remote chiplet uses more than their home chiplet does, and exchanges them in pairwise swaps. It also keeps the remap table that gives every window page its home, answers home lookups from the four chiplets and installs a home at first touch. The block is implemented on ASAP7 at 900 MHz with 38 SRAM macros.

What is seen at the ports and registers is specified in "Umatilla-PPU interface". This document describes how the design meets it. Figures marked as planned or derived date from before synthesis and are estimates. The others are measured on the synthesized and routed design. A figure that rests on the typical-only SRAM views is an estimate even after layout.

One-home invariant
------------------

No chiplet may ever see a page with two homes. The design keeps this invariant by the following rules:

- Every access to a remap entry passes through the single pipeline of its bank, so two first touches of one page are ordered and the second finds the first installer's home.
- A swap marks both of its pages pending before it moves anything, and a lookup of a pending page is answered with RSP_PENDING.
- The copy starts only after all four chiplets have acknowledged the freeze of both pages. A FREEZE_ACK also states that every access the chiplet issued to the page has completed.
- An acknowledgement that a timed-out swap still owes blocks every later swap until it arrives or a core reset clears it.
- The window and the frame base cannot change while the table holds entries learned under them, and a core reset also clears the chiplets' translations of window pages.

Levels, clocks and modes
------------------------

========= ============= ===================== ======================= ============================================= =======================
level     module        instances             planned cells           built cells                                   SRAMs
========= ============= ===================== ======================= ============================================= =======================
top       ``ppu``       1                     about 17,000 of its own 22,713 of its own at synthesis, 31,696 placed 4 remap, 2 swap buffers
partition ``ppu_slice`` 4 (``u_slice0`` to 3) about 24,000            12,898 at synthesis, 14,627 placed            8 counter
========= ============= ===================== ======================= ============================================= =======================

The slice is hardened once and placed four times. The top instantiates it without parameter overrides. The depth of the candidate list moves the size of the slice more than anything else. It is the package parameter ``CANDIDATE_DEPTH``, which may lie between 16 and 48 and is chosen to bring the slice nearest 24,000 cells. A trial synthesis gave 7,442 cells at a depth of 16 and 12,028 at 48, so the depth is 48. The top's batch store holds four times that depth, 192 entries, and is clock-gated. The slice is therefore about half its planned size, which sets its outline ("Floorplan").

=========== ======== ========= =====================================================
clock       ``func`` ``shift`` drives
=========== ======== ========= =====================================================
``clk``     1.111 ns 10 ns     core logic, the four slices and all 38 SRAMs
``reg_clk`` 4.0 ns   10 ns     the register port and its half of the register bridge
=========== ======== ========= =====================================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``, in which ``scan_en`` is held high. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C, maximum RC), and hold at SS and at FF (0.77 V, 0 C, minimum RC), with a 5% OCV derate early and late. The SRAMs have only a typical Liberty view, so they carry a 10% derate instead.

Paths between the two clock domains are constrained by a maximum delay of one core period, which is the specification's limit for crossings. A false path would be enough for the synchronized toggles, but the held request and read data must settle before the toggle that announces them is sampled.

Both resets are asserted asynchronously and released through a two-stage synchronizer (``ppu_reset_sync``) in their own domain. The top drives the synchronized core reset to each slice as a synchronous input. Every other flop has a synchronous reset, because the ASAP7 scan flops have no reset pin. What each reset clears and how long it must be held is specified in "Umatilla-PPU interface, Clocks and resets".

Page mapping
------------

A window index ``i`` is ``page[13:0]`` of a page in the window.

=================================== ================================================
item                                bits
=================================== ================================================
slice                               ``i[1:0]``
slice page ``p`` (0 to 4,095)       ``i[13:2]``
counter row (1,024 rows of 4 pages) ``p[11:2]``
sub-bank                            ``p[2]``, row bit 0
macro pair in the sub-bank          ``p[3]``, row bit 1
counter SRAM address                ``p[11:4]``, row bits 9:2
counter byte in the 128-bit row     ``4 * p[1:0] + requester``
remap bank                          ``i[1:0]``
remap SRAM address                  ``i[13:6]``
remap nibble in the 64-bit word     ``i[5:2]``, holding {pending, placed, home[1:0]}
=================================== ================================================

Slice
-----

Counter layout
~~~~~~~~~~~~~~

A slice counts accesses to its 4,096 pages by each of the four chiplets in 8-bit saturating counters, 128 Kbit in eight 256x64 SRAMs. A 128-bit counter row holds the 16 counters of four neighbouring pages. The row is stored in a macro pair, with the low 64 bits in one macro and the high 64 bits in the other at the same address. Sub-bank 0 holds the even rows and sub-bank 1 the odd rows, each in two macro pairs. The four macros of a sub-bank share address and write data, so a sub-bank performs one read or one write per cycle. The macros have no write mask, and every update writes the whole row.

Sub-bank slots
~~~~~~~~~~~~~~

A parity bit toggles in every cycle from reset. Sub-bank 0 is read only in even cycles and sub-bank 1 only in odd cycles. The write-back follows its read by exactly three cycles and therefore falls in a cycle of the other parity, so a write never meets a read of its own sub-bank. An operation waits in the slice input register until the parity matches its sub-bank, which takes at most one cycle. The input register heads a three-entry queue, which lets ``smp_ready`` and ``crd_ready`` come from a flop.

Samples that alternate sub-banks run at one per cycle and samples on one sub-bank at one per two cycles. A gap in the stream costs at most one cycle before alternating samples run at full rate again. A rule that makes an operation wait only when the write in flight hits its sub-bank does not have this property, as shown in "Design review, Second review".

Update pipeline
~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which an operation in the input register has its slot and presents its address.

===== ======================================================================================================================================================================
cycle work
===== ======================================================================================================================================================================
0     row and sub-bank decode, epoch-valid bit read (1,024 to 1), SRAM address and read enable
1     SRAM read, row of the addressed pair selected and registered
2     row taken from cycle 4 when it holds the same row, else the read row gated by its epoch-valid bit, then the requester's counter incremented with saturation and merged
3     write-back of the row to its pair, epoch-valid bit set, majority test
4     candidate list insert, update or removal, written row held for forwarding
===== ======================================================================================================================================================================

Counting the edge at which a sample is accepted as edge 0, a sample that does not wait is written back at edge 4 and changes the list at edge 5. A sample that waits for its slot does both one edge later. The worst case is therefore 5 edges to write-back and 6 to the list change, within the bound of 6 cycles.

Two operations on one row use one sub-bank, so they enter cycle 0 an even number of cycles apart, and at least two. At a distance of two the earlier operation is in cycle 4 when the later one is in cycle 2. At a distance of four or more the earlier write-back has landed before the later read. Only the row held in cycle 4 is forwarded. The forwarded row takes precedence over the epoch gate, because the later operation read the epoch-valid bit in its cycle 0, before the earlier write-back set it.

The forwarding path from the cycle-4 row through the increment and merge into the cycle-3 register, the sorted list update and the epoch clear are each one cycle and may not be pipelined.

A counter read (``crd_*``) takes a slot like a sample, passes the forwarding and the epoch gate, and returns the page's four counts from cycle 3 without a write.

Epoch-valid vector
~~~~~~~~~~~~~~~~~~

A vector of 1,024 flops holds one bit per counter row. A row whose bit is clear reads as zero, and its write-back sets the bit. Clearing all 1,024 bits at an epoch end therefore clears every count in one cycle, without touching the SRAMs.

Majority test and candidate list
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In cycle 3 the slice sums the page's four updated counts into ``T`` and looks for the chiplet whose count ``c`` satisfies ``2c > T`` and ``c > THRESHOLD``. At most one chiplet can pass. If one passes and it is not the home named by the sample, the page is listed in cycle 4 with that chiplet as target and ``c`` as key. Otherwise the page is removed from the list if it is there. Counts only rise within an epoch, and a chiplet that takes the majority from another must hold more than the other's count, so the key of a listed page only rises.

The candidate list holds ``CANDIDATE_DEPTH`` entries of 24 bits {slice page, home, target, key}, 1,152 flops at the depth of 48. Every entry compares its page and its key with the operation in parallel, and the entries between the old and the new position shift by one in the same cycle. The ordering, eviction and refusal rules are those of "Umatilla-PPU interface, Slices and counting". The ``evt_*`` strobes report updates, new entries and drops to the top's counters.

Epoch end
~~~~~~~~~

At ``epo_req`` the slice lowers its ready signals and lets the operations already accepted finish. It then streams its list from the head on ``cnd_*``, unless the top asked for a discard. In one cycle it clears the list and the epoch-valid vector, pulses ``epo_done`` and takes samples again from the next cycle. The clear is one register that drives the 1,024 epoch-valid flops and the list's valid bits through a buffer tree.

Top
---

====================== ===============================================================================================
unit                   work
====================== ===============================================================================================
``ppu_link`` (4)       request register, decode and window check, one lookup in flight, outbound queue
``ppu_sample_xbar``    samples to slices by ``i[1:0]``, round robin per slice, registered paths at both ends
``ppu_lookup_xbar``    lookups to remap banks by ``i[1:0]``, round robin per bank
``ppu_remap_bank`` (4) the only path into a remap SRAM
``ppu_epoch``          epoch timer, slice drain and list readout
``ppu_planner``        batch store, re-check, pairing and the swap list
``ppu_swap``           swap sequence, acknowledgement record, copy engine and the two swap buffers
``ppu_axi``            AXI4 manager, 16-beat INCR bursts in order
``ppu_regs``           register file in the core domain
``ppu_reg_bridge``     four-phase register port and the handshake crossing
wrappers               ``ppu_sram_256x64``, ``ppu_sram_256x256``, ``ppu_clock_gate``, ``ppu_sync``, ``ppu_reset_sync``
====================== ===============================================================================================

Remap bank pipeline
~~~~~~~~~~~~~~~~~~~

Each bank runs one pipeline that carries, in order of arrival, lookups and first-touch installs, pending marks, home updates, pending clears, planner reads, register reads, and the sweep that clears the bank after a core reset. Nothing else reads or writes a remap SRAM. The arbitration among requests of one cycle is given in "Umatilla-PPU interface, Remap table".

===== ==============================================================================================================================
cycle work
===== ==============================================================================================================================
0     request leaves the link's request register (edge 0), window check, bank arbitration, SRAM address
1     SRAM read or the word forwarded from cycle 2, entry selected, response, install or update decided
2     write of the whole word when one was decided (no read is issued in this cycle), response or notice sent to the outbound queues
3     response in the link's output register, ``rsp_valid`` high from edge 3
===== ==============================================================================================================================

A lookup without contention therefore answers one edge inside the bound of 4. A write is decided from the read data in cycle 1 and takes the SRAM port in cycle 2, and the bank blocks the read that would have issued then. The operation behind a write is either in cycle 1 when the write is in cycle 2, in which case it takes the written word from cycle 2, or it reads after the write has landed. Cycle 2 into cycle 1 is the only forwarding path. Two links that first-touch one page in nearby cycles both get the first installer's home, because the second sees the page placed.

A pending mark or home update emits its FREEZE or HOME notice to all four outbound queues from cycle 2, the stage that also sends lookup responses. It enters the bank only when every queue has room. Each link therefore sees responses and notices in table order, and a response read before a pending mark reaches its chiplet ahead of the FREEZE.

Outbound queues
~~~~~~~~~~~~~~~

Each link has one outbound queue of four entries, which carries responses and notices in the order they leave the banks. Two entries are kept for notices alone, so a notice never waits behind lookup responses. Chiplets must take every response and notice without waiting on their request channel ("Umatilla-PPU interface, Chiplet obligations"), so the queues always drain.

Swap sequence
~~~~~~~~~~~~~

``ppu_swap`` runs the six steps of "Umatilla-PPU interface, Swaps" for one pair at a time. Pending marks, home updates and pending clears go through the bank pipelines like any other table write. The mark of Q is issued after the mark of P has left its bank, so FREEZE(P) precedes FREEZE(Q) on every link.

The acknowledgement record holds the two pages of the last swap and one bit per link, page and kind (FREEZE_ACK and HOME_ACK), 16 bits in all. A bit is set when its step starts and cleared by the matching acknowledgement. A step ends when its bits are clear or ``ACK_TIMEOUT`` expires. Bits left set by a timeout stay set. An acknowledgement that arrives later clears its bit and is not counted as stray. No swap starts while any bit is set, and only a core reset clears the record. ``STATUS`` reports an owed acknowledgement ("Umatilla-PPU interface, Registers").

Two failures decided this rule. A FREEZE_ACK that arrives late for a timed-out swap must never count for a later swap of the same page, because the chiplet may have translated the page again and issued writes that the copy would then overtake. A chiplet can owe four acknowledgements after a freeze timeout (FREEZE_ACK and HOME_ACK for both pages), and one that buffers only two stops taking responses and deadlocks its link. Chiplets must buffer four, and the record never lets the debt grow beyond one swap.

Copy engine
~~~~~~~~~~~

A swap copies two pages of 2,048 beats of 32 bytes each, 256 bursts of 16 beats in each direction, in the burst order of "Umatilla-PPU interface, AXI4 manager". Buffer 0 stages the bursts of P and buffer 1 those of Q, 16 bursts each. Both buffers are single-port. The read stream alternates bursts of P and Q, and the write stream trails it by one burst, so the buffer written from the read data channel and the buffer read for the write data channel differ. When a stalled subordinate brings both onto one buffer, the write side takes the port and ``axi_rready`` is held low for that cycle.

With the testbench memory (first read beat after 32 cycles, one beat a cycle, write response 8 cycles after the last beat) and four read bursts outstanding, the read stream runs at one beat a cycle. A swap then takes about 32 + 4,096 + 16 + 8, or 4,150 cycles from its first read request to its last write response (estimate), against the bound of 4,200.

Planner
~~~~~~~

At an epoch end with no batch running, the four lists stream into the batch store, 4 x ``CANDIDATE_DEPTH`` entries of flops. The planner reads each entry's remap entry through the bank pipelines, drops entries as "Umatilla-PPU interface, Batches" requires, pairs the rest per pair of chiplets and hands the pairs to ``ppu_swap`` in order. When an epoch ends while a batch runs, the slices discard their lists and ``SKIPPED_BATCHES`` counts it.

Register bridge
~~~~~~~~~~~~~~~

The bridge holds the request stable while a toggle crosses into the core domain through a two-flop synchronizer, and the core answers with its own toggle and held read data. Each half is reset by its own domain's reset and by a synchronized copy of the other domain's reset. The port does not acknowledge while the core domain is in reset. ``CTRL.ENABLE`` can only be set by software and is cleared only by a core reset, so ``WINDOW`` and ``FRAME_BASE`` stay fixed while the table and a swap are live.

Memories
--------

============ ==================== =================== ============ =============
use          macro                count               size (um)    assumed power
============ ==================== =================== ============ =============
counters     ``fakeram_256x64``   32, 8 in each slice 16.72 x 42.0 2 mW each
remap table  ``fakeram_256x64``   4                   16.72 x 42.0 2 mW each
swap buffers ``fakeram7_256x256`` 2                   33.25 x 84.0 6 mW each
============ ==================== =================== ============ =============

All 38 macros are single-port. Their Liberty gives 218 ps clock to output and 50 ps setup and hold, at the typical corner only. The pins are on M4 along one edge, and M1 to M4 are blocked over the macro. Only R0 (pins west) and MY (pins east) are used, which keeps the pins on track. The kit's behavioural models OR each write into the old word, so the project supplies correct models of both macros.

The memory release withdraws ``fakeram_256x128``, for which the counters and the remap table were first laid out. The kit set-up step makes a run-time copy of the platform without that macro and fails if any view still names it. Synthesis and layout read only that copy, and CI fails on any 256x128 macro in a netlist.

Timing budgets
--------------

The core period is 1,111 ps. Less 33 ps of setup uncertainty this leaves 1,078 ps, and a 5% late derate on the path takes about 54 ps more, so a register-to-register path at SS has a budget of about 1,020 ps.

The SRAM views are typical only. The budgets scale them by the standard cells' SS and FF ratios (about 1.43 and 0.75), which gives about 312 ps clock to output and 72 ps setup at SS and 37 ps hold at FF. These figures are estimates. Sign-off times the macros from the typical view with a 10% derate (240 ps clock to output), so budgets that meet the scaled figures meet sign-off with margin.

=============================================================== ======================== ================================
path                                                            estimate                 budget
=============================================================== ======================== ================================
counter SRAM clock to output, 4-to-1 select, register           525 ps                   1,020 ps
forwarding, cycle-4 row through increment and merge             600 ps                   1,020 ps
candidate list update at a depth of 48                          450 ps                   1,020 ps
epoch-valid read, 1,024 to 1                                    500 ps                   1,020 ps
epoch clear, one register to 1,024 flops                        buffer tree              one cycle
lookup cycle 0, link register to a remap SRAM about 180 um away 550 ps, plus 72 ps setup 1,020 ps
link pin to or from its port register                           wire only                1,111 - 555 - 33 = 523 ps
AXI4 pin to or from its port register                           wire only                1,111 - 445 - 33 = 633 ps
register port pin to or from its port register                  wire only                4,000 - 1,600 - 33 = 2,367 ps
slice port, top side of the boundary                            wire and top logic       40% to 85% of the period
hold into SRAM pins at FF                                       37 ps + 8 ps needed      delay cells beside each pin face
=============================================================== ======================== ================================

Port budgets count from the mean clock arrival at the port registers, because the neighbours on the block's clock root are balanced to its insertion delay ("Integration notes, Clocks"). The port budgets leave 523 ps or more inside the block, which is enough for the wire to a port register but not for logic. Every port is therefore registered at the boundary. Long paths found at the first placement are fixed in the RTL.

Slice port budgets
~~~~~~~~~~~~~~~~~~

A slice port budget is the time that the top takes on its side of the path, counted like the block's own from the mean clock arrival at the slice's registers. It is the set_input_delay or set_output_delay of the slice's constraints, and the slice's sign-off configuration holds each port to it. The top's share of a path is the arrival at the slice pin for an input, and for an output the period less uncertainty less the required time at the pin, both at SS with ideal clocks and the placement estimate.

A budget is the largest top's share over five placements of the top, with 10% of the period added for the clock tree and routing, rounded up to a whole percent and never under 40%. The five placements are those of runs 4, 7, 8 and 10 and of the CI trial at 348e82c (see the run table). The top's repair does not shorten a path that has slack, so the share of one port group moved by up to 210 ps over these placements (``smp_page``, from 268 to 477 ps).

================= ============================================================ ========= ======================== =========
group             ports                                                        direction largest top share (ps)   budget
================= ============================================================ ========= ======================== =========
samples           ``smp_valid``, ``smp_page``, ``smp_requester``, ``smp_home`` in        477                      53%
sample ready      ``smp_ready``                                                out       714                      75%
counter reads     ``crd_valid``, ``crd_page``                                  in        492                      55%
read handshake    ``crd_ready``, ``crd_rvalid``                                out       689                      73%
read data         ``crd_rdata``                                                out       439                      50%
epoch             ``epo_req``, ``epo_discard``                                 in        407                      47%
epoch done        ``epo_done``                                                 out       724                      76%
candidate ready   ``cnd_ready``                                                in        418                      48%
candidate control ``cnd_valid``, ``cnd_last``                                  out       683                      72%
candidate data    ``cnd_page``, ``cnd_home``, ``cnd_target``, ``cnd_key``      out       493                      55%
threshold         ``cfg_threshold``                                            in        473                      53%
events            ``evt_update``, ``evt_insert``, ``evt_drop``                 out       553                      60%
reset             ``rst_n``, ``scan_en``                                       in        494                      55%
scan in           ``scan_in``                                                  in        893 (5,327 in ``shift``) 83% (64%)
scan out          ``scan_out``                                                 out       837 (5,281 in ``shift``) 85% (63%)
================= ============================================================ ========= ======================== =========

In ``shift`` every other port keeps 40% of the 10 ns period. The scan ports take most of the period in ``func`` because the top gives its own scan ports 50% of the period, as the specification's limits ask even though they are static in that mode, and the wire from the outer channel mouths to a slice is long. The 10% margin would leave the slice too little time to buffer a scan input for hold, so in ``func`` the scan ports get what the slice can spare, 83% and 85%. That leaves 29 ps over the largest share of ``scan_in``. The control outputs take more than the data because the top decodes them before its registers.

Before these budgets every port had 40% each way. The top's share then exceeded that on twelve port groups at the placement of run 4, by up to 280 ps (``epo_done``), and the flat timing passed only because the slice's own side was short. The check in "Project checks, Slice port budgets" holds every new placement of the top to these budgets, in ``make`` and in CI.

Floorplan
---------

Slice
~~~~~

The core is 312 rows high (84.24 um), which holds two SRAM heights of 42.0 um. Utilization is standard-cell area over the core area outside the macros, and the width follows from 53% of it. The cell area is the synthesized area grown by 18% for scan flops, tap cells and repair, and the width is rounded up to a whole placement step. A 1.08 um pin strip on the west edge lies outside the core.

============================== ====================================== ===============================
item                           planned (estimate)                     built
============================== ====================================== ===============================
cells                          24,000                                 12,898 at synthesis
cell area                      about 2,990 um2                        2,191 um2
core outside the macros at 53% 2,990 / 0.53 = about 5,640 um2         2,191 / 0.53 = 4,134 um2
macro area                     8 x 16.72 x 42.0 = 5,618 um2           5,618 um2
core width                     11,260 / 84 = about 134 um             116.64 um
die                            about 134 x 84 um, 1.6:1               117.72 x 84.24 um, 1.40:1
central region                 134 - 2 x (6 + 2 x 16.72) = 55 um wide about 37 um wide, 3,140 um2 (derived)
============================== ====================================== ===============================

The outline misses the target of about 1.6:1. The slice has about half the planned cells, and its width follows from the 53% rule, so it is narrower than planned. The eight SRAMs form a group of four at the west edge and a group of four at the east edge, each two columns of two, flush with the north and south core edges so that no short rows remain. Sub-bank 0 is the west group and sub-bank 1 the east group. In each group the inner column faces the central region, and the outer column faces a channel of about 6 um at the core edge whose wires rise to M5 and M6 over the inner column. The west group therefore has its outer column in R0 and its inner column in MY, and the east group the reverse. The read registers, the forwarding datapath, the epoch-valid vector and the candidate list are placed in the central region.

All 125 slice pins are on the west edge, which faces the top logic, and reach the central region on M5 and M6 over the west group. Nearly all cells land in the central region, where 2,191 um2 in about 3,140 um2 gives a local density of about 70% (derived). Routability is therefore judged on the local density at the trial placement, not on the average.

Top
~~~

The four slices stand in one column on the east side, ``u_slice0`` at the north, all in R0 with their pins facing west. A band runs the full height on the west and holds all top logic, so every slice faces it directly and no slice interface runs through a channel.

================================ =============================================== ===========================================
item                             planned (estimate)                              built
================================ =============================================== ===========================================
die height                       4 x 84 + 3 x 12 = 372 um                        4 x 84.24 + 3 x 11.88 = 372.6 um
die width                        372 / 1.6 = about 232 um                        115.6 + 117.72 = 233.3 um, 1.60:1
band width                       232 - 134 - 4 um of separation = about 94 um    372.6 / 1.6 - 117.3 = 115.6 um (at RTL freeze)
slice channels                   12 um                                           11.82 to 11.89 um
band area outside its six macros about 26,600 um2                                about 34,700 um2
top cells of its own             17,000, about 2,100 um2                         22,713 at synthesis, 31,696 placed
================================ =============================================== ===========================================

The band is as wide as the 1.6:1 outline leaves beside the slices. It was widened from the planned 94 um to keep that outline with the narrower slices. The band is sized by the outline, not by its cell area. Its low density leaves room for the 256-bit swap datapath, the repeaters on the link paths and the hold delay cells at the SRAM pins. A cluster of two by two slices with a 105 um band would give 390 x 186 um, 2.1:1, and would route every slice interface through one channel.

Only each link's registers are held in a placement region at the band's end below or above its pins. Regions for the AXI4 strip and the bank area were tried and removed, because synthesis keeps unit names only on registers and the rest of each unit's logic piled up at the region edges (930 to 1,191 tracks of global-route overflow). Stacked memories stand one row (0.27 um) apart, because abutted ones put an M4 pin 48 nm from the neighbour's blockage. From the west edge the band holds a strip for the AXI4 registers and the copy datapath, the two swap buffers stacked at mid-height in R0 with their pins facing that strip, and then a logic column. The four remap banks and both crossbars sit at mid-height in the logic column. The units of links A and B are at the north end below their pins, and those of C and D at the south end. The planner, the batch store, the epoch control and the register file fill the rest of the column.

The middle channel, between ``u_slice1`` and ``u_slice2``, carries the clock trunk and brings the register port, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n`` and ``scan_en`` from the east edge to the band. The scan inputs and outputs use the two outer channels. The chains of ``u_slice0`` and ``u_slice1`` and half of the top's chains pass through the north channel, between ``u_slice0`` and ``u_slice1``, and the chains of ``u_slice2``, ``u_slice3`` and the rest of the top's through the south channel. The east pins stand on M4 and M6 at the mouth of their channel. The plan put all 198 east pins at the middle mouth, where the top's global route overflowed ("Design review, Layout review"). The pin edges are listed in "Integration notes, Pins".

Layers and power
~~~~~~~~~~~~~~~~

Slices route and strap on M1 to M6 and have their supply pins on M6. The top routes signals on M1 to M7, crosses the slices only on M7, and uses M8 and M9 for power alone. The static IR-drop limit of 3% a rail is split into 1% inside a slice and 2% at the top, because the drops of the two levels add. The power plan takes 2 mW for each 256x64 and 6 mW for each 256x256 macro, 16 mW in each slice and 20 mW in the band (84 mW of SRAM in all). Standard-cell power is taken from the activity of the sustained workload runs. At sign-off a slice draws 25.8 mW, of which its SRAMs take 20.5 mW, and its static IR drop is 0.46% (estimates).

Clock
-----

Insertion delay is at most 600 ps and skew at most 100 ps from the ``clk`` pin to every flop and SRAM clock pin, in the top and in all four slices. SRAM clock pins are sinks of the same tree as the flops.

The slice tree is built at the slice level. At the top the trunk runs from the ``clk`` pin on the east edge along the middle channel, about 140 um, to a vertical spine on the band's east side. The spine taps the four slice clock pins and feeds the band's tree for the top flops and the six top SRAMs. The far slices (``u_slice0``, ``u_slice3``) are about 144 um from the middle channel and the near slices (``u_slice1``, ``u_slice2``) about 48 um, so the near taps are delayed to match the far ones. The top balances each slice pin ahead of its own flops by the slice's insertion delay. Port registers are clocked near the mean arrival.

Insertion and skew over all levels are measured by the project's own script on the flat timing of the routed hand-off views.

============================== ======================================= =========
figure                         planned (estimate)                      measured
============================== ======================================= =========
slice tree insertion at SS     about 250 ps                            136 ps
slice tree skew                                                        11.8 ps
insertion at SS, all levels    about 200 + 250 = 450 ps                404.6 ps
insertion at FF, all levels                                            243.5 ps
skew at SS, all levels         100 ps at most                          54.1 ps
============================== ======================================= =========

Test
----

Scan uses mux-D flops (SDFH). They have only an inverted output, so the chains invert. A chain stays within one clock domain and holds at most 400 flops. A slice holds 1,024 epoch-valid and 1,152 list flops besides its pipeline, well within the 3,200 that its eight chains can hold.

Each slice declares its chain ports in the RTL, where they are tied off, and layout stitches the chains by location. The top brings every chain to ``scan_in`` and ``scan_out`` on the east edge. ``ppu_pkg`` sets ``SCAN_CHAINS`` to 57.

======== =============== =========== ===============
bits     chains          clock       flops per chain
======== =============== =========== ===============
0 to 31  8 in each slice ``clk``     357 to 358
32 to 55 24 in the top   ``clk``     at most 390
56       1 in the top    ``reg_clk`` 81
======== =============== =========== ===============

Synchronizers are kept off the chains. Clock gates are ASAP7 ICG cells behind ``ppu_clock_gate``, with ``scan_en`` on their test enable.

Verification
------------

A Python reference model of the slice and the top is written from this document and the interface specification before the RTL. It gives the expected counts, lists, batches, pairs and table contents that both testbenches check against.

The swap protocol and the remap bank pipeline are model-checked in Murphi before their RTL, at the smallest size at which requests collide. The swap protocol model holds the messages between the table and the chiplets, with bounded queues, lost and late acknowledgements and timeouts. Any message that a state does not expect is an error. The remap bank model steps one bank cycle by cycle with its write slot and the single forwarding path of this document, and no other stall or bypass. Both check ownership, data, order and deadlock. ``make model`` runs them outside CI in about five minutes. Both models find no error with the rules of the interface specification.

============= ========== =====
model         states     time
============= ========== =====
swap protocol 4,868,247  171 s
remap bank    274,101    16 s
============= ========== =====

Each counterexample of a broken variant is covered by a testbench run, as "Umatilla-PPU models, Counterexamples" lists.

The slice has its own testbench. The top testbench is written from the interface specification alone, independently of the RTL. It models four chiplets that keep translations and checks the one-home invariant in every cycle. Its AXI4 memory returns the first read beat after 32 cycles, takes one beat a cycle, answers a write 8 cycles after its last beat and gives an error response on request.

========= ================== =======================================================================================================================================================
testbench run                content
========= ================== =======================================================================================================================================================
slice     ``workload``       sustained samples, alternating and on one sub-bank, for the figures and for power
slice     ``same_row``       samples to one row at spacings 1 to 5, with gaps and counter reads mixed in
slice     ``gap``            alternating samples with gaps of either parity, throughput after each gap
slice     ``saturate``       counters driven to 255, majority test at saturation
slice     ``full_list``      more candidates than entries, equal keys, eviction and refusal
slice     ``epoch``          epoch ends with and without discard, counts read as zero afterwards
slice     ``reset``          reset in mid-traffic, first sample after release
slice     ``reads``          counter reads mixed with samples, sample rate under back-to-back reads
slice     ``turns``          samples on one sub-bank and counter reads on the other, offered together
slice     ``random``         random samples and counter reads against the reference model, seeds 1 and 2
top       ``workload``       sustained sampling and lookups on four links with swaps, for the figures and for power
top       ``first_touch``    one page first touched from several links at distances 0 to 4 cycles, ``WINDOW`` and ``FRAME_BASE`` writes while enabled, attempts to clear ENABLE
top       ``swap_traffic``   lookups queued at FREEZE, chiplet writes in flight at FREEZE, AXI4 ready stalls
top       ``acks``           dropped, late, duplicated and unexpected acknowledgements, a late FREEZE_ACK after a timeout with a write in flight, a chiplet owing four, held notices
top       ``batches``        a page listed again during the batch that moves it, an epoch end during a batch, full lists, a ``THRESHOLD`` change
top       ``axi_error``      read and write error responses during a copy
top       ``core_reset``     core reset alone in mid-traffic and mid-copy, chiplet and memory models reset with it
top       ``register_reset`` each reset alone and both together, at 16 ns, at 36 offsets across a register transfer
top       ``reset_release``  the release latency of each reset at the ports, a request withdrawn before it and one in its first cycle
top       ``random_reset``   resets from a random start state, two seeds
top       ``candidates``     a walk over the counter addresses, equal keys, ``TABLE`` reads during a batch
top       ``bank_races``     a pending mark after a first-touch install, lookups at a pending mark, a table read during the sweep
========= ================== =======================================================================================================================================================

Each ``workload`` run prints the figures below and writes the activity for power.

=============================== ========= ======================================================================= =============
figure                          testbench meaning                                                                 bound
=============================== ========= ======================================================================= =============
``sample_latency_cycles``       slice     most cycles from the input register to write-back or list change        6 at most
``samples_per_kcycle``          slice     samples per 1,000 cycles, alternating sub-banks                         990 at least
``samples_per_kcycle_one_bank`` slice     samples per 1,000 cycles on one sub-bank                                495 at least
``lookup_latency_cycles``       top       most cycles from lookup accepted to response valid, without contention  4 at most
``swap_cycles``                 top       mean cycles from a swap's first read request to its last write response 4,200 at most
=============================== ========= ======================================================================= =============

The project's own scripts add a scan shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across the levels with the insertion and skew figures, and a check of the placed design against the floorplan and scan rules of this document.

Sign-off
~~~~~~~~

The SRAM paths of every timing figure below are estimates.

===================== ============================ ============================
figure                ``ppu_slice``, run 11        ``ppu``, run 14
===================== ============================ ============================
setup slack at SS     +5.7 ps                      +82.0 ps
hold slack at FF      +9.7 ps                      +8.0 ps
static IR drop        0.47%, limit 1%              1.81%, limit 2%
power                 25.8 mW, SRAMs 20.5 mW       131.5 mW, SRAMs 118.9 mW
result                SIGNOFF PASS                 SIGNOFF PASS
===================== ============================ ============================

The slice's layout is that of commit f3d783b and the top's that of commit 472fa66. The top's power counts each slice with the 25.8 mW of its own run.
