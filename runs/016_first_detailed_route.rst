=================================
Run 016: First Detailed Route Try
=================================

Run 016 took the RTL of commit 96c57e4 with the flow of commit 93337d1
through placement, the clock stage and global routing, and started detailed
routing, on twelve threads. The placement used the through-bus regions of
run 015, so its figures after detailed placement are those of run 015.

The clock stage built the tree with 2,016 clock-gate copies (2,058 gates)
and ran one round of setup repair (ten minutes) and hold repair:

::

   cts: SS insertion 333.8 to 417.7 ps, mean 366.6, skew 83.8
   cts: FF insertion 216.2 to 280.0 ps, skew 63.8
   cts: before repair SS wns -1049.1 hold -82.6, FF wns -369.3 hold -64.2
   cts: 257,361 cells, 37,488.6 um2, SLVT 27.4%, 15,109 hold buffers (1,101.4 um2)
   cts: SS wns -857.5 tns -1697 ns hold -53.3, FF wns -160.1 hold -48.8

``make check-clocks`` on the clock database read 416.3 ps of latest SS
insertion (at ``u_buffer.data_n_q[365]``) and 84.0 ps of skew, both over
their limits, and passed at FF (215.1 to 276.1 ps, 61.0 ps of skew) and on
the offset schedule.

Global routing, five rounds of rip-up with overflow allowed, took about 55
minutes and left far more overflow than the trial route of run 013 on the
placed design (278,694):

======  =============  ========
Layer   Usage          Overflow
======  =============  ========
M2      80.1%          194,576
M3                     45,765
M4      80.0%          184,897
M5                     28,959
M6                     111,067
M7                     14,692
Total   70.1%          579,956
======  =============  ========

With global-route parasitics, SS read -1298.6 ps (TNS -7513 ns) and hold
-127.8 ps, FF -722.1 ps and hold -138.5 ps. No antenna violation was
found. The congestion report holds only its first 20,000 markers.

Detailed routing first stopped at once, because the router now refuses its
own layer options (DRT-0509), and the layers are since set by
``set_routing_layers``. Its second start spent about 20 minutes on pin
access, and its first iteration reached 20% after 33 minutes with 377,850
violations and 30 GB of memory, which projects to nearly three hours for
that iteration alone. The run was cut off before it ended, so no routed
database, DRC count, GDS or sign-off result came from it.

The growth from 278,694 to 579,956 overflow comes with the tree, about
2,000 gate copies, the setup repair's buffers and 15,109 hold buffers, all
placed into a design whose horizontal layers were already 80% used. The
flow was then set to stop detailed routing after its first iteration,
since repair iterations cannot converge on this overflow. The setting
passed 1 as the router's last iteration, which counts from 0, so run 017
went on into a second iteration; the flow now passes 0
(``DR_END_ITERATION``).
