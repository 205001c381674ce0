Runs
====

Each row is one run that decided something. WNS and TNS are setup at SS, hold is the worst hold slack at FF, overflow is global-route overflow, and DRC is the router's or sign-off's marker count. Figures before the clock tree use ideal clocks.

===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
run   commit  level      stage reached    WNS (ps)  TNS (ps)  hold (ps) overflow     DRC   area (um2)   record
===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
1     2c602cf ppu_slice  placement        +57.7     0         -1.7      not routed   \-    2,214.5      :doc:`01_trial_placement`
1     2c602cf ppu        placement        +3.2      0         -7.8      not routed   \-    not recorded :doc:`01_trial_placement`
2     a0634bb ppu_slice  sign-off         +78.7     0         +10.0     1 track      0     2,199.3      :doc:`02_slice_first_full_pass`
3     a0634bb ppu        routing          -113.4    -170.1    +10.6     2,100 edges  4     5,551.3      :doc:`03_top_first_route`
4     b850e2b ppu        routing          +43.4     0         +10.2     0            0     5,389.8      :doc:`04_top_pins_by_channel`
5     b850e2b ppu        sign-off         +79.9     0         +8.4      0            0     5,389.8      :doc:`05_top_full_signoff`
===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
