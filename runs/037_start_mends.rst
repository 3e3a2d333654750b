==============================
Run 037: Layout of Start Mends
==============================

Run 037 takes the RTL of commit 46cd5dc from synthesis through the flow of
run 035 (commit ae86a61 with the same stage settings, six threads through
global routing, thirteen for detailed routing). The RTL adds two mends to
that of run 035, both in the packer's completion of a lone terminate's
lane pair:

- At eight lanes a frame that completes the previous frame's lone
  terminate waits until its last row or its first two rows are held
  (commit 4be99b3). Such a frame skips the start rule, so it began with no
  spare row and the first read lost at an odd-region wrap ran all eight
  lanes dry (``oddrows`` seeds 12, 43 and 76).
- A frame that began that way and ends in the next window with its own
  lone terminate has its owed idle columns deleted at once when pending
  deletions cover them, or else its first kept idle column completes the
  pair (commit 46cd5dc). At floor 0 with a deletion pending nothing
  completed the pair before, and the lane missed a cycle (the short frames
  of ``frameends``, ``banks`` seeds 10, 12 and 86).

The mends add 726 cells to the synthesized netlist (171,274 against
170,548), which takes it to 151,100 cells without buffers and ties,
against the 150,000 of sign-off ``size``.

Figures
=======

The figures through global routing are compared with run 035 below.

==================================  ===============  ===============
Figure                              Run 035          Run 037
==================================  ===============  ===============
Cells synthesized                   170,548          171,274
Detailed placement, SS WNS and TNS  -782.7, -6,574   -921.4, -4,242
Clock stage, SS WNS and hold        -745.6, -58.8    -749.8, -59.6
Clock stage, FF WNS and hold        -195.3, -58.3    -196.0, -58.5
Cells after the clock stage         198,990          200,551
Clock stage skew at SS              111.3 ps         92.8 ps
Overflow after 5 rounds             1,359            1,165
Wire length at global route         3,552,920 um     3,588,164 um
Global route, SS WNS and hold       -1019.1, -128.6  -1037.3, -131.1
Global route, FF WNS and hold       -502.3, -129.0   -563.6, -139.1
==================================  ===============  ===============

The worst placed path of run 037 is new. It runs from the crossing reset
copy of the clock domain's half of the register port (``u_sync_xrst``)
through a serial chain of 30 repair buffers to the configuration load
enables:

::

   Startpoint: u_reg.u_core.u_sync_xrst.q$_SDFF_PN0_
   Endpoint: u_reg.u_core.up_cfg[186]$_DFFE_PP_
                            -921.4   slack (VIOLATED)

Timing repair at the clock stage takes it out, and the worst path there
is again in the packer (``plan_release_q`` of port 3). The overflow lies
mostly on M6 (707), M2 (211) and M4 (208):

::

   M2             1412967        797474           56.44%             4 /  0 / 211
   M4             2085206       1229512           58.96%             2 /  0 / 208
   M6             1732253        854847           49.35%             3 /  0 / 707
   Total         10911795       5350934           49.04%            12 /  7 / 1165

Detailed routing on thirteen threads was stopped twice by the kernel's
out-of-memory handler in its first iteration, at 25 to 29 GB, while the
sign-off run 036 held about 20 GB of the machine's 47 GB. Started again
once run 036 had ended, it took 1 hour 29 minutes after pin access, peaked
at 37.0 GB as in run 035, and ended with every net routed:

=========  ==========  ==========
Iteration  Run 035     Run 037
=========  ==========  ==========
0          120,825     132,864
1          39,410      49,958
2          38,268      49,983
3          5,592       8,996
4          2,392       4,045
5          1,611       2,513
6          1,419       1,718
7          1,213       1,382
8          1,079       995
9          966         835
10         589         377
=========  ==========  ==========

The final stage extracts the routed design and times it, and the GDS was
written:

::

   final: 200551 cells, 36142.0 um2, SLVT 13.8%
   final: SS wns -1461.9 tns -12487768.8 hold -127.9, FF wns -955.2 tns -2347496.3 hold -150.5

Against run 035 (-1301.9 ps and -14,085 ns at SS, -137.3 ps of hold)
the worst setup path is 160 ps worse and the total 1,597 ns better. The
worst path is again the lane owner fan-out (``u_packer.lane_owner[32]``
into ``u_packer.g_p1[3].word_n_q[63]``).

The checks of CI pass on its placement: ``signoff run --early`` (lock,
placement, exceptions, constrained and sdc), the flow checks (4 of 4) and
the target checks (7 of 7, 48.3% utilization). The four-state reset
simulation passes on its synthesized netlist.

Not Run
=======

No sign-off run has read run 037, and its hand-off views and own checks
(``make checks``) were not run. Its final database, GDS and netlists are
the input of the next sign-off run.
