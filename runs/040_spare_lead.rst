=============================
Run 040: Layout of Spare Lead
=============================

Run 040 takes the RTL of commit a72877a from synthesis through the flow and
stage settings of runs 037 and 038 (six threads through global routing,
thirteen for detailed routing and the final stage), in an empty build
folder. Its RTL adds three mends to that of run 038:

* At eight lanes the ingress refuses a beat with room for the write hold's
  drain only while the scheduler reports a spare lead (``lead_spare``), and
  at most once in six cycles (commit 49a9514, Block Specification, section
  3.2). The drain of run 038, taken at every load of the hold, ended
  cut-through frames that fit their region in underruns (run ``readygap``).
* A disabled port completes a lone terminate's lane pair with a waiting
  idle column in the same window (commit 49a9514, run ``mixed,drainpair``).
* At gap floor 0 ``start_due`` counts the owed idle columns that pending
  deletions remove (commit 1c8d906, Block Specification, section 3.7).

The netlist holds 171,467 cells, 722 more than that of run 038, and
1.5117e+05 with buffers and ties aside as sign-off ``size`` reads it,
against its 150,000. The scan stage swaps 39,227 flops, six more than in
run 038 (``lead_spare`` and the five-cycle spacing).

Figures
=======

The figures of each stage are compared with run 038 below.

==================================  ===============  ===============
Figure                              Run 038          Run 040
==================================  ===============  ===============
Cells synthesized                   170,745          171,467
Detailed placement, SS WNS and TNS  -997.3, -5,652   -1004.9, -4,680
Clock stage, SS WNS and hold        -935.9, -71.1    -632.6, -51.6
Clock stage, FF WNS and hold        -356.5, -60.6    -162.2, -59.1
Cells after the clock stage         199,801          200,489
Clock stage skew at SS              108.2 ps         106.2 ps
Overflow after 5 rounds             1,392            812
Wire length at global route         3,543,084 um     3,515,254 um
Global route, SS WNS and hold       -1233.0, -117.5  -831.0, -57.6
Global route, FF WNS and hold       -688.7, -121.5   -357.2, -73.9
Violations after iteration 10       1,084            303
Routed, SS WNS and TNS              -1521.1, -12546  -1136.4, -10698
Routed, SS and FF hold              -130.8, -134.0   -84.5, -99.3
==================================  ===============  ===============

The worst placed path runs from port 0's current-row count into the P1
word registers (``u_packer.g_p1[0].word_n_q[26]``, -1004.9 ps), and the
read scheduler's ``ahead_q`` follows at -914.2 ps. The new ``lead_spare``
register is reached from the same count through the packer's
``words_taken`` sum and misses by 602.5 ps at placement:

::

   Startpoint: u_packer.g_port[0].u_port.cur_q[0]$_SDFFE_PP0P_
   Endpoint: u_scheduler.lead_spare$_SDFF_PP0_
                                     -602.5   slack (VIOLATED)

The refusal term itself (``u_ingress.drain_recent_q[0]``) meets by
28.2 ps. The global route overflow lies mostly on M6 (565), M4 (114) and
M2 (98):

::

   M2             1412781        775066           54.86%             4 /  0 / 98
   M4             2085206       1188344           56.99%             3 /  0 / 114
   M6             1732253        869607           50.20%             4 /  0 / 565
   Total         10911609       5237785           48.00%            12 /  6 / 812

Detailed routing on thirteen threads took 1 hour 37 minutes and peaked
at 36.2 GB. It ended with every net routed and fewer violations than
any routed run since run 030:

=========  ==========  ==========
Iteration  Run 038     Run 040
=========  ==========  ==========
0          129,839     121,356
1          46,738      40,072
2          43,776      37,840
3          8,257       5,422
4          4,151       1,853
5          3,034       1,175
6          2,286       807
7          2,045       738
8          1,828       593
9          1,652       521
10         1,084       303
=========  ==========  ==========

Of the 303 violations, 110 lie at x 10 to 20 um beside the through-bus
input pins on the west edge, and about 150 at x 210 to 250 um. By kind
they are 99 shorts, 93 end-of-line keep-outs, 40 metal spacings, 37
rechecks, 19 end-of-line spacings, 13 cut spacings and 2 cut shorts.

The final stage extracts the routed design and times it, and the GDS was
written:

::

   final: 200489 cells, 36095.5 um2, SLVT 13.3%
   final: SS wns -1136.4 tns -10697509.4 hold -84.5, FF wns -625.4 tns -1681474.8 hold -99.3

The worst setup path is again the packer's lane owner fan-out
(``u_packer.lane_owner[32]`` into ``u_packer.g_p1[3].word_n_q[1]``). The
RTL change is a few gates, so the better figures of every stage come from
a different placement of a nearly equal netlist, as the worse ones of run
038 did.

Checks
======

``signoff run --early`` on the placed database passes (lock, placement,
exceptions, constrained and sdc), the target checks pass (48.4%
utilization, every region under 60%), and sign-off ``size`` reads
1.5117e+05 cells with buffers and ties aside. The hand-off views were
written from the final database (LEF, Liberty at SS and FF, each corner in
a session of its own, netlist, SPEF and the SDC of both modes). The own
checks (``make checks``) on its final netlist and database give:

=====================  ==============================================  =======
Check                  Result                                          Verdict
=====================  ==============================================  =======
Scan shift             32 chains, 39,227 flops                         pass
Four-state reset       ``in_ready``, ``pcs_valid``, ``fab_out_valid``  pass
                       and ``reg_ack`` known after reset
Hold buffers           19,030 buffers, 3.84% of the cell area          pass
SLVT share             26,581 of 200,489 cells, 13.26%                 pass
Clocks at SS           latest 507.2 ps, skew 175.2 ps, 2,630           fail
                       unscheduled registers outside the window, four
                       macros more than 10 ps off their listed offsets
Clocks at FF           latest 352.2 ps, skew 128.8 ps, 192             fail
                       unscheduled registers outside the window,
                       offsets as listed
=====================  ==============================================  =======

The latest arrival is at the packer's row slots
(``u_packer.g_slot[3].data_n_q[937]``), and the worst macro is descriptor
macro 0, 41.5 ps from the mean against 14.4 ps listed (all within 100 ps).

A partial sign-off run on its GDS (``signoff run --only lvs,drc -D
flow=build/run040``, SIGNOFF PARTIAL) reads 56 shorts in ``lvs`` (148 in
run 039), and the kit's deck on the 173 windows that it drew breaks 3 of
the 10 judged rules with 6 markers, all at x 218 to 219 um, y 49 to 56 um
(``M4.AUX.3``, ``M5.S.2`` and ``V4.S.1-2-3``, 2 each), against 4 rules and
42 markers in run 039.

Not Run
=======

No full sign-off run has read run 040. Its final database, GDS, netlists and
views are the input of the next full sign-off run (about four hours, with
``-D flow=build/run040``). No repair of the routed database was tried, and
the ``lead_spare`` path was not restructured.
