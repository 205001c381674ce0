Runs 15 and 16: make signoff from a clean checkout
==================================================

``make signoff THREADS=8`` ran in a fresh clone of commit 11869a3 with an empty build folder. It rebuilt the kit copy, both levels from synthesis to GDS with every ECO, the hand-off views of both levels, then ran the whole sign-off of the slice and of the top, the project's own checks, the floorplan and memory checks and the slice port budget check. It took 1 h 4 min 40 s, most of it in the top's sign-off at four jobs.

Both levels gave SIGNOFF PASS, and ``record`` passed at both, so every main figure lies within 2% of those recorded from runs 11 and 14. The flow's figures equal those of runs 11 and 13 to the tenth of a picosecond (slice +5.2 ps setup and +9.6 ps hold at the end of the flow, top +78.0 ps and +7.5 ps). Flat timing, clock insertion and skew, the four-state runs, the scan shift, the floorplan, memory and budget checks all pass. The floorplan check reports the slice outline (1.40:1) as open, as ``signoff/pending`` lists it.

The clone stood outside the project folder, so sign-off found no lock to compare and reported ``lock`` as not applicable. ``signoff lock`` in the project folder at the same commit passes (0 of 2 locked files missing or changed). The lines are in ``runs/excerpts/make_signoff_11869a3.txt``.

Run 16 repeated it at commit c2f1899, which changes documents and tool notes only, in a clone inside the project folder with its build folder linked to an empty scratch folder. Both levels gave SIGNOFF PASS with ``lock``, ``record`` and, at the top, ``levels`` passing, the flow figures were again the same, and every own check passed apart from the open slice outline. It took 54 min 10 s. The lines are in ``runs/excerpts/make_signoff_c2f1899.txt``.
