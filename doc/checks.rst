Project checks
==============

The block ``ppu`` is signed off level by level. The top is timed against the Liberty views of ``ppu_slice``, so a path that starts in one level and ends in the other is never seen whole, and the clock spread across the top and its four slices is not measured at all. The post-layout testbench runs also leave two questions open: whether a control output can be unknown after reset, and whether every scan chain shifts. Four checks of the project's own cover these. Everything else, including the floorplan and macro checks of ``scripts/check_floorplan.py`` and ``scripts/check_macros.py``, belongs to sign-off or to CI.

======================== ========================== ============================================================ =============================================
check                    make target                scripts                                                      limit
======================== ========================== ============================================================ =============================================
flat timing              ``check-flat-routed``      ``scripts/flat_netlist.tcl``, ``scripts/flat_timing.tcl``    slack at least 0 ps in ``func`` and ``shift``
clock insertion and skew ``check-clock-routed``     ``scripts/clock_report.py``                                  insertion at most 600 ps, skew at most 100 ps
slice models             ``check-boundary``         ``scripts/model_timing.tcl``, ``scripts/boundary_timing.py`` none, a comparison with the flat timing
four-state outputs       ``check-xcheck``           ``tests/xcheck/``                                            no unknown control output from reset on
scan shift               ``check-scan-routed``      ``scripts/scan_sim.py``, ``tests/scan/``                     every chain shifts a pattern in and out
slice port budgets       ``check-budgets``          ``scripts/port_budgets.tcl``, ``scripts/port_budgets.py``    top's share within the slice's budget
clock gate table         ``gate-table``             ``scripts/gate_activity.sv``, ``scripts/gate_table.py``      every gate of each netlist opens in the workload run and drives flops or macros
released pins            ``handoff``                ``scripts/compare_pins.py``                                  outline and signal pins equal the released tables
spare cells              ``spare-table``            ``scripts/spare_table.py``                                   every island complete and tied, every cell within reach of each spare function
spares used by a change  ``spare-table``            ``scripts/spare_table.py --used``                            spares used listed, the rest complete and tied
masks of a metal change  ``mask-compare``           ``scripts/compare_masks.py``                                 every layer below Metal1 and every placement equal to the release's
burst cases              ``burst-cases``            the top testbench in the simulator (``tools/checks.mk``)     every case ends with BENCH PASS and no failure
own testbench            ``own-bench``              ``tests/top/`` in the simulator (``tools/checks.mk``)        every test ends with BENCH PASS and no failure
timing classes           ``timing-classes``         ``flow/timing_classes.tcl``                                  none, a table of setup endpoints by class
======================== ========================== ============================================================ =============================================

``make checks`` runs the first five on the routed hand-off views (``build/LEVEL/handoff/``), and ``make check-budgets`` holds the top's placed database to the slice port budgets. ``make signoff`` runs the first six with the floorplan and memory checks, the spare table, the own testbench and the burst cases, and ``make handoff`` compares the pins. CI runs the own testbench and the burst cases too. ``make gate-table`` writes the table of "Umatilla-PPU specification, Clock gates". ``make checks-placed`` runs the first five on the placed databases, apart from the slice models. ``make spare-table`` reads the routed DEF of both levels, and with ``SPARES_USED`` it also takes the table of a metal-only change. ``make mask-compare MASK_CHANGE=<gds>`` compares such a change with the release, and ``make timing-classes`` sorts the setup endpoints of both levels into classes. ``make check-demos`` runs each of them apart from the slice models, which have no limit, on a bad input, where it must fail, and ``make check-budgets-demo`` and ``make spare-table-demo`` do so for the budgets and the spare cells. Results are written to ``build/checks/``. The recipes are in ``tools/checks.mk``.

Flat timing
-----------

The top's netlist is linked with one copy of the slice netlist under each of ``u_slice0`` to ``u_slice3``. The top's parasitics are read for the top and the slice's under each instance path, at SS and FF. The constraints are the top's own (``constraints/ppu.func.sdc`` and ``ppu.shift.sdc``), so the port budgets are those of sign-off, and the clocks are propagated.

Setup must be met at SS and hold at SS and FF, in both modes. Setup at FF is printed for reference only. The worst paths through the slice ports are printed separately, because these are the paths that neither level's own timing sees.

Only extracted parasitics count. The placed levels have none, so ``checks-placed`` writes a placement estimate from each database (``flat_netlist.tcl``) and every figure it prints is labelled with it. Ideal clocks are used there, since a placed database has no tree. When an extracted file is missing the check fails and names the file. A net with loads and without parasitics also fails it. Tie cells and drivers without a load are passed by.

Clock insertion and skew
------------------------

The ``func`` session of the flat timing writes the clock arrival of ``clk`` at every flop and SRAM clock pin of the top and the four slices (``clock_sinks.txt``), early and late, at SS and FF. Clock gates are nodes of the tree and are not counted as sinks. The pins of ``reg_clk`` are not part of this check.

The insertion delay is the latest late arrival. The skew is the spread of late arrivals, or of early arrivals if that is larger, at each corner. The limits are 600 ps and 100 ps at every corner. The check also fails when any slice shows fewer sinks than its netlist has flops and SRAMs, when fewer SRAM clock pins than the 38 in the netlists are sinks, or when the database has no clock tree.

Slice models
------------

The top's sign-off times the slices by their Liberty models, so ``check-boundary`` compares the models with the flat timing at the slice ports. The ``func`` session of the flat timing writes the worst slack through each group of slice ports (``smp``, ``crd``, ``epo``, ``cnd``, ``cfg``, ``evt``, ``rst_n`` and ``scan``, inputs and outputs apart) over the four slices, setup at SS and hold at FF. ``model_timing.tcl`` then reads the top's netlist and hand-off parasitics with the slice's model of one corner, in a session of its own for SS and for FF as sign-off does, and writes the same groups. An input of the model ends the top's path at the slice pin with the model's own check. ``boundary_timing.py`` sets the two side by side in ``build/checks/routed/boundary.rpt``. No limit applies. The check fails when a session fails, a file is missing or a line cannot be read, and the differences are given in "Integration notes, Slice models against flat timing".

Four-state outputs after reset
------------------------------

Two small testbenches run the RTL in four states, ``ppu_slice_xcheck`` and ``ppu_xcheck``. Registers start unknown, and every input that the bench does not drive is held at a known value. The check starts once the reset has taken hold (the second edge for the slice, 16 ns for the top) and samples each control output between clock edges until the end of the run. Each bench fails on its first unknown output, and also when it saw too little traffic to judge.

================== ===================================================================================================
level              control outputs
================== ===================================================================================================
``ppu_slice``      ``smp_ready``, ``crd_ready``, ``crd_rvalid``, ``epo_done``, ``cnd_valid``, ``cnd_last`` (while ``cnd_valid`` is high), ``evt_update``, ``evt_insert``, ``evt_drop``
``ppu``            ``lnk_*_req_ready``, ``lnk_*_rsp_valid``, ``axi_arvalid``, ``axi_rready``, ``axi_awvalid``, ``axi_wvalid``, ``axi_wlast`` (while ``axi_wvalid`` is high), ``axi_bready``, ``reg_ack``
================== ===================================================================================================

The slice run covers first counts on unwritten rows of both sub-banks, two pages listed by a remote majority, counter reads, an epoch that streams its list and one that discards it, and a reset in mid-traffic. The top run reads ``ID``, enables the block, touches two pages first from links A and B, gives each a remote majority, ends the epoch and answers every notice, so that one swap copies both frames over AXI4 (256 read bursts and 256 write responses). It then resets the register port alone and the core domain in mid-traffic.

The clock gate wrapper instantiates an ASAP7 cell, so the kit's cell models are read as well. The kit models the RVT cells only, and ``scripts/cell_models.py`` writes each model under the LVT and SLVT names too.

Scan shift
----------

``scan_sim.py`` first follows every chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``, through the slice instances at the top and through any buffers and inverters on the way. Each chain must reach its own output without a fork, and its length must equal that of the scan report written at stitching (``build/LEVEL/reports/scan_chains.txt``, the slice's report for the top's chains 0 to 31). No chain may hold more than 400 flops. The count of inverters, with one for every SDFH because the flops have only a QN output, gives the chain's polarity.

The testbench then holds ``scan_en`` high and shifts a pseudo-random pattern into every chain at once for twice the longest chain plus 16 edges, with ``clk`` and ``reg_clk`` in phase at 100 MHz. After edge e the output of a chain of L flops must show the bit that entered at edge e - L + 1, inverted when the polarity is odd. The chain starts unknown, so a chain that is shorter, longer or broken gives a wrong or unknown bit. The netlist runs with the kit's cell models and without timing. Flop outputs are given 50 ps so that a zero-delay clock tree cannot race the data from one flop to the next.

The script also counts every flop of the level (masters beginning with ``DFF`` or ``SDF``), inside the slice instances at the top as well, and takes away those that it traced. A flop left over must be a synchronizer stage (instance name matching ``*sync_stage*``), which is kept out of the chains on purpose, a flop with an asynchronous reset (master ``DFFASRHQNx1``, for which the kit has no scan twin), or a spare flop (last component of its name beginning with ``spare_`` and an island number). The island number is needed because the skid buffers hold registers named ``spare_data`` and ``spare_valid``. Any other flop outside the chains fails the check, which names up to five of them. Both counts are printed in the pass line.

============= ====== =============== =============== =============================== =================================================================
level         chains flops per chain flops in chains outside the chains, release 2.0 outside the chains, release 2.1
============= ====== =============== =============== =============================== =================================================================
``ppu_slice`` 8      357 to 358      2,863           none                            16 spare flops
``ppu``       57     81 to 387       20,881          12 synchronizer stages          12 synchronizer stages, 210 spare flops, 64 of them in the slices
============= ====== =============== =============== =============================== =================================================================

Slice port budgets
------------------

``port_budgets.tcl`` opens the top's placed database with the slice's SS view, reads the top's constraints of one mode with ideal clocks and estimates the wires from the placement. For every pin of the four slice instances it writes the top's share of the path (the arrival at an input pin, or for an output the period less 33 ps of uncertainty less the required time at the pin). ``port_budgets.py`` takes the worst share of each port over the four instances and compares it with the budget that the slice's sign-off configuration sets for that port and mode. The check fails when a share exceeds its budget, and also when a pin file holds no period, a line cannot be read or a port has no budget. Its report also gives the budget that the derivation in the specification would give from that placement alone.

The slice's scan enable is under case analysis in both modes at the top and is listed as not timed there. CI runs the check on its own placement of the top, which reads the slice's hand-off views as the full flow does (``make ci``), and ``make check-budgets`` runs it on the top of the full flow.

Spare cells
-----------

``spare_table.py`` reads the routed DEF of a level (``build/LEVEL/12_final.def``) with the kit's cell and memory LEFs and, at the top, the slice's abstract. A spare cell is an instance whose name begins with ``spare_``, and the number after the prefix is its island (``spare_3_nand2_0`` belongs to island 3). Its function is taken from its master. Every island must hold at least these cells.

========= ============================= =========
function  masters                       per island
========= ============================= =========
flop      ``DFFHQNx*``                  2
NAND2     ``NAND2x*``                   3
NOR2      ``NOR2x*``                    3
AND2      ``AND2x*``                    1
OR2       ``OR2x*``                     1
XOR2      ``XOR2x*``                    1
XNOR2     ``XNOR2x*``                   1
AOI22     ``AOI22x*``                   3
OAI22     ``OAI22x*``                   1
INV       ``INVx*``                     2
BUF       ``BUFx*``                     1
TIEHI     ``TIEHIx*``                   1
TIELO     ``TIELOx*``                   1
========= ============================= =========

The kit has no 2-input multiplexer, so the third AOI22 stands in for it. Every data input of a spare must be driven by a tie of its own island, and a tie may drive nothing but data inputs of spares of its island. The clock pin of a spare flop must reach the ``clk`` port through buffers and inverters alone, so a flop on an undriven net or behind a clock gate fails. No spare output, the flops' ``QN`` included, may have a load.

For each function the check finds the standard cell farthest from the nearest spare of that function, measured as x plus y between cell centres. Spares, ties, fillers, decaps and taps are not measured. The bound is 30 um. A pin channel is a gap narrower than 6 um between facing vertical edges of two macros, the slices included at the top, and gaps stacked along the same x span form one channel. The slice has two, each 5.66 um wide and 84.24 um long. A cell whose centre lies in a channel is measured only to the island nearest to the channel's open end (the end farther than one channel width from the die edge) and is reported apart. A cell in the channel's far corner lies the channel's length along y and up to its width along x from that island, so its bound is the channel's length plus its width, 89.9 um in the slice. At the top, at least three islands must have a cell within 30 um of a cell of the copy engine. Synthesis leaves the engine's own name only on its flops and clock gate (``u_swap.u_copy.*``), so these stand for the engine.

The check fails when a level holds no island, an island has fewer cells of a function than listed, a spare input floats or is not tied to its island's tie, a spare flop is clocked otherwise than from ``clk``, a spare output is loaded, a distance exceeds its bound or fewer than three islands lie near the copy engine. A file, section or line that cannot be read and a master that no LEF gives also fail it. It prints each island with its place and cells, the largest distance for each function and channel, the counts of islands, spare cells and spare flops, and the spares' share of the level's cells by count and by area. Fillers, decaps and taps are left out of that share. When it passes it writes ``build/checks/spares/LEVEL.rst``, with a table of the islands and one of the distances, for "Umatilla-PPU specification, Spare cells". ``SPARE_STAGE=6_place`` checks the placed DEF instead.

A change made with spares lists them in a table of its own (``--used``), one line for each spare with its island, master, function and the net it drives. A listed spare must exist with that master in that island and be named ``spare_``, and it is exempt from the rules on tied inputs and open outputs. Distances are then measured over the spares left. A cell that was within its bound over all spares and is beyond it now is shown in a table of spent capacity, which does not fail the check. ``make spare-table SPARES_USED=<table>`` passes such a table for the top. ECO 2 of release 2.2 was checked so with its stage's table (``make eco-spare-table``, kept at commit 63a30ae).

Masks
-----

A change in the metal layers alone must leave every layer below Metal1 and every cell placement as they were. ``compare_masks.py`` reads the ECO's GDS and the release's with KLayout and names the layers by the kit's layer table. A layer on which every cell holds the same shapes and the same placements of the cells that reach it is equal by the hierarchy. Every other layer is compared flat, as merged polygons, with an exclusive or, and labels are compared apart. A placement is an instance with its cell, origin, orientation and array, in the top and in every cell that holds instances. Via cells (leaf cells with shapes only on Metal1 and above) are counted with the metal. The report lists every layer that differs with its shape counts, says whether the placements are equal and whether Metal1 changed, and ends with PASS or FAIL. It fails when a placement or a layer below Metal1 differs, and when a file or the layer table cannot be read. ``make mask-compare MASK_CHANGE=<gds>`` compares the changed top's GDS with the release's, by default the routed top of the build (``MASK_RELEASE``), and writes ``build/checks/masks.txt``. It fails at once when ``MASK_CHANGE`` is not set. ECO 2's GDS was compared so with that of release 2.1 at commit 63a30ae.

Burst cases
-----------

The cases of a failed copy that wait out the limit of "Umatilla-PPU interface, Swaps" take at least 65,536 cycles each, too long for sign-off's netlist runs. ``make burst-cases`` runs them on the RTL in the simulator, each as a run of the top testbench at the 1,000 ps period with ``+seed=12``, and fails unless every run ends with BENCH PASS and prints no failure. The runs are ``burst_short``, ``burst_one``, ``burst_long``, ``burst_no_limit`` and ``burst_limit_write`` ("Umatilla-PPU specification, Verification"), and their logs are written to ``build/checks/bursts/``.

In release 2.2 the same cases ran on the patched copy of the RTL (``make eco-function``), and ``make eco-function-demo`` showed that ``burst_short``, ``burst_one``, ``burst_long`` and ``burst_limit_write`` fail on the 2.1 RTL. ``burst_no_limit`` passes there, since release 2.1 already waits without limit. Both targets are kept at commit 63a30ae.

Own testbench
-------------

The locked top testbench judges a core reset from the second edge after its assertion, and its filter of clean lookups leaves out a lookup with samples held ahead of it on its own link. It also sees the slices only through the top's ports, where an ``epo_done`` outside a readout is ignored. ``tests/top/`` holds a testbench of the project's own for these three cases, written from "Umatilla-PPU interface". It drives the links and the register port itself and answers the AXI4 port with the locked testbench's memory model. ``make own-bench`` runs each test on the RTL in the simulator at 1,000 ps and fails unless every run ends with BENCH PASS and prints no failure. Logs are in ``build/checks/own_bench/``.

``reset_edge`` fills the links with lookups and samples, brings a swap into its copy through remote samples and ``CTRL.EPOCH_NOW``, and holds a register read in its acknowledge phase. It then asserts ``rst_n`` between two ``clk`` edges, ten times at offsets from 0.1 to 0.9 of the period, and ``reg_rst_n`` between two ``reg_clk`` edges, ten times. At every edge while a reset is low it fails on a link transfer, on an AXI4 valid, ``axi_rready`` or ``axi_bready`` that is high, and on ``reg_ack`` high, sampled as a neighbour samples them at the edge. It also fails when any of these outputs was never high at an assertion, so that it cannot pass without having tested them.

``lookup_behind_samples`` installs one page, then lets links B to D sample pages of one slice on one sub-bank without a gap while link A sends 0 to 8 samples for the same slice and then a lookup of the installed page, in 36 trials. No other request uses the page's remap bank, so none of the interface's kinds of contention applies, and the test fails when ``lnk_a_rsp_valid`` rises more than 4 cycles after the lookup's acceptance or the response is not RSP_HOME with the page's home.

``epoch_done_unrequested`` checks the epoch handshake at the boundary of each slice instance, on the ports ``epo_req``, ``epo_done`` and ``rst_n`` of ``u_slice0`` to ``u_slice3``. A request is outstanding from the edge at which the slice sees the ``epo_req`` pulse until the edge at which it sees ``epo_done``, and an edge with the slice's ``rst_n`` low abandons it ("Umatilla-PPU interface, Slice ports"). The test fails on an ``epo_done`` at an edge where its slice has no request outstanding, and on an ``epo_req`` that comes again before the ``epo_done``. Each message names the reset before it, the slice and the ``clk`` edge, counted from the edge of ``rst_n`` at the top's port. After the power-up reset the test asserts ``rst_n`` eight times for 16 to 19 ns: three times with the links quiet, three times in a copy with lookups and samples on all four links, each after a full epoch end, once at the edge after the slices see the ``epo_req`` of an epoch end into samples, and once after an epoch end that was discarded during a copy. It also fails unless every slice completed at least five requested epoch ends and had one request abandoned by a reset, so that it cannot pass without having accepted a requested ``epo_done``.

Both earlier tests failed on the RTL of release 3.0 before its mends, ``reset_edge`` with 87 faults, all at the first edge after an assertion, and ``lookup_behind_samples`` with 22 trials of 6 to 10 cycles. ``epoch_done_unrequested`` passes on the RTL, where each slice sees six requests, completes five and has one abandoned. It fails on mutant 17 of sign-off's draw ("Surviving mutants"). On a copy of the top whose epoch control holds ``epo_req`` high instead of pulsing it, it fails with ``core reset 3, idle after the sweep: u_slice0 saw epo_req again at clk edge 350 after rst_n rose, before its epo_done``.

Timing classes
--------------

``flow/timing_classes.tcl`` opens a level's database at the stage ``CLASS_STAGE``, either ``6_place`` with ideal clocks and wires estimated from the placement or ``12_final`` with the routed extraction behind the clock tree. It reads the level's ``func`` constraints and times every setup endpoint at SS. The worst path to each endpoint joins the first class in the table below whose start and end it matches. The report (``build/LEVEL/reports/classes_STAGE.rpt``) gives for each class its endpoints, how many fail, how many lie within ``CLASS_MARGIN`` of failing (50 ps unless set) and the worst slack with its start and end, and then the worst path of each class in full with slew, capacitance and fanout. The check has no limit, because sign-off judges the slack. It shows where the slack of a faster clock goes and which class a fix must address. ``make timing-classes`` runs it on both levels.

============= ================= ==========================================================================================================
level         class             worst path to an endpoint
============= ================= ==========================================================================================================
both          scan              from ``scan_in`` or ``scan_en``, or into a scan output or a flop's scan input
``ppu``       ready inputs      from ``lnk_*_rsp_ready``, ``lnk_*_req_valid``, ``axi_wready``, ``axi_arready`` or ``axi_awready``
``ppu``       core reset        from the core reset synchronizer (``u_core_reset``)
``ppu_slice`` reset             from ``rst_n``
both          gate enables      into the enable of a clock gate
``ppu``       lookup window     from ``cfg_window`` or a link's port registers into a remap bank
``ppu``       slice outputs     from a slice pin
``ppu``       slice inputs      into a slice pin
``ppu``       copy              from or into the copy engine
both          input ports       from any other input port
both          output ports      into an output port
``ppu_slice`` counter loop      into the counters and their SRAM wrappers (``u_counters``)
``ppu_slice`` candidate insert  into the candidate list (``u_list``)
``ppu_slice`` epoch clear       into the epoch-valid vector (``u_epoch_valid``)
``ppu_slice`` samples           into the input queue (``u_input``)
both          other             every other path
============= ================= ==========================================================================================================

The order of the table is the order of the matches at each level, so a path from ``smp_valid`` into the slice's input queue is an input port path and not a sample path.

Failure on bad input
--------------------

``make check-demos`` runs each check on a bad input and fails unless the check fails with the expected message.

=========================== ================================================================ ==============================================================
demonstration               bad input                                                        message
=========================== ================================================================ ==============================================================
``flat_limit``              slack limit raised to 1,000 ps (``MIN_SLACK``) in ``shift``       ``flat: FAIL shift ss setup worst slack 405.9 ps, under 1000.0 ps``
``flat_no_parasitics``      slice parasitics pointed at a missing file                       ``flat: FAIL no extracted parasitics at ss: ... is missing``
``clock_limit``             limits of 50 ps insertion and 1 ps skew                          ``clock: FAIL insertion ... over 50 ps``
``clock_missing_slice``     the sinks of ``u_slice2`` left out                               ``clock: FAIL u_slice2 has 0 clock sinks, its netlist 2887``
``clock_unreadable``        one arrival replaced by ``---``                                  ``clock: FAIL ...: arrival is not a number``
``xcheck_slice``            ``evt_insert`` forced unknown for one cycle                      ``xcheck: ppu_slice evt_insert is unknown at ...``
``xcheck_top``              ``axi_bready`` forced unknown for one cycle                      ``xcheck: ppu axi_bready is unknown at ...``
``scan_open_chain``         the scan input of one slice flop tied low                        ``scan: FAIL ppu_slice: chain from scan_in[3] stops after 39 flops ...``
``scan_stuck_enable``       the scan enable of the same flop tied low                        ``scan: FAIL ppu_slice: 1 of 8 chains did not shift their pattern, first [3]``
``check-budgets-demo``      every slice port at 40% (``tests/cases/flat_budgets.toml``)      ``FAIL budgets: ... port groups need more than the slice's budget``
``handoff_outline``         the slice's pin table with a wider outline                       ``handoff: FAIL ppu_slice outline ...``
``handoff_pins``            the slice's pin table with one pin moved from M5 to M6           ``handoff: FAIL ppu_slice pin table row ...``
``gate_table``              the top's workload run read against the slice's netlist          ``gates: FAIL ppu_slice: ... is not in ...``
``scan_extra_flop``         a plain flop added to the slice netlist outside every chain      ``scan: FAIL ppu_slice: 1 flop outside every chain, neither ...: extra_flop``
``spares_no_island``        the small layout without its island                              ``spares: FAIL spare_case holds no island ...``
``spares_missing_function`` the small layout without its XOR2                                ``spares: FAIL spare_case island 0 has 0 XOR2 of 1``
``spares_loaded_output``    a plain buffer moved onto the output of a spare NAND2            ``spares: FAIL spare_case spare output spare_0_nand2_0 Y is loaded by output2 A``
``spares_floating_input``   one input of a spare AOI22 taken off its tie                     ``spares: FAIL spare_case spare input spare_0_aoi22_1 B2 floats``
``spares_far_cell``         a plain cell moved 41 um from the island                         ``spares: FAIL spare_case u_logic is 41.4 um from the nearest flop spare, over 30 um``
``spares_used_not_spare``   a used list that names a plain cell                              ``spares: FAIL spare_case used u_logic is no spare ...``
``masks_moved_cell``        a small pair with one cell moved                                 ``masks: FAIL placements differ ...``
``masks_flipped_cell``      a small pair with one cell flipped                               ``masks: FAIL placements differ ...``
``masks_base_layer``        a small pair with one gate shape widened                         ``masks: FAIL layers below Metal1 differ: Gate drawing 7/0``
=========================== ================================================================ ==============================================================

The bad netlists are written by ``tests/checks/break_chain.py`` and the bad sink tables by ``tests/checks/bad_sinks.py``. The small layout of the spare check, ``tests/cases/spares.def``, holds one complete island beside a few plain cells and must pass, and ``tests/checks/spare_faults.py`` writes its bad copies. The spare demonstrations need no layout of the design, so CI runs them (``make spare-table-demo``). The spare check also fails on the routed slice of release 2.0, which holds no spare (``spares: FAIL ppu_slice holds no island``). The small layout with a used NAND2 and its loaded inverter passes when the two are listed as used, and reports spent capacity. The mask pairs are written by ``tests/checks/mask_cases.py``, and a pair that differs in the metal layers alone must pass and report that Metal1 changed (``make mask-compare-demo``, in CI). The mask comparison also fails on the top of release 2.0 against 2.1's, whose base layers differ (run 38). A forced output is selected with the define ``FORCE_X`` of the testbenches. The stuck scan enable leaves the chain whole, so only the simulation finds it.

Results
-------

On the routed hand-off views of both levels of the layout of runs 71 and 73 (release 3.0 with its repairs at 1 GHz; run 73 is the clean release build of commit 3e20228), with extracted parasitics and propagated clocks. Release 3.0's first layout (run 45) stands in brackets. Every check passes.

================================ ============================ ============================ =======
figure                           ``func``                     ``shift``                    verdict
================================ ============================ ============================ =======
setup at SS, worst               +15.8 ps (+10.9)             +345.6 ps (+344.0)           pass
hold at SS, worst                +10.1 ps (+18.1)             +10.1 ps (+18.1)             pass
hold at FF, worst                +2.1 ps (+10.3)              +2.1 ps (+10.3)              pass
setup at FF, worst (reference)   +155.0 ps (+190.7)           +632.9 ps (+632.7)
across slice ports, setup at SS  +62.5 ps (+151.2)            +9,062.5 ps (+9,151.2)
across slice ports, hold at FF   +39.0 ps (+32.4)             +39.0 ps (+32.4)
================================ ============================ ============================ =======

==================================== ================= ================= ====== =======
clock figure                         SS                FF                limit  verdict
==================================== ================= ================= ====== =======
insertion delay, latest sink         591.0 ps (555.7)  338.2 ps (317.4)  600 ps pass
skew over all 21,054 sinks           46.1 ps (82.9)    41.4 ps (48.4)    100 ps pass
latest sink in the top (9,506 sinks) 588.6 ps          338.2 ps
latest sink in ``u_slice0``          575.9 ps          336.1 ps
latest sink in ``u_slice1``          582.2 ps          332.5 ps
latest sink in ``u_slice2``          591.0 ps          330.2 ps
latest sink in ``u_slice3``          588.1 ps          321.0 ps
the 38 SRAM clock pins               562.0 to 591.0 ps 310.6 to 336.1 ps
==================================== ================= ================= ====== =======

The two delay cells at the root of the top's tree move every sink about 57 ps later at SS. Each slice is balanced by its latest sink, so the slices' counter SRAMs come at the band's latest registers and not about 20 ps after them ("Umatilla-PPU specification, Clock"). The clock check traces through every clock gate and counts the flops and SRAM clock pins behind the gates as sinks, and the 210 spare flops as well. The earliest sink at SS is a flop of the copy engine (``u_swap.u_copy.active``), which sets the skew, and the latest is a counter SRAM of ``u_slice2``. The four-state runs pass at both levels (142 cycles of the slice, 5,678 of the top, no unknown output), and every chain of both levels shifts its pattern in and out of the routed netlists (57 chains and 20,867 flops at the top, the gated flops included). Outside the chains stand 16 spare flops in each slice, and 146 spare flops, 12 synchronizer stages and 14 flops with an asynchronous reset at the top. The slice models agree with the flat timing within 1.6 ps. The top's placement holds every slice port budget of release 3.0. The spare check passes at both levels ("Umatilla-PPU specification, Spare cells"). The verdict lines are in ``runs/excerpts/release_3_0_runs71_75.txt``.

``make -k checks-placed`` ran on the placed databases of run 71, where it fails, as it must before the tree and hold repair: hold at FF was \-22.1 ps in ``func`` and \-6.5 ps in ``shift``, and the clock check fails on the unbuffered clock net. Setup at SS (+6.1 ps), the four-state runs and scan shift pass there.

Sign-off's coverage and mutants of the top judge all twelve runs (runs 61, 69 and 73): lines 100%, branches 99.6%, 29 of 30 mutants and 20 of 20 in control logic, with mutant 17 the one survivor, which the own testbench catches ("Surviving mutants").

Reset tests
-----------

Every reset test that the requirements ask for is done by a run of the top testbench, which sign-off repeats on the RTL, on both netlists and for every mutant. The runs are named by their plusargs as they stand in ``design.json``. The reset length and the release latencies are those of "Umatilla-PPU interface, Clocks and resets".

================================================== ============================================================= ================================================================================================================
reset test                                         run                                                           what the run does
================================================== ============================================================= ================================================================================================================
core reset alone, in mid-traffic                   ``+test=core_reset +seed=5``                                  resets during lookups and accesses on four links, during a copy and during a freeze wait
register port reset alone, in mid-traffic          ``+test=register_reset,reset_release,abandoned_read +seed=6`` resets while the links carry lookups and accesses, which go on unaffected
access in the first cycle after the core reset     ``+test=register_reset,reset_release,abandoned_read +seed=6`` a register write for ``reg_clk`` edge 2 is performed, and every link takes its first request at ``clk`` edge 261
access in the first cycle after the register reset ``+test=register_reset,reset_release,abandoned_read +seed=6`` a request for ``reg_clk`` edge 2 is performed, and one withdrawn before that edge is not
core reset at its minimum length                   ``+test=core_reset +seed=5``                                  16 ns in mid-traffic, and four more of 16 ns in ``reset_release``
register port reset at its minimum length          ``+test=register_reset,reset_release,abandoned_read +seed=6`` 16 ns in mid-traffic and at 36 offsets across a register transfer
both resets together at the minimum length         ``+test=register_reset,reset_release,abandoned_read +seed=6`` 16 ns in mid-traffic, at 36 offsets across a register transfer and at four releases
from a random start state                          ``+test=random_reset +seed=7`` and ``+seed=8``                every register and memory bit random, one reset released after 16 ns, then ten random resets
in each cycle of a transfer between the clocks     ``+test=register_reset,reset_release,abandoned_read +seed=6`` each reset and both together at 36 offsets 0.93 ns apart, from one ``reg_clk`` cycle before ``reg_req`` rises
candidate list at a core reset of the slice        ``+test=reset,reset_list`` of the slice testbench             16 ns with list entries standing, idle or in a stalled readout, then a readout of only entries listed after it
no transfer at the first edge after an assertion   ``make own-bench``, test ``reset_edge``                       each reset between two edges of its clock at ten offsets, in mid-traffic and mid-copy, every port checked at each edge
no slice reports an epoch end after a core reset   ``make own-bench``, test ``epoch_done_unrequested``           eight core resets, idle, in a copy and in a readout, every slice's ``epo_done`` held to its ``epo_req`` at each edge
================================================== ============================================================= ================================================================================================================

The random-start runs add ``+verilator+rand+reset+2`` and a simulator seed of their own. The 36 offsets span 33.5 ns and a whole four-phase transfer takes about 24 ns at the stated clock periods, so every ``reg_clk`` and ``clk`` cycle of the transfer, the crossing included, sees each reset begin. Each run checks that no port is ready or valid while the logic behind it is in reset, and the monitors check the one-home invariant across every reset.

All rows of the locked testbench passed in run 26, on the RTL in Verilator through sign-off (``--only design,bench,coverage,mutants``), and again on the RTL and both netlists in runs 61 and 62. The last two rows run the own testbench on the RTL in the project's simulator (``reset_edge`` from run 50). No reset test is a miss.

The last row came after release 2.0. Its resets come while the slice is idle or its readout is stalled, so that no list operation or pop opens the list's clock gate, which is the only way a reset reaches the list's registers. No page of the old list is sampled before the readout that follows. The test runs after ``reset`` in one simulation, so that the slice testbench keeps its twelve runs.



Read-burst flag tests
---------------------

Since release 1.1 the block checks ``axi_rlast`` against the beat count of each read burst. Its tests came into the top testbench with ECO 1, and run at the end of the run ``+test=meet +seed=11``, so that the bench keeps its twelve runs, and each can be run alone (``+test=rlast_position +seed=21`` and so on). The testbench memory frames its bursts by count, so it can send a wrong flag on any beat of any burst, an error response on any beat, and gaps in ``axi_rvalid`` before and after the last beat of every burst.

==================================================== ============================================== ======================================================================================================================================================================================================================
read-burst test                                      run                                            what the run does
==================================================== ============================================== ======================================================================================================================================================================================================================
wrong flag on the first, a middle and the last burst ``+test=meet +seed=11`` (``rlast_position``)   RLAST high on beat 1 and beat 15 and low on beat 16 of bursts 0, 127 and 255 of a copy, one swap each
wrong flag with an error response                    ``+test=meet +seed=11`` (``rlast_with_error``) a wrong flag and SLVERR on one beat (beat 6 and beat 16), a wrong flag after an error response in the same and the next burst, and an error response in the burst after a wrong flag
gaps in ``axi_rvalid`` at burst boundaries           ``+test=meet +seed=11`` (``rlast_gaps``)       three copies with right flags and gaps of one to three cycles before or after beat 16, ``axi_rlast`` high or low in the gaps, then a wrong flag on beat 16 before a gap, on beat 1 after one and on beat 15 before one
core reset with a wrong flag in flight               ``+test=meet +seed=11`` (``rlast_reset``)      a core reset while the flagged burst waits for its beats, with the flagged beat on the bus, and 20 cycles after it with the next burst in flight, then the registers, the status and a clean swap
==================================================== ============================================== ======================================================================================================================================================================================================================

Outside the reset test, the copy that carries a wrong flag must fail and the next copy in its batch must succeed. After each reset the registers and the status must read as after any core reset, and the next swap must succeed. The test checks that ``ERROR.AXI`` is set, that ``SWAPS_FAILED`` and ``SWAPS_DONE`` each count one, that every chiplet holds the old home of both pages, that no read or write address follows the error by more than the pipeline's six cycles and that every issued burst has completed at HOME. The monitor's reference model treats a wrong flag as an error response and checks each copy, address and home as it does in every other run.

All four tests pass on the release 1.1 RTL, alone and in the meet run, and fail on the release 1.0 RTL, which issues further bursts after the wrong flag and completes the swap.

Surviving mutants
-----------------

Sign-off draws its mutants from the RTL as it stands, so the draw of release 2.0 differs from that of 1.x, and release 2.1, whose RTL is 2.0's, has the same draw. In run 34 the slice's benches caught 29 of 30 mutants and 20 of 20 in control logic, and the top's 29 of 30 and 20 of 20. In run 37 the slice's benches catch 30 of 30 and 20 of 20, and the top's are unchanged.

Release 2.0's slice survivor was mutant 9, which removes ``!rst_n`` from the candidate list gate's enable. A core reset then clears the list only if the gate happens to be open. The reset run samples the same pages again after its resets, which removes or replaces every stale entry before the next epoch end, and the four-state run misses it too, because the unknown enable in the first cycle of reset gives an unknown clock edge, which the simulator takes as a rising one. The test ``reset_list`` of release 2.1 resets the slice while list entries stand and no list operation opens the gate, and ends the epoch before any old page is sampled again ("Reset tests"). On the mutated RTL it fails with ``candidate page 079 streamed beyond the 0 listed``, and sign-off's run of mutant 9 fails with the same message.

The top's survivor is mutant 17, the reset value of ``u_slice3.u_epoch.state``, which is release 1.x's survivor 16 under a new number. It breaks the state of a slice's epoch control in the first cycle after a core reset, which no port shows. Release 1.x's survivor 108, ``u_regs.accept`` stuck at 1 as the load condition of ``crd_page``, was set aside by sign-off's rule in this draw, since it now changes the register only in reset or in scan. A testbench assertion on either rule cannot be used, because sign-off simulates the mutants, and the unmutated design with them, on a netlist that it has flattened and renamed before the bench is compiled, so no path such as ``dut.u_slice3.u_epoch.state`` exists there, and its design check fails any reference into ``dut`` or ``bind`` in the bench.

Sign-off does not run the own testbench, which may therefore watch the slice ports inside the top. Its test ``epoch_done_unrequested`` ("Own testbench") holds every ``epo_done`` of each slice to a request of the top's epoch control and catches mutant 17. It was run with the recipe of ``make own-bench`` on a copy of the RTL outside the repository, in which ``u_slice3`` alone instantiates a copy of the slice whose epoch control resets ``state`` to DRAIN. The top's synchronizer releases the slice at the second edge after ``rst_n`` rises. The mutated slice leaves DRAIN at the third edge and CLEAR at the fourth, where it raises ``epo_done``, and the pulse is seen at the fifth. The test fails there after the power-up reset and after each of its eight core resets, with 9 faults in all:

.. code-block:: text

   BENCH FAIL: epoch_done_unrequested: power-up reset: u_slice3 raised epo_done at clk edge 5 after rst_n rose, with no epo_req outstanding
   BENCH FAIL: epoch_done_unrequested: core reset 7, in a readout: u_slice3 raised epo_done at clk edge 5 after rst_n rose, with no epo_req outstanding

``reset_edge`` and ``lookup_behind_samples`` pass on the same copy, and all three tests pass on the RTL. With the mutation in all four slices the test fails 36 times, once for each slice at each release. Sign-off's locked bench still lets mutant 17 survive, so sign-off's count for the top stays at 29 of 30. The own testbench runs on the RTL only and was not run on the netlists.

Coverage holds its bar at both levels. The slice reaches every line and branch. The top misses 2 of its 554 branches in run 73, the hold branches of flops that kept their own enable behind a shared gate (``ppu_copy.sv`` line 164 and ``ppu_regs.sv`` line 178). Their gate opens only when the flops load, so outside scan those branches cannot be reached.

No mutant that only widens a gate's enable survived (review case G3), so no equivalence proof of one was needed.

At 1,000 ps, with the repairs of the ports and all twelve runs (runs 61, 69 and 73), the top's benches catch 29 of 30 mutants and 20 of 20 in control logic. The one survivor is mutant 17, as in every release since 1.x. After a core reset the mutated slice spends two cycles in its drain and clear states and pulses ``epo_done``, which the top reads only during a readout, and the links stay closed for 260 edges after the reset, so no port shows it. The own testbench's ``epoch_done_unrequested`` fails on it. Mutant 107, ``u_regs.accept`` stuck at 1 as the load condition of ``crd_page``, was set aside by sign-off's rule, since its gate's enable ``!rst_n || accept`` lets it act only in reset and in scan. The mutants of the link's two queues in this draw (11, the select of the sample head) were caught.
