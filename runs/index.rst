Runs
====

Each row is one run that decided something. WNS and TNS are setup at SS, hold is the worst hold slack at FF, overflow is global-route overflow, and DRC is the router's or sign-off's marker count. Figures before the clock tree use ideal clocks. Runs 7 to 10 tried slice port budgets that were not committed, and their record gives them.

===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
run   commit  level      stage reached    WNS (ps)  TNS (ps)  hold (ps) overflow     DRC   area (um2)   record
===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
1     2c602cf ppu_slice  placement        +57.7     0         -1.7      not routed   \-    2,214.5      :doc:`01_trial_placement`
1     2c602cf ppu        placement        +3.2      0         -7.8      not routed   \-    not recorded :doc:`01_trial_placement`
2     a0634bb ppu_slice  sign-off         +78.7     0         +10.0     1 track      0     2,199.3      :doc:`02_slice_first_full_pass`
3     a0634bb ppu        routing          -113.4    -170.1    +10.6     2,100 edges  4     5,551.3      :doc:`03_top_first_route`
4     b850e2b ppu        routing          +43.4     0         +10.2     0            0     5,389.8      :doc:`04_top_pins_by_channel`
5     b850e2b ppu        sign-off         +79.9     0         +8.4      0            0     5,389.8      :doc:`05_top_full_signoff`
6     1e5fd44 ppu_slice  stopped          \-        \-        \-        \-           \-    \-           :doc:`06_clean_rebuild_and_ci`
6     1e5fd44 ppu        routing          +43.4     0         +10.2     0            0     5,389.8      :doc:`06_clean_rebuild_and_ci`
7     \-      ppu_slice  routing          +56.9     0         +6.6      not read     0     not read     :doc:`07_slice_port_budgets`
7     \-      ppu        routing          +59.1     0         +9.1      not read     0     not read     :doc:`07_slice_port_budgets`
8     \-      ppu_slice  routing          +13.3     0         +1.4      not read     0     not read     :doc:`07_slice_port_budgets`
8     \-      ppu        routing          +87.3     0         +8.3      not read     0     not read     :doc:`07_slice_port_budgets`
9     \-      ppu_slice  routing          +4.3      0         +10.9     not read     0     not read     :doc:`07_slice_port_budgets`
10    \-      ppu_slice  routing          +46.1     0         +9.9      not read     0     not read     :doc:`07_slice_port_budgets`
10    \-      ppu        routing          +24.7     0         +10.3     not read     0     not read     :doc:`07_slice_port_budgets`
11    f3d783b ppu_slice  routing          +5.2      0         +9.6      1 track      0     2,191.0      :doc:`07_slice_port_budgets`
11    f3d783b ppu        routing          +35.5     0         +9.2      9 tracks     0     5,428.3      :doc:`07_slice_port_budgets`
11    f3d783b ppu_slice  sign-off         +5.7      0         +9.7      1 track      0     2,191.0      :doc:`07_slice_port_budgets`
12    f3d783b ppu        sign-off, fail   +42.5     0         +10.4     9 tracks     0     5,428.3      :doc:`08_top_memory_clock_behind_gate`
13    472fa66 ppu        routing          +78.0     0         +7.5      8 tracks     0     5,411.9      :doc:`08_top_memory_clock_behind_gate`
14    472fa66 ppu        sign-off         +82.0     0         +8.0      8 tracks     0     5,411.9      :doc:`08_top_memory_clock_behind_gate`
15    11869a3 ppu_slice  sign-off         +5.7      0         +9.7      1 track      0     2,191.0      :doc:`09_clean_make_signoff`
15    11869a3 ppu        sign-off         +82.0     0         +8.0      8 tracks     0     5,411.9      :doc:`09_clean_make_signoff`
16    c2f1899 ppu_slice  sign-off         +5.7      0         +9.7      1 track      0     2,191.0      :doc:`09_clean_make_signoff`
16    c2f1899 ppu        sign-off         +82.0     0         +8.0      8 tracks     0     5,411.9      :doc:`09_clean_make_signoff`
17    \-      ppu_slice  routing          +2.3      0         +8.9      6 tracks     4     2,189.7      :doc:`10_portrait_floorplan`
18    6d1b6ad ppu        global route     +102.8    0         +10.0     22 tracks    \-    5,413.9      :doc:`10_portrait_floorplan`
19    \-      ppu_slice  routing          +21.6     0         +13.3     24 tracks    0     2,129.4      :doc:`10_portrait_floorplan`
20    \-      ppu        routing          +83.9     0         +10.0     not read     2,269 not read     :doc:`10_portrait_floorplan`
21    \-      ppu_slice  routing          +51.3     0         +13.4     not read     0     2,137.3      :doc:`10_portrait_floorplan`
22    \-      ppu        routing          +64.0     0         +4.3      not read     1,008 not read     :doc:`10_portrait_floorplan`
23    \-      ppu        routing          +63.6     0         +6.9      not read     10    not read     :doc:`10_portrait_floorplan`
24    \-      ppu        routing          +50.6     0         +8.3      not read     0     not read     :doc:`10_portrait_floorplan`
25    f95fd6a ppu_slice  sign-off         +33.0     0         +14.1     30 tracks    0     2,179.3      :doc:`10_portrait_floorplan`
25    f95fd6a ppu        routing          +68.3     0         +5.2      18 tracks    0     5,285.5      :doc:`10_portrait_floorplan`
26    f85d84c ppu        bench, mutants   \-        \-        \-        \-           \-    \-           :doc:`11_top_reset_release_mutants`
27    e719664 ppu_slice  sign-off         +33.0     0         +14.1     30 tracks    0     2,181.7      :doc:`12_clean_make_signoff_portrait`
27    e719664 ppu        sign-off         +72.3     0         +4.0      18 tracks    0     5,319.9      :doc:`12_clean_make_signoff_portrait`
28    88b0d47 ppu        function, proofs \-        \-        \-        \-           \-    \-           :doc:`13_top_mutant_proofs`
29    27e7926 ppu_slice  sign-off         +33.0     0         +14.1     30 tracks    0     2,181.7      :doc:`14_eco1_rlast_check`
29    27e7926 ppu        sign-off         +72.3     0         +4.0      18 tracks    0     5,319.9      :doc:`14_eco1_rlast_check`
29    27e7926 ppu_eco1   sign-off         +72.3     0         +4.0      not read     0     5,320.8      :doc:`14_eco1_rlast_check`
30    3246320 ppu_slice  release          +33.0     0         +14.1     30 tracks    0     2,181.7      :doc:`15_clean_release_1_1`
30    3246320 ppu        release          +72.3     0         +4.0      18 tracks    0     5,319.9      :doc:`15_clean_release_1_1`
30    3246320 ppu_eco1   release          +72.3     0         +4.0      not read     0     5,320.8      :doc:`15_clean_release_1_1`
31    3462783 ppu_slice  routing, power   +24.9     0         +11.7     not recorded 0     not recorded :doc:`16_trial_clock_gates`
31    3462783 ppu        routing, power   +90.8     0         +5.6      not recorded 0     not recorded :doc:`16_trial_clock_gates`
31    1516b65 ppu_slice  routing, power   +26.3     0         +10.3     not recorded 0     not recorded :doc:`16_trial_clock_gates`
31    1516b65 ppu        routing, power   +106.9    0         +6.1      not recorded 0     not recorded :doc:`16_trial_clock_gates`
32    7d49f79 ppu_slice  sign-off         +29.8     0         +12.2     not recorded 0     2,203.7      :doc:`17_first_signoff_2_0`
32    7d49f79 ppu        sign-off         +17.4     0         +5.2      not recorded 0     5,913.1      :doc:`17_first_signoff_2_0`
33    c794c12 ppu_slice  sign-off         +8.6      0         +7.9      9 tracks     0     2,205.5      :doc:`17_first_signoff_2_0`
33    c794c12 ppu        sign-off         +24.6     0         +9.8      53 tracks    0     5,579.6      :doc:`17_first_signoff_2_0`
34    a2dea1f ppu_slice  release          +8.6      0         +7.9      9 tracks     0     2,205.5      :doc:`18_clean_release_2_0`
34    a2dea1f ppu        release          +24.6     0         +9.8      53 tracks    0     5,579.6      :doc:`18_clean_release_2_0`
35    3080ffd ppu_slice  routing          +15.6     0         +14.5     14 tracks    0     2,197.2      :doc:`19_spare_islands`
35    3080ffd ppu        routing          +27.9     0         +9.3      19 tracks    0     5,561.4      :doc:`19_spare_islands`
36    3080ffd ppu_slice  sign-off         +19.6     0         +14.2     14 tracks    0     2,235.0      :doc:`20_first_signoff_2_1`
36    3080ffd ppu        sign-off         +36.1     0         +8.2      19 tracks    0     5,858.0      :doc:`20_first_signoff_2_1`
37    d9f2ac8 ppu_slice  release          +19.6     0         +14.2     14 tracks    0     2,235.0      :doc:`21_clean_release_2_1`
37    d9f2ac8 ppu        release          +36.1     0         +8.2      19 tracks    0     5,858.0      :doc:`21_clean_release_2_1`
38    3c59ca8 ppu_eco2   ECO stage        +27.8     0         +9.3      not run      0     5,858.0      :doc:`22_eco2_trial`
39    3c59ca8 ppu_eco2   sign-off         +36.1     0         +8.2      not run      0     5,858.0      :doc:`23_eco2_first_signoff`
40    63a30ae ppu_slice  release          +19.6     0         +14.2     14 tracks    0     2,235.0      :doc:`24_clean_release_2_2`
40    63a30ae ppu        release          +36.1     0         +8.2      19 tracks    0     5,858.0      :doc:`24_clean_release_2_2`
40    63a30ae ppu_eco2   release          +36.1     0         +8.2      not run      0     5,858.0      :doc:`24_clean_release_2_2`
41    96c5724 ppu_slice  placement        +36.9     0         +3.3      not read     \-    2,196.5      :doc:`25_trial_1ghz`
41    96c5724 ppu        placement        +53.6     0         \-4.4     not read     \-    5,468.0      :doc:`25_trial_1ghz`
41    96c5724 ppu_slice  sign-off, slack  +20.0     0         +11.0     not read     0     not read     :doc:`25_trial_1ghz`
41    96c5724 ppu        sign-off, fail   +14.7     0         +4.9      not read     0     5,823.4      :doc:`25_trial_1ghz`
42    \-      ppu_slice  sign-off, slack  +28.2     0         +17.7     not read     0     2,247.3      :doc:`26_closing_1ghz`
42    \-      ppu        sign-off, fail   \-5.1     \-5.1     +10.6     not read     0     5,849.2      :doc:`26_closing_1ghz`
43    1957222 ppu        sign-off, slack  +24.2     0         +10.6     not read     0     5,865.2      :doc:`26_closing_1ghz`
44    1957222 ppu_slice  sign-off         +28.2     0         +17.7     not read     0     2,247.3      :doc:`27_first_signoff_3_0`
44    1957222 ppu        sign-off, fail   +24.2     0         +10.6     not read     0     5,865.2      :doc:`27_first_signoff_3_0`
45    3424386 ppu_slice  release          +28.2     0         +17.7     not read     0     2,247.3      :doc:`28_clean_release_3_0`
45    3424386 ppu        release, fail    +24.2     0         +10.6     not read     0     5,865.2      :doc:`28_clean_release_3_0`
46    792c559 ppu        sign-off, open   +24.2     0         +10.6     not read     0     5,865.2      :doc:`28_clean_release_3_0`
47    c2fa669 ppu        bench, open      \-        \-        \-        \-           \-    \-           :doc:`29_measures_3_0`
48    f341ef2 ppu        coverage,mutants \-        \-        \-        \-           \-    \-           :doc:`29_measures_3_0`
49    7fbf530 ppu_slice  release          +28.2     0         +17.7     not read     0     2,247.3      :doc:`30_clean_release_3_0_run49`
49    7fbf530 ppu        release, fail    +24.2     0         +10.6     not read     0     5,865.2      :doc:`30_clean_release_3_0_run49`
50    503ca98 ppu        own bench, fail  \-        \-        \-        \-           \-    \-           :doc:`31_release_3_0_repairs`
50    28cee1f ppu        own bench        \-        \-        \-        \-           \-    \-           :doc:`31_release_3_0_repairs`
51    28cee1f ppu        bench, mutants   \-        \-        \-        \-           \-    \-           :doc:`31_release_3_0_repairs`
52    503ca98 ppu        timing, fail     \-114.9    not read  \-47.5     not read     \-    \-           :doc:`31_release_3_0_repairs`
53    \-      ppu        repair, stopped  \-72.5     \-11,036   \-32.1     \-           \-    \-           :doc:`31_release_3_0_repairs`
54    \-      ppu        routing          \-54.4     \-3,408    +4.9      not read     0     not read     :doc:`31_release_3_0_repairs`
55    \-      ppu        routing          \-52.0     \-5,891    +2.1      not read     0     not read     :doc:`31_release_3_0_repairs`
56    \-      ppu        sign-off, slack  \-7.7      \-16.6     +9.6      not read     0     not read     :doc:`31_release_3_0_repairs`
57    \-      ppu        ECO, stopped     \-25.2     \-2,350    +9.6      not read     \-    \-           :doc:`31_release_3_0_repairs`
58    \-      ppu        sign-off, slack  \-1.4      \-1.5      +9.8      not read     0     not read     :doc:`31_release_3_0_repairs`
59    \-      ppu        routing          +0.8      0         +10.3     not read     0     not read     :doc:`31_release_3_0_repairs`
60    6f488e3 ppu        sign-off, slack  +6.3      0         +6.6      not read     0     not read     :doc:`31_release_3_0_repairs`
61    6f488e3 ppu        sign-off, fail   +6.3      0         +6.6      not read     0     6,036.9      :doc:`31_release_3_0_repairs`
62    \-      ppu        hand-off, fail   +3.6      0         +10.4     not read     0     not read     :doc:`31_release_3_0_repairs`
63    \-      ppu        routing          \-3.7      \-6.7      \-12.5     not read     0     not read     :doc:`31_release_3_0_repairs`
64    \-      ppu        placement, fail  \-         \-         \-         \-           \-    \-           :doc:`31_release_3_0_repairs`
65    \-      ppu        sign-off, slack  \-4.6      \-13.2     +9.3      not read     0     not read     :doc:`31_release_3_0_repairs`
66    \-      ppu        sign-off, slack  \-7.4      \-81.3     +7.2      not read     0     not read     :doc:`31_release_3_0_repairs`
67    \-      ppu        sign-off, slack  +11.7     0         +8.7      not read     0     not read     :doc:`31_release_3_0_repairs`
68    \-      ppu        routing          \-15.4     \-793.6    +8.5      not read     0     not read     :doc:`31_release_3_0_repairs`
69    b53bedf ppu_slice  release          +28.2     0         +17.7     not read     0     2,247.3      :doc:`31_release_3_0_repairs`
69    b53bedf ppu        release, fail    +11.7     0         +8.7      not read     0     5,907.0      :doc:`31_release_3_0_repairs`
70    b53bedf ppu        CI, fail         \-        \-        \-        \-           \-    \-           :doc:`31_release_3_0_repairs`
71    2a51c73 ppu        sign-off, slack  +12.1     0         +10.1     not read     0     5,917.9      :doc:`32_release_3_0_clock_and_ci`
72    e046b7b ppu        own bench        \-        \-        \-        \-           \-    \-           :doc:`32_release_3_0_clock_and_ci`
73    3e20228 ppu_slice  release          +28.2     0         +17.7     not read     0     2,247.3      :doc:`32_release_3_0_clock_and_ci`
73    3e20228 ppu        release          +12.1     0         +10.1     not read     0     5,917.9      :doc:`32_release_3_0_clock_and_ci`
74    bcc355a ppu        CI               \-        \-        \-        \-           \-    \-           :doc:`32_release_3_0_clock_and_ci`
75    86f790b ppu        CI               \-        \-        \-        \-           \-    \-           :doc:`32_release_3_0_clock_and_ci`
===== ======= ========== ================ ========= ========= ========= ============ ===== ============ ===================================
