Umatilla-PPU models
===================

The page placement unit has one reference model in Python and two Murphi models of its protocol. The reference model gives the expected outcome of every transaction at the ports and registers, as the interface specification defines it, and is the checker of the top testbench. The Murphi models check, by exhaustive search, the two places where requests meet on shared state: the messages between the remap table and the chiplets during a swap, and the remap bank pipeline cycle by cycle.

``make model`` runs the reference model's unit tests, both Murphi models and a broken variant of each model rule, and fails on any error or when rumur is not installed. It runs outside CI, and the verifiers run on two threads. The verifiers, logs and broken variants are placed in ``build/model``.

Reference model
---------------

``model/ppu_model.py`` is plain Python at transaction level, without clocks except for the timeouts and the epoch timer. A test drives a ``Ppu`` through ``request()`` or through ``sample()``, ``lookup()`` and ``ack()``, reads and writes registers with ``read()`` and ``write()``, ends epochs with ``epoch_end()``, lets time pass with ``tick()`` and plays ideal chiplets with ``run_batch()``, which can hold back chosen acknowledgements. Responses and notices collect in one list per link in the order in which they would leave it. ``Slice`` and ``RemapTable`` can be used alone. The copy moves a token between entries of ``memory``, keyed by chiplet and window index, and ``copy_bursts()`` gives the burst addresses in issue order. A copy fails when ``axi_fault`` is set, which stands for an error response on any channel, or when a beat of ``read_beats`` is in error. ``read_beats`` lists the beats that the subordinate returns for the copy's 256 read bursts, 4,096 pairs of response and last-beat flag in arrival order. A beat is in error when its response is not OKAY or when its flag disagrees with the beat count, so a flag must be high on every 16th beat and low on all others. The beats are framed by count alone, and ``read_beat_errors()`` lists the beats in error. Both inputs are cleared when the copy takes them and at a core reset. Release 1.0 had no ``read_beats`` and ignored the flag.

A failed copy whose read beats fall short waits in step 3 for at most the limit of "Umatilla-PPU interface, Swaps", ``ACK_TIMEOUT`` with bit 16 set, counted from the copy's first error, and then ends as failed. ``copy_error()`` places a further error of the waiting copy at the present cycle, and ``release_responses()`` lets write responses that were held back arrive, so that a test can place the error and the held responses in time. A beat list shorter than 4,096 is still refused for a copy without error. This part of the model came with ECO 2 and is part of the model since release 3.0, as ECO 2 is part of the RTL.

The unit tests in ``tests/model`` pin the corner cases: saturation at 255, the majority test at its threshold, equal keys, an update that keeps its key, a full list, the pairing order, the re-check drop of a page listed again while its swap runs, freeze and home timeouts, a late acknowledgement after a timeout, owed acknowledgements blocking the next swap, stray acknowledgements, AXI errors, the last-beat flag of a read beat, ENABLE, refused writes, ``ERROR`` and the epoch timer. The tests of the class ``ReadLastFlag`` put a wrong flag on the 1st, 15th and 16th beat of a burst and in the first, a middle and the last read burst, put a wrong flag and an error response on one beat, and follow an earlier read or write error with a wrong flag. Each of these fails the swap once, a stream with every flag right completes it, and a core reset drops the beats of a copy that has not taken them. The tests of the class ``ReadWaitLimit`` cover the wait of a failed copy: a short burst and a 1-beat burst that wait out the limit, a limit of at least ``ACK_TIMEOUT``, a long burst that ends when the count is complete, held write responses that keep the copy past the limit, a copy without error, a wait without limit that lasts until a core reset, a write of ``ACK_TIMEOUT`` during such a wait that applies from the next error, and a limited wait that keeps its limit. There are 49 tests in all.

Swap protocol model
-------------------

``model/swap_protocol.m`` holds the remap table entries of two pages P and Q, the swap sequence of the interface specification, two chiplets, and the links between them. Each link has its outbound queue of four entries, of which a lookup response may not take the last two, and a request channel of one entry that the table empties in order. Every notice is issued only when every queue has room for it. A chiplet keeps a translation, a frozen flag and a count of owed acknowledgements for each page, can have one lookup outstanding, and accepts a notice only while its acknowledgement buffer has room. Chiplet 0 issues writes to P through its translation, one at a time, and a write completes at any later step. Page data is modelled as the set of frames that hold the last completed write.

The table runs up to two swaps of the same pair, so the second swap of P meets whatever the first left behind. Either wait can time out at any step while an acknowledgement is missing, the copy can end with an AXI error, and one FREEZE or HOME notice can be lost. A message that its receiver does not expect in its state is an error.

============================== ===========================================================================
property                       check
============================== ===========================================================================
one home seen                  no two chiplets translate one page to different homes
translation follows the table  a chiplet translates a page to the table's home, unless a FREEZE or HOME of that page is still in its queue
no acknowledged write lost     a placed page that is not pending holds its last completed write in the frame at its table home
order                          a home response reaches its chiplet while the table still holds that home or the page is pending, and never to a frozen chiplet while the page is pending
idle reachable                 from every state the table can reach idle with every queue, channel and acknowledgement buffer empty and no write or lookup outstanding (rumur liveness)
============================== ===========================================================================

Remap bank model
----------------

``model/remap_bank.m`` is one remap bank, one rule firing per clock edge. An operation is accepted in cycle 0, when its SRAM read is issued. In cycle 1 it decides from the read word, or from the word that cycle 2 is writing when there is one. In cycle 2 it writes the SRAM and emits its response or notice, and no operation is accepted in that cycle. A response reserves its entry in the outbound queue when the operation is accepted, and a notice reserves one in every queue. Two links send up to three lookups each, of page P or of page R, which shares P's SRAM word. A swap controller marks P pending, sets its new home once both links have taken the FREEZE, and clears pending once both have taken the HOME. Control operations win the arbitration over lookups, and the links alternate. The environment chooses in every cycle which link offers a lookup and which chiplet takes a message.

The model checks that both links see one home for each page (R1), that no home response reaches a link after its FREEZE, and that every decision reads the word that the operations before it, taken in pipeline order, have left. A word that differs means a lost write. The bank must also be able to drain from every state.

Results
-------

============== ======================== =========== ============ ==========
model          size                     states      rules fired  time
============== ======================== =========== ============ ==========
swap_protocol  2 chiplets, 2 swaps      4,868,247   24,582,114   182 s
remap_bank     2 links, 2 entries       274,101     2,001,817    16 s
============== ======================== =========== ============ ==========

The figures are those of ``make model`` on release 3.0, its first run since release 2.0, in which the 49 unit tests of the reference model passed as well. Times are on two threads and include the liveness search. Both models find no error with the rules of the interface specification, and both stay under five minutes.

Each broken variant below is a copy made by ``make model`` with one rule changed, and each must fail.

====================== ============================================ ==============================================
variant                rule changed                                 error found
====================== ============================================ ==============================================
swap_no_owed_debt      acknowledgements missing at a timeout are    invariant "one home seen" fails
                       forgotten, no message loss
swap_two_ack_entries   chiplets buffer two owed acknowledgements    liveness "idle reachable" violated
bank_no_write_slot     an operation is accepted in the write cycle  "bank decided on a stale word"
bank_no_forwarding     cycle 1 does not take the word of cycle 2    "second first-touch install of one page (R1)"
bank_early_notice      notices leave from cycle 1                   "home response behind its FREEZE"
====================== ============================================ ==============================================

Every variant failed with the error of its row in the run of release 3.0.

Counterexamples
---------------

Late FREEZE_ACK counted for the next swap. Both waits of the first swap of P and Q time out before the chiplets' FREEZE_ACKs arrive, and the swap ends with the old homes. Without the owed debt the second swap of the pair starts at once, and the late acknowledgements of the first swap are counted for it. The copy runs and P's new home is sent while chiplet 1 still takes the first swap's HOME with the old home, so the two chiplets translate P to different homes. With the ownership checks removed, the same variant loses a write instead: chiplet 0 writes P through the first swap's HOME after the second swap's copy. The owed debt prevents both. Top testbench, run ``acks``, covers this case with a FREEZE_ACK that arrives after its timeout while the chiplet has a write to the page in flight.

Two acknowledgement entries deadlock. The freeze step times out before chiplet 1 has taken FREEZE(P) and FREEZE(Q), so both HOME notices are already queued behind them. Chiplet 1 then owes both FREEZE_ACKs and its buffer is full. A LOOKUP sits at the head of its request channel and waits for response room, which the two HOME notices hold. Chiplet 1 cannot take HOME(P) without a free entry, and the table cannot take the LOOKUP that blocks the acknowledgements. Four entries let the chiplet take both HOME notices, and the link drains. Top testbench, run ``acks``, covers this case with a chiplet that owes four acknowledgements and one that holds its notices.

Read in the write cycle. Link B first-touches P, and the pending mark of P is accepted in the cycle in which B's install is written. It reads the word without the install and would write it back with P not placed, so the next first touch installs a second home. Top testbench, run ``bank_races``, covers this case with a pending mark that follows a first-touch install.

No forwarding. Link B's lookup of P and link A's lookup of P are accepted one cycle apart. A's decision reads the word before B's install is written and installs A as well (R1). Top testbench, run ``first_touch``, covers this case. Several links first-touch one page at distances 0 to 4 cycles, and all must get the installer's home.

Notice from an earlier stage. Link B's lookup of P is followed one cycle later by the pending mark. The FREEZE leaves the bank in the same cycle as B's response and goes ahead of it, so B receives RSP_HOME after FREEZE. Top testbench, run ``bank_races``, covers this case with lookups of a page at its pending mark.

Rules the specification must state
----------------------------------

Writing the models required the following choices. The models hold with them, and the interface specification must state them. The models also open each acknowledgement wait when the page's notice is issued, as the specification states.

1. A lookup response enters an outbound queue only when at least three of its four entries are free, counting entries reserved by operations in flight. A notice takes any free entry. A response reserves its entry when its lookup is accepted, and a notice reserves one in every queue when its operation is accepted.
2. A chiplet may send its owed acknowledgements in any order, and a HOME_ACK may pass a FREEZE_ACK that waits for the page's accesses. The PPU accepts either order.
3. A chiplet that has taken FREEZE and then receives RSP_HOME for the page takes that home and is no longer frozen. This happens only after its HOME was lost and the swap has ended. Without it the chiplet could not use the page again before a core reset.
4. A chiplet that receives HOME for a page whose FREEZE it missed takes the home, which equals its translation because the swap failed.
5. A lost notice leaves its acknowledgement owed for good, so no further swap starts until a core reset. ``STATUS`` bit 5 shows it, and software must watch it.
6. A remap bank accepts no operation of any kind in the cycle in which cycle 2 writes, and forwarding covers the whole 64-bit word, because a write of one entry writes back the other fifteen.
7. Notices leave the bank from the same stage as responses, so that every link receives them in the bank's order.
8. An update of a listed page moves it behind every entry with an equal or higher key, even when its key did not change. The reference model follows this rule. The sentence that puts the older entry first among equal keys holds only for entries that were not updated since.
9. A batch stays running while it has swaps left that wait for owed acknowledgements, so epoch ends meanwhile are skipped. A batch whose last swap has ended is finished even while acknowledgements are owed.
10. ``LOOKUPS`` counts every in-window lookup, including those answered RSP_PENDING. ``UPDATES`` counts every sample, including one whose count is already saturated.
11. The epoch timer counts only while ENABLE is set. While it is stopped it follows ``EPOCH_CYCLES``, so a nonzero value written then starts it at once, even before ENABLE is set. A value written while it runs applies from its next restart at an epoch end, and a 0 written then stops it at that restart. This is the rule of "Umatilla-PPU interface", section Epochs. The reference model followed an older rule, under which a value written while the timer was stopped waited for the next epoch end, until the tests of the class ``EpochTimer`` showed the difference.

What the models leave out
-------------------------

The swap protocol model has two chiplets rather than four. Every collision it checks needs only two, and a run with three chiplets was stopped after five minutes with more than 18 million states explored. Only chiplet 0 writes and only to P, because Q's copy mirrors P's. A frozen chiplet retries its lookup only after its HOME was lost. Without a loss the HOME is ahead of every retry's answer, and with four buffer entries a retry cannot block the link. Only notices are lost, because a lost acknowledgement looks to the table like a late one that never arrives, which a lost notice already produces, and at most one message is lost in a run. Table operations are atomic here, samples, epochs and batching are absent, the re-check is reduced to both pages being placed, not pending and on different homes, and the copy is one step that ends copied or failed. A copy that the limit of a failed copy's wait ends is one that ends failed, so the model did not change with ECO 2.

The reference model decides a copy as a whole, so it does not say which addresses are issued after an error or when the issued bursts complete. Only the limit of a failed copy's wait is timed ("Reference model"). In release 2.1 it refused a beat list of another length than 4,096, because a burst of another length than 16 beats hung the copy.

The remap bank model has one SRAM word with two of its entries, three lookups per link and one swap's control operations on P. Planner reads, register reads and the reset sweep are not modelled. They read without writing and pass through the same stages. The controller's waits for acknowledgements are modelled by the links taking the notices.
