Runs 42 and 43: closing both levels at 1 GHz
============================================

Run 41 left three faults at 1 GHz, none of them in the RTL: the slice's port budgets were still 2.2's, six pins of the top's ``scan_en`` tree were over sign-off's slew limit of 0.32 ns, and hold had fallen below 2.2's margins (slice +11.0 ps against +14.2, top +4.9 against +8.2).

Run 42 put in three changes. The slice's port budgets were derived again by the specification's method from the top placed on the 1 GHz slice's views (the largest top share plus 10% of the period, rounded up, at least 40%), in the slice's constraints and its sign-off configuration. The routed ECO stage now lifts the case analysis on ``scan_en`` while it counts and repairs slew and load, because both modes hold that port constant and the flow had read no slew on its tree, and reads the constraints again before timing repair. The ECO stage's hold margins went from 5 to 10 ps on the top and from 8 to 15 ps on the slice. Sign-off (``--only slack,electrical``) then passed the slice and failed the top by 5.1 ps on one link input:

::

   ppu_slice: PASS electrical; PASS slack, setup_slack_ns=0.028156 hold_slack_ns=0.017668
   ppu:       PASS electrical
              FAIL slack setup/func/SS: -0.005085 ns, lnk_d_req_data[14] to u_table.g_link[3].u_link.port_data[14]$_DFF_P_/D;
              1 of 19935 endpoints miss

The path is 555 ps of external delay and three small buffers (290 ps) into link D's port register, whose clock came 79 ps before the arrival that the external delay counts from. The flow's own extraction read the top's worst setup slack as +8.9 ps, 14 ps above sign-off's. The top's clock check passed on the same layout (16 of 16 items).

Run 43 (commit 1957222) gave the top's ECO stage a setup margin of 20 ps, so that its repair works to 20 ps above zero and counts a smaller slack as a miss. The slice's layout was rebuilt identically. Sign-off:

::

   ppu_slice: PASS electrical; PASS slack, setup_slack_ns=0.028156 hold_slack_ns=0.017668
   ppu:       PASS electrical; PASS slack, setup_slack_ns=0.024151 hold_slack_ns=0.01062

============================== ============ ============ ============ ============ ============
figure                         slice 41     slice 42, 43 top 41       top 42       top 43
============================== ============ ============ ============ ============ ============
setup at SS, sign-off          +20.0 ps     +28.2 ps     +14.7 ps     \-5.1 ps     +24.2 ps
hold at FF, sign-off           +11.0 ps     +17.7 ps     +4.9 ps      +10.6 ps     +10.6 ps
setup at SS, flow              +14.9 ps     +24.8 ps     +12.2 ps     +8.9 ps      +17.6 ps
slew pins over, sign-off       0            0            6            0            0
cells, SLVT share              \-           15,421, 2.2% \-           35,949, 4.9% 36,226, 6.0%
============================== ============ ============ ============ ============ ============

The routed class table of run 43 (flow's extraction, ``make timing-classes CLASS_STAGE=12_final``) has no failing class. The closest are the top's ready inputs (+17.6 ps, 110 of 437 endpoints within 50 ps), link inputs (+30.9 ps) and the window check (+49.9 ps), and the slice's input ports (+24.8 ps at ``smp_valid``), candidate insert (+32.1 ps) and ``rst_n`` (+32.3 ps). The core reset into the slices has +290 ps at the top. No RTL change was called for, so none was made. A variant with skids at the slice boundary and window copies beside the links was built and gave the same results as main in sign-off's bench on RTL (the meet run's listed miss included), and was not merged.

Not run here: the whole sign-off, which run 44 covers.
