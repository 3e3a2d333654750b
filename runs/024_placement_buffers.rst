==============================
Run 024: Placement Buffers
==============================

Run 024 takes the netlist of commit 0fa2a99 through placement, the clock
stage and global routing with commit ac13780, which takes the buffers of
synthesis out before global placement. Placement ran on five threads and
the clock stage and global routing on eight.

Cause and Fix
=============

The synthesized netlist holds 19,969 buffers, which the mapping put into
each net with many loads before any cell had a place. Global placement
then places those trees as they are, so the loads of a net are pulled
toward buffers that serve an arbitrary part of them. In run 022 a change
of 40 flops in the packer made every placement route about 30% worse, and
the worst of the newly failing paths ran through such buffer chains on
select nets that the change did not touch. ``place.tcl`` now removes every buffer before the first global
placement, and electrical repair in detailed placement buffers the nets
again from where their loads sit:

::

   [INFO RSZ-0026] Removed 19969 buffers.
   [INFO RSZ-0038] Inserted 26278 buffers in 4592 nets.

A repeat of the placement by the committed script gave the same global
placement as the trial (TNS -303,155.7 ns before repair in both).

Results
=======

The table compares run 024 with run 023, which has the same netlist and
settings with the buffers of synthesis kept, at SS in ``func``.

==================================  ===============  ===============
Figure                              Run 023          Run 024
==================================  ===============  ===============
Trial route of the placed design    204,723          135,392
Demand in the trial route           53.0%            45.3%
WNS after placement (ps)            -944.5           -918.3
TNS after placement (ns)            -1,309           -2,593
Highest region density              55.8%            67.8%
Cells after the clock stage         206,497          201,818
Cell area after the clock stage     34,565.3 um2     36,345.6 um2
SS latency and skew (ps)            305.3 to 422.8,  337.8 to 425.5,
                                    117.5            87.7
WNS, hold after the clock stage     -742.9, -99.4    -641.5, -77.8
Overflow after 5 rounds             93,803           16,101
Demand of M2 to M7                  64.9%            56.7%
WNS, hold at global route           -1009.1, -158.3  -888.8, -159.7
Worst ``clk_fab`` setup at GR       -34.4            -56.2
==================================  ===============  ===============

The trial route of run 023's placement was repeated on eight threads with
the detailed placement of commit 9e16ec4 (204,723), the 205,133 of run
021 having come from its earlier detailed placement script. Global
routing ends with every layer under 7,400:

::

   M2             1412767        830928           58.82%             5 /  1 / 1909
   M4             2085208       1334072           63.98%             6 /  0 / 4275
   M6             1732253       1063541           61.40%             6 /  1 / 7340
   Total         10912958       6189559           56.72%            19 / 17 / 16101

What is left lies at the pin edges of macro columns 2 and 3 and in the
channel between them, and less of it at columns 0 and 1. The placement
now packs the core band more tightly, and the descriptor region holds
67.8% after repair, over its 60% limit. The through-bus pins now spread
over about 40 um of each edge instead of 117 um, so each strip is
10.4 x 40.2 um (west) and 10.4 x 38.3 um (east). At FF the clock stage
ends at -80.8 ps of setup and -61.1 ps of hold.

.. image:: 024_placement_buffers.png

Not Run
=======

Detailed routing was not started, since 16,101 overflow remains and the
clock path misses by about 0.9 ns. No routed database, GDS or sign-off run
exists for this RTL yet.
