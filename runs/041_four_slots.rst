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
==================================  ===============  ===============

The worst placed path again runs from the packer's lane owner register
(``u_packer.lane_owner[32]``) into a P1 word register, -1015.8 ps. After
detailed placement the flow's region report reads the descriptor region at
65.4% and the core band at 60.3%, over the 60% that the global placement
check holds (48.0% utilization, every region under 60% there).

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

When this record was written the clock stage was in its first round of
setup repair (before repair: SS WNS -1518.4 ps, hold -79.6 ps; FF hold
-77.6 ps; clk_core latency 314.5 to 454.6 ps at SS, skew 140.2 ps), and
global routing, detailed routing, the GDS, the views and the own checks of
the final netlist had not run. No sign-off run has read this layout.
