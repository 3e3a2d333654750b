==================================
Run 019: Placement Overflow Trace
==================================

A trial route of run 017 left 185,484 overflow on its global placement and
494,021 after detailed placement, so detailed placement adds most of the
overflow that the full route meets. Run 019 traces it on the placement of
run 017 (RTL of commit 96c57e4), by placing variants of the detailed
placement step and routing each with the trial route of ``make
route-estimate`` with no rip-up rounds (``ESTIMATE_ITERATIONS`` = 0), which
takes about six minutes where five rounds take thirty. The figures without
rip-up are higher than those after five rounds, and serve to compare the
variants with each other.

Variants
========

Each variant runs the detailed placement script of commit 22d3a4e from the
same ``place.odb``, with one part changed:

- Stock: the through-bus stages held in exclusive strips 3% of the core
  wide (10.8 um) over the span of their pins and four rows beyond, then
  electrical repair and legalization.
- No strips: the stages are left where global placement put them.
- No repair: the strips, but no ``repair_design``.
- Wide strips: strips 6% of the core wide (21.7 um), reaching one pin span
  above and below the pins (21.7 x 126.3 um and 21.7 x 108.3 um), both as
  exclusive regions and as inclusive ones, which other cells may share.

The stock strips are small for what they hold:

::

   detail_place: 579 cells of the west through-bus stage held in 10.8 x 44.3 um
   detail_place: 1155 cells of the east through-bus stage held in 10.8 x 38.3 um

Results
=======

The table gives the trial route without rip-up, the buffers of electrical
repair, the legalized wire length and the worst ``clk_fab`` slack at SS
after placement, with placement parasitics. The second row is a global
placement with the wide strips kept free, described below.

====================  ============  =======  =======  =========  ============  ============
Database              Overflow      Demand   M2 use   Buffers    HPWL (m)      ``clk_fab``
====================  ============  =======  =======  =========  ============  ============
Global placement      485,056       51.1%    78.4%    -          3.27          -
Strips kept free      437,726       51.1%    76.4%    -          -             -
Stock                 797,598       55.4%    92.6%    17,997     3.57          +194.9 ps
No strips             545,267       52.1%    81.9%    13,500     3.36          -22.9 ps
No repair             721,390       54.4%    89.5%    -          3.49          -
====================  ============  =======  =======  =========  ============  ============

The strips account for about 250,000 of the 312,000 overflow that detailed
placement adds, and repair for about 76,000. Without strips the second
through-bus stage misses its 450 ps output budget again (-22.9 ps at
``fab_out_data[491]``), as in run 013, and the worst ``clk_core`` slack is
-901.3 ps against -929.3 ps with them.

The first two wide-strip variants gave no placement. Electrical repair inserted
17,961 buffers, as in the stock run, but legalization then had to move every
cell that global placement had put into the larger regions. With exclusive
regions it gave up after 30 minutes:

::

   [INFO DPL-0035]  _185577_
   [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
   [ERROR DPL-0036] Detailed placement failed.

With inclusive regions it had not ended after 20 minutes and was stopped.

A last variant kept the wide strips free of cells during the second global
placement, by placement blockages over them that are removed before the
database is written, and then held the stages in them as exclusive regions.
The global placement alone then routes with 437,726 overflow in the same
trial, against 485,056 for the stock one, at the same demand (51.1%). Its
detailed placement failed too, on 295 repair buffers (``wire*`` and
``load_slew*``), and on 264 once the buffers that repair had put inside a
region joined its group. Where the remaining buffers lie, and why they find
no place within the displacement limit, was not traced.

The through-bus stages are therefore the first thing to change in the
placement: 1,734 cells and the 576 wires on each side of each stage meet in
two strips of 414 and 478 um2 beside pins that span about 40 um of each edge.
A stage needs room to spread its outgoing bus over more rows than its pins
span, and the room has to be kept during global placement, so that the
placer keeps other cells out of it rather than legalization moving them;
the repair buffers that then find no legal place come first.
The repair's share (76,000) comes next. Neither change brings the route
near zero overflow: the global placement alone leaves 485,056 in this trial
(185,484 after five rounds), so the wire of the netlist still has to
shrink. Not run: five rounds of rip-up on the variants, and the clock
stage and routing after them.
