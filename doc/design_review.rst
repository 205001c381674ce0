Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone, and a second review of the plan followed while the first RTL was being written. Each row below is a case that failed under the plan as it then stood, worked through step by step. The fix is part of "Umatilla-PPU specification" or "Umatilla-PPU interface", and each row names the testbench run, model or layout run that covers it. A later change to the architecture is reviewed the same way and added here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. Link A's lookup of an unplaced page P writes its install in cycle 2, while link C's lookup of P, accepted two cycles later, reads the same bank in that cycle. One access is lost, and C can install itself, so P has two homes.
     - Invariant broken
     - A write takes the SRAM port in the cycle after its decision and the bank issues no read then. The operation in cycle 1 takes the word being written.
     - Top testbench, run first_touch. Remap bank model.
   * - R2. Chiplet A has more lookups queued than its outbound queue holds and stops draining responses at FREEZE(P), while its FREEZE_ACK(P) waits behind the lookups. The request channel stays not ready, step 2 never ends and the bank stalls behind the notice.
     - Deadlock
     - Chiplets take every response and notice without waiting on their request channel and buffer the acknowledgements they owe. Two entries of each outbound queue are kept for notices.
     - Top testbench, run swap_traffic. Swap protocol model.
   * - R3. Chiplet A issues a write to P, takes FREEZE(P) and acknowledges at once. The copy reads the line before the write lands, and the write is lost when the home moves.
     - Data loss
     - FREEZE_ACK also states that every access the chiplet issued to the page has completed.
     - Top testbench, run swap_traffic.
   * - R4. A sample to row 8 enters at cycle 10 and writes back at 13. A sample to the other sub-bank follows at 11, then a gap, and a second sample to row 8 enters at 13. It reads the pair while it is written and is outside the forwarding window, so the first count is lost.
     - Wrong counts
     - A sub-bank is read only in cycles of one parity and written only in the other. The first fix, a one-cycle wait, was replaced by this one after case S1.
     - Slice testbench, run same_row. Slice testbench, run random.
   * - R5. After ``rst_n`` alone the sweep empties the table while the chiplets still hold translations, and the next first touch installs a second home. The AXI4 subordinate still owes read beats.
     - Invariant broken
     - ``rst_n`` also resets the chiplets' window translations and the subordinate's ARESETn.
     - Top testbench, runs core_reset, register_reset and random_reset.
   * - R6. The links open after the sweep with window 0 and chiplet A installs a page. Software then sets window 5, and the same index in window 5 finds A's entry and maps onto A's frame.
     - Invariant broken
     - The links stay not ready until ``CTRL.ENABLE`` is set, and writes to ``WINDOW`` and ``FRAME_BASE`` are refused while it is set.
     - Top testbench, run first_touch.
   * - R7. Chiplet C loses FREEZE(P). Step 2 waits forever, P and Q answer RSP_PENDING for good and every later batch is skipped.
     - Hang
     - ``ACK_TIMEOUT`` ends steps 2 and 5. After a step 2 timeout the old homes are kept without a copy. Acknowledgements are matched by link and page, and only while their step waits.
     - Top testbench, run acks. Swap protocol model.
   * - R8. P is listed in epoch N+1 with home 0 while batch N moves it to chiplet 2. The re-check finds home 2 and not pending, keeps the entry, and the swap copies the stale frame at chiplet 0.
     - Data loss
     - The re-check drops an entry whose table home differs from its listed home.
     - Top testbench, run batches.
   * - R9. Against an ideal external clock, a link output register launching at 450 ps of insertion leaves -10 ps of its budget.
     - Target missed as written
     - None to the budgets. They count from the mean clock arrival at the port registers, because the neighbours on the clock root are balanced to the block's insertion delay. Constraining the links against an external clock with 600 ps of source latency was not adopted for that reason.
     - Sign-off timing of the top with the port checks.
   * - R10. A two-by-two slice cluster (280 x 180 um) with a 105 um band gives a 390 x 186 um die, 2.1:1, where the outlines must be about 1.6:1.
     - Target missed
     - The slices stand in one column beside a full-height band of about 94 um, which gives about 232 x 372 um.
     - Floorplan check script.
   * - R11. In the two-by-two cluster one 12 um channel carried every slice interface, the register port, scan and the clock trunk, about 450 to 515 nets for about 560 usable tracks.
     - Routing overflow likely
     - In the column every slice's pins face the band. Only the register port, scan, ``clk``, ``rst_n`` and the clock trunk use the middle channel, 198 nets.
     - Global route of the top. The scan pins later moved to the outer channels (case L1).
   * - R12. The SRAM channels hold little logic, so 2,988 um2 of slice cells land in a central region of 4,630 um2, about 65 to 70% against 53% on average.
     - Margin
     - Utilization is cell area over the core outside the macros, the width is set from the post-CTS area once ``CANDIDATE_DEPTH`` is fixed, and the central density is read at the trial placement.
     - Slice trial placement, with its density and congestion maps.
   * - R13. The kit's flops are 1.43 times slower at SS than at TT. Scaled alike, the SRAMs give about 312 ps clock to output and 72 ps setup at SS and 37 ps hold at FF, more than the typical view with a 10% derate shows.
     - Margin
     - The budgets use the scaled figures as estimates. Sign-off keeps the typical view with its derate.
     - First placed timing at SS, read at the SRAM pins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1. Under the rule "wait a cycle when cycle 3 writes the same sub-bank", one gap locks a slice at half rate although the samples alternate. E enters at 0, a gap follows and O enters at 2. The next E waits from 3 to 4 behind the first write, the next O from 5 to 6, and so on, 500 samples per 1,000 cycles.
     - Target missed
     - Fixed slots by a free-running parity. Sub-bank 0 is read only in even cycles and sub-bank 1 only in odd cycles. The worst latency is 5 edges to write-back and 6 to the list change.
     - Slice testbench, run gap.
   * - S2. A FREEZE_ACK that arrived late from a timed-out swap counted for the next swap of the same page. The copy could then start while that chiplet's writes to the page were in flight, and a write was lost.
     - Data loss
     - After a timeout the missing acknowledgements stay owed. A late one clears its debt. No swap starts while any is owed, and only a core reset clears the debt.
     - Top testbench, run acks. Swap protocol model.
   * - S3. After a freeze timeout a chiplet owes four acknowledgements, not two. A chiplet with room for two stopped taking responses, and its link deadlocked.
     - Deadlock
     - Chiplets must buffer four acknowledgements, and no swap starts while any is owed.
     - Top testbench, run acks. Swap protocol model.
   * - S4. Clearing ENABLE let ``WINDOW`` and ``FRAME_BASE`` change while the table and a swap were live. Two pages could then share one frame, or a copy could be sent to another frame.
     - Invariant broken
     - Software can only set ENABLE, and only a core reset clears it.
     - Top testbench, run first_touch.

Layout review
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1. All 198 east pins stood at the mouth of the middle channel. The global route of the top overflowed about 2,100 edges there, and the detour of one ``scan_out`` net added 45 fF and cost its path 86 ps.
     - Misses a target
     - The scan pins moved to the mouths of the two outer channels. The chains of ``u_slice0``, ``u_slice1`` and half of the top's chains leave at the north channel, and those of ``u_slice2``, ``u_slice3`` and the rest at the south channel. The register port, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en`` and the ``reg_clk`` chain stay at the middle channel.
     - Global route of the top. Sign-off timing of the top.
   * - L2. With the pins moved, placement regions for the AXI4 strip and the bank area still left 930 to 1,191 tracks of overflow, because only a unit's registers were held inside a region and its other logic piled up at the region's edge. The copy datapath's read multiplexers landed east of the swap buffers, so 512 read-data nets crossed the buffers twice.
     - Misses a target
     - Those two regions were removed, and the AXI4 pins were spread over the full height of the swap buffers. Only the link regions stay. Global-route overflow is 0.
     - Global route of the top.
   * - L3. Abutted stacked memories put an M4 pin of the upper one 48 nm from the lower one's blockage, which left four router markers.
     - Misses a target
     - Stacked memories stand one row (0.27 um) apart.
     - Router check of the top (0 markers).
   * - L4. Every slice port had 40% of the period each way. At the top's placement the top's share of twelve port groups was larger, up to 724 ps on ``epo_done``, and the flat timing passed only because the slice's side of those paths was short.
     - Misses a target
     - Each slice port budget is the largest top's share over five placements of the top with 10% of the period added, at least 40%. The scan ports in ``func`` get 83% and 85%, what the slice can spare.
     - ``make check-budgets`` in CI and in ``make signoff``, with its demonstration on the former budgets.
   * - L5. The top's memories were hung after the tree on the nearest clock buffer that drove registers. One such buffer lay behind a clock gate, so remap bank 0 lost its clock whenever the gate was off. Lookups of its pages then read zeros, and links answered homes that the table did not hold.
     - Invariant broken
     - Memories hang only on leaves found from the band's root through buffers.
     - Sign-off ``equiv``, ``rtl`` and ``gatesim`` of the top.
   * - L6. In the portrait slice the two rows of the memory block abutted, and the lowest M4 pin of each north-row memory lay next to the south row's blockage. The router left four spacing markers there.
     - Misses a target
     - The north row stands 0.24 um (five M4 tracks) above the south row, which keeps its pins on track.
     - Router check of the slice, run 19 (0 markers).
   * - L7. The slice's 125 pins stood four M5 tracks apart on its north edge, and the abstract's obstructions reached 23 nm past that edge over the pins' outer ends. The top's router could not enter a pin along M5 and stacked vias onto each pin over the obstructions, 2,089 markers.
     - Misses a target
     - The slice pins stand ten tracks apart, and the obstructions of the abstract are clipped to the outline. The link C and D pins keep a halo's width from the slices at the channel mouths.
     - Router check of the top, runs 20, 22 and 23.
   * - L8. The top's own scan ports carry half the period in ``func``, and the wire from them to a slice took the top's share of the slice's ``scan_in`` paths to 893 ps of a 922 ps budget. The slice was left +5.7 ps.
     - Margin
     - Each slice chain enters through a top flop placed next to the slice's ``scan_in`` pin and leaves through one next to its ``scan_out`` pin. The top's share fell to at most 201 ps and 84 ps, and both scan budgets are 40%.
     - ``make check-budgets``, runs 18 to 23. Scan shift check of the top.

Outline review
--------------

The portrait slice and the row of four slices were reviewed from the requirements and the changed plan before the first attempt. The cases below were worked through and none broke the plan, so each row records what the attempt was to confirm and what its runs found.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1. Sized from the built outline, a 79 x 126 um slice would hold its cells at 50.5% of the core outside the memories, not 53%.
     - Misses a target
     - The memory block sets the width (78.19 um) and the 53% rule sets the height in whole rows, 125.01 um once the slice's budgets were derived again.
     - Floorplan check of the slice: 51.4% and 1.60:1, run 21.
   * - O2. Each pin channel of the memory block carries about 282 pins over 42 um, against about 114 M5 and 152 M3 tracks, so its wires must jog out over the memories on M6.
     - Margin
     - None needed: the wires rise over the memories on M5 and M6.
     - Global route of the slice: 24 gcell edges over the adjusted capacity by one track each, all in the pin channels at the boundary between the two rows, all with free tracks (congestion map, run 21). Router check, 0 markers.
   * - O3. The farthest memory pin is about 125 um from the logic, about 600 ps on a read path against 1,020 ps, and the write-back to the far row about 300 ps.
     - Margin
     - None needed.
     - Routed timing of the slice at SS (run 19): read paths from the far row +535.7 ps against +542.2 ps from the near row, write paths into the far row +422.1 ps against +448.0 ps.
   * - O4. The 624 AXI4 pins on a 92 um band edge stand at 1.8 times the column's pin density, and the far swap buffer's nets cross the near one on M6 at about 40% of its tracks.
     - Margin
     - The AXI4 pins are spread over the swap buffers' full height.
     - Global route of the top: the tightest area lies in the AXI4 strip at 103% of what detailed routing can fill, and no edge there is short of tracks (run 18). Router check of the top.
   * - O5. The clock taps lie 39 to 312 um from the east pin, which gives about 440 ps of insertion with about 160 ps of padding on the near taps.
     - Margin
     - None needed: the near taps are padded by delay cells to the latest branch.
     - The flow's estimate at the first tree: registers at 420.8 ps at SS with 30 delay cells (run 18). The project's clock check on the routed layout of the final run.
   * - O6. M8 and M6 are both horizontal, so M7 straps over the slices must bring the supply from M8 to the slices' M6 pins, beside the wires of links C and D.
     - Margin
     - None needed: the top's M7 straps cross every slice and meet its M6 straps.
     - Early sign-off of the top's placement (grid connection) and the IR-drop check of the top's sign-off in the final run.

ECO 1 review
------------

ECO 1 (release 1.1) makes a read beat whose ``axi_rlast`` disagrees with the beat count an AXI4 error, as a script on the signed-off 1.0 top database. One reviewer who had no part in the change read the requirements, the plan with the change, and the sign-off command's notes on frozen checks, equivalence and mutants. The plan was changed for E1 to E4. E5 had no fix in ECO 1 and is fixed by ECO 2 in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1. The ECO removes and routes again the new flop's nets at the west end, where the clock trunk runs to the first slice's tap. The router also moves neighbouring wires and the trunk, so clock arrivals and hold on untouched 1.0 paths change, while the frozen clock-tree check (cells, places and sinks) still passes. A bound that counts only the changed nets then fails.
     - Hold miss
     - The ECO stage holds the other wiring where it can, routes the changed nets, times the whole design again in both modes at both corners and repairs hold wherever a path moved. The bound on nets routed again comes from a trial run of the stage.
     - Sign-off slack of configuration ``ppu_eco1`` in ``func`` and ``shift`` at SS and FF. Flat timing script on the ECO top. The rerouted-net figures of the ECO's run record.
   * - E2. Stitching cuts a chain link into two wires through the new flop. If the next flop's clock arrives later than the new flop's by more than the clock to output less hold and 8 ps, shift hold fails at FF.
     - Fails sign-off
     - The new flop is stitched by location into a core-clock chain below 400 flops, between neighbours whose clock arrivals leave hold margin in shift. Hold is repaired on every net of the new flop in both modes, scan-in and scan-out included.
     - Sign-off slack of ``ppu_eco1`` in ``shift``. Scan shift simulation of the ECO top through the changed chain.
   * - E3. If a stage after the input register held a beat's data and response (a skid entry), a flag registered only at the input would belong to the next beat by the time its own beat is compared. A 16th beat held at a burst boundary would meet the low flag of the next burst's first beat.
     - False failures, missed errors
     - The flag travels with its beat through every stage that holds the beat. The input register of ``ppu_axi`` is the only such stage, and ``r_last`` stands in it beside ``r_response``.
     - Top testbench, run rlast_gaps, and run rlast_position.
   * - E4. The ECO's synthesis, run with the 1.0 make settings, either reads the 1.0 RTL, which has no changed cone to copy, or writes the 1.0 netlist. The 1.0 sign-off then fails equivalence, and the next build rebuilds 1.0 from the patched RTL and moves the ECO's frozen start.
     - Release 1.0 not rebuilt exactly
     - The ECO synthesizes the patched copy with the 1.0 script and options into its own build folder. The 1.0 outputs are inputs of the ECO and never its targets.
     - A clean ``make signoff`` whose 1.0 figures equal those of run 27.
   * - E5. A subordinate returns 15 beats with RLAST on the 15th. The check reports the error, but the copy waits by count for beats that never come, and step 3 has no timeout, so both pages answer RSP_PENDING until a core reset. With 17 beats every later burst is misaligned.
     - Hang
     - None in ECO 1. The hang is that of release 1.0, and such a burst is outside the AXI4 protocol, so the change stays the flag check. The subordinate's obligation of exactly 16 beats is stated in "Umatilla-PPU interface, AXI4 manager" and "Integration notes, Chiplets and AXI4 port". Fixed by ECO 2 in release 2.2, whose bounded wait ends such a copy as failed (Release 2.2).
     - No test in releases 1.1 to 2.1. Since release 2.2 the top testbench's bursts of 15 beats, 1 beat, 17 beats and 32 beats, ``burst_short``, ``burst_one`` and ``burst_long`` (``make burst-cases`` on the RTL, in release 2.2 ``make eco-function`` on the patched RTL) and ``burst_held_responses`` (in sign-off's meet run, on the netlists too).

Release 2.0
-----------

Release 2.0 recovers power by clock gates in front of every SRAM and of the register banks that load seldom, with the function, ports, pins and outlines of release 1.1. One reviewer read the requirements, the plan with its release 2.0 section, the sign-off command's notes and the kit's SRAM views. The reviewer recomputed the power targets (a slice at about 16.0 mW against 18.0, the top at about 80 mW against 95) and found no enable path that fails on the plan's own estimates. The plan was changed for G1 and G2 and gained a verification paragraph for G3.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1. Registers reset synchronously, so a reset reaches a gated flop only through an open gate. With ``rst_n`` low from an all-ones start, an epoch-valid group sees neither a set nor the clear, its gate stays closed for all of reset and its bits stay 1. The first sample to such a page then takes the SRAM's power-up word as its counts. A core reset in mid-traffic likewise leaves old epoch bits, list entries, event counters and bridge registers behind closed gates.
     - Breaks function
     - Every gate's enable includes the reset of the logic behind it, and the gates in the register bridge's core half also open on the synchronized register-port reset. A registered enable resets to open.
     - Slice testbench, run reset. Top testbench, runs core_reset, register_reset and random_reset. Four-state run of both levels. Sign-off's gate-level runs from three random starts and from all ones.
   * - G2. One gate serves the epoch-valid bits of 32 rows. If the gate replaced each bit's enable multiplexer, a sample to row 1 would open the gate and bit 0 would load its set term (0), so the count of the page in row 0 would be lost. A list insert at position k would likewise reload entries 0 to k-1.
     - Breaks function
     - A gate replaces the enable multiplexer only of flops whose load enable is exactly the gate's (the readout spare word). Each epoch-valid bit and each list entry keeps its own hold behind its shared gate.
     - Slice testbench against the reference model (counter reads, candidate lists and streamed batches), and the workload figures of both testbenches.
   * - G3. A mutant that only widens a gate's enable, for example an SRAM gate's enable tied to 1, leaves every access with its clock edge. The function is that of release 1.1 and no testbench can see it, and a testbench that counts gated edges would have to refer into the design, which sign-off's design check and its flattened mutant netlist do not allow.
     - Margin on the mutant bars
     - Such a mutant is equivalent in function. Where one survives, an equivalence proof of the mutated design against the design shows it, and it is listed with the other survivors.
     - Sign-off's mutant draw of the 2.0 RTL, and the proof of each such survivor ("Project checks, Surviving mutants").

Release 2.1
-----------

Release 2.1 puts spare cells into the base layers of both levels, with the function, ports, pins and outlines of release 2.0, so that a later change can be made in the metal layers alone. The first such change is planned for review case E5, in the copy engine and swap sequence at the band's west end, at 10 to 20 gates and at most two flops. One reviewer read the requirements, the plan with its release 2.1 section, the sign-off command's notes on frozen checks, equivalence and spares, and the released floorplans and flow. The reviewer found that E5's fix can be built from three islands at the west end in metal alone, that a spare buffer gives about the hold delay that ECO 1's delay cell gave, and that tie fanout, antennas, equivalence, power, the SLVT share and the cells ceiling raise no problem. The plan was changed for P1 to P3.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1. Islands on one 30 um grid over the outline miss the cells that the macros leave in strips. In the slice every grid point over the SRAM block is dropped, so a memory clock gate beside a south SRAM's clock pin is 54 um from the nearest island and the lowest hold cells about 90 um. At the top's west end the AXI4 strip and the channel between the swap buffers are 35 to 54 um apart, so no 30 um grid serves both.
     - Misses the spare plan at both levels
     - Islands are placed by query into the free rows: a greedy cover puts each island where it reaches the most free points still uncovered, and a pin channel narrower than 6 um gets one island at its open end. Cells inside a pin channel are measured to that island and held to the channel's length plus its width.
     - ``make spare-table`` on both routed levels, and its failure on release 2.0's routed slice and on the small bad layouts ("Project checks, Spare cells").
   * - P2. The island counts were taken from the whole outlines, macros included, so the stated shares, the rise in utilization and the new clock sinks were wrong, and a slice would have carried a third to a half of the stated spare capacity.
     - Misstates the hand-off
     - Counts follow from the free rows and are those that were built: 8 islands in a slice, 6 in the logic strip and one at each pin channel's mouth, and 73 at the top, whose strips need more islands than the plan's estimate of about 30 to hold every cell within 30 um ("Umatilla-PPU specification, Spare cells").
     - The spare table's counts and shares, and the slice's utilization in the floorplan check.
   * - P3. The scan check was to fail on any flop outside a chain but a spare, yet release 1.x keeps 12 synchronizer stages at the top out of the chains.
     - Fails every top build
     - The scan check counts spare flops (``spare_<island>_*``) and synchronizer stages (``*sync_stage*``) apart by name, and fails on any other flop outside a chain.
     - The scan shift check on both levels, which prints both counts, and its failure on a slice netlist with one plain flop outside every chain.

Release 2.2
-----------

Release 2.2 (ECO 2) fixes review case E5 in the metal layers alone on the routed, signed-off 2.1 top. Once a copy is in error, the wait for its read beats is bounded by the swap sequence's wait timer, so a read burst of the wrong length ends its copy as failed instead of holding the swap until a core reset. One reviewer who had no part in the change read the requirements, the plan with its ECO 2 section, the 2.1 RTL of the swap sequence, the copy engine, the AXI4 manager and the registers, the top testbench's AXI4 memory and ECO tests, the interface, the spare tables and the sign-off command's notes on frozen checks and ECOs. The reviewer worked these cases through and found that they hold: a 15-beat burst at the first, a middle and the last read burst of a copy, a 1-beat burst, bursts of 17 to 31 and of 32 or more beats, ECO 1's 16-beat burst with a wrong flag, a write response in error first, errors in the last cycles of step 3 and while the timer runs, a copy not in error, ``ACK_TIMEOUT`` of 1, a core reset in mid-copy, scan shift, no write data owed when the copy ends, and the frozen keeps. The plan was changed for D1 to D3.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1. ``ACK_TIMEOUT`` is 300, as the testbench sets it for acknowledgements, every read returns about 600 cycles after its address, and every burst is legal. Write burst 39 answers SLVERR while reads 40 to 43 are outstanding. A limit of ``ACK_TIMEOUT`` alone ends the copy about 300 cycles later, and the next copy starts about 400 cycles after the error. Reads 40 to 43 then arrive as whole legal bursts, which the next copy counts as its bursts 0 to 3. It writes its frames shifted by 1 KiB, ends without error and is counted as done, and the fault carries on through the batch. An interconnect that holds ARREADY low past the limit does the same.
     - Silent data loss
     - The limit of step 3 is ``ACK_TIMEOUT`` with bit 16 forced to 1, so at least 65,536 cycles, and a small value set for the acknowledgements cannot shorten it. The interface and integration notes state the subordinate's obligation that every beat of a read address presented before the first error arrives within 65,536 cycles of it, and state that later whole bursts corrupt the next copy without an error ("Umatilla-PPU interface, AXI4 manager", "Integration notes, Chiplets and AXI4 port").
     - Top testbench, ``slow_reads`` (in sign-off's meet run). A write response in error with ``ACK_TIMEOUT`` at 300 and reads about 600 cycles late, then a clean copy whose frames are checked. The test memory gains a read latency setting for it.
   * - D2. ``ACK_TIMEOUT`` is 0 at the copy's first error, so the timer does not run. Software then writes 2,000, and a later write response in error of the same copy loads the timer. The rule that a write applies from the next wait does not say whether this error starts one, so the RTL and the reference model can disagree.
     - Model mismatch
     - With 0 at the first error, each later error of the copy starts the wait with the value then in force, and a running limited wait keeps its limit ("Umatilla-PPU interface, Swaps").
     - Top testbench against the reference model, ``burst_limit_write`` (``make burst-cases``), after ``burst_no_limit``.
   * - D3. In metal alone the new OR stands in series on the existing timer-start net, which also drives the enable of the timer's clock gate, so the load path and the gate's enable each gain a gate and its wire. Synthesis may also have folded ``finish``, ``r_burst == ar_count`` or ``timer_start`` into complex gates, so a cut point may not exist as a net, and the patch must rebuild such a gate's function from spares.
     - Setup margin, patch size
     - The patch is budgeted at 30 spare gates, and the ECO stage reports the new paths at SS and FF. The cut points are found by function in the routed netlist. ``finish`` had been folded with the write-response compare, so a new term is ORed beside it, with the compare of bits 0 and 1 rebuilt from two XOR spares and those of bits 2 to 8 reused, 23 spare gates in all with a buffer for the expiry's long net (the ECO 2 stage, kept at commit 63a30ae).
     - The ECO stage's path report and spare table (run 38: the new paths keep +49.6 ps of setup at SS and +90.0 ps of hold at FF), and sign-off of ``ppu_eco2`` (runs 39 and 40).

Release 3.0
-----------

Release 3.0 closes the block of release 2.2 at a core clock of 1 GHz, with the function of release 2.2 and the pins and outlines of release 1.0. One reviewer who had no part in the change read the requirements, the whole plan with its release 3.0 section, and as evidence the 2.2 specification's budgets and pipelines, the integration notes on clocks, ports and resets, the constraints, the RTL of the slice boundary, the crossbars, skids, resets and gates, and the run records. The reviewer recomputed the budget table (967 ps over 1.05, about 921 ps, then 412, 522, 2,367, 500 and 1,000 ps, and 50 ps at the port registers) and found it right but for the slack that a path loses, which is 111 ps and not 105, because the derate scales path delays and not the period. Power (about 9.9 and 55.3 mW), IR drop (about 0.39% and 1.70%), insertion and skew, throughput through a skid, the epoch readout through a skid with a registered ``epo_done``, scan shift, reset with registered enables and the SRAM read paths (about +425 ps at 900 MHz) held. The plan was changed for F1 to F5. The misses of F3 to F5 were scaled from slack measured at 900 MHz in earlier releases. At 1,000 ps the flow's repair closed those paths, and every RTL change must name the path report that calls for it, so the RTL changes planned for them were not made.

.. list-table::
   :header-rows: 1
   :widths: 40 10 32 18

   * - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - F1. One clocked stage is added behind the core reset synchronizer. ``rst_n`` falls and the synchronizer's output follows at once, the stage takes it at edge 1 and the core flops reset at edge 2. At edge 2 the top monitor reads the values of edge 1, in which ``axi_rready`` is high, and fails with AXI valid or ready during core reset, and the slice testbench's quiet check fails the same way. The sweep after reset ends one edge later, so the first link transfer comes at edge 262 instead of 261, and AW, W and AR valid stay high for one edge into the subordinate's reset.
     - Fails the locked testbench and the AXI4 reset rule
     - No stage on the reset. The fix held ready was physical (the synchronizer at the centre of its loads with a buffer tree to the slices), with a stage asserted asynchronously and released one edge later as the fallback. Neither was needed. The slice's ``rst_n`` budget was derived again (66%, 70% in release 2.2), and the reset classes kept +70.6 ps at the top's trial placement (to ``u_slice3/rst_n``) and +290.4 ps routed, and +36.9 ps and +32.3 ps in the slice.
     - Top testbench, runs core_reset (seed 5), register_reset, reset_release and abandoned_read (seed 6) and random_reset (seeds 7 and 8). Slice testbench, runs reset and reset_list. The slice's ``rst_n`` slack at 1 GHz, runs 41 to 43, and its sign-off in run 44.
   * - F2. Samples fall on one sub-bank, so the slice's queue fills. ``sample_ready`` falls at edge e while a registered copy at the top is still high, and the crossbar replaces sample S at e+1 although the slice did not take it, so S is lost. When ready rises the copy lags a cycle, and the crossbar holds S', which the slice has already taken, so S' is counted twice. Every slice control output already comes from a flop, so a register inside the slice gains nothing.
     - Wrong counts and candidates
     - No ready is registered. The plan allows ``smp_ready`` and ``crd_ready`` to be taken only by a skid beside each slice's pins, ``cnd_*`` to enter a skid whose input ready drives ``cnd_ready``, and only ``epo_done``, ``evt_*`` and ``crd_rvalid`` with ``crd_rdata`` to be simply registered. The top's decode behind the slice outputs closed without a skid (+227.7 ps at the trial placement, +149.8 ps routed), so the boundary is that of release 2.2. A variant with the skids gave the same bench results as the RTL of main (sign-off's bench on RTL only, the meet run's listed miss included) and was not merged, because no path called for it.
     - Slice testbench, run workload on one sub-bank and alternating, and runs turns and random, against the reference model. The throughput figures of the slice's workload run in sign-off's testbench runs (run 44).
   * - F3. ``lnk_c_rsp_ready`` selects about 40 flops of link C's outbound queue in the cycle in which it arrives, from the south edge about 125 um below the band. In release 2.0 it was the top's worst path at +24.6 ps, about 498 ps inside the block, against 412 ps at 1 GHz, a miss of about 86 ps. The top's worst path of release 2.2 (+36.1 ps) becomes about -75 ps. The ready cannot be registered, because the message that it accepts must change at that edge.
     - Misses setup
     - The incoming readies (``lnk_*_rsp_ready``, ``lnk_*_req_valid``, ``axi_wready``, ``axi_arready``, ``axi_awready``) are read as one class. At 1,000 ps the trial placement kept +66.2 ps (``lnk_c_rsp_ready`` into link C's ``out_data``), and the routed flow closed the class at +17.6 ps, 110 of 437 endpoints within 50 ps, by sizing, buffering and SLVT cells. No RTL change was made. The top's ECO stage holds a setup margin of 20 ps, because sign-off read a link input 14 ps worse than the flow (run 42).
     - The class tables of the trial (run 41) and of the routed top at commit 1957222 ("Umatilla-PPU specification, Release 3.0"). The top's sign-off slack, +24.2 ps in run 43, and run 44.
   * - F4. The slice's worst path, ``smp_valid`` to ``sample_ready``, takes about 358 ps inside the slice, and ``smp_valid`` leaves the crossbar's flop with a top share of 584 ps. At the kept budget of 63% 337 ps remain (-21 ps), and at a budget derived again (69%) 277 ps (-81 ps). Registering the counter pairs' gate enables a cycle earlier would need the next queue head, which for an empty queue comes from ``smp_valid`` and ``smp_page`` at the port, so new flops would sit on this path.
     - Misses setup
     - The enable change was dropped. Enables are read as a class and moved only where a report shows one late from a term that does not start at a port, and none was (+249.5 ps at the top's trial placement and +302.1 ps in the slice's, +126.4 ps and +247.2 ps routed). At the top placed at 1,000 ps the samples' top share is 488.9 ps, so the budget derived again is 59%, and the slice's input port class kept +39.2 ps at placement (``smp_valid`` to ``u_input.sample_ready``) and +24.8 ps routed. No skid was added.
     - The slice's port-path slack against the budgets derived again, runs 41 to 43, and its sign-off in run 44. ``make check-budgets`` on the top placed at 1,000 ps, which passes.
   * - F5. The trial placement of release 1.0 found ``cfg_window`` through the window check into a remap bank's address at 25 cells and +74 ps at 900 MHz, about 1,004 ps, which misses by about 37 ps at 1 GHz. The lookup already uses all 4 cycles of its bound, and no later record times this path.
     - Misses setup
     - The path is read as its own class (lookup window). At 1,000 ps it kept +77.8 ps at the trial placement (23 points) and +49.9 ps routed, so no copy of the window register was added beside the links, and the lookup keeps its 4 cycles.
     - The class tables of the trial (run 41) and of the routed top at commit 1957222. The top's sign-off slack (runs 43 and 44). The lookup latency of the top testbench's workload run, at most 4 cycles: 3 in sign-off's simulator (run 44), while the project's simulator reads 5 at 1,000 ps for one lookup early in the run that waited two cycles behind a sample held ahead of it in its link, which the testbench's filter counts as clean (an open item of the README).
