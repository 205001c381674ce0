Run 3: first routing of the top
===============================

The top was taken through clock tree, repair, routing, ECO and fill at commit a0634bb, with the slice's routed views. The band was widened from 94 to 115.6 um to keep the die at 1.6:1 (232.9 x 372.6 um) beside the narrower slices.

A second design repair at global route buffered about 28,000 nets against crosstalk, which no limit asks for, and left -295 ps. With that repair removed, global-route timing came to about +18 ps, and with it also removed from the ECO stage the router's markers fell from 43 to 4. The routed top then read -113.4 ps at SS in the flow, and sign-off's ``slack``, ``electrical`` and ``clocks`` checks gave::

    fail output_setup/func/SS: -0.085755 ns (at least 0), u_slice1/scan_out[4] to scan_out[12]; 1 of 550 endpoints miss
    fail slew/func/SS: 29 pins over; worst load_slew7108/A 0.4908 ns (at most 0.32)
    PASS clocks 16 of 16

Global routing still had about 2,100 overflowing gcell edges, all at the mouth of the middle channel, where all 198 east pins stood in 12 um. The scan_out wire was detoured there (45 fF), and most of the slews sat on the same nets. Detailed routing was started with that overflow, against the flow's own rule, to see the rest of the layout, and the result was not taken further.

The project's flat timing on this layout read -116.4 ps at SS in functional mode on the same path, and clock insertion 404.6 ps and skew 54.1 ps over 20,843 sinks.
