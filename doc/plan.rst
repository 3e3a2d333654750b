=================================
Apapane-TXP Block Specification
=================================

1. Overview
===========

Apapane-TXP is the transmit packer and PCS lane gearbox of a flexible-rate
50G to 800G Ethernet MAC. It takes 1024-bit frame beats from the MAC transmit
queues, stores them per port in SRAM, packs each frame onto 8-byte columns
behind a start column with a deficit idle count, removes idle columns when the
PCS asks, and deals each port's columns over 1, 2, 4 or 8 PCS lanes. A 576-bit
fabric bus of the neighbouring DMA engine crosses the block through two
pipeline stages. The NIC carries two of these blocks, one per 800G cage.

The block is implemented flat, as one level named ``apapane_txp``, on ASAP7.
What is seen at the ports and registers is given in the Apapane-TXP Interface
Specification. The main figures are listed below.

=============================  ===============================================
Item                           Value
=============================  ===============================================
Level and top module           ``apapane_txp``, flat
Kit and corners                ASAP7, SS (0.63 V, 100 C), TT, FF (0.77 V, 0 C)
Main clock                     ``clk_core``, 888.9 ps (1.125 GHz)
Other clocks                   ``clk_fab`` 1000 ps, ``clk_reg`` 5000 ps,
                               ``scan_clk`` 5000 ps (shift only)
Ports served                   1 to 8, each on 1, 2, 4 or 8 lanes
Capacity                       one 16-word beat per cycle, 1.152 Tb/s
Buffer                         8 x ``fakeram7_64x256`` (16 KB, 128 rows),
                               2 x ``fakeram7_64x28`` (descriptors)
Sizing parameter               ``LANE_STAGING_WORDS``, 2 to 6
Outline                        3:2, 48% utilization at floorplan
Signal layers                  M1 to M7
=============================  ===============================================

2. Function
===========

A frame enters as a run of beats for one port. Each beat is written as one
row of the port's region in the buffer, with a descriptor that holds its byte
count, first and last flags and port. A frame becomes ready once its last row
is stored, or earlier by the cut-through rules of the Interface Specification,
section 7.1. The read scheduler then reads the port's rows in order into the
port's row slots, and the packer emits the port's stream from the slots: a
start column, the frame's words, a terminate column, and the idle columns of
the gap. The gearbox takes each port's words into per-lane staging buffers and
presents them to the PCS as word pairs.

3. Data Path
============

3.1 Pipeline
------------

The ``clk_core`` pipeline is listed below. Every stage is one cycle.

=======  ===========================================================
Stage    Work
=======  ===========================================================
I1       Input register at the north edge
I2       Descriptor formed, bank checked against the read, row and
         descriptor written or held one cycle
R1       Port chosen, a row slot reserved, read address to the macros
R2       Macro access, bank select, row and descriptor into the R3
         register beside the macros
R3       Terminate conversion, row into the port's slot queue
P1       Each port places up to ``2k`` words of its stream into the
         registered 16-word P1 beat, with deletions applied
G1       Each lane takes its words from the P1 beat into its staging
         buffer
G2       Output register at the south edge
D1       ``pcs_delete`` registered at the south edge
=======  ===========================================================

The units are listed below in data-flow order. Each is one module in its own
file.

===================  ======================  ==========================================
Unit                 Module                  Function
===================  ======================  ==========================================
Ingress              ``ingress``             I1 and I2, write holding register,
                                             per-port write offsets, occupancy and
                                             ``in_ready``
Elastic buffer       ``elastic_buffer``      Eight ``sram_64x256`` and two
                                             ``sram_64x28``, bank select and R3 row
                                             register
Read scheduler       ``read_scheduler``      Per-port read offsets, frame readiness,
                                             slot counts, port choice
Packer               ``packer``,             R3 conversion, row slots, one emission
                     ``row_convert``,        engine per port, the shared word
                     ``packer_port``,        datapath, P1 beat
                     ``window_datapath``
Rate adapter         ``rate_adapter``        D1, pending deletions per port
Gearbox              ``gearbox``             G1 staging and G2 output per lane
Register port        ``reg_port``            Register file on ``clk_reg``, the set in
                                             force on ``clk_core``, both crossings
Through bus          ``through_bus``         Two gated ``clk_fab`` stages
Clocks and resets    ``clock_reset``         Clock muxes and reset synchronizers
Wrappers             ``sram_64x256``,        Macros, gates and synchronizers
                     ``sram_64x28``,
                     ``clock_gate``,
                     ``clock_mux``,
                     ``sync_bit``,
                     ``reset_sync``
===================  ======================  ==========================================

3.2 Ingress and buffer
----------------------

Row ``r`` of the 128-row space lies in bank ``r mod 2`` at address ``r/2``.
A bank row spans four ``fakeram7_64x256`` macros side by side, macro ``q``
holding words ``4q`` to ``4q+3``, and the bank's ``fakeram7_64x28`` holds the
row's descriptor at the same address. Each port's region is the run of rows
``BASE`` to ``BASE+ROWS-1``, and each port writes and reads its region in
order, so consecutive rows of a port alternate between the banks. The one
exception is the wrap of a region with an odd number of rows, where rows
``BASE+ROWS-1`` and ``BASE`` lie in the same bank. An 8-lane port needs a
write and a read in every cycle, and each such wrap would put both on one
bank, so at eight lanes a region with an odd ``ROWS`` above 1 leaves its
last row unused. The register core hands the ingress and the scheduler
``ROWS - 1`` rows for it with the set in force. A region of 5 rows therefore
holds 4 at eight lanes, too few to cover the ``in_ready`` loop at one row a
cycle, and 5 rows would lose an access at every wrap, so 6 rows is the
smallest region that sends a frame longer than itself whole at eight lanes
(Interface Specification, section 7.1).

The banks are single-port, so a write and a read can share a cycle only on
different banks. The write always gets its bank. The ingress chooses it one
cycle ahead, from registers, between the beat in I1 and the one held beat,
and the scheduler reads only the other bank in that cycle. The scheduler in
turn reports the bank it expects to read next (``want_bank``): the bank of a
port passed over for the write, else that of the port next in order, else
the bank of the next row of the port read now. A registered flag marks the
region's last row, so that row is known to be followed by ``BASE``. The
ingress keeps its write off that bank, and writes to it only when both
pending beats are on it or when the held beat has already waited one cycle.
A beat is therefore written at most two cycles after I1, at most one write
is waiting at any time, and each port writes its rows in order (design
review R5). No term of the R1 grant reaches the macros' write data, address
or enables.

The held beat takes up one change in the order of the banks, such as a
cycle without a new beat, a lane stall or a wrap of an odd region of a
narrower port, and it is freed only by a cycle without a new beat. While
the MAC offers a beat in every cycle the hold stays full, and at each later change the held beat is written on the bank that the
read needs, so the read is lost. A port of up to four lanes needs a read at
most every second cycle and can mostly take a lost read in the next one, but
not when other ports take the reads that follow (design review, case Y3). The 8-lane
port needs a read in every cycle and cannot make one up inside a frame. For
it the ingress lowers ``in_ready[0]`` for one cycle after a beat of it is
stored while the hold loads, so that the held beat is written in that cycle
(Interface Specification, section 7.3). The next change then finds the hold
empty and delays the writes by one row, which a frame read before it is
stored takes from its lead. The ingress therefore takes the cycle only while
the scheduler reports a spare lead (``lead_spare``), and at most once in six
cycles. Otherwise the hold stays full and the next change costs a read, which
the row slots cover (section 3.4).

``lead_spare`` is a register. It is high while the words held for port 0
(section 3.7), with 16 words for each row of its open frame, come to at
least 192. That is the 144 words of U at eight lanes, one row for the change
that loaded the hold, one for the next change, and one for a short last row
that is counted as 16 words until its lookup. Rows of complete frames are
left out, since their last rows can be short. The scheduler counts a write a
cycle after it and registers the flag a cycle later, so the ingress waits
five cycles after each refused beat, until the row delayed by that load of
the hold is counted. The terms are formed from registers and the stored
beat, so neither ``want_bank`` nor the R1 grant reaches ``in_ready``.

Each change thus costs a frame read before it is stored a row of lead or a
read. At eight lanes the changes come from cycles without a new beat and
from lane stalls, never from the wraps of the region.

The descriptor is 28 bits wide and is assigned as given below.

=========  ============  ==================================================
Bits       Field         Meaning
=========  ============  ==================================================
[6:0]      ``bytes_m1``  bytes in the row, less one
[7]        ``first``     first row of a frame
[8]        ``last``      last row of a frame
[11:9]     ``port``      port number
[12]       ``drop``      marker row that closes a frame out of rows
[27:13]                  reserved, written as 0
=========  ============  ==================================================

``in_ready[p]`` is a register. It counts the rows of the region that are
written or on their way, including the beat in I1 and the held write, so an
accepted beat always has a row.

3.3 Deficit idle count
----------------------

Every frame starts on a word, because the start column is the frame's
preamble and the PCS needs starts on a column. The gap after a frame of
``L`` bytes is ``G = 8 - n + 8c`` bytes, with ``n = L mod 8`` and ``c`` idle
columns. For a given frame the possible gaps are therefore 8 bytes apart.

The MAC's own gap is 12 bytes, and the running difference between the gaps
sent and the MAC's is held in the deficit ``D``. At each frame's end the
owed idle count ``I`` is the single value 0, 1 or 2 that keeps ``D`` within
0 to -7 bytes. Exactly one value exists, since the three candidate totals are
8 apart and the window holds 8 values. The shortest gap is 5 bytes, reached
with ``n = 3``, ``I = 0`` and ``D`` at 0 before the frame.

The window of 0 to -3 bytes named in the requirements cannot be held, so it
stays listed as unmet (design review R1). The proof is short. Take a total of
0 and a frame with ``L + 12`` congruent to 4 modulo 8, as with back-to-back
64-byte frames. The next start lies either 4 bytes before or 4 bytes after
the MAC's, so the total becomes -4 or +4, and both lie outside 0 to -3. With
8-byte starts the choices always differ by 8, so a 4-value window is never
enough, and 0 to -7 is the smallest window that always has a choice. The
reference model's tests search every choice for such a sequence to show it.

3.4 Row slots and emission
--------------------------

Each port number owns four row slots of one row each, 32 in all. A port
with two or four lanes also takes the slots of the other port numbers of its
lane group, which then have no lanes, and the 8-lane port takes those of
ports 0 to 3. A port's slots form a queue: the scheduler reserves a place at
R1, R3 writes the row into it, and P1 frees the head once all its words are
placed. Each slot's data register is clock-gated by its load. It takes
either the R3 row or the row of the next slot, and both selects come from
flops: the R3 select from the valid flags, the other from a flop of its own
that always holds the inverse. Mapping cannot then merge the two, so each
data bit is one AND-OR gate. The terminate conversion is a module of its own
(``row_convert``) for the same reason, so that every slot sees the row in
true polarity. Slots are cleared only by the restart of the port that owns
them in the lane map in force.

The slot counts follow from the hold time of a row and from the fetch of the
next frame's first row. A row is reserved at R1, passes R2 and R3, and is
then placed by P1 over ``8/k`` cycles for a ``k``-lane port, or over two P1
cycles at 800G, when the window straddles two rows. A port must also be able
to fetch the next frame's first row while the current frame's last rows are
still held. The needs are listed below.

=====  =========  =========  =================================  ======  =====
Lanes  Row every  Row held   Rows in use                        Needed  Slots
=====  =========  =========  =================================  ======  =====
1      8 cycles   11 cycles  2, and the next frame's first row  3       4
2      4 cycles   7 cycles   2 to 3, and the next first row     6       8
4      2 cycles   5 cycles   3, and the next first row          12      16
8      1 cycle    5 cycles   5, and the next first row          12      16
=====  =========  =========  =================================  ======  =====

The fourth slot of each port number is margin for the reads. While eight
1-lane ports are inside frames at full rate, the continuing rows need a read
in every cycle, and reads lost to the bank of the write or taken by other
ports are made up only once some port reaches a gap (section 3.7). A 1-lane
port becomes eligible with about 22 cycles of words held, against about 14
with three slots, and it fetches the next frame's first row while the
current frame's last rows are still held. The slots add 8,320 flops
(section 9).

The 800G port needs six slots with R3, so every read lost to the bank of the
write or to another port ran a lane dry when it had only six (section 3 of
the review table). It takes the sixteen slots of ports 0 to 3, which leave
ten rows of slack, and so does a 4-lane port in its group. The slots of
ports 4 to 7 are not added. The scheduler mirrors every slot of a port in a
ring of row lengths, and 32 slots would double the ring of port 0, widen
every port's slot count and word sum and deepen the selection of the two
oldest rows. The gain would be small, because the port drains up to one row
a cycle and the scheduler reads at most one, so slack refills only while the
port sends short rows or gaps.

The 800G port builds that slack before each frame. It starts a frame once
the frame's last row or its first five rows are held, and stalls in the gap
until then. The slack covers reads lost to the bank of the write, which the
port cannot make up inside the frame, among them a read at each change in
the order of the banks that finds the write hold full (section 3.2). A
start on the first
row alone left an idle column where none was owed in 5 of 40 seeds of the
``oddrows`` run, so four rows are kept as margin. The slack is refilled only
by these stalls and by lane stalls. A frame whose start column completes the
previous frame's lone terminate skips this rule, so at eight lanes it is
placed that way only once its last row or its first two rows are held, and a
waiting idle column completes the pair otherwise.

Below eight lanes a frame starts once its last row is held and, while
another frame is ready, the row after it too, so that the next frame's first
row is at hand if the terminate is the first word of a lane pair. At four
lanes a row lasts two windows, which is shorter than a read, so a frame
starts only once the four rows after its last row are held, and a frame
whose start column completes a lone terminate is placed that way only once
its last row or its first two rows are held, as at eight lanes. A read takes
three cycles from R1 to its slot, and a frame of one or two rows ends within
four windows, so the short frames behind it that complete lone terminates in
turn must find their first rows already held. The four rows cover them.

Before a row enters a slot, R3 converts its terminate word. For a last row
with ``m`` full words and ``n`` bytes over, word ``m`` becomes the terminate
column at ``n``, so the slot holds the frame's words exactly as they are sent.
A full 128-byte last row has its terminate column as a seventeenth word,
which P1 supplies. One converter serves the block, since R3 carries one row
per cycle.

Each port's emission engine keeps a lane pointer ``ptr``, the count of words
sent modulo ``2k``. In a cycle in which every lane of the port has taken its
previous words, the engine builds its next window of up to ``2k`` words in
stream order and rotates it by ``ptr`` into the port's positions of the P1
beat. A window holds, in order, the current frame's words from the head row
(continuing into the next row), its terminate column, the owed idle columns
less any deletions, and the next frame's start column and first words. It
holds at most one start column, and it never ends on a terminate column that
is the first word of a lane pair: the pair is completed with the first owed
idle column that is kept, the next frame's start column, or one waiting idle
column when no frame is ready. When pending deletions remove every owed idle
column of that gap, the pair is completed as if none were owed. A frame that
began as the completer of such a pair has its start column on the lane of its
own terminate, so for that frame the owed columns are deleted in the
terminate's own window, or else the first kept one completes the pair. A
window that would need a third row ends before the next start column, and the
rest follows in the next cycle, so no idle column is added inside a frame.

The engine plans each window one cycle ahead. With the plan it registers,
for every entry of the window, which word of the two head rows the entry
takes, the rotation of the current frame's words and the phase of the next
frame's words, whether each position carries a current word, a next word or
a control column, and the choice of head row for the next frame, held in
two flops so that mapping builds AND-OR gates for it. Entry ``c`` of a
window of ``W`` words only ever takes a word whose index in the two head rows
is ``c`` modulo ``W``, so it is wired to at most nine of the 32 words. The
words themselves pass through one datapath (``window_datapath``) shared by
all ports, with one entry for each of the 16 positions of the P1 beat. Each
position takes the selects of the port that owns its lane, picks the current
frame's word and the next frame's word from that port's head rows, and
rotates both in four levels of 2:1 selects over halves. Level ``h`` turns
each block of ``2h`` positions by the amount modulo ``2h`` from halves already
turned modulo ``h``. A level wider than the owner's window passes its words
straight, so windows of every width share the levels. The P1 register then
takes the current word, the next word or the control column as coded.

The datapath follows from the lane map. Lane groups never overlap, so each
position has exactly one owner at a time, while up to four ports can own it
in some map (positions 14 and 15 belong to port 0, 4, 6 or 7). A funnel
shifter, a next-row select and two rotators in every port, each sized by the
port's largest lane count, built the selection once for every possible owner,
and the P1 select then kept the owner's words only. Port 0 alone carried
rotators over all 16 positions. The shared datapath builds the selection
once per position. In unit synthesis of the packer and gearbox at
``LANE_STAGING_WORDS`` = 4 it lowered the count from 166,471 to 134,884
cells. With the slot selects and the separate terminate conversion the two
units went from 179,960 cells at commit 96c57e4 to 126,307, and the worst
path into the P1 word registers from 122.0 to 167.9 ps of slack.

A port with no ready frame fills its windows with waiting idle columns while
it is enabled. These are not counted by the deficit.

3.5 Rate adapter
----------------

Requests on ``pcs_delete`` are registered in D1 and counted per port in a
saturating counter of 0 to 15 with a sticky overflow flag. Deletions are
applied in P1, to the owed idle columns of the window being built and to
waiting idle columns, never to the first ``GAP_FLOOR`` columns of a gap.
Because P1 holds the owed idle columns as state until it places them, a
request counts against every idle column not yet placed, however early the
next frame's rows were read (second review, case 5).

A request registered in D1 at cycle ``t+1`` acts on the window built in that
cycle. An idle column placed before it is at most ``1 + LANE_STAGING_WORDS/2
+ 1`` counted cycles from the lanes: 5 at a staging depth of 6, within the
bound of 8.

3.6 Gearbox
-----------

Each lane takes its words from the P1 beat on its own, when its staging
buffer, counted at the start of the cycle, has room for them. P1 moves a port
on once all its lanes have taken their words. The room for one word and for
two words is registered with the count, and so is a flag that the lane will
hold its port back in the next cycle, formed from the packer's next pending
words and the next room. The take and the port's advance are then a few
gates from flops. The output register G2 loads the lane's next pair from the
staging buffer, or straight from the words taken in the same cycle, whenever
it is empty or ``pcs_ready`` is high. ``pcs_ready`` drives only that load,
the staging pop and the lane's own flags, so a pair is sent exactly once and
at up to one pair per cycle, and no path runs from ``pcs_ready`` into P1
(design review R6, second review case 1).

Each word of a staging buffer is clocked through a clock gate of its own,
enabled when the lane takes a word into that place, so the staging words
need no hold multiplexers. At ``LANE_STAGING_WORDS`` = 4 this adds five gates
a lane, 40 in all, which are held open by ``scan_en`` in shift like every
other gate.

3.7 Store and forward
---------------------

The scheduler keeps, per port, the stored rows of complete frames and the
rows of the frame still being written. It reads a port when the port has a
free slot and its next row belongs to a complete frame, to a frame it has
already begun, or to a frame that meets a cut-through rule: its threshold of
rows is stored, or the region is full with no complete frame in it (second
review, case 4).

Among the ports it may read, the scheduler serves the classes listed below in
turn. Within a class the port with the lowest key is served first, and ties
go round robin. The key is the cycles of words the port's slots hold at its
lane count, counting each row by its length and a row not yet looked up as
16 words, less the words the packer has already placed in windows from its
head rows (``words_taken``, reported by each port's emission engine).

=====  ==================================================================
Class  Ports
=====  ==================================================================
0      the next row continues a frame or the packer signals ``start_due``,
       at one lane or in a frame read before its last row was stored
       whatever the key, otherwise with a key of at most 12, or, at two
       lanes or more, the next row is a frame's first row and the key is
       at most 8
1      slots end on a frame boundary with at most one frame end held, or
       the next row is a frame's first row and the key is at most 8
2      every other port
=====  ==================================================================

Rows that continue a frame never need more than one read a cycle, because
eight lanes take at most one full row a cycle and start, terminate and gap
columns only lower that. A wider port with a key above 12 holds three rows
or more and waits behind the ports at a frame boundary, whose next first row
is due sooner. A frame read before its last row was stored has no key limit
at any lane count, because its rows must reach the slots within the margin U
derived below. A port whose next row is a first row ranks in class 1 once
its key falls to 8, even with several frame ends held, because a deletion
request can still remove the idle columns owed before its last terminate and
call for the next first row within a few cycles. At two lanes or more it
ranks in class 0 instead and competes by key with the ports inside frames,
because a row lasts at most four windows there and ``start_due``, which rises
only once the frame's last row is held, comes too late to fetch the next
frame's first rows while the reads are saturated. A 1-lane port stays in
class 1, behind the ports inside frames, because a 1-lane port inside a frame
holds up to 24 cycles of words under a key that stops at 15, and boundary
ports of lower key would take its reads until its lane ran dry.

A 1-lane port has no key limit. It becomes eligible with three rows held,
about 22 cycles of words, and its row must be read about 5 cycles before
those run out (R1 to R3, the plan, and one cycle more when the frame began on
an odd word, so that each window straddles two rows). Reads go to the lowest
key, which is the earliest deadline. The wait has no bound from the port
count, because other ports of the class can take several reads each while
one waits, and reads are lost to the bank of the write. While every port of
a lane map is inside frames of full rows at full rate, the continuing rows
need a read in every cycle, so a lost read is made up only once some port
reaches a gap. In the ``fullrate`` run 8% of cycles lose their read this way.
The fourth slot of each port number covers these waits (section 3.4).

The packer signals ``start_due`` when the next frame is ready but its first
row is not held, and the terminate column of the frame before it will be the
first word of a lane pair with no idle owed: only that start column can
complete the pair. The terminate's position is predicted from the word
offset in the head row, the lengths of the last rows and the idle columns
owed after each frame end on the way, through up to three frame ends held in
the first four places of the queue or at R3, so ``start_due`` rises as soon
as the last of those frames is held, not only once the frames before it are
sent. At a gap floor of 0 an owed idle column counts as not owed when pending
deletion requests, and one request more that can still arrive, will remove
it. Along the chain, two pending requests are not used up, because the rate
adapter reports no count above two and more can be pending. The signal is held
through the one gap window between two frames. A 1-lane port at a boundary
is otherwise served after the continuing frames, since a late first row
only lengthens a gap. The order is kept as a registered
matrix, so the choice at R1 is two gate levels deep.

With every lane ready and eight 1-lane ports of short frames, the reads are
saturated. In seed 6 of the ``storedgap`` run, cycles 300 to 2,900 made 2,516
reads (0.968 a cycle), 83 cycles lost their read to the bank of the write and
one had no port eligible, and the lanes carried a pair in 79.9% of their
cycles. Frames of 64 to 250 bytes take 1.65 rows and 22.1 words on average,
so full lanes would need about 1.2 reads a cycle, and the rest of the lane
cycles are stalls in gaps, which section 5.1 of the Interface Specification
allows.

At one lane the four slots and the saturated reads also cost exact gaps of
section 5.3 of the Interface Specification, in two cases. Behind a long
frame, a short last row and two one-row frames fill the slots, so the next
frame's first row can be read only once the current row is released. When
the last short frame's terminate is the lone first word of a lane pair, that
row is then due within about two reads, and reads lost to the bank of the
write in both leave the pair to a waiting idle column. A deletion request
that arrives a few cycles before a terminate can also remove the idle column
that would have completed its pair, or move a terminate behind it to the
first word of a pair, and ``start_due`` then rises with too little time left
for the read while the continuing rows of other ports take the reads. The
waiting idle column then serves the pending requests late. On the RTL of
commit 1899cb5, 16 of seeds 1 to 400 of ``storedgap,frameends`` fail with a
waiting idle column or a request served late. Seeds 41 and 225 were traced
to the first case and seed 73 to the second, and ``storedlate`` and
``shortlate`` are loads of the same kind. The port is not held
in the gap before the chain, because the chain's rows and the next first
row do not fit the four slots together with the frame before them.

A frame read before its last row was stored can run out of rows. The
scheduler decides this, since it counts both the rows written and the words
held. A port is out of rows in the first cycle in which the next row of such
a frame is not written and the words held for it, in its slots and at R1 to
R3 less the words already placed in windows, last fewer than U cycles at its
lane count. From that cycle the ingress drops the rest of the frame and
writes only its last beat, as a one-row marker (design review R4). The
scheduler tags its later reads of the port up to the frame's last row, and
the packer discards a tagged row at R3, where the scheduler releases its
slot. Once every row kept for the frame is in a slot the scheduler raises
``frame_dry``, and the packer sends every word it holds and then the error
and terminate columns. The error column follows the last held word in the
same window, so no lane misses a cycle before it. A terminate that would be
the lone first word at the end of a window is placed in the next window
instead, where the gap rules of section 3.4 complete its lane pair. The
port's next frame is read only after that underrun, so its rows never enter
the queue behind the frame's last words.

U is the longest time from the write of a row to the first window that can
use it. A row written in cycle t is counted in t+1 and its port is eligible
from t+2. No decision was taken in t, so the held words fill the windows up
to t+U-1 at least, and the row must be planned from t+U. The steps are given
below for a port of k lanes.

==============================================  ========
Step                                            Cycles
==============================================  ========
Write counted by the scheduler                  1
Eligibility registered                          1
R1, R2 and R3                                   3
Reads lost to the bank of the held write        4
One read of each other port                     8 - k
U                                               17 - k
==============================================  ========

U is therefore 16, 15, 13 and 9 cycles at 1, 2, 4 and 8 lanes, or 32, 60,
104 and 144 words. The held words are compared with these counts directly,
not through the key, which stops at 15. The slots of every lane count hold
more (64, 128, 256 and 256 words), so a port that keeps its slots full never
runs out. A frame started at its threshold keeps running only while each
later row is written U cycles of words ahead of its windows. Lane stalls are
not credited, so a port whose lanes stall gives up sooner than it has to (in
the 200G step of ``longframe``, where a lane takes a pair every 24 cycles,
every frame held back by the MAC ends in an underrun).

The decision, the discard tag and ``frame_dry`` are registers. The
decision and ``lead_spare`` (section 3.2) are the only flags formed from
``words_taken``. ``frame_dry`` and the
port's eligibility follow a cycle later from the registered state, and
``rows_waiting`` is reported low while ``frame_dry`` is high, so that the
packer starts such a frame without waiting for the rows behind it and its
start rule gains no term. The packer ends a frame only when ``frame_dry`` is
high and no row of the frame is held after the window, and it ignores the
descriptor's ``drop`` bit, so neither the descriptor nor a count reaches its
underrun test.

4. Memories
===========

The macros are listed below with their use.

===================  =====  =====================  ===========================
Macro                Count  Size (um)              Use
===================  =====  =====================  ===========================
``fakeram7_64x256``  8      33.25 x 46.80          Row data, 4 per bank
``fakeram7_64x28``   2      14.63 x 6.00           Descriptors, 1 per bank
===================  =====  =====================  ===========================

The ten macros take 12,624.4 um2. They have a typical Liberty view only, so
their delays are derated by 10% in sign-off and their 218 ps access is timed
as 240 ps. The wrappers ``sram_64x256`` and ``sram_64x28`` hold the kit macros,
and the project supplies behavioural models of both, since the kit ships only
empty stubs for these sizes. Figures that rest on these views are estimates.

5. Clocks, Resets and Modes
===========================

5.1 Clocks
----------

The clocks are listed below. The three functional clocks are asynchronous to
each other.

=============  =========  ===================  ====================================
Clock          Period     Uncertainty s / h    Registers
=============  =========  ===================  ====================================
``clk_core``   888.9 ps   27 / 8 ps            all but the through bus and
                                               register file
``clk_fab``    1000 ps    30 / 8 ps            through-bus stages
``clk_reg``    5000 ps    30 / 8 ps            register file
``scan_clk``   5000 ps    30 / 8 ps            every scan flop, shift mode only
=============  =========  ===================  ====================================

``clk_reg`` and ``scan_clk`` have no setup uncertainty of their own in the
requirements, so they take the larger stated figure.

5.2 Modes
---------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
each functional clock's ``clock_mux`` selects ``scan_clk``, every clock gate is
open through its test enable, and each reset synchronizer passes its raw reset.
Scan chains never mix clock domains. Each domain's flops are cut into
vertical stripes of at most 1,234 flops, one a chain, and a chain runs down
the west half of its stripe and back up the east half. The through-bus
stages are stitched at the die edges where they are placed, so the one
``clk_fab`` chain crosses the macro field once (run 029).

5.3 Resets and crossings
------------------------

Each domain has its own active-low reset, asserted asynchronously and
released through a two-stage ``reset_sync``. Flops reset synchronously from
that output, because the kit's scan flops have no asynchronous reset.
``in_ready``, ``pcs_valid``, ``fab_out_valid`` and ``reg_ack`` are gated by the
synchronizer outputs, which fall as soon as the reset input falls (design
review R9).

``clk_reg`` and ``clk_core`` meet in two toggle handshakes, configuration down
and status up. Each passes only its toggle through a ``sync_bit``, holds its
data stable until the acknowledge returns, and captures the data on the
synchronized toggle. Both halves of each handshake are reset when either
domain resets. The register side keeps the last set it saw in force, apart
from the shadow registers, and resends only that set after a core reset; after
a register reset it sends nothing (design review R7, second review case 2).
``clk_fab`` meets no other clock.

The crossing reset that clears both halves combines ``rst_core_n`` and
``rst_reg_n`` in a ``reset_sync`` for each clock, so it falls at any moment of
the cycle. Each half takes a copy of it through a ``sync_bit``, and every
handshake flop and every load enable of the set in force and of the status
snapshot uses only that copy, so a reset leaves the whole old set or the whole
new one. No reset clears the data of a handshake (the transfer, its kind and
the commit result). The ``clk_core`` request passes four stages, two more than
the copy, so that a request still on its way when the reset falls is dropped.
The register side blocks new transfers with the crossing reset itself, so that
a write made while the other domain is in reset is dropped. The ``clk_core``
crossing reset is released only after the ``clk_reg`` one, so that after a
short reset ``clk_core`` cannot send a new snapshot while ``clk_reg`` may still
take the one sent before it. The register side needs no such wait, because
``clk_core`` is the faster clock. A zero-delay simulation cannot show a partial
load, so the testbench asserts that these load enables never change between
two edges of their own clock while resets fall within the cycle, and the
constraints bound each reset path by the clock that it reaches.

6. Ports and Pins
=================

The pins are grouped by edge below, with their budgets counted from the mean
clock arrival at the port registers.

===============  ===============================  ====  =====  ======  ======
Edge             Interface                        Pins  Clock  Budget  Layers
===============  ===============================  ====  =====  ======  ======
North            Ingress (``in_*``)               1165  core   356 ps  M5, M7
North, east end  Register port (``reg_*``)        75    reg    2.0 ns  M5, M7
North, centre    Clocks and resets                7                    M5, M7
North, west end  Test                             66    scan   2.5 ns  M5, M7
South            PCS lanes (``pcs_*``)            1112  core   445 ps  M5, M7
West             Through bus in (``fab_in_*``)    577   fab    450 ps  M4, M6
East             Through bus out (``fab_out_*``)  577   fab    450 ps  M4, M6
===============  ===============================  ====  =====  ======  ======

The north edge carries 1313 pins. On two vertical layers with pitches of
0.048 um (M5) and 0.064 um (M7), a 300 um edge offers over 10,000 tracks, so
pins can be placed on every fourth track of each layer. The west and east
edges carry 577 pins each over about 100 um of the middle of a 200 um edge.

7. Floorplan
============

Data flow runs north to south and the through bus west to east across the
middle. Each region is held to 60% cell density at placement. The regions are
listed below, with x and y as fractions of width and height from the
south-west corner.

=====================  ============  ============  ================================
Region                 x             y             Contents
=====================  ============  ============  ================================
Ingress band           0 to 1        0.93 to 1     ``in_*`` pins, I1, holding
                                                   register
Macro field            0.06 to 0.94  0.43 to 0.93  Eight data macros in four
                                                   quarter columns, bank 0 above
                                                   bank 1, logic between the
                                                   column pairs
Descriptor macros      0.38 to 0.62  0.37 to 0.43  Two 64x28, ``R0`` and ``MY``,
                                                   pins facing each other
Core band              0 to 1        0 to 0.37     Scheduler, slots, P1, gearbox,
                                                   ``pcs_*`` pins in lane order
Edge strips            0 to 0.06,    0.43 to 0.93  Through-bus stages beside
                       0.94 to 1                   their pins
Register corner        0.88 to 1     0.93 to 1     Register file, synchronizers
=====================  ============  ============  ================================

Each ``fakeram7_64x256`` has its 521 signal pins on one 46.8 um edge on M4.
Columns 0 and 1 face each other across one channel and columns 2 and 3
across another, so each channel carries the write data of two quarters and
holds their bank read multiplexers. Channels are 22 um wide, with soft
blockages at their mouths. The macros are placed flush with the field's edges,
so no row under 14 um is left beside them.

The column pairs stand at the west and east ends of the field, beside the
edge strips, so the logic between them is one area joined to the core band.
Over a macro only M6 is free for horizontal wires. With the pairs at 0.18
and 0.82 of the width, the row slots were placed on both sides of the field
and their data crossed the macros, and a trial global route of the placed
design left 289,402 overflow. With the pairs at the ends the same route left
156,507, with 7% less wire (run 010).

The power grid has rails on M1 and M2, straps on M5 and M6 over the cells and
over the macros down to their M4 supply pins, M7 straps that join M6 to M8,
and a uniform mesh of 1.6 um straps at a 12 um pitch on M8 and M9. Wider
straps over the macro field, as first planned, were left out, because
pdngen's macro grids split the mesh into islands there. The descriptor
macros are 6 um tall, so only two or three straps of the 5.4 um M5 pitch
crossed them, and sign-off read 3.44% of drop at descriptor macro 1 against
2.5% (run 027). Each descriptor macro therefore has its own M5 straps at a
1.08 um pitch, joined to M6. These took VSS to 2.87%, but VDD stayed at
3.43% (run 028). Each macro's VDD straps join the M6 VDD strap across its
upper part through 14 vias, as its VSS straps join theirs, so the grids of
the two rails over the macro match and the cause of the VDD figure is not
known yet. Static drop is judged with each rail fed at 16 um
pads on a 50 um pitch on M9, with 5 mW for each 64x256 macro and 1 mW for
each 64x28 (design review R12).

The die follows from the synthesized area at 48% utilization (cells and
macros over the core) and is fixed at RTL freeze. Section 9 gives the figures.

8. Timing
=========

8.1 Row and descriptor read
---------------------------

The read ends in the R3 registers beside the macros, not in per-port state,
so it needs no clock offset. The budget from the descriptor macro to R3 at SS
is given below.

=====================================================  ========
Item                                                   ps
=====================================================  ========
Period                                                 888.9
Setup uncertainty                                      -27.0
Descriptor access, 218 ps derated 10%                  -239.8
Capture setup                                          -30.0
Late OCV on the unshared clock path                    -20.0
Left for the bank select and the local wire, before    572.1
data-path OCV
The same after 5% late derate on the data path         544.9
=====================================================  ========

Only one AND-OR gate lies in that path. The bank select is copied for each
data quarter and for the descriptors in both polarities, so no copy drives
more than 256 gates. The long wire from the macro field to the slots starts
at R3, and its budget is given below.

=====================================================  ========
Item                                                   ps
=====================================================  ========
Period                                                 888.9
Setup uncertainty                                      -27.0
R3 clock to output, 71.4 ps derated 10%                -78.5
Capture setup                                          -30.0
Late OCV on the unshared clock path                    -20.0
Left for wire, terminate conversion and slot enable,   733.4
before data-path OCV
The same after 5% late derate on the data path         698.5
=====================================================  ========

The clock to output is that of the kit's ``DFFHQNx1`` at SS with a 20 ps
clock slew and a 2.88 fF load. The decode of ``m`` and ``n``, one byte
multiplexer and the slot load multiplexer need 4 to 6 gates, which leaves
most of the budget to the wire. The requirements fix this loop at one cycle
from the macro to the port state. No function needs that: the scheduler
keeps its own length and last flag for every row and never reads the
descriptor, and the descriptor only decides how a row is converted and where
its words go, so it travels with the row (section 3 of the review table).

8.2 Ports
---------

Every input and output is registered at its edge. The ingress allows 356 ps
into and out of the block, the PCS lanes 445 ps, the through bus 450 ps and
the register port 2.0 ns. ``pcs_ready`` reaches only the lane output
register's load (445 ps in, 417 ps left after uncertainty), and
``in_valid`` reaches only the ``in_ready`` update and the I1 enable.

Hold repair is expected at the ingress, PCS and fabric inputs, and at every
data macro input (50 ps hold). The base library is LVT for flops and clock
buffers, with SLVT allowed in repair up to 28% of cells. OCV is 5% on cells
and nets, early and late.

9. Size
=======

The size by unit is given below in cells, as planned, as synthesized in
runs 001 (first RTL) and 003 (restructured packer with three slots per port
number), and as synthesized by the flow for the RTL of commits 96c57e4 (RTL
freeze) and 56c7489 (slot selects, shared word datapath and gated staging
words). Every synthesis uses ``LANE_STAGING_WORDS`` = 4, and the counts
include buffers.

=================================  =======  =======  =======  =======  =======
Unit                               Planned  Run 001  Run 003  96c57e4  56c7489
=================================  =======  =======  =======  =======  =======
Ingress                            4,500    7,556    7,422    9,959    9,959
Elastic buffer and read scheduler  2,500    5,831    7,703    17,657   17,993
Packer and rate adapter            47,000   185,643  155,722  163,263  117,644
Gearbox                            5,500    27,204   15,814   15,617   8,509
Register port                      2,000    11,500   11,506   11,562   11,562
Through bus                        2,500    2,312    2,312    2,312    2,312
Clock, reset and test              300      142      153      245      246
Total                              64,300   240,188  200,632  220,615  168,225
=================================  =======  =======  =======  =======  =======

The flops (37,059 in run 003) and the multiplexers that select words from
the row slots dominate. Each step of ``LANE_STAGING_WORDS`` moves the count by
about 1,500 cells, under 1% of it, so the parameter cannot bring the count
near the planned 50,000 placed cells. The planned size is corrected to the
count of run 003, about 200,000 cells before scan and repair, and the die
follows the synthesized area. For the 217,485 cells of commit f5d66dd
(run 006) it is 364.554 x 243.0 um at 47.9% utilization.

The changes of sections 3.4 and 3.6 take the flat netlist from 220,540 cells
(39,179 flops, 28,914.6 um2) at commit 96c57e4 to 168,147 cells (39,157
flops, 25,571.9 um2) at commit 56c7489. The sign-off counts 148,074 logic
cells with buffers and ties aside, within the limit of 150,000, against
198,640 at 96c57e4. The elastic buffer and scheduler RTL is the same in
both columns, so the 336 cells between them are a variation of mapping.
With the deadline underrun rule of section 3.7 merged in (commit 0fa2a99)
the netlist holds 168,538 cells (25,611.3 um2), 148,557 of them logic
cells, 1,443 under the limit. The die followed the smaller area at 48%
utilization, 351.162 x 234.090 um.

The fourth row slot per port number (section 3.4) adds 8,320 flops. The
netlist of commit 4f43919 holds 191,929 cells (29,921.0 um2, run 041), and
the RTL freeze moves to that RTL. The die is solved again from its area at
48% utilization, 370.170 x 246.780 um.

9.1 Throughput by staging depth
-------------------------------

The throughput of the two workloads at each staging depth is given below,
from the reference model's estimate and from the testbench runs on the RTL of
commit 8899483 (``make bench`` and ``make throughput``).

=============  ==============  ==============  ==============  ==============
Staging words  Model 1 x 800G  Bench 1 x 800G  Model 8 x 100G  Bench 8 x 100G
=============  ==============  ==============  ==============  ==============
2              816.1           808.8           129.4           117.0
4              925.7           922.3           129.4           118.1
6              969.1           968.3           129.4           119.2
=============  ==============  ==============  ==============  ==============

Figures are in Gb/s, the 8 x 100G ones for the slowest port. A stalled lane
holds its port's P1 beat until it takes its words, so a shallow staging buffer
costs the 800G port more than the 100G ports, whose lanes stall alone. Every
depth meets both goals; the bench's 100G figures sit below the model's
because the model leaves out row reads and bank conflicts.

10. Verification
================

The Python reference model in ``model/`` implements the stream rules of the
Interface Specification at the column level, with its own tests. The
self-checking testbench in ``tb/`` is written from the Interface
Specification, apart from the RTL. Its runs are listed below.

=======================  =========================================================  ==============
Run                      Purpose                                                    Review items
=======================  =========================================================  ==============
``workload``             1 x 800G, throughput and power workload                    R6
``ports8``               8 x 100G, slowest port's throughput                        R6
``mixed,drainpair``      50G at half fill, speed change in service, then a port     R8, D2, case 3
                         disabled with a frame open behind a terminate that is
                         word 0 of a lane pair
``resets,resetload``     each reset alone in traffic, first cycle after, a core     R7, R9, case 2
                         reset after a refused ``PORT_ENABLE`` and after one lost
                         to that reset, then reset edges while a commit and its
                         acknowledge cross
``delete``               deletion latency, gap floor, saturation                    R2, case 5
``backtoback``           frames of 64 to 1518 bytes, running total, then 800G at    R1, R2, R3
                         floor 0 with deletions pending and short frames, owed
                         one or two idle columns, that start as the second word
                         of a terminate's lane pair
``gaps``                 ``in_valid`` gaps inside packets                           R4
``banks``                forced bank conflicts with scoreboard                      R5
``registers,fabric``     register port and refused commits, then the through bus    R8
``longframe,oddrows``    long frames in a small region, underrun, then 800G in      R4, R5, case 4
                         odd regions of 83 and 127 rows, also with frames stored
                         just in time to follow a terminate that is word 0 of a
                         lane pair, and cut-through frames of up to 125 rows in
                         odd regions of 33 to 47 rows
``readygap``             800G from odd regions of 39 to 125 rows at threshold 1     D10
                         or 2, then 1518-byte frames sent whole from 6 and 7 rows
                         and ended in underruns from 5, with a beat offered in
                         every cycle in which ``in_ready`` allows
``fullrate``             8 x 100G at full rate, then four underruns of port 5 in    R4, D1
                         service, each from its own streams
``storedgap,frameends``  exact gaps of frames stored long before their turn, then   R1, R2, R4
                         short frames and underruns at 1 to 8 lanes
``ratedgap``             exact gaps of frames stored long before their turn, with   R1, R2, R4
                         each lane at its rated 100G
``oddlong``              800G frames of up to 125 rows with a short lead, sent      D10
                         whole from odd regions of 7 to 33 rows and ended in
                         underruns from 5 rows (section 3.2)
``reenable``             8 x 100G with port 1 stalled, disabled, drained and         R8, D6
                         enabled again twelve times while the others carry
                         traffic, with exact gaps
``oddshort``             800G frames of 64 to 200 bytes from 5 rows at threshold    D10, X1
                         1 with a beat offered whenever ``in_ready`` allows
``fitrows``              frames of 64 to 250 bytes that fit regions of 2 to 4 rows  Y1
                         held, at threshold 0, with no underrun allowed
``pairstart``            a 4-lane port beside two 2-lane ports at threshold 5 and   Y3
                         full offer, whose frames start as completers of lone
                         terminates
``storedwide``           exact gaps and deletion latency of two 4-lane ports whose  Y4
                         reads are the narrow point, with random requests
``storedlate``           ``storedgap`` from other streams (listed miss)             Y4
``shortlate``            ``frameends`` from other streams (listed miss)             Y4
=======================  =========================================================  ==============

A run names its tests separated by commas. They run one after another, and
each starts with every port drained, the stimulus at its starting values and
its random streams seeded afresh. Every test can also be run alone.
``pairstart``, ``storedwide``, ``storedlate`` and ``shortlate`` seed their
streams from the run's seed plus 22, 6, 187 and 10, and each underrun round
of ``fullrate`` seeds them afresh from the seed plus 13, 26, 39 and 52. The
sign-off list groups the tests into twelve runs, among
them ``delete,gaps``, ``backtoback,banks,pairstart``,
``longframe,oddrows,fitrows``, ``readygap,oddlong,oddshort`` and
``storedgap,frameends,ratedgap,storedwide``, and runs
``reenable`` with ``+stop_wait=200``, which gives up each round's wait for
the MAC to close port 1's open frame after 200 cycles instead of 20,000.
``make -f tb/bench.mk bench-long`` runs the full ``reenable``.
``storedlate`` and ``shortlate`` fail on the current RTL at one lane (design
review case Y4). They are listed misses, outside the sign-off list, and
``make bench-misses`` fails if either of them passes.

On a port that can start frames before they are stored (a threshold, or a
frame longer than its region) an underrun is an error only when a beat of
the frame was refused with room in the region, or when the first discarded
beat was accepted while the lower count of the Interface Specification,
section 7.2, was at least 2k(U + 3). Elsewhere every underrun is an error.

The ``resetload`` phase takes ``rst_reg_n`` low in the low half of a
``clk_core`` cycle, 2 to 5 ``clk_core`` edges after the ``clk_reg`` edge that
raises ``reg_ack`` for a COMMIT, and ``rst_core_n`` low in the low half of a
``clk_reg`` cycle, 1 to 3 ``clk_reg`` edges after it, each early and late in
that half. The COMMIT takes port 0 from 8 lanes to 1 and adds port 1 with 1
lane. The request arrives 4 ``clk_core`` edges and the acknowledge 2
``clk_reg`` edges after that ``reg_ack`` edge, so both load cycles are
covered. After each reset, ``ACTIVE_CFG`` must read back one whole set, old
or new, and traffic must pass on its ports.

The ``fullrate`` run offers a beat in every cycle in which a port is ready,
with store and forward, frame lengths uniform over 64 to 1518 bytes and every
lane ready, and gives the rate of its slowest port. After the measured
window, port 5 sends frames of 65 to 140 bytes for 2,000 cycles and is then
given a 9000-byte frame that fills its region, which the MAC holds until the
frame underruns, three times over. Every port then runs on for 2,000 cycles.

The ``readygap`` run also offers a beat in every cycle in which
``in_ready[0]`` is high, with every lane ready. Port 0 at 8 lanes sends 150
frames of 64 to 9,600 bytes from each of the regions of 123, 39, 77, 101 and
125 rows, at threshold 2, 1, 2, 1 and 2. Every second frame is 1,518 bytes or
shorter, and every frame fits its region. It then sends 20 frames of 1,518
bytes at threshold 0 from regions of 6 and 7 rows, where an underrun is an
error, and from a region of 5 rows, which holds 4 at eight lanes and must end
every one of them in an underrun.

The ``drainpair`` phase restarts port 0 at 4 lanes next to a busy port 4 at
gap floor 2. Port 0 stores a 939-byte frame and the first beat of an 11-beat
frame, and is disabled 0 to 7 cycles after that beat. The 939-byte frame then
ends with a terminate at n = 3 as word 0 of lane 3, with no idle column owed,
and the waiting idle column that completes the pair must leave in the same
cycle. The ``ratedgap`` run is the ``storedgap`` load for 40,000 cycles with
each lane ready in about 25 of 36 cycles at random.

Every run checks the lane rule of the Interface Specification, section 5.1,
on every port. A lane that has carried a word of a frame must not drop
``pcs_valid`` before its last word of that frame in a cycle in which
``pcs_ready`` is high on all the port's lanes and was high on all of them in
the three cycles before, so a stall and the three cycles after it are not
counted. A frame that ends in an underrun is held to the same rule, around
its error column and up to its terminate column.

Every run also checks each gap against section 5.3 of the Interface
Specification. A gap must hold exactly its owed idle columns less its
deletions when the next frame's last beat was accepted at least 12 cycles
before the gap could first be placed, which is 4 cycles to store it and the
margin of 8. The bench takes that cycle as the transfer cycle of the port's
word ``k`` x (``LANE_STAGING_WORDS`` + 6) words before the gap's first
column. The plusarg ``+gap_ready_margin=N`` replaces the margin for studies.

The register port's RTL holds immediate assertions, active in every run, that
the load enables of the set in force and of the snapshot (``clk_core``) and of
the status snapshot (``clk_reg``) change only at a rising edge of their own
clock, except while that domain's own reset is asserted. Synthesis reads the
RTL without assertions.
