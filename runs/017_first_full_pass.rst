========================
Run 017: First Full Pass
========================

Run 017 takes the frozen RTL of commit 96c57e4 from synthesis to the GDS
with the flow of commit 9455915: placement with the through-bus regions, the
clock stage with ten minutes of setup repair and hold repair, five rounds of
global routing with overflow allowed, and one iteration of detailed routing.
Every stage ran on twelve threads, detailed routing on fourteen.

Synthesis, placement and the clock stage repeat run 016 figure for figure
(28,914.6 um2 of cells, 39,165 scan flops, 257,361 cells after repair, SS
-857.5 ps and hold -53.3 ps, FF -160.1 ps and hold -48.8 ps). Synthesis took
14 minutes, placement 16, the clock stage 35 and global routing 66.

The placed design (``make picture``) fills the die around the four macro
column pairs and the two descriptor macros:

.. image:: 017_first_full_pass.png

Global routing leaves nearly the overflow of run 016:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1570330       1253668           79.83%            11 /  2 / 190715
   M3             2645851       1804006           68.18%             1 / 14 / 46626
   M4             2287351       1834990           80.22%            11 /  2 / 187261
   M5             2088510       1344688           64.39%             1 /  8 / 28244
   M6             1879024       1406084           74.83%             8 /  1 / 112497
   M7             1483553        735589           49.58%             1 /  7 / 14488
   Total         11954619       8379025           70.09%            33 / 34 / 579831
   global_route: SS wns -1443.1 tns -7573211.4 hold -131.9, FF wns -855.9 tns -1084632.1 hold -141.0

The demand is 70% of the whole M2 to M7 resource of the die, and 80% on M2
and M4, so no spreading of the same netlist can route it. A trial route of
the placed design (``make route-estimate``, five rounds, with the clock
nets and the 28 nets of over 200 pins left out) shows that the placement
already carries nearly all of it:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1573099       1212414           77.07%            10 /  1 / 168394
   M4             2287341       1780739           77.85%            11 /  2 / 161911
   M6             1879024       1361385           72.45%             9 /  1 / 95233
   Total         11957378       8114988           67.87%            36 / 31 / 494021

The tree, the repair buffers and the hold buffers add 3% to the demand and
86,000 to the overflow. The same script on the global placement
(``place.odb``, given as ``ESTIMATE_DB``, before legalization) leaves only
185,484 at 62.2% demand, with M2 at 68.1% and M4 at 71.2%. Detailed
placement, which holds the through-bus stages in their strips (run 015),
legalizes and repairs slew, capacitance and fanout, therefore adds 9% to the
demand and 309,000 to the overflow. Which of its steps does so is not yet
traced; the global placement's cells still overlap, so its figure is a
lower bound. The placement of run 013 left 278,694 after its detailed
placement, which held no strips. Most of the
cells, and likely most of the wire, are the packer's emission multiplexers,
so the wire has to shrink there, since the die and the layers are fixed;
the wire of each unit has not been measured.

Detailed routing spent 15 minutes on pin access and 2 hours 34 minutes on
its first iteration, on fourteen threads with up to 44.8 GB of memory:

::

   Completing 20% with 377386 violations.
   Completing 50% with 800312 violations.
   Completing 80% with 1112526 violations.
   Completing 100% with 1404897 violations.
   [INFO DRT-0199]   Number of violations = 1444121.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short           216999  14820  83487   2744 134380   4691  36337   7149  58647    794   2275
   eolKeepOut      152728      0 104291      0 133298      0 100914      0  43201      0   2673
   Metal Spacing    31020      0  41045      0  24352      0  10750      0   9770      0    757
   EOL              36644      0  30930      0  18378      0   9304      0   2846      0    640
   CutSpcTbl            0      0      0  28892      0  35614      0  20832      0   2983      0
   Total wire length = 4921465 um.

Half of the violations are shorts and a third end-of-line keep-outs, most on
M2 and M4, the layers that global routing filled to 80%. The flow passed 1
as the router's last iteration, which it counts from 0, so the router went
on into a second iteration, which had reached 10% after 16 minutes with no
fewer violations. That iteration would have ended after the time left for
the run, and the router writes nothing before its last iteration ends, so
it was stopped. No routed database, GDS or sign-off result came from run
017. The flow now passes 0 (``DR_END_ITERATION``).

=============================  ==================  ====================
Figure                         Run 016             Run 017
=============================  ==================  ====================
Overflow after global routing  579,956             579,831
SS slack at global route       -1298.6 ps          -1443.1 ps
Hold at global route, SS / FF  -127.8 / -138.5 ps  -131.9 / -141.0 ps
Detailed routing, iteration 0  cut off at 20%      1,444,121 violations
=============================  ==================  ====================

A full pass to the GDS therefore needs about five and a half hours of flow
before sign-off, four of them in global and detailed routing of an
overflowing design. The route has to fit before a pass can reach sign-off
in that time: the wire of the emission multiplexers has to shrink, since
the die and the layers are fixed.
