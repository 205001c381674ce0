ECO scripts and patches
=======================

The changes made on the routed tops of releases 1.0 and 2.1 are kept here as they ran. Each applies only to the sources of its release, so main's build and CI do not read these files, and each runs from its own commit, where the files stand at the paths in the table.

====== ======= =========================================== ================================================
change commit  ran as                                      files here
====== ======= =========================================== ================================================
ECO 1  3246320 ``make signoff SIGNOFF_OPTIONS=--release``  ``eco1/``: ``eco/eco1.mk`` and ``eco/eco1.patch``,
               (release 1.1, run 30)                       ``flow/eco1.tcl``, ``flow/eco1_hold.tcl``,
                                                           ``flow/picture_eco.py``, ``signoff/ppu_eco1.toml``,
                                                           ``signoff/ppu_eco1.limits.toml``,
                                                           ``designs/ppu_eco1.json``
ECO 2  63a30ae ``make signoff SIGNOFF_OPTIONS=--release``  ``eco2/``: ``eco/eco2.mk`` and ``eco/eco2.patch``,
               (release 2.2, run 40)                       ``flow/eco2.tcl``, ``flow/picture_eco.py``,
                                                           ``scripts/eco2_cuts.py``, ``signoff/ppu_eco2.toml``,
                                                           ``signoff/ppu_eco2.limits.toml``,
                                                           ``designs/ppu_eco2.json``
====== ======= =========================================== ================================================

ECO 1 added the read-last check of the copy engine to the routed 1.0 top, and ECO 2 the bounded wait for the read beats of a failed copy to the 2.1 top, in its metal layers alone with spare cells. Releases 2.0 and 3.0 folded them into the RTL, so release 3.0's layout needs neither. The run records give their runs (29, and 38 to 40).
