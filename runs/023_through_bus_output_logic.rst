=================================
Run 023: Through-Bus Output Logic
=================================

Run 023 repeats the detailed placement, the clock stage and global routing
of run 021 from the same global placement, with the detailed placement of
commit 9e16ec4. The RTL is that of commit 0fa2a99.

Cause and Fix
=============

At global route in run 021 ``fab_out_valid`` missed its 450 ps budget by
137.0 ps. Its path ran from the flop in the east strip to an inverter at
the die centre (x 187.8 um) and back to the AND gate at the pin, because
the inverter was in no strip and its input net also reached a scan input
elsewhere. Commit 9e16ec4 moves every cell that drives only its stage and
the output pin into the stage's strip, before and after electrical repair:

::

   detail_place: 1159 cells of the east through-bus stage held in 10.4 x 117.2 um
   detail_place: 3 repair buffers joined the east through-bus stage

Results
=======

The table compares run 023 with run 021 at SS in ``func``.

==================================  ===============  ===============
Figure                              Run 021          Run 023
==================================  ===============  ===============
WNS after placement (ps)            -944.5           -944.5
Cells after the clock stage         206,511          206,497
WNS, hold after the clock stage     -742.9, -98.8    -742.9, -99.4
Overflow after 5 rounds             93,302           93,803
WNS, hold at global route           -1028.9, -167.9  -1009.1, -158.3
Worst ``clk_fab`` setup at GR       -137.0           -34.4
==================================  ===============  ===============

``fab_out_valid`` now arrives at 859.7 ps and is no longer among the
worst ``clk_fab`` endpoints. What misses now is the enable of the east
stage's clock gates, which ``u_bus.west_valid`` drives across the die in
one cycle through a weak flop output (389 ps of slew on 30 fF) and three
repeaters:

::

   u_bus.u_gate_east.u_icg_copy31/ENA (ICGx4_ASAP7_75t_L) 1218.81 1253.23  -34.42 (VIOLATED)

Global routing skips timing repair while overflow is allowed, so this
path has had no repair since the clock stage.

Not Run
=======

Detailed routing, for the reasons of run 021.
