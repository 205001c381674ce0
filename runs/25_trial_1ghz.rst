Run 41: trial at 1.0 ns
=======================

Both levels were synthesized and placed at a core period of 1,000 ps from commit 96c5724, which holds the RTL of release 2.2 (ECO 2 folded in), its floorplans and flow settings, and the constraints at 1 GHz with the slice's port budgets of 2.2 as fractions of the period. The top was placed on the routed 2.2 slice's timing views. Placed timing is at SS with ideal clocks and estimated wires, with the scan flops, clock gates, 5% OCV and 33 ps of uncertainty in. ``make timing-classes`` (``flow/timing_classes.tcl``, which came in after this commit and was run on its databases) sorts every setup endpoint into the classes of the plan and prints the worst path of each in full.

No endpoint failed at either level. The table gives each class's endpoints, those within 50 ps, and the worst slack with its endpoint.

============================ ========= ====== ========= ==================================================================
top class                    endpoints <50 ps worst     worst path
============================ ========= ====== ========= ==================================================================
ready inputs                 425       0      +66.2 ps  ``lnk_c_rsp_ready`` to link C's ``out_data[23]``
core reset                   378       0      +70.6 ps  core synchronizer to ``u_slice3/rst_n``
lookup cycle 0, window check 92        0      +77.8 ps  ``cfg_window[11]`` to remap bank 3's SRAM address
slice outputs                70        0      +227.7 ps ``u_slice0/crd_rvalid`` to the register file's read state
slice inputs                 196       0      +203.3 ps register file's ``crd_valid[0]`` to ``u_slice0/crd_valid``
clock-gate enables           19        0      +249.5 ps ``cfg_window[8]`` to remap bank 0's memory gate
copy                         70        0      +199.2 ps copy engine's read-burst counter
other inputs                 444       0      +185.9 ps ``lnk_d_req_data[0]`` to link D's port register
outputs                      493       0      +72.1 ps  link C's ``out_data[14]`` to ``lnk_c_rsp_data[14]``
scan                         9,486     0      +92.8 ps  a planner store flop to ``scan_out[41]``
other                        8,901     0      +53.6 ps  event counter ``u_skipped_batches`` (32-bit increment)
============================ ========= ====== ========= ==================================================================

============================ ========= ====== ========= ==================================================================
slice class                  endpoints <50 ps worst     worst path
============================ ========= ====== ========= ==================================================================
``rst_n``                    1,124     286    +36.9 ps  ``rst_n`` to the candidate list's ``valid[18]``
input ports                  104       2      +39.2 ps  ``smp_valid`` to ``u_input.sample_ready``
output ports                 65        0      +53.8 ps  ``cnd_valid`` flop to its pin
counter read-modify-write    720       0      +299.4 ps update pipeline to the counter read register
candidate insert             1,152     0      +122.0 ps update pipeline's list page to a list entry
epoch clear                  1         0      +74.5 ps  input entry to the epoch valid read bit
clock-gate enables           8         0      +302.1 ps input phase to a counter pair's gate
scan                         2,871     0      +316.9 ps
other                        388       0      +61.1 ps  update pipeline's counts to ``list_set``
============================ ========= ====== ========= ==================================================================

Read in full, each worst path is logic and wire with no single long stage. The ready input of link C passes its port buffer and the AND that gates it, fans out to 30 loads through a ``BUFx6f`` and selects the queue's output through three gates, 304 ps inside the block against the 412 ps of the link budget. The window path holds 20 cells from the register file through the window compare and the bank select to the SRAM's address pin, and placement had sized 9 of them to SLVT. The slice's ``smp_valid`` path is 11 cells to the input queue's ready register, 272 ps inside the slice. The slice's ``rst_n`` reaches the candidate list's valid bits through a ``BUFx12f``, an AND and four inverting buffers. Hold at placement (no repair yet): slice +3.3 ps, top \-4.4 ps at FF.

The same commit was then routed, the slice first at 1 GHz and the top on that slice's views, with 2.2's flow settings. The flow read +14.9 ps on the slice and +12.2 ps on the top, worst at ``axi_wready`` into the write-beat counter of the AXI4 manager. Sign-off (``--only slack,electrical``) read:

::

   ppu_slice: PASS electrical; PASS slack, setup_slack_ns=0.01998 hold_slack_ns=0.011019
   ppu:       FAIL electrical: slew/func/SS 6 pins over; worst rebuffer585/A 0.3643 ns (at most 0.32)
              PASS slack, setup_slack_ns=0.014663 hold_slack_ns=0.004864

The six pins are on the tree of ``scan_en``, which both modes hold by case analysis, so the flow's repair saw no slew on it. The plan's predicted misses did not appear: the ready inputs (F3, about \-86 ps), the window check (F5, about \-37 ps) and the slice's sample input (F4, \-21 ps) were scaled from 2.2's routed slack, while the flow repairs against the new period. The run therefore gave no path report that calls for an RTL change, and the fixes of the next runs are in the flow (run 42).

======================= ============= ============ ============ ============
figure                  slice 2.2     slice trial  top 2.2      top trial
======================= ============= ============ ============ ============
period                  1,111 ps      1,000 ps     1,111 ps     1,000 ps
placed setup, SS        \-            +36.9 ps     \-           +53.6 ps
routed setup, sign-off  +19.6 ps      +20.0 ps     +36.1 ps     +14.7 ps
routed hold, sign-off   +14.2 ps      +11.0 ps     +8.2 ps      +4.9 ps
placed cells            \-            15,790       \-           36,541
======================= ============= ============ ============ ============

Not judged here: the whole sign-off, and the benches at 1 GHz, which run 44 covers.
