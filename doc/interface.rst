.. ============================================================================
.. interface.rst
.. Ports, stream, packets, registers and TX frames
.. ============================================================================

===============================
Kirtle-NPA Interface
===============================

:Revision: 1.4

The revisions of this document are as follows.

+----------+-------------------------------------------------------------+
| Revision | Change                                                      |
+==========+=============================================================+
| 1.0      | release 1.0                                                 |
+----------+-------------------------------------------------------------+
| 1.1      | ECO 1, hold of the target adaptation (``HOLD`` in ``STEP``) |
+----------+-------------------------------------------------------------+
| 1.2      | 1.2 GHz speed grade, timing at the pins (section 8)         |
+----------+-------------------------------------------------------------+
| 1.3      | release 1.8: responses beside a set and the no-drop read    |
|          | rate (sections 3, 5 and 6), ``COEF`` reads before the       |
|          | defaults, RX latency and lane resets (sections 2 and 7),    |
|          | register notes (section 4)                                  |
+----------+-------------------------------------------------------------+
| 1.4      | release 1.8: a set's header within 40 cycles under any read |
|          | load, and the reads that can be dropped beside a set        |
|          | (sections 3, 5 and 6)                                       |
+----------+-------------------------------------------------------------+

1. Ports
========

The block has the following ports. Times are at the pins. RX budgets count from
the rising edge of the lane's own RCLK at its pin, and TX budgets from the rising
edge of ``tclk`` at its pin.

+---------------+-----+-------+---------+---------------------------------------------------------------+
| Port          | Dir | Width | Clock   | Use                                                           |
+===============+=====+=======+=========+===============================================================+
| ``aclk``      | in  | 1     |         | core clock, 909 ps                                            |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rst_n``     | in  | 1     | async   | block reset, active low                                       |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``scan_mode`` | in  | 1     | static  | 1 switches every RCLK lane to ``aclk``                        |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``scan_en``   | in  | 1     | aclk    | scan shift enable, also the clock gates' test enable          |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``scan_in``   | in  | 8     | aclk    | scan chain inputs                                             |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``scan_out``  | out | 8     | aclk    | scan chain outputs                                            |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rclk0``     | in  | 1     |         | reader 0 lane clock, 909 ps                                   |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rx0_data``  | in  | 32    | rclk0   | reader 0, four 8-bit signed samples                           |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rclkc``     | in  | 1     |         | control lane clock, 909 ps                                    |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rxc_tbit``  | in  | 8     | rclkc   | tentative bits, four per track                                |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rxc_valid`` | in  | 1     | rclkc   | sample valid                                                  |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rxc_pkt``   | in  | 1     | rclkc   | packet flag                                                   |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rclk1``     | in  | 1     |         | reader 1 lane clock, 909 ps                                   |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``rx1_data``  | in  | 32    | rclk1   | reader 1, four 8-bit signed samples                           |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``tclk``      | out | 1     |         | forwarded TX clock, ``aclk`` divided by two                   |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``tx_data``   | out | 16    | tclk    | TX word                                                       |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``tx_valid``  | out | 1     | tclk    | TX word valid                                                 |
+---------------+-----+-------+---------+---------------------------------------------------------------+
| ``tx_resp``   | out | 1     | tclk    | TX word belongs to a register response                        |
+---------------+-----+-------+---------+---------------------------------------------------------------+

The following table gives the timing at the pins.

+--------------------+---------------------------------------------+----------+----------+
| Ports              | Reference                                   | Min (ps) | Max (ps) |
+====================+=============================================+==========+==========+
| ``rx0_*``          | input delay against ``rclk0`` at its pin    | 410      | 500      |
+--------------------+---------------------------------------------+----------+----------+
| ``rxc_*``          | input delay against ``rclkc`` at its pin    | 410      | 500      |
+--------------------+---------------------------------------------+----------+----------+
| ``rx1_*``          | input delay against ``rclk1`` at its pin    | 410      | 500      |
+--------------------+---------------------------------------------+----------+----------+
| ``tx_*``           | output delay against ``tclk`` at its pin    | -500     | 700      |
+--------------------+---------------------------------------------+----------+----------+
| all other ports    | 25% of the clock period, either mode        | 0        | 25%      |
+--------------------+---------------------------------------------+----------+----------+

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 10 fF.
These figures are those of releases 1.0 and 1.1, and section 8 gives the
timing at the pins of both speed grades.

2. RX stream
============

2.1 Lane words
--------------

Each lane is captured on the rising edge of its own RCLK. Word i of a lane is
the value at its i-th RCLK edge. The three lane clocks may have any phase
against each other and against ``aclk``, and word i of every lane is sent in
the same equalizer cycle. Sample k of a word is the k-th in time, with k = 0
the earliest. The fields are as follows.

+---------------------+--------------------------------------------------------------+
| Field               | Meaning                                                      |
+=====================+==============================================================+
| ``rx0_data[8k+7:8k]`` | sample k of reader 0, signed                               |
+---------------------+--------------------------------------------------------------+
| ``rx1_data[8k+7:8k]`` | sample k of reader 1, signed                               |
+---------------------+--------------------------------------------------------------+
| ``rxc_tbit[k]``     | tentative bit of track 0 at sample k, 1 means +1, 0 means -1 |
+---------------------+--------------------------------------------------------------+
| ``rxc_tbit[4+k]``   | tentative bit of track 1 at sample k                         |
+---------------------+--------------------------------------------------------------+

The control lane's flags give the kind of a word.

+---------------+-------------+---------+-----------------------------------------------------+
| ``rxc_valid`` | ``rxc_pkt`` | Kind    | Use                                                 |
+===============+=============+=========+=====================================================+
| 1             | 0           | sample  | one covariance vector, counted in the window        |
+---------------+-------------+---------+-----------------------------------------------------+
| 1             | 1           | marker  | alignment marker, both reader lanes carry           |
|               |             |         | ``32'h5AC3_3CA5`` in the same word                  |
+---------------+-------------+---------+-----------------------------------------------------+
| 0             | 1           | packet  | one configuration word on ``rx0_data``              |
+---------------+-------------+---------+-----------------------------------------------------+
| 0             | 0           | idle    | gap word, its samples and bits enter the histories  |
+---------------+-------------+---------+-----------------------------------------------------+

Idle and sample words shift the sample and bit histories. Marker and packet
words do not. The equalizer must therefore send, in the last idle word before
a sector, the four samples and bits that precede the sector's first sample
(the lead-in word). The noise of idle words is computed but never correlated,
accumulated or counted.

2.2 Gaps and markers
--------------------

The equalizer must send a marker at the start of every gap between sectors,
ahead of any packet, and after reset. The block aligns the three lanes on the
marker. Until alignment, no word is used.

Alignment proceeds as follows. Each lane discards words until a marker is at
the head of its FIFO, and then holds it. When all three lanes hold a marker,
the aligner waits one more ACLK cycle, so that every lane keeps one spare
visible word, and then consumes the three markers together. From then on the
three lanes are read in lockstep, one word per ACLK cycle. A marker that is
found in lockstep on all three lanes is consumed as a gap word. A control-lane
marker without the marker word on both reader lanes, a FIFO underflow or a
FIFO overflow sets its sticky bit in ``STATUS``, stops the data path, and
starts a new alignment at the next marker. A realignment leaves the open
window's count of sample words and its rows as they are.

The read side counts a FIFO overflow when the level it sees is above four.
A word is read up to three ACLK cycles after the write that its level shows,
and a fast lane clock can write four more entries in that time, so a higher
threshold would let overwritten words through. Aligned lanes sit at a level of
three or less. A lane that holds a marker while its level rises above four
drops it as stale, and a lane that is still hunting with more than two
entries restarts from its write pointer. Markers must therefore be at least
16 words apart for alignment to be dependable.

A false marker can be seen during alignment when a reader lane's sample word
equals the marker word. The lanes then misalign, and the next marker is seen
as lost, which starts a new alignment.

2.3 Stream position
-------------------

After alignment, each word leaves the aligner in one ACLK cycle, its stream
position p. The first word after the aligning marker is at position 0, and a
marker consumed in lockstep takes one position without a word. Every latency
in this document counts from p. Cycles without alignment carry no word.

A word's cycle p begins on the sixth or seventh rising ``aclk`` edge after the
RCLK edge of its lane that captures it, 5.0 to 6.5 ``aclk`` periods later, and
on the eighth edge (up to 7.5 periods) where a synchronizer settles a cycle
late at alignment. The latency is set at each alignment and holds until the
next.

The histories are undefined after ``rst_n``, after a lane reset and after a new
alignment, so a lead-in word must precede the first sample after every
alignment.

3. Configuration packets
========================

A packet word has the following fields.

+-------------+-----------------------------------------------+
| Bits        | Field                                         |
+=============+===============================================+
| ``[31:28]`` | opcode: ``4'h1`` write, ``4'h2`` read         |
+-------------+-----------------------------------------------+
| ``[27:16]`` | register address                              |
+-------------+-----------------------------------------------+
| ``[15:0]``  | write data, ignored for reads                 |
+-------------+-----------------------------------------------+

A packet with any other opcode is ignored and counted in ``BAD_PKT_COUNT``.
A write at stream position p takes effect at the end of cycle p, so that a word
at p+1 sees it. A read samples the register in cycle p+1. Writes to read-only
and unmapped addresses are ignored. Reads of unmapped addresses return 0.

Each read is answered by a response of two TX words. The response queue holds
four entries in request order, and an entry is freed when its second TX word
is launched. The interface allows one read per four ACLK cycles and four
outstanding responses. Reads one per eight ACLK cycles or slower are never
dropped. Faster reads are never dropped while no set is pending or on TX. A
set's idle word and header go ahead of waiting responses, and at most one
response goes between two of its data words (section 5), so reads faster
than one per eight cycles can fill the queue from 20 cycles before the last
coefficient write of a solve, or from 108 cycles after the first sample word
after reset, until 4 cycles after the set's last data word. A read that
finds all four entries in use is dropped, counted in ``READ_DROP_COUNT`` and
flagged in ``STATUS[4]``.

4. Registers
============

Registers are 16 bits wide. Narrower fields read zero-extended, and taps
read sign-extended. The following table lists them.

+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| Address         | Name                | Access      | Reset   | Meaning                                                   |
+=================+=====================+=============+=========+===========================================================+
| ``0x000``       | ``ID``              | RO          | 0x4E50  | block identifier                                          |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x001``       | ``STATUS``          | RO, W1C     | 0       | [0] aligned (live), [1] underflow, [2] overflow,          |
|                 |                     |             |         | [3] marker lost, [4] read dropped, [5] pivot fault,       |
|                 |                     |             |         | [6] accumulator overflow; [6:1] sticky                    |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x002``       | ``LANE_RESET``      | WO, pulse   | 0       | [0] lane 0, [1] lane C, [2] lane 1; reads give the        |
|                 |                     |             |         | active pulses, and a bit written 0 starts nothing         |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x004``       | ``WINDOW_LEN``      | RW, close   | 4096    | window length in sample words, clamped to 4096 to 16384;  |
|                 |                     |             |         | a value outside the range is stored and read back as the  |
|                 |                     |             |         | nearest limit                                             |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x005``       | ``LAMBDA``          | RW, close   | 3       | [2:0] history blend shift                                 |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x006``       | ``STEP``            | RW, close,  | 8       | [3:0] target adaptation step shift, [4] ``HOLD``, 1 skips |
|                 |                     | [4] at once |         | every close update of the taps (ECO 1)                    |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x007``       | ``PHASE``           | RW, close   | 0       | [1:0] sample of the word that forms the vector            |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x008``       | ``DEFAULT_VAR``     | RW          | 0x0100  | default noise variance, upper 16 of 24 bits, used by the  |
|                 |                     |             |         | first set after reset (section 5)                         |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x010-0x01B`` | ``TAP``             | RW, at once | 0       | tap g[r][t][j] at 0x010 + 6r + 3t + j, 10-bit signed,     |
|                 |                     |             |         | two fraction bits                                         |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x020``       | ``WINDOW_COUNT``    | RO          | 0       | windows closed                                            |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x021``       | ``SOLVE_CYCLES``    | RO          | 0       | cycles from the last close to its last coefficient write  |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x022``       | ``DROP_COUNT``      | RO          | 0       | vectors dropped for solver accesses                       |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x023``       | ``SKIP_COUNT``      | RO          | 0       | conditions skipped for no hits or overflow                |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x024``       | ``PIVOT_COUNT``     | RO          | 0       | conditions with a pivot at or below zero                  |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x025``       | ``READ_DROP_COUNT`` | RO          | 0       | register reads dropped                                    |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x026``       | ``SET_COUNT``       | RO          | 0       | predictor sets started on TX                              |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x027``       | ``BAD_PKT_COUNT``   | RO          | 0       | packets with an unknown opcode                            |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x040-0x05F`` | ``HIT_COUNT``       | RO          | 0       | hits of condition c in region g at 0x040 + 16g + c        |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x060``       | ``OVF_FLAGS0``      | RO          | 0       | accumulator overflow of region 0, one bit per condition   |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x061``       | ``OVF_FLAGS1``      | RO          | 0       | the same for region 1                                     |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x062``       | ``HIST_VALID``      | RO          | 0       | history valid, one bit per condition                      |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+
| ``0x800-0x9FF`` | ``COEF``            | RO          |         | coefficient store word addr[8:2], 16-bit part addr[1:0]   |
+-----------------+---------------------+-------------+---------+-----------------------------------------------------------+

Counters are 16 bits and wrap. Values that traffic changes become visible in
the following cycles after the word p that causes them, so that a read one
position earlier sees them: hit counters at p+7, overflow flags and
``STATUS[6]`` at p+8, ``DROP_COUNT`` at p+4, ``BAD_PKT_COUNT`` at p+1. Only solver slots that fall on sample words drop a
vector or count. At a close after the last sample t, ``WINDOW_COUNT`` steps
and the new region's counters and flags clear at t+5. ``SOLVE_CYCLES`` reads
3,782 after every solve, and ``SKIP_COUNT``, ``PIVOT_COUNT``, ``HIST_VALID`` and
``STATUS[5]`` change inside the condition's slot. Where a status clear and a
status event meet on one edge, the event wins. Resets set no sticky bit.

A field marked "close" holds the written value until the next window close.
At each close the active copy is loaded from it, and the window that then
starts uses that copy throughout: its length, its sample phase, the step of
its own tap update at its close, and the lambda of its own solve. Reads return
the written value, with ``WINDOW_LEN`` clamped as the table gives. The first
window after ``rst_n`` uses the reset values. Bit 4 of ``STEP`` (``HOLD``,
ECO 1) is not a close field.
It takes effect at once, as ``TAP`` does, and has no active copy.

While ``HOLD`` is 1, every close update of the twelve taps is skipped and all
twelve taps keep their values. The correlators restart at every close as
before. A ``TAP`` write while ``HOLD`` is 1 takes effect, and no close moves
the tap while ``HOLD`` stays 1. A host that loads a target must therefore
write ``HOLD`` first and then the taps. Reads of ``STEP`` return bits 4:0, and
no other register shows ``HOLD``. With ``HOLD`` at 0 the block is cycle for
cycle that of release 1.0. Section 6 gives the write positions that decide a
close (ECO 1).

5. TX frames
============

``tclk`` is ``aclk`` divided by two. One TX word is launched per ``tclk``
period, on the ``aclk`` edge on which ``tclk`` falls, so the detector samples it
on the next rising edge of ``tclk``. ``tclk``, ``tx_valid`` and ``tx_resp`` are
low while the block is in reset.

A predictor set is a header word and 256 data words with ``tx_resp`` low. The
header is ``{4'hA, SET_COUNT[11:0]}``, where ``SET_COUNT`` is the number of sets
started before it, so the first set after reset has the header ``0xA000``.
The header of each set after the first is launched within 40 cycles of the
last coefficient write of its solve, under any read load, because a set's
idle word and header go ahead of waiting responses. Each response is then
followed by at least one data word before the next, so the last data word is
launched within 1,608 cycles of that write. Solves end at least 4,096 cycles
apart, so the previous set has always finished when a solve ends. The data words run over conditions 0 to 15, readers 0 and 1
within a condition, coefficient words 0 and 1 within a reader, and 16-bit
parts 0 to 3 within a word, with bits 15:0 first. Each reader's five 24-bit
values are packed as value i at bits 24i+23 to 24i of a 128-bit pair, word 0
being bits 63:0 and bits 127:120 zero. The values are, in order: own-reader
lag-1 tap, other-reader lag-1 tap, own-reader lag-2 tap, other-reader lag-2
tap, and residual noise variance.

The first set after reset holds zero taps and a variance of
``{DEFAULT_VAR, 8'h00}`` for every condition. Both coefficient sets are written
with these values when the first sample word after reset reaches the block,
using ``DEFAULT_VAR`` as written by the packets before that word. The set
starts within 640 cycles of that word, and no set is sent before it. The
equalizer must therefore write ``DEFAULT_VAR`` in the gap after the first
marker, before the first sector.

A register response is two words with ``tx_resp`` high: ``{opcode, address}``
and then the data. It is sent as soon as it is ready, except that a pending
set's idle word and header go first, and a set on TX takes a data word
between two responses.

``tx_valid`` stays high from a set's header to its last data word, inserted
responses included. At least one word time with ``tx_valid`` low precedes every
header, after reset and between sets. A ``tclk`` rise with ``tx_valid`` low
therefore ends a set for the detector, and a set cut short by a reset can be
discarded.

6. Shared resources
===================

Where requests meet on one address or resource, the outcome is as follows.

+------------------------------------------+-------------------------------------------------------------------+
| Requests                                 | Outcome                                                           |
+==========================================+===================================================================+
| Vectors on one covariance row at         | Every vector is added exactly once, in stream order. A vector one |
| distances 1 to 5                         | ahead is forwarded by the add loop, two to four ahead by the sum  |
|                                          | and history registers, five ahead from the macro.                 |
+------------------------------------------+-------------------------------------------------------------------+
| Solver access against a vector           | The vector in that slot is dropped and counted in ``DROP_COUNT``. |
|                                          | The slots are fixed: after a window whose last sample is at t,    |
|                                          | the sample words at t + 7 + 240c + {0, 1, 120}, c = 0 to 15.      |
+------------------------------------------+-------------------------------------------------------------------+
| Coefficient store: solver, TX stream,    | The solver is served first, then the stream, then register        |
| register reads                           | reads. A set on TX is never paused for it.                        |
+------------------------------------------+-------------------------------------------------------------------+
| Register read of the set being written   | Either the old or the new value is returned (order free).         |
+------------------------------------------+-------------------------------------------------------------------+
| ``COEF`` read before the first set's     | The default word of its address is returned: zero taps, and       |
| defaults are written (section 5)         | ``{DEFAULT_VAR, 8'h00}`` as the variance.                         |
+------------------------------------------+-------------------------------------------------------------------+
| Reads against the response queue         | See section 3: in order, a read that finds the queue full is      |
|                                          | dropped and counted.                                              |
+------------------------------------------+-------------------------------------------------------------------+
| Tap write against the close update       | A write at t+1 to t+4 after the window's last sample t keeps its  |
|                                          | value, and its correlator holds only later products. A write at   |
|                                          | t or earlier gets the close update on top, unless ``HOLD`` skips  |
|                                          | that update (ECO 1).                                              |
+------------------------------------------+-------------------------------------------------------------------+
| Write of a close field against the       | A write at t or earlier takes effect at that close, a later one   |
| window close (ECO 1)                     | at the next.                                                      |
+------------------------------------------+-------------------------------------------------------------------+
| ``HOLD`` write against the close update  | For a window whose last sample is at t, the taps take the close   |
| (ECO 1)                                  | update on the edge that ends cycle t+4. A ``HOLD`` write at t+3   |
|                                          | or earlier decides that close (1 skips the update, 0 lets it      |
|                                          | take place). A write at t+4 or later takes effect from the next   |
|                                          | close.                                                            |
+------------------------------------------+-------------------------------------------------------------------+
| Response against a set on TX             | The response is inserted between two set words, with ``tx_valid`` |
|                                          | kept high. At most one response goes between two data words, and  |
|                                          | a pending set's idle word and header go ahead of a response.      |
+------------------------------------------+-------------------------------------------------------------------+

7. Resets
=========

``rst_n`` resets the whole block. It must be held low for at least 16
``aclk`` cycles with ``aclk`` and all three RCLKs running. It is sampled by a
two-flop synchronizer in each clock domain, so its assertion and release both
take effect on a clock edge. No port accepts a word while the logic behind it
is in reset. After reset the block needs a marker before it uses any word.

Each RX lane also has a reset of its own, a 16-cycle pulse started by writing
its bit in ``LANE_RESET``. It resets the lane's RCLK logic and FIFO, holds the
lane's ACLK read side in reset for 8 more cycles, and returns the aligner to
alignment. After a write at stream position p, the words at p+1 and p+2 are
still used, and no word from p+3 is used until the next marker. A marker
captured 22 or more ACLK cycles after the edge that samples the write is
used, and one captured less than 21 cycles after it is not. In words, a
marker sent 31 or more words after the write is used at every lane phase,
and one sent 28 or fewer words after it is ignored. After ``rst_n``, the first word captured more than two
cycles after ``rst_n`` rises is used. Samples and packets resume at the next
marker. Note that a reset of lane C or lane 0 takes away the packet path
until that marker, so the equalizer must send one after it.

``rst_n`` clears ``HOLD``, and a lane reset leaves it as it is, so a held
target stays held through a lane reset (ECO 1).

8. Speed grades
===============

Release 1.2 runs ``aclk`` and the three RCLKs at 1.2 GHz. Its ports, packets,
registers and TX frames are those of release 1.1, and every latency given in
cycles is unchanged. Only the timing at the pins follows the period. The
following table gives the RX and TX timing at the pins of both grades, in ps.

+----------------------------------------------+--------------------------+--------------------------+
| Item                                         | Releases 1.0 and 1.1     | Release 1.2              |
+==============================================+==========================+==========================+
| ``aclk`` and RCLK period                     | 909                      | 833                      |
+----------------------------------------------+--------------------------+--------------------------+
| ``tclk`` period                              | 1,818                    | 1,667                    |
+----------------------------------------------+--------------------------+--------------------------+
| RX data change after the RCLK edge           | 454.5 plus or minus 45   | 416.5 plus or minus 45   |
+----------------------------------------------+--------------------------+--------------------------+
| RX input delay, min and max                  | 410 and 500              | 371 and 462              |
+----------------------------------------------+--------------------------+--------------------------+
| RX stable window                             | 819                      | 743                      |
+----------------------------------------------+--------------------------+--------------------------+
| TX output delay against ``tclk`` at its pin, | -500 and 700             | -500 and 700             |
| min and max                                  |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| Detector setup and hold at the pins          | 700 and 500              | 700 and 500              |
+----------------------------------------------+--------------------------+--------------------------+
| TX data change after the ``tclk`` rising     | 909                      | 833                      |
| edge                                         |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| TX data stable as the detector needs, after  | 1,118 to 2,318           | 967 to 2,167             |
| the ``tclk`` rising edge                     |                          |                          |
+----------------------------------------------+--------------------------+--------------------------+
| TX setup margin, before uncertainty          | 209                      | 134                      |
+----------------------------------------------+--------------------------+--------------------------+
| ``tclk`` setup uncertainty                   | 54.5                     | 50.0                     |
+----------------------------------------------+--------------------------+--------------------------+
| TX hold margin                               | 409                      | 333                      |
+----------------------------------------------+--------------------------+--------------------------+

In release 1.2 about 67 ps of the TX setup margin remain once the
uncertainty and the difference between the latest data pin and ``tclk`` at
the pins (about 16 ps at SS) are taken off. Kirtle-NPA Specification,
section 11, derives the figures of the grade.

9. Register-file derivative
===========================

Release 1.5 maps every memory onto a 128-word two-port register file
(Kirtle-NPA Specification, section 14). Its ports, RX stream, packets,
registers, read-back and TX frames are those of release 1.3 (revision 1.1
of this document), and every latency given in cycles and the timing at the
pins of releases 1.0 and 1.1 in section 8 are unchanged.
