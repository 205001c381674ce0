Runs 7 to 11: slice port budgets from the top's placements
==========================================================

Every slice port had 40% of the period each way, from an estimate of the floorplan. ``scripts/port_budgets.tcl`` measured the top's share of every slice port path at the top's placement of run 4 (SS, ideal clocks, placement estimate). Twelve port groups needed more than 444 ps, for example::

    output epo_done           budget  40%   444.4 ps  top   723.9 ps (u_slice3/epo_done)  derived 71%  FAIL
    input  scan_in[*]         budget  40%   444.4 ps  top   795.0 ps (u_slice1/scan_in[5])  derived 77%  FAIL
    output smp_ready          budget  40%   444.4 ps  top   614.1 ps (u_slice1/smp_ready)  derived 61%  FAIL

Flat timing had passed only because the slice's own side of these paths was short. Each new budget takes the measured share with a margin, and the slice is laid out again against it. The top's share then moved with every new placement of the top, because the top's repair does not shorten a path that has slack.

=== ============================================ ================ ================ =========================================
run budgets                                      slice, flow      top, flow        top's shares against the budgets
=== ============================================ ================ ================ =========================================
7   one placement + 5%                           +56.9 / +6.6 ps  +59.1 / +9.1 ps  ``rst_n`` 475 ps against 444 ps
8   three placements + 10%                       +13.3 / +1.4 ps  +87.3 / +8.3 ps  within
9   as 8, ECO repairs hold under its margin      +4.3 / +10.9 ps  stopped          not measured
10  as 9, scan 5% over three placements          +46.1 / +9.9 ps  +24.7 / +10.3 ps ``scan_in`` 883 ps against 867 ps,
                                                                                   ``smp_page`` 477 ps against 444 ps
11  five placements + 10%, scan 83% and 85%      +5.2 / +9.6 ps   +35.5 / +9.2 ps  within
=== ============================================ ================ ================ =========================================

The figures are setup at SS and hold at FF at the end of the flow. In run 8 the slice left detailed routing at +1.3 ps of hold, on the path from ``scan_in[4]`` to the first flop of its chain, and the ECO did nothing because it acted only on negative slack. From run 9 on, hold under the ECO margin (8 ps in the slice) counts as a miss. The repair's hold buffer on that path then cost setup, since the same input in ``func`` has a budget of 83% and the slice has about 130 ps for it.

In run 11 the slice's worst setup path is still a scan input in ``func``::

    922.13 1075.19 ^ input external delay
      6.21 1081.40 ^ scan_in[2] (in)
     28.78 1110.17 ^ hold3383/Y (BUFx2_ASAP7_75t_R)
     55.55 1165.73 ^ input1505/Y (BUFx2_ASAP7_75t_R)
      6.52 1172.24 ^ u_list.entry[932]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                   5.23   slack (MET)

The top's limits give its own scan ports 50% of the period in ``func``, where they are static, and the wire from a channel mouth to a slice adds up to 340 ps, so little is left for the slice. The budget of 83% leaves 29 ps over the largest share of ``scan_in`` measured (893 ps, run 8).

Sign-off's ``slack`` and ``electrical`` checks pass on the run 11 layouts (``--only``): the slice at +5.7 ps setup and +9.7 ps hold, the top at +42.5 ps and +10.4 ps. The budget check passes on the run 11 placement of the top, and fails, as it must, with the old configuration (``make check-budgets-demo``). Not measured: the top's share after routing, which the flat timing covers instead.
