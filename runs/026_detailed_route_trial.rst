================================
Run 026: Detailed Route Trial
================================

Run 026 takes the global-route database of run 025 (RTL of commit 0fa2a99,
flow of commit fe7c531, 13,623 overflow after 5 rounds of rip-up) into
detailed routing, with ``flow/detail_route.tcl`` on twelve threads and
``DR_END_ITERATION`` = 30. It asks whether the detailed router can resolve
an overflow of that size, since more rip-up rounds of global routing cost
too much time at this size. The route was stopped in iteration 8, when the
time per iteration showed that 30 would not end within the working period,
and started again with ``DR_END_ITERATION`` = 7 on the same database and
thread count.

Global Routing Rounds
=====================

The same clock-tree database was routed globally with 50 rounds of rip-up
in place of 5, once with overflow allowed and once without. Each round took
about four minutes, and the first had passed round 14 after 55 minutes. Both
were stopped then, because the detailed router needed the memory, so no
overflow figure exists for more than 5 rounds. FastRoute prints no overflow
between rounds.

Detailed Routing
================

Pin access took 8 minutes. The router's count after each iteration falls
from 187,418 to 22,055 by iteration 7, at a peak of 38.5 GB:

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          187,418     27 min 29 s
1          95,234      28 min 7 s
2          98,573      25 min 45 s
3          38,960      27 min 22 s
4          29,560      18 min 43 s
5          25,812      15 min 14 s
6          23,568      13 min 27 s
7          22,055      13 min 38 s
=========  ==========  ============

Run 018 had left 1,444,121 after iteration 0 on the overflow of commit
96c57e4 (579,831). Iterations 4 to 7 took about half the time of the
first four, and after iteration 5 each removed under a tenth of what was
left. At that pace 30 iterations would have taken about eight hours in
all and still left thousands. The flow's detailed route now stops after iteration 7.

The marker report of iteration 5 holds 25,642 markers, two thirds of them
(17,204) below the bottom edge of the macro columns at y = 101 um. The
table counts them in 20 um squares, each named by its lower left corner. Below
macro column 2 (x 220 to 280 um, y 60 to 100 um) there are 10,369, and
below column 1 (x 80 to 120 um) 4,051. Most of the rest lie in the channels
between the facing pin edges of columns 0 and 1 (1,342 at y 100 to 120 um)
and of columns 2 and 3 (1,896).

::

   y \ x   40   60   80  100  120  ...  200  220  240  260  280
   120    159  276  282  150    1       575  134  780  410   16
   100    602  740  235  386    1        75  289 1355  605  390
    80     43   59   45  395    1         0 1544 3256   19   23
    60      0    0 2187 1424    0         1 1717 3347  486    1

Most markers are on nets of repair and clock-stage buffers and on the
unnamed gates of the packer and the read path. 8,440 of them are shorts,
spread over M2 to M6. Global routing had left its overflow at the same pin
edges and at the lower ends of the columns, so the violations that remain
follow it.

Output Valid Path
=================

At global route ``fab_out_valid`` missed its budget by 74.8 ps (run 025).
Its path starts at ``u_bus_rst.stage2_q``, the copy of the fabric reset
synchronizer that gates the output, which the placer put toward
``rst_fab_n``:

::

   u_bus_rst.stage2_q$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)   463.9
   wire27880 ... wire22750 (12 x BUFx6f_ASAP7_75t_L)           884.4
   _132457_/Y (AND2x2_ASAP7_75t_R)                              991.0
   fab_out_valid (out)                                          995.3
   data required time                                           920.5

Commit cd17f57 holds that synchronizer in the east through-bus strip with
the stage and the output gate. The detailed placement of run 025 with that
change, timed with ideal clocks, takes ``fab_out_valid`` from -311.8 ps to
a pass, with every ``clk_fab`` endpoint at 282.1 ps or more. The database of
this run was placed before the change.

Routed Result
=============

The second route repeated the first iteration by iteration (187,418 after
iteration 0, 22,055 after iteration 7) and ended in 2 hours 30 minutes
with every net routed. ``flow/final.tcl`` and the GDS then ran on it:

::

   detail_route: 22055 DRC violations (22055 in the report), 0 unrouted nets
   final: 202563 cells, 36498.1 um2, SLVT 12.4%
   final: SS wns -1097.8 tns -9179831.1 hold -172.6, FF wns -566.2 tns -938332.8 hold -167.2
   def2gds: build/dr026/final.gds written, 228 cells, 20 via cells

The worst setup path ends at ``u_packer.g_p1[6].word_n_q[46]``, and
``fab_out_valid`` misses by 65.8 ps, since this placement predates commit
cd17f57. The report lists 10,898 slew and 11 capacitance violations. The
own checks on the final database and its SPEF:

::

   check cells hold_buffers: pass (19218 buffers, 1401.0 um2, 3.84% of 36498.1 um2 and 9.49% of 202563 cells)
   check cells slvt: pass (25076 of 202563 cells, 12.38%)
   check clocks insertion_SS: FAIL
     latest arrival 591.9 ps at u_packer.g_slot[2].data_n_q[945]$_DFF_P_/CLK, at most 350.0 ps allowed
   check clocks skew_SS: FAIL
     skew 245.0 ps between u_packer.slot_len_q[53]$_DFFE_PP_/CLK (346.8) and u_packer.g_slot[2].data_n_q[945]$_DFF_P_/CLK (591.9), at most 80.0 ps allowed
   check clocks insertion_FF: FAIL
     latest arrival 425.0 ps at u_packer.g_slot[0].data_n_q[42]$_DFF_P_/CLK, at most 350.0 ps allowed
   check clocks skew_FF: FAIL
     skew 205.3 ps between u_packer.slot_len_q[53]$_DFFE_PP_/CLK (219.8) and u_packer.g_slot[0].data_n_q[42]$_DFF_P_/CLK (425.0), at most 80.0 ps allowed

The offset schedule fails at both corners, with the macros of column 1 up
to 145.2 ps from the mean at FF. Sign-off ran only ``structure`` (7 of 7
items) and ``crossings`` (6 of 6 items), which both pass on this final
netlist (``--only``, so the verdict is PARTIAL).

Not Run
=======

The full sign-off run, the scan shift and reset simulations on this
netlist, the hand-off views and a hold repair on the routed database were
not run. The database is that of run 025's placement, without commit
cd17f57.
