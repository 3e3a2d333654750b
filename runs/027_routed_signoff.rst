==========================
Run 027: Routed Sign-off
==========================

Run 027 runs sign-off in full on the final database, GDS and netlists of
run 026 (RTL of commit 0fa2a99, placement and clock stage of run 025, 22,055
violations left by detailed routing), together with the project's own
checks and the hand-off views on the same design. It also takes commit
cd17f57 through the clock stage and global routing, and tries a hold and
slew repair on the routed database.

Sign-off
========

``signoff run signoff/apapane_txp.toml --record -j 10`` (signoff 1.6d) was
started on the final database in ``build/flow`` and was cut off after about
3 hours 40 minutes, when the machine stopped, so it gave no verdict and no
record. The table lists the checks whose verdicts it had printed by then.

==============================  ==========================================
Verdict                         Checks
==============================  ==========================================
PASS                            lock, design, bench (18 of 18), size,
                                structure (7 of 7), coverage, equiv,
                                gatesim (24 of 24), rtl (7 of 7), grid (7 of
                                7), placement (4 of 4), corners (11 of 11),
                                macros (11 of 11), exceptions (3 of 3),
                                constrained (19 of 19), sdc (23 of 23),
                                crossings (6 of 6)
N/A                             frozen, rebuilt, antenna
OPEN (pending rows)             mutants (25 of 30 over all modules, 18 of 20
                                in control), drc (3 of 15 rules pass), lvs
                                (5 of 7, wells and shorts)
FAIL                            ir (stopped on VSS), clocks (10 of 16)
Not reached                     routing, power, parasitics, slack,
                                electrical, levels, goals, faults
==============================  ==========================================

The constraint audits of ``func`` and ``shift`` at SS took about 2 hours 20
minutes between them, on one thread each, and the tiled route check was
still running when the run was cut off.

Fixes From This Run
===================

Two misses of the run had causes in the project rather than in the route.

``lvs`` reported 355 n-wells that reach no tap, all in the channels between
the facing pin edges of macro columns 0 and 1 and of columns 2 and 3. The
pin keep-outs are hard placement blockages, and the filler placement
honoured them, so each channel row was cut into an island between its end
caps that no tap reached. Commit 4c26555 removes the placement blockages in
``flow/final.tcl`` before the fill. The same route taken through the final
stage again (``build/fin027``) placed 989,389 fillers in place of 948,488,
and ``signoff run ... -D flow=build/fin027 --only lvs`` then passes 6 of 7
items, ``wells`` among them:

::

   OPEN  lvs          6 of 7 items passed, 408 s
           fail shorts: 633 shorts: VDD to VSS to _000237_ to _000289_, fab_in_data[103] to fab_in_data[144], ...

``ir`` stopped on VSS, because the pad feed points in
``signoff/apapane_txp_power.toml`` had been written from an older, taller
floorplan and some lay outside the die of 234.09 um. Commit c7c115b writes
them again from the current floorplan (150 VDD and 108 VSS points). The
drop check on the same final database then gives a figure for both rails
(``--only ir``):

::

   fail drop/VDD: 3.4376 % (at most 2.5), 24.1 mV at u_buffer.u_desc_b1.u_macro (209.887, 98.112)
   fail drop/VSS: 3.214 % (at most 2.5), 22.5 mV at u_buffer.u_desc_b1.u_macro (209.887, 97.728)

Both worst points are on descriptor macro 1, and descriptor macro 0 follows
at 0.676069 V. The standard cells around them sit near 0.685 V (15 mV),
and the average drop is 5.6 mV at 216 mW. The descriptor macros are 6 um
tall and 14.6 um wide, and reach the grid only through the two or three
M5 straps of the 5.4 um pitch that cross their M4 supply bars, so about
9 mV of the drop lies in that connection.

The early drop check (``make ir``) could not judge a denser M5 strap set
over those macros. On the current floorplan it stops with PSM-0069,
because the 210 tie cells of the macro inputs are placed off the rows at
that stage and reach no rail. With the standard cells taken out of its
session it runs, but reports 620 mV at descriptor macro 1 and 135 mV at
the data macros, where it gave 0.94% in run 002 and sign-off now sees
24.1 mV with the logic loaded, so its model is not trusted. The trial
floorplan with M5 straps at a 1.08 um pitch over the descriptor macros
read 589 mV in the same way. Neither change is committed.

Own Checks and Views
====================

``make check-scan`` on the final netlist passes every chain (32 chains,
39,176 flops, build 222 s). The clock, cell and hold-buffer checks on this
database are those of run 026. The hand-off views were written from the
final database and its SPEF, the SS and FF Liberty models each in a
session of its own, with the abstract LEF, netlist, SPEF and both SDCs.

Output Valid Path Through the Tree
==================================

Commit cd17f57 holds the fabric reset synchronizer copy that gates
``fab_out_valid`` in the east through-bus strip. Its detailed placement of
run 025's global placement was taken through the clock stage and global
routing with the committed flow (``build/run027``, four and six threads):

=====================  ===============  ===============
Stage                  Run 025          Run 027
=====================  ===============  ===============
Clock stage, SS WNS    -825.4 ps        -825.0 ps
Clock stage, SS hold   -81.3 ps         -79.1 ps
``fab_out_valid``      -45.0 ps         met
Worst ``clk_fab``      -45.0 ps         +161.1 ps (global route)
Overflow, 5 rounds     13,623           13,885
=====================  ===============  ===============

At global route every ``clk_fab`` setup endpoint passes, the worst being
``fab_out_data[317]`` at 161.1 ps. The overflow is that of run 025 within
2%, so the detailed route of run 026 stands for it. This database has not
been routed in detail.

Routed Repair Trial
===================

``flow/eco.tcl`` reads the routed database, extracts it, repairs slew and
capacitance and then hold with every routed cell locked, legalizes the new
buffers, takes the wires off each net whose cells changed, and routes
again incrementally. On the detailed route of run 026 with four threads:

::

   repair_design: 1,918 slew and 15 capacitance violations found
   repair_timing -hold: 21,186 buffers inserted (+3.1% area), stopped at RSZ-0064
   hold at SS: -172.6 ps to -147.3 ps, TNS -193.9 ns to -56.7 ns
   eco: 22900 cells added, wires of 20048 nets taken off

The incremental global route that follows ran on one thread for over
1 hour 30 minutes without finishing, and was cut off with the machine, so
the trial never reached detailed routing. The hold repair stopped at its
10% buffer cap with 147 ps left, so a hold repair of this size on the
routed database costs about a tenth of the nets' wiring. The script is
kept as a stage that make does not run.

Bench
=====

A probe of the packer's surviving mutants with stress runs that the
Interface Specification supports found no check that catches a sixth
mutant over all modules, so ``mutants`` stays at 25 of 30. One of the
probes, port 1 stalled, disabled, drained and enabled again twelve times
among eight 100G ports, fails on the current RTL:

::

   BENCH FAIL port 7: gap before seq 319 has 1 idle columns, owed 0, although the frame was stored at cycle 18406 and the terminate left at cycle 18478

It is the late start of the class listed under ``bench_other_seeds``.
Commit 71d05ee keeps it as the bench run ``reenable``, outside the
sign-off runs, with ``make bench-misses`` in CI, which fails if the run
passes or the bench can't be built.

Not Run
=======

The full sign-off run did not finish, so ``runs/signoff.csv`` holds no
record of this design. The detailed route of the clock stage with commit
cd17f57 and the ECO route were not run to the end.
