==============================
Runs 032 and 033: Fanout Trees
==============================

Runs 032 and 033 take the RTL of commit 0fa2a99 from a fresh synthesis
through placement, the clock stage and global routing, with buffer trees
by location for high-fanout nets (``flow/fanout_trees.tcl``) and the new
grid over the descriptor macros. Run 032 is commit 93faabc, run 033 the
change of commit 0765b9c on the placement of run 032. Neither went on to
detailed routing. Placement and detailed placement ran on eight threads,
the clock stage and global routing on twelve.

Cause
=====

The routed worst path of run 030 starts at a lane owner register of the
packer and spends 1,480 ps in one serial chain of repair buffers, each
driving 40 to 70 loads and the next buffer. ``repair_design`` builds such
a chain whenever a net of a few hundred loads spreads over the die. A
repeat of the lane owner register copies of commit e737efe on the flow of
run 030 (not taken, see below) moved the worst placed path to another chain
of the same kind, 24 BUFx6f in series on the 280 loads of
``u_scheduler.r2_row_q[0]`` (780 ps):

::

   12   11.2   23.3   31.3  139.1 v load_slew17279/Y (BUFx6f_ASAP7_75t_L)
   13   10.3   21.8   30.6  171.7 v load_slew17278/Y (BUFx6f_ASAP7_75t_L)
   ...
   14   11.1   22.8   30.9  783.1 v load_slew17241/Y (BUFx6f_ASAP7_75t_L)

``flow/fanout_trees.tcl`` runs in detailed placement before
``repair_design``. It splits the loads of each large net by recursive
bisection across the longer side of their box into leaf groups of at most
24 loads, puts a buffer at each group's centroid, and repeats on the
buffers in groups of 6 until the driver has 6 loads or fewer.

``repair_design -pre_placement -buffer_gain 4`` before the last global
placement was tried first and stopped. It reported the option as
deprecated and inserted 50,493 buffers in 72,531 nets, 16% of the cell
area.

Results
=======

Run 032 trees every net over 32 loads (812 nets, 8,774 tree buffers), run
033 only nets over 128 loads, with leaf groups at most 50 um across (179
nets, 9,957 tree buffers). Both place the descriptor macros 0.54 um lower
with wider M5 straps (commit 93faabc), so their placements differ from
that of run 030 beyond the trees. Figures are at SS in ``func``.

=================================  ============  ============  ============
Figure                             Run 030       Run 032       Run 033
=================================  ============  ============  ============
Tree and repair buffers            22,402        22,628        28,555
WNS after detailed placement       -944.8 ps     -844.6 ps     -868.8 ps
TNS after detailed placement       -5,409 ns     -4,570 ns     -4,334 ns
SS latency, skew after the tree    320.6-422.6,  327.0-411.7,  327.0-410.9,
                                   102.0 ps      84.7 ps       83.9 ps
Clock stage, SS WNS and hold       -718.4, -56.2 -875.6, -55.4 -876.2, -56.2
Clock stage, FF WNS and hold       -204.8, -46.0 -125.9, -49.3 -126.3, -49.7
Cells after the clock stage        197,185       197,028       203,538
Overflow after 5 rounds            1,114         10,074        3,268
Wire length at global route        3,459,686 um  3,968,701 um  3,799,052 um
Global route, SS WNS and hold      -1116.6,      -922.3,       -916.7,
                                   -80.2         -113.2        -133.4
Global route, FF WNS and hold      -561.3, -95.7 -277.7,       -187.4,
                                                 -117.1        -139.6
Configuration transfer at global   -370.1 ps     not read      -19.7 ps
route (888.9 ps bound)
=================================  ============  ============  ============

The trees take the lane owner chain out of the worst paths: no P1 word
register is among the worst at global route in run 033, where run 030 had
them at -1116.6 ps. The worst path after the clock stage is now the read
scheduler's ``ahead_q``, which starts at a packer port's ``cur_q``, passes
about 30 gates and three BUFx12f repeaters across the die, and spends
1,530 ps in data (run 032):

::

   4    5.3   76.1   95.0  536.3 ^ u_packer.g_port[6].u_port.cur_q[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   1   16.2   25.9   58.7 1273.5 ^ wire803/Y (BUFx12f_ASAP7_75t_R)
   ...
   1    1.4   19.4   32.3 2066.6 v _259329_/Y (OR3x1_ASAP7_75t_SL)

This path is logic depth and distance, not buffering, and the tree does
not touch it. Setup repair in the clock stage ran one round in each run,
as in run 030.

The trees cost wire. In run 032 the nets of 33 to 128 loads spread over
the die got leaves of 16 or 17 loads a quarter of the die wide (a packer
window select, ``u_packer.g_port[3].win_pick[49]``, 65 loads, had leaf nets
of 270 um half perimeter), and global routing left 10,074 overflow. The
limits of commit 0765b9c bring that to 3,268, still three times that of
run 030, with 10% more wire, mostly on M6, M4 and M2:

::

   M2             1413321        806357           57.05%             3 /  0 / 774
   M4             2085206       1259748           60.41%             3 /  1 / 802
   M6             1732253        955147           55.14%             5 /  0 / 1557
   Total         10912149       5687819           52.12%            13 /  9 / 3268

A trial route of the detailed placement of run 033 without rip-up gives
456 overflow at 46.29% demand. A variant that left the scan enable out of
the trees changed nothing, because the scan enable's net is not a signal
net in the database and was never treed.

Detailed routing of run 032 was stopped in its first iteration, because
its overflow was nine times that of run 030 and the full sign-off run
beside it needed the memory.

Not Taken
=========

The lane owner register copies of commit e737efe were repeated on the flow
of run 030 (scan order of commit 8b495a7): 169,130 cells synthesized,
-762.8 ps and -3,022 ns after detailed placement (-944.8 ps and -5,409 ns
without them), -1101.5 ps before setup repair in the clock stage
(-1130.1 ps). The descriptor region then held 62.6% of cells, over the
60% limit, and the worst placed path moved to the scheduler chain above.
The RTL stays at commit 0fa2a99, since the trees take out the chain in the
flow.

Descriptor Macro Grid
=====================

Sign-off's drop check on run 030 reads 23.6 mV at descriptor macro 0 on
VDD, against about 10 mV at the cells around it, and its power for each
descriptor macro is 4.17 mW (Liberty power on the workload and the 1 mW of
the limits). The grid over the macros in that run joins its 14 M5 straps
of 0.120 um to one M6 strap a rail, each by a two-cut via, and the M6 strap
reaches M7 about every 12 um. At the kit's sheet and cut resistances the
M5 straps, the vias and the M6 strap each add a few tenths of an ohm to
about 2 ohms in all, about 12 mV at 6 mA, which matches the excess. This
is an estimate by hand; no own drop analysis stands in for sign-off's.

Commit 93faabc draws the straps at 0.312 um, which takes five-cut vias on
V4 and V5, and places the macros 0.54 um lower, where two M6 straps of
each rail cross them. The floorplan of run 032 then has 130 V5 cuts on VDD
over descriptor macro 0 against 28. No final database of either run exists
yet, so the drop has not been read again.

The early drop check (``make ir``) still cannot judge this. With the
standard cells taken out of its session and the kit's resistances set, it
reported 589 mV on VDD and a negative voltage at a descriptor macro for
one variant, so it was not used and is unchanged.

Not Run
=======

Detailed routing, the final stage, the own checks and sign-off on runs 032
and 033. The detailed placement database of run 032 was overwritten by a
later ``make route-estimate`` with the flow of commit 0765b9c; its other
databases remain in the build folder.
