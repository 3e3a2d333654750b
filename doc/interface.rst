=====================================
Apapane-TXP Interface Specification
=====================================

1. Overview
===========

Apapane-TXP takes Ethernet frames from the MAC transmit queues as 1024-bit
beats, buffers them per port, and sends each port's frames as a stream of
64-bit columns over one, two, four or eight PCS lanes. Up to eight ports share
the block, from eight 100G ports to one 800G port. This document states what
is seen at the block's ports and registers. Internal structure is described in
the Apapane-TXP Block Specification.

A *word* is one 64-bit column. A *row* is one ingress beat of 16 words. Bytes
are numbered from bit 0: byte ``b`` of a word is bits ``8b+7:8b``, and word
``w`` of a beat is bits ``64w+63:64w``.

2. Ports
========

All ports are listed below with the clock that times them.

=================  ===  =====  ========  ============================================
Port               Dir  Width  Clock     Function
=================  ===  =====  ========  ============================================
``clk_core``       in   1                Main clock, 1.125 GHz (888.9 ps)
``clk_fab``        in   1                Through-bus clock, 1.0 GHz
``clk_reg``        in   1                Register clock, 200 MHz
``scan_clk``       in   1                Scan shift clock, 200 MHz
``rst_core_n``     in   1      async     Reset of the ``clk_core`` domain, active low
``rst_fab_n``      in   1      async     Reset of the ``clk_fab`` domain, active low
``rst_reg_n``      in   1      async     Reset of the ``clk_reg`` domain, active low
``test_mode``      in   1      static    0 in functional mode
``scan_en``        in   1      static    0 in functional mode
``scan_in``        in   32     scan_clk  Scan chain inputs
``scan_out``       out  32     scan_clk  Scan chain outputs, valid in shift mode
``in_valid``       in   1      clk_core  Ingress beat valid
``in_data``        in   1024   clk_core  Ingress beat data
``in_keep``        in   128    clk_core  Byte enables of the beat
``in_last``        in   1      clk_core  Last beat of a frame
``in_port``        in   3      clk_core  Port of the beat
``in_ready``       out  8      clk_core  Per-port space flags
``pcs_valid``      out  8      clk_core  Lane pair valid, one per lane
``pcs_data``       out  1024   clk_core  Lane ``i`` at bits ``128i+127:128i``
``pcs_ctrl``       out  64     clk_core  Lane ``i`` at bits ``8i+7:8i``
``pcs_ready``      in   8      clk_core  Lane pair ready
``pcs_delete``     in   8      clk_core  Idle deletion request, one per lane
``fab_in_valid``   in   1      clk_fab   Through-bus input valid
``fab_in_data``    in   576    clk_fab   Through-bus input data
``fab_out_valid``  out  1      clk_fab   Through-bus output valid
``fab_out_data``   out  576    clk_fab   Through-bus output data
``reg_req``        in   1      clk_reg   Register request
``reg_write``      in   1      clk_reg   1 for a write
``reg_addr``       in   8      clk_reg   Register address
``reg_wdata``      in   32     clk_reg   Write data
``reg_ack``        out  1      clk_reg   Request done
``reg_rdata``      out  32     clk_reg   Read data, valid with ``reg_ack``
=================  ===  =====  ========  ============================================

The block has one build parameter, ``LANE_STAGING_WORDS`` (2 to 6), the depth
of each lane's staging buffer in words. It changes latency, the rate under
lane stalls and the number of waiting idle columns, never the frames or the
owed gaps. Every depth meets both throughput targets in the throughput run
(section 12).

3. Ingress
==========

3.1 Handshake
-------------

A beat is accepted at a rising edge of ``clk_core`` when ``in_valid`` is high
and ``in_ready[in_port]`` is high. ``in_ready`` is a registered set of per-port
space flags that never depends on ``in_valid``, ``in_port`` or any other input
in the same cycle. The MAC queue must check ``in_ready[p]`` before it offers a
beat for port ``p``. Once ``in_ready[p]`` is high, it stays high until a beat
for port ``p`` is accepted, except in reset and when the port is disabled with
no frame open (section 7.3). A beat offered while ``in_ready[in_port]`` is low
is not accepted and has no effect. The queue may then offer a different beat
in the next cycle.

3.2 Beats and frames
--------------------

A frame is a run of beats for one port, ending with a beat that has
``in_last`` high. Beats of different ports may interleave freely. Frame byte 0
is in byte 0 of the first beat. Every beat other than the last carries 128
bytes, with every bit of ``in_keep`` set. The last beat carries 1 to 128 bytes
in bytes 0 upward, with ``in_keep`` set from bit 0 up to its last byte. The
block counts a beat's bytes as the number of ``in_keep`` bits set from bit 0
up to the first clear bit. A frame contains the whole MAC frame including its
FCS. Frames of 64 to 16,384 bytes are supported, and shorter frames are sent
as given. The block adds the preamble and never changes frame bytes.

4. PCS Lanes
============

4.1 Lane transfers
------------------

Each lane carries a pair of words per transfer. A transfer happens at a rising
edge of ``clk_core`` when ``pcs_valid[i]`` and ``pcs_ready[i]`` are both high.
Once ``pcs_valid[i]`` is high, it stays high and ``pcs_data`` and ``pcs_ctrl``
of the lane stay stable until the transfer. ``pcs_valid`` and the lane data
are driven by registers.

Word 0 of a lane pair is the earlier word of the stream. It is placed in bits
``128i+63:128i`` with its column code in ``pcs_ctrl[8i+3:8i]``, and word 1 in
bits ``128i+127:128i+64`` with its code in ``pcs_ctrl[8i+7:8i+4]``.

4.2 Lane groups
---------------

A port with ``k`` lanes (``k`` = 1, 2, 4 or 8) uses lanes ``p`` to
``p+k-1``, where ``p`` is the port number and a multiple of ``k``. Word ``j``
of the port's stream, counted from zero since the port was last started, is
carried on lane ``p + (j/2) mod k`` as word ``j mod 2`` of its pair. Lanes
that belong to no enabled port keep ``pcs_valid`` low.

4.3 Column codes
----------------

Each word carries a 4-bit column code. The codes and the word values of the
control columns are listed below.

=====  ===============  ===========================  =========================================
Code   Column           Word value                   Meaning
=====  ===============  ===========================  =========================================
0x0    Data             frame bytes                  8 frame bytes
0x1    Idle             ``0x0707070707070707``       Inter-packet gap
0x2    Start            ``0xD5555555555555FB``       Start character, preamble and SFD
0x3    Error            ``0xFEFEFEFEFEFEFEFE``       Frame ended by an underrun
0x8+n  Terminate at n   n frame bytes, then 0xFD,    Last ``n`` frame bytes (n = 0 to 7),
                        then 0x07 in bytes above     the terminate character, idle after it
=====  ===============  ===========================  =========================================

Codes 0x4 to 0x7 are never sent.

5. Stream Format
================

5.1 Frames
----------

Every frame starts on a word with a start column. The frame's bytes follow
in order, eight to a word. A frame of ``L`` bytes takes ``L/8`` data words
(rounded down) and one terminate column at ``n = L mod 8``, which carries the
last ``n`` bytes. A frame therefore takes ``2 + L/8`` words, rounded down,
with its start column. No idle column ever appears between a frame's start
column and its terminate column. Once a lane has carried a word of a frame,
it keeps ``pcs_valid`` high until it has carried its last word of that frame,
in every cycle in which ``pcs_ready`` is high on all the port's lanes and was
high on all of them in each of the three cycles before.

A lane can therefore go without a transfer for up to three cycles after a
stall of another lane of its port ends. While one lane is stalled, the others
drain their staging buffers, because P1 moves a port on only once all its
lanes have taken their words, and the lanes learn of ``pcs_ready`` through
their registered room flags. When the stalled lane is ready again in cycle
``t``, its output register loads in ``t``, its room flag is set and P1 moves
on in ``t+1``, and a lane that ran dry takes and loads its next pair in
``t+2``, so ``pcs_valid`` is high again from ``t+3``.

No block that learns of ``pcs_ready`` a cycle late can keep every lane valid
in the first cycle after a long stall. A ready lane either drains during the
stall, and is empty when the stall ends, or stops draining by holding
``pcs_valid`` low in a cycle whose ``pcs_ready`` it has not seen, and
``pcs_ready`` can be high on all lanes in exactly that cycle. The rule
without the three-cycle recovery is therefore not met by any such design.

5.2 Gaps and the deficit idle count
-----------------------------------

The gap after a frame is counted in bytes from its terminate character to
the next start column. It contains ``8 - n`` bytes of the terminate column
and ``c`` idle columns, so its length is ``G = 8 - n + 8c``. The MAC's own
gap is 12 bytes. Because every frame starts on a word, ``G`` can differ from
12 by up to 7 bytes, and the block keeps the running difference within 0 to
-7 bytes by a deficit idle count.

The port holds a deficit ``D``, which is 0 when the port is started. At the
end of each frame the owed idle count ``I`` is the one value of 0, 1 or 2 for
which ``D + (8 - n + 8I) - 12`` lies within -7 to 0, and ``D`` takes that
value. The gap then holds ``I`` idle columns, less the deletions applied to it
(section 6), plus any waiting idle columns. A gap without deletions is 5 bytes
at least.

Note that a window of 0 to -3 bytes, as kept by a 32-bit RS, cannot be held
here, because with 8-byte starts the two possible gaps always differ by 8
bytes. The Apapane-TXP Block Specification, section 3.3, gives the proof.

5.3 Waiting idle columns
------------------------

An enabled port sends idle columns whenever it has no frame ready to start.
A frame is ready once it is stored in full (section 7.1), which is at most
four cycles after its last beat is accepted (section 7.2). Waiting idle
columns follow the owed ones and are not part of the deficit count, so ``D``
is the same whatever their number.

Columns are placed at most ``k`` x (``LANE_STAGING_WORDS`` + 6) words ahead
of their transfer. A gap can therefore first be placed in the cycle in which
the port transfers the word that lies ``k`` x (``LANE_STAGING_WORDS`` + 6)
words before the gap's first column, which is the column after the
terminate column. In a stream where every frame is ready at least 8 cycles
before the previous frame's owed gap can first be placed, a gap holds
exactly ``I`` idle columns less its deletions, and the running sum of
``G - 12`` plus 8 for each deleted column lies within -7 to 0 after every
gap. A frame that is ready later can follow waiting idle columns, as it
would if the MAC had offered it later.

Between a frame's last lane pair and the next start column, a lane may hold
``pcs_valid`` low. Such cycles carry no column.

A frame may start in the same lane transfer cycle as the previous frame's
terminate column. At 800G (eight lanes), the words of two frames share one
cycle's transfers whenever the two frames' rows are held in the port's row
slots (Apapane-TXP Block Specification, section 3.4).

6. Idle Deletion
================

A request is a cycle in which ``pcs_delete[p]`` is high, where ``p`` is the
first lane of an enabled port. Each such cycle is one request. ``pcs_delete``
of the other lanes is ignored, as are requests to a disabled port and
requests in reset.

Each request removes one idle column from the port's stream. The removed
column is the first idle column that is placed after the request is
registered and that lies above the gap floor. The gap floor ``F`` (0 to 2,
register ``GAP_FLOOR``) is the number of idle columns at the start of every
gap that are never removed. Owed and waiting idle columns can both be
removed. A removed column is left out of the deficit count, so ``D`` is not
changed by it. The idle columns before a port's first frame form a gap, so
the floor applies to them. While waiting idle columns are sent, one of them
above the floor serves every pending request.

Requests that are not yet served are counted per port up to 15. A further
request while 15 are pending is lost, and sets the port's sticky overflow
flag in ``PORT_STATUS``. Pending requests clear when the port restarts and in
a ``clk_core`` reset. A disable keeps them.

The latency bound is counted in *counted cycles*, which are cycles in which
``pcs_ready`` is high on every lane of the port. No idle column above the
gap floor is transferred on a lane of the port while a request of the port
is unserved and at least 8 counted cycles old. A request for which no idle
column above the floor exists (inside a frame, or a gap no longer than the
floor) is served by the first such column that is placed later.

7. Buffering
============

7.1 Store and forward
---------------------

Each port's frames are stored in its region of the buffer, a run of rows set
by the port's ``BASE`` and ``ROWS`` fields. A row holds one beat, so a frame
of ``L`` bytes takes ``L/128`` rows, rounded up. A frame is ready to start
when its last beat is stored.

At eight lanes a region with an odd ``ROWS`` above 1 leaves its last row
unused, so it holds ``ROWS - 1`` rows. The port writes and reads a row in
every cycle, and consecutive rows lie in alternate banks, but the last row of
an odd region lies in the same bank as ``BASE``. In this section and in
section 7.3 the region's rows are the rows that it holds.

A frame is also ready, before its last beat arrives, when one of these holds:

* the port's ``THRESHOLD`` field is not zero and at least ``THRESHOLD`` rows
  of the frame are stored, or
* the port holds no complete frame and its region has no free row, so that
  ``in_ready[p]`` is low for lack of space.

A frame longer than its region is sent whole only when ``ROWS`` is at least
2, 4, 5 and 6 at 1, 2, 4 and 8 lanes. In a smaller region such frames end in
underruns. A frame is never ended by a beat that the block refused with room
in the region (section 7.3).

7.2 Underrun
------------

A frame that started before its last beat was stored runs out of rows when a
later beat is not stored in time. A beat is stored two to four cycles after
it is accepted. The *held words* of a port are the words of its stored beats
that the block has not yet placed for its lanes, 16 for a full beat. For a
port of ``k`` lanes, the frame runs out of rows in the first cycle in which
its next beat is not stored and the held words last fewer than ``U`` cycles
at ``2k`` words a cycle, whether the lanes are ready or not. ``U`` is given
below.

=============  ====  ====  ====  ====
Lanes ``k``    1     2     4     8
=============  ====  ====  ====  ====
``U`` cycles   16    15    13    9
Held words     32    60    104   144
=============  ====  ====  ====  ====

Every word of a beat stored before that cycle is sent. The block then ends
the frame with an error column followed by a terminate column at ``n = 0``
and counts the underrun in ``UNDERRUN_COUNT``. The frame's later beats are
discarded as they arrive, and they are still accepted through ``in_ready``.
The gap after the terminate column follows section 5.2 with ``n = 0``.

The held words cannot be seen at the ports, but they lie between two counts
that can. The lower count is the words of the port's beats accepted at least
four cycles earlier and not discarded, less those of their words
transferred on its lanes and less ``k`` x (``LANE_STAGING_WORDS`` + 6) words
placed but not yet transferred. The upper count is the words of all its
accepted beats less those transferred. A beat accepted while the lower count
is at least ``2k(U + 3)`` is therefore never the first beat of its frame to
be discarded, and a frame whose next beat is not accepted by the first cycle
in which the upper count is below ``2kU`` always ends in an underrun.

7.3 Space flags
---------------

``in_ready[p]`` is high when the port is enabled and its region has room for
another beat, counting beats accepted but not yet written. It is also kept
high while a frame of a disabled port is open, until its last beat is
accepted (section 8.3).

At eight lanes, ``in_ready[0]`` can also be low for one cycle with room in
the region, in the cycle after a beat was accepted. In the next cycle it
follows the rules above again. The block takes that cycle after a beat's
write has waited for a read on the same buffer bank, so that the waiting
write is done without a new beat. It does so at most once in six cycles, and
only while the port holds enough words that the frame being stored cannot
run out of rows for the refused beat (section 7.2). This happens while lanes
stall and after a cycle in which the MAC offers the port no beat, which can
bring the port's writes onto the bank of its reads.

8. Register Port
================

8.1 Protocol
------------

A request is a ``clk_reg`` cycle in which ``reg_req`` is high. ``reg_write``,
``reg_addr`` and ``reg_wdata`` are sampled in the same cycle. ``reg_ack`` is
high for one cycle in the next cycle, together with ``reg_rdata`` for a read
(``reg_rdata`` is 0 after a write). Requests may be made in consecutive
cycles, and each is answered in order. A read in the cycle after a write to
a shadow register returns the written value. Unmapped addresses read as 0, and
writes to them or to read-only registers are ignored.

8.2 Register map
----------------

The registers are listed below. Shadow registers are written freely and take
effect only through ``COMMIT``. Fields marked *status* are copied from the
``clk_core`` domain and are at most 30 ``clk_reg`` cycles old.

=======  =====================  ======  ==============================================
Address  Name                   Access  Contents
=======  =====================  ======  ==============================================
0x00     ``ID``                 RO      0x41505458
0x01     ``PORT_ENABLE``        RW      [7:0] write: port enables, sent at once
                                        (section 8.3); read: enables in force (status)
0x02     ``GAP_FLOOR``          RW      [1:0] gap floor in idle columns, shadow
0x03     ``COMMIT``             WO      any write commits the shadow registers, reads 0
0x04     ``XFER_STATUS``        RO      transfer status, bits below
0x05     ``PORT_STATUS``        RO      [7:0] drained, [15:8] deletion overflow,
                                        [23:16] underrun seen (status)
0x06     ``ACTIVE_GAP_FLOOR``   RO      [1:0] gap floor in force (status)
0x10+p   ``PORT_CFG[p]``        RW      port ``p`` configuration, shadow
0x18+p   ``ACTIVE_CFG[p]``      RO      port ``p`` configuration in force (status)
0x20+p   ``UNDERRUN_COUNT[p]``  RO      [15:0] underruns, saturating (status)
0x28+p   ``DELETE_COUNT[p]``    RO      [15:0] idle columns removed, wrapping (status)
=======  =====================  ======  ==============================================

The fields of ``PORT_CFG`` and ``ACTIVE_CFG`` are given below.

=======  =============  ========================================================
Bits     Field          Meaning
=======  =============  ========================================================
[1:0]    ``LANES``      log2 of the lane count (0: 1 lane, 1: 2, 2: 4, 3: 8)
[2]      ``PRESENT``    1 when the port is in the lane map
[10:4]   ``BASE``       first row of the region, 0 to 127
[19:12]  ``ROWS``       rows in the region, 0 to 128 (section 7.1)
[27:20]  ``THRESHOLD``  cut-through threshold in rows, 0 for store and forward
=======  =============  ========================================================

Bits outside the listed fields read as 0 and are ignored on write. Every
shadow and active field resets to 0, except the gap floor, whose shadow and
value in force both reset to 1. A port's counters and sticky flags clear
when the port restarts (section 8.3) and in a ``clk_core`` reset. The bits of ``XFER_STATUS`` are given below.

=====  ============  ======================================================
Bit    Name          Meaning
=====  ============  ======================================================
0      ``PENDING``   a transfer to ``clk_core`` is under way, or a restore
                     is due after a ``clk_core`` reset
1      ``ACCEPTED``  the last transfer was applied
2      ``REFUSED``   the last transfer changed nothing
3      ``BUSY``      a ``COMMIT`` or ``PORT_ENABLE`` write came while
                     ``PENDING`` was set and was dropped
4      ``CHANGED``   refusal: a changed port was enabled or not drained
5      ``LANE``      refusal: lane group misaligned or overlapping
6      ``REGION``    refusal: region empty, beyond row 127 or overlapping
7      ``ENABLE``    refusal: an enabled port is not present or has no rows
8      ``FLOOR``     refusal: gap floor above 2
9      ``RESET``     the transfer was lost to a reset
=====  ============  ======================================================

Bits 1 to 9 are cleared when the next transfer starts. ``rst_reg_n`` clears
``XFER_STATUS``. After a ``clk_core`` reset, ``PENDING`` is set from the
fourth ``clk_reg`` cycle after the release at the latest, until the restore is
applied. The restore changes none of bits 1 to 9, except that ``RESET`` is set
when a transfer was lost.

8.3 Commit and enable
---------------------

A ``COMMIT`` write sends the shadow registers, with the enables in force, to
``clk_core``, which checks them as a whole. The set is refused, changing
nothing, when any of these holds:

* a present port's lane group is not aligned to its size, reaches past lane
  7, or overlaps another present port's group (``LANE``),
* a present port has no rows, its region reaches past row 127, or two present
  ports' regions overlap (``REGION``),
* an enabled port is not present in the new set (``ENABLE``),
* the gap floor is above 2 (``FLOOR``),
* a port whose fields differ from those in force is enabled or not drained
  (``CHANGED``).

A refused set shows every reason that holds.

Otherwise the whole set takes effect in one ``clk_core`` cycle. Each changed
port restarts with an empty region, ``D`` = 0 and its stream count at word 0.
Unchanged ports are not disturbed. A changed gap floor applies to all ports
from the next idle column placed.

A ``PORT_ENABLE`` write sends the new enables. It is refused with ``ENABLE``
when it would enable a port that is not present in the set in force. It does
not restart a port, so ``D``, the stream count and the counters continue. An
enable or disable takes effect in ``clk_core`` before ``PENDING`` clears.
While ``clk_core`` is out of reset, ``PENDING`` clears within 8 ``clk_reg``
cycles of a ``COMMIT`` or ``PORT_ENABLE`` write.

A port that is disabled while a frame is open keeps ``in_ready[p]`` working
until the frame's last beat is accepted. It then accepts no further beats,
sends every frame it holds, and stops after the last frame's owed idle
columns and at most one waiting idle column that completes a lane pair. Its lanes' ``pcs_valid`` fall once their staged words are sent.
The port is *drained* when it is disabled, holds no beat and has sent every
word. The MAC queue must stop offering beats to a port before software
disables it. A port with ``in_ready[p]`` high and no frame open drops
``in_ready[p]`` when it is disabled.

9. Through Bus
==============

The through bus carries a 576-bit word from west to east through two
``clk_fab`` pipeline stages. A word presented with ``fab_in_valid`` high at a
rising edge appears on ``fab_out_data`` with ``fab_out_valid`` high in the
cycle after the next edge, that is two cycles later. Words presented with
``fab_in_valid`` low are not carried, and ``fab_out_data`` keeps its last
value while ``fab_out_valid`` is low. The bus has no flow control.

10. Resets
==========

10.1 Reset timing
-----------------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own clock. While a domain's reset is asserted,
``in_ready`` and ``pcs_valid`` (``clk_core``), ``fab_out_valid``
(``clk_fab``) and ``reg_ack`` (``clk_reg``) are low, from the moment the reset
input falls. If the reset input rises before clock edge ``e1``, the domain
leaves reset at edge ``e2``, the next edge after ``e1``. The *first cycle
after reset* is the cycle that ends at edge ``e3``. Inputs sampled at ``e3``
or later are taken, and inputs sampled at ``e2`` or earlier are ignored. In
the first cycle after reset:

* a through-bus word with ``fab_in_valid`` high is carried,
* a register request is answered,
* a ``pcs_delete`` request is counted, if its port is enabled,
* ``in_ready`` is low, because every port starts disabled until its
  configuration is restored (section 10.2).

10.2 One domain alone
---------------------

The outcome of each reset asserted alone is given below. In every case a
transfer between ``clk_reg`` and ``clk_core`` that is under way is lost, both
halves of the crossing start afresh, and ``XFER_STATUS.RESET`` is set if the
register side was waiting for it.

==============  ===========================================================
Reset           Outcome
==============  ===========================================================
``rst_core_n``  Every port stops at once and its buffer, state and counters
                clear. After release, the register side sends the last set
                and enables that it had seen in force, and the ports resume
                with empty regions. Frames that were held are lost.
``rst_reg_n``   Shadow registers return to their reset values. Nothing is
                sent to ``clk_core``, which keeps its set, its enables and
                its traffic. The status registers show the set in force
                again within about 30 ``clk_reg`` cycles.
``rst_fab_n``   Both stages' valid clears. ``fab_out_data`` keeps its last
                value. No other domain is touched.
==============  ===========================================================

A ``COMMIT`` or ``PORT_ENABLE`` write made while the other domain is in reset
is dropped with ``RESET`` set. One made in the first two ``clk_reg`` cycles
after either reset is released is also dropped, with ``RESET`` set. In the
first three ``clk_reg`` cycles after ``rst_core_n`` is released,
``XFER_STATUS`` can still read as before the reset. While ``clk_core`` is in
reset, the status registers keep their last values (0 after ``rst_reg_n``).

11. Requests That Meet
======================

Where requests can meet on one address or resource, the outcome is given
below.

=====================================  ==================================================
Case                                   Outcome
=====================================  ==================================================
Write and read on one buffer bank      The read goes first. The write is held one cycle
                                       and then goes first. No beat is lost or reordered.
Commit during traffic                  Only disabled, drained ports may change. Ports
                                       that do not change are not disturbed.
Deletion at the gap floor              The first ``F`` idle columns of the gap stay, and
                                       the request waits for the next column above the
                                       floor.
Deletion requests back to back         Each cycle is one request, counted up to 15.
Register write and read together       Served in request order, one per cycle.
Shadow write while a commit is         The commit carries the values of the cycle in
under way                              which ``COMMIT`` was written. Later writes wait
                                       for the next commit.
``COMMIT`` while ``PENDING``           Dropped, with ``BUSY`` set.
``COMMIT`` or ``PORT_ENABLE`` while    Dropped, with ``RESET`` set and ``BUSY`` clear.
``clk_core`` is in reset
Status read during a commit            Returns the set in force before or after the
                                       commit, never a mixture. No read shows an older
                                       set in force than an earlier read, across
                                       ``ACTIVE_CFG``, ``ACTIVE_GAP_FLOOR`` and
                                       ``PORT_ENABLE``.
Each reset alone                       Section 10.2.
=====================================  ==================================================

12. Throughput
==============

The block moves one 16-word beat per ``clk_core`` cycle, which is
1.152 Tb/s. A lane moves up to 144 Gb/s. The MAC-layer rate of a port over a
window is the sum over its frames, completed in the window, of ``L + 20``
bytes, divided by the window's length. The 20 bytes stand for the preamble
and the 12-byte gap.

The targets hold in the throughput run: frame lengths uniform over 64 to
1,518 bytes, the MAC always offering, every lane ready on 90% of cycles at
random and on its own, and one deletion request every 1,024 cycles per port.
