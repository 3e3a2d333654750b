=============================
Run 022: Lane Owner Copies
=============================

Run 022 tried commit e737efe, which gives each of the 16 P1 positions its
own copy of its lane's owner register, on the placement of run 021. The
copies are taken out again by commit 79374c6, because the placed design
routed worse with them.

Cause and Change
================

The worst placed path of run 021 starts at ``u_packer.lane_owner[52]``,
whose flop fed 601 gates of the word datapath, and spends 930 ps in the
buffer tree and repeaters that fan it out. Commit e737efe loads the lane
owners and 16 position copies from one next-state block, each copy marked
keep so that synthesis does not merge it back. The most loaded owner flop
then drives 227 gates instead of 1,115. The bench (12 of 12), the packer
unit bench (72 of 72), coverage and mutants gave the figures of commit
0fa2a99, and the size check 149,168 logic cells against 148,557.

Results
=======

Each netlist was placed with the settings of commit 8983fd3 at densities
of 0.549, 0.55 and 0.551, to see how far a trial route moves for a small
change that has no reason of its own. Trial routes are ``make
route-estimate`` without rip-up rounds, and TNS after global placement is
before any repair. A repeat of the 0.55 placement of commit 0fa2a99 on
eight threads instead of five gave the same global placement (TNS
-4,844.1 ns in both), so the thread count does not move it.

=====================================  ====================  ====================
Figure                                 0fa2a99               e737efe
=====================================  ====================  ====================
Synthesized cells                      168,538               169,130
Logic cells (size check)               148,557               149,168
Trial route at 0.549, 0.55, 0.551      208,887, 204,723,     251,797, 273,521,
                                       200,821               266,047
TNS after global placement (ns)        -5,453, -4,844,       -12,418, -11,303,
                                       -5,524                -12,507
WNS after detailed placement (ps)      -944.5                -806.2
TNS after detailed placement (ns)      -1,309                -3,142
Worst P1 word endpoint (ps)            -944.5                -736.6
Failing slot register inputs           3,657                 19,627
WNS, hold after the clock stage        -742.9, -98.8         -851.9, -54.6
=====================================  ====================  ====================

The copies cut the worst P1 path by 208 ps, but every placement of the
new netlist routed about 30% worse, and the row slot registers, whose
inputs the copies do not touch, failed in five times as many places. Their
worst path runs from the descriptor state (``u_buffer.desc_n_q[0]``)
through chains of two-input buffers that synthesis built for the slot
load selects. Flat synthesis maps the whole design again for any change,
so such chains and the placement that follows them can move far from the
change itself. Which of them made the route worse was not traced.

Not Run
=======

Global routing of the e737efe clock-tree database was stopped, since its
placements already routed worse in every trial. The copies stay on a
branch for a change that also fixes the slot load selects.
