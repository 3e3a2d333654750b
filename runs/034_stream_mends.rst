=================================================
Runs 034 and 035: Fanout Trees Routed, Mended RTL
=================================================

Run 034 rebuilds the flow of commit 0174b05 (RTL 0fa2a99, fanout trees of
commit 0765b9c) from synthesis in a fresh build folder and takes it into
detailed routing. Run 035 takes the RTL with the stream and crossing mends
(commit 23c7d6f) from synthesis through the flow of commit ae86a61, which
keeps the die of the RTL freeze and leaves the fanout trees out. Both ran
on six to eight threads through global routing; run 035 routed in detail
on thirteen.

Run 034
=======

Run 034 repeats run 033 to the digit through global routing: -876.2 ps at
SS after the clock stage, -916.7 ps and 3,268 overflow at global route.
Detailed routing on eight threads then needed 42 minutes for its first
iteration and left far more than run 030 did on the same stage:

=========  ==========  ==========
Iteration  Run 030     Run 034
=========  ==========  ==========
0          117,336     166,884
1          37,409      83,518
=========  ==========  ==========

::

   [INFO DRT-0199]   Number of violations = 166884.
   [INFO DRT-0267] cpu time = 05:17:55, elapsed time = 00:42:36, memory = 34457.60 (MB), peak = 35924.98 (MB)
   [INFO DRT-0199]   Number of violations = 83518.

The run was stopped in its third iteration, since at that rate it would not
have finished in the session and the mended RTL needed the machine. The
trees' extra wire on M6, M4 and M2 (runs 032 and 033) routes about as badly
as the overflow suggested, so commit ae86a61 leaves them out unless
``FANOUT_TREES=1`` is given. ``flow/fanout_trees.tcl`` stays in the tree;
runs 032 to 034 ran it at commit 0765b9c.

Run 035
=======

Run 035 is the first layout of the mended RTL. The mends add 2,010 cells
to the synthesized netlist (170,548 against 168,538). The floorplan used
to derive the die from the synthesized area, which grew it to 352.404 x
234.900 um in a first attempt of this run; commit e7a59bc fixes the die at
that of the RTL freeze (351.162 x 234.090 um), where the utilization is
48.3%. The synthesis of commit 17bf553, whose RTL adds only assertions,
gives a netlist identical byte for byte to that of this run.

After detailed placement, without timing repair, run 035 reads -782.7 ps
and -6,574 ns at SS in ``func`` against -944.8 ps and -5,409 ns in run 030.
Its figures through global routing are compared with run 030 below.

==================================  ===============  ===============
Figure                              Run 030          Run 035
==================================  ===============  ===============
Cells synthesized                   168,538          170,548
Clock stage, SS WNS and hold        -718.4, -56.2    -745.6, -58.8
Clock stage, FF WNS and hold        -204.8, -46.0    -195.3, -58.3
Cells after the clock stage         197,185          198,990
Hold buffers after the clock stage  3.83%            3.8%
Overflow after 5 rounds             1,114            1,359
Wire length at global route         3,459,686 um     3,552,920 um
Global route, SS WNS and hold       -1116.6, -80.2   -1019.1, -128.6
Global route, FF WNS and hold       -561.3, -95.7    -502.3, -129.0
==================================  ===============  ===============

The overflow of run 035 lies mostly on M6 (866), as in run 030:

::

   M2             1413032        787288           55.72%             4 /  0 / 140
   M4             2085206       1204819           57.78%             3 /  0 / 164
   M6             1732253        865965           49.99%             3 /  0 / 866
   Total         10911860       5299634           48.57%            13 /  7 / 1359

Detailed routing of run 035 on thirteen threads took 10 minutes for pin
access and then followed run 030 closely, iteration by iteration:

=========  ==========  ==========
Iteration  Run 030     Run 035
=========  ==========  ==========
0          117,336     120,825
1          37,409      39,410
2          36,773      38,268
3          5,668       5,592
4          2,423       2,392
5          1,444       1,611
6          1,104       1,419
7          955         1,213
8          -           1,079
9          -           966
10         -           589
=========  ==========  ==========

Iterations 8 to 10, which ``DR_END_ITERATION`` of 10 now allows, took
about three minutes each and removed a tenth to two fifths of what was left,
ending at 589 violations with every net routed.

The final stage extracts the routed design and times it:

::

   final: 198990 cells, 35873.3 um2, SLVT 14.2%
   final: SS wns -1301.9 tns -14085426.3 hold -137.3, FF wns -787.0 tns -1761078.7 hold -140.6

Against run 030 (-1491.7 ps and -911.3 ps of setup, -85.5 and -89.9 ps of
hold) setup is better by 190 ps at SS and 124 ps at FF, and hold worse by
about 50 ps, since no hold repair runs after global routing. The GDS was
written; sign-off has not read it.



Not Run
=======

No sign-off run has read run 035. Its descriptor macros carry the wider
straps of commit 93faabc, so its static drop is not known yet. The signoff
``--early`` run on its placed database passes ``lock``, ``placement``,
``exceptions``, ``constrained`` and ``sdc`` with the constraints of commit
fd9f8f0, and the floorplan and scan checks of CI pass on it (48.3%).
