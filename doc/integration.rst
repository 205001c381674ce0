Integration notes
=================

Umatilla-PPU is handed to chip integration as the hard block ``ppu``, 233.3 x 372.6 um, which contains four instances of the hardened partition ``ppu_slice``. Its ports, messages and registers are specified in "Umatilla-PPU interface", and its design in "Umatilla-PPU specification". These notes give what the chip around the block must provide. Figures marked as planned are estimates. A figure that rests on the typical-only SRAM views is an estimate even where it is measured.

Clocks
------

``clk`` (900 MHz) and ``reg_clk`` (250 MHz) are asynchronous to each other and enter on the east edge. In scan shift both run at 100 MHz.

The port budgets of the links (555 ps), the AXI4 port (445 ps) and the register port (1.6 ns) count from the mean clock arrival at the block's port registers, not from the ``clk`` pin. The die-to-die adapters of links A to D and the NoC port of the AXI4 manager are on the same clock root as the block and must be balanced to its insertion delay at the port registers. The register requester drives and samples its port on ``reg_clk``.

======================================================= ================== =============
figure                                                  planned (estimate) measured
======================================================= ================== =============
``clk`` insertion delay to the port registers, mean, SS about 450 ps       334.0 ps
``clk`` insertion delay to any sink, maximum, SS        600 ps at most     406.7 ps
``clk`` insertion delay to any sink, maximum, FF        not planned        245.7 ps
``clk`` skew over all sinks of the top and the slices   100 ps at most     59.9 ps at SS
======================================================= ================== =============

The figures are taken on the routed database of commit ``472fa66`` (run 13). The maximum insertion and the skew come from the project's flat clock check over all levels, and the mean arrival at the port registers from sign-off's timing of the top (188.6 ps at FF, 240.4 ps at TT; ``reg_clk`` 98.7 ps at SS). The neighbours must be balanced to that mean arrival.

Resets
------

``rst_n`` resets the core domain and everything that holds state learned from it. The chip must connect it to the reset of the chiplets' translations of window pages and to ARESETn of the AXI4 subordinate, so that all three are reset together. ``reg_rst_n`` resets the register port alone and can be driven from the register requester's own reset. Both are active low and may be asserted and released asynchronously. Their minimum lengths and what each clears are given in "Umatilla-PPU interface, Clocks and resets".

After a core reset, software writes ``WINDOW``, ``FRAME_BASE`` and the other settings and then sets ``CTRL.ENABLE``. The links stay not ready until then. ENABLE cannot be cleared by software, so a new window or frame base needs a core reset. When ``STATUS`` shows an acknowledgement owed after a timeout, swaps stop until it arrives, and a core reset is the only other way to clear it ("Umatilla-PPU interface, Swaps").

Chiplets
--------

Each chiplet's link adapter must meet the obligations of "Umatilla-PPU interface, Chiplet obligations". Two of them bear on the adapter's design: responses and notices are taken without waiting on the request channel, and the chiplet must be able to hold the four acknowledgements it may owe. The frame addresses of "Umatilla-PPU interface, AXI4 manager" must reach each chiplet's memory through the system address map.

AXI4 port
---------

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

Scan
----

The block has ``SCAN_CHAINS`` = 57 chains on ``scan_in[56:0]`` and ``scan_out[56:0]``, with ``scan_en`` as the shift enable, all on the east edge. A chain stays within one clock domain and holds at most 400 flops.

======== =============== =========== ===============
bits     chains          clock       flops per chain
======== =============== =========== ===============
0 to 31  8 in each slice ``clk``     357 to 358
32 to 55 24 in the top   ``clk``     at most 390
56       1 in the top    ``reg_clk`` 81
======== =============== =========== ===============

The scan flops have only an inverted output, so every chain inverts once per flop. Patterns must take the polarity of each chain from the hand-off netlist, which also gives the flop order. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock gate, and ``rst_n`` and ``reg_rst_n`` held high. The scan ports are constrained at half the shift period. The synchronizers are not on any chain.

Pins
----

===== ====================================================================== ==== ======================================================================================================
edge  ports                                                                  pins position
===== ====================================================================== ==== ======================================================================================================
north ``lnk_a_*``, ``lnk_b_*``                                               136  above the north end of the west band
south ``lnk_c_*``, ``lnk_d_*``                                               136  below the south end of the west band
west  ``axi_*``                                                              624  beside the swap buffers at mid-height
east  ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``scan_en`` 86   mouth of the channel between ``u_slice1`` and ``u_slice2``
east  ``scan_in``, ``scan_out``                                              112  mouths of the channels between ``u_slice0`` and ``u_slice1`` and between ``u_slice2`` and ``u_slice3``
===== ====================================================================== ==== ======================================================================================================

The chains of ``u_slice0``, ``u_slice1`` and half of the top's chains leave at the northern of the two scan mouths, and the rest at the southern.

The exact positions are in the block's LEF.

Layers and power
----------------

The block routes signals on M1 to M7 and uses M8 and M9 for power alone, with its supply pins on M9. Nothing of the chip may be routed over it. Inside, the slices use M1 to M6 and have their supply pins on M6, where the top's grid meets them.

The static IR-drop limit of 3% a rail counts from the block's supply pins. It is split into 2% in the top and 1% in each slice, so the chip grid's drop up to the pins is outside it. The SRAMs are planned at 84 mW in all (38 macros, estimate). At sign-off a slice draws 25.8 mW, of which its SRAMs take 20.5 mW, and its static IR drop is 0.46% (estimates). The figures of the whole block follow from the top's sign-off.

Hand-off views
--------------

``make handoff`` builds the views of both levels from their routed databases, into ``build/ppu/handoff/`` and ``build/ppu_slice/handoff/``. The views described here were built from the routed databases of run 13 (commit ``472fa66``).

======= ===========================================================
view    content, for ``ppu`` and for ``ppu_slice``
======= ===========================================================
GDS     layout merged with the kit's standard cells and SRAM macros
LEF     abstract with pins, obstructions and supply pins
Liberty timing models at SS, FF and typical
netlist gate-level Verilog after the last ECO, with scan stitched
SPEF    parasitics at maximum and minimum RC
SDC     constraints of the ``func`` and ``shift`` modes
======= ===========================================================

The SRAMs have a typical Liberty view only, so every timing figure of a path through an SRAM, in the Liberty models and in the sign-off reports, is an estimate.
