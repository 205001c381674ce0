Run 29: ECO 1, the read-last flag check on the routed 1.0 top
==============================================================

ECO 1 makes a read beat whose ``axi_rlast`` disagrees with the beat count an AXI4 error. The RTL change is one flop, ``u_axi.r_last``, beside the read response, and a comparison in the copy engine that is ORed into the beat's error. It was built on the routed and signed-off top of release 1.0 (run 27, commit e719664), which this session rebuilt from a clean build folder with the same figures: the slice and the 1.0 top both gave SIGNOFF PASS again, at +33.0 and +72.3 ps of setup, +14.1 and +4.0 ps of hold, and 130.9 mW.

Synthesized difference
----------------------

The patched copy of the RTL was synthesized with the options of the 1.0 top into ``build/ppu_eco1/1_synth``. ``make eco-difference`` compares it with the 1.0 netlist. The one new register is ``u_axi.r_last$_DFF_P_``, whose D is ``axi_rlast`` and whose output is inverted like every other flop's. Resynthesis also reshuffled 416 instances of other cell kinds for a net gain of 7 cells, so copying the netlist difference into the routed top would have replaced hundreds of placed cells.

The stage therefore writes the changed cone by hand. In the 1.0 netlist the copy engine reads the response only through ``~r_response[0] & ~r_response[1]`` (pins B2 and B3 of one AO331 gate), so a read error and a wrong flag can share that term. The stage adds:

========================== ============== ========================================================================
cell                       kind           function
========================== ============== ========================================================================
``eco1_input``             BUFx2          input buffer of ``axi_rlast``, as on every other input
``eco1_flag_delay``        HB3xp67        hold delay ahead of the new flop
``u_axi.r_last$_DFF_P_``   SDFHx1         the flag's register, a scan flop like its neighbours
``eco1_last_beat``         OR4x1          1 unless the beat count is 15, from the count's inverted outputs
``eco1_agree``             XNOR2x1        1 when the flag agrees with the count
``eco1_response_gate``     AND2x2         ``~r_response[0]`` and the agreement, into the AO331 pin that took ``~r_response[0]``
========================== ============== ========================================================================

The scan chain keeps ``r_response[0]``'s own output. Sign-off's ``equiv`` proved the final netlist equal to the patched synthesis register by register, and ``rtl`` proved it equal to the patched RTL.

The stage
---------

``flow/eco1.tcl`` reads the routed 1.0 database, removes the fill, adds the cells and their nets with odb calls, and legalizes them with every 1.0 cell locked. It then stitches the new flop into chain 41 between ``u_axi.w_data_inverted[209]`` and ``[210]``, the nearest link whose two flops share a clock net (``clknet_leaf_27_clock_band_net``, the leaf of the read-response flops), so both new scan links run between flops of one leaf. The chain grows from 387 to 388 flops, below the limit of 400. The wires of the 15 nets whose pins changed are destroyed, and the incremental global route and the detailed router wire them again. ``flow/eco1_hold.tcl`` then times the whole top in ``func`` and in ``shift``, one mode a session, with extracted parasitics, and repairs hold wherever it fell under the 5 ps margin of the 1.0 repair. ``flow/finish.tcl`` adds fill and writes the netlist, DEF and GDS.

The first trial had no delay cell. The flag's flop then missed hold by 14.8 ps at FF, because its input may change at the mean clock arrival, and the repair of that one endpoint took 95 hold buffers spread over other nets. The delay cell beside the flop gave +27.0 ps and no repair at all, so the committed stage adds it. The trial's log lines are in ``runs/excerpts/eco1_stage_run29.txt``, with the cells and nets that the stage touched.

==================================== ============ ============ ============ ============
new pin, hold at FF (stage timing)   func         shift        setup SS     setup SS
                                                               func         shift
==================================== ============ ============ ============ ============
``u_axi.r_last`` D                   +27.0 ps     +27.0 ps     +390.3 ps    +4,724.3 ps
``u_axi.r_last`` SI                  +31.7 ps     +31.7 ps     +930.5 ps    +9,819.5 ps
``u_axi.w_data_inverted[210]`` SI    +25.6 ps     +25.6 ps     +943.1 ps    +9,832.1 ps
==================================== ============ ============ ============ ============

The router wired exactly the 15 nets whose wires were destroyed and moved no other wire, clock trunk included, which sign-off's frozen figures confirm. OpenROAD's router has no setting that holds the other wires against its repairs (neither a FIXED wire type nor dont_touch does), so the stage relies on destroying only the changed nets and on the full timing after the route.

Sign-off
--------

``signoff run signoff/ppu_eco1.toml --record`` gave SIGNOFF PASS, 30 checks passed (``runs/excerpts/ppu_eco1_signoff_run29.txt``). The configuration's frozen table keeps the ports, pin shapes, pin order, outline, the placement of every 1.0 cell and the clock tree, with the new flop's clock sink as its one exception. The patched testbench came after this run; its design, bench, coverage, gate-level and mutant checks were run on the final patch with ``--only`` and again in the clean run of release 1.1.

=============================== ==================== ====================
figure                          1.0 top (this        ECO top, run 29
                                session's rebuild)
=============================== ==================== ====================
setup func SS / TT / FF         +72.3 / +206.5 /     +72.3 / +206.5 /
                                +276.6 ps            +276.6 ps
hold func SS / TT / FF          +16.2 / +8.4 /       +16.2 / +8.4 /
                                +4.0 ps              +4.0 ps
setup shift SS                  +767.3 ps            +767.3 ps
hold shift FF                   +4.0 ps              +4.0 ps
flat timing func SS setup,      +42.9, +2.5 ps       +42.9, +2.5 ps
FF hold (own script)
clock insertion, skew at SS     405.9, 62.4 ps       405.9, 62.4 ps
cells (sign-off's count)        30,509               30,515
cell area                       5,319.9 um2          5,320.8 um2
signal nets                     32,126               32,132
cells added, removed, moved     \-                   6, 0, 0 (goals 6, 0, 0)
nets routed again               \-                   15 (goal 15)
frozen ports, pins, outline,    \-                   0 changes each, clock
placement, clock tree                                tree 1 allowed sink
static IR drop VDD / VSS        1.55% / 1.57%        1.55% / 1.57%
power (workload, TT)            130.9 mW             130.9 mW
bench, workload figures         4 cycles, 4,154      4 cycles, 4,154
=============================== ==================== ====================

The worst paths of both tops are the same 1.0 paths. The ECO top's own checks (``make eco-checks``: flat timing, clock insertion and skew, slice models, four-state run of the patched RTL, scan shift through all 57 chains, floorplan and scan check, port budgets) all passed, and the hand-off LEF equals the one of 1.0 byte for byte.

Not checked
-----------

The new flop's hold margin rests on the layout tool's timing and sign-off's. The testbench cannot hold a beat with ``axi_rvalid`` high and ``axi_rready`` low, the exact case of review E3, because the design keeps ``axi_rready`` high outside reset; gaps in ``axi_rvalid`` at burst boundaries are the nearest case that it builds. A read burst of a length other than 16 is not tested (review E5).
