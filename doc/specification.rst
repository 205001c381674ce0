Umatilla-PPU specification
==========================

Umatilla-PPU is the page placement unit on the base die of a four-chiplet GPU. It counts sampled accesses to a migratable window of 16,384 pages of 64 KB, finds the pages that a remote chiplet uses more than their home chiplet does, and exchanges them in pairwise swaps. It also keeps the remap table that gives every window page its home, answers home lookups from the four chiplets and installs a home at first touch. The block is implemented on ASAP7 at 1 GHz with 38 SRAM macros.

What is seen at the ports and registers is specified in "Umatilla-PPU interface". This document describes how the design meets it. It describes release 3.0, which has the function of release 2.2 at a core clock of 1 GHz, and keeps the outlines, pins, macro places and power grids of release 1.0. Release 2.1 has the function of release 1.1, which added the read check of ECO 1 to release 1.0, with the clock gates of release 2.0 and the spare cells of release 2.1. Release 2.2 bounded the wait for a failed copy's read beats ("ECO 2") by a change of the routed 2.1 top in its metal layers alone. Release 3.0 carries that function in its RTL, as release 2.0 carried ECO 1's, so the sections on the swap sequence and the copy engine describe it as part of the design. Each section says where earlier releases differed, and "Release 3.0" gives what changed for the faster clock. Layout and sign-off figures that have not yet been measured on release 3.0 are given for release 2.1 and marked with its run. Figures marked as planned or derived date from before synthesis and are estimates, apart from the planned cell counts of "Size", which are synthesized. The others are measured on the synthesized and routed design. A figure that rests on the typical-only SRAM views is an estimate even after layout.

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
level     module        instances             estimated cells         built cells                                   SRAMs
========= ============= ===================== ======================= ============================================= =======================
top       ``ppu``       1                     about 17,000 of its own 21,817 of its own at synthesis, 34,154 placed 4 remap, 2 swap buffers
partition ``ppu_slice`` 4 (``u_slice0`` to 3) about 24,000            12,679 at synthesis, 14,922 placed            8 counter
========= ============= ===================== ======================= ============================================= =======================

The slice is hardened once and placed four times. The top instantiates it without parameter overrides. The depth of the candidate list moves the size of the slice more than anything else. It is the package parameter ``CANDIDATE_DEPTH``, which may lie between 16 and 48 and is chosen to bring the slice nearest 24,000 cells. A trial synthesis gave 7,442 cells at a depth of 16 and 12,028 at 48, so the depth is 48. The top's batch store holds four times that depth, 192 entries, and is clock-gated. The slice is therefore about half its estimated size, which sets its outline ("Floorplan"). The synthesized size replaces the estimates as the planned size ("Size").

=========== ======== ========= =====================================================
clock       ``func`` ``shift`` drives
=========== ======== ========= =====================================================
``clk``     1.0 ns   10 ns     core logic, the four slices and all 38 SRAMs
``reg_clk`` 4.0 ns   10 ns     the register port and its half of the register bridge
=========== ======== ========= =====================================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``, in which ``scan_en`` is held high. Setup uncertainty is 33 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS (0.63 V, 100 C), and hold at SS and at FF (0.77 V, 0 C), with a 5% OCV derate early and late. Every corner uses the kit's one RC extraction. The SRAMs have only a typical Liberty view, so they carry a 10% derate instead.

Paths between the two clock domains are constrained by a maximum delay of one core period (1,000 ps) in both modes, which is the specification's limit for crossings. The asynchronous reset inputs have the same bound. A false path would be enough for the synchronized toggles, but the held request and read data must settle before the toggle that announces them is sampled.

Both resets are asserted asynchronously and released through a two-stage synchronizer (``ppu_reset_sync``) in their own domain. The top drives the synchronized core reset to each slice as a synchronous input. Every other flop has a synchronous reset, because the ASAP7 scan flops have no reset pin. What each reset clears and how long it must be held is specified in "Umatilla-PPU interface, Clocks and resets".

Size
~~~~

The requirements estimated about 24,000 cells for a slice and 17,000 for the top's own logic, or about 113,000 placed cells in all. Those estimates came before any synthesis. The planned size is now the synthesized size of the complete design at a ``CANDIDATE_DEPTH`` of 48. Nothing was added to reach a size. Counts below are of standard cells and leave out the SRAMs. They are those of release 2.1, synthesized at 1,111 ps. Release 3.0 synthesizes the same units at 1,000 ps, with the terms of ECO 2 in the swap sequence and the copy engine.

=================================== ======== ===================== ======================
cells                               estimate planned (synthesized) placed (release 2.1)
=================================== ======== ===================== ======================
``ppu_slice``                       24,000   12,679                15,084
``ppu``, own logic                  17,000   21,874                35,656
unique logic, one slice and the top 41,000   34,553                50,740
all cells, four slices and the top  113,000  72,590                95,992
=================================== ======== ===================== ======================

The placed counts are those of the routed netlists of release 2.1 (run 37) without tap, fill and decap cells, the spare cells included (168 in a slice and 1,533 at the top). Without the spares, from synthesis to the routed layout the slice gains 2,237 cells and the top 12,249, against 2,243 and 12,337 in release 2.0 and 1,490 and 8,431 in release 1.x. The likely causes are the hold repair, which in release 2.0 also works in ``shift``, and the delay cells that balance each register gate of the top, but the split was not measured. At the RTL freeze of release 1.x, with the column floorplan's budgets, the RTL gave 12,898 and 22,713 cells.

The tables below give the synthesized cells of every unit. Each level was synthesized twice more with the script, libraries, settings and constraints of its flat run (``make unit-cells``). The grouped run keeps every module but optimises across the borders like the flat run and only then assigns each cell to the module that it came from. Its totals therefore equal the flat totals, and a cell that serves two units is counted in one of them. The strict run builds every module on its own and a repeated module once for its most critical instance, so no logic is shared or simplified across a border. In release 1.x it needed 3% to 5% more cells, which shows how little logic the grouped run moves between units. A unit is an instance of the RTL with everything below it that no other row claims. The rows named after a level hold the cells left at that level itself, nearly all inverters and tie cells. Registers are the flip-flops of each unit. Each SRAM wrapper holds its macro and the macro's clock gate, and the clock gate of a register bank is counted in the unit whose flops it drives.

.. cells by unit, generated by make unit-cells (scripts/unit_cells.py)

``ppu_slice``

================================= ========= ====== ========= ===== =====
unit                              instances cells  registers share SRAMs
================================= ========= ====== ========= ===== =====
input queue                       1         302    75        2.4%
counters and SRAM wrappers        1         418    128       3.3%  8
update pipeline and majority test 1         1,188  377       9.4%
epoch-valid vector                1         3,724  1,025     29.4%
candidate list                    1         6,601  1,202     52.1%
slice epoch control               1         152    56        1.2%
``ppu_slice`` itself              1         294    0         2.3%
total                                       12,679 2,863     100%
================================= ========= ====== ========= ===== =====

``ppu``

================================= ========= ====== ========= ===== =====
unit                              instances cells  registers share SRAMs
================================= ========= ====== ========= ===== =====
chiplet links                     4         1,342  516       6.1%
outbound queues                   4         3,092  672       14.1%
sample crossbar                   1         2,098  556       9.6%
lookup crossbar                   1         117    68        0.5%
remap banks and SRAM wrappers     4         2,322  520       10.6% 4
table control and notices         1         738    28        3.4%
table arbiter                     1         95     23        0.4%
epoch control                     1         367    77        1.7%
planner and batch store           1         5,762  5,320     26.3%
swap sequence and buffer wrappers 1         800    164       3.7%  2
copy engine                       1         262    72        1.2%
AXI4 manager                      1         1,284  601       5.9%
register file                     1         789    204       3.6%
event counters                    18        1,800  447       8.2%
register bridge and synchronizers 1         323    165       1.5%
reset synchronizers               4         12     8         0.1%
``ppu`` itself                    1         671    0         3.1%
total                                       21,874 9,441     100%
================================= ========= ====== ========= ===== =====

The cells of each table are those of the level's flat synthesis, type for type. Runs with strict borders give 12,155 cells for ``ppu_slice`` (-4.1%) and 23,121 cells for ``ppu`` (+5.7%).

.. end of the generated cells by unit

Half of the slice is the candidate list, whose 48 entries each compare page and key with the operation and shift in the same cycle. Almost a third is the epoch-valid vector with its one-cycle clear. The counters themselves are in the SRAMs, so the read-modify-write logic around them is small. A quarter of the top is the planner, nearly all of it the batch store of 192 entries in flops, four times the list depth. The link side (links, outbound queues, both crossbars, remap banks and table control) takes another 45%.

Every function of the requirements maps to units of the tables as below. Every unit serves at least one of these functions, apart from the cells left at the levels themselves.

================================================================== ============================================================================================
function                                                           units
================================================================== ============================================================================================
sampled accesses on four 32-bit valid/ready links                  chiplet links
steering each sample to its slice                                  sample crossbar
four 8-bit counters per page in eight 256x64 SRAMs, two sub-banks  counters and SRAM wrappers, input queue (sub-bank slots)
read-modify-write at one sample per cycle with forwarding          update pipeline and majority test
one epoch-valid bit per four pages, cleared in one cycle           epoch-valid vector, slice epoch control
majority above the threshold and sorted candidate list             update pipeline and majority test, candidate list
remap table of home, placed and swap-pending in four 256x64 SRAMs  remap banks and SRAM wrappers, table control and notices
lookups on the four links and first-touch homes                    chiplet links, lookup crossbar, remap banks and SRAM wrappers, outbound queues
pairing candidates into batched swaps at each epoch end            epoch control, slice epoch control, planner and batch store, table arbiter
pending marks and the acknowledgements of freeze and new homes     swap sequence and buffer wrappers, table control and notices, outbound queues, table arbiter
copy through two 256x256 swap buffers on the 256-bit AXI4 manager  swap sequence and buffer wrappers, copy engine, AXI4 manager
32-bit request/acknowledge register port on its own clock          register bridge and synchronizers, register file, event counters
a reset for each clock domain                                      reset synchronizers
================================================================== ============================================================================================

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
``ppu_link`` (4)       request register, decode and window check, samples and other requests in two queues, one lookup in flight, outbound queue
``ppu_sample_xbar``    samples to slices by ``i[1:0]``, round robin per slice, registered paths at both ends
``ppu_lookup_xbar``    lookups to remap banks by ``i[1:0]``, round robin per bank
``ppu_remap_bank`` (4) the only path into a remap SRAM
``ppu_epoch``          epoch timer, slice drain and list readout
``ppu_planner``        batch store, re-check, pairing and the swap list
``ppu_swap``           swap sequence, acknowledgement record, copy engine and the two swap buffers
``ppu_axi``            AXI4 manager, 16-beat INCR bursts in order, each read beat registered with its flag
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

The acknowledgement record holds the two pages of the last swap and one bit per link, page and kind (FREEZE_ACK and HOME_ACK), 16 bits in all. A bit is set when its step starts and cleared by the matching acknowledgement. A step ends when its bits are clear or ``ACK_TIMEOUT`` expires. Bits left set by a timeout stay set. An acknowledgement that arrives later clears its bit and is not counted as stray. No swap starts while any bit is set, and only a core reset clears the record. ``STATUS`` bit 5 reports an acknowledgement owed after a timeout ("Umatilla-PPU interface, Registers").

Two failures decided this rule. A FREEZE_ACK that arrives late for a timed-out swap must never count for a later swap of the same page, because the chiplet may have translated the page again and issued writes that the copy would then overtake. A chiplet can owe four acknowledgements after a freeze timeout (FREEZE_ACK and HOME_ACK for both pages), and one that buffers only two stops taking responses and deadlocks its link. Chiplets must buffer four, and the record never lets the debt grow beyond one swap.

Step 3 ends when the copy engine reports that it is done. It reports a failure when a read beat or a write response of the copy was in error (Copy engine), and ``ppu_swap`` then runs step 4 with the old homes, as after a freeze timeout. Each beat or response in error pulses ``error_response`` once, and a registered copy of it sets ``ERROR.AXI``. A beat with both a wrong flag and an error response therefore gives one pulse, and ``SWAPS_FAILED`` counts the swap once whatever the number of errors. In release 1.0 a read beat was in error only by its response.

One wait timer serves the waits of steps 2 and 5. It is loaded from ``ACK_TIMEOUT`` when the mark or home update of Q comes back from its bank (``timer_start``), counts down behind its own clock gate, and expires at 1. The flag ``timer_limited`` is set with the load when the value is not 0, so a value of 0 never expires, and it is cleared when the wait ends. The timer is also loaded in step 3 (``copy_wait_start``) by the registered error pulse that sets ``ERROR.AXI`` while ``timer_limited`` is clear, which is the copy's first error. That load forces bit 16 of the value to 1, so the limit is at least 65,536 cycles. The timer's load select ``timer_load`` is ``timer_start`` or ``copy_wait_start``, and the same term opens the timer's clock gate. While ``timer_limited`` stays clear, because ``ACK_TIMEOUT`` was 0, every further error pulse of the copy loads the timer again with the value then in force. Once the flag is set, later errors leave the running wait alone. The expiry (``timeout``) holds until the copy ends and reaches the copy engine as ``read_expired``. The flag is cleared when step 3 ends, which stops the timer. Releases 1.0 to 2.1 left the timer idle in step 3, and release 2.2 added the load in step 3 as ECO 2.

Copy engine
~~~~~~~~~~~

A swap copies two pages of 2,048 beats of 32 bytes each, 256 bursts of 16 beats in each direction, in the burst order of "Umatilla-PPU interface, AXI4 manager". Buffer 0 stages the bursts of P and buffer 1 those of Q, 16 bursts each. Both buffers are single-port. The read stream alternates bursts of P and Q, and the write stream trails it by one burst, so the buffer written from the read data channel and the buffer read for the write data channel differ. When a stalled subordinate brings both onto one buffer, the read beat takes the port and the write side waits. ``axi_rready`` is high whenever the core domain is out of reset, because the buffers have room for every burst that the engine asks for.

The copy engine frames the read beats by count. ``r_beat`` counts the beats of the current burst and ``r_burst`` the completed bursts, and a beat with ``r_beat`` at 15 completes its burst. ``ppu_axi`` registers ``axi_rlast`` into ``r_last`` in the same cycle as ``axi_rdata`` and ``axi_rresp`` (``r_data`` and ``r_response``). That input register is the only stage that holds a beat, so the flag reaches the copy engine through ``ppu_swap`` together with its own beat. For every valid beat the engine compares ``r_last`` with ``r_beat == 15`` and ORs a mismatch into the beat's error, ``r_beat_error``, which is otherwise the response check ``r_error``. ``r_beat_error`` takes the place that ``r_error`` had in release 1.0. It sets the engine's error flop, which stops the read and write address requests, and it drives ``error_response``. The count is not changed by the flag, so the bursts after a wrong flag stay aligned. The change adds one flop (``r_last``) and the gates of the comparison, and no port of ``ppu`` or ``ppu_slice`` changes.

The engine reports the end of the copy (``finish``, registered into ``done`` and ``failed``) when it is active, every read burst issued has all its beats (``r_burst == ar_count``), every write burst issued has its response (``b_count == aw_count``), and either the copy is in error or all 256 write bursts have their responses. The read condition is also met by ``read_expired``. The timer runs only after an error, so a copy that is not in error waits for every beat, and a failed copy whose beats all arrive before the limit ends when they do. A read burst of another length than 16 beats ("Umatilla-PPU interface, AXI4 manager") misplaces its flag and raises the error, and the expiry then ends the copy as failed even though the count still waits for beats. No framing rule can tell a short burst from a 16-beat burst whose flag came early, which ECO 1 must frame by count, so the wait is bounded and the framing kept. In releases 1.0 to 2.1 there was no limit in step 3, and a short burst held the swap there until a core reset.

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

All 38 macros are single-port. Their Liberty gives 218 ps clock to output and 50 ps setup and hold, at the typical corner only. The assumed power is the plan's of release 1.0. The views charge 1.345 pJ on every clock edge, so in release 2.0 each macro's clock is gated by its accesses ("Clock gates"). The pins are on M4 along one edge, and M1 to M4 are blocked over the macro. Only R0 (pins west) and MY (pins east) are used, which keeps the pins on track. The kit's behavioural models OR each write into the old word, so the project supplies correct models of both macros.

The memory release withdraws ``fakeram_256x128``, for which the counters and the remap table were first laid out. The kit set-up step makes a run-time copy of the platform without that macro and fails if any view still names it. Synthesis and layout read only that copy, and CI fails on any 256x128 macro in a netlist.

Timing budgets
--------------

The core period is 1,000 ps. Less 33 ps of setup uncertainty this leaves 967 ps, and the 5% late derate scales the delay of the path, so a register-to-register path at SS has a budget of about 967 / 1.05, or 921 ps. Because the derate scales the delay and not the period, every path loses the whole 111 ps by which the period shrank from 900 MHz, and a path with less than 111 ps of setup slack at 900 MHz fails at 1 GHz.

The SRAM views are typical only. The budgets scale them by the standard cells' SS and FF ratios (about 1.43 and 0.75), which gives about 312 ps clock to output and 72 ps setup at SS and 37 ps hold at FF. These figures are estimates. Sign-off times the macros from the typical view with a 10% derate (240 ps clock to output), so budgets that meet the scaled figures meet sign-off with margin.

================================================================ ======================== =============================== ================
path                                                             estimate                 budget at 1 GHz                 2.2 at 900 MHz
================================================================ ======================== =============================== ================
counter SRAM clock to output, 4-to-1 select, register            525 ps                   921 ps                          1,020 ps
forwarding, cycle-4 row through increment and merge              600 ps                   921 ps                          1,020 ps
candidate list update at a depth of 48                           450 ps                   921 ps                          1,020 ps
epoch-valid read, 1,024 to 1                                     500 ps                   921 ps                          1,020 ps
epoch clear, one register to 1,024 flops                         buffer tree              one cycle                       one cycle
lookup cycle 0, link register to a remap SRAM about 180 um away  550 ps, plus 72 ps setup 921 ps                          1,020 ps
link pin to or from its port register                            wire only                1,000 - 555 - 33 = 412 ps       523 ps
AXI4 pin to or from its port register                            wire only                1,000 - 445 - 33 = 522 ps       633 ps
register port pin to or from its port register                   wire only                4,000 - 1,600 - 33 = 2,367 ps   2,367 ps
scan ports in ``func``, static                                   wire only                half the period, 500 ps         556 ps
crossings and asynchronous inputs, maximum delay                 \-                       one period, 1,000 ps            1,111 ps
slice port, top side of the boundary                             wire and top logic       40% to 77% of the period        40% to 80%
slice port path, top and slice shares together                   \-                       about 921 ps                    about 1,020 ps
port registers' clock arrivals about their mean                  \-                       50 ps                           55 ps
hold into SRAM pins at FF                                        37 ps + 8 ps needed      delay cells at each pin face    the same
================================================================ ======================== =============================== ================

The neighbours on the block's clock root are balanced to 600 ps at SS, the insertion delay of the requirements, while the block's own port registers are clocked at their mean arrival, 71.0 ps earlier in run 73 ("Integration notes, Clocks"). The constraints count the port delays from that mean and move them by the lead, so a link or AXI4 input keeps the figure of the table less the lead inside the block (about 341 ps for a link at SS in run 73), and an output must hold for the lead. Sign-off's clock check holds the arrivals at the port registers within the figure of the table around their mean. The port budgets leave enough time for the wire to a port register but not for logic. Every port is therefore registered at the boundary. The exceptions are the incoming readies of the channels that the block sends on, which select the load of that channel's output register in the cycle in which they arrive ("Umatilla-PPU interface, Top-level ports"). At 1 GHz they are the top's tightest class ("Release 3.0"). Long paths found at the first placement are fixed in the RTL.

Slice port budgets
~~~~~~~~~~~~~~~~~~

A slice port budget is the time that the top takes on its side of the path, counted like the block's own from the mean clock arrival at the slice's registers. It is the set_input_delay or set_output_delay of the slice's constraints, and the slice's sign-off configuration holds each port to it. The top's share of a path is the arrival at the slice pin for an input, and for an output the period less uncertainty less the required time at the pin, both at SS with ideal clocks and the placement estimate.

A budget is the largest top's share at a placement of the top, with 10% of the period added for the clock tree and routing, rounded up to a whole percent and never under 40%. The budgets of release 3.0 were derived from the top placed at 1,000 ps on the views of the slice placed at 1,000 ps (commit 96c5724). Those of releases 1.x to 2.2 came by the same rule from five placements of the top at 900 MHz (runs 18, 20, 22, 23 and 24). The top's repair does not shorten a path that has slack, so over those five placements the share of ``smp_ready`` moved from 596 to 771 ps.

================= ============================================================ ========= ======================== ====== ===========
group             ports                                                        direction largest top share (ps)   budget budget, 2.2
================= ============================================================ ========= ======================== ====== ===========
samples           ``smp_valid``, ``smp_page``, ``smp_requester``, ``smp_home`` in        488.9 (``smp_page``)     59%    63%
sample ready      ``smp_ready``                                                out       635.7                    74%    80%
counter reads     ``crd_valid``, ``crd_page``                                  in        412.3                    52%    59%
read handshake    ``crd_ready``, ``crd_rvalid``                                out       600.5 (``crd_rvalid``)   71%    69%
read data         ``crd_rdata``                                                out       366.5                    47%    43%
epoch             ``epo_req``, ``epo_discard``                                 in        403.8                    51%    55%
epoch done        ``epo_done``                                                 out       662.7                    77%    75%
candidate ready   ``cnd_ready``                                                in        403.5                    51%    47%
candidate control ``cnd_valid``, ``cnd_last``                                  out       668.6                    77%    75%
candidate data    ``cnd_page``, ``cnd_home``, ``cnd_target``, ``cnd_key``      out       395.4                    50%    54%
threshold         ``cfg_threshold``                                            in        426.3                    53%    60%
events            ``evt_update``, ``evt_insert``, ``evt_drop``                 out       464.8                    57%    67%
reset             ``rst_n``, ``scan_en``                                       in        556.9                    66%    70%
scan in           ``scan_in``                                                  in        \-                       40%    40%
scan out          ``scan_out``                                                 out       \-                       40%    40%
================= ============================================================ ========= ======================== ====== ===========

Every share in the table but that of ``crd_rdata`` is shorter in picoseconds than at 900 MHz, while five groups take a larger fraction of the shorter period, so the slice's own side of those paths is shorter than in release 2.2. The scan ports keep the floor of 40%, and their shares were not tabled again. In ``shift`` every port keeps 40% of the 10 ns period, which every share lies well within. The control outputs take more than the data because the top decodes them before its registers. The reset reaches all four slices from one synchronizer, so its share is that of the farthest slice.

Each slice chain enters and leaves the slice through a flop of the top next to the slice pin ("Test"). Before that, the top's own scan ports, which carry half the period in ``func``, drove the slice's scan inputs directly. The top's share then reached 893 ps at 900 MHz, and the slice kept +5.7 ps on a scan input with a budget of 83%.

The check in "Project checks, Slice port budgets" holds every new placement of the top to these budgets, in ``make`` and in CI. It passes on the top of release 3.0.

Floorplan
---------

Slice
~~~~~

The slice is portrait, with its eight counter memories in one block at the south end and its logic at the north end under its pins. The block is two rows of four. In each sub-bank the low halves stand in MY and the high halves in R0, with their pins facing a channel of 5.66 um between them. Sub-bank 0 is the west pair of columns and sub-bank 1 the east pair, and pair 0 of each sub-bank takes the north row, next to the logic. The north row stands 0.24 um (five M4 tracks) above the south row, because abutted rows put the north row's lowest pins beside the south row's blockage.

The block sets the width, four memories and two pin channels rounded up to a whole placement step (78.19 um). Utilization is standard-cell area over the core area outside the memories, and the height follows from 53% of it in whole rows. The cell area is the synthesized area grown by 18% for scan flops, tap cells and repair.

============================== ====================================== =========================================
item                           planned (estimate)                     built
============================== ====================================== =========================================
cells                          24,000                                 12,646 at synthesis
cell area after repair         about 2,990 um2                        2,191 um2
core outside the memories      2,191 / 0.53 = 4,134 um2               4,136 um2, 52.7% used at placement
memory area                    8 x 16.72 x 42.0 = 5,618 um2           5,618 um2
width                          4 x 16.72 + 2 x 5.5 = 77.9 um          78.19 um (channels 5.66 um)
height                         9,752 / 78.2 = about 124.7 um          124.74 um (462 rows)
die                            about 78 x 124.7 um, 1.60:1            78.19 x 124.74 um, 1.60:1, 9,754 um2
logic region                   about 78 x 40 um                       78.19 x 40.5 um above the block
============================== ====================================== =========================================

The read registers, the forwarding datapath, the epoch-valid vector and the candidate list are placed in the logic region, where the cells stand at 65% to 70% (derived). The pin channels hold the SRAM clock buffers and the hold delay cells at the memory pins. Each channel carries the wires of four memories, about 280 pins over 42 um against about 114 M5 and 152 M3 tracks, so the wires to the south row rise over the north row on M5 and M6. Global routing overfills a few gcell edges in the channels at the boundary between the rows, all with free tracks, and the longest read path, from the south row, had about 536 ps of slack at SS at 900 MHz (run 19).

All 125 signal pins are on the north edge, on M5, ten tracks apart, in one stretch per interface from west to east: samples, counter reads, threshold, events, epoch, candidates, clock and reset, scan. The top reaches each pin along M5 from above.

Top
~~~

The four slices stand in one row along the south edge, ``u_slice0`` at the west, all in R0 with their pins facing north, 11.9 um apart. A band 92.9 um high runs the full width north of them and holds all top logic, so every slice faces it directly. The die is four slices and three channels wide, and as high as the 1.6:1 outline allows.

================================ =============================================== ===========================================
item                             planned (estimate)                              built
================================ =============================================== ===========================================
die width                        4 x 78 + 3 x 12 = about 350 um                  4 x 78.19 + 3 x 11.9 = 348.41 um
die height                       350 / 1.6 = about 217 um                        217.62 um (806 rows), 1.60:1
die area                         about 76,000 um2                                75,821 um2
band                             about 350 x 92 um                               348.41 x 92.88 um
slice channels                   12 um                                           11.86 to 11.90 um
top cells of its own             17,000, about 2,100 um2                         22,078 at synthesis, 5,286 um2 placed
================================ =============================================== ===========================================

The band is sized by the outline, not by its cell area, and its cells stand at about 19% of the area outside its macros. The room takes the 256-bit swap datapath, the repeaters on the long paths along the band and the hold delay cells at the SRAM pins.

The two swap buffers stand side by side at the band's west end, flush with the north edge, both in R0 with their pins facing west. The AXI4 strip lies west of buffer 0, and buffer 1's logic in a 12 um channel between the two, so buffer 1's wires cross buffer 0 on M5 to M7. The AXI4 pins are spread over the buffers' full height, because packed together they overfilled the routes into the strip. The four remap banks form a row in the middle of the band, each in MY with its pins towards a channel of 8 um on its east, and both crossbars lie around them.

The units of links A and B are held in placement regions under their pins on the north edge, and those of C and D in regions at the band's south edge above the channels that bring their wires up from the south edge. A region holds a unit's registers only, because synthesis keeps unit names only on registers, so the crossbars, the remap banks and the AXI4 strip have none. The planner, the batch store, the epoch control and the register file fill the rest of the band. The channels between the slices are closed to placement but for repair buffers.

==================== ============ ========================================================================
pins                 edge         position
==================== ============ ========================================================================
``lnk_a_*``          north        60 um centred at 34% of the width
``lnk_b_*``          north        60 um centred at 86% of the width
``lnk_c_*``          south        mouth of the channel between ``u_slice1`` and ``u_slice2``
``lnk_d_*``          south        mouth of the channel between ``u_slice2`` and ``u_slice3``
``axi_*``            west         over the height of the swap buffers
``clk``              east         4 um above the band's south edge, where the clock trunk starts
other ports          east         the band's east edge, above ``clk``
==================== ============ ========================================================================

The link C and D pins keep 1.08 um from the slices, because wires at the outermost pins touched the slices' obstructions. The exact positions are listed in "Integration notes, Pins".

Layers and power
~~~~~~~~~~~~~~~~

Slices route and strap on M1 to M6 and have their supply pins on M6. The top routes signals on M1 to M7, crosses the slices only on M7, and uses M8 and M9 for power alone. The static IR-drop limit of 3% a rail is split into 1% inside a slice and 2% at the top, because the drops of the two levels add. The power plan of release 1.0 took 2 mW for each 256x64 and 6 mW for each 256x256 macro, 16 mW in each slice and 20 mW in the band (84 mW of SRAM in all). Standard-cell power is taken from the activity of the sustained workload runs. In release 1.1 a slice drew 25.8 mW at sign-off, of which its SRAMs took 20.5 mW. With the clock gates of release 2.0 it draws 8.9 mW, as it does in release 2.1, and its static IR drop is 0.35% in release 2.1 (estimates, "Clock gates").

Spare cells
~~~~~~~~~~~

Since release 2.1 both levels hold islands of spare cells in their base layers, so that a change of the function can be made in the metal layers alone. Each island is one set of the cells below, all of the L flavor and named ``spare_<island>_<kind><n>``. The kit has no 2-input multiplexer, so a third AOI22 stands in for it.

===== ======================== ===== ==========================================================
kind  cell                     count connection
===== ======================== ===== ==========================================================
dff   ``DFFHQNx1_ASAP7_75t_L`` 2     clock pin on the level's ``clk`` tree, D tied low, QN open
nand2 ``NAND2x1_ASAP7_75t_L``  3     inputs tied, output open
nor2  ``NOR2x1_ASAP7_75t_L``   3     inputs tied, output open
and2  ``AND2x2_ASAP7_75t_L``   1     inputs tied, output open
or2   ``OR2x2_ASAP7_75t_L``    1     inputs tied, output open
xor2  ``XOR2x1_ASAP7_75t_L``   1     inputs tied, output open
xnor2 ``XNOR2x1_ASAP7_75t_L``  1     inputs tied, output open
aoi22 ``AOI22x1_ASAP7_75t_L``  3     inputs tied, output open
oai22 ``OAI22x1_ASAP7_75t_L``  1     inputs tied, output open
inv   ``INVx1_ASAP7_75t_L``    2     input tied, output open
buf   ``BUFx4_ASAP7_75t_L``    1     input tied, output open
tielo ``TIELOx1_ASAP7_75t_L``  1     drives the flops' D and half of the gates
tiehi ``TIEHIx1_ASAP7_75t_L``  1     drives the other half of the gates
===== ======================== ===== ==========================================================

The islands are created after global placement and legalized with the rest of the cells. The gates, the ties and their nets are held by dont_touch, so repair leaves them alone. The spare flops are released from dont_touch while the clock tree is built, so the tree builder connects them as sinks of the ungated core clock and balances them with the other registers, and held again afterwards, which keeps their size and flavor. They stay out of the scan chains, so a change that uses one needs no restitching, and the scan check counts them apart by name, as it counts the synchronizer stages.

An island goes where it reaches the most free points of the rows still uncovered, within 22 um along x plus y in a slice and 24 um at the top, until every free point is covered. The island's width, legalization and the grid of points add up to about 4.5 um, which keeps every cell within 30 um of a spare of each function. A gap narrower than 6 um between two macros is a pin channel, whose memory clock gates and hold cells leave no room for an island, so one island stands at the channel's open end instead. An island inside a unit region joins the region's group, and none straddles a region's edge. The slice's 8 islands are the 6 that cover the logic region and one at the mouth of each pin channel. The top needs 73, far more than the plan's estimate of about 30, because the memories and the slice channels cut its band into strips. With a reach of 26 um it had 64 islands and left a cell 30.3 um from a spare (run 35). Seven of them lie within 30 um of the copy engine, where the first change (ECO 2) was made. The figures and tables below are those of release 2.1 (run 37). Release 3.0 places its islands by the same method.

================================ ===================== =====================
figure                           ``ppu_slice``         ``ppu`` own cells
================================ ===================== =====================
islands                          8                     73
spare cells                      168 (1.1% of cells)   1,533 (4.2% of cells)
spare cell area                  0.9%                  3.1%
spare flops, new clock sinks     16                    146
farthest cell from a spare       23.9 um               27.1 um
farthest pin-channel cell        86.6 um (bound 89.9)  no pin channel
utilization at placement         53.1% (52.4% in 2.0)  19.6%
spare power at TT                0.02 mW               0.16 mW
================================ ===================== =====================

.. image:: images/ppu_slice_routed.png
   :alt: routed slice with its eight spare islands in red, six in the logic region and one at the mouth of each pin channel

The picture shows the routed slice of release 3.0 at 1 GHz (``make doc-pictures``, run 44's layout), with its islands in red: six in the logic region under the pins and one at the top of each pin channel between the memory columns.

``make spare-table`` reads each routed level and fails unless every island is complete, every spare input is tied to its island's own tie, every spare output is open and every distance lies within its bound ("Project checks, Spare cells"). It writes the tables below, which are copied here by ``make doc-spares``. They give every island with its place and cells, and for each function the largest distance from a cell that is not a spare, filler, tap or tie to the nearest spare of that function.

.. include:: ppu_slice_spares.inc

.. include:: ppu_spares.inc

Metal-only changes
~~~~~~~~~~~~~~~~~~

Release 2.2 was built as a change of the routed, signed-off 2.1 top in its metal layers alone (ECO 2). A scripted stage opened the 2.1 top database, found its cut points by function in the routed netlist and built the changed cones of "Swap sequence" and "Copy engine" from 23 spare gates of islands 31, 34, 30 and 44. It routed again only the nets that gained or lost a pin. No cell was added, removed, moved or resized, and the ECO top had a sign-off configuration of its own (``ppu_eco2``) whose frozen table kept the base layers, pins, outline and clock tree. The stage, its patch of the RTL and testbench, its cut-point script and its configuration are kept at commit 63a30ae, from which release 2.2 is rebuilt. Release 3.0 is built from RTL that holds the change, so every spare is free again.

Two checks stay on main for a later change of this kind. ``make spare-table SPARES_USED=<table>`` lists the spares that the change used and measures the distances over the spares left, and ``make mask-compare MASK_CHANGE=<gds>`` compares the changed GDS with the release's and fails unless every layer below Metal1 and every placement is equal ("Project checks, Spare cells" and "Project checks, Masks").

Clock
-----

Insertion delay is at most 600 ps and skew at most 100 ps from the ``clk`` pin to every flop and SRAM clock pin, in the top and in all four slices, whether a clock gate stands in front of it or not ("Clock gates").

The slice tree is built at the slice level, from its ``clk`` pin on the north edge. Each counter memory hangs on its own clock gate, which is placed beside the memory's clock pin before the tree is built, so the gated net is a few microns long. The tree builder then builds one tree to the flops and to the clock pins of all gates, and a tree below each register-bank gate. It clocks the memory gates about 56 ps ahead of the flops, which their own delay makes up.

At the top the trunk runs west from the ``clk`` pin on the east edge, 4 um above the slices, with a buffer every 40 um. Each slice pin and the root of the band's tree in the middle of the band tap the trunk where it passes them, so the slice taps lie 39 to 312 um from the pin. The clock gates of the memories and those of the register banks take two further branches from the band's feed, since a memory's pin follows its gate by the gate's delay alone and a gated register by a tree as well. Every branch is then brought to the latest one by delay cells beside the pin that each delays. A slice pin counts with its slice's own tree up to the slice's latest sink, from the slice's slow model, since the insertion limit binds at the slices' latest memories, so a slice's registers are clocked about 20 ps ahead of the band's. Port registers are clocked near the mean arrival. Two more delay cells ahead of the trunk (about 57 ps at SS) move every branch later together, so that the port registers come closer to the neighbours, which are balanced to 600 ps, which costs as much insertion. The latest sink, a counter SRAM of ``u_slice2``, is reached at 591.0 ps at SS (run 73).

Insertion and skew over all levels are measured by the project's own script on the flat timing of the routed hand-off views.

============================== ======================================= =========
figure                         planned (estimate)                      measured
============================== ======================================= =========
slice tree insertion at SS     about 250 ps                            199.1 ps (flow, run 73)
insertion at SS, all levels    about 440 ps                            591.0 ps (run 73)
skew at SS, all levels         100 ps at most                          46.1 ps (run 73)
delay cells at the top         near taps padded by about 160 ps        197 cells (flow, run 73)
============================== ======================================= =========

Clock gates
~~~~~~~~~~~

Release 2.0 gates the clock of every SRAM and of every register bank of 16 or more flops that loads in fewer than half of the workload's cycles. The kit's SRAM views charge their clock-pin energy (1.345 pJ) on every edge whether ``ce_in`` is asserted or not, so an ungated macro draws about 2.4 mW at 900 MHz however seldom it is used. Every gate is a ``ppu_clock_gate`` (an ASAP7 ICG cell) with ``scan_en`` on its test enable, so every gate is open in ``shift`` and every gated flop keeps its place in a scan chain.

An SRAM gate is opened by the macro's own enable, which reaches the macro's ``ce_in`` unchanged. It comes from registers through a few gates (the head of the input queue and its sub-bank slot, or stage 3 of the update pipeline, in a slice), so the gate's setup, which is to its own clock pin and therefore earlier than the macro's, holds with over 250 ps to spare. A register-bank gate is opened by the bank's load enable or by a shallow superset of it. A gate replaces the enable multiplexer only of flops whose load enable is exactly the gate's. Where flops with different load enables share a gate, each keeps its own hold, so a set to one epoch-valid row leaves the other 31 rows of its group alone and a list entry holds unless an insert, a removal or a pop moves it.

Registers reset synchronously, so a reset reaches a gated flop only through an open gate. Every gate's enable therefore includes the reset of the logic behind it: the core reset, and in the core half of the register bridge the synchronized register-port reset as well. A core reset then clears every epoch-valid bit, list entry, event counter and bridge register as in release 1.1, from any start.

The table gives every gate with the flops or macros behind it in the synthesized netlists of release 2.1 and the share of the workload's cycles in which it is open (``make gate-table``). Each bench's workload run gives the shares, the slice's for the slice and the top's for the top. A gate in the register bridge's port half counts ``reg_clk`` cycles.

===== ============================================ ===== ============================================================= ============= ==================
level gate                                         gates enable besides reset                                          flops         open
===== ============================================ ===== ============================================================= ============= ==================
slice counter SRAMs, ``u_counters.u_sub*_pair*_*`` 8     the macro's enable                                            8 macros      21 to 35%
slice epoch-valid groups of 32 rows                32    the epoch clear, or a set to a row of the group               1,024         2.0%, at most 3.8%
slice candidate list                               1     the clear, a pop, a set or a removal that finds its page      1,200         1.3%
slice readout spare word                           1     a pop                                                         25            0.3%
top   remap bank SRAMs                             4     the macro's enable                                            4 macros      2.0%
top   swap buffers                                 2     the macro's enable                                            2 macros      45.9%
top   planner's batch store (since release 1.0)    1     a shift of the store                                          5,184         24.8%
top   planner's pick registers                     1     the planner in its pairing or decision state                  108           21.7%
top   links' held requests                         4     a held request or an arrival                                  68 each       21.6%
top   outbound queue slots                         4     a valid first or second word                                  128 each      1.5%
top   event counters but samples and updates       11    a nonzero amount to add                                       32 each       at most 5.2%
top   register file                                5     a write of configuration, a register access, a counter read   30 to 60      at most 0.3%
top   register bridge                              3     a request taken, an answer ready, an answer taken             32 to 45      at most 1.2%
top   table control, table arbiter                 2     an operation accepted                                         16, 18        0.2%
top   swap pages and timer                         2     a swap started, the timer started or running                  32 each       at most 0.2%
top   copy engine counters                         1     a copy starting or active                                     56            46.7%
top   AXI4 write data                              1     the next write beat                                           256           46.0%
===== ============================================ ===== ============================================================= ============= ==================

In all, 2,249 of a slice's 2,863 flops and 7,133 of the top's 9,441 stand behind gates. The counters of samples and updates move in 53% of the top's workload cycles and the readout output word loads whenever the output is free, so they stay ungated, as do pipeline registers that load in every cycle.

Power
~~~~~

Power is sign-off's, at TT on each level's workload run with extracted parasitics. The top's figure holds its four slices at their own sign-off figure. The SRAM views are typical only and charge every clock edge, so every figure is an estimate, and the saving rests on that charge. A real macro draws less when it is not selected, so the saving on silicon would be smaller.

=========================== ========= ========= ========= ========= ========= =========
power at TT (mW)            slice 1.1 slice 2.0 slice 2.1 top 1.1   top 2.0   top 2.1
=========================== ========= ========= ========= ========= ========= =========
four slices                 \-        \-        \-        103.3     35.7      35.8
SRAMs                       20.5      6.8       6.8       15.4      3.4       3.4
clock gates and tree        1.4       0.6       0.6       2.8       2.6       2.8
registers                   3.2       0.8       0.8       8.2       6.4       6.6
logic                       0.7       0.7       0.7       1.2       1.2       1.2
total                       25.8      8.9       8.9       130.9     49.2      49.8
of which spare cells        \-        \-        0.02      \-        \-        0.16
goal                        \-        18.0      18.0      \-        95        95
=========================== ========= ========= ========= ========= ========= =========

The groups are sign-off's macro, clock, sequential and combinational power (``scripts/power_groups.py``), and the clock group holds the clock gates. Release 1.1's figures come from sign-off's power check on 1.1 rebuilt from commit 3246320, its top's own cells apart from the slices, which count at four times the slice's figure as in run 30. Release 2.0's come from run 34 and release 2.1's from run 37. The spare cells' share is summed from sign-off's power of each instance whose name begins with ``spare_``. They are tied, so nearly all of it is the clock pins of the spare flops, and most of the top's rise of 0.6 mW lies in its tree and registers, which now clock 146 more flops.

In the slice's workload a counter macro is clocked in 21% to 35% of the cycles, 2.3 of the eight in an average cycle and at most four, since a slice reads one pair and writes one pair in a cycle. At the top the remap banks are clocked in 2% of the cycles and the swap buffers in 46%, while copies run.

Test
----

Scan uses mux-D flops (SDFH). They have only an inverted output, so the chains invert. A chain stays within one clock domain and holds at most 400 flops. A slice holds 1,024 epoch-valid and 1,152 list flops besides its pipeline, well within the 3,200 that its eight chains can hold.

Each slice declares its chain ports in the RTL, where they are tied off, and layout stitches the chains by location. The top brings every chain to ``scan_in`` and ``scan_out`` on the east edge. ``ppu_pkg`` sets ``SCAN_CHAINS`` to 57. A slice chain enters the slice through a flop of the top placed next to the slice's ``scan_in`` pin and leaves through one next to its ``scan_out`` pin. The top's scan ports carry half the period in ``func`` as an outside budget, and without those flops the wire from the east edge to a far slice left the slice a few ps of its own on a scan input.

======== ========================================= =========== ===============
bits     chains                                    clock       flops per chain
======== ========================================= =========== ===============
0 to 31  8 in each slice, a top flop at each end   ``clk``     359 to 360
32 to 55 24 in the top                             ``clk``     at most 387
56       1 in the top                              ``reg_clk`` 81
======== ========================================= =========== ===============

Synchronizers are kept off the chains. Clock gates are ASAP7 ICG cells behind ``ppu_clock_gate``, with ``scan_en`` on their test enable, so the flops behind them shift like every other flop.

Verification
------------

A Python reference model of the slice and the top is written from this document and the interface specification before the RTL. It gives the expected counts, lists, batches, pairs and table contents that both testbenches check against.

The swap protocol and the remap bank pipeline are model-checked in Murphi before their RTL, at the smallest size at which requests collide. The swap protocol model holds the messages between the table and the chiplets, with bounded queues, lost and late acknowledgements and timeouts. Any message that a state does not expect is an error. The remap bank model steps one bank cycle by cycle with its write slot and the single forwarding path of this document, and no other stall or bypass. Both check ownership, data, order and deadlock. ``make model`` runs them outside CI. They were run again for release 3.0 (the first run since release 2.0), and both find no error with the rules of the interface specification.

============= ========== ============ =====
model         states     rules fired  time
============= ========== ============ =====
swap protocol 4,868,247  24,582,114   182 s
remap bank    274,101    2,001,817    16 s
============= ========== ============ =====

Each counterexample of a broken variant is covered by a testbench run, as "Umatilla-PPU models, Counterexamples" lists.

The slice has its own testbench. The top testbench is written from the interface specification alone, independently of the RTL. It models four chiplets that keep translations and checks the one-home invariant in every cycle. Its AXI4 memory returns the first read beat after 32 cycles, takes one beat a cycle, answers a write 8 cycles after its last beat and gives an error response on request. In release 1.1 it can also give a wrong ``axi_rlast`` on a chosen beat and pause ``axi_rvalid`` at chosen beats.

========= ======================== =============================================================================================================================================================
testbench run                      content
========= ======================== =============================================================================================================================================================
slice     ``workload``             sustained samples, alternating and on one sub-bank, for the figures and for power
slice     ``same_row``             samples to one row at spacings 1 to 5, with gaps and counter reads mixed in
slice     ``gap``                  alternating samples with gaps of either parity, throughput after each gap
slice     ``saturate``             counters driven to 255, majority test at saturation
slice     ``full_list``            more candidates than entries, equal keys, eviction and refusal
slice     ``epoch``                epoch ends with and without discard, counts read as zero afterwards
slice     ``reset``                reset in mid-traffic, first sample after release
slice     ``reset_list``           list entries standing at a core reset, then a readout before any of their pages is sampled again (runs after ``reset``)
slice     ``reads``                counter reads mixed with samples, sample rate under back-to-back reads
slice     ``turns``                samples on one sub-bank and counter reads on the other, offered together
slice     ``random``               random samples and counter reads against the reference model, seeds 1 and 2
slice     ``meet``                 a sample and a counter read of one row at spacings 0 to 5 in either order, epoch ends into operations in flight
top       ``workload``             sustained sampling and lookups on four links with swaps, for the figures and for power
top       ``first_touch``          one page first touched from several links at distances 0 to 4 cycles, ``WINDOW`` and ``FRAME_BASE`` writes while enabled, attempts to clear ENABLE
top       ``swap_traffic``         lookups queued at FREEZE, chiplet writes in flight at FREEZE, AXI4 ready stalls
top       ``acks``                 dropped, late, duplicated and unexpected acknowledgements, a late FREEZE_ACK after a timeout with a write in flight, a chiplet owing four, held notices
top       ``batches``              a page listed again during the batch that moves it, an epoch end during a batch, full lists, a ``THRESHOLD`` change
top       ``meet``                 read and write error responses at each point of a copy, and every meeting that "Umatilla-PPU interface, Requests that meet" assigns to it
top       ``core_reset``           core reset alone in mid-traffic and mid-copy, chiplet and memory models reset with it
top       ``register_reset``       each reset alone and both together, at 16 ns, at 36 offsets across a register transfer
top       ``reset_release``        the release latency of each reset at the ports, a request withdrawn before it and one in its first cycle
top       ``abandoned_read``       a register port reset while a counter read waits out an epoch's readout, and a new request held behind it
top       ``random_reset``         resets from a random start state, two seeds
top       ``candidates``           a walk over the counter addresses, equal keys, ``TABLE`` reads during a batch
top       ``bank_races``           a pending mark after a first-touch install, lookups at a pending mark, a table read during the sweep
top       ``rlast_position``       a wrong ``axi_rlast`` on the 1st, 15th and 16th beat of a burst, in the first, a middle and the last read burst of a copy, and copies with every flag right
top       ``rlast_with_error``     a wrong ``axi_rlast`` and an error response on one beat, and a wrong flag after an earlier read or write error of the same copy, each one failure of the swap
top       ``rlast_gaps``           wrong and right flags with gaps in ``axi_rvalid`` at the burst boundaries, so a flag whose beat waits is still compared with that beat (review case E3)
top       ``rlast_reset``          a core reset while a read burst that carries a wrong flag is in flight
top       ``burst_held_responses`` a 15-beat burst in the last outstanding window with the write responses held back past the limit (in the meet run)
top       ``slow_reads``           a write response in error with ``ACK_TIMEOUT`` at 300 and a read latency of 600 cycles, then a clean copy whose frames are checked (review case D1)
top       ``burst_short``          15 beats with RLAST on the 15th in the first, a middle and the last read burst of a copy (``make burst-cases``)
top       ``burst_one``            a 1-beat burst (``make burst-cases``)
top       ``burst_long``           bursts of 17 and 32 beats, and 32 beats with write responses held (``make burst-cases``)
top       ``burst_no_limit``       ``ACK_TIMEOUT`` at 0, a short burst that waits until a core reset, and the swap after the reset (``make burst-cases``)
top       ``burst_limit_write``    ``ACK_TIMEOUT`` written during a wait without limit, then a second error of the same copy (review case D2, ``make burst-cases``)
========= ======================== =============================================================================================================================================================

The four ``rlast`` runs came into the testbench with ECO 1, so release 1.0 has none of them. The ``burst`` runs and ``slow_reads`` came into the testbench with ECO 2 (release 2.2), whose test memory can also delay every read by a set latency, return one burst of any length and hold write responses back. Every case of another burst length waits out a limit of at least 65,536 cycles, too long for the netlist runs of sign-off, so only ``burst_held_responses`` and ``slow_reads`` stand in its twelve runs. The other five run on the RTL in the simulator at the 1,000 ps period by ``make burst-cases``, which ``make signoff`` and CI call. Their failure on the 2.1 RTL was shown at commit 63a30ae.

Release 3.0 keeps the testbench of release 2.2 locked. Its register port driver raises each request and its data at the falling edge of ``reg_clk``, so no simulator can order the drive against the sampling edge, and sign-off's bench, gate-level runs, coverage and mutants judge all twelve runs. The project's own testbench adds three cases that the locked one does not see ("Project checks, Own testbench").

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

The SRAM paths of every timing figure below are estimates. Release 2.1's figures come from run 37 and release 2.0's from run 34, both at 900 MHz. The timing of release 3.0 at 1 GHz is given in "Release 3.0".

===================== ======================= ======================= ======================= =======================
figure                ``ppu_slice`` 2.0       ``ppu_slice`` 2.1       ``ppu`` 2.0             ``ppu`` 2.1
===================== ======================= ======================= ======================= =======================
setup slack at SS     +8.6 ps, from ``rst_n`` +19.6 ps                +24.6 ps                +36.1 ps
worst from ``rst_n``  +8.6 ps                 +32.9 ps                \-                      \-
hold slack at FF      +7.9 ps                 +14.2 ps                +9.8 ps                 +8.2 ps
static IR drop        0.38%, limit 1%         0.35%, limit 1%         1.64%, limit 2%         1.53%, limit 2%
power                 8.9 mW                  8.9 mW                  49.2 mW                 49.8 mW
result                SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS            SIGNOFF PASS
===================== ======================= ======================= ======================= =======================

Every signal port that switches has a buffer of its own, which sign-off requires. Repair may size the port buffers but never removes them. In release 2.0 they were held by dont_touch instead and kept the hold delay cell that port buffering takes as the smallest buffer, so ``rst_n``, which reaches the reset terms of the 34 register-bank gates of a slice, lost about 21 ps through it and the buffer that repair added behind it. Sized by repair, the slice's ``rst_n`` buffer is a ``BUFx12f``. ``scan_en`` is held in both modes and needs no buffer. The slice's worst setup path is now from ``smp_valid`` to the input queue's ready register. The top's power counts each slice with its own run's figure.

Release 3.0
-----------

Release 3.0 closes the block of release 2.2 at a core clock of 1 GHz at SS with OCV. Its function is that of release 2.2, and its outlines, pins, macro places and power grids are those of release 1.0, so it takes the same place on the base die. ``make handoff`` finds the outlines and pins as released. Every other target stays as it was.

Constraints
~~~~~~~~~~~

The constraints of both levels set ``clk`` to 1,000 ps in ``func``. The register clock stays at 4 ns and scan shift at 10 ns, and the external delays keep their values in picoseconds (links 555 ps, AXI4 445 ps, register port 1,600 ps). The scan ports in ``func`` take half the period (500 ps), and the crossings and the asynchronous inputs are bounded to 1,000 ps in both modes. The link and AXI4 delays count from the neighbours' clock edge at 600 ps at SS and move with its lead over the port registers' mean arrival ("Timing budgets"). The budgets that follow from these are those of "Timing budgets", and the slice port budgets were derived again by the same rule ("Slice port budgets"). No multicycle or false path was added.

RTL
~~~

The RTL is that of release 2.2, with ECO 2 folded into ``ppu_swap`` and ``ppu_copy`` and into the reference model and its tests, as ECO 1 was folded in for release 2.0. An RTL change beyond that must name the path report or the failing test that calls for it. Two failing tests of the project's own top-level testbench called for two ("Project checks, Own testbench"):

- The flops behind every ready and valid output of the links and the AXI4 port, and behind ``reg_ack``, take the reset of their domain asynchronously, so these outputs are low from the assertion of the reset and no transfer takes place at the next edge (test ``reset_edge``). The other registers keep their synchronous reset.
- Each link holds its in-window samples and its other requests in two queues, so a lookup no longer waits behind a sample that waits for its slice (test ``lookup_behind_samples``).

Apart from these the ports behave as in release 2.2 cycle for cycle, including the first link transfer after a core reset, at edge 261.

A trial synthesized and placed both levels at 1,000 ps with the floorplans and flow settings of release 2.2 (run 41, commit 96c5724, the top on the views of the 2.2 slice). With ideal clocks, estimated wires, scan flops, clock gates, OCV and uncertainty in, no endpoint of either level failed. ``make timing-classes`` sorts every setup endpoint at SS into the classes below and reports the worst path of each in full ("Project checks, Timing classes"). The tables give the worst slack of each class at that placement and on the routed layout of commit 1957222, by the flow's own extraction.

.. list-table:: ``ppu``, worst setup slack at SS by class
   :header-rows: 1
   :widths: 22 52 26

   * - class
     - placed, run 41
     - routed, commit 1957222
   * - ready inputs (``lnk_*_rsp_ready``, ``lnk_*_req_valid``, ``axi_wready``, ``axi_arready``, ``axi_awready``)
     - +66.2 ps, from ``lnk_c_rsp_ready`` into link C's outbound queue (``out_data``)
     - +17.6 ps, 110 of 437 endpoints within 50 ps
   * - core reset
     - +70.6 ps, to ``u_slice3/rst_n``
     - +290.4 ps
   * - lookup window
     - +77.8 ps, from ``cfg_window`` through the window check into a remap bank's SRAM address, 23 points
     - +49.9 ps
   * - slice inputs
     - +203.3 ps
     - +227.3 ps
   * - slice outputs
     - +227.7 ps
     - +149.8 ps
   * - gate enables
     - +249.5 ps
     - +126.4 ps
   * - copy
     - +199.2 ps
     - +81.4 ps
   * - input ports
     - +185.9 ps
     - +30.9 ps, at a link input
   * - output ports
     - +72.1 ps
     - +76.3 ps
   * - other
     - +53.6 ps, the 32-bit increments of the event counters
     - +41.1 ps

.. list-table:: ``ppu_slice``, worst setup slack at SS by class
   :header-rows: 1
   :widths: 22 52 26

   * - class
     - placed, run 41
     - routed, commit 1957222
   * - reset
     - +36.9 ps, the synchronous clear of ``u_list.valid``
     - +32.3 ps
   * - input ports
     - +39.2 ps, from ``smp_valid`` to ``u_input.sample_ready``, 14 points
     - +24.8 ps, the same path
   * - output ports
     - +53.8 ps, ``cnd_valid``
     - +31.6 ps, ``smp_ready``
   * - counter read-modify-write loop
     - +299.4 ps
     - +184.9 ps
   * - candidate insert
     - +122.0 ps
     - +32.1 ps
   * - epoch clear
     - +74.5 ps
     - +78.6 ps
   * - gate enables
     - +302.1 ps
     - +247.2 ps

The review of the change ("Design review, Release 3.0") predicted misses of about 86 ps inside the block on the link readies (F3), about 37 ps on the lookup's window check (F5) and 21 to 81 ps on the slice's sample input (F4). Those figures were scaled from slack measured at 900 MHz in earlier releases. At 1,000 ps the flow's repair closed these paths by sizing, buffering and some SLVT cells, so none of the planned changes (skids at the slice boundary, copies of the window register beside the links, a synchronizer moved to the centre of its loads) was made. A variant with the skids and the window copies was built and gave the same bench results as the RTL of main (sign-off's bench on RTL only, the listed miss of the meet run included), but was not merged, because no path report called for it. No stage was added on the reset. At commit 1957222 SLVT cells are 6.0% of the top's cells and 2.2% of the slice's (release 2.2, run 40: 4.1% and 2.7%), against the limit of 25%.

Flow
~~~~

Routed with the flow settings of release 2.2 (run 41), both levels met setup in the flow, the top by +12.2 ps (from ``axi_wready`` into the write-beat counter of ``u_axi``) and the slice by +14.9 ps. Sign-off then read the slice at +20.0 ps of setup and +11.0 ps of hold and the top at +14.7 ps and +4.9 ps, and found 6 pins of the top's ``scan_en`` tree at a slew of 0.364 ns, over the limit of 0.32 ns. The flow was changed in three places (commit 1957222):

- ``scan_en`` is held by case analysis in both modes, which hides its tree's slew from repair. The routed ECO stage lifts the case analysis while it judges and repairs slew and load, and reads the constraints again before it repairs timing.
- The top's ECO stage repairs setup to a margin of 20 ps, because sign-off's worst setup slack on the top was 14 ps below the flow's, at \-5.1 ps on a link input (``lnk_d_req_data[14]`` into link D's port register, run 42). The slice's ECO stage keeps no setup margin.
- The ECO stage's hold margin is 10 ps at the top and 15 ps in the slice, against 5 ps and 8 ps in release 2.2, so that the added sizing keeps the hold slack of release 2.2 (+8.2 ps and +14.2 ps at FF).

The clock tree and the balancing of the port registers keep the method of release 2.2, with two delay cells at the root of the top's tree ("Clock"), and each level's timing views are written one corner a session. The top leaves the two longest hold cells out of its repairs and pads the read data registers of the AXI4 port, which crowded the point of the die farthest from a ground strap, and its ECO stage runs the layout tool's routed rounds and takes out, in two passes, the hold buffers that late paths no longer need (runs 53 to 69).

============================================= ======================== ========================
setup at SS / hold at FF                      ``ppu_slice``            ``ppu``
============================================= ======================== ========================
release 2.2 at 900 MHz, sign-off (run 40)     +19.6 ps / +14.2 ps      +36.1 ps / +8.2 ps
run 41, flow                                  +14.9 ps                 +12.2 ps
run 41, sign-off                              +20.0 ps / +11.0 ps      +14.7 ps / +4.9 ps
commit 1957222, sign-off (run 43)             +28.2 ps / +17.7 ps      +24.2 ps / +10.6 ps
============================================= ======================== ========================

Run 43 also passed the electrical checks (slew, capacitance and fanout) at both levels.

Run 44 signed off the slice of commit 1957222 in full, and that layout is release 3.0's slice, unchanged since. The top was laid out again after the repairs of its ports and constraints and of its clock tree ("Clock"), and run 73, the clean release build of commit 3e20228 with ``--release``, gave SIGNOFF PASS at both levels. The routed top at 1 GHz (``make doc-pictures``, run 73's layout), with its spare islands in red:

.. image:: images/ppu_routed.png
   :alt: routed top at 1 GHz, four portrait slices in a row along the south edge under the band of top logic

============================== ======================= =======================
figure                         ``ppu_slice``, run 73   ``ppu``, run 73
============================== ======================= =======================
setup at SS / hold at FF       +28.2 ps / +17.7 ps     +12.1 ps / +10.1 ps
scan shift setup at SS         +5,584.7 ps             +340.8 ps
clock at the port registers    156.7 ps at SS          529.0 ps at SS
insertion, skew (flat, SS)     \-                      591.0 ps, 46.1 ps
static IR drop                 0.27%, limit 1%         1.73%, limit 2%
power at TT                    9.8 mW                  54.9 mW, slices included
placed cells, SLVT share       15,421, 2.2%            38,230, 6.7%
result                         SIGNOFF PASS            SIGNOFF PASS
============================== ======================= =======================
