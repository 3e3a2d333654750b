==============================
Run 020: Shared Word Datapath
==============================

Run 020 takes the shared word datapath (Block Specification, sections 3.4
and 3.6) through placement, the clock stage and global routing. The RTL is
that of commit 9530e7b, whose synthesized netlist is byte for byte that of
commit 0fa2a99 (the later commit only writes a constant table differently).
The die follows the smaller area at 48.0% utilization, 351.162 x 234.090 um
against 365.742 x 243.810 um for commit 96c57e4.

Cause and Fix
=============

Run 019 found that even the global placement of commit 96c57e4 overflowed,
so the netlist had to lose wire. The shared datapath replaces each port's
funnel, next-row select and two rotators with one datapath over the 16 P1
positions, takes the slot shift selects from flops and gates the gearbox
staging words. The netlist falls from 220,540 to 168,538 cells, and the
sign-off count of logic cells from 198,640 to 148,557, within the 150,000
that the size check allows.

On the smaller die the through-bus regions no longer fell on whole rows,
and the legalizer found no site for a second-stage flop:

::

   [ERROR DPL-0017] cannot place instance u_bus.fab_out_data\[269\]$_DFF_P_.

The regions are now set on whole rows and sites. The pin placer spread each
through-bus edge over about 100 um (40 um in run 019), so each strip is
10.4 x 102 um.

Results
=======

The table compares run 020 with runs 015 to 019 on commit 96c57e4, at SS in
``func``. Trial routes have no rip-up rounds.

==================================  ===============  ===============
Figure                              96c57e4          0fa2a99
==================================  ===============  ===============
Synthesized cells                   220,540          168,538
Standard-cell area (um2)            28,914.6         25,611.3
WNS after placement (ps)            -929.3           -867.1
TNS after placement (ns)            -945             -1,099
Trial route of the placed design    797,598          436,515
Cells after the clock stage         257,361          204,176
WNS, hold after the clock stage     -857.5, -53.3    -601.4, -80.5
Overflow after 5 rounds             579,831          190,532
Demand of M2 to M7                  70.1%            64.7%
WNS, hold at global route           -1443.1, -131.9  -919.1, -177.2
==================================  ===============  ===============

The clock stage reports SS latency of 325.7 to 452.4 ps with 126.7 ps of
skew, SLVT at 19.1% of cells and hold buffers at 3.4% of the cell area:

::

   cts: SS wns -601.4 tns -2951454.7 hold -80.5, FF wns -60.9 tns -6030.7 hold -78.1
   M4             2085208       1488865           71.40%            10 /  2 / 48501
   Total         10914923       7066414           64.74%            31 / 27 / 190532

The worst placed paths end at the P1 word registers of the shared datapath
(``u_packer.g_p1[8].word_n_q``, -867.1 ps). The output ``fab_out_valid``
misses its budget by 130.9 ps after placement, because repair buffers on
the long net of its flop sit outside the east strip, and the descriptor
region holds 66.5%.

Most of the trial route's overflow lies at the M4 pin edges of the data
macros, which carry a pin on every track and face each other across the
two 22 um channels, on the write and read data nets and on repair buffers
there. A keep-out of 6 um at those edges, 1 um clear of the end caps, gave
384,950 in the same trial (49.2% demand), with ``make route-estimate
ESTIMATE_ITERATIONS=0 PIN_KEEPOUT=6``. It is not yet the default, since it
has not been through the clock stage and global routing.

Not Run
=======

Detailed routing was not started, since the route still overflows and one
iteration took three hours in run 018. So run 020 has no routed database,
no GDS and no sign-off run of its own.
