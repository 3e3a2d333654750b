===============================
Apapane-TXP Design Review Table
===============================

1. Plan Review
==============

The plan was reviewed before design work against the requirements, by working
concrete cases through it. Each finding below has its failing case, its
severity, the fix taken in the Apapane-TXP Block Specification, and the test or
run that covers it.

===  =================================  ========  ==================================  ============================
ID   Failing case                       Severity  Fix                                 Covered by
===  =================================  ========  ==================================  ============================
R1   Back-to-back 64-byte frames at a   Fatal     Deficit held within 0 to -7 bytes,  Model test of every choice;
     total of 0: the next start is +4             the smallest window that 8-byte     ``backtoback`` run checks
     or -4, outside 0 to -3                       starts allow; 0 to -3 listed as     every gap
                                                  unmet with its proof (Block
                                                  Specification, section 3.3)
R2   A deletion request as a 1518-byte  Fatal     Bound counted from the later of     ``delete`` run: every
     frame starts at 100G finds no                the request and the column's        request's latency, floor 0
     idle column for 95 cycles                    placement, stalls not counted;      to 2, eight in a row,
                                                  saturating counter with sticky      saturation
                                                  overflow; floor 0 to 2; deleted
                                                  columns outside the deficit
R3   800G, a 129-byte frame then        Fatal     Word-exact emission with a lane     ``backtoback`` at 800G,
     another: a beat needs three rows,            pointer; four slots for ports of    ``workload``
     and two slots give 577 Gb/s                  two or more lanes; a window that
                                                  needs a third row ends before the
                                                  next start column
R4   Eight 100G ports: a held write or  Serious   Store and forward by default,       ``gaps`` run with the
     an ``in_valid`` gap stops a lane             cut-through threshold, 16 rows per  lane-idle check,
     inside a frame                               lane, an underrun ends the frame    ``longframe``
                                                  with an error column
R5   Two writes wait for one holding    Serious   A held write wins the next cycle,   ``banks`` run with the
     register                                     the scheduler skips its bank, a     scoreboard; holding
                                                  new beat takes the freed register   register assertion
R6   Lockstep push into eight lane      Serious   Each lane takes its words on its    ``workload`` and ``ports8``,
     buffers gives 785 Gb/s at depth 2            own; ``pcs_ready`` only at G2       also at depths 2 and 6
R7   One domain's reset breaks the      Serious   Both halves of each handshake       ``resets`` run
     toggle crossings                             reset by either reset; the set in
                                                  force resent after a core reset
R8   A speed change in service          Serious   Shadow registers, one commit,       ``mixed`` and
     corrupts other ports                         validation, only disabled and       ``registers`` runs
                                                  drained ports change
R9   ``in_ready`` high into the first   Serious   Outputs gated by the                ``resets`` run
     edge of reset; a fabric word lost            asynchronously asserted reset; the
     after reset                                  first cycle after reset defined
                                                  and carried
R10  Scan flops and macros fill 48.7%   Serious   Die from the synthesized area at    Per-region density in the
     of the old die                               48%, regions re-proportioned, 60%   placement check
                                                  density per region
R11  Packer multiplexing under-counted  Serious   Size corrected from the first       Per-module cell report of
                                                  synthesis; least-multiplexing       the first synthesis
                                                  emission
R12  Static drop over the macro field   Serious   16 um pads on the M9 straps and a   Early IR run on the
     above 2.5% with point feeds                  uniform M8 and M9 mesh (0.94% and   floorplanned grid
                                                  0.98% in run 002)
R13  Descriptor region too small, pins  Serious   Region x 0.38 to 0.62, ``R0`` and   Placement check of region
     facing the wrong way, loop budget            ``MY``; descriptor path budget      and orientation; early
     without data-path derate                     with every derate (Block            path report
                                                  Specification, section 8.1)
===  =================================  ========  ==================================  ============================

2. Second Review
================

A second reading of the plan against the requirements gave the cases below.
The outcome of each on the design is noted.

====  =================================  ========  ==================================  ========================
Case  Failing case                       Severity  Outcome                             Covered by
====  =================================  ========  ==================================  ========================
1     ``pcs_ready`` used only after D1   Serious   Built as suggested: ``pcs_ready``   Scoreboard in every run;
      repeats or loses lane pairs, or              drives G2's load in the same        ``workload`` at depth 2
      halves their rate                            cycle; staging keeps its own
                                                   registered count
2     A core reset alone resends a       Serious   The register side keeps the set in  ``resets`` run with
      half-written shadow set; a                   force apart from the shadows and    half-written shadows
      register reset alone sends                   resends only that; a register
      defaults                                     reset sends nothing
3     A port disabled mid-frame never    Serious   Disable takes effect at the         ``mixed`` run
      drains                                       frame's last beat; drained once it
                                                   has left the block
4     A long frame in a small region     Serious   A frame also starts when the        ``longframe`` run
      never reaches its threshold                  region is full with no complete
                                                   frame
5     A deletion misses a gap that was   Fatal     Deletions applied in P1 to owed     ``delete`` run
      settled at R2 long before it is              idle columns held as state until
      sent                                         placed
6     A queue that offers a beat before  Serious   ``in_ready`` defined as per-port    ``in_ready`` checker in
      ``in_ready`` blocks every port               space flags checked before          every run
                                                   offering; once high, high until a
                                                   beat is accepted
====  =================================  ========  ==================================  ========================

3. Findings From Design Work
============================

The testbench and the unit syntheses found the faults below in the design as
first built. The fixes changed the architecture, so they are recorded here with
the same columns.

===  ====================================  ========  ===================================  ==========================
ID   Failing case                          Severity  Fix                                  Covered by
===  ====================================  ========  ===================================  ==========================
D1   A 1-lane port at full PCS rate        Serious   Three slots per port number; a port  ``gaps``, ``ports8`` and
     holds the current frame's last two              of two or more lanes holds six       ``backtoback`` runs
     rows in its two slots; a short last
     row leaves under two cycles to fetch
     the next frame's first row, so a
     lane runs dry
D2   A window that ends on a terminate     Serious   The pair is completed in the same    ``backtoback`` at 800G,
     column in the first word of a lane              window by an owed idle, the next     ``longframe``
     pair leaves the lane one word, so               start column or one waiting idle
     its output cannot load a pair
D3   Plain round robin lets first rows of  Serious   Ports ordered by the cycles of       Unit bench pass-over bound
     new frames pass rows that continue a            words held, in a registered order    of 7 cycles; ``gaps`` run
     frame about to run dry                          matrix
D4   The first packer missed 888.9 ps by   Serious   Control stage and data stage per     Unit synthesis; runs 001
     761 ps and held 210,000 cells                   port, inverted slot storage,         and 002
                                                     circular lane staging
D5   Under back-to-back ingress the held   Serious   Both pending beats compete for the   ``registers``, ``resets``,
     write never empties, so the rule                bank the read leaves free, chosen    ``banks``; unit bench bound
     "a held write wins the next cycle"              a cycle ahead from registers; a      of two cycles a held beat
     kept one bank from reads for up to              held beat is written within two
     seven cycles and a 4-lane port ran              cycles
     dry
D6   Ports at a frame boundary ranked      Serious   Three read classes, continuing       ``backtoback``, ``gaps``
     above continuing frames took reads              frames first; ``start_due`` lifts a
     that a frame needed; yet a boundary             boundary port whose start column
     port whose terminate is the first               must complete a lane pair
     word of a pair also needs its next
     first row at once
D7   A restart of port 5 cleared the       Serious   Slots are cleared only by the        ``mixed`` (stray fields of
     slots that a 2-lane port 4 borrows,             restart of the port that owns them   an unmapped port 5)
     corrupting port 4's stream                      in the lane map in force
D8   The row crossed from the macro        Serious   R3 registers the row and descriptor  Every run at depths 2, 4
     channels to the 24 slots across the             beside the macros; 4- and 8-lane     and 6; run 006
     core band in the cycle of the macro             ports take twelve slots to cover
     access; after placement 24,400 slot             the extra cycle; the read key uses
     flops missed by up to 841 ps and the            the words already planned
     scheduler by 1,024 ps (run 004)
D9   Routed globally, the placed design    Serious   Macro column pairs moved to the      ``make route-estimate``,
     overflowed by 289,402 with 65% of               ends of the field, so the slots and  runs 009 and 010
     the resource used; the slots sat on             window logic form one area between
     both sides of the macro field and               them; overflow 156,507 (run 010)
     their data crossed the macros on M6,
     the only horizontal layer free there
D10  An 8-lane port in an odd region with  Serious   At eight lanes an odd region leaves  ``longframe,oddrows``:
     a beat offered in every cycle: a                its last row unused (commit          cut-through frames longer
     write put off for the read's bank               93e4273), so no wrap puts a read     than odd regions of 33 to
     stays in the hold one cycle late,               and a write on one bank.             47 rows; ``readygap``;
     and each later wrap of the read or              ``in_ready[0]`` falls for one cycle  ``oddlong``
     the write forces it onto the read's             after a beat is stored while the
     bank, so a cut-through frame longer             hold loads, while the port's lead
     than the region runs all eight lanes            can spare a row (``lead_spare``)
     dry
===  ====================================  ========  ===================================  ==========================

4. Review of the Floorplan Change
=================================

The move of D9 was reviewed against the requirements and the Block
Specification by working cases through the placed database of run 010. The
geometry, the pin edges, the rows beside the macros (none under 14 um) and
the descriptor path budget (426.1 ps to spare) held. The cases below were
found.

====  =================================  ========  ==================================  ========================
Case  Failing case                       Severity  Outcome                             Covered by
====  =================================  ========  ==================================  ========================
F1    Horizontal overflow in the core    Serious   Open. A density cap under the west  ``make route-estimate``
      band rose from 10,131 to 21,778,             pair is to be tried before the
      19,961 of it in one 80 um patch              change counts as a routing fix
      under the west column pair
F2    The descriptor band holds 67.4%,   Minor     Open, listed with the region        Region density report
      above the 60% region limit                   density miss
F3    The worst path grew by 185 ps to   Minor     Open. A placement region for the    Placed timing report
      1,975.8 ps; its ends lie 232 um              scheduler in the core band is to
      apart, since the scheduler sits              be tried
      above the macros, not in the core
      band
F4    236 of the 576 second-stage        Serious   Fixed; older than the change (237   Placed timing report,
      through-bus flops sit in the west            before it). Each stage, with the    run 015
      strip, so ``fab_out_data`` runs              inverters on its pins' nets, is
      about 385 um and misses its 450              held in an exclusive region beside
      ps budget by 50.3 ps after                   its pins; ``clk_fab`` +194.9 ps
      placement
====  =================================  ========  ==================================  ========================

5. Review of the Shared Datapath
================================

The shared word datapath, the registered slot and next-row selects,
``row_convert``, the gated staging words and the release formed from the
advance were reviewed against the requirements, the Block Specification
(sections 3.1, 3.4, 3.6 and 9) and the Interface Specification by working
cases through the RTL of commit 56c7489. On that RTL the twelve testbench runs,
the 72 unit bench runs at staging depths 2, 4 and 6 and the buffer unit test
pass, and the bench gives 919.3 Gb/s at 1 x 800G and 116.9 Gb/s for the
slowest port at 8 x 100G, the figures of the Block Specification, section
9.1. The twelve runs were repeated with a probe that compares both registered
selects with the terms they replace in every cycle, and the packer and gearbox
were synthesized alone before and after the change. The one-hot lane owners,
the rotation by halves and the terminate conversion held. The scan shift and
four-state reset simulations of the netlist were not run. The cases below
were found.

====  ===================================  ========  ========================================  ==========================
Case  Failing case                         Severity  Outcome                                   Covered by
====  ===================================  ========  ========================================  ==========================
S1    Positions 14 and 15 can belong to    Serious   No fault. ``lane_owner`` holds at most    Unit configurations 0 to
      port 0, 4, 6 or 7, and each shared             one port per lane, reset to none, and     7; ``mixed`` and
      entry ORs the selects of all of                a position takes its words, width,        ``registers`` runs
      them, so two ports could mix their             rotation and phase only from a port
      words in one position                          that owns its lane
S2    The slot shift select is a flop and  Serious   No fault. ``take_next_q`` is formed       Probe on the twelve runs,
      could be one cycle stale after a               from the next valid flags, which hold     23 slots in every cycle,
      restart, a lane map change or a                the clear and the shift, and from the     no mismatch
      release, so a slot would load the              next owners, on the ungated clock. It
      OR of two rows or none                         equalled the inverse of ``take_row``
                                                     in every checked cycle
S3    The next-row select is held in two   Serious   No fault. Both flops load on the same     Probe on the twelve runs,
      flops and could disagree after a               advance, so they are complementary        8 ports, no mismatch;
      restart, an underrun or a release,             from the first advance on. Before it      ``resets``, ``fullrate``
      giving the next frame no word                  and after a restart ``plan_total_q`` is
                                                     reset, so no word is valid. An
                                                     underrun places coded columns only
S4    A staging word written and read in   Serious   No fault. Enables come from flops. G2     Unit bench at depths 2, 4
      one cycle through its gated clock              takes a word written in the same cycle    and 6; ``workload``,
                                                     from the P1 beat, and the registered      ``ports8``
                                                     room keeps every write off a place
                                                     that still holds an unread word
S5    The 40 staging gates stay shut in    Serious   No fault in the RTL. Each gate takes      Scan shift simulation of
      scan shift, so their words miss the            ``scan_en`` as its test enable, and the   the netlist, not run
      chain's clock                                  model and the mapped ICG open on it
S6    A full 128-byte last row             Serious   No fault. The conversion moved            Unit bench lengths 128,
      (``tail_word`` 15, full tail) has              unchanged. ``row_extra`` marks the        256, 384 and 1024;
      its terminate column as a                      slot, and P1 puts the terminate column    ``backtoback``
      seventeenth word that no slot word             in place of the current word. Such a
      carries                                        row always ends in Q0, because a window
                                                     reaches at most 15 words into Q1
S7    Deleted idle columns and the         Serious   No fault. Idle, start, terminate and      ``delete``,
      column that completes a lane pair              error columns are coded per position      ``backtoback``; unit
      pass through the shared datapath               by the port and selected after the        deletion runs
      with a stale rotation                          datapath, which carries frame words
                                                     only
S8    Staging words, P1 words, the slot    Minor     No fault. Each is loaded before it is     ``resets`` run; four-state
      shift selects, ``group_owner`` and             read, and ``p1_word_valid``,              reset simulation of the
      the next-row selects are not reset             ``out_valid_q`` and the staging counts    netlist, not run
                                                     are reset
S9    The shared entry adds the owner      Minor     No fault. The worst path into the 1024    Unit synthesis before and
      select and four levels of 2:1                  P1 word registers starts at the lane      after the change
      selects in front of the P1 word                owners and has 161.1 ps of slack, 143.4
      registers                                      ps before the change. No lengthening of
                                                     that path was found
S10   Unit synthesis of the change misses  Serious   Open, not decided. The loop's RTL is      Unit synthesis; port 0
      by 63.7 ps (TNS -323.2 ps) in port             unchanged, and port 0 synthesized alone   synthesized alone
      0's window plan loop, 23 cells                 meets with 32.0 ps (7.6 ps before), so
      deep, which met with 30.5 ps                   the loss comes from mapping. The flow's
      before. ``cfg_gap_floor`` into the             synthesis and placed timing of commit
      loop goes from 49.1 to -39.8 ps                56c7489 are to be checked, and the Block
                                                     Specification, section 3.4, should give
                                                     the unit's worst path beside the P1
                                                     figure
S11   The scheduler's copy of the release  Serious   No fault. Both are the advance with       Scoreboard in every run;
      could differ from the release that             ``plan_release_q`` of a present port.     unit synthesis
      shifts the slots                               They are mapped in separate modules,
                                                     and ``slot_release`` has 181.6 ps of
                                                     slack, 92.7 ps before the change
====  ===================================  ========  ========================================  ==========================

6. Review of the Ingress Drain
==============================

The one-cycle gap in ``in_ready[0]`` at eight lanes (commit c8bbcd3) was
reviewed against the Block Specification (sections 3.2 and 3.4) and the
Interface Specification (sections 3.1, 5.1 and 7.1 to 7.3, 8.3, 10 and 11) by
working cases through the RTL and by testbench runs of its own on the RTL of
commit 3e45553 and of commit 46cd5dc. The cases below were found.

====  ===================================  ========  ========================================  ==========================
Case  Failing case                         Severity  Outcome                                   Covered by
====  ===================================  ========  ========================================  ==========================
W1    8 lanes, odd ROWS 5, THRESHOLD 0 to  Serious   Mended by commit 49a9514: the ingress     readygap, oddlong
      5, ten 1,518-byte frames, every                refuses a beat only while lead_spare is
      lane ready, a beat offered in every            high. Frames much longer than the region
      cycle: every frame ends in an                  still ran a lane dry until commit
      underrun (sent whole on commit                 93e4273, which leaves the last row of an
      46cd5dc); with ROWS 7 and 4,000                odd 8-lane region unused. A 5-row region
      bytes all ten, with ROWS 9 six                 then holds 4 rows and ends such frames
                                                     in underruns, below the 6 rows of the
                                                     Interface Specification, section 7.1
W2    8 lanes, ROWS 33, THRESHOLD 1,       Serious   Mended by commit 49a9514 for ROWS 33 and  readygap
      frames of 64 to 200 bytes: 4 of 300            up. At ROWS 5 and THRESHOLD 1 two-row
      end in underruns (none on 46cd5dc),            frames still end in underruns without a
      23 of 300 with ROWS 5                          refused beat (X1)
W3    The gap in in_ready[0] was given     Minor     Fixed in the Interface Specification,     Review runs
      for odd regions only; with lanes at            section 7.3. No rule is broken
      90% ready it comes 242 and 247
      times in 60 frames at ROWS 128 and
      64
W4    The buffer unit test lets in_ready   Minor     Not changed. The RTL cannot hold it       Buffer unit test
      be low in any 8-lane cycle after an            low two cycles for this reason, since
      accepted beat                                  the term needs a beat stored in the
                                                     cycle before
W5    A read lost at a wrap with MAC       None      No fault. No lane ran dry in the runs,    longframe,oddrows and
      gaps, both wraps within three                  and the commit, reset and disabled        review runs
      cycles, lane stalls, a commit to or            cases were worked through the RTL only.
      from 8 lanes, reset edges, a                   The new term is one AND gate into
      disabled port with a frame open,               ready_q from signals that reached it
      discarded beats                                before, so want_bank and the grant
                                                     stay out; no timing run checked it
====  ===================================  ========  ========================================  ==========================

7. Review of the Spare-Lead Drain
=================================

The one-cycle gap in ``in_ready[0]`` at eight lanes, taken since commit
49a9514 only while ``lead_spare`` is high and at most once in six cycles, was
reviewed against the Block Specification (sections 3.2, 3.4 and 3.7) and the
Interface Specification (sections 3.1, 5.1, 7.1 to 7.3 and 8.3) by working
cases through the RTL of commit 0f7f044 and by testbench runs of its own.
Each run drove port 0 alone, with the MAC offering a beat whenever
``in_ready[0]`` allowed or holding back a beat in 0.3, 1 or 3% of cycles, and
a run that ended a frame was repeated on a copy of the RTL without the term.
On that RTL the eleven runs of the default bench list pass, with 920.5 Gb/s
at 1 x 800G, 116.9 Gb/s for the slowest port at 8 x 100G and 122.7 Gb/s in
``fullrate``. No timing run was made. The cases below were found.

====  ===================================  ========  ========================================  ==========================
Case  Failing case                         Severity  Outcome                                   Covered by
====  ===================================  ========  ========================================  ==========================
X1    8 lanes, ROWS 5, THRESHOLD 1,        Serious   Closed by case Y5 of section 8. Since     oddshort, a sign-off run
      frames of 64 to 200 bytes, every               commit 93e4273 a 5-row region holds 4
      lane ready and a beat offered                  rows at eight lanes, and 26 to 42 of 300
      whenever in_ready[0] allows. Two of            frames end in underruns, each after
      6,000 frames end in underruns                  beats refused for lack of room with a
      (seeds 1 and 11, 300 frames each)              lower count far below 2k(U + 3), which
      with no beat refused, and so they              section 7.2 allows. The bench applies
      do with the term removed. A two-row            those rules (commit 96745dc)
      frame whose last beat is followed
      by a cycle without a beat has its
      second row held at the wrap of the
      reads and written two cycles after
      I1, in the cycle its first row is
      read, with 52 and 64 words held
X2    Block Specification, section 3.7,    Minor     Fixed in the Block Specification,         Generic mapping of the
      says that the dry decision is the              section 3.7. The path from words_taken    cone alone, no timing run
      only flag formed from words_taken,             into spare_q is read in the timing
      but spare_q is formed from it too,             report of run 040
      through a subtraction, a 10-bit sum
      and a comparison. Mapped alone to
      generic gates, that cone is 17
      gates deep, against 7 for the
      comparison of the same difference
      with 144 words
X3    8 lanes, even ROWS 32, 64 or 126,    Minor     Fixed in the Interface Specification,     Review runs only
      THRESHOLD 2, every lane ready and              section 7.3, which names a cycle without
      the MAC holding back a beat in 1%              a beat from the MAC
      of cycles. The flag in_ready[0]
      falls with room 6, 6 and 2 times in
      40 frames, and never without MAC
      gaps. A one-cycle gap puts the
      writes on the bank of the reads, so
      the next beat loads the hold
X4    8 lanes, odd ROWS 5 to 127,          Minor     Not changed. No statement is broken,      Review runs only
      THRESHOLD 0 to 8, frames that fit              since section 7.2 of the Interface
      the region and the MAC holding back            Specification allows these underruns,
      a beat in 3% of cycles. Of 540                 and lead_spare leaves no room for MAC
      runs, 171 end frames in underruns,             gaps. Listed as a weakness in the README
      97 of them more often than with the
      term removed (2 against none at
      ROWS 23, THRESHOLD 2, seed 2). A
      one-cycle MAC gap with the hold
      empty costs two rows, the gap and
      the load that follows it. In the 88
      runs with underruns at 0.3 and 1%
      gaps, every underrun had a cycle
      without a beat from the MAC after
      the last refused beat, or no
      refused beat before it. At ROWS 33,
      THRESHOLD 3, seed 2 the beats are
      refused in cycles 537 and 544, the
      MAC holds back beats in 559, 562
      and 563, and the frame is out of
      rows in 567
X5    The 192-word bound, the five-cycle   None      No fault. Worked through the RTL. 540     Review runs, readygap and
      spacing and the widths. The flag               runs with every beat offered at once      longframe,oddrows
      spare_q shows a write three cycles             (ROWS 5 to 127, THRESHOLD 0 to 8, lanes
      after it, so after a refusal set in            100, 99 and 90% ready) gave no underrun,
      cycle d it sees a reload of the                1,080 runs with last rows of 1 to 8
      hold in d+3 from d+6. open_q[0]                bytes or frames of 64 to 200 bytes gave
      above 11 sets the flag before its              only those of X1, and 6,240 runs with
      low four bits wrap, lead_words                 one or two MAC gaps moved across every
      reaches at most 495, and rows of               cycle of three 9,600-byte frames (ROWS
      complete frames are left out, which            126 and 127, THRESHOLD 4 to 9) gave none
      only lowers the count
X6    A restart of port 0, a commit to or  None      No fault. A restart or reset clears       drainpair, resets
      from eight lanes, reset edges, a               spare_q and drain_recent_q, a refused
      disabled port with a frame open,               beat of a disabled port's open frame
      discarded beats, and the paths into            finds in_ready[0] high again in the next
      ready_q                                        cycle, and discarded beats are not
                                                     stored, so they never start the gap. The
                                                     new term is an AND of flops and
                                                     store[0], so neither want_bank nor the
                                                     grant reaches ready_q. These cases were
                                                     worked through the RTL only
====  ===================================  ========  ========================================  ==========================

8. Review of the Odd-Region and Slot Change
===========================================

The change of commits 93e4273 to 4b72c13 (odd 8-lane regions leave their last
row unused, four row slots per port number, and the ``start_due`` and class
rules of the Block Specification, section 3.7) was reviewed on the RTL of
commit 8899483 against the Block Specification (sections 3.2, 3.4 and 3.7)
and the Interface Specification (sections 5 to 8, 10 and 12), by working
cases through the RTL and by testbench runs of its own: every sign-off run
with seeds 1 to 40, 288 8-lane runs over ROWS 1 to 128, 205 random
multi-port layouts and 234 runs with resets, disables and speed changes,
each compared with commit a72877a. Timing, the flow and sign-off were not
run. The cases below were found.

====  ===================================  ========  ========================================  ==========================
Case  Failing case                         Severity  Outcome                                   Covered by
====  ===================================  ========  ========================================  ==========================
Y1    8 lanes, ROWS 3 (2 rows held),       Serious   Fixed by commit 4f43919: after the read   fitrows, which fails on
      THRESHOLD 0, gap floor 1, frames of            of a complete frame's last row the open   commit 8899483 at ROWS 3
      64 to 250 bytes, a beat offered                frame is readable only by its threshold   (8 lanes) and 2 (2 lanes)
      whenever in_ready[0] allows. The               or as a frame already begun. The review
      open frame became readable in the              runs at ROWS 2 (2 lanes), 3, 4 and 5 (8
      cycle the complete frame before it             lanes), seeds 1 to 3, pass
      was read, because the registered
      region_full still counted that row,
      and 99 frames ended in underruns
      against 694 sent whole (seed 2).
      ROWS 5 gave 13; ROWS 2 at 1 to 8
      lanes and ROWS 4 at 8 lanes failed
      the same way on commit a72877a
Y2    8 lanes, regions of 2 to 5 rows      Serious   Open, listed in signoff/pending           Review runs only
      held, THRESHOLD 0, gap floor 0,                (small_region_deletions). Not traced.
      frames of 1 to 130 bytes, 120                  None at gap floor 1 or 2, without
      deletion requests in 1,000 cycles:             deletions, or from 6 rows held
      lanes dry inside frames in 4 to 7
      of 12 seeds per ROWS, on commit
      a72877a as well, and at ROWS 7 in 4
      of 12 there only
Y3    Ports 0 and 2 at 2 lanes, port 4 at  Serious   Fixed by commit 1899cb5: at four lanes    pairstart, which fails on
      4 lanes (ROWS 33, THRESHOLD 5), gap            such a start needs the frame's last row   commit 4f43919, and banks
      floor 2, frames of 64 to 250 bytes:            or first two rows held (Block             (seeds 14 and 56 failed)
      a frame that starts as the                     Specification, section 3.4). pairstart
      completer of a lone terminate with             and banks pass seeds 1 to 100
      only its first row held gets no
      read for five cycles, and lanes 4
      and 5 run dry (2 of 30 seeds, 0 on
      commit a72877a; 4 of 205 random
      layouts, 3 there)
Y4    storedgap,frameends seed 41: an      Serious   Open, listed in signoff/pending           storedwide, which fails on
      idle column above the floor sent               (stored_frame_gap). Commit 1899cb5        commit 4f43919; storedlate
      while 18 deletion requests were 8              mends the same cause at four lanes        and shortlate, listed
      counted cycles old, only 17 served             (storedwide passes seeds 1 to 100). At    misses that fail on commit
      (gap before seq 247); 16 of seeds 1            one lane two causes were traced. Behind   1899cb5
      to 400 fail on commit 1899cb5                  a long frame, two one-row frames fill
                                                     the four slots, so the next first row
                                                     can be read only once the current row
                                                     is released, and reads lost to the bank
                                                     of the write leave its lone terminate's
                                                     pair to a waiting idle column. A
                                                     request a few cycles before a terminate
                                                     makes it, or one behind it, the lone
                                                     first word of a pair with too little
                                                     time left for the read. An either-
                                                     parity chain for start_due failed 19
                                                     of seeds 1 to 400, against 16, and
                                                     ranking 1-lane ports at a boundary
                                                     with the continuing frames ran
                                                     continuing lanes dry, so neither was
                                                     kept (Block Specification, section 3.7)
Y5    oddshort seeds 1 to 5: 31 to 38      None      No fault in the RTL. The bench forbade    oddshort
      underruns, each after beats refused            every underrun in that run; it now
      with the region full and with the              applies the rules of sections 7.1 and
      upper count of section 7.2 at 88 to            7.2
      95 words, below 144
Y6    Section 7.2 counted the words of     Minor     Fixed in the Interface Specification,     Bench check of section 7.2
      discarded beats in the lower count,            section 7.2
      so after an underrun a discarded
      beat could be accepted above 2k(U +
      3)
Y7    A deletion request driven just       Minor     Bench fault, mended in the bench. The     Review runs
      before the bench withdrew its                  RTL counted every request on the pins
      permission was not counted by the
      bench (DELETE_COUNT 27 against 26
      counted), on commit a72877a as well
Y8    registers,fabric seed 4: port 5 at   Minor     No fault in the RTL. Allowed by section   registers,fabric
      1 lane, THRESHOLD 2, an underrun               7.2; the bench applies its rules
      with 31 words held and a lower
      count of 22
Y9    The listed misses banks,             Minor     They are sign-off runs now                Sign-off runs
      storedgap,frameends, ratedgap and
      reenable pass with their default
      seeds
Y10   Flops of the fourth slot recomputed  None      8,320: 8 slots of 1,036 flops and 32      Elaboration counts
                                                     wider scheduler counts, as section 3.4
                                                     gives
Y11   Held-write rules of section 3.2      None      No fault. The hold assertions never       Every run
      with four slots                                fired in 2,400 runs, and the slots hold
                                                     more words than U at every lane count
Y12   ACTIVE_CFG read-back of ROWS at      None      No fault. The rows written read back,     Review runs, control unit
      eight lanes                                    also after each restore                   bench
====  ===================================  ========  ========================================  ==========================
