Run 35: spare islands and the slice's reset margin
==================================================

Run 35 is the series of layouts that put spare islands into both levels and mended the slice's reset margin, each with ``make route THREADS=8`` from the synthesized netlists of release 2.0. A layout of a slice took about 40 s and one of the top about 90 s, so every attempt was carried through routing and judged with the flow's final report and ``make spare-table``.

Reset margin
------------

The slice's worst setup path at sign-off in release 2.0 ran from ``rst_n`` to an epoch-valid group's gate at +8.6 ps. The path report of the routed 2.0 slice shows the cause at its start: the port buffer ``input1299`` was an ``HB1xp67``, a hold delay cell. ``buffer_ports`` takes the smallest usable buffer, and release 2.0 then held every port buffer by dont_touch, so all 123 port buffers of the slice kept that cell. Through it ``rst_n`` took 26.3 ps and then a further ``BUFx6f`` (21.2 ps) that repair had to add behind the weak driver. Before the buffers were held, repair had sized the same buffer to a ``BUFx12f`` (18.8 ps), with nothing behind it, which is the 21 ps lost in run 33.

::

   2.0, flow's SS report on the routed slice
     1    5.2   22.6    7.8  955.3 v rst_n (in)
     1    1.2   18.9   26.3  983.4 v input1299/Y (HB1xp67_ASAP7_75t_SL)
     4    5.5   13.2   21.2 1004.6 v rebuffer1095/Y (BUFx6f_ASAP7_75t_SL)
   2.1
     1    2.5   16.0    4.2  949.1 ^ rst_n (in)
     3    8.3   14.1   17.8  966.9 ^ input1299/Y (BUFx12f_ASAP7_75t_SL)

The port buffers are now kept by the optimizer's own setting for port buffers (``flow/detail_place.tcl`` and every later repair), under which repair may size them but never takes one out, in place of dont_touch. Placement reports any signal port that meets a cell other than a buffer or a tie. ``scan_en`` is held in both modes, so sign-off needs no buffer on it, as in release 2.0. The change reaches every port of both levels.

Spare islands
-------------

``flow/spares.tcl`` adds the islands after global placement ("Umatilla-PPU specification, Spare cells"). The attempts, in order:

================================ ======== ======= ============================================= =======================
attempt                          level    islands result                                        change that followed
================================ ======== ======= ============================================= =======================
first layout, reach 22 um        slice    8       2,863 sinks, not 2,879: the flops' clock pins a flop's CLK is a clock
                                                  were skipped, and repair had swapped the      pin, and the flops are
                                                  flops to the R flavor                         held but for the tree
reach 22 um                      top      92      1,932 cells, 6.4% of the top's, 84 free       reach 26 um; the spare
                                                  points out of reach; the clock script stopped flops are released for
                                                  on a held spare flop (ODB-0370)               the whole clock script
reach 26 um (82224ec)            top      64      spare check failed: a cell 34.9 um from a     islands keep out of a
                                                  NOR2, as legalization had split island 62     region's edge or join
                                                  across the link B region by 24 um             its group
reach 26 um                      top      64      spare check failed: ``rebuffer1527`` 30.3 um  reach 24 um
                                                  from an XOR2
reach 24 um (3080ffd)            top      73      spare check passed, 27.4 um at most           \-
reach 22 um (3080ffd)            slice    8       spare check passed, 24.3 um at most in the    \-
                                                  rows
================================ ======== ======= ============================================= =======================

The slice's pin-channel cells were 84.4 to 86.6 um from the island at the channel's mouth, against the channel's length of 84.24 um. A cell in the channel's far corner lies the channel's length along y and up to its width along x from the island, so the check holds these cells to the length plus the width (89.9 um). An island inside the channel would have stood among the memory clock gates, which are placed beside the north memories' clock pins at the channel's top.

Results
-------

The layouts of commit 3080ffd, before and after, from the flow's final reports and the spare check:

================================ ============= ============= ============= =============
figure                           slice 2.0     slice 2.1     top 2.0       top 2.1
================================ ============= ============= ============= =============
setup at SS (flow)               +7.1 ps       +15.6 ps      +24.8 ps      +27.9 ps
worst path from ``rst_n``        +6.7 ps       +29.8 ps      \-            \-
hold at FF (flow)                +10.2 ps      +14.5 ps      +9.8 ps       +9.3 ps
cells after placement            15,498        15,619        35,296        37,122
islands, spare cells             none          8, 168        none          73, 1,533
farthest cell from a spare       \-            24.3 um       \-            27.4 um
================================ ============= ============= ============= =============

The slice's worst path is now ``smp_valid`` to the input queue's ready register (+13.7 ps at SS in the flow), which carries a hold cell at its end. The signed-off figures are those of run 36 (``runs/20_first_signoff_2_1.rst``). Not run here: the own checks and sign-off, which run 36 covers.
