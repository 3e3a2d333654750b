=============================
Run 038: Layout of Wrap Drain
=============================

Run 038 takes the RTL of commit 54290b8 from synthesis through the flow and
stage settings of run 037 (six threads through global routing, thirteen for
detailed routing and the final stage), in an empty build folder. Its RTL
adds one mend to that of run 037. At eight lanes ``in_ready[0]`` falls for
one cycle after a beat is stored while the write hold loads, so that the
held write is done in the free cycle and a wrap of an odd region no longer
costs the port a read (commit c8bbcd3, Block Specification, section 3.2).
Without it, the hold stayed full while the MAC offered a beat in every
cycle, and every later wrap forced the held beat onto the bank that the
read needed, so cut-through frames longer than an odd region ran all
eight lanes dry.

The netlist holds 170,745 cells, 529 fewer than that of run 037, and
150,635 with buffers and ties aside, against the 150,000 of sign-off
``size``.

Figures
=======

The figures through global routing are compared with run 037 below.

==================================  ===============  ===============
Figure                              Run 037          Run 038
==================================  ===============  ===============
Cells synthesized                   171,274          170,745
Detailed placement, SS WNS and TNS  -921.4, -4,242   -997.3, -5,652
Clock stage, SS WNS and hold        -749.8, -59.6    -935.9, -71.1
Clock stage, FF WNS and hold        -196.0, -58.5    -356.5, -60.6
Cells after the clock stage         200,551          199,801
Clock stage skew at SS              92.8 ps          108.2 ps
Overflow after 5 rounds             1,165            1,392
Wire length at global route         3,588,164 um     3,543,084 um
Global route, SS WNS and hold       -1037.3, -131.1  -1233.0, -117.5
Global route, FF WNS and hold       -563.6, -139.1   -688.7, -121.5
==================================  ===============  ===============

The worst placed path is again the fan-out of the packer's lane owner
registers into the P1 word registers:

::

   Startpoint: u_packer.lane_owner[32]$_SDFF_PN0_
   Endpoint: u_packer.g_p1[1].word_n_q[42]$_DFF_P_
                               -997.3   slack (VIOLATED)

After the clock stage's setup repair the worst path runs from port 0's
word count into the read scheduler's ``ahead_q`` registers, and at global
routing it is the lane owner fan-out again (``u_packer.g_p1[14].word_n_q[40]``,
-1233.0 ps). The change of the RTL is a few gates in the ingress, far from
these paths, so the difference from run 037 comes from a different global
placement of a nearly equal netlist. The clock stage's hold repair reached
its cap of 10% new buffers (RSZ-0060) with 18,967 buffers, as its comment
in the flow allows, and left -71.1 ps. The overflow lies mostly on M6
(840), M4 (247) and M2 (222):

::

   M2             1413076        776812           54.97%             5 /  0 / 222
   M4             2085206       1202714           57.68%             4 /  0 / 247
   M6             1732253        866457           50.02%             4 /  0 / 840
   Total         10911904       5283022           48.42%            14 /  7 / 1392

The region density report after detailed placement puts the descriptor
macro region at 61.1%, over the 60% of the floorplan, while the target
check on the globally placed database reads 44.1% there and passes.

Detailed routing on thirteen threads took 1 hour 38 minutes, peaked at
37.1 GB and ended with every net routed, but with nearly three times the
violations of run 037:

=========  ==========  ==========
Iteration  Run 037     Run 038
=========  ==========  ==========
0          132,864     129,839
1          49,958      46,738
2          49,983      43,776
3          8,996       8,257
4          4,045       4,151
5          2,513       3,034
6          1,718       2,286
7          1,382       2,045
8          995         1,828
9          835         1,652
10         377         1,084
=========  ==========  ==========

Of the 1,084 violations, 606 lie at x 10 to 20 um, most of them at y 100
to 140 um beside the through-bus input pins on the west edge, where every
routed run since run 030 has left its largest cluster, and 173 at x 90 to
100 um. By kind they are 454 end-of-line keep-outs, 264 shorts, 139 metal
spacings, 106 end-of-line spacings, 78 cut spacings and 11 cut shorts, on
M4 (332), M2 (250) and M3 (201) above all.

The final stage extracts the routed design and times it, and the GDS was
written:

::

   final: 199801 cells, 35990.6 um2, SLVT 13.6%
   final: SS wns -1521.1 tns -12546320.2 hold -130.8, FF wns -950.0 tns -1841528.3 hold -134.0

Against run 037 (-1461.9 ps and -12,488 ns at SS, -127.9 ps of hold) the
worst setup path is 59 ps worse, on the same lane owner fan-out
(``u_packer.lane_owner[32]`` into ``u_packer.g_p1[1].word_n_q[42]``).

The checks of CI pass on its placement: ``signoff run --early`` (lock,
placement, exceptions, constrained and sdc), the flow checks (4 of 4) and
the target checks (7 of 7, 48.3% utilization). The four-state reset
simulation passes on its synthesized netlist, and sign-off ``size`` reads
150,635 cells with buffers and ties aside.

The hand-off views were written from the final database (LEF, Liberty at
SS and FF, each corner in a session of its own, netlist, SPEF and the SDC of
both modes). The own checks (``make checks``) on its final netlist and
database give:

=====================  ==============================================  =======
Check                  Result                                          Verdict
=====================  ==============================================  =======
Scan shift             32 chains, 39,221 flops                         pass
Four-state reset       ``in_ready``, ``pcs_valid``, ``fab_out_valid``  pass
                       and ``reg_ack`` known after reset
Hold buffers           18,967 buffers, 3.84% of the cell area          pass
SLVT share             27,094 of 199,801 cells, 13.56%                 pass
Clocks at SS           319.2 to 512.5 ps, skew 193.3 ps, eight macros  fail
                       more than 10 ps off their listed offsets
Clocks at FF           210.2 to 370.7 ps, skew 160.5 ps, offsets as    fail
                       listed
=====================  ==============================================  =======

The routed tree adds about 80 ps at the late end, at the buffer's R3 data
registers (``u_buffer.data_n_q[54]``), as in run 035 (323.7 to 526.0 ps,
skew 202.4 ps).

Not Run
=======

No sign-off run has read run 038. Its final database, GDS, netlists and
views are the input of the next sign-off run (about five hours). The
larger count of routing violations than in run 037 was not traced beyond
its location, and no repair of the routed database was tried.
