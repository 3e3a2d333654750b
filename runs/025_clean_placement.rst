===========================
Run 025: Clean Placement
===========================

Run 025 rebuilds placement, the clock stage and global routing of the
netlist of commit 0fa2a99 with ``make`` in the project's own build folder,
on eight threads, with the flow of commit fe7c531. It repeats run 024 with
the synthesis lists of synchronizer instances in place, which the scratch
folders of runs 021 to 024 lacked, so that scan stitching keeps every
synchronizer whole. The continuous-integration build of commit 35bf848,
whose flow differs only in that stop on a missing list,
gave the same global placement (TNS -299,563.0 ns before repair).

Results
=======

The table compares run 025 with run 024, whose chains were stitched
without the synchronizer list, at SS in ``func``.

==================================  ===============  ===============
Figure                              Run 024          Run 025
==================================  ===============  ===============
Trial route of the placed design    135,392          125,861
WNS after placement (ps)            -918.3           -1048.7
TNS after placement (ns)            -2,593           -3,606
Highest region density              67.8%            58.7%
Cells after the clock stage         201,818          202,563
SS latency and skew (ps)            337.8 to 425.5,  333.4 to 453.9,
                                    87.7             120.5
WNS, hold after the clock stage     -641.5, -77.8    -825.4, -81.3
Overflow after 5 rounds             16,101           13,623
Demand of M2 to M7                  56.7%            57.1%
WNS, hold at global route           -888.8, -159.7   -826.0, -168.7
Worst ``clk_fab`` setup at GR       -56.2            -74.8
==================================  ===============  ===============

Every region is under 60% after detailed placement, the core band at
58.7% and the descriptor region at 56.9%. Global routing ends with every
layer under 6,200:

::

   M4             2085208       1352375           64.86%             5 /  1 / 3562
   M6             1732253       1074114           62.01%             6 /  1 / 6123
   Total         10912622       6229437           57.08%            17 / 18 / 13623

At FF the clock stage ends at -135.1 ps of setup and -69.7 ps of hold, and
global routing at -315.9 ps and -151.4 ps. ``fab_out_valid`` misses its
budget by 74.8 ps at global route, which was not traced in this run.

Not Run
=======

Detailed routing was not started, since 13,623 overflow remains and the
clock path misses by about 0.8 ns. No routed database, GDS or sign-off run
exists for this RTL yet.
