==================================
Run 021: Routability Placement
==================================

Run 021 takes the netlist of commit 0fa2a99 (168,538 cells, byte for byte
that of run 020) through placement, the clock stage and global routing
with the placement of commit 8983fd3. Global placement and detailed
placement ran on five threads, the clock stage on ten and global routing
on fourteen.

Cause
=====

The global route of run 020 kept 190,532 overflow after five rounds. Its
trial route of the placed design put most of the markers on M2 and M4 in
the standard-cell area, where the placer had packed the core band and the
bottom of the macro field to its 60% target while the north corners stayed
empty. Horizontal layers carried the demand (M2 71%, M4 69%, M6 57% of
their capacity in the trial), the vertical ones far less (M3 47%, M5 31%,
M7 14%).

Placement Trials
================

Each variant was placed from the same scan database and judged by ``make
route-estimate ESTIMATE_ITERATIONS=0``, a global route without rip-up
rounds. The figures without rip-up are higher than those after five rounds
and serve to compare the variants with each other. WNS is at SS in
``func`` after detailed placement, with ideal clocks. The table lists the
variants in the order in which they were run.

=================================================  ========  =======  ==========
Variant                                            Overflow  Demand   WNS (ps)
=================================================  ========  =======  ==========
Run 020: density 0.60, no keep-out                 436,515   49.95%   -867.1
Keep-out of 6 um at the pin edges                  384,626   49.18%   -888.2
Pin edges toward the centre, no keep-out           472,953   49.22%   -
Pin edges toward the centre, keep-out              401,875   49.36%   -
Keep-out, routability mode at 0.60                 311,507   52.14%   -
Keep-out, density 0.55                             244,192   50.98%   -944.3
Keep-out, density 0.52                             307,047   54.53%   -
Keep-out, density 0.55, routability mode           205,133   53.04%   -944.5
Same, pin edges toward the centre                  224,444   53.56%   -
=================================================  ========  =======  ==========

The columns of data macros face each other across the two channels, as
planned. Turning columns 1 and 2 so that their pin edges face the centre
of the field halves the pins in each channel, but made each trial worse
(472,953 against 436,515, and 224,444 against 205,133), so the planned
orientation stays. A density of 0.52 spreads the logic so far that the
added wire outweighs the room gained. The placement now keeps a 6 um
keep-out at each pin edge and places at 0.55 in the routability mode,
which inflates cells where its own estimate overflows:

.. image:: 021_routability_placement.png

The logic now covers the whole core, the north corners too. Every region
is under 60% after detailed placement, the descriptor region at 55.8%
against 66.5% in run 020:

::

   report: worst slack max -944.5, tns max -1309387.1
   report: descriptor path                       511.6   slack (MET)
   report: regions over 60%: none

The output ``fab_out_valid`` meets its budget after placement (+82.5 ps
with ideal clocks, -130.9 ps in run 020).

Results
=======

The table compares run 021 with run 020 at SS in ``func``.

==================================  ===============  ===============
Figure                              Run 020          Run 021
==================================  ===============  ===============
Trial route of the placed design    436,515          205,133
WNS after placement (ps)            -867.1           -944.5
TNS after placement (ns)            -1,099           -1,309
Highest region density              66.5%            55.8%
Cells after the clock stage         204,176          206,511
WNS, hold after the clock stage     -601.4, -80.5    -742.9, -98.8
SS latency and skew (ps)            325.7 to 452.4,  305.3 to 422.8,
                                    126.7            117.5
Overflow after 5 rounds             190,532          93,302
Demand of M2 to M7                  64.7%            64.8%
WNS, hold at global route           -919.1, -177.2   -1028.9, -167.9
==================================  ===============  ===============

The clock stage ends with hold buffers at 3.4% of the cell area and SLVT
at 19.2% of the cells. Global routing ends with the overflow spread over
all horizontal layers:

::

   M2             1414827       1015554           71.78%             7 /  1 / 27763
   M4             2085208       1619904           77.69%             9 /  1 / 31512
   M6             1732253       1310146           75.63%             7 /  1 / 25363
   Total         10915018       7077659           64.84%            26 / 22 / 93302

Most of what is left lies west of the centre, between macro column 1 and
the middle of the die, from the bottom of the macro field to the south
edge. The nets named there are the slot heads that feed the window
datapath (``u_packer.port_head``), its current and next words, the lane
data and the repair and hold buffers on them, and the through bus where it
crosses the field. This is the wire of the packer's datapath, which a
placement setting does not remove.

Timing
======

The worst placed path runs from a lane owner register to a P1 word
register (``u_packer.lane_owner[52]`` to ``u_packer.g_p1[8].word_n_q[19]``,
1742.5 ps against 798.0 ps required). The first 930 ps after the flop's
output are the buffer tree and long-wire repeaters that fan the 64 owner
bits out to the 16 word positions, 257 ps are seven repeaters on one long
wire, and the path holds only eight logic gates. The spread placement lengthens such
wires, which accounts for the slack lost against run 020.

At global route ``fab_out_valid`` misses by 137.0 ps. The path shows the
inverter after its flop placed at the die centre (x 187.8 um), with three
repair buffers before it, and a repeater on the way back to the AND gate
at the pin. The inverter was in no strip, and its input net also reaches a
scan input elsewhere. Commit 9e16ec4 moves every cell that drives only the
stage and the pin into the strip, with its repair buffers, which placed
the inverter beside its flop (x 341.7 um) in a repeat of detailed
placement.

Hold after the clock stage misses by 98.8 ps at the ingress registers
(``u_ingress.i1_data_q``), whose clock arrives about 100 ps after the mean
that their input budget counts from. Repair added 16,251 buffers and
stopped with RSZ-0064 after one pass, at -109.6 ps with its 10 ps margin.

Not Run
=======

Detailed routing was not started, since the route still overflows and the
clock path misses by about 1 ns. So run 021 has no routed database, GDS or
sign-off run of its own.
