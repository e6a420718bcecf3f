.. ============================================================================
.. kirtle_npa.rst
.. Kirtle-NPA block specification
.. ============================================================================

==============================
Kirtle-NPA Specification
==============================

:Revision: 1.8

The revisions of this specification are as follows.

+----------+------------------------------------------------------+
| Revision | Change                                               |
+==========+======================================================+
| 1.0      | release 1.0                                          |
+----------+------------------------------------------------------+
| 1.1      | ECO 1, hold of the target adaptation (section 10)    |
+----------+------------------------------------------------------+
| 1.2      | 1.2 GHz speed grade, release 1.2 (section 11)        |
+----------+------------------------------------------------------+
| 1.3      | power recovery at 1.1 GHz, release 1.3 (section 12)  |
+----------+------------------------------------------------------+
| 1.4      | compact outline, release 1.4 (section 13)            |
+----------+------------------------------------------------------+
| 1.5      | register-file derivative, release 1.5 (section 14)   |
+----------+------------------------------------------------------+
| 1.6      | test closure, release 1.6 (sections 14.6 and 15)     |
+----------+------------------------------------------------------+
| 1.7      | hold recovery of the low-power build, release 1.7    |
|          | (section 16)                                         |
+----------+------------------------------------------------------+
| 1.8      | TX framing under read load and default writes, in    |
|          | every build, release 1.8 (section 17)                |
+----------+------------------------------------------------------+

1. Design
=========

Kirtle-NPA adapts the two-dimensional target and the per-condition noise
predictors of a two-dimensional magnetic recording read channel. Two readers
span two adjacent tracks. Each ``aclk`` cycle the equalizer sends four 8-bit
samples per reader and the pre-detector's tentative bits for both tracks. The
block subtracts the target from every sample, adapts the target by LMS,
accumulates the joint noise covariance per bit condition, and solves each
condition for a cross-track noise predictor. The predictor sets and register
responses stream to the detector on TX.

The block is one flat level, ``kirtle_npa``, in ASAP7 at 1.1 GHz (909 ps), with
about 50,000 cells planned (37,132 logic cells synthesized) and nine SRAM
macros. Ports, packets, registers and TX frames
are given in Kirtle-NPA Interface. The solver's formats and schedule are given
in Kirtle-NPA Solver. Release 1.2 is a speed grade of the same block at
1.2 GHz (833 ps), and its figures are given in section 11. Release 1.3 is a
lower-power build of release 1.1, given in section 12.

The units and their clocks are listed in the following table.

+---------------------------+----------+------------------------------------------------------------+
| Unit                      | Clock    | Function                                                   |
+===========================+==========+============================================================+
| RX lane (three)           | RCLK     | capture flops, 8-entry FIFO, Gray write pointer            |
+---------------------------+----------+------------------------------------------------------------+
| RX align                  | aclk     | FIFO read sides, lane alignment on the marker              |
+---------------------------+----------+------------------------------------------------------------+
| Configuration             | aclk     | packet decode, registers, status, response queue           |
+---------------------------+----------+------------------------------------------------------------+
| Window control            | aclk     | window count, active copies of the close registers         |
+---------------------------+----------+------------------------------------------------------------+
| Noise generator           | aclk     | eight noise samples per word, target subtraction           |
+---------------------------+----------+------------------------------------------------------------+
| Target adaptation         | aclk     | 12 correlators, tap update at each close unless held       |
+---------------------------+----------+------------------------------------------------------------+
| Covariance accumulator    | aclk     | vector former, 21-column product array, row pipeline       |
+---------------------------+----------+------------------------------------------------------------+
| Solver                    | aclk     | blend, 2x2-block Cholesky on one two-stage MAC             |
+---------------------------+----------+------------------------------------------------------------+
| Coefficient store         | aclk     | 128x64 macro, active and shadow sets, arbiter              |
+---------------------------+----------+------------------------------------------------------------+
| TX                        | aclk     | framer, TCLK divider, launch flops                         |
+---------------------------+----------+------------------------------------------------------------+

2. Data path
============

2.1 Histories
-------------

Bits map to +1 for 1 and -1 for 0. Idle and sample words shift the sample
and bit histories, so a_t[k-1] and a_t[k-2] of a word's first samples come
from the previous idle or sample word. Marker and packet words leave the
histories alone. A sample word is one with ``rxc_valid`` high and ``rxc_pkt``
low.

2.2 Noise generator
-------------------

For reader r and sample k, in quarter units,

   e = 4 y_r[k] - sum over t = 0, 1 and j = 0, 1, 2 of g[r][t][j] a_t[k-j]

and the noise is n_r[k] = sat7(e >>> 2), where sat7 clamps to -64 to 63 and
>>> is an arithmetic shift. Taps g are 10-bit signed with two fraction bits.
The noise of the word at stream position p uses the taps as they stand in cycle
p, and it is registered in two stages, so it is available in cycle p+2.

2.3 Target adaptation
---------------------

Each of the 12 correlators c[r][t][j] adds n_r[k] a_t[k-j] over the four
samples of every sample word, saturating at 24 bits. Products of the word at p
enter the correlators at the end of cycle p+3. When a window closes with its
last sample at t, every tap takes g = sat10(g + (c >>> s)) at the end of cycle
t+4, where s is the window's step, and every correlator restarts with the
products of the word at t+1. The new taps are used for words from t+5.

A tap written by a packet at p takes the new value at the end of cycle p, and
its correlator is cleared at the end of cycle p+3, so that it holds only
products of later words. A write at t+1 to t+4 cancels that tap's close
update. On a shared edge the write wins.

Bit 4 of ``STEP``, ``HOLD``, holds the target (revision 1.1). It takes effect
at the end of the cycle of its write and has no active copy. While it is 1, no
tap takes the close update, and every correlator still restarts at the close.
A ``HOLD`` write at t+3 or earlier therefore decides the update at the end of
cycle t+4, and a write at t+4 or later acts from the next close. A tap written while
``HOLD`` is 1 keeps the written value through every close until ``HOLD`` is
cleared. A target loaded through ``TAP`` in this way stays fixed while the
noise predictors go on adapting.

2.4 Covariance vector
---------------------

Each sample word gives one vector at the sample k set by ``PHASE``:

   v = [n_0[k], n_0[k-1], n_0[k-2], n_1[k], n_1[k-1], n_1[k-2]]

with the condition c = {b_0[k], b_0[k-1], b_1[k], b_1[k-1]}, a 4-bit number
with b_0[k] as its most significant bit. The 21 products v_i v_j with i <= j
form the row entries in the order (0,0), (0,1) to (0,5), (1,1) to (1,5), and
so on to (5,5).

3. Covariance accumulator
=========================

3.1 Rows and regions
--------------------

A row holds the 21 entries of one condition, 24 bits each, 504 bits in all.
Entry e occupies bits 24e+23 to 24e of the row, and macro m holds bits 64m+63
to 64m, so that the eight ``fakeregfile_64x64`` macros hold one row per
address. Bits 504 to 511 are written as zero. The address is {region,
condition}. Regions 0 and 1 alternate as the accumulating window and the
window being solved, region 2 holds the smoothed history, and region 3 is not
used. Region 0 accumulates the first window after ``rst_n``. An entry wraps on overflow and sets the sticky overflow flag of its
condition and region, which makes that window invalid for the solver.

3.2 Pipeline
------------

With 21 product columns (``PA_COLS`` = 21) one vector enters per cycle. The
stages are as follows.

+-------+--------------------------------------------------------------------------+
| Stage | Work                                                                     |
+=======+==========================================================================+
| C0    | vector and condition registered (cycle p+3), read address to the macros  |
+-------+--------------------------------------------------------------------------+
| C1    | macro read, first product stage                                          |
+-------+--------------------------------------------------------------------------+
| C2    | read data and products registered, in-flight sums selected by address,   |
|       | youngest first                                                           |
+-------+--------------------------------------------------------------------------+
| C3    | sum = (previous vector on the same address ? sum register : C2           |
|       | selection) + product, registered                                         |
+-------+--------------------------------------------------------------------------+
| C4    | sum register drives the macro write port                                 |
+-------+--------------------------------------------------------------------------+
| C5    | macro write edge, five cycles after C0                                   |
+-------+--------------------------------------------------------------------------+

A read at the C1 edge does not see the writes of the four vectors ahead of it.
The vector one ahead is forwarded by the C3 loop, a 24-bit add and a 2:1 mux,
which closes in one cycle. The vectors two to four ahead are forwarded from the
sum register and two history registers by the C2 selection. A same-edge read and
write on one address returns the old data. Other values of ``PA_COLS`` are
rejected at elaboration, because 21 columns are needed for one vector per
cycle and trial synthesis placed the block below its cell estimate at that
width.

3.3 Window control
------------------

A window is ``WINDOW_LEN`` sample words. The window's last sample word at t
closes it. At cycle t+4 (the close) the regions swap, and the first-hit mask,
hit counters and overflow flags of the new accumulating region clear, so that
the first hit of each condition adds to zero. Words up to t are accumulated in
the old region and later words in the new one. The hit counter of each
condition and region counts accumulated vectors in 16 bits.

3.4 Solver accesses
-------------------

The solver uses every covariance macro for three cycles per condition. Its
slot for condition c begins at the close plus 6 + 240c. It reads the window row
in the first cycle of the slot, the history row in the second, and writes the
new history row on the write port freed by the vector dropped in cycle 120 of
the slot. The vectors of those three cycles are dropped and counted. In stream
positions, after a window whose last sample is at t, the sample words at
t + 7 + 240c + {0, 1, 120} are dropped. They still count toward the window's
length. Six cycles after the close the last writes of the closed window have
landed, so the first solver read sees them.

4. Solver and coefficient store
===============================

For each condition in turn, the solver normalises the window row by its hit
count, blends it into the history, writes the history back, and factors it by
2x2-block Cholesky on one two-stage 24-bit multiply-add unit with a reciprocal
square root. Kirtle-NPA Solver gives the formats and the schedule. Each
condition has a fixed slot of 240 cycles, so that all 16 are processed 6 + 16
x 240 = 3,846 cycles after the close, within the 4,000-cycle target.

A condition with no hits or with an overflowed window keeps its history and
its coefficients, and is counted in ``SKIP_COUNT``. A condition whose history is
not yet valid takes the normalised window as its history. A pivot at or below
zero keeps the previous coefficients, sets ``STATUS[5]`` and is counted in
``PIVOT_COUNT``. A condition that keeps its coefficients copies its four words
from the active set to the shadow set inside its slot.

The ``fakeram7_128x64`` coefficient store holds two sets of 16 conditions, two
readers and two words. The word address is {set, condition, reader, word}.
When all 16 conditions of a solve are processed and the stream of the active
set has finished, the sets swap and the new active set streams out. The
arbiter serves the solver first, then the stream, then register reads.

After reset the store holds no valid set and nothing is streamed. Window
control pulses ``first_sample`` in the cycle in which the first sample word
after reset is at the aligner output, and only ``rst_n`` rearms it. In that
cycle the solver captures ``DEFAULT_VAR``, and over the next 128 cycles it
writes both sets with zero taps and a variance of ``{DEFAULT_VAR, 8'h00}``.
Until the defaults are written, a register read of the store returns the
default word of its address without a macro cycle, so it is granted beside
the default writes and waits for none of them. The active set is then
streamed once. A ``DEFAULT_VAR`` write in the gap after the
first marker is used, and a later write leaves the sets unchanged. The solver
holds ``init_busy`` from reset until the defaults are written and ignores a
window close in that time.

5. Clocks
=========

The clocks are listed in the following table.

+----------------+------------+------------------------------------+----------------------------------------+
| Clock          | Period     | Source                             | Sinks                                  |
+================+============+====================================+========================================+
| ``aclk``       | 909 ps     | ``aclk`` pin                       | core flops, clock gates, nine macros   |
+----------------+------------+------------------------------------+----------------------------------------+
| ``rclk0``,     | 909 ps     | own pin                            | the lane's capture and FIFO flops      |
| ``rclk1``,     |            |                                    |                                        |
| ``rclkc``      |            |                                    |                                        |
+----------------+------------+------------------------------------+----------------------------------------+
| ``tclk_div``   | 1,818 ps   | buffer after the divider flop      | none, master of ``tclk``               |
+----------------+------------+------------------------------------+----------------------------------------+
| ``tclk``       | 1,818 ps   | ``tclk`` pin                       | none, forwarded                        |
+----------------+------------+------------------------------------+----------------------------------------+
| ``aclk`` in    | 5 ns       | ``aclk`` pin                       | every flop, through the test clock     |
| ``shift``      |            |                                    | muxes                                  |
+----------------+------------+------------------------------------+----------------------------------------+

Setup uncertainty is 3% of each period and hold uncertainty 10 ps. RCLK and
``aclk`` come from one PLL at an unknown phase, so they are asynchronous, and the
FIFO level does not drift. Gray pointers and FIFO words cross with a maximum
delay of one ``aclk`` period. ``tclk`` is synchronous to ``aclk``.

5.1 TX timing
-------------

The divider flop near the east edge toggles every ``aclk`` cycle and drives the
``tclk`` pin through one buffer. The TX launch flops are ``aclk`` flops beside it
and load only on the edge on which ``tclk`` falls, so data and ``tclk`` each
leave through one flop and one pin buffer. The data changes about 909 ps after
the ``tclk`` rising edge at the pins. The detector's window is 500 ps to
1,818 - 700 = 1,118 ps after that edge. The setup margin is
1,118 - 909 - 54.5 = 154.5 ps after the setup uncertainty, and about 138 ps
after the difference between the latest data pin and ``tclk`` at the pins
(about 16 ps in release 1.0's slow model). The hold margin is about 400 ps.

Because the launch flops could in timing change on every ``aclk`` edge, the
constraints carry a one-cycle hold multicycle from them to the TX ports. Every
bench run asserts that they change only on the ``tclk``-fall edge. No delay is
added on the ``tclk`` path. The divider's ``aclk`` arrival is budgeted at 260 ps
or less, so that ``tclk`` insertion stays within 420 ps.

5.2 RX timing
-------------

Data changes at T/2 plus or minus 45 ps from the RCLK edge at the pins, so the
input delay is 410 ps minimum and 500 ps maximum. The capture flops of each
lane are placed next to its pins, and each lane gets its own short balanced
tree, so that RCLK insertion stays within 200 ps and the spread of clock
arrival minus data arrival stays within 35 ps per lane and 60 ps over all
three.

6. Resets and modes
===================

``rst_n`` is sampled by a two-flop synchronizer without asynchronous clear in
every clock domain, so that reset assertion and release both land on a clock
edge of that domain. Every flop has a synchronous reset or none, so every
functional flop is a plain scan flop. ``rst_n`` must be held for at least 16
``aclk`` cycles with ``aclk`` and all three RCLKs running: this covers the two
synchronizer stages, the two-stage noise pipeline and the accumulator's
six-cycle row pipeline, with margin for an RCLK that starts late within a
cycle. Every clock-gate enable is ORed with its domain's reset, so that gated
registers take their reset.

A reset of one RCLK domain alone is a lane reset (Kirtle-NPA Interface,
section 7). The ACLK domain has no reset of its own apart from ``rst_n``.

In ``shift`` mode ``scan_mode`` is 1 and each RCLK lane is switched to ``aclk``
by a test clock mux, so every flop shifts at 200 MHz. There are eight chains,
balanced within one flop, rising-edge only, stitched by location after global
placement, and no chain ends on a synchronizer's first stage. In ``func``
``scan_mode`` and ``scan_en`` are 0. Clock gates (``ICGx*`` with SE on ``scan_en``)
stop the solver, the register bank and the TX framer when they are idle.

7. Floorplan
============

The floorplan follows the data flow from west to east. The die is a
rectangle of 1.3:1 at 54% starting utilization of cells and macros.

+-------------------------------+------------------------------------------------------------+
| Region                        | Contents                                                   |
+===============================+============================================================+
| West fence, north of the band | RX capture flops beside their pins, FIFO write sides       |
+-------------------------------+------------------------------------------------------------+
| West centre                   | RX read sides, alignment, noise generator, target          |
|                               | adaptation                                                 |
+-------------------------------+------------------------------------------------------------+
| Centre                        | product array and vector former                            |
+-------------------------------+------------------------------------------------------------+
| South band                    | eight covariance macros in bit-slice order, in pairs       |
+-------------------------------+------------------------------------------------------------+
| Centre east                   | solver                                                     |
+-------------------------------+------------------------------------------------------------+
| East, above the band          | coefficient macro, pins facing west                        |
+-------------------------------+------------------------------------------------------------+
| East fence                    | TX framer, divider and launch flops beside their pins      |
+-------------------------------+------------------------------------------------------------+
| North centre                  | configuration registers, ``aclk`` entry                    |
+-------------------------------+------------------------------------------------------------+

The macros keep orientation N or MY, because their pins are on one vertical
edge on M4. The covariance macros stand in pairs (MY, then N) whose pin edges
face a shared channel of at least 14 um, four pairs side by side. Each macro
input needs room for about five hold buffers. The coefficient macro stands
above the east end of the band with its pin edge facing west across its own
channel. West pins run north to south as lane 0, lane C and lane 1, each
lane's RCLK pin in the middle of its data pins, all north of the band.

7.1 Spare cells
---------------

The block carries spare cells for metal-only ECOs. They are placed after
detailed placement, so the outline is sized from the functional netlist and
the spares join no scan chain. They are not counted among the functional
cells, and the threshold-voltage share is taken without them.

+-------------------+-------------------------------------------------------------+
| Item              | Value                                                       |
+===================+=============================================================+
| Groups            | 30, on a 6 x 5 grid over the rows north of the macro band   |
+-------------------+-------------------------------------------------------------+
| Cells per group   | 14: one TIELO, two INVx1, two NAND2x1, two NOR2x1, AOI21x1, |
|                   | OAI21x1, AOI22x1, OAI22x1, two BUFx2, one SDFHx1            |
+-------------------+-------------------------------------------------------------+
| Cells in all      | 420, about 1% of the placed cells                           |
+-------------------+-------------------------------------------------------------+
| Placement         | free sites within 4 rows and 20 um of the grid point,       |
|                   | outside the lane fences and the TX region                   |
+-------------------+-------------------------------------------------------------+
| Connections       | every input, the flop's clock included, tied low through    |
|                   | the group's TIELO; outputs open                             |
+-------------------+-------------------------------------------------------------+
| Names             | ``spare_<column>_<row>_<cell>``, tie net                    |
|                   | ``spare_<column>_<row>_tie_lo``                             |
+-------------------+-------------------------------------------------------------+

Grid points are the centres of equal parts of the rows north of the band,
numbered from the south-west corner. The spares are marked do-not-touch, so
timing repair neither sizes nor removes them. ECO 1 connects some of them
(section 10). The inputs that it uses leave the tie net, and the spare flop
that it uses joins a scan chain.

8. Power grid
=============

Rails are on M1 and M2. Straps run on M5 and M6 over the core and the macros,
whose supply pins are M4 stripes, and on M7. A mesh of M8 and M9 carries the
current, with the block's supply pins on M9. Signals use M1 to M7 only. The
static drop limit is 2.5% of the supply per rail, with 1.5 mW per covariance
macro and 1.0 mW for the coefficient macro.

9. Verification
===============

9.1 Synchronizer settling
-------------------------

A simulation without delays passes every change through a two-flop
synchronizer in exactly two cycles, so it cannot show the margin that the
aligner's spare cycle (section 2.2 of Kirtle-NPA Interface) provides. The
testbench is therefore built with the macro ``NPA_SYNC_SETTLE``, under which
the first stage of every synchronizer, the reset synchronizers included,
takes a changed bit one destination cycle late in 16 of 4,096 changes. Each
change of each bit is drawn once, from a hash of the run's seed, and the
plusarg ``+settle_late=N`` sets another rate (0 turns the model off).
Synthesis and the equivalence reference do not define the macro, so the
netlist is the same with and without it.

The rate is kept low on purpose. A read side that hunts for the marker loads
every word as soon as it is seen, so a late capture before the marker gives
that lane a spare word of its own, and a high rate would hide an aligner
without the spare cycle. At this rate the runs ``align`` and ``resets`` fail
without the spare cycle for every seed tried.

9.2 Start guard of the coefficient store
----------------------------------------

``stream_owed`` holds back a set start until ``stream_busy`` has been seen
high. It never decides a start. ``stream_busy`` rises in the second cycle
after a start, through ``stream_start`` and the framer's ``set_pending``, so
the guard is high with ``stream_busy`` low only in the first cycle, and in
that cycle both pending flags have just been cleared.

A mutant that inverts the guard's flop makes it toggle while no set streams,
so that a start is taken up to one cycle late and the header leaves up to one
word time later. Kirtle-NPA Interface, section 5, allows a set to start
anywhere within 40 cycles, and ``SET_COUNT`` has no fixed latency, so no check
may pin this cycle. A late start could otherwise lose a set only where a solve
completes in the cycle of that start, that is while the previous set is still
on TX. A set ends within 1,608 cycles of its solve's last coefficient write
and solves end at least 4,096 cycles apart, so no input reaches that case,
and no test can catch the mutant. Where the sign-off's draw takes it, it is listed as a surviving
mutant.

10. ECO 1
=========

Release 1.1 is release 1.0 with ECO 1, which adds the hold of the target
adaptation. ECO 1 was made as a metal-only change on the routed layout of
release 1.0, from the spare cells of section 7.1, and sections 10.2 to 10.4
give that layout, whose steps run at commit 2446f61. From release 1.8 on,
release 1.1 is laid out from its patched RTL by release 1.0's flow and
settings (section 17), its ``HOLD`` flop is an ordinary scan flop of that
layout, and its sign-off configuration has no frozen table.

10.1 Function
-------------

``STEP`` gains bit 4, ``HOLD``. Unlike the step shift in bits 3:0, it takes
effect at once, as ``TAP`` does. While it is 1, every close update of the
twelve taps is skipped (section 2.3). The correlators restart at every close
as before. ``HOLD`` resets to 0 on ``rst_n`` and keeps its value through a lane
reset. Reads of ``STEP`` return bits 4:0. Kirtle-NPA Interface gives the
register in section 4, the write positions around a close in section 6 and
the resets in section 7. With ``HOLD`` at 0 the block is cycle for cycle that
of release 1.0.

10.2 Logic
----------

One flop holds ``HOLD``. It is clocked by the ungated ``aclk``, from a leaf
that is not behind the clock gate of the register bank, the solver or the TX
framer. The solver's and the framer's gates open only while those units are
busy, and a flop behind them would miss writes. The register bank's gate
opens on every ``STEP`` write and would also serve. The free clock was taken
because it needs no enable term, and the patched RTL states it.

The flop loads packet data bit 4 on a ``STEP`` write and otherwise keeps its
value. The spare flop has no reset pin, so the synchronous reset of the
``aclk`` domain (``rst_a``) is placed in its data input. The next value is

   HOLD' = ~rst_a & (write_step ? data[4] : HOLD)

where ``write_step`` is the decoded ``STEP`` write.

The update of every tap is gated by ``win_close & ~HOLD``. The correlator
restart stays on ``win_close`` alone. Read data bit 4 ORs in ``HOLD`` only
under the ``STEP`` read select, a net that synthesis kept and that the ECO
reuses. Every other register therefore reads as in release 1.0.

Each cell is taken from the spare group nearest to the nets that it joins.
The following table lists the cells that ECO 1 uses, from run eco1-2. The
flop joins chain 5 between its flops 34 and 35.

+---------------------------+----------------------+-----------------+---------------------------------------+
| Function                  | Cell                 | Spare group     | Nets                                  |
+===========================+======================+=================+=======================================+
| ``HOLD`` flop             | SDFHx1               | 3_4             | load, ``clknet_leaf_92_aclk``,        |
|                           |                      |                 | ``scan_en``, chain 5                  |
+---------------------------+----------------------+-----------------+---------------------------------------+
| Load mux                  | AOI22x1              | 2_4             | ``STEP`` write and its inverse,       |
|                           |                      |                 | packet data bit 4, ``HOLD``           |
+---------------------------+----------------------+-----------------+---------------------------------------+
| Reset term                | NOR2x1               | 2_4             | load mux, ``rst_a``                   |
+---------------------------+----------------------+-----------------+---------------------------------------+
| ``HOLD`` inverter         | INVx1                | 2_4             | flop output                           |
+---------------------------+----------------------+-----------------+---------------------------------------+
| Update gate               | NOR2x1               | 2_4             | inverted ``win_close``, ``HOLD``      |
+---------------------------+----------------------+-----------------+---------------------------------------+
| Update buffers            | 2 BUFx2              | 1_4, 2_4        | nine and ten tap update pins          |
+---------------------------+----------------------+-----------------+---------------------------------------+
| Read-back                 | OAI21x1              | 4_3             | ``STEP`` read select, read data bit 4 |
+---------------------------+----------------------+-----------------+---------------------------------------+

The update gate drives two buffers, one for each half of the tap row,
because a NOR2x1 alone over the 19 update pins broke the slew limit at SS
by 1.6 ps.

10.3 Layout
-----------

The base layers are exactly those of release 1.0. No cell is added, removed,
moved or resized, and the taps, the fill and the M8 and M9 grid are left as
they are. Only signal wires and vias on M1 to M7 change.

The ECO works on the routed database of release 1.0. The spares and their
tie nets are marked do-not-touch (section 7.1), so the mark is lifted on the
cells and tie nets that the ECO uses and set again afterwards. Each input that
the ECO uses is taken off its tie net before it is connected. The flop's clock
pin joins an ungated ``aclk`` leaf net (section 10.2). The touched nets are
routed again incrementally, by global and then detailed routing of those nets
only, and the database, DEF, GDS, netlist and parasitics are written again.

The ``HOLD`` flop joins a scan chain by metal only, so that its logic stays
testable. Its scan enable goes to the nearest ``scan_en`` net, and it is
inserted between two neighbouring flops of one of the chains that hold 1,005
flops, which keeps the eight chains within one flop of each other (section 6).
The scan chain description and the scan shift run take in the new flop, and
the floorplan check's rule that keeps spare flops out of the chains exempts
the flop that ECO 1 uses.

10.4 Verification and sign-off
------------------------------

The changes to the RTL, the model, the testbench and the cases are patches
that the build applies to a copy. The frozen sources are unchanged, so
release 1.0 still builds and signs off from them.

ECO 1 has its own sign-off configuration with the same locked limits. Its
frozen table starts from the routed DEF of release 1.0, because the sign-off's
tools cannot read the router's own database. It keeps the ports, placement,
base layers, pins, pin order and outline, with the M8 and M9 layers. It gives
the reason for each item that it cannot keep, namely the netlist, the logic and
the clock tree, which gain the new connections and the flop's clock sink.
Its goals are zero added, removed, moved and resized cells.

The sign-off's equivalence check proves the ECO netlist against the
synthesis of the patched RTL, and its RTL check matches the netlist to the
patched RTL register by register. The bench runs
``hold`` and ``hold_positions`` cover the function on the RTL and the ECO
netlist, and every class of connection that the ECO makes has a planted fault.
Kirtle-NPA Design Review Record, section 6, names the runs and faults.

11. Speed grade at 1.2 GHz
==========================

Release 1.2 is release 1.1 at 1.2 GHz (833 ps). It is a drop-in for releases
1.0 and 1.1, with the same outline, pins, pin order and LEF abstract, and
the same function, ``HOLD`` included. Every cycle count is unchanged, and
every other target keeps its value in picoseconds. The testbench and every
mode, clock and port name are those of release 1.1.

The grade is built from the patched sources of release 1.1. An RTL change of
the grade is a patch of its own, applied to a copy after the patches of
ECO 1, so the sources of releases 1.0 and 1.1 stay as they are. The grade has
its own constraints for each mode, its own layout settings and its own
sign-off configuration with the grade's locked limits.

11.1 Clocks
-----------

The clocks of the grade are compared with those of release 1.0 in the
following table. Each entry gives the period and the setup uncertainty,
which is 3% of the period.

+--------------------------------------------+------------------------+------------------------+
| Clock                                      | Release 1.0 and 1.1    | Release 1.2            |
+============================================+========================+========================+
| ``aclk``, ``rclk0``, ``rclkc``, ``rclk1``  | 909 ps, 27.3 ps        | 833 ps, 25.0 ps        |
+--------------------------------------------+------------------------+------------------------+
| ``tclk_div``, ``tclk``                     | 1,818 ps, 54.5 ps      | 1,667 ps, 50.0 ps      |
+--------------------------------------------+------------------------+------------------------+
| ``aclk`` in ``shift``                      | 5 ns, 150 ps           | 5 ns, 150 ps           |
+--------------------------------------------+------------------------+------------------------+
| Hold uncertainty, every clock              | 10 ps                  | 10 ps                  |
+--------------------------------------------+------------------------+------------------------+

RCLK and ``aclk`` still come from one PLL, and ``tclk`` is still ``aclk``
divided by two (section 5).

11.2 TX timing
--------------

The TX path is built as in section 5.1. Data still leave on the ``aclk``
edge on which ``tclk`` falls, so they change about 833 ps after the ``tclk``
rising edge at the pins. The detector needs them stable from
1,667 - 700 = 967 ps to 1,667 + 500 = 2,167 ps after that edge. The setup
margin is therefore 134 ps before the 50 ps of setup uncertainty and the
difference between the latest data pin and ``tclk`` at the pins, which was
about 16 ps in the slow model of release 1.0. About 67 ps remain. The hold
margin is about 333 ps.

The TX launch flops, the divider and the pin buffers stay on one ``aclk``
leaf as in release 1.0, because the setup margin leaves little room for skew
between them. The one-cycle hold multicycle from the launch flops to the TX
ports stays for the reason given in section 5.1, and every bench run still
asserts that the launch flops change only on the ``tclk``-fall edge.

11.3 Constraints before the clock tree
--------------------------------------

Before the clock tree is built, ideal clocks leave out the delay from the
``aclk`` edge at the divider flop to the ``tclk`` pin. It is made of the
flop's clock-to-output delay, its inverter and the pin buffer, and it was
131 ps at SS in the routed layout of release 1.0 (126 ps with the early
derate). Without it the TX ports show a false setup miss of about 10 ps at
833 ps, which synthesis and the repair before the tree would chase.

The grade's constraints therefore give ``tclk_div`` and ``tclk`` an expected
latency of 120 ps until the tree is built. The figure is kept below the
early one, so that the TX setup slack is not overstated. Once the tree is
built the latency is dropped and the real delays are propagated.

11.4 RX timing
--------------

Data change at T/2 plus or minus 45 ps from the RCLK edge at the pins, that
is 416.5 ps plus or minus 45 ps. The input delay is 371 ps minimum and
462 ps maximum, and the window of stable data shrinks from 819 ps to 743 ps.
The lane targets of section 5.2 are unchanged. RCLK insertion stays within
200 ps, and the spread of clock arrival minus data arrival stays within
35 ps per lane and 60 ps over all three.

11.5 Budgets that follow the period
-----------------------------------

The budgets in the following table follow the ``aclk`` period.

+--------------------------------------------+------------------------+------------------------+
| Budget                                     | Release 1.0 and 1.1    | Release 1.2            |
+============================================+========================+========================+
| Maximum delay of the Gray pointers and     | 909 ps                 | 833 ps                 |
| FIFO words                                 |                        |                        |
+--------------------------------------------+------------------------+------------------------+
| Maximum delay of the lane reset request    | 909 ps                 | 833 ps                 |
+--------------------------------------------+------------------------+------------------------+
| Maximum delay of ``rst_n``, ``func`` and   | 909 ps                 | 833 ps                 |
| ``shift``                                  |                        |                        |
+--------------------------------------------+------------------------+------------------------+
| Macro power for the drop analysis, each    | 1.5 mW                 | 1.64 mW                |
| covariance macro                           |                        |                        |
+--------------------------------------------+------------------------+------------------------+
| Macro power for the drop analysis,         | 1.0 mW                 | 1.09 mW                |
| coefficient macro                          |                        |                        |
+--------------------------------------------+------------------------+------------------------+
| Boundary-timing tolerance of the hand-off  | 9 ps                   | 8.25 ps                |
| model                                      |                        |                        |
+--------------------------------------------+------------------------+------------------------+

Every maximum delay is one ``aclk`` period of the grade. This includes the
reset bound of ``shift`` mode, so one layout holds it in both modes. The
power of the macros scales with the clock frequency from the figures of
section 8, for example 1.5 mW x 909/833 = 1.64 mW. The tolerance by which
the hand-off model may be optimistic against the routed block scales with
the period, 9 ps x 833/909 = 8.25 ps (Kirtle-NPA Integration Notes,
section 5.2).

11.6 Unchanged targets
----------------------

The following targets are those of release 1.0 and are unchanged in the
grade.

+------------------------------------+----------------------------------------------------------+
| Target                             | Value                                                    |
+====================================+==========================================================+
| Solve after a window close         | 4,000 cycles or fewer                                    |
+------------------------------------+----------------------------------------------------------+
| Vector shortfall                   | 0                                                        |
+------------------------------------+----------------------------------------------------------+
| Die area                           | 16,400 um2 to 16,550 um2, the outline of release 1.0     |
+------------------------------------+----------------------------------------------------------+
| Pins, pin order, LEF abstract      | those of release 1.0                                     |
+------------------------------------+----------------------------------------------------------+
| ``aclk`` insertion, skew           | 350 ps, 80 ps                                            |
+------------------------------------+----------------------------------------------------------+
| ``tclk`` insertion to its pin      | 420 ps                                                   |
+------------------------------------+----------------------------------------------------------+
| RCLK insertion                     | 200 ps                                                   |
+------------------------------------+----------------------------------------------------------+
| RX lane skew                       | 35 ps per lane, 60 ps over all three                     |
+------------------------------------+----------------------------------------------------------+
| TX pin spread against ``tclk``     | 50 ps                                                    |
+------------------------------------+----------------------------------------------------------+
| SLVT share                         | 35% of the cells or less                                 |
+------------------------------------+----------------------------------------------------------+
| Static drop per rail               | 2.5% of the supply                                       |
+------------------------------------+----------------------------------------------------------+
| Scan                               | eight chains, shift at 5 ns                              |
+------------------------------------+----------------------------------------------------------+

11.7 Layout and closure
-----------------------

The grade keeps the floorplan of section 7. Its core is that of release 1.0,
141.318 um by 108.810 um, whatever the grade's own cell area, and the macro
places, pins, fences, power grid and spare grid follow from it as in
release 1.0.

At 833 ps, 808 ps remain after setup uncertainty. The worst setup paths of
release 1.0 at SS, the adaptation step into a target tap and the second
stage of the solver's multiply-add, hold 858.7 ps and 849.3 ps of delay, so
they must become 41 ps to 51 ps faster (5% to 6%). The slack of every path
falls by 76 ps less 2.3 ps of uncertainty, so every path below +73.7 ps at
1.1 GHz fails at 1.2 GHz. These are the paths that synthesis, placement and
repair at the new period must close.

An RTL change of the grade must not move the cycle at which anything happens
at the ports or in register read-back, so that the testbench of release 1.1
passes unchanged. A third stage of the multiply-add is excluded for this
reason. It would add about 52 cycles to each condition, the length of the
solver's longest dependent chain, and would still fit the 240-cycle slot.
It would, however, move the fixed steal and history-write offsets and the
``SOLVE_CYCLES`` read-back.

The measured figures of the grade are given in the following table beside
those of release 1.0, which come from run full3 and from the clock report
and layout figures of run route-3. The grade's figures come from the
layout of run grade-2, its sign-off run g1200_full2 and the clock report
and layout figures of the same layout. Slacks are the worst over the
modes.

+--------------------------------+----------------+----------------+------------------------+
| Figure                         | Target         | Release 1.0    | Release 1.2            |
+================================+================+================+========================+
| Setup slack, SS                | 0 ps or more   | +23.0 ps       | +26.7 ps               |
+--------------------------------+----------------+----------------+------------------------+
| Hold slack, FF                 | 0 ps or more   | +7.7 ps        | +7.4 ps                |
+--------------------------------+----------------+----------------+------------------------+
| TX port slack, ``func``, SS    | 0 ps or more   | not recorded   | +63.1 ps               |
+--------------------------------+----------------+----------------+------------------------+
| TX port slack, ``func``, FF    | 0 ps or more   | not recorded   | +71.7 ps               |
+--------------------------------+----------------+----------------+------------------------+
| ``aclk`` insertion             | 350 ps         | 205.9 ps       | 204.1 ps               |
+--------------------------------+----------------+----------------+------------------------+
| ``aclk`` skew                  | 80 ps          | 30.9 ps        | 30.1 ps                |
+--------------------------------+----------------+----------------+------------------------+
| ``tclk`` insertion to its pin  | 420 ps         | 331.0 ps       | 332.2 ps               |
+--------------------------------+----------------+----------------+------------------------+
| RCLK insertion, worst lane     | 200 ps         | 127.2 ps       | 128.1 ps               |
+--------------------------------+----------------+----------------+------------------------+
| RX lane skew, worst lane       | 35 ps          | 18.2 ps        | 11.9 ps                |
+--------------------------------+----------------+----------------+------------------------+
| RX skew over all lanes         | 60 ps          | 24.4 ps        | 18.9 ps                |
+--------------------------------+----------------+----------------+------------------------+
| TX pin spread against ``tclk`` | 50 ps          | 26.5 ps        | 21.2 ps                |
+--------------------------------+----------------+----------------+------------------------+
| SLVT share                     | 35%            | 6.1%           | 10.6%                  |
+--------------------------------+----------------+----------------+------------------------+
| Utilization after routing      | none           | 57.6%          | 58.1%                  |
+--------------------------------+----------------+----------------+------------------------+
| Placed cells, spares included  | about 50,000   | 42,539         | 44,411 (420 spares)    |
+--------------------------------+----------------+----------------+------------------------+
| Die area                       | 16,400 um2 to  | 16,476 um2     | 16,476 um2             |
|                                | 16,550 um2     |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Power, TT workload             | none           | 87.8 mW        | 95.8 mW                |
+--------------------------------+----------------+----------------+------------------------+
| Static drop, ``VDD``           | 2.5%           | 1.52%          | 1.66%                  |
+--------------------------------+----------------+----------------+------------------------+
| Static drop, ``VSS``           | 2.5%           | 1.62%          | 1.77%                  |
+--------------------------------+----------------+----------------+------------------------+

The power and the drop of the grade include the macro power of section 11.5.
As in release 1.0, they and every SS or FF path through a macro rest on the
macros' typical-only views and are estimates.

11.8 Verification and sign-off
------------------------------

The grade is verified with the testbench of release 1.1, unchanged. Its
twelve runs, ``workload`` and ``reads`` among them, run on the grade's RTL and
on its synthesized and final netlists, in the grade's own sign-off
configuration with the grade's locked limits. ``workload`` checks the solve
cycles and the vector shortfall.

``make signoff`` builds and signs off release 1.0, ECO 1 and the grade, each
as a release run, and the records of release 1.0 and ECO 1 must match. The
hand-off views of the grade stand in a folder of their own. Its LEF abstract
and pin order are compared with those of release 1.0, and the boundary
timing of its model runs at 833 ps with the tolerance of section 11.5.

The results are given in the following table.

+--------------------------------+------------------+----------------+------------------------+
| Check                          | Target           | Release 1.0    | Release 1.2            |
+================================+==================+================+========================+
| Solve after a window close     | 4,000 cycles     | 3,782 cycles   | 3,782 cycles           |
+--------------------------------+------------------+----------------+------------------------+
| Vector shortfall               | 0                | 0              | 0                      |
+--------------------------------+------------------+----------------+------------------------+
| Hand-off model against the     | 9 ps, 8.25 ps    | within 5.8 ps  | within 6.0 ps          |
| routed block                   | for the grade    |                |                        |
+--------------------------------+------------------+----------------+------------------------+
| LEF abstract and pin order     | equal            | reference      | equal                  |
| against release 1.0            |                  |                |                        |
+--------------------------------+------------------+----------------+------------------------+
| Sign-off, ``func`` and         | SIGNOFF PASS     | SIGNOFF PASS   | SIGNOFF PASS           |
| ``shift``, SS, TT and FF       |                  |                |                        |
+--------------------------------+------------------+----------------+------------------------+

12. Power recovery at 1.1 GHz
=============================

Release 1.3 is a lower-power build of release 1.1 for drives whose power
budget is tight, and it replaces release 1.1 for new builds. It is a drop-in
for releases 1.0 and 1.1, with the same outline, pins, pin order and LEF
abstract, the same function, ``HOLD`` included, and the same cycle at every
port and in every register read-back. Every target of section 8 keeps its
value at 909 ps. The testbench, the constraints and every mode, clock and
port name are those of release 1.1.

The build is made from the patched sources of release 1.1 and a patch of its
own, applied to a copy after the patches of ECO 1, so the sources of
releases 1.0 and 1.1 stay as they are. It keeps release 1.0's floorplan
(outline, macro places and orientations, pins, fences, power grid and spare
grid) and has its own layout settings and sign-off configuration under the
release's locked limits.

12.1 Workload and window
------------------------

The power check runs the bench's ``workload`` run on the final netlist, with
extracted parasitics, at TT and 909 ps. The run is made up as follows.

+--------------------------+---------------+--------------------------------------------+
| Part                     | ``aclk``      | Content                                    |
|                          | cycles        |                                            |
+==========================+===============+============================================+
| Reset                    | 16            | ``rst_n`` low                              |
+--------------------------+---------------+--------------------------------------------+
| RX words                 | 12,604        | 12,488 sample words, the rest packets,     |
|                          |               | markers and single idle words              |
+--------------------------+---------------+--------------------------------------------+
| Tail                     | 2,000         | idle words, the third solve still running  |
+--------------------------+---------------+--------------------------------------------+

The drive's operating point is the sample phase, so power is judged over a
window from the first sample word (RX word 49) at the pins to the end of the
last (RX word 12,603). At seed 1 the reset is released at the 16th falling
``aclk`` edge (14.544 ns), and each lane drives word i half a period after
its (i+1)-th RCLK edge after that. Lane C's first edge is at 15.110 ns and
lane 0's 0.171 ns later, so the window runs from 60.1 ns to 11,472.8 ns
(11,412.7 ns) of the run's 13,296.4 ns. The whole run is given beside it.

12.2 Breakdown of release 1.1
-----------------------------

The following table gives the sign-off's power groups of release 1.1's
layout over both spans (runs lp_base_window and lp_base_run). The standard
cells' power is the total less the macro group, whose figures rest on the
macros' typical-only views and the added macro power of section 8.

+-------------------------------+---------------+---------------+
| Group                         | Sample phase  | Whole run     |
+===============================+===============+===============+
| Internal                      | 65.81 mW      | 65.36 mW      |
+-------------------------------+---------------+---------------+
| Switching                     | 8.82 mW       | 8.23 mW       |
+-------------------------------+---------------+---------------+
| Leakage                       | 1.214 mW      | 1.214 mW      |
+-------------------------------+---------------+---------------+
| Clock                         | 4.83 mW       | 4.87 mW       |
+-------------------------------+---------------+---------------+
| Sequential                    | 12.60 mW      | 12.27 mW      |
+-------------------------------+---------------+---------------+
| Combinational                 | 6.91 mW       | 6.14 mW       |
+-------------------------------+---------------+---------------+
| Macros                        | 64.52 mW      | 64.51 mW      |
+-------------------------------+---------------+---------------+
| Total                         | 88.85 mW      | 87.80 mW      |
+-------------------------------+---------------+---------------+
| Standard cells                | 24.33 mW      | 23.29 mW      |
+-------------------------------+---------------+---------------+

By cell class over the sample phase the registers take 12.59 mW, the clock
buffers and gates 4.81 mW, the logic 6.35 mW and the 2,068 hold buffers
0.57 mW. The registers are the largest share, and most of them are on
ungated ``aclk`` leaves. The register activity of each group is the share of
the cycles in which its registers load a new value while their clock runs.
The groups of the following table hold their value nearly always while
their clock runs, and they are the gated groups of section 12.4.

+------------------------------------------+-----------+-------------+------------+-----------+
| Register group                           | Registers | Clock runs  | Loads new  | Power     |
|                                          |           |             | value      |           |
+==========================================+===========+=============+============+===========+
| Solver bank                              | 1,344     | 63%         | 0.5%       | 1.12 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| Hit counters                             | 512       | 100%        | 0.4%       | 0.69 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| Taps                                     | 120       | 100%        | 0.0%       | 0.16 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| Response queue entries                   | 116       | 100%        | 0.0%       | 0.15 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| Event counters                           | 96        | 100%        | 0.0%       | 0.13 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| Coefficient read register                | 64        | 100%        | 0.8%       | 0.09 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+
| First-hit masks and overflow flags       | 64        | 100%        | 0.0%       | 0.09 mW   |
+------------------------------------------+-----------+-------------+------------+-----------+

The accumulator's entry registers (``read_q``, ``base_q``, ``sum_q`` and the
two history registers, 2,520 flops and 4.9 mW), the product array and the
target adaptation's ``product_q`` and correlators load in every sample
cycle, because a vector and a sample word come in each one. A gate on them
would stay open through the sample phase, so they are left as they are. The
RX FIFO storage (592 flops, 0.85 mW, each entry written in one cycle of
eight) is the largest group left. Its gates would stand in the three RCLK
domains and move the mean clock arrival of each lane's flops away from the
capture flops that the RX budgets count from, and the target was met
without them.

12.3 Target
-----------

The standard cells' power at TT over the sample phase must be 10% or more
below release 1.1's (at most 21.90 mW), with the leakage group no higher
(1.214 mW) and the cell area no larger (6,576.4 um2). A saving that shows
only in the whole run or the tail does not count, and neither does a change
of the macros' own figures. The worst setup slack at SS in ``func`` must be
+10 ps or more, because the paths through the macros rest on estimated
views, and hold at FF must be 0 ps or more in both modes.

12.4 Gated register groups
--------------------------

Each new gate is an instance of the gate wrapper of section 6, whose
enable is ORed with the ``aclk`` domain's reset and whose test enable is
``scan_en``. Each enable covers every cycle in which the registers behind it
could take a new value in release 1.1, so outside the reset a register holds
in the same cycles as before and every select reads the value that it read
in release 1.1. The
``HOLD`` flop, the TX launch flops and the divider stay on ungated leaves,
and the macros' clock pins on their own leaves. The gates are listed in the
following table.

+-------------------------+-------+-----------------------------------+------------------------------------------+
| Group                   | Gates | Enable                            | Reason for each term                     |
+=========================+=======+===================================+==========================================+
| Solver bank word        | 56    | solver gate enable AND (count     | Each term is one writer of the word: the |
| (24 flops)              |       | load OR window-row latch OR       | hit count at the window read, the window |
|                         |       | history-row latch OR              | and history rows of the steal reads, the |
|                         |       | multiply-add result to this word  | multiply-add and the seed results. The   |
|                         |       | OR seed result)                   | solver gate enable stays, because the    |
|                         |       |                                   | bank ran on the solver's gated clock.    |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Hit counter             | 32    | close of the window whose region  | The close clears the new accumulating    |
| (16 flops)              |       | it is not, OR a C3 hit on its     | region. The hit adds one.                |
|                         |       | condition and region              |                                          |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| First-hit mask          | 2     | close clearing its region, OR a   | The close clears the mask. A hit on a    |
| (16 flops)              |       | C1 first hit in its region        | set bit writes the value that it holds.  |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Overflow flags          | 2     | close clearing its region, OR a   | The close clears the flags. The overflow |
| (16 flops)              |       | C4 overflow in its region         | sets one.                                |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Taps (120 flops)        | 1     | any ``TAP`` write, OR the close   | The write loads one tap at once. The     |
|                         |       | update (``win_close`` and not     | update loads the taps that no late write |
|                         |       | ``HOLD``)                         | cancelled. Each tap keeps its own load   |
|                         |       |                                   | condition under the gate.                |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Coefficient read        | 1     | the cycle after a macro read      | The register takes the read data then.   |
| register (64 flops)     |       |                                   |                                          |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Event counter           | 6     | its event                         | The counter adds the event.              |
| (16 flops)              |       |                                   |                                          |
+-------------------------+-------+-----------------------------------+------------------------------------------+
| Response queue entry    | 4     | a push into the entry, OR the     | The push loads address and data. The     |
| (29 flops)              |       | fill of a coefficient read        | fill loads the coefficient word.         |
+-------------------------+-------+-----------------------------------+------------------------------------------+

Each gated word, counter or entry is a register of its own inside its gate's
block, because registers on separate clocks cannot share one array. Where a
gate opens only for its registers' loads and for the reset, the registers
need no hold path: a bank word takes the multiply-add result, a hit counter
clears, a queue entry takes the fill, and the coefficient read register
takes the read data, in a cycle in which no other load applies. Only the
reset opens such a gate without a load, and the registers without a reset
(bank words, read register) may then take any value, as after power-up. The
sign-off's gate simulation runs every bench run from random and all-one
register values and passes, so no run reads such a value before the
register's next load. This removed about 2,000 cells from synthesis.

The layout copies each gate for local groups of at most 24 flops, as in
release 1.0, and every copy is ``ICGx4_ASAP7_75t_L`` (168 copies), the gate
that the testbench models for netlist runs.

12.5 Clock tree, scan chains and hold
-------------------------------------

With the new gate copies the tree builder aimed its leaves at a 33 ps slew
and put a buffer behind most copies, 495 tree buffers against release 1.1's
256. Its leaves aim at 50 ps instead, about release 1.1's 54 ps, so that a
copy drives its flops alone (259 buffers in that layout, 375 in the layout
of section 12.7). The clock pin slew limit is 60 ps at TT.

The chains are stitched by location after global placement and stitched
again once the tree stands. Each chain keeps its flops, so the chains stay
within one flop of each other, and its flops are ordered by clock net (a
leaf or a gate copy), each domain kept together, the RCLK lanes first. A
link then crosses between two clock nets only once for each net, 527 links
against 3,156 before in the build's layout. The TX launch flops and the divider never end a chain,
and a chain leaves their leaf through the divider, whose scan links are
buffered. The scan description follows the new chains. Hold repair then
needs 1,497 buffers against release 1.1's 2,068, and 107 of them on scan
paths against 628. Most of the rest sit on the macro inputs, whose count
moves with the placement (756 to 1,227 in the build's layouts).

12.6 Threshold voltage after routing
------------------------------------

After routing, logic cells whose paths keep 40 ps of setup slack at SS move
one threshold voltage slower (SLVT to LVT, LVT to RVT). The footprint and
pins stay, so no wire changes. Cells of the clock network, on the paths from
the input pins and to the output pins, the gates, flops, ties and spares
stay as they are. Swaps are taken back on every path that falls below
12 ps by the flow's timing, which read about 7 ps below the sign-off's in
release 1.0. Only data delays grow, so hold can only improve.

12.7 Results
------------

The results of the build's layout (commit b7986a6) are compared with those
of release 1.1 in the following table. The sign-off figures come from run
lp_full3, and the release run rel18 (a clean clone of commit 3e0211a)
measured the same on the same layout and ended in SIGNOFF PASS; the clock
and layout figures come from the
project's own checks of the same layout. Figures of paths through the
macros, and the macros' power and drop, rest on the macros' typical-only
views and are estimates.

+--------------------------------+----------------+----------------+------------------------+
| Figure                         | Target         | Release 1.1    | Release 1.3            |
+================================+================+================+========================+
| Standard cells' power, sample  | 21.90 mW       | 24.33 mW       | 20.80 mW (-14.5%)      |
| phase, TT                      | or less        |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Standard cells' power, whole   | none           | 23.29 mW       | 19.69 mW (-15.4%)      |
| run, TT                        |                |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Total power, sample phase,     | none           | 88.85 mW       | 85.36 mW               |
| macros included (estimate)     |                |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Leakage group, sample phase    | 1.214 mW       | 1.214 mW       | 1.213 mW               |
|                                | or less        |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Cell area (layout figures)     | 6,576.4 um2    | 6,576.4 um2    | 6,369.6 um2            |
|                                | or less        |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Setup slack, SS, ``func``      | +10 ps         | +23.0 ps       | +19.5 ps               |
+--------------------------------+----------------+----------------+------------------------+
| Hold slack, FF, both modes     | 0 ps           | +7.7 ps        | +8.4 ps                |
+--------------------------------+----------------+----------------+------------------------+
| ACLK insertion, skew           | 350 ps, 80 ps  | 205.9, 30.9 ps | 213.2, 40.7 ps         |
+--------------------------------+----------------+----------------+------------------------+
| TCLK insertion                 | 420 ps         | 331.0 ps       | 362.7 ps               |
+--------------------------------+----------------+----------------+------------------------+
| RCLK insertion, worst lane     | 200 ps         | 127.2 ps       | 141.3 ps               |
+--------------------------------+----------------+----------------+------------------------+
| RX lane skew, worst lane       | 35 ps          | 18.2 ps        | 16.8 ps                |
+--------------------------------+----------------+----------------+------------------------+
| RX skew over all lanes         | 60 ps          | 24.4 ps        | 49.1 ps                |
+--------------------------------+----------------+----------------+------------------------+
| TX pin spread                  | 50 ps          | 26.5 ps        | 19.3 ps                |
+--------------------------------+----------------+----------------+------------------------+
| SLVT share                     | 35%            | 6.1%           | 6.2%                   |
+--------------------------------+----------------+----------------+------------------------+
| Static drop, VDD and VSS       | 2.5%           | 1.52%, 1.62%   | 1.52%, 1.62%           |
+--------------------------------+----------------+----------------+------------------------+
| Hold buffers, on scan paths    | none           | 2,068, 628     | 1,497, 107             |
+--------------------------------+----------------+----------------+------------------------+
| Clock tree buffers, gate       | none           | 269, 146       | 375, 168               |
| copies                         |                |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Die area                       | 16,400 to      | 16,476 um2     | 16,476 um2             |
|                                | 16,550 um2     |                |                        |
+--------------------------------+----------------+----------------+------------------------+
| Hand-off model against the     | 9 ps           | within 5.8 ps  | within 8.3 ps          |
| routed block                   |                |                |                        |
+--------------------------------+----------------+----------------+------------------------+

Release 1.1's drop was measured over the whole run and the build's over the
sample phase. Both are set by the macros' added power, which is the same.

12.8 Verification and sign-off
------------------------------

The build is verified with the testbench of release 1.1, unchanged, on its
RTL and on its synthesized and final netlists, in its own sign-off
configuration (level ``kirtle_npa_lp``) under the release's locked limits,
with power measured over the sample phase. Release 1.0's layout, clock and
own-check faults are planted in the build, the stitching fault of review row
D3 rebased onto both stitchings, and each term of each new gate's enable has
a fault that drops it (13 in all), which the testbench must catch. The
equivalence checker proves the build's synthesized and placed netlists
against its RTL. ``make signoff`` builds and signs off release 1.0, ECO 1,
the grade and the build, each as a release run, with the own checks of all
four layouts. Kirtle-NPA Design Review Record, section 8, names the test of
each finding of the plan's review.

13. Compact outline at 1.1 GHz
==============================

Release 1.4 is a derivative of release 1.3 for an SoC whose floorplan gives
the block a smaller slot. It has release 1.3's function, RTL, constraints,
cycles and every target of section 8 at 909 ps. Its size, pin positions and
LEF abstract are new, so it is not a drop-in for releases 1.0 to 1.3. Every
pin keeps release 1.0's edge, layer and order along its edge, so the budgets
of the equalizer and detector at the pins stay as they are. The testbench,
the constraints and every mode, clock and port name are those of release
1.3. Releases 1.0 to 1.3 keep their outline, settings and checks.

13.1 Slot and band
------------------

The slot is a 1.3:1 core of 131.976 um by 101.520 um (2,444 sites by 376
rows) with the release's 2.16 um margins, a die of 136.296 um by
105.840 um (14,426 um2 against release 1.0's 16,476 um2). It replaces the
starting utilization of section 8 for this derivative only. The synthesized
cells (5,911 um2 at the size of their scan twins) and the macros
(2,234 um2) fill 60.8% of it at the floorplan. The core is given as a size,
so the die does not move with synthesis, and the floorplan check takes the
slot's size in place of 54% (with 60% as the starting figure from which the
placed layout may grow by 12 points).

The covariance band keeps its order, pairs and orientations. A register
file is 8.36 um wide, and a channel needs 14.0 um of tapped row and 1.08 um
of halo on each side, so the band needs the following width:

.. math::

   8 \times 8.36 + 4 \times (14.0 + 2 \times 1.08) = 131.5\ \mathrm{um}

The slot's core leaves four channels of 16.27 um (16.26 um between pin
edges on the site grid), 0.11 um above that minimum, so the floorplan check
fails a channel that is four sites narrower. The coefficient macro stands at
the east edge above the last pair, one channel width above the band, with
its pins facing west.

13.2 Fences and pins
--------------------

The lane fences are sized from their own cells at half fill, 20 um deep, and
come to release 1.0's heights in rows. The west edge above the band is
72.44 um long (31.24 um to 103.68 um) against 79.73 um in the release, and
the fences are stacked in its middle. Each lane's pins span its fence, with
the lane's RCLK pin in the middle of its data pins. Only the place of the
stack changes, so the pin spacing within each span is release 1.0's. The
following table gives each interface's pin span (pin centres, in um).

+-----------+------------+----------------------+----------------------+
| Interface | Edge       | Release 1.0          | Release 1.4          |
+===========+============+======================+======================+
| Lane 0    | west, y    | 73.932 to 88.620     | 70.140 to 84.828     |
+-----------+------------+----------------------+----------------------+
| Lane C    | west, y    | 68.556 to 73.452     | 64.764 to 69.708     |
+-----------+------------+----------------------+----------------------+
| Lane 1    | west, y    | 53.436 to 68.076     | 49.644 to 64.284     |
+-----------+------------+----------------------+----------------------+
| TX        | east, y    | 81.804 to 101.532    | 77.244 to 96.636     |
+-----------+------------+----------------------+----------------------+
| Clock,    | north, x   | 10.476 to 135.132    | 9.900 to 126.396     |
| reset,    |            |                      |                      |
| scan      |            |                      |                      |
+-----------+------------+----------------------+----------------------+

The TX region stands at the east edge above the coefficient macro (76.68 um
to 97.20 um), and the scan pins stand over their eighths of the narrower
core.

13.3 Power grid and spares
--------------------------

The grid of section 8 is kept: rails on M1 and M2, straps on M5 to M7 over
the core and denser ones over the macros. The M8 straps keep the release's
21.6 um pitch and 3.0 um offset, which fit five pairs in the new core (the
top pair 8.1 um below its edge) and put two pairs over the band. With the
pairs centred on the core instead, only one pair crossed the band, and the
register files dropped 2.9% (VDD) and 3.0% (VSS). The M9 straps, which are
the block's supply pins, take seven pairs as in the release, at an
18.856 um pitch centred on the core's width. The static drop is 1.59% at
most.

The 420 spare cells keep release 1.0's 6 by 5 groups over the rows north of
the band. The group spacing scales with the core, to 22.0 um by 14.7 um.
They are placed after detailed placement and join no chain.

13.4 Clock tree and hold
------------------------

In release 1.3 the tree builder took each lane's tree below its test clock
mux as a branch of the aclk tree, so the aclk tree's 50 ps leaf slew aim
also shaped the lanes. Lane 1 got eleven small leaves and a root buffer
34 um from its mux, and lane C lost its root buffer. In shift mode the
capture flops are clocked from aclk through the lane muxes, with a zero
input delay at the RX pins, so hold repair gave every RX input a delay
chain of its own need, which also set its functional delay. Lane 1's
clock-minus-data offset moved by 26.3 ps, and the spread over all lanes rose
from 24.4 ps to 49.1 ps. The derivative's lanes are built as follows.

- The three lane trees are built ahead of the aclk tree, on the nets below
  the muxes, with a 40 ps skew bound and no slew aim.
- Each capture flop and its port buffer are placed in the row of their pin
  at the fence's west edge.
- After the tree, every RX data input gets the same chain of four BUFx2
  between its port buffer and its flop, inside the fence (296 cells). It
  covers the shift-mode hold of every input, so hold repair adds nothing
  there. Three fell a few picoseconds short on some inputs, whose extra
  repair buffer widened their lane to 20 ps.

The macros need about 50 ps of hold, and their leaves arrived about 20 ps
after the flops that launch into them, so hold repair buffered most macro
inputs. Each register file's leaf hangs one level up the aclk tree, from
the net that drives its former parent's buffer, which stands among the
same leaves. The coefficient macro stays on its leaf, because one level up
it became the earliest ACLK sink and took the skew to 77.7 ps of the 80 ps
limit. The remaining macro-input buffers fit the channels' rows.

13.5 Results
------------

The results of the derivative's layout (commit 6ab43e4, run cp11) are
compared with those of release 1.3 in the following table. The sign-off
figures of both come from release run rel19 (a clean clone of commit
90ee8b3), which measured release 1.3's layout again by the same power check
over the same window; the clock and layout figures come from the project's
own checks of the same layouts. Figures of paths through the macros rest on
their typical-only views and are estimates.

+--------------------------------+----------------+------------------------+------------------------+
| Figure                         | Target         | Release 1.3            | Release 1.4            |
+================================+================+========================+========================+
| Die area                       | 14,400 to      | 16,476 um2             | 14,426 um2             |
|                                | 14,550 um2     |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| Starting, routed utilization   | slot           | 53.0%, 56.2%           | 60.8%, 63.8%           |
+--------------------------------+----------------+------------------------+------------------------+
| Setup slack at SS, func        | +10 ps         | +19.5 ps               | +18.4 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| Hold slack at FF               | 0 ps           | +8.4 ps                | +6.6 ps                |
+--------------------------------+----------------+------------------------+------------------------+
| Standard cells over the sample | no higher than | 20.798 mW              | 20.561 mW              |
| phase, TT                      | release 1.3    |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| ACLK insertion, skew           | 350 ps, 80 ps  | 213.2 ps, 40.7 ps      | 207.3 ps, 57.5 ps      |
+--------------------------------+----------------+------------------------+------------------------+
| TCLK insertion                 | 420 ps         | 362.7 ps               | 347.6 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| RCLK insertion, worst lane     | 200 ps         | 141.3 ps               | 136.4 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| RX lane skew, worst lane; over | 35 ps; 30 ps   | 16.8 ps; 49.1 ps       | 4.2 ps; 8.2 ps         |
| all lanes                      |                |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| TX pin spread against TCLK     | 50 ps          | 19.3 ps                | 19.7 ps                |
+--------------------------------+----------------+------------------------+------------------------+
| Cell area (layout figures)     | none           | 6,369.6 um2            | 6,275.4 um2            |
+--------------------------------+----------------+------------------------+------------------------+
| SLVT share                     | 35%            | 6.2%                   | 5.8%                   |
+--------------------------------+----------------+------------------------+------------------------+
| Hold buffers: all, macro       | none           | 1,497, 1,009, 107      | 276, 48, 96 (and 296   |
| inputs, scan paths             |                |                        | RX delay cells)        |
+--------------------------------+----------------+------------------------+------------------------+
| Hand-off model against the     | 9 ps           | within 8.3 ps          | within 4.7 ps          |
| routed block                   |                |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| Leakage group, sample phase    | none           | 1.213 mW               | 1.210 mW               |
+--------------------------------+----------------+------------------------+------------------------+
| Wire length, wire capacitance  | none           | 259,189 um, 44.7 pF    | 257,627 um, 40.3 pF    |
+--------------------------------+----------------+------------------------+------------------------+
| Static drop, worst rail        | 2.5%           | 1.62%                  | 1.59%                  |
+--------------------------------+----------------+------------------------+------------------------+

13.6 Verification and sign-off
------------------------------

The derivative is verified with release 1.3's testbench, unchanged, on its
RTL and its synthesized and final netlists, in its own sign-off
configuration (level ``kirtle_npa_compact``) under its locked limits, with
power measured over release 1.3's sample-phase window. Release 1.3's
layout, clock, own-check and gate-enable faults are planted on the
derivative, with the floorplan faults checked against the slot, and two
faults of its own: a covariance channel four sites narrower than its
minimum, which the floorplan check must fail, and two RX pins swapped in its
pin file, which the pin comparison must fail. The equivalence checker proves
its synthesized and placed netlists against release 1.3's RTL. ``make
signoff`` builds and signs off releases 1.0, 1.1, 1.2 and 1.3 and the
derivative, each as a release run, and compares the derivative's standard
cell power with release 1.3's from the two runs' power checks (``make
compact-power-compare``). Kirtle-NPA Design Review Record, section 9, names
the test of each finding of the plan's review.

14. Register-file derivative at 1.1 GHz
=======================================

Release 1.5 is a derivative of release 1.3 for an SoC whose memory library
offers this block's memories only as a 128-word by 64-bit two-port register
file, ``fakeregfile_128x64`` (8.36 um by 33.6 um, pins on its west edge on
M4). Its Liberty view gives the same timing and power per pin as the
64-word file's. All nine macros are that file. The derivative is a drop-in
for release 1.0's slot: release 1.0's die, LEF abstract, pins and pin
positions, with release 1.3's function, every cycle at the ports and in the
read-back, the modes, the clocks and the port budgets. The testbench is
release 1.3's, unchanged. Releases 1.0 to 1.4 keep their layouts, which
stay byte-identical.

14.1 Memories
-------------

The two stores map onto the new macro as the following table gives.

+---------------------+-----------------------+-----------------------------------------+
| Store               | Release 1.3           | Release 1.5                             |
+=====================+=======================+=========================================+
| Covariance, eight   | ``fakeregfile_64x64`` | ``fakeregfile_128x64``, rows 0 to 63,   |
| macros              |                       | address bit 6 tied low on both ports    |
+---------------------+-----------------------+-----------------------------------------+
| Coefficient, one    | ``fakeram7_128x64``,  | ``fakeregfile_128x64``, all 128 words;  |
| macro               | single port           | the arbiter's one access drives both    |
|                     |                       | ports                                   |
+---------------------+-----------------------+-----------------------------------------+

Only the bodies of the two wrappers change, in a patch applied after
release 1.3's. Their names and ports stay, because they name the logical
memories. The covariance wrapper passes its read and write ports through
with bit 6 of both addresses tied low. The coefficient wrapper enables the
read port on a read access (``enable`` and not ``write_en``) and the write
port on a write access, with one address on both and both clock pins on
the one clock. Its read data holds until the next read, as the single-port
RAM's did, and the arbiter never reads and writes in one cycle. The logic
outside the wrappers is release 1.3's RTL.

The upper halves of the covariance macros are unused: 8 x 8.36 um x 5.6 um,
about 375 um2 of macro area, and no timing. The coefficient macro's second
clock pin is an eighteenth macro clock pin on the ACLK tree. The drop
analysis sets power by macro type, so the coefficient macro takes the
1.5 mW of a two-port macro, which is stricter than the 1.0 mW that the
requirements give a single-port macro (13.5 mW for the nine, against
13.0 mW).

14.2 Floorplan
--------------

The core is release 1.0's, 141.318 um by 108.810 um, given as a size. It
holds 5,918 um2 of cells (flops at the size of their scan twins) and
9 x 8.36 x 33.6 = 2,528 um2 of macros, a starting utilization of 54.9%,
which passes the release's floorplan check at 54% with no exception. The
band keeps four pairs in bit-slice order and release 1.0's channels. It is
33.6 um tall, so its top rises by 5.6 um to 35.76 um, and the adders above
each slice and the straps over the band move up with it. The places that
the flow derives from the band's top are given instead, so that every pin
stays where release 1.0 has it:

- The coefficient macro stands at the east edge over the last pair's east
  macro at y 45.36 um, its pins facing west (top 78.96 um, halo to
  80.04 um). One channel width above the band would put its top at
  89.76 um, inside the TX fence. At 8.36 um wide it leaves the last
  channel's mouth open.
- The lane stack keeps release 1.0's boxes, 53.19 um to 88.83 um with lane
  edges at 68.31 um and 73.71 um. Centred above the taller band it would
  move every RX pin 2.7 um north.
- The TX fence keeps release 1.0's box, 81.27 um to 102.06 um.

The new macro's supply stripes start 48 nm inside its pin edge, where the
64-word file's start at 96 nm, so a west-facing pin can be reached only
where an M4 via lands within it. At release 1.0's x places the pins of
covariance macros 3 and 7 and of the coefficient macro left 713 router
faults. Those three macros stand two sites (0.108 um) further west, which
leaves the channels at 18.59, 18.42, 18.53 and 18.48 um between pin edges.

14.3 Power grid, spares and trees
---------------------------------

The grid is that of section 8: rails on M1 and M2, straps on M5 to M7 over
the core and denser ones over the macros, and the M8 and M9 mesh. The
release's M8 pitch puts two pairs over the taller band (5.16 um and
26.76 um). The drop analysis loads each of the nine macros with its
Liberty power and 1.5 mW.

The 420 spare cells keep release 1.0's 6 by 5 groups over the rows north
of the band. The grid's rows are spaced from the band's top, so they stand
15.04 um apart against release 1.0's 16.16 um, and 23.55 um apart in x.

The trees follow release 1.4 (section 13.4). The three lane trees are built
first on their own options, each capture flop and its port buffer sit in
their pin's row, and every RX data input gets a chain of four BUFx2. The
covariance macros' leaves hang one level up the ACLK tree, and the
coefficient macro keeps its leaf, with both of its clock pins on it.

14.4 Results
------------

The following table compares the derivative's layout with release 1.3's.
Sign-off figures of the derivative come from its record run rf_full2
(commit bf3f456) and those of release 1.3 from release run rel19. Release
run rel20 (a clean clone of commit aebb5ea) signed off both layouts again
with the same figures, release 1.3's power measured by the same check. Clock and layout figures come from the
project's own checks. Figures of paths through the macros, and the macros'
power and drop, rest on their typical-only views and are estimates.

+--------------------------------+----------------+------------------------+------------------------+
| Figure                         | Target         | Release 1.3            | Release 1.5            |
+================================+================+========================+========================+
| Die area                       | 16,400 to      | 16,476 um2             | 16,476 um2, LEF and    |
|                                | 16,550 um2     |                        | pins release 1.0's     |
+--------------------------------+----------------+------------------------+------------------------+
| Starting, routed utilization   | 54% check      | 53.0%, 56.2%           | 54.9%, 57.7%           |
+--------------------------------+----------------+------------------------+------------------------+
| Setup slack at SS, func        | +10 ps         | +19.5 ps               | +20.8 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| Hold slack at FF               | 0 ps           | +8.4 ps                | +6.9 ps                |
+--------------------------------+----------------+------------------------+------------------------+
| Standard cells over the sample | no higher than | 20.798 mW              | 20.691 mW              |
| phase, TT                      | release 1.3    |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| Macros over the sample phase   | none           | 64.56 mW               | 68.05 mW               |
| (estimate)                     |                |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| ACLK insertion, skew           | 350 ps, 80 ps  | 213.2 ps, 40.7 ps      | 205.4 ps, 34.5 ps      |
+--------------------------------+----------------+------------------------+------------------------+
| TCLK insertion                 | 420 ps         | 362.7 ps               | 361.5 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| RCLK insertion, worst lane     | 200 ps         | 141.3 ps               | 138.6 ps               |
+--------------------------------+----------------+------------------------+------------------------+
| RX lane skew, worst lane; over | 35 ps; 30 ps   | 16.8 ps; 49.1 ps       | 7.6 ps; 17.1 ps        |
| all lanes                      |                |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| TX pin spread against TCLK     | 50 ps          | 19.3 ps                | 24.4 ps                |
+--------------------------------+----------------+------------------------+------------------------+
| Cell area (layout figures)     | none           | 6,369.6 um2            | 6,306.1 um2            |
+--------------------------------+----------------+------------------------+------------------------+
| SLVT share                     | 35%            | 6.2%                   | 7.5%                   |
+--------------------------------+----------------+------------------------+------------------------+
| Hold buffers: all, macro       | none           | 1,497, 1,009, 107      | 466, 195, 79 (and 296  |
| inputs, scan paths             |                |                        | RX delay cells)        |
+--------------------------------+----------------+------------------------+------------------------+
| Hand-off model against the     | 9 ps           | within 8.3 ps          | within 2.4 ps          |
| routed block                   |                |                        |                        |
+--------------------------------+----------------+------------------------+------------------------+
| Leakage group, sample phase    | none           | 1.213 mW               | 1.216 mW               |
+--------------------------------+----------------+------------------------+------------------------+
| Wire length, wire capacitance  | none           | 259,189 um, 44.7 pF    | 259,289 um, 40.8 pF    |
+--------------------------------+----------------+------------------------+------------------------+
| Static drop, worst rail        | 2.5%           | 1.62%                  | 1.50%                  |
+--------------------------------+----------------+------------------------+------------------------+

14.5 Verification and sign-off
------------------------------

The derivative is verified with release 1.3's testbench, unchanged, on its
RTL and its synthesized and final netlists, in its own sign-off
configuration (level ``kirtle_npa_regfile``) under its locked limits, with
power measured over release 1.3's sample-phase window. A lockstep bench
(``make regfile-lockstep``) drives each old and new wrapper with one random
access stream of 20,000 cycles (reads, writes, a read and a write of one
row in one cycle, idle cycles and pauses) and compares their read data in
every cycle. It runs as an extra bench of the sign-off, so that it counts
for mutants. The equivalence checker proves the derivative's RTL against
release 1.3's with both wrappers as black boxes (``make
regfile-equiv-rtl``), and its synthesized and placed netlists against its
RTL. Release 1.3's layout, clock, own-check and gate-enable faults are
planted on the derivative, and three faults of its own: a coefficient
wrapper that reads on a write access, which the lockstep bench must fail,
constraints whose typical-view derate names the old macros, and the lane
stack one row above release 1.0's box, which the pin position comparison
must fail. ``make signoff`` builds and signs off releases 1.0 to 1.4 and the
derivative, each as a release run, and compares the derivative's standard
cell power with release 1.3's from the two runs' power checks (``make
regfile-power-compare``). Kirtle-NPA Design Review Record, section 10, names
the test of each finding of the plan's review.

14.6 Macro accesses
-------------------

Every access of the nine macros is scheduled, so the enables at the macro
pins are known in every cycle. An enable that is high in a cycle acts on the
rising ``aclk`` edge at the end of that cycle. Cycles are counted as in
sections 3.2 to 3.4. A sample word at stream position p enters C0 in cycle
p+3, and the close is cycle t+4 after a window's last sample word at t. The
eight covariance macros take the same enables in every cycle, as the
following table gives.

+-------------------------------+--------------------------+--------------------------+
| Access                        | ``ren_in`` high in       | ``wen_in`` high in       |
+===============================+==========================+==========================+
| Vector accumulated            | its C0                   | its C4, four cycles      |
|                               |                          | after C0                 |
+-------------------------------+--------------------------+--------------------------+
| Window row read, condition c  | close + 6 + 240c         | none                     |
+-------------------------------+--------------------------+--------------------------+
| History row read, condition c | close + 7 + 240c         | none                     |
+-------------------------------+--------------------------+--------------------------+
| History row write,            | none                     | close + 130 + 240c       |
| condition c                   |                          |                          |
+-------------------------------+--------------------------+--------------------------+

A vector whose C0 falls in cycle 0, 1 or 120 of a slot is dropped, and
neither of its accesses takes place. The history row write takes the C4 of
the vector dropped in cycle 120. Both enables are low in every other cycle.
A window holds at least 4,096 sample words and the 16 slots of a solve end
within 3,846 cycles of its close, so the slots of two solves never overlap.

The reset is synchronous. The covariance accesses scheduled for a cycle in
which ``rst_a`` is high take place, and the reset cancels every later access
of what began before it. A vector with a reset cycle among its C0 to C3 is not
written, a sample word whose cycle p+2 is a reset cycle gives no vector, and
the slots of a solve end with the first reset cycle.

The coefficient macro makes at most one access per cycle. The arbiter takes
the requests of the cycle in the order of the following table. A read access
enables only the read port and a write access only the write port, with one
address on both.

+----------+--------------------------------------+--------+------------+------------+
| Priority | Request in the cycle                 | Access | ``ren_in`` | ``wen_in`` |
+==========+======================================+========+============+============+
| 1        | solver, ``sv_req`` with ``sv_we``    | write  | 0          | 1          |
+----------+--------------------------------------+--------+------------+------------+
| 1        | solver, ``sv_req`` without ``sv_we`` | read   | 1          | 0          |
+----------+--------------------------------------+--------+------------+------------+
| 2        | stream, ``st_req`` with no stream    | read   | 1          | 0          |
|          | read in flight                       |        |            |            |
+----------+--------------------------------------+--------+------------+------------+
| 3        | register read, ``cr_req``            | read   | 1          | 0          |
+----------+--------------------------------------+--------+------------+------------+
| none     | no request, or ``rst_a`` high        | none   | 0          | 0          |
+----------+--------------------------------------+--------+------------+------------+

A stream read request is held until its data is valid, two cycles after its
access, and it is in flight for those two cycles, in which the stream gets no
access. A register read request is held until the cycle of its access.

An own simulation (``make regfile-access-monitor``) compares the enables of
all nine macros with this schedule in every cycle of the cases workload,
forwarding, align, reads, resets, skips, hold_resets and pivots. It takes
the vectors from the word kind at the accumulator's input, the slots from
the window close, and the coefficient accesses from the requests at the
arbiter.

15. Test closure, release 1.6
=============================

Release 1.6 is release 1.5 with the test gaps of releases 1.0 to 1.5
closed on their six layouts. It changes no RTL, model, constraint, flow
setting or layout. The routed DEFs stay byte-identical (release 1.0
719ce8e0, ECO 1 f142ee2a, grade f7bc991a, release 1.3 40841ed1, release 1.4
bec76d4c, release 1.5 a44d1a73), and so do the locked testbench, the
limits and the design files' bench lists.

The sign-off's bench may not reach inside the design, and its bench files
also run on the flat netlists. A check on internal signals is therefore a
simulation of the project's own, which holds the locked bench and watches
it. The new checks are given in the following table. Each runs in the lane
of ``make signoff`` of every layout that it applies to and is planted as a
fault whose command runs it, since the design's bench holds its twelve
runs and an extra bench does not run at a release run.

+---------------------------------+-------------------------------------------+--------------------------+
| Check                           | Rule                                      | Layouts                  |
+=================================+===========================================+==========================+
| ``make macro-clock-pins``       | both clock pins of each two-port macro on | all six                  |
|                                 | one net of the routed DEF                 |                          |
+---------------------------------+-------------------------------------------+--------------------------+
| ``make regfile-access-monitor`` | every enable of the nine macros in every  | release 1.5              |
|                                 | cycle as section 14.6 schedules it        |                          |
+---------------------------------+-------------------------------------------+--------------------------+
| ``make load-monitor``           | no bank word and no coefficient read      | releases 1.3 to 1.5      |
|                                 | register read before its first load after |                          |
|                                 | a reset                                   |                          |
+---------------------------------+-------------------------------------------+--------------------------+
| ``make case-runs``              | case ``lane_reset_words``: words between a| all six                  |
|                                 | lane reset and its marker are not used    |                          |
+---------------------------------+-------------------------------------------+--------------------------+
| ``make tx-framing``             | an idle TX word before every set header,  | all six                  |
|                                 | case ``resp_before_header`` among others  |                          |
+---------------------------------+-------------------------------------------+--------------------------+
| ``make eco-hold-case-runs``     | ``HOLD`` written at t-2 and earlier, near | ECO 1                    |
|                                 | lane resets and beside markers            |                          |
+---------------------------------+-------------------------------------------+--------------------------+

A register of the load monitor's groups is loaded at the clock edge of its
gate that ends a cycle in which one of its writers is active, and read in a
cycle in which its value is selected into logic that can reach state or
outputs. The reset leaves every group unloaded. A gate edge without a
writer, or a writer without an edge, also fails the check.

The sign-off's ``equiv`` check proves each routed netlist against the
synthesized one, and its ``rtl`` check matches it to the RTL, in every
release run, so no equivalence run of the project's own is made on routed
netlists. A survivor of the sign-off's mutants check stays listed as that
check reports it, with the own test that catches the same change where
there is one. Kirtle-NPA Design Review Record, section 11, names the test
of each finding of the plan's review.

16. Hold recovery at 1.1 GHz, release 1.7
=========================================

Release 1.7 is release 1.3's netlist laid out again in release 1.0's slot,
with the causes of its hold cells that releases 1.4 and 1.5 traced fixed in
the tree stage. It replaces release 1.3 for new builds. Function, patched
sources, constraints, modes, clocks, port budgets and testbench are release
1.3's, and so are the die, LEF abstract, pin file and pin positions, core,
fences, macro places and orientations, power grid and the 420 spare cells
on release 1.0's grid. The build synthesizes release 1.3's sources in its
own folder, and its synthesized netlist and placed DEF are byte-identical
to release 1.3's, so the layout differs only from the tree stage on. Every
new flow setting defaults to the released value, and the routed DEFs of
releases 1.0 to 1.5 stay byte-identical. The build is signed off at level
``kirtle_npa_lpr`` under the release's locked limits.

16.1 Cells added for hold
-------------------------

A cell added for hold is a buffer of the routed netlist that the placed
netlist does not hold, that is neither fed from a clock port nor reaches
only clock pins, and that drives one pin, so that it delays one path. This takes in the repair's buffers, buffers placed
beside macro pins, the RX inputs' delay chains and the buffers on scan
links, whatever their names. Buffers added after placement that drive
several pins split a net's loads for setup or slew, and added inverters and
logic cells come from setup repair. These are listed but not counted. Each
counted cell is given the kind of the following table, from the source
that reaches its input and the pins that its output reaches through
buffers.

+----------------+----------------------------------------------------+
| Kind           | Cell                                               |
+================+====================================================+
| RX input       | fed from an RX data port (rx0_data, rx1_data,      |
|                | rxc_tbit, rxc_valid, rxc_pkt)                      |
+----------------+----------------------------------------------------+
| macro input    | reaching macro input pins only                     |
+----------------+----------------------------------------------------+
| scan path      | reaching scan inputs (SI) and scan outputs only    |
+----------------+----------------------------------------------------+
| other          | any other                                          |
+----------------+----------------------------------------------------+

Release 1.3's layout (routed DEF 40841ed1) holds 1,502 such cells: 166 on
RX inputs, 1,009 on macro inputs, 111 on scan paths and 216 others. Its
repair named 1,496 of them. Release 1.7 may add at most half as many in all
(751) and a third as many on macro inputs (336). The count is ``make
hold-cells``, with these ceilings ``make lpr-hold-cells``.

16.2 Clock tree and hold
------------------------

The tree stage of release 1.7 takes release 1.3's aclk tree options (a
40 ps skew bound and a 50 ps leaf slew aim) and its chain restitching by
clock net, with the following changes. Release 1.3's leaves (339, a median
of 22 clock pins and at most 35) are not oversized, so the builder's leaf
clusters are kept.

- The three RX lane trees are built ahead of the aclk tree on their own
  options, each capture flop and its port buffer stand in the row of their
  pin, and every RX data input gets the same chain of four BUFx2 (296
  cells), as in release 1.4. The shift-mode hold repair then adds nothing on
  the RX inputs and no longer sets their delays.
- Each register file's clock leaf hangs one level up the aclk tree, as in
  release 1.4. The coefficient macro keeps its leaf, since one level up it
  took the skew to 77.7 ps in release 1.4.
- Every macro input whose hold slack at the tree stage, with placement
  estimates, is under the repair's 10 ps margin gets one BUFx2 on the first
  legal sites outside the macro's 1.08 um row halo, beside its pin, and a
  second between the first and the pin where it still misses. A buffer
  beside the pin gains about 8 ps, where the repair's first buffer at the
  driver gained 2 to 6 ps. The buffers go in before the repair, so that
  the repair times them with the rest.
- The hold repair pads only the ends that miss its margin.

At the tree stage 65 macro inputs missed the margin, all on the coefficient
macro (the 64 bits of ``wd_in`` and ``we_in``), by 6.0 ps to 27.7 ps. Each
got one buffer and 64 got a second (129 cells). The repair then added 52
cells on 37 of them: on 36 of the 38 that still missed, by more than two
buffers gain (about 16 ps), and on ``wd_in[38]``, which had one buffer.
The drivers of these inputs stand about 2 um to 3 um from the macro's west
edge, so the driver and the pin are nearly one place there. The repair put
its cells between or after the pin buffers on 36 inputs, and at the
driver, ahead of the pin buffers, on ``wd_in[1]`` alone, by its own choice
of insertion point.


16.3 Results
------------

The results of release 1.7's layout (run lpr-1) are compared with those of
release 1.3 in the following table. The sign-off figures of both come from
release run rel23 (a clean clone of commit 0582bd7), which measured release 1.3's layout again by the same checks;
the clock, layout and hold figures come from the project's own checks of
the same layouts. Figures of paths through the macros rest on their
typical-only views and are estimates.

+----------------------------------+------------------+------------------------+------------------------+
| Figure                           | Target           | Release 1.3            | Release 1.7            |
+==================================+==================+========================+========================+
| Synthesized netlist, placed DEF  | release 1.3's    | -                      | byte-identical         |
+----------------------------------+------------------+------------------------+------------------------+
| Setup slack at SS, func          | +10 ps           | +19.5 ps               | +19.7 ps               |
+----------------------------------+------------------+------------------------+------------------------+
| Hold slack at FF, both modes     | 0 ps             | +8.4 ps                | +4.9 ps                |
+----------------------------------+------------------+------------------------+------------------------+
| Cells added for hold: all, RX    | 752; macro       | 1,505; 166, 1,009,     | 583; 296, 181, 84, 22  |
| inputs, macro inputs, scan       | inputs 336       | 111, 219               |                        |
| paths, other                     |                  |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| Repaired macro inputs, median    | none             | 452, +25.1 ps          | 65, +8.0 ps            |
| overshoot of the 10 ps margin at |                  |                        |                        |
| FF                               |                  |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| Standard cells over the sample   | no higher than   | 20.798 mW              | 20.566 mW              |
| phase, TT                        | release 1.3      |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| Leakage group, sample phase      | no higher than   | 1.213 mW               | 1.210 mW               |
|                                  | release 1.3      |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| Cell area (layout figures)       | no higher than   | 6,369.6 um2            | 6,291.4 um2            |
|                                  | release 1.3      |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| SLVT share                       | 35%              | 6.2%                   | 6.0%                   |
+----------------------------------+------------------+------------------------+------------------------+
| ACLK insertion, skew             | 350 ps, 80 ps    | 213.2 ps, 40.7 ps      | 212.4 ps, 61.2 ps      |
+----------------------------------+------------------+------------------------+------------------------+
| TCLK insertion                   | 420 ps           | 362.7 ps               | 352.6 ps               |
+----------------------------------+------------------+------------------------+------------------------+
| RCLK insertion, worst lane       | 200 ps           | 141.3 ps               | 129.4 ps               |
+----------------------------------+------------------+------------------------+------------------------+
| RX lane skew, worst lane; over   | 35 ps; 30 ps     | 16.8 ps; 49.1 ps       | 5.0 ps; 11.2 ps        |
| all lanes                        |                  |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| TX pin spread against TCLK       | 50 ps            | 19.3 ps                | 16.0 ps                |
+----------------------------------+------------------+------------------------+------------------------+
| Clock leaves, pins per leaf:     | none             | 339; 22, 35            | 258; 24, 50            |
| median, largest                  |                  |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+
| Hand-off model against the       | 9 ps             | within 8.3 ps          | within 4.1 ps          |
| routed block                     |                  |                        |                        |
+----------------------------------+------------------+------------------------+------------------------+

16.4 Verification and sign-off
------------------------------

The build is verified with release 1.3's testbench, unchanged, on its RTL
and its synthesized and final netlists, in its own sign-off configuration
(level ``kirtle_npa_lpr``) under the release's locked limits, with power
measured over release 1.3's sample-phase window. Its abstract and pin file
are compared with release 1.0's. The equivalence checker proves its
synthesized and placed netlists against the RTL, and the sign-off's
``equiv`` and ``rtl`` checks prove the routed one. Release 1.3's layout,
clock, own-check and gate-enable faults are planted on the build, rebased
onto its folder, with two faults of its own: a routed DEF without
covariance macro 7, which the macro clock pin check must fail, and buffers
beside macro input pins of the routed netlist under a name that no step
uses, one more than the room left under the macro-input ceiling, which the
count must fail. ``make signoff`` builds and signs off the seven release
runs as lanes of one run. Once both lanes have ended it compares the
build's synthesized netlist and placed DEF with release 1.3's byte for byte
(``make lpr-synth-compare``), its count with release 1.3's from the same
run, whose figures must be those that the ceilings come from (``make
lpr-hold-compare``), runs the build's count with its ceilings on release
1.3's layout, which must fail (``make lpr-hold-base``), and compares its
standard cells' power, leakage and cell area with release 1.3's from the
same run (``make lpr-power-compare``). Kirtle-NPA Design Review Record,
section 12, names the test of each finding of the plan's review.

17. TX framing and default writes, release 1.8
==============================================

Release 1.8 changes the TX framer, the solver's default writes and the
coefficient store's read return in the shared RTL, so the RTL of every
build carries them. Ports, registers and constraints are unchanged. The
layouts of releases 1.0 to 1.5 and 1.7 are made again from their RTL by
their own flows, with four flow changes. Release 1.0 takes its released
core and fence rows as settings, as the drop-in builds do, so that its
abstract stays the one that they all keep. Every build places each TX
pin's launch flop, QN inverter and port buffer in the row of the pin before
the tree, which holds the TX pin spread under 50 ps. The register-file
derivative's tree drops release 1.5's bound of 24 sinks on its leaf
clusters, which on the new netlist cost 0.2 mW in its clock group and took
its standard cells above release 1.3's. Release 1.1 is laid out from its own
RTL by release 1.0's flow and settings, in release 1.0's slot, where it was
a metal ECO of release 1.0's layout: that ECO found its nets by their logic
function, and release 1.0's netlist of the repaired RTL has no STEP read
select for it. Release 1.7's ceilings of section 16.1 follow release 1.3's
layout of release 1.8.

17.1 Framer
-----------

The framer launches one word per ``tclk`` period and chooses it in the order
of the following table.

+-------+------------------------------------------------+----------------------------------------------+
| Order | Word                                           | Condition                                    |
+=======+================================================+==============================================+
| 1     | second word of a response                      | its first word was launched last             |
+-------+------------------------------------------------+----------------------------------------------+
| 2     | idle word before a header                      | a set is pending, its four prefetched words  |
|       |                                                | are ready and the last word was valid        |
+-------+------------------------------------------------+----------------------------------------------+
| 3     | header                                         | a set is pending and its words are ready     |
+-------+------------------------------------------------+----------------------------------------------+
| 4     | data word owed                                 | a response went since the set's last data    |
|       |                                                | word                                         |
+-------+------------------------------------------------+----------------------------------------------+
| 5     | first word of a response                       | a response waits                             |
+-------+------------------------------------------------+----------------------------------------------+
| 6     | data word                                      | a set is on TX                               |
+-------+------------------------------------------------+----------------------------------------------+
| 7     | idle word                                      | otherwise                                    |
+-------+------------------------------------------------+----------------------------------------------+

A set's idle word and header go ahead of a waiting response, and each
response costs the set one data word, so responses can neither hold a set
back nor hold it on TX. A start request comes at most 8 cycles after the
solve's last coefficient write. The four prefetched words take about 16
cycles, and a response's second word and the idle word take 4 more, so the
header leaves within 32 cycles of the request and 40 of the write. The 256
data words then take at most 768 word times (1,536 cycles), one response
before each, and the last data word leaves at most 1,576 cycles after the
write. Kirtle-NPA Interface, section 5, allows 40 and 1,608 cycles, and the
reference model's bounds, 32 cycles from its latest request for the header
and 1,570 more for the last word, lie at most three cycles beyond them. A
window is at least 4,096 sample words and a solve takes
3,846 cycles, so a solve always ends after the previous set has finished,
and the swap is never pending when the next solve writes the shadow set.

The response queue still frees an entry when its second word is launched.
Outside a set an entry is freed at most 16 cycles after its read or 4 after
the entry ahead. From 20 cycles before a set's start request to the set's
end, one response in 6 cycles can pass, and the idle word and header cost
one more response time, so an entry is freed at most 20 cycles after its
read or 8 after the entry ahead. Reads one per eight cycles therefore find
at most two entries in use, and are never dropped. Reads at one per four
cycles across a set are dropped and flagged as Kirtle-NPA Interface,
section 3, states.

17.2 Default writes
-------------------

The solver writes the 128 words of the default sets back to back from the
first sample word, as in release 1.0. Until they are written (``init_busy``),
the coefficient store answers a register read with the default word of its
address from its read return and needs no macro cycle for it, so the read is
granted beside a default write and never waits for the defaults. The word is
zero taps and the variance that the solver writes (``DEFAULT_VAR`` before the
first sample word, the captured value after it), which is what the macro
holds, or will hold, at that address. The first set starts about 150 cycles
after the first sample word, and within 640 cycles under any read load.

17.3 Verification
-----------------

The reference model's response rule, set start and set end bounds follow
section 17.1, and its tests pin them. Four cases, run on the RTL of every
build, cover the defects that the repair mends.

+-----------------+--------------------------------------------------------------+
| Case            | Stimulus and check                                           |
+=================+==============================================================+
| ``read_load``   | a read every four positions through two window closes, every |
|                 | eight from 20 cycles before each set's start request to its  |
|                 | header's bound; every set, the default set and each solve's  |
|                 | own, must arrive with its coefficients                       |
+-----------------+--------------------------------------------------------------+
| ``swap_reads``  | one read per eight cycles over the first set and two solve   |
|                 | swaps, about 30% of them ``COEF`` reads of both sets; no     |
|                 | read may be dropped, and ``READ_DROP_COUNT`` reads 0 at the  |
|                 | end                                                          |
+-----------------+--------------------------------------------------------------+
| ``first_coef``  | a ``COEF`` read 0 to 20 words after the marker that follows  |
|                 | the first sample word, then 60 reads, one every four         |
|                 | positions and every eight from 20 cycles before the first    |
|                 | set's start request; none may be dropped                     |
+-----------------+--------------------------------------------------------------+
| ``header_load`` | reads every four positions across the start of the first     |
|                 | solve's set; the header must be launched within 40 cycles of |
|                 | the solve's last coefficient write and the last word within  |
|                 | 1,608, and the dropped reads must be flagged by the model    |
+-----------------+--------------------------------------------------------------+

``make case-runs`` runs the first three with the testbench alone, and ``make
tx-framing`` runs ``header_load`` with the TX framing monitor, which checks
both bounds on every later set of its runs. ``read_load`` and ``first_coef``
fail on the RTL before the repair of the lost set and the stalled queue, and
``header_load`` fails on the framer that let responses go ahead of a set for
its first 256 cycles. The locked top-level, four-state and unit testbenches
pass, the unit testbench of the register bank and framer with its reads at
one per eight cycles beside back-to-back sets. ``make rx-latency`` measures
the RX latency, the words used after a ``LANE_RESET`` write and the first
marker used after it against Kirtle-NPA Interface, sections 2.3 and 7, over
32 lane phases and three settling rates.

17.4 Results
------------

The layouts of releases 1.0 to 1.5 and 1.7 meet their setup, hold, clock,
TX spread, power and hold-cell targets, with the figures that the README
and Run Record: Set Start under Read Load, Release 1.8, section 3, give.
Release run rel27 signed off all seven. The register-file derivative's
tree drives its leaves with BUFx6f, without which its standard cells drew
more than release 1.3's.
