Umatilla-PPU interface
======================

This document specifies everything that is seen at the ports and registers of the top ``ppu`` and of the hardened partition ``ppu_slice``. A testbench can be written from it alone. It describes release 3.0, and each section says where earlier releases differed. Releases 1.1, 2.0 and 2.1 have one function, which adds the check of ``axi_rlast`` (ECO 1) to release 1.0. Release 2.2 (ECO 2) bounds the wait for the read beats of a copy that has failed, and keeps every port and register of the earlier releases. Release 3.0 has the function of release 2.2 at a core clock of 1 GHz, with the same ports and registers. Chiplets are numbered 0 to 3 and reach the block over links A to D in that order, so link A is chiplet 0 and link D is chiplet 3.

Clocks and resets
-----------------

============= ================ ===============================================================
port          minimum period   use
============= ================ ===============================================================
``clk``       1.0 ns           core clock (1 GHz): links, AXI4, slices, remap table, all SRAMs
``reg_clk``   4.0 ns           register port (250 MHz), asynchronous to ``clk``
``rst_n``     active low       core reset
``reg_rst_n`` active low       register port reset
============= ================ ===============================================================

Both resets are asserted asynchronously and released through a two-stage synchronizer in their own domain. ``clk`` runs at up to 1 GHz and ``reg_clk`` at up to 250 MHz, in any phase relation. Each reset is held low for at least 16 ns, four ``reg_clk`` periods and sixteen ``clk`` periods. That length lets the two-stage synchronizer of the other domain's copy see two edges of its clock while the reset is low, so the register bridge is cleared on both sides at any rate of the two clocks. The resets may be asserted and released in any order and at any time.

After a release each port stays closed for a fixed number of edges of its own clock. Edge 1 is the first rising edge of that clock after the reset rises. The links count from ``rst_n``, and the register port from the later of ``rst_n`` and ``reg_rst_n``.

=========================== =========== ============ =====================================================
port                        clock       closed up to first edge that can take a transfer
=========================== =========== ============ =====================================================
register port (``reg_req``) ``reg_clk`` edge 1       edge 2
links (``lnk_*_req_valid``) ``clk``     edge 260     edge 261, when ``CTRL.ENABLE`` has been set before it
=========================== =========== ============ =====================================================

The register port is closed for as long as its two-stage synchronizer holds the reset. ``reg_req`` is ignored while it is closed, so a request that is high at edge 1 and low at edge 2 is never performed, and a request that is high at edge 2 is performed once. At the links the latency adds up from the two synchronizer stages, the 256 cycles of the table sweep, the register that reports the end of the sweep and the register that drives ``lnk_*_req_ready``.

Core reset
~~~~~~~~~~

``rst_n`` resets the core domain and everything that holds state learned from it. The integrator must connect it to the chiplets' translation state for window pages and to the AXI4 subordinate's ARESETn. A core reset therefore empties the remap table, and every chiplet starts again from first touch.

From the assertion of ``rst_n``, before the next edge of either clock, and until the release:

- every ``lnk_*_req_ready`` and ``lnk_*_rsp_valid`` is low;
- every AXI4 ``valid`` output and ``axi_rready`` and ``axi_bready`` are low;
- the register bridge is held in reset on both sides and ``reg_ack`` is low.

No transfer therefore takes place on a link or on the AXI4 port at any edge while ``rst_n`` is low.

After the release the block sweeps the remap table for 256 cycles. The register port works during the sweep, but a remap table read waits for the sweep to end. The links stay not ready until the sweep has ended and software has set ``CTRL.ENABLE``.

Register port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` resets the register port and both halves of the register bridge. ``reg_ack`` is low from its assertion, before the next ``reg_clk`` edge. The register file, the table and all traffic in the core domain are unaffected. A transfer that is in progress when ``reg_rst_n`` is asserted is abandoned. Its write has taken effect exactly when the request had reached the core domain before the reset, and the testbench must accept either outcome for such a write.

Top-level ports
---------------

=================================== === =============== ==== ==================================================
port                                dir width           edge meaning
=================================== === =============== ==== ==================================================
``lnk_X_req_valid``                 in  1               N/S  request valid (X is a, b, c or d)
``lnk_X_req_ready``                 out 1               N/S  request accepted when valid and ready are high
``lnk_X_req_data``                  in  32              N/S  request message
``lnk_X_rsp_valid``                 out 1               N/S  response or notice valid
``lnk_X_rsp_ready``                 in  1               N/S  chiplet takes the message
``lnk_X_rsp_data``                  out 32              N/S  response or notice message
``axi_ar*``, ``axi_r*``             \-  \-              W    AXI4 read channels, see below
``axi_aw*``, ``axi_w*``, ``axi_b*`` \-  \-              W    AXI4 write channels, see below
``reg_req``                         in  1               E    register request
``reg_ack``                         out 1               E    register acknowledge
``reg_we``                          in  1               E    write when high
``reg_addr``                        in  12              E    register word address
``reg_wdata``                       in  32              E    write data
``reg_rdata``                       out 32              E    read data, valid while ``reg_ack`` is high
``scan_en``                         in  1               E    scan shift enable
``scan_in``                         in  ``SCAN_CHAINS`` E    scan chain inputs
``scan_out``                        out ``SCAN_CHAINS`` E    scan chain outputs
``clk``, ``rst_n``                  in  1               E    core clock and reset
``reg_clk``, ``reg_rst_n``          in  1               E    register clock and reset
=================================== === =============== ==== ==================================================

Links A and B are on the north edge and links C and D on the south edge. Every port is registered at the boundary. An input lands in a flop before any logic, and every output, including each ``ready``, comes straight from a flop. The one exception is an incoming ``ready`` of a channel that the PPU sends on (``lnk_X_rsp_ready``, ``axi_arready``, ``axi_awready``, ``axi_wready``). It drives only the load enable of that channel's output register, because a sender must know in the cycle of the transfer whether its output was taken. ``SCAN_CHAINS`` is set in the package ``ppu_pkg``.

Links
-----

Each link is a pair of 32-bit valid/ready channels. A transfer takes place on a rising edge of ``clk`` at which valid and ready are both high. The sender must hold valid and data until the transfer. ``lnk_X_req_ready`` may fall without a transfer.

Message format
~~~~~~~~~~~~~~

====== ======= ==================================================
bits   field   meaning
====== ======= ==================================================
31:29  opcode  see the tables below
28:27  field   requester, home or unused (sent as 0, ignored)
26:0   page    64 KB page number
====== ======= ==================================================

A page is in the window when ``page[26:14]`` equals ``WINDOW``. Its window index ``i`` is ``page[13:0]``.

======= =========== ===== =================================================================================================
channel opcode      value meaning
======= =========== ===== =================================================================================================
req     SAMPLE      1     one sampled access to the sender's own memory, field = requester
req     LOOKUP      2     asks for the page's home
req     FREEZE_ACK  3     the sender holds no translation of the page, and every access it issued to the page has completed
req     HOME_ACK    4     the sender has taken the page's new home
rsp     RSP_HOME    1     answer to a lookup, field = home
rsp     RSP_PENDING 2     the page is in a swap; the chiplet retries later
rsp     RSP_OUTSIDE 3     the page is outside the window
rsp     FREEZE      4     the page is entering a swap; drop its translation, then acknowledge
rsp     HOME        5     the page's swap has ended; take this home (field), then acknowledge
======= =========== ===== =================================================================================================

Every response and notice carries the page number of the request or swap it belongs to. A request with any other opcode is dropped and counted in ``BAD_OPCODES`` alone, whatever its page.

Requests
~~~~~~~~

A SAMPLE names a page whose current home is the sender, because a chiplet's memory controller samples accesses to its own memory. The link is therefore taken as the page's home, and the field names the chiplet that made the access. An in-window SAMPLE is counted by the page's slice and produces no response. A SAMPLE outside the window is dropped and counted in ``OUTSIDE``.

A LOOKUP produces exactly one response on the same link:

=================================== =============================================================
table entry of the page             response
=================================== =============================================================
outside the window                  RSP_OUTSIDE, counted in ``OUTSIDE``
pending                             RSP_PENDING
placed, not pending                 RSP_HOME with the entry's home
not placed                          the entry is installed with the link's chiplet as home (first touch), counted in ``INSTALLS``, and RSP_HOME with that home
=================================== =============================================================

Responses leave each link in the order of its lookups. A link has at most one lookup in flight. It accepts a following LOOKUP at once and sends it to its remap bank once the response to the previous one is in its outbound queue. Each link holds its in-window SAMPLEs and its other requests in two queues, each in arrival order, and both can move on in the same cycle. A SAMPLE that waits for its slice therefore never holds up a later LOOKUP or acknowledgement, and a LOOKUP that waits never holds up a later SAMPLE. Acknowledgements, SAMPLEs outside the window and requests with other opcodes keep their order with the LOOKUPs.

FREEZE_ACK and HOME_ACK are matched by link and page against the running swap (see Swaps). One that matches nothing is dropped and counted in ``STRAY_ACKS``. An acknowledgement of a page outside the window is counted in ``OUTSIDE`` only.

Latency
~~~~~~~

Without contention a LOOKUP answers within 4 cycles. Counting the edge at which the LOOKUP is accepted on the request channel as edge 0, ``rsp_valid`` of its response rises at edge 4 at the latest. Contention means another request for the same remap bank in the same or an earlier cycle, a remap table write in progress, a full outbound queue, or an earlier LOOKUP of the same link whose response is not yet in its outbound queue.

Chiplet obligations
~~~~~~~~~~~~~~~~~~~

A chiplet must:

- accept every response and notice without waiting on its own request channel;
- buffer the acknowledgements it owes; it can owe up to four (FREEZE_ACK and HOME_ACK for both pages of a swap) and must be able to hold all four;
- send FREEZE_ACK only after it has dropped its translation of the page and every access it issued to the page has completed;
- after FREEZE, not translate the page again until it has taken HOME for it or a later LOOKUP has answered RSP_HOME, and answer RSP_PENDING by retrying the LOOKUP later;
- send its acknowledgements in any order (a HOME_ACK may pass a FREEZE_ACK that still waits for the page's accesses);
- drop its window translations when ``rst_n`` is asserted.

The PPU never stops accepting requests because a chiplet holds back acknowledgements, except that a LOOKUP waits for room in its outbound queue.

Outbound queue
~~~~~~~~~~~~~~

Each link has one outbound queue of four entries for responses and notices in one order. Two entries are kept for notices alone, so a notice never waits behind lookup responses. A notice is issued by a remap bank only when every link's queue has room for it.

Remap table
-----------

The table holds one entry per window index: ``home[1:0]``, ``placed`` and ``pending``. A core reset clears every entry (not placed, not pending, home 0). The table is split into four banks by ``i[1:0]``. Each bank performs its operations one at a time in arrival order: lookups, first-touch installs, pending marks, home updates, pending clears, planner reads, register reads and the reset sweep.

An operation that writes (an install, a pending mark, a home update or a pending clear) writes the SRAM two cycles after the bank takes it, and the bank takes no operation in that cycle. Two or more requests that meet on one entry are resolved by their order of arrival at the bank. Among requests that reach one bank in the same cycle, control operations (swap and planner) go first, then the register read, then lookups in round-robin order of the links. Their outcomes are listed in Requests that meet.

Slices and counting
-------------------

An in-window sample goes to slice ``i[1:0]`` as slice page ``p = i[13:2]``. The slice keeps for each page four 8-bit counts, one per requesting chiplet, which saturate at 255. All counts read as zero at the start of an epoch.

After each sample the slice finds the chiplet, if any, whose count ``c`` satisfies ``2c > T`` and ``c > THRESHOLD``, where ``T`` is the sum of the page's four counts after the update. If such a chiplet exists and is not the home named by the sample, the page is listed as a candidate with that chiplet as target, ``c`` as key and the sample's home as home. Otherwise the page is removed from the list if it is there.

The candidate list of each slice holds ``CANDIDATE_DEPTH`` entries (48) sorted by key, highest first. Among equal keys the entry that was entered or last updated earlier comes first. When a listed page is updated its entry takes the new home, target and key, and moves to the last position among entries whose key is at least its new key. A new page takes the same position. When the list is full, a new page whose key is greater than the last entry's key enters and the last entry is evicted. One whose key is not greater is refused. Evictions and refusals are counted in ``CANDIDATE_DROPS``, entries of new pages in ``CANDIDATE_INSERTS``. An eviction pulses ``evt_insert`` and ``evt_drop`` together, and a refusal pulses ``evt_drop`` alone.

Samples for one slice are counted in the order in which they arrive at the slice. A counter read (``COUNT_INDEX``) returns the counts after every sample that reached the slice before it and none after it. Whether a sample that is still on its link or in the sample crossbar is counted before or after a counter read is free.

Epochs
------

An epoch ends when the epoch timer expires or software writes ``CTRL.EPOCH_NOW``. The timer counts ``clk`` cycles while ``CTRL.ENABLE`` is set and no readout is in progress, and restarts at ``EPOCH_CYCLES`` when the readout of the previous epoch has ended. A value of 0 stops the timer. While it is stopped the timer follows ``EPOCH_CYCLES``, so writing a nonzero value starts it at once, and a write while it runs applies from the next restart. An epoch end that is requested while a readout is in progress is ignored.

At an epoch end each slice stops taking samples and counter reads, lets the operations in flight finish, hands its candidate list to the top (or discards it), clears the list and every count, and resumes. Samples wait on their links meanwhile. If no batch is running, the four lists are collected into the batch store and a new batch starts. If a batch is still running, the lists are discarded and ``SKIPPED_BATCHES`` is incremented. Either way ``EPOCHS`` is incremented.

Batches
-------

A batch holds the candidates of the four lists, slice 0's list first, each in list order. It runs in three steps.

1. Re-check. The remap entry of every candidate is read. A candidate is dropped when its page is pending or not placed, or when its table home differs from its listed home.
2. Pairing. For each pair of chiplets (h, t) in the order (0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3), the candidates with home h and target t are taken in order of key, highest first, and then in batch order, and so are those with home t and target h. The k-th of the first group is paired with the k-th of the second. Candidates left without a partner are dropped.
3. Swaps. The pairs are swapped one at a time in the order in which they were formed.

Swaps
-----

A swap exchanges page P (home X, target Y) with page Q (home Y, target X). It starts only when no acknowledgement is owed from an earlier swap (see below).

1. P and Q are marked pending, which sends FREEZE(P) and then FREEZE(Q) to all four links.
2. The swap waits for FREEZE_ACK of both pages from all four links.
3. The frames are copied over AXI4: P's frame at chiplet X to its frame at chiplet Y, and Q's frame at Y to its frame at X.
4. P's home is set to Y and Q's to X, with pending still set, which sends HOME(P, Y) and HOME(Q, X) to all four links.
5. The swap waits for HOME_ACK of both pages from all four links.
6. Pending is cleared on both pages and ``SWAPS_DONE`` is incremented.

An acknowledgement counts only while its step waits, only once for each link and page, and only for the pages of the running swap. The wait for a page's FREEZE_ACK opens when its pending mark is made in the table, and the wait for its HOME_ACK when its home update is made, so an acknowledgement of P that arrives before Q is marked still counts. A wait ends after ``ACK_TIMEOUT`` cycles from the start of the step (0 waits without limit). A timeout in step 2 sets ``ERROR.FREEZE_TIMEOUT``, skips the copy and continues at step 4 with the old homes. A timeout in step 5 sets ``ERROR.HOME_TIMEOUT`` and clears pending at once. After a timeout every missing acknowledgement stays owed. An owed acknowledgement that arrives later clears its debt and is not counted as stray. While any acknowledgement is owed no swap starts, and only a core reset clears the debt. A chiplet that never answers (a lost notice, say) therefore stops every later swap until a core reset, and software can see this in ``STATUS`` bit 5. The batch counts as running meanwhile, so epoch ends are skipped.

An AXI4 error during step 3 sets ``ERROR.AXI``, stops the issue of further read and write addresses, lets the bursts already issued complete, and makes step 4 write the old homes. An address whose valid rises at the edge after the error is still issued, and its burst completes like the others. An AXI4 error is a read or write response other than OKAY, or a read beat whose ``axi_rlast`` disagrees with its beat count (AXI4 manager). A beat that has both is one error, and errors after the first change nothing further except the start of the wait below. A swap that ends with the old homes for any reason increments ``SWAPS_FAILED``. In release 1.0 only the responses were errors.

Once a copy is in error, the wait for its read beats is limited. The wait starts at the copy's first error, and its limit is ``ACK_TIMEOUT`` with bit 16 set (``ACK_TIMEOUT | 0x0001_0000``), which is at least 65,536 cycles (about 66 us at 1 GHz) and at least ``ACK_TIMEOUT``. When the limit has passed and every write burst already issued has its response, the copy ends as failed exactly as if its last read beat had arrived. Step 4 then writes the old homes and ``SWAPS_FAILED`` counts the swap, and ``ERROR.AXI``, set by the error, stays set. Read beats that have not arrived by then are no longer awaited. A copy whose issued bursts all complete before the limit ends when they do, and a copy without error waits for every beat without limit. The floor of 65,536 cycles is there because a small ``ACK_TIMEOUT`` chosen for the chiplets' acknowledgements must not cut short the wait for a slow subordinate that keeps the protocol (AXI4 manager).

With ``ACK_TIMEOUT`` = 0 at the error the wait has no limit, as for the acknowledgements. Each later error of the same copy then starts the wait again with the value of ``ACK_TIMEOUT`` in force at that error, so a write of ``ACK_TIMEOUT`` during a wait without limit applies from the copy's next error. A limited wait that is running keeps its limit through later writes and errors. Releases 1.0 to 2.1 waited for every read beat without limit, whether the copy was in error or not.

Both failures are safe. A chiplet that missed FREEZE still holds the old home, which is kept, and one that missed HOME holds no translation and will look the page up again.

AXI4 manager
------------

=============== ===== ======= =====================================================
port            dir   width   use
=============== ===== ======= =====================================================
``axi_araddr``  out   40      byte address of a read burst
``axi_arlen``   out   8       always 15 (16 beats)
``axi_arvalid`` out   1
``axi_arready`` in    1
``axi_rdata``   in    256
``axi_rresp``   in    2       any value other than OKAY (0) is an error
``axi_rlast``   in    1       high on the 16th beat of each read burst, checked
``axi_rvalid``  in    1
``axi_rready``  out   1
``axi_awaddr``  out   40      byte address of a write burst
``axi_awlen``   out   8       always 15
``axi_awvalid`` out   1
``axi_awready`` in    1
``axi_wdata``   out   256
``axi_wlast``   out   1
``axi_wvalid``  out   1
``axi_wready``  in    1
``axi_bresp``   in    2       any value other than OKAY is an error
``axi_bvalid``  in    1
``axi_bready``  out   1
=============== ===== ======= =====================================================

The port uses one ID and has no ID signals. Signals that it omits take the defaults of the AXI4 specification: AxSIZE is the full bus width (32 bytes), AxBURST is INCR and WSTRB has every byte enabled. The integrator ties AxCACHE, AxPROT, AxLOCK, AxQOS and AxREGION to the system's values for ordinary memory.

The frame of window index ``i`` at chiplet ``c`` starts at byte address ``{FRAME_BASE[7:0], c[1:0], i[13:0], 16'h0000}``, which is ``FRAME_BASE * 4 GiB + c * 1 GiB + i * 64 KiB``. A page is 128 bursts of 512 bytes. The read bursts are issued in the order P0, Q0, P1, Q1 and so on to P127, Q127, where Pk is burst k of P's source frame, and the write bursts follow in the same order once all the read data of each burst has arrived. At most four read bursts and four write bursts are outstanding.

The subordinate must return exactly 16 beats for every read burst, with ``axi_rlast`` high on the 16th beat and low on the first 15. The PPU frames the beats of each burst by counting them and compares the flag of every beat with that count. A beat whose flag is low on the 16th beat or high on any of the first 15 is an AXI4 error with the outcome given in Swaps, like a response other than OKAY. Beats stay framed by count, so a burst of 16 beats with a wrong flag leaves the following bursts aligned, and each flag is compared with its own beat however ``axi_rvalid`` pauses. Release 1.0 ignored ``axi_rlast`` and counted beats alone.

A read burst of another length breaks the AXI4 protocol, and its flag is misplaced against the count, so the check reports an AXI4 error. Since release 2.2 the copy then ends as failed within the limit of Swaps. A short burst (15 beats with ``axi_rlast`` on the 15th, or a single beat) leaves the count waiting for beats that never come, and the limit ends that wait. A burst of 17 beats or more shifts the count of every later burst of the same copy, and the copy also ends as failed within the limit. Beats that arrive while no copy runs are dropped, and each copy counts its beats from zero. In releases 1.0 to 2.1 a short burst or one of 32 or more beats held step 3 until a core reset, so both pages of the swap answered RSP_PENDING and no further swap started.

The limit rests on an obligation of the subordinate. Every read address that the PPU presents up to the edge after a copy's first error must be accepted, and all beats of its burst must arrive, within 65,536 cycles of that error. Two cases stay unhandled. Whole bursts that arrive later than that while the next copy runs are taken by it as its own, so they are written into that copy's frames and corrupt its pages without any error. A write response that never comes holds the copy, and with it the swap, in step 3 until a core reset.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The requester sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and then raises ``reg_req``. They stay stable until ``reg_ack`` rises.
2. The PPU performs the access and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``.
4. The PPU lowers ``reg_ack``. The next request may start after that.

``reg_req`` may be raised on the same edge at which ``reg_ack`` is seen low. The request crosses into the core domain through a toggle and a two-stage synchronizer, and the answer crosses back the same way. An access therefore takes about four ``reg_clk`` cycles plus three ``clk`` cycles plus the access itself. A request that is high when a core reset ends is performed once after it.

Registers
---------

``reg_addr`` is a word address. Unlisted addresses read as 0 and ignore writes. A WO register reads as 0. Writes to RO registers are ignored and set no error. In a row that names bits, the bits it does not name read as 0 and ignore writes. Counters are 32 bits, count ``clk`` events and wrap.

======= ===================== ====== =========== ===============================================================================================================================
address name                  access reset       content
======= ===================== ====== =========== ===============================================================================================================================
0x000   ``ID``                RO     0x5050_5501 block identifier
0x001   ``CTRL``              RW     0           bit 0 ENABLE: writing 1 sets it, only a core reset clears it; bit 1 EPOCH_NOW: writing 1 ends the epoch, reads 0
0x002   ``STATUS``            RO     \-          bit 0 sweep done, bit 1 enabled, bit 2 readout in progress, bit 3 batch running (from the end of the readout that fills the batch store), bit 4 swap running, bit 5 acknowledgement owed after a timeout
0x003   ``ERROR``             W1C    0           bit 0 CONFIG (a refused write), bit 1 AXI, bit 2 FREEZE_TIMEOUT, bit 3 HOME_TIMEOUT
0x004   ``WINDOW``            RW     0           bits 12:0, the window's ``page[26:14]``
0x005   ``FRAME_BASE``        RW     0           bits 7:0, byte address bits 39:32 of frame 0
0x006   ``THRESHOLD``         RW     0x10        bits 7:0, the majority test's threshold
0x007   ``EPOCH_CYCLES``      RW     0           bits 31:0, epoch length in cycles, 0 stops the timer
0x008   ``ACK_TIMEOUT``       RW     0x0001_0000 bits 31:0, acknowledgement wait in cycles, 0 waits without limit
0x010   ``SAMPLES``           RO     0           in-window samples sent to the slices
0x011   ``LOOKUPS``           RO     0           in-window lookups answered, RSP_PENDING included
0x012   ``INSTALLS``          RO     0           first-touch installs
0x013   ``OUTSIDE``           RO     0           samples, lookups and acknowledgements outside the window
0x014   ``BAD_OPCODES``       RO     0           requests with an unknown opcode
0x015   ``UPDATES``           RO     0           samples written back by the slices, saturated counts included
0x016   ``CANDIDATE_INSERTS`` RO     0           new pages entered into a candidate list
0x017   ``CANDIDATE_DROPS``   RO     0           candidates evicted or refused
0x018   ``EPOCHS``            RO     0           epoch ends
0x019   ``SKIPPED_BATCHES``   RO     0           epoch ends whose lists were discarded
0x01A   ``SWAPS_DONE``        RO     0           swaps that ended with the new homes
0x01B   ``SWAPS_FAILED``      RO     0           swaps that ended with the old homes
0x01C   ``STRAY_ACKS``        RO     0           acknowledgements of window pages that matched nothing
0x020   ``COUNT_INDEX``       WO     \-          bits 13:0, a window index. A write reads that page's counts into COUNT_DATA
0x021   ``COUNT_DATA``        RO     0           counts of chiplets 3, 2, 1, 0 in bytes 3 to 0
0x022   ``TABLE_INDEX``       WO     \-          bits 13:0, a window index. A write reads that page's remap entry into TABLE_DATA
0x023   ``TABLE_DATA``        RO     0           bit 3 pending, bit 2 placed, bits 1:0 home
======= ===================== ====== =========== ===============================================================================================================================

An error that occurs in the cycle of a write of 1 to its ``ERROR`` bit leaves the bit set. ``EPOCH_NOW`` works whether or not ENABLE is set. ``reg_rdata`` is 0 in the answer to a write.

A write to ``WINDOW`` or ``FRAME_BASE`` while ENABLE is set is refused: the register keeps its value and ``ERROR.CONFIG`` is set. Because ENABLE can only be cleared by a core reset, the window and the frame base never change while the table holds entries learned under them.

A write to ``COUNT_INDEX`` or ``TABLE_INDEX`` is acknowledged only after the data register holds the result, so a read that follows returns it. A write to ``THRESHOLD`` applies to every sample that reaches its slice's majority test after the write is acknowledged. Whether it applies to samples in flight at that moment is free. A write to ``ACK_TIMEOUT`` applies from the next wait that starts, which in step 3 is the wait that an error of the copy starts (Swaps), and a write to ``EPOCH_CYCLES`` from the next restart of the timer.

Slice ports
-----------

All slice ports are on ``clk`` and registered inside the slice. ``rst_n`` of the slice is a synchronous, active-low reset driven by the top.

================== === ===================== ==========================================================
port               dir width                 meaning
================== === ===================== ==========================================================
``smp_valid``      in  1                     sample valid
``smp_ready``      out 1                     sample accepted when valid and ready are high
``smp_page``       in  12                    slice page ``p``
``smp_requester``  in  2                     chiplet that made the access
``smp_home``       in  2                     link the sample came from
``crd_valid``      in  1                     counter read request valid
``crd_ready``      out 1                     counter read accepted when valid and ready are high
``crd_page``       in  12                    slice page to read
``crd_rvalid``     out 1                     counter read answer, one cycle
``crd_rdata``      out 32                    counts of chiplets 3, 2, 1, 0 in bytes 3 to 0
``epo_req``        in  1                     one-cycle pulse that ends the epoch
``epo_discard``    in  1                     with ``epo_req``: discard the list instead of streaming it
``epo_done``       out 1                     one-cycle pulse when the list and counts are cleared
``cnd_valid``      out 1                     candidate valid
``cnd_ready``      in  1                     top takes the candidate
``cnd_page``       out 12                    candidate slice page
``cnd_home``       out 2                     candidate's listed home
``cnd_target``     out 2                     candidate's target
``cnd_key``        out 8                     candidate's key
``cnd_last``       out 1                     last candidate of the list
``cfg_threshold``  in  8                     majority threshold
``evt_update``     out 1                     one cycle per sample written back
``evt_insert``     out 1                     one cycle per new page entered into the list
``evt_drop``       out 1                     one cycle per candidate evicted or refused
``scan_en``        in  1                     scan shift enable
``scan_in``        in  ``SLICE_SCAN_CHAINS`` scan chain inputs
``scan_out``       out ``SLICE_SCAN_CHAINS`` scan chain outputs
``clk``, ``rst_n`` in  1                     clock and synchronous reset
================== === ===================== ==========================================================

Samples and counter reads are taken in order of acceptance. A sample is never accepted while a counter read has been waiting since an earlier edge, and outside an epoch end a counter read is accepted at most five edges after ``crd_valid`` rises. When samples and counter reads are both offered without a gap, they share the slots, two samples to each counter read. The counter rows of one sub-bank are read only in cycles of one parity: counting the first cycle after the last edge with ``rst_n`` low as cycle 0, sub-bank 0 is read in even cycles and sub-bank 1 in odd cycles. An operation waits in the input register for a cycle of its parity, so its write-back three cycles later never meets a read of its own sub-bank. When both are valid in one cycle the counter read is taken first. A counter read answers with one ``crd_rvalid`` pulse, in order, at most five cycles after its acceptance, and does not change any count.

Latencies count clock edges, with the edge at which a transfer is accepted as edge 0. Without contention a sample is written back to its counter row by edge 5 at the latest, and ``evt_update`` rises at that edge. The candidate list has changed by edge 6 at the latest, and ``evt_insert`` or ``evt_drop`` rises at the edge at which it changes. The strobes are registered, so each rises at the edge of the event it reports and is high for the following cycle. Contention here means an earlier sample or counter read that still occupies the slice's input register. The slice accepts one sample a cycle when successive samples alternate between even and odd counter rows (row ``p[11:2]``, sub-bank ``p[2]``), and one every two cycles when they fall in one sub-bank. This holds from any start, including after a gap in the stream.

The slice's ``rst_n`` clears every count and the candidate list, and abandons answers and strobes in flight. From the second edge with ``rst_n`` low every ready and every control output of the slice is low.

A sample meets no contention when every operation accepted before it has reported (``evt_update`` or ``crd_rvalid``), or when the operation accepted just before it met no contention and was accepted at least two edges earlier, or one edge earlier on the other sub-bank. The candidate outputs ``cnd_*`` hold while ``cnd_valid`` is high and ``cnd_ready`` is low.

``epo_req`` ends the epoch. Samples and counter reads accepted at or before the edge at which ``epo_req`` is seen belong to the old epoch, and one accepted at the edge at which ``epo_done`` is high belongs to the new epoch. From the edge at which ``epo_req`` is seen until ``epo_done`` rises, ``smp_ready`` and ``crd_ready`` are low. When the operations in flight have finished, the list is streamed on ``cnd_*`` from the head, with ``cnd_last`` on the final entry, unless ``epo_discard`` was set. An empty list streams nothing. Then the list and every count are cleared in one cycle, ``epo_done`` pulses for one cycle, and the slice takes samples again from the next cycle. ``epo_req`` is not given again before ``epo_done``.

Requests that meet
------------------

Requests meet when they reach one page, remap bank, slice, queue or register close enough in time that their order could change the outcome. The table below gives the outcome of each such meeting, or states that the order is free, in which case a testbench must accept every order. Where a section above already gives the outcome, the row names that section.

Swap steps are numbered as in Swaps. At the ports, step 1 lasts from FREEZE(P) to FREEZE(Q), step 2 until the last FREEZE_ACK, step 3 (the copy) until HOME(P), step 4 until HOME(Q) and step 5 until the last HOME_ACK. Step 6, the pending clear, takes effect a few cycles after the last HOME_ACK.

The last column names the run of the top testbench (``+test=NAME +seed=N``) or of the slice testbench that produces the meeting, and the check that judges it. Each run prints a line that contains ``met NAME: N`` for every kind of meeting it produced, and a directed test fails when one of its meetings did not occur. The run ``+test=meet +seed=11`` runs the tests ``axi_error``, ``meet_lookups``, ``meet_swap_steps``, ``meet_registers``, ``meet_axi``, ``meet_epoch``, ``meet_ack_timeout``, ``meet_error_write``, ``meet_threshold``, ``reset_at_swap_step``, ``rlast_position``, ``rlast_with_error``, ``rlast_gaps``, ``rlast_reset``, ``burst_held_responses`` and ``slow_reads`` in turn (``rlast_*`` in the testbench of release 1.1, the last two in that of release 2.2), and each of them can also be run alone. Unless a row says otherwise, the outcome is judged by the testbench's reference model and monitor, which check every response, notice, AXI4 burst and register read and hold the one-home invariant in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 26 32 30

   * - Resource
     - Requests that meet
     - Outcome
     - Run and check
   * - Remap entry
     - Lookups of one placed page from two to four links in one cycle
     - Each link gets RSP_HOME with the entry's home. The order in which the bank takes them is free.
     - ``+test=meet +seed=11``, ``met lookups of one placed page in one cycle``.
   * -
     - First touches of one page from two to four links in one cycle, or up to four cycles apart
     - The first lookup to reach the bank installs its link's chiplet as home, and every link gets RSP_HOME with that home. Among lookups of one cycle the round robin of Remap table decides. ``INSTALLS`` counts one install.
     - ``+test=first_touch``, which fails unless distances 0 to 4 occur, and ``+test=meet +seed=11``, ``met first touches of one page in one cycle``. The monitor accepts only a home whose link looked the page up.
   * -
     - A lookup and the pending mark of step 1
     - A lookup that reaches the bank first gets RSP_HOME with the old home, and that response leaves its link ahead of the FREEZE. A later one gets RSP_PENDING.
     - ``+test=bank_races +seed=10``, which fails unless RSP_HOME leaves one and two cycles ahead of a FREEZE and RSP_PENDING in the cycle after it. ``+test=meet +seed=11``, ``met lookup at swap step 1``.
   * -
     - A lookup in steps 2 to 5, the home update of step 4 included
     - RSP_PENDING, counted in ``LOOKUPS``. The page is pending on both sides of the home update.
     - ``+test=meet +seed=11``, ``met lookup at swap step 2`` to ``5``. The monitor requires RSP_PENDING on a link between the page's FREEZE and HOME.
   * -
     - A lookup and the pending clear of step 6
     - A lookup that reaches the bank ahead of the clear gets RSP_PENDING, and one after it gets RSP_HOME with the new home.
     - ``+test=meet +seed=11``, ``met lookup ahead of a pending clear`` and ``met lookup behind a pending clear``. Chiplet 3 holds its last two HOME_ACKs and releases them while links A to C look the pages up 0 to 11 cycles later.
   * -
     - A first touch of one page and the pending mark of another page in its SRAM word
     - Both take effect, because the bank forwards the whole word.
     - ``+test=bank_races +seed=10``, which fails unless marks follow a first touch in the word by one, three and four cycles. The installs are looked up again afterwards.
   * -
     - A ``TABLE_INDEX`` read and a write of the same entry
     - The read returns the entry before or after the write, by their arrival at the bank, so the order is free while the write is in flight. In steps 2, 3 and 5 the entry does not change and reads pending with the home of that step.
     - ``+test=meet +seed=11`` reads both pages of a swap in steps 2, 3 and 5. ``+test=candidates +seed=9`` reads other pages during a batch.
   * -
     - A ``TABLE_INDEX`` read during the reset sweep
     - The read waits for the sweep to end and returns the cleared entry (Core reset).
     - ``+test=bank_races +seed=10``.
   * - Remap bank
     - Lookups of different pages of one bank in one cycle
     - The bank takes them one a cycle, in the order of Remap table. The order between links is free, and each link's responses keep the order of its lookups.
     - ``+test=meet +seed=11``, ``met lookups of one remap bank in one cycle``, and most other runs.
   * - Outbound queue
     - A lookup response and a notice for one link
     - Outbound queue and Remap table give the order. A notice never waits behind responses.
     - ``+test=acks``, in which each link in turn holds ``rsp_ready`` low with lookups queued until both HOME notices wait for room, and ``+test=bank_races +seed=10``.
   * - Sample crossbar
     - Samples of one page from two or more links in one cycle
     - Each is counted once. The order in which the slice counts them is free, so a listed candidate can take the home of either link.
     - ``+test=meet +seed=11``, ``met samples of one page in one cycle``. ``COUNT_DATA``, ``SAMPLES`` and ``UPDATES`` are compared with the model.
   * -
     - Samples for one slice from several links in one cycle
     - The slice takes them one at a time and the other links wait. The order is free.
     - ``+test=meet +seed=11``, ``met samples of one slice in one cycle``, and ``+test=workload``.
   * -
     - A sample of a page at each swap step
     - The sample is counted like any other, with its link taken as the page's home (Requests). The swap does not change the count.
     - ``+test=meet +seed=11``, ``met sample at swap step 1`` to ``6``, with ``COUNT_DATA`` of both pages compared after the swaps.
   * -
     - A counter read (``COUNT_INDEX``) and samples of its page
     - Slices and counting gives the outcome. For a sample still on its link or in the crossbar the order is free.
     - At the top only with samples of other pages of the slice, in ``+test=candidates +seed=9``. The slice testbench checks the rule at the slice ports (below).
   * - Slice ports
     - A sample and a counter read of one counter row, accepted 1 to 5 edges apart in either order, of one page or of two pages of the row
     - The counter read returns the counts after every sample accepted before it and none after it (Slice ports).
     - Slice ``+test=meet``, ``met counter read N edges after a sample of its page`` (or ``row``) and ``met sample N edges after a counter read of its page`` (or ``row``). It fails unless N from 1 to 4 occurs in all four forms. The slice testbench compares every ``crd_rdata`` with its model.
   * -
     - A sample and a counter read valid in one cycle
     - The counter read is taken first (Slice ports).
     - Slice ``+test=reads`` and ``+test=turns``.
   * -
     - ``epo_req`` and samples or counter reads in flight, or accepted at its edge
     - They belong to the old epoch (Slice ports).
     - Slice ``+test=meet`` and ``+test=epoch``, ``met sample accepted at the epo_req edge`` and ``met sample in flight at epo_req``. The model streams and clears its list at ``epo_req``.
   * - Epoch control
     - ``CTRL.EPOCH_NOW`` and samples on the links
     - A sample is counted in the epoch in which it reaches its slice. One accepted by its link after the write is acknowledged is counted in the new epoch. For one accepted earlier the order is free, because it can still wait in the sample crossbar while the slice ends the epoch.
     - ``+test=meet +seed=11``, six epoch ends into samples on four links. Each count of the new epoch must be at least the samples accepted after the acknowledgement and at most those since the round began (``met sample of an EPOCH_NOW transfer counted in the new epoch``, ``... in the old epoch``, ``met sample taken before an EPOCH_NOW request counted in the new epoch``).
   * -
     - An epoch end from the timer and samples on the links
     - As for ``EPOCH_NOW``. No port event marks the epoch end, so the order is free.
     - ``+test=workload``, timer epochs under traffic, with ``EPOCHS``, ``SKIPPED_BATCHES`` and ``UPDATES`` checked.
   * -
     - An epoch end during a batch
     - The lists are discarded and ``SKIPPED_BATCHES`` counts it (Epochs). A batch runs until its pairing has passed over every pair of chiplets and its last swap has ended. Its re-check and pairing take time even when it holds no candidate, so ``STATUS`` bit 3 tells whether an epoch end will be skipped.
     - ``+test=batches``, and ``+test=meet +seed=11`` with an ``EPOCH_NOW`` in a freeze wait, timer epoch ends in a copy and a home wait, and ``met epoch end during a batch without candidates``.
   * -
     - An epoch end during a readout
     - Ignored (Epochs).
     - ``+test=meet +seed=11``, ``met epoch end during a readout``. A second ``EPOCH_NOW`` follows while four full lists stream into the batch store, and ``EPOCHS`` must count one.
   * - Swap
     - An acknowledgement and the timeout of its wait
     - Swaps gives the outcome. An acknowledgement that arrives after its wait has ended stays owed and clears its debt later.
     - ``+test=meet +seed=11``. Under a limit of 300 cycles chiplet 3 acknowledges each FREEZE 288 to 309 cycles after it, one swap a delay (``met FREEZE_ACK counted within 8 cycles of the timeout`` and ``met FREEZE_ACK owed within 8 cycles of the timeout``). The monitor accepts either outcome within 8 cycles of the timeout and follows the one that the start of the copy shows. ``+test=acks`` drops acknowledgements and sends them late.
   * - AXI4 manager
     - An error response at each point of the copy: a read error before the first write burst, in mid-copy and after the last read burst was issued, a write error on the first, a middle and the last write response, and a read and a write error in one copy
     - Swaps gives the outcome. ``ERROR.AXI`` is set, no address is issued after the edge that follows the error, the issued bursts complete, HOME carries the old homes and ``SWAPS_FAILED`` counts the swap.
     - ``+test=meet +seed=11``, one ``met AXI4 ...`` line for each point. The monitor checks every address and beat, that no address is accepted more than 6 cycles after the copy's first error, that the issued bursts complete before HOME, and the homes.
   * -
     - A read beat with a wrong ``axi_rlast`` and a response other than OKAY
     - One error. ``ERROR.AXI`` is set and ``SWAPS_FAILED`` counts the swap once, as for the response alone (Swaps).
     - ``+test=rlast_with_error``.
   * -
     - A wrong ``axi_rlast`` after an earlier read or write error of the same copy
     - The earlier error has already stopped the issue of addresses, and the wrong flag changes nothing further. The issued bursts complete, HOME carries the old homes and ``SWAPS_FAILED`` counts the swap once.
     - ``+test=rlast_with_error``.
   * -
     - A wrong ``axi_rlast`` in a read burst in flight at a core reset
     - Core reset gives the outcome, whether the beat arrived before the reset or not. The swap is abandoned without HOME, the reset clears ``ERROR`` and the counters, and the subordinate, reset with the core domain, returns no more beats of the burst. No later swap sees a beat of that burst.
     - ``+test=rlast_reset``.
   * -
     - The limit of a failed copy's wait and its write responses, with a read burst of another length than 16 beats and write responses held back past the limit
     - The copy ends as failed at the later of the limit and the last write response (Swaps), so it never ends with a write response owed.
     - ``burst_held_responses`` (in sign-off's meet run).
   * -
     - Read beats of a failed copy that arrive after its error and before the limit, from a subordinate slower than ``ACK_TIMEOUT``
     - The copy takes them as its own and ends before the limit, as in release 2.1, and the next copy's bursts are framed exactly (Swaps).
     - ``slow_reads`` (in sign-off's meet run).
   * - Register file
     - A write of ``CTRL`` while a swap runs
     - A write of 0 leaves ENABLE set. ``EPOCH_NOW`` ends the epoch, which is skipped because the batch runs.
     - ``+test=meet +seed=11``, in steps 2, 3 and 5 (``met register writes at swap step 2``, ``3`` and ``5``).
   * -
     - A write of ``WINDOW`` or ``FRAME_BASE`` while a swap runs
     - The write is refused and sets ``ERROR.CONFIG`` (Registers). The copy keeps its frame addresses.
     - ``+test=meet +seed=11``, in steps 2, 3 and 5. The monitor checks every burst address against the frame base in force.
   * -
     - A write of ``ERROR`` while a swap runs, or in the cycle of an error
     - Bits written with 1 are cleared. An error in the cycle of the write leaves its bit set (Registers).
     - ``+test=meet +seed=11``, in steps 2, 3 and 5, and in 16 copies whose read error response moves one cycle at a time across a write of 1 to ``ERROR.AXI``. The bit must be clear after an error before the write's request and set after one that follows its acknowledgement, and both outcomes must occur in between (``met AXI4 error during a write of 1 to ERROR.AXI, bit left set`` and ``... bit cleared``). The cycle in which the write takes effect is not visible at the ports. The testbench raises the register request at the falling edge of ``reg_clk``, and the write clears an error whose response comes up to 8 cycles after its request at 1,000 ps, so 4 of the 16 points find the bit cleared and 12 find it set.
   * -
     - A write of ``THRESHOLD`` while a swap runs, or with samples in flight
     - Registers gives the outcome, and for samples in flight the order is free. The swap is unaffected.
     - ``+test=meet +seed=11``, in steps 2, 3 and 5, and in 16 trials that raise the threshold from 10 to 40 while 45 samples of one page stream in. A page listed at 11 is dropped at the next sample under 40 and listed again at 41. When the eleventh sample is accepted after the acknowledgement ``CANDIDATE_INSERTS`` must count one insert, and before it one or two (``met sample taken after a THRESHOLD write's acknowledgement`` and ``... before ..., old threshold applied``, ``... new threshold applied``). ``+test=batches`` changes the threshold between samples.
   * -
     - A write of ``EPOCH_CYCLES`` while a swap runs
     - A nonzero value written while the timer is stopped starts it at once, and a value written while it runs applies from its next restart (Epochs). Its epoch ends during the batch are skipped.
     - ``+test=meet +seed=11``, ``met timer epoch end during a swap``. The test requires at least two epoch ends, all skipped but possibly the last.
   * -
     - A write of ``ACK_TIMEOUT`` during a wait
     - The running wait keeps its limit, and the next wait to start takes the new one (Registers).
     - ``+test=meet +seed=11``. The value 1,200 is written in a freeze wait that started under 4,000 and lasts 1,500 cycles. The freeze wait must complete and the home wait must time out after 1,200 cycles.
   * -
     - A write of ``ACK_TIMEOUT`` during a failed copy's wait for its read beats
     - A limited wait keeps its limit. During a wait without limit (``ACK_TIMEOUT`` = 0 at the error) the new value applies from the copy's next error, with bit 16 set (Swaps).
     - ``burst_limit_write`` (``make burst-cases``), after ``burst_no_limit``.
   * -
     - A write of ``COUNT_INDEX`` or ``TABLE_INDEX`` while a swap runs
     - The counts, or the entry as the remap entry rows above give it.
     - ``+test=meet +seed=11``, in steps 2, 3 and 5.
   * - Resets
     - A core reset at each swap step
     - Core reset gives the outcome. The swap is abandoned, the table is emptied and the chiplets drop their translations. No HOME follows, and swaps run again after the sweep and ENABLE.
     - ``+test=meet +seed=11``, ``met core reset at swap step 1`` to ``6``, the one in step 3 with both resets, and ``+test=core_reset +seed=5``. ``ID`` is read in the first cycle after each reset, and registers, counters and table entries are checked.
   * -
     - A register port reset at each swap step
     - The swap goes on unaffected (Register port reset).
     - ``+test=meet +seed=11``, ``met register port reset at swap step 1`` to ``6``, with ``ID`` read in the first cycle after each reset.
   * -
     - A reset of either domain, or of both, at each ``reg_clk`` edge of a register transfer
     - Register port reset and Register port give the outcome. An abandoned write has taken effect or not, and a request still high when a core reset ends is performed once.
     - ``+test=register_reset,reset_release,abandoned_read +seed=6``, ``met core reset at reg_clk edge 0 of a register transfer`` to ``edge 6`` and the same for the register port, and ``+test=random_reset`` with seeds 7 and 8.
   * -
     - A register port reset while a ``COUNT_INDEX`` write waits for its slice's epoch end, then a new request whose data names another page
     - The write has taken effect (Register port reset). The new request is performed once the counter read has ended, and ``COUNT_DATA`` returns the counts of the written page after the epoch's clear.
     - ``+test=register_reset,reset_release,abandoned_read +seed=6``, ``met register port reset while a counter read waits for an epoch end`` and ``met request held behind a counter read abandoned by a register port reset``, with ``THRESHOLD``, ``COUNT_DATA`` and ``EPOCHS`` read afterwards.
