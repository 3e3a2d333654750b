=============================
Run 041: Layout of Four Slots
=============================

Run 041 takes the RTL of commit 4f43919 from synthesis through the flow and
stage settings of run 040 (six threads through global routing, thirteen for
detailed routing and the final stage), in an empty build folder, on the die
of commit b87af5b. Its RTL adds these mends to that of run 040:

* At eight lanes a region with an odd ``ROWS`` above 1 leaves its last row
  unused, so no wrap of the region puts a read and a write of the port on
  one bank (commit 93e4273, Interface Specification, section 7.1).
* Each port number has four row slots instead of three (commit 66a3ac6,
  Block Specification, section 3.4).
* ``start_due`` predicts a lone terminate through up to three frame ends
  held, and a port at a first row with a key of at most 8 ranks in class 1
  (commits a12ceef, d40c102, a8455ae and 4b72c13, section 3.7).
* After the read of a complete frame's last row, the open frame behind it
  is no longer started by the registered ``region_full`` (commit 4f43919,
  design review case Y1).

A first start of the run on the RTL of commit 8899483 was stopped in its
clock stage when the review found case Y1, and was started again on commit
4f43919 from synthesis.

Die
===

The fourth slot adds 8,320 flops. The synthesized cell area rose from
25,940 to 29,886 um2, which put the old die of 351.162 x 234.090 um at
53.3% utilization against the 48% +/- 2 of the floorplan target. The die is
solved from the new area as at the RTL freeze, 370.170 x 246.780 um, and
the descriptor macros keep the phase of the M6 straps at which two straps
of each rail cross them:

::

   floorplan: die 370.170 x 246.780 um, cells 29921.0 um2, macros 12624.4 um2, utilization 48.0%
   scan: 47555 flops swapped for SDFH

The early drop check (``make ir``) stops with PSM-0069 on this die as on
the old one, so the grid was not judged before routing.

Figures
=======

The figures of each stage are compared with run 040 below.

==================================  ===============  ===============
Figure                              Run 040          Run 041
==================================  ===============  ===============
Cells synthesized                   171,467          191,929
Scan flops                          39,227           47,555
Detailed placement, SS WNS and TNS  -1004.9, -4,680  -1015.8, -5,021
Clock stage, SS WNS and hold        -632.6, -51.6    -910.1, -52.8
Clock stage, FF WNS and hold        -162.2, -59.1    -360.4, -66.0
Cells after the clock stage         200,489          227,536
Overflow after 5 rounds             812              1,035
Wire length at global route         3,515,254 um     4,041,634 um
Global route, SS WNS and hold       -831.0, -57.6    -1153.6, -68.0
Global route, FF WNS and hold       -357.2, -73.9    -530.3, -90.2
==================================  ===============  ===============

The worst placed path again runs from the packer's lane owner register
(``u_packer.lane_owner[32]``) into a P1 word register, -1015.8 ps. After
detailed placement the flow's region report reads the descriptor region at
65.4% and the core band at 60.3%, over the 60% that the global placement
check holds (48.0% utilization, every region under 60% there).

The clock stage's one round of setup repair on the worst 1% of the failing
endpoints took 3,140 s, where the flow's comment expects about six minutes,
and took SS WNS from -1518.4 to -913.3 ps; no second round started within
the ten-minute budget. Hold repair stopped at the buffer cap (RSZ-0060) with
21,566 hold buffers, 3.7% of the cell area. The global route overflow lies
mostly on M6 again:

::

   M2             1573455        895939           56.94%             3 /  0 / 61
   M4             2353308       1401461           59.55%             2 /  0 / 77
   M6             1928070        952476           49.40%             3 /  0 / 855
   Total         12230125       6010038           49.14%             9 /  7 / 1035

The larger netlist and die give 15% more wire and 27% more overflow than
run 040, and the clock stage ends 278 ps worse at SS. The picture
(``041_four_slots.png``) is of the globally routed database, with cells
only.

Checks
======

On the placed database the CI checks pass (constraints, endpoints, macros,
supplies, utilization, region density, macro places and keep-outs, pin
sides, 32 scan chains of 1,014 to 1,513 flops, routing layers), and
``signoff run --early`` passes ``placement``, ``exceptions``,
``constrained`` and ``sdc``. The four-state reset simulation passes on the
synthesized netlist.

Not Run
=======

The run was stopped after the first iteration of detailed routing, about
3.3 hours after synthesis, because the remaining iterations (1 hour 37
minutes for all of them in run 040), the final stage and the views would
have run past the end of the working session. Iteration 0 left 143,368
violations, against 121,356 in run 040. Detailed routing, the GDS, the views and the own checks of
the final netlist (scan shift, hold buffers, SLVT, clocks) did not run, and
no sign-off run has read this layout. The next run rebuilds it from these
settings; the stage figures above are those of its global route.
