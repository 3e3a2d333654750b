===================================
Run 043: Layout of the Lead Mends
===================================

Run 043 takes the RTL of commit 1899cb5 from synthesis through the flow of
run 041, on the die of commit b87af5b (370.170 x 246.780 um), in an empty
build folder, with thirteen threads in every stage. Its RTL adds these
mends to that of run 041 (commit 4f43919):

* At four lanes a start column that completes a lone terminate's lane pair
  needs the frame's last row or its first two rows held, and a frame starts
  only once the four rows after its last row are held (Block
  Specification, section 3.4).
* A port of two or more lanes whose next row is a first row ranks in class
  0 once its key falls to 8, and ``start_due``'s chain keeps two pending
  deletion requests (section 3.7).

Run 042 rebuilt the layout of run 041 from synthesis with eight threads
and was stopped in its clock stage's setup repair, so that run 043 could
have the cores. Up to that point it matched run 041 (48.0% utilization,
-1518.4 ps at SS before repair).

Figures
=======

The synthesized netlist holds 191,529 cells (29,883.1 um2), 400 fewer than
that of run 041, and the scan stage swaps the same 47,555 flops. The
figures of each stage are compared with run 041 below.

==================================  ===============  ===============
Figure                              Run 041          Run 043
==================================  ===============  ===============
Cells synthesized                   191,929          191,529
Utilization at floorplan            48.0%            47.9%
Detailed placement, SS WNS and TNS  -1015.8, -5,021  -1049.8, -5,690
Clock stage, SS WNS and hold        -910.1, -52.8    -792.5, -81.2
Clock stage, FF WNS and hold        -360.4, -66.0    -357.0, -76.6
Cells after the clock stage         227,536          227,348
Tree skew at SS as built            140.2 ps         145.4 ps
Overflow after 5 rounds             1,035            1,912
Wire length at global route         4,041,634 um     4,043,908 um
Global route, SS WNS and hold       -1153.6, -68.0   -1166.5, -127.9
Global route, FF WNS and hold       -530.3, -90.2    -639.5, -115.7
Violations after iteration 0        143,368          144,300
Violations after iteration 10       not run          1,286
Routed, SS WNS and TNS              not run          -1579.3, -16,304
Routed, SS and FF hold              not run          -154.1, -137.2
==================================  ===============  ===============

The worst placed path now runs from the read scheduler's ``r2_row_q`` to
its ``ahead_q`` through a serial chain of about thirty repair buffers that
fan the row address out to the row length and last-flag tables
(-1049.8 ps), and the routed worst path is again the packer's lane owner
fan-out (``u_packer.lane_owner[32]`` into ``u_packer.g_p1[10].word_n_q[60]``,
-1579.3 ps). The clock stage's one round of setup repair took 903 s on
thirteen threads, against 3,140 s on six in run 041, and hold repair
stopped at the buffer cap again (RSZ-0060) with 21,549 hold buffers, 3.7%
of the cell area.

The global route overflows nearly twice as much as that of run 041, most of
it on M6 again:

::

   M2             1573471        890041           56.57%             2 /  0 / 191
   M4             2353308       1381079           58.69%             5 /  0 / 348
   M6             1928070        931157           48.29%             5 /  0 / 1215
   Total         12230141       6009999           49.14%            14 / 10 / 1912

Detailed routing on thirteen threads took 1 hour 50 minutes and peaked at
38.7 GB. It ended with every net routed:

=========  ==========  ==========
Iteration  Run 040     Run 043
=========  ==========  ==========
0          121,356     144,300
1          40,072      53,219
2          37,840      53,862
3          5,422       10,627
4          1,853       5,549
5          1,175       3,924
6          807         3,081
7          738         2,484
8          593         2,174
9          521         1,845
10         303         1,286
=========  ==========  ==========

Of the 1,286 violations, 469 are end-of-line keep-outs, 410 shorts, 181
metal spacings, 106 end-of-line spacings, 96 cut spacings, 13 rechecks and
11 cut shorts. 686 lie at x 40 to 100 um and 460 at x 200 to 240 um, in and
beside the channels between the data macro columns, where the read data
leave southwards on M5 and M6 (the first shorts are between
``u_buffer.u_data_b1_q1.rdata`` nets on M5 and M6 at x 79 um).

The final stage extracts the routed design and times it, and the GDS was
written:

::

   final: 227348 cells, 42357.2 um2, SLVT 13.0%
   final: SS wns -1579.3 tns -16304378.7 hold -154.1, FF wns -989.2 tns -2318266.1 hold -137.2
   def2gds: /var/cache/apapane-build/run043/final.gds written, 226 cells, 24 via cells

The two netlists differ by a few gates. The larger overflow and the worse
routed slack come with a different placement of the channels' logic, and
were not traced further.

Checks
======

On the placed database the CI checks pass (constraints, endpoints, macros,
supplies, utilization, region density, macro places and keep-outs, pin
sides, 32 scan chains of 1,014 to 1,513 flops, routing layers), and
``signoff run --early`` passes ``lock``, ``placement``, ``exceptions``,
``constrained`` and ``sdc``. After detailed placement the flow's region
report reads the descriptor region at 67.4%. Sign-off ``size`` reads
1.6956e+05 cells with buffers and ties aside (open, against 150,000). The
hand-off views were written from the final database (LEF, Liberty at SS
and FF, each corner in a session of its own, netlist, SPEF and the SDC of
both modes). The own checks on its final netlist and database give:

=====================  ==============================================  =======
Check                  Result                                          Verdict
=====================  ==============================================  =======
Scan shift             32 chains, 47,555 flops                         pass
Four-state reset       ``in_ready``, ``pcs_valid``, ``fab_out_valid``  pass
                       and ``reg_ack`` known after reset, on the
                       synthesized netlist
Hold buffers           21,549 buffers, 3.71% of the cell area          pass
SLVT share             29,638 of 227,348 cells, 13.04%                 pass
Clocks at SS           latest 532.9 ps, skew 202.5 ps, 8,899           fail
                       unscheduled registers outside the window, four
                       macros over 10 ps off their listed offsets
Clocks at FF           latest 376.1 ps, skew 161.4 ps, 3,649           fail
                       unscheduled registers outside the window,
                       offsets as listed
=====================  ==============================================  =======

The latest arrival is at the packer's row slots
(``u_packer.g_slot[19].data_n_q[346]``), and the worst macro is descriptor
macro 1, 93.5 ps from the mean against 46.0 ps listed (all within 100 ps).

A partial sign-off run on its GDS (``signoff run --only lvs,drc -D
flow=build/run043``) reads 191 shorts in ``lvs`` (56 on run 040), VDD and
VSS to signal nets among them, and the other six items pass.
The kit's deck on the 190 windows of 950 that it drew breaks 8 of the 11
judged rules with 36 markers (20 of ``M4.S.2``, 4 each of ``M4.AUX.3`` and
``M5.S.2``, 2 each of ``M4.S.1``, ``M6.S.2`` and ``V3.S.2``, 1 each of
``V3.S.1`` and ``V4.S.1-2-3``), at x 202 to 223 um, y 35 to 51 um, at the
west edge (x 12.9 um) and at x 79 um, where detailed routing left its
violations.

Not Run
=======

No full sign-off run has read this layout, so ``slack``, ``clocks``,
``electrical``, ``ir``, ``routing``, ``antenna``, ``gatesim``, ``equiv``
and the other checks of the finished design were not run on it; they stay
open on their rows in ``signoff/pending`` with the figures of run 039. No
ECO ran on the routed database.
