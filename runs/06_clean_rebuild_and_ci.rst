Run 6: rebuild from an empty build folder, and CI from empty
============================================================

The CI run on the landing of b104fa1 failed after 891 s. Its early sign-off of the top asked for the slice's typical timing view::

    ERROR sdc          0 of 1 items passed, 0 s
            error run: corner TT: there is no file build/ppu_slice/handoff/ppu_slice_tt.lib
    SIGNOFF FAIL ppu (not signed off): 1 passed; failed: sdc, constrained, exceptions

The top's synthesis, its placement and the floorplan check all read the routed slice's views, which only a full slice run writes. The trial CI runs before that landing had started from a build folder that already held them, so they passed. CI now writes timing views and an abstract of the placed slice, one corner a session with ideal clocks and the placement estimate, and takes the top through synthesis, placement and scan stitch on them. The placement gate and the early sign-off then run on both levels' stitched DEFs (commit 348e82c). A CI trial from an empty folder passed in 12 min 9 s, of which the top's mutants took 641 s.

A ``make signoff`` from a clean clone and an empty build folder stopped at the copy of the slice's GDS into its hand-off folder, which no earlier step had created (fixed in 1e5fd44). Restarted, it rebuilt both levels to GDS with the figures of the run 4 layout (top +43.4 ps setup at SS and +10.2 ps hold at FF after routing), which shows that the flow repeats exactly at a pinned thread count. The run was stopped by hand during the slice's sign-off, because the slice's port budgets were about to change (run 7), and it gave no verdict.
