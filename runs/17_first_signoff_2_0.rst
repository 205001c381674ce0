Run 32: first sign-off of release 2.0
=====================================

``make signoff THREADS=8`` ran on commit 7d49f79, the first with every gate and the flow that builds the tree through them. It rebuilt both levels and signed off the slice, which failed only on ``record``, since ``runs/signoff.csv`` still held release 1.1's figures, and make stopped there. The top was then signed off by itself with ``-j 4`` into the same folder. The verdicts and failures are in ``runs/excerpts/first_signoff_2_0_run32.txt``.

::

   SIGNOFF FAIL ppu_slice (not signed off): 28 passed; failed: record
   SIGNOFF FAIL ppu (not signed off): 25 passed; failed: structure, clocks, electrical, levels, record

Every check of the function, layout and power passed at both levels, and both power goals were met with a wide margin: 8.9 mW for a slice against 18.0 mW, and 49.2 mW for the top with its four slices against 95 mW. The top's failures had four causes, each fixed before the clean run.

- ``structure``: ``signoff/ppu.toml`` still allowed ``axi_rlast`` as an unread input, which it has not been since ECO 1 was folded in. The entry was removed.
- ``electrical``: the port ``lnk_d_rsp_ready`` met logic with no buffer. ``buffer_ports`` had buffered it, and setup repair at placement then removed that buffer, since the port's load stood beside the pin. The port buffers are now kept out of repair (``flow/detail_place.tcl``).
- ``clocks``: port skew at SS was 67.2 ps against a limit of 55.6 ps, at the 18 registers behind the table arbiter's gate, which drive ports of their own paths. The top's clock script had brought all register gates together to the band's arrival by one delay, so a gate with a few registers, and a shallow tree, clocked them early. Each register gate is now balanced on its own (``flow/ppu/clock.tcl``).
- ``levels`` and ``record`` followed from the slice's ``record`` failure and from the 1.1 figures in ``runs/signoff.csv``.

A layout of the fixed commit in a scratch worktree (commit c794c12, ``make handoff``) passed ``electrical``, ``slack`` and ``clocks`` at the top with ``--only``, and its figures were then written to ``runs/signoff.csv`` by full sign-off runs with ``--record`` (run 33), which gave ``SIGNOFF PASS ppu_slice: 28 passed`` and ``SIGNOFF PASS ppu: 29 passed``, with ``record`` not applicable since the run wrote the figures itself. The own checks passed on that build too. Its slice held less setup than run 32's (+8.6 against +29.8 ps), on the path from ``rst_n`` to an epoch-valid group's gate, once the port buffers were kept out of repair; the cause was not studied further.

================================= ============ ============ ============ ============
figure                            slice 1.1    slice 2.0    top 1.1      top 2.0
================================= ============ ============ ============ ============
setup at SS (sign-off)            +33.0 ps     +29.8 ps     +72.3 ps     +17.4 ps
hold, worst corner (sign-off)     +14.1 ps     +12.2 ps     +4.0 ps      +5.2 ps
power at TT                       25.8 mW      8.9 mW       130.9 mW     49.2 mW
cell area                         2,181.7 um2  2,203.7 um2  5,319.9 um2  5,913.1 um2
wire length                       125,211 um   122,500 um   337,022 um   346,620 um
synthesized cells                 12,646       12,679       22,078       21,801
================================= ============ ============ ============ ============

The top's cell area grew by 11%. Its synthesized cells fell, so the growth lies in the layout. The delay cells that balance the gated branches and the hold repair in ``shift``, which the flow now adds behind the tree, are the likely sources; the split was not measured. The slice's mutant draw left one survivor, mutant 9, which removes the reset from the candidate list gate's enable. The top's left mutant 17, release 1.x's survivor 16 under a new number.
