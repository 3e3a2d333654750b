=========
Run Table
=========

Each run that decided something has a record in this folder. The table below
gives the stage reached and the main figures of each, at SS in ``func`` with
OCV and uncertainty. A dash marks a figure that the stage does not give yet.

===  ==========  ==================  ========  ========  =========  ========  =========  =======  ==========
Run  RTL commit  Stage reached       WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC        Cells    Area (um2)
===  ==========  ==================  ========  ========  =========  ========  =========  =======  ==========
001  ca207d4     synthesis           -         -         -          -         -          240,188  27,426
002  ca207d4     detailed placement  -1500.2   -16,459   -          -         -          240,181  27,819
003  1191efb     detailed placement  -1159.6   -13,024   -          -         -          200,632  26,674
004  e4b9d5f     detailed placement  -1024.0   -10,594   -          -         -          208,440  27,604
005  e4b9d5f     clock tree          -667.7    -8,234    -130.4     523,511   -          208,440  27,604
006  f5d66dd     detailed placement  -953.2    -1,139    -          224,370   -          217,485  28,595
007  e4b9d5f     clock tree only     -         -         -102.5     -         -          208,440  27,604
008  f5d66dd     clock tree only     -987.4    -1,807    -121.6     -         -          217,485  28,595
009  f5d66dd     detailed placement  -1198.2   -1,803    -          400,834   -          217,485  28,595
010  f5d66dd     detailed placement  -1138.1   -948      -          156,507   -          217,485  28,595
011  f5d66dd     global route        -1176.9   -1,506    -84.4      155,646   -          217,485  28,595
012  f5d66dd     clock tree          -799.0    -2,004    -46.7      -         -          217,485  28,595
013  96c57e4     detailed placement  -901.3    -944      -          278,694   -          220,540  28,915
014  96c57e4     clock tree          -834.8    -1,693    -53.2      -         -          220,540  28,915
015  96c57e4     detailed placement  -929.3    -945      -          -         -          220,540  28,915
016  96c57e4     global route        -857.5    -1,697    -53.3      579,956   -          220,540  28,915
017  96c57e4     detailed route      -857.5    -1,697    -53.3      579,831   1,444,121  220,540  28,915
018  96c57e4     GDS                 -1828.0   -12,418   -161.5     579,831   1,444,121  220,540  28,915
019  96c57e4     placement trial     -929.3    -945      -          797,598   -          220,540  28,915
020  0fa2a99     global route        -919.1    -6,351    -177.2     190,532   -          168,538  25,611
021  0fa2a99     global route        -1028.9   -6,095    -167.9     93,302    -          168,538  25,611
022  e737efe     clock tree          -851.9    -5,443    -54.6      273,521   -          169,130  25,669
023  0fa2a99     global route        -1009.1   -6,248    -158.3     93,803    -          168,538  25,611
024  0fa2a99     global route        -888.8    -6,277    -159.7     16,101    -          168,538  25,611
025  0fa2a99     global route        -826.0    -6,371    -168.7     13,623    -          168,538  25,611
026  0fa2a99     GDS                 -1097.8   -9,180    -172.6     13,623    22,055     168,538  25,611
027  0fa2a99     global route        -833.2    -         -174.0     13,885    -          168,538  25,611
028  0fa2a99     GDS                 -1065.3   -8,343    -145.2     14,620    23,909     168,538  25,611
029  0fa2a99     global route        -791.8    -5,424    -153.1     14,620    -          168,538  25,611
030  0fa2a99     GDS                 -1491.7   -13,396   -85.5      1,114     955        168,538  25,611
031  0fa2a99     sign-off            -1491.7   -13,400   -85.5      1,114     962        168,538  25,611
032  0fa2a99     global route        -922.3    -8,225    -113.2     10,074    -          168,538  25,611
033  0fa2a99     global route        -916.7    -9,173    -133.4     3,268     -          168,538  25,611
034  0fa2a99     detailed route      -916.7    -9,173    -133.4     3,268     83,518     168,538  25,611
035  23c7d6f     GDS                 -1301.9   -14,085   -137.3     1,359     589        170,548  25,841
036  23c7d6f     sign-off            -1301.9   -14,080   -136.4     1,359     566        170,548  25,841
037  46cd5dc     GDS                 -1461.9   -12,488   -127.9     1,165     377        171,274  25,902
038  54290b8     GDS                 -1521.1   -12,546   -130.8     1,392     1,084      170,745  25,872
039  54290b8     sign-off            -1521.1   -12,550   -130.8     1,392     1,046      170,745  25,872
040  a72877a     GDS                 -1136.4   -10,698   -84.5      812       303        171,467  25,940
041  4f43919     global route        -1153.6   -11,282   -68.0      1,035     -          191,929  29,921
042  4f43919     clock stage, stop   -         -         -          -         -          191,929  29,921
043  1899cb5     GDS                 -1579.3   -16,304   -154.1     1,912     1,286      191,529  29,883
044  1899cb5     sign-off            -1579.3   -16,300   -154.1     1,912     1,273      191,529  29,883
===  ==========  ==================  ========  ========  =========  ========  =========  =======  ==========

Cells and area are those of the synthesized netlist, before scan and repair.
Run 005 gives its slack after one round of setup repair and its hold before
hold repair, and its overflow from a global route of the placed database
without rip-up, and run 006 from a global route of its placed database with
10 rounds of rip-up. Runs 007 and 008 built the tree alone, and give their
figures before any repair; run 007 gives its best variant. Run 009 gives
the spread placement and its overflow after 5 rounds of rip-up; the stock
placement routed the same way left 289,402. Run 010 moved the macro
column pairs to the ends of the field and gives its overflow the same way.
Run 011 gives its slack after the tree and hold repair, without setup
repair, and its overflow after 10 rounds of rip-up. Run 012 gives the
clock stage with copied clock gates on the placement of run 006, after one
round of setup repair and hold repair. Run 013 gives its overflow from
a trial route of 5 rounds, and run 014 the same clock stage on the
placement of run 013. Run 016 gives its slack and hold after the clock
stage's repair, and its overflow after 5 rounds of rip-up; its detailed
route was cut off in the first iteration. Run 017 gives the same clock
stage figures and its overflow after 5 rounds, and as DRC the 1,444,121
violations that the detailed router counted after its first iteration;
it was stopped in the second, so no routed database exists. Run 018
routed the global route of run 017 with one iteration, and gives its
slack and hold extracted from the routed design. Run 019 gives the stock
placement of run 017 and its overflow from a trial route without rip-up,
against which its placement variants are compared. Run 020 gives the shared
word datapath at global route, with global-route parasitics, and its
overflow after 5 rounds of rip-up. Run 021 gives the same figures with the
routability placement of commit 8983fd3. Run 022 gives its clock stage
after one round of setup repair and hold repair, and its overflow from a
trial route of the placed design without rip-up. Run 023 repeats run 021 with
the detailed placement of commit 9e16ec4, and run 024 with the buffers
of synthesis removed before placement (commit ac13780).

Run 026 routed the global route of run 025 in detail, and gives its
extracted slack and hold and, as DRC, the router's count after its
iteration 7.

Run 027 ran sign-off on the final database of run 026, which was cut off
before its verdict, and took the detailed placement of commit cd17f57
through the clock stage and global routing. It gives that global route's
slack and hold with global-route parasitics and its overflow after 5
rounds; its TNS was not recorded at that stage.

Run 028 rebuilt every stage from synthesis in an empty build folder with
the flow of commit 0f35e19, and gives its extracted slack and hold and, as
DRC, the router's count after its iteration 7.

Run 029 repeated run 028 with the same flow and thread counts, and gives
its figures at global route with global-route parasitics, which equal
those of run 028; its detailed route was stopped once the scan order was
found to cause most of the overflow (commit 8b495a7). Run 030 takes that
commit from placement on, and gives its extracted slack and hold and, as
DRC, the router's count after its iteration 7.

Sign-off ran in full on the final database of run 030, with the record of
its figures in ``runs/signoff.csv`` (run 031, ``runs/031_full_signoff.rst``).
Runs 032 and 033 rebuild from synthesis with the fanout trees and the
descriptor macro grid of commits 93faabc and 0765b9c, and give their
figures at global route with global-route parasitics and their overflow
after 5 rounds. Run 034 repeats run 033 from synthesis to the digit, and
gives as DRC the router's count after its iteration 1; it was stopped in
iteration 2. Run 035 takes the RTL of commit 23c7d6f, with the stream and
crossing mends, through the flow of commit ae86a61 (the die of the RTL
freeze, no fanout trees), and gives its extracted slack and hold and, as
DRC, the router's count after its iteration 10 (``runs/034_stream_mends.rst``).
Sign-off ran in full on the final database of run 035 (run 036,
``runs/036_mended_signoff.rst``), and gives its setup, TNS and hold in
``func`` at SS and, as DRC, the route check's marker count. Run 037 takes
the RTL of commit 46cd5dc, with the two start mends, through the same flow
and thread counts as run 035, and gives its extracted slack and hold and,
as DRC, the router's count after its iteration 10
(``runs/037_start_mends.rst``). Run 038 does the same for the RTL of commit
54290b8, with the ingress mend at odd-region wraps, from an empty build
folder to the GDS and the hand-off views (``runs/038_wrap_drain.rst``).
Sign-off ran in full on the final database of run 038 (run 039,
``runs/039_wrap_drain_signoff.rst``) and ended SIGNOFF OPEN, and gives its
figures as run 036 does. Run 040 takes the RTL of commit a72877a, with the
spare-lead drain, the disabled port's lane pair and the ``start_due`` mend,
through the same flow from an empty build folder to the GDS and the
hand-off views, and gives the figures that run 038 gives
(``runs/040_spare_lead.rst``). Run 041 took the four-slot RTL of commit
4f43919 to its global route and was stopped after the first iteration of
detailed routing (``runs/041_four_slots.rst``). Run 042 rebuilt it and was
stopped in its clock stage to free the cores for run 043, which takes the
RTL of commit 1899cb5, with the start and read-order mends at four lanes,
through the same flow on thirteen threads from an empty build folder to the
GDS and the hand-off views, and gives the figures that run 040 gives
(``runs/043_lead_mends.rst``). Sign-off ran in full on the final database of run
043 (run 044, ``runs/044_lead_mends_signoff.rst``) and ended SIGNOFF
OPEN, and gives its figures as run 039 does.

Runs 021 to 024 placed in scratch folders that held the synthesized
netlist but not the synthesis lists of synchronizer instances, which the
scan stitching read as empty. Their chains were therefore stitched without
keeping synchronizers whole, unlike the chains that the committed flow
makes from a full build, so their placements and figures are not what a
clean checkout rebuilds. Commit fe7c531 makes the stitching stop on a
missing list. Run 025 rebuilds run 024 with the committed flow in its own
build folder.

RTL Freeze
==========

The RTL is frozen at commit 96c57e4, which is the RTL of runs 013 to 017,
and the die of 365.742 x 243.810 um (48.0% utilization with the 28,914.6 um2
of synthesized cells and the 12,624.4 um2 of macros) is fixed with it.
After the freeze an RTL change needs a reason from a report, a review
finding or a failing test. The late-row faults that the seed sweeps of the
bench find (``bench_other_seeds`` in ``signoff/pending``) are such
reasons.

After the freeze the shared word datapath (commits 122fbc5 to 56c7489,
merged with the deadline underrun rule as commit 2c35e6e) replaced the
packer's per-port funnels and rotators. Its reasons are reports: sign-off's
``size`` check failed with 198,640 logic cells against 150,000, and the
global route of run 017 overflowed by 579,831, which run 019 traced in part
to the netlist's wire. Commit 0fa2a99 then changed how the datapath writes
one constant table, because the coverage build of the bench crashed on it.
The RTL freeze moves to commit 0fa2a99, and the die follows its area at
351.162 x 234.090 um (run 020).

Commit e737efe gave each of the 16 P1 positions its own copy of its
lane's owner register, for the reason of the placed timing report of run
021, whose worst path spends 930 ps fanning one owner flop out. Its
placements routed about 30% worse in every trial (run 022), so commit
79374c6 took the copies out again, and the RTL freeze stays at the RTL of
commit 0fa2a99.

The dry lane of eight 1-lane ports at full rate (``fullrate`` seed 6) and
the late first-row reads of frames stored before their turn are such
reasons. Commit 66a3ac6 gives each port number a fourth row slot, which
adds 8,320 flops and took the synthesized cell area from 25,940 to 29,886
um2, 53.3% of the core of the frozen die against the 48% +/- 2 of the
floorplan target. The RTL freeze moves to the four-slot RTL (commit
4f43919 for run 041), and the die follows its area at 370.170 x 246.780 um
(commit b87af5b).

The runs ``pairstart`` and ``storedwide`` are reasons of the same kind.
Commit 1899cb5 changes the start rule and read order of 4-lane ports, adds
a few gates and leaves the synthesized area at 29,883.1 um2 (47.9% of the
core), so the die stays (run 043).
