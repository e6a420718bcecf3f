.. ============================================================================
.. design_review.rst
.. Plan review findings and their coverage
.. ============================================================================

=====================================
Kirtle-NPA Design Review Record
=====================================

1. Scope
========

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each finding below was shown
with a failing case. A second reading of the plan added the cases S1 to S6.
The fix of each finding is part of the specification (Kirtle-NPA
Specification), and the last column names the bench run, flow run or check
that must show it. Every bench run named in sections 2 to 5 passes in the
sign-off of release 1.0. The S2 fix adds margin against synchronizer
settling, which the bench shows with a settling model of the synchronizers
(Kirtle-NPA Specification, section 9.1).

ECO 1, which makes release 1.1, was reviewed in the same way after release
1.0 (section 6). Its fixes are part of Kirtle-NPA Specification, section 10,
and of Kirtle-NPA Interface, revision 1.1. Its runs, checks and planted faults
belong to the sign-off of ECO 1.

The speed grade at 1.2 GHz, which makes release 1.2, was reviewed from its
plan and its locked limits (section 7). Its fixes are part of Kirtle-NPA
Specification, section 11, and its tests belong to the grade's sign-off and
run records.

The power recovery at 1.1 GHz, which makes release 1.3, was reviewed from
its plan (section 8). Its fixes are part of Kirtle-NPA Specification,
section 12, and its tests belong to the build's sign-off and run records.
Sections 9 to 12 hold the reviews of releases 1.4 to 1.7, section 13 that
of release 1.8's TX framing and default writes, whose fixes are part of
Kirtle-NPA Specification, section 17, and section 14 that of the set start
under a read load, which was reviewed after its RTL was written.

2. First review
===============

The following table lists the findings of the first review.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| R1  | high   | A skipped condition (no hits, overflow, | A skipped or pivot-faulted condition     | bench run ``skips``; four-state run of the  |
|     |        | pivot at or below zero) wrote nothing   | copies its four words from the active    | default set (no swap yet)                   |
|     |        | to the shadow set, so stale words were  | set to the shadow set in its slot. The   |                                             |
|     |        | streamed and the sets never swapped.    | swap waits for 16 conditions processed.  |                                             |
|     |        |                                         | Both sets get defaults after reset.      |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R2  | high   | TX data launched on the falling TCLK    | Launch flops are ACLK flops next to the  | TX launch assertion in every bench run;     |
|     |        | edge changed about 1,067 ps after the   | divider, loaded only on the ACLK edge on | sign-off timing of ``tx_*`` in ``func``;    |
|     |        | TCLK pin edge against 1,063.5 ps.       | which TCLK falls. One-cycle hold         | clock report script                         |
|     |        |                                         | multicycle with a bench assertion.       |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R3  | medium | Responses crossed from ACLK into a      | Framer, response queue and launch flops  | bench run ``reads`` (reads at both TCLK     |
|     |        | ``tclk_div`` queue and were lost or     | are all on ACLK with a TCLK-phase        | phases, full sets compared word for word)   |
|     |        | doubled.                                | enable.                                  |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R4  | medium | Six reads in a row overflowed the       | One read per four ACLK cycles and four   | bench run ``reads`` (bursts at and above    |
|     |        | four-entry response queue.              | outstanding are allowed. Further reads   | the allowed rate, drop counter checked)     |
|     |        |                                         | are dropped and counted.                 |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R5  | medium | The alignment marker was counted as a   | A sample word has ``rxc_valid`` high and | bench run ``align`` (marker in mid-window)  |
|     |        | sample and accumulated at full scale.   | ``rxc_pkt`` low. The marker is consumed  |                                             |
|     |        |                                         | by the aligner and is a gap.             |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R6  | high   | Gated registers saw no clock during     | Every clock-gate enable is ORed with its | four-state run at minimum reset length;     |
|     |        | reset and kept power-up values. TX      | domain reset. TX flops are ACLK flops.   | gate-level runs from random starts; bench   |
|     |        | flags were unknown at the first         | ``tclk`` and the TX flags are low in     | run ``resets`` (register read-back)         |
|     |        | capture.                                | reset.                                   |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R7  | medium | A reset of the packet lane could never  | Lane-reset bits are self-clearing        | bench run ``resets`` (each lane in          |
|     |        | be cleared, and a Gray pointer jump on  | 16-cycle pulses. The read side is held   | mid-traffic, packet right after the next    |
|     |        | reset could be sampled wrongly.         | in reset for 8 more cycles.              | marker)                                     |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R8  | medium | A 24-bit multiply-add does not close in | Two-stage MAC. Operation-by-operation    | ``FIGURE solve_cycles`` of the workload;    |
|     |        | one cycle at SS, and the derived        | schedule in a 240-cycle slot.            | solver schedule table; SS timing of the MAC |
|     |        | schedule overran a 200-cycle slot.      |                                          | after synthesis                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R9  | medium | Four macro pairs and the coefficient    | Coefficient macro above the east end of  | floorplan check script; sign-off placement  |
|     |        | macro did not fit the 140 um core       | the band. West fence and RX pins north   | and macro checks                            |
|     |        | width.                                  | of the band.                             |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| R10 | none   | TX outputs seemed to fail the -500 ps   | No change. The TX budget binds in        | sign-off ``output_hold/shift`` at FF        |
|     |        | hold budget in ``shift``.               | ``func`` only.                           | (run full1)                                 |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

3. Second reading
=================

The following table lists the cases of the second reading. Each held for the
plan and was fixed in the specification.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| S1  | high   | After a sector gap the first vector     | Idle words shift the sample and bit      | bench run ``leadin``; model unit test       |
|     |        | used the bits of the previous sector.   | histories. The equalizer sends the four  |                                             |
|     |        | With taps 10, 30, 10 the noise was off  | samples and bits that precede the sector |                                             |
|     |        | by 80 and saturated.                    | in the last idle word before it.         |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| S2  | medium | Lockstep reading started with no spare  | The aligner waits one more ACLK cycle    | bench runs ``align`` and ``resets`` with    |
|     |        | word, so a later RCLK drift of 20 ps    | after the marker is at the head of all   | random RCLK phases and the synchronizer     |
|     |        | gave a false underflow.                 | three FIFOs.                             | settling model                              |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| S3  | medium | After a lost alignment nothing could    | The equalizer sends a marker at the      | bench run ``resets`` (realignment after a   |
|     |        | request the marker that restarts the    | start of every gap, ahead of packets.    | lane reset and after a broken marker)       |
|     |        | block.                                  | The aligner realigns on it.              |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| S4  | high   | An asynchronously asserted reset could  | ``rst_n`` is sampled by a two-flop       | bench run ``resets``; sign-off crossings    |
|     |        | clear ``tx_data`` on one edge and the   | synchronizer without asynchronous clear  | (reset scheme)                              |
|     |        | divider on the next, handing the        | in each domain, so assertion is          |                                             |
|     |        | detector a corrupt valid word.          | synchronous too.                         |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| S5  | medium | A reset inside a predictor set left a   | ``tx_valid`` stays high from header to   | bench TX checker (no valid gap inside a     |
|     |        | detector that counts valid words        | last word. A TCLK rise with ``tx_valid`` | set, idle word before each header); bench   |
|     |        | misframed for good.                     | low ends a set, and one such word        | run ``resets``                              |
|     |        |                                         | precedes every header.                   |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| S6  | medium | A tap write just after a window's last  | A write at t+1 to t+4 cancels that tap's | bench run ``taps``; model unit test         |
|     |        | sample was altered by the close update  | close update and wins on a shared edge.  |                                             |
|     |        | or lost.                                | Its correlator keeps no earlier product. |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

4. Changes found during design
==============================

The following table lists the changes to the plan that the design work
called for. Each was worked through against the requirements and the plan
in the same way as the findings above.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| D1  | medium | The default sets were written right     | The default sets are written at the      | bench run ``resets`` (non-default variance  |
|     |        | after reset, before any packet could    | first sample word after reset, with      | in the default set, a late write not        |
|     |        | arrive, so ``DEFAULT_VAR`` never took   | ``DEFAULT_VAR`` as it stands then.       | mixed in); solver unit bench                |
|     |        | effect, and a write during them gave a  |                                          |                                             |
|     |        | mixed set.                              |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| D2  | medium | A FIFO overflow counted at a level      | Overflow is counted above a level of     | RX front-end unit bench (fast lane clock)   |
|     |        | above eight let overwritten words       | four, and markers are at least 16 words  |                                             |
|     |        | through, because the level is seen up   | apart.                                   |                                             |
|     |        | to three cycles late.                   |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| D3  | low    | Scan chains ended on RX lane flops, so  | Every chain ends on an ACLK flop.        | sign-off crossings (run full2); scan shift  |
|     |        | ``scan_out`` was fed from an RCLK flop  |                                          |                                             |
|     |        | in ``func``.                            |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

5. Planted faults
=================

Each fix above that a check can see is tried with a fault that undoes it in
a copy of the project. The sign-off fault check applies each patch of
``tests/faults/`` and requires the named check, bench run or test to pass
without it and to fail with it. Faults marked release rebuild the layout in
the copy and run only in a release sign-off, in two to five minutes each. The following table
gives the fault of each finding and what catches it.

+-----+-------------------------------------+--------------------------------------------------------------+
| ID  | Planted fault                       | Caught by                                                    |
+=====+=====================================+==============================================================+
| R1  | ``r1_skip_writes_nothing``          | bench run ``skips``, seed 9                                  |
+-----+-------------------------------------+--------------------------------------------------------------+
| R2  | ``r2_launch_every_edge``            | TX launch assertion, every bench run                         |
+-----+-------------------------------------+--------------------------------------------------------------+
| R3  | ``r3_pop_both_phases``              | bench run ``reads``, seed 5                                  |
+-----+-------------------------------------+--------------------------------------------------------------+
| R4  | ``r4_queue_overrun``                | bench run ``reads``, seed 5                                  |
+-----+-------------------------------------+--------------------------------------------------------------+
| R5  | ``r5_marker_as_sample``             | bench run ``align``, seed 3                                  |
+-----+-------------------------------------+--------------------------------------------------------------+
| R6  | ``r6_gate_closed_in_reset``         | bench run ``resets``, seed 7; four-state run                 |
+-----+-------------------------------------+--------------------------------------------------------------+
| R7  | ``r7_lane_reset_sticky``            | bench run ``resets``, seed 7                                 |
|     +-------------------------------------+--------------------------------------------------------------+
|     | ``r7_no_read_hold``                 | RX front-end unit bench. The design's bench runs send only   |
|     |                                     | idle words between a lane reset and its marker, so they      |
|     |                                     | cannot see the missing hold.                                 |
|     +-------------------------------------+--------------------------------------------------------------+
|     | ``r7_no_read_hold_case``            | case ``lane_reset_words`` (samples, packets and markers      |
|     |                                     | between each lane reset and its marker), run on the locked   |
|     |                                     | bench by ``make case-runs`` (release 1.6)                    |
+-----+-------------------------------------+--------------------------------------------------------------+
| R8  | ``r8_short_slot``                   | bench run ``workload``, seed 1 (``SOLVE_CYCLES`` and sets)   |
+-----+-------------------------------------+--------------------------------------------------------------+
| R9  | ``r9_rx_pins_beside_band`` (release)| floorplan check script. The macro half of the fix cannot be  |
|     |                                     | undone, because the four pairs and the coefficient macro do  |
|     |                                     | not fit in one band, so that layout cannot be built.         |
+-----+-------------------------------------+--------------------------------------------------------------+
| R10 | none                                | Nothing was changed, so there is no fix to undo.             |
+-----+-------------------------------------+--------------------------------------------------------------+
| S1  | ``s1_idle_keeps_history``           | bench run ``lead_in``, seed 11                               |
|     +-------------------------------------+--------------------------------------------------------------+
|     | ``s1_model_idle_keeps_history``     | model unit tests                                             |
+-----+-------------------------------------+--------------------------------------------------------------+
| S2  | ``s2_no_spare_cycle``               | bench run ``align``, seed 3, with the settling model         |
+-----+-------------------------------------+--------------------------------------------------------------+
| S3  | ``s3_no_realign``                   | bench run ``resets``, seed 7                                 |
+-----+-------------------------------------+--------------------------------------------------------------+
| S4  | ``s4_async_reset_assert``           | bench run ``resets``, seed 7 (``tclk`` must toggle on the    |
|     |                                     | two ACLK edges after ``rst_n`` falls)                        |
+-----+-------------------------------------+--------------------------------------------------------------+
| S5  | ``s5_no_gap_before_header``         | TX unit bench. The locked bench flags a header only where no |
|     |                                     | idle word lies between it and the header before, so it       |
|     |                                     | cannot see the fault with any case that the model accepts.   |
|     +-------------------------------------+--------------------------------------------------------------+
|     | ``s5_no_gap_before_header_case``    | TX framing check ``make tx-framing`` (the idle word before   |
|     |                                     | every header at the ports), case ``resp_before_header`` and  |
|     |                                     | run ``resets``, seed 7 (release 1.6)                         |
+-----+-------------------------------------+--------------------------------------------------------------+
| S6  | ``s6_close_overrides_write``        | bench run ``taps``, seed 10                                  |
|     +-------------------------------------+--------------------------------------------------------------+
|     | ``s6_model_close_overrides_write``  | model unit tests                                             |
+-----+-------------------------------------+--------------------------------------------------------------+
| D1  | ``d1_defaults_at_reset``            | bench run ``resets``, seed 7; solver unit bench              |
+-----+-------------------------------------+--------------------------------------------------------------+
| D2  | ``d2_overflow_above_eight``         | RX front-end unit bench                                      |
+-----+-------------------------------------+--------------------------------------------------------------+
| D3  | ``d3_chain_ends_on_lane`` (release) | sign-off crossings on the rebuilt layout                     |
+-----+-------------------------------------+--------------------------------------------------------------+

6. ECO 1 review
===============

The plan's section on ECO 1 was given, with the requirements and the released
block, to one reader who had no part in it and who worked through ordinary
operation, limits, mode changes and budgets. Each finding was checked against
the RTL and the spare-cell script. The following table lists the findings.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| E1  | medium | Copies of ``HOLD`` loaded at            | One flop only (E3), clocked by the       | equivalence of the ECO netlist against the  |
|     |        | ``word_last`` were to take their clock  | ungated ``aclk`` and never from behind   | patched RTL; bench runs ``hold`` and        |
|     |        | from the nearest ACLK leaf. Behind the  | the gate of the register bank, the       | ``hold_positions`` on the ECO netlist       |
|     |        | solver's gate (closed at a window's     | solver or the TX framer.                 | (``gatesim``); planted fault                |
|     |        | last word, because the solve ended long |                                          | ``eco_clock_gated_leaf``                    |
|     |        | before) or the register bank's gate     |                                          |                                             |
|     |        | (open only on packet writes), they      |                                          |                                             |
|     |        | never loaded, and ``HOLD`` never acted. |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| E2  | medium | The read-back OR had no address term.   | ``HOLD`` is ORed into read data bit 4    | bench run ``hold`` (reads of every register |
|     |        | After ``STEP`` = 0x0018 a read of       | only under the ``STEP`` read select, a   | with ``HOLD`` set); planted faults          |
|     |        | ``WINDOW_LEN`` returned 0x1010, and     | net that synthesis kept and the ECO      | ``eco_readback_no_select`` (RTL) and        |
|     |        | every other register gained bit 4.      | reuses.                                  | ``eco_readback_select`` (layout)            |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| E3  | medium | As a close field, ``HOLD`` written      | ``HOLD`` takes effect at once, as        | bench runs ``hold`` and ``hold_positions``  |
|     |        | after a window's ``TAP`` writes left    | ``TAP`` does, and one flop gates every   |                                             |
|     |        | that window's close update to land on   | close update while it is 1. The host     |                                             |
|     |        | the loaded taps, so a loaded target     | writes ``HOLD`` first. The interface     |                                             |
|     |        | moved at the first close.               | gives the write positions that decide a  |                                             |
|     |        |                                         | close.                                   |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| E4  | low    | The spares and their tie nets are       | The ECO lifts the mark on what it uses   | the ECO stage itself; the ECO               |
|     |        | marked do-not-touch, so the first       | and sets it again. The frozen table      | configuration's ``frozen`` check            |
|     |        | disconnect failed. A frozen start in    | starts from the routed DEF of release    |                                             |
|     |        | the router's own database could not be  | 1.0 and keeps ports, placement, base     |                                             |
|     |        | read by the sign-off's tools.           | layers, pins, pin order and outline with |                                             |
|     |        |                                         | M8 and M9, with reasons for the netlist, |                                             |
|     |        |                                         | logic and clock tree.                    |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| E5  | low    | Outside every chain the new flop could  | The flop joins a chain of 1,005 flops    | scan shift run of the ECO netlist through   |
|     |        | be neither set nor observed by scan     | between two neighbouring flops by metal  | all eight chains; planted fault             |
|     |        | test. A stuck-at-1 at its output froze  | only (scan enable, scan input and scan   | ``eco_scan_link``                           |
|     |        | all twelve taps, and no pattern found   | output), which keeps the chains within   |                                             |
|     |        | it.                                     | one flop.                                |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The reader checked the following and found them sound: the correlator
restart and the late tap writes, the synchronous reset through the data
input, the spare counts, the load of a 90 um ECO net with twelve pins against
the limits of the x1 cells, the place of the update gate off the worst path
(``step[1]`` to ``tap[2][3]``) and the room in the ``aclk`` skew for new sinks.

7. Speed grade review
=====================

The plan's section on the 1.2 GHz grade and the grade's locked limits were
reviewed with the requirements and the released block, through ordinary
operation, limits, mode changes and budgets. Each finding was checked
against the records, the solver schedule and the testbench of the released
block. The locked figures of the grade were found correct, namely the
periods, the uncertainty, the RX input delays, the TX window, the crossing
bound, the scaled macro power and the die goal. The following table lists
the findings.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| G1  | low    | The gap was first counted with          | Gap restated. Every path below +73.7 ps  | placed timing of the grade at SS, worst     |
|     |        | uncertainty on one side only. The worst | at 1.1 GHz fails at 1.2 GHz, and those   | paths by unit                               |
|     |        | paths hold 909 - 27.3 - 23.0 = 858.7 ps | are the paths to work.                   | (``make grade-placed-paths``), in the       |
|     |        | and 849.3 ps of delay, so against       |                                          | grade's run record before routing           |
|     |        | 833 - 25 = 808 ps they need 41 ps to 51 |                                          |                                             |
|     |        | ps (5% to 6%), not 80 ps. The paths to  |                                          |                                             |
|     |        | work were not named.                    |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| G2  | low    | A third multiply-add stage was excluded | Still excluded, because it moves the     | testbench of release 1.1, unchanged (runs   |
|     |        | for 1,170 added cycles. The schedule's  | fixed steal and history-write offsets,   | ``workload`` and ``reads`` among the        |
|     |        | longest dependent chain is 52           | the ``SOLVE_CYCLES`` read-back and the   | twelve), on the grade's RTL (sign-off       |
|     |        | operations, so the stage adds about 52  | read-to-solve latency (3,783 cycles)     | ``bench``) and on its synthesized and final |
|     |        | cycles a condition and still fits the   | that the testbench checks.               | netlists (sign-off ``gatesim``), in the     |
|     |        | 240-cycle slot.                         |                                          | grade's sign-off configuration              |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| G3  | medium | An RTL change of the grade, built from  | The grade's RTL changes are patches in   | release runs of release 1.0 and ECO 1 in    |
|     |        | the sources of release 1.1, could only  | the grade's own folder, applied to a     | the same ``make signoff`` as the grade,     |
|     |        | go into ``rtl/``. Release 1.0 would     | copy after the patches of ECO 1.         | with their records matched                  |
|     |        | then be rebuilt from other RTL, its     | ``rtl/`` and ``eco/`` stay those of      |                                             |
|     |        | recorded figures would move, and the    | releases 1.0 and 1.1.                    |                                             |
|     |        | net queries of ECO 1 would run on       |                                          |                                             |
|     |        | another database.                       |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| G4  | low    | Before the clock tree, ideal clocks     | Before the tree, the grade's constraints | placed and routed TX port slack of the      |
|     |        | leave out the divider and pin buffer of | give ``tclk_div`` and ``tclk`` their     | grade in ``func`` at SS and FF, and the TX  |
|     |        | ``tclk``. The first synthesis of        | expected latency (120 ps), with the      | pin spread of the clock report              |
|     |        | release 1.0 showed +62 ps on ``tclk``   | reason in the constraints.               |                                             |
|     |        | at 909 ps, about -10 ps at 833 ps, and  |                                          |                                             |
|     |        | repair would chase a false miss.        |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review also called for the reset bound of the ``shift`` constraints to
drop to 833 ps and for the boundary timing of the hand-off model to use the
grade's period and a tolerance scaled to it. Both are part of Kirtle-NPA
Specification, section 11.5. The review did not count the paths of
release 1.0 between +23.0 ps and +73.7 ps, because no timing report was at
hand, and did not look at hold at FF with a larger SLVT share. The placed
timing of G1 and the sign-off's hold check at FF cover them.

8. Power recovery review
========================

The plan's section on power recovery at 1.1 GHz was reviewed with the
requirements and the released block, through ordinary operation, limits,
mode changes and budgets. Each finding was checked against the RTL, the
locked testbench and the flow scripts. The arithmetic of the target, the
standard cells' power as the total less the macro group, the register
bank's gate with ``HOLD``, the gate wrapper's reset term, the TX pin spread
under a uniform gate delay, the load conditions of the coefficient store
and the RX read side, the die goal and the room in the ``aclk`` insertion
for one more gate level were found sound. The following table lists the
findings. Their fixes are part of Kirtle-NPA Specification, section 12.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| P1  | high   | The accumulator's ``read_q``,           | A gate's enable covers every cycle in    | the testbench of release 1.1, unchanged     |
|     |        | ``base_q``, ``sum_q`` and histories,    | which its registers could take a new     | (``workload``, ``skips`` and ``taps`` among |
|     |        | the product array, ``product_q`` and    | value, and the gated groups are listed   | the twelve runs) on the build's RTL and     |
|     |        | the correlators load on every edge. An  | with each term's reason. The data-path   | netlists, and one planted fault for each    |
|     |        | enable on the vector valid misses the   | registers that load in every sample      | term of a new enable (13, the bank's        |
|     |        | solver's steal reads, and one on the    | cycle stay ungated, since a gate would   | history and window terms of the steal       |
|     |        | sample valid misses the tap clear and   | stay open through the sample phase.      | reads and the counters' clear term among    |
|     |        | the close restart.                      |                                          | them), each caught by the testbench         |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| P2  | medium | Power over the whole run credits gating | Power is judged over the sample phase,   | ``make lp-power-base`` and                  |
|     |        | with the idle tail of 2,000 words.      | from the first sample word to the last,  | ``make lp-power-spans``: the sign-off's     |
|     |        |                                         | on both layouts, and the whole run is    | power of release 1.1's layout and of the    |
|     |        |                                         | reported beside it.                      | build's over the window and the whole run   |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| P3  | medium | The testbench models only               | Every gate copy stays                    | count of gate masters in the routed netlist |
|     |        | ``ICGx4_ASAP7_75t_L`` for netlist runs. | ``ICGx4_ASAP7_75t_L``; power recovery    | (168, all ``ICGx4_ASAP7_75t_L``), the       |
|     |        | A copy shrunk to ``ICGx1`` or moved to  | leaves the gates alone.                  | sign-off's gate simulation of the final     |
|     |        | SLVT leaves the routed netlist without  |                                          | netlist, and the scan shift of the routed   |
|     |        | a model.                                |                                          | netlist through all eight chains            |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| P4  | medium | A planted release fault in a file that  | The stitching fault of D3 is rebased to  | the build's sign-off configuration: every   |
|     |        | the build also changes fails to apply   | break the end rule of both stitchings.   | planted fault caught in its release run     |
|     |        | or is masked, as R2 would be behind a   | The TX launch flops stay ungated, so the |                                             |
|     |        | TX launch gate.                         | R2 fault applies as it is.               |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| P5  | medium | Chains stitched after global placement  | The chains are stitched again after the  | hold at FF in ``func`` and ``shift`` in the |
|     |        | cross from ungated flops into gated     | tree, by clock net within each chain,    | sign-off, hold buffer count against release |
|     |        | ones, whose gate delay eats the hold    | with the same flops in each chain and    | 1.1's (``make lp-hold-buffers``), the scan  |
|     |        | margin and adds hold buffers.           | the scan description rebuilt.            | shift of the routed netlist and the         |
|     |        |                                         |                                          | sign-off's crossings check of the chain     |
|     |        |                                         |                                          | ends                                        |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review did not check the breakdown itself, the split of hold buffers
between scan and functional paths, gate-enable timing at SS, or the SLVT
share, drop and hold after resizing. The build's breakdown (Kirtle-NPA
Specification, section 12.2), ``make lp-hold-buffers`` and the sign-off's
timing, drop and layout figures cover them.

9. Compact outline review
=========================

The plan's section on the compact outline and the derivative's limits were
reviewed with the requirements and the released block, through ordinary
operation, limits, mode changes and budgets. Each finding was checked
against the released block's floorplan, fence, pin and spare scripts, its
records and the locked limits. The outline's geometry was found sound: the
band of four pairs needs 131.5 um, the slot's core leaves every channel at
16.27 um with 14.0 um of tapped row, and the derivative's limits equal the
release's but for the die goal. The following table lists the findings.
Their fixes are part of Kirtle-NPA Specification, section 13.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| C1  | medium | At 54% starting utilization the die     | The slot replaces the 54% for the        | ``make compact-check-floorplan`` (core      |
|     |        | would be about 15,900 um2, above the    | derivative alone. The core is a size,    | equal to the slot) on the placed layout,    |
|     |        | goal, and a core sized from 60% of the  | 131.976 um by 101.520 um, and the        | its planted narrow-channel fault, the die   |
|     |        | netlist would be 14,397 um2, below it,  | floorplan check takes that size. The     | goal in the derivative's sign-off, and      |
|     |        | so the die would move with synthesis.   | releases' settings and checks stay.      | releases 1.0 to 1.3 in their release runs   |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| C2  | medium | Pin order within an edge, named as a    | Only the spacing of pins within each     | ``make compact-pin-order`` (each pin's edge,|
|     |        | congestion fix, would fail the pin      | lane's fence span may change. Order,     | index, port, direction and layer against    |
|     |        | comparison and swap wires at the        | edge and layer stay release 1.0's.       | release 1.0's pin file) and its planted     |
|     |        | equalizer and detector.                 |                                          | fault, and the floorplan check's lane rules |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| C3  | medium | Release 1.3's tree options reach the RX | The cause is found in release 1.3's      | ``make compact-clock-report`` with the      |
|     |        | lanes and gave 49.1 ps over all lanes,  | layout. The derivative's lane trees are  | limit over all lanes at 30 ps, its planted  |
|     |        | with the hand-off RX hold 8.3 ps from   | built first on their own options, and    | lane fault, and ``make                      |
|     |        | the routed block against 9 ps. New pin  | the lanes' capture paths are matched.    | compact-check-handoff`` (boundary timing    |
|     |        | and fence places could use up the rest. |                                          | within 9 ps)                                |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| C4  | low    | The power target has no margin, and the | The macro leaves' lateness is fixed at   | ``make compact-hold-buffers`` (count by     |
|     |        | macro-input hold buffers alone moved    | the clock where the skew limit allows,   | kind), ACLK skew in the clock report, and   |
|     |        | release 1.3's power by 0.24 mW between  | the count is stated, release 1.3's       | ``make compact-power-compare`` on the power |
|     |        | layouts.                                | layout is measured again in the same     | checks of both layouts in one release run   |
|     |        |                                         | run, and the expected saving is stated   |                                             |
|     |        |                                         | before the first layout.                 |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| C5  | low    | Release 1.0's spare spacing fits only   | The count and the 6 by 5 grid stay, and  | spare count in ``make                       |
|     |        | about 5 by 4 groups (280 cells) in the  | the spacing scales to about 22.0 um by   | compact-layout-figures`` (420) and the      |
|     |        | derivative's rows north of the band.    | 14.5 um.                                 | floorplan check's spare rules               |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review did not check routability at the channel mouths, static drop,
any slack figure, the disk and time of a fifth release run, or whether
release faults that patch shared flow scripts still apply. The
derivative's global route, its sign-off and the release run of all five
layouts cover them.

10. Register-file derivative review
===================================

The plan's section on the register-file derivative and its limits were
reviewed with the requirements, the released block and the kit's macro
views, through ordinary operation, limits, mode changes and budgets. Each
finding was checked against the released floorplan, fence, tree, spare and
floorplan-check scripts. The review found the new macro's pins and Liberty
view, the wrappers' cycle behaviour, the die (16,475.9 um2), the 54.8%
starting utilization, the channels, the two M8 pairs over the taller band,
one leaf for both clock pins of a macro and the derate fault sound. The
following table lists the findings. Their fixes are part of Kirtle-NPA
Specification, section 14.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| M1  | high   | One channel width above the band puts   | The coefficient macro is set at 45.36 um | ``make regfile-pin-positions`` (every pin's |
|     |        | the coefficient macro's top at 89.76 um,| (``COEF_MACRO_Y``), top 78.96 um, over   | position against release 1.0's on the       |
|     |        | inside release 1.0's TX fence, which    | the last pair's east macro. The TX fence | placed layout), the LEF and pin file equal  |
|     |        | would move up with it and take the TX   | keeps release 1.0's box                  | to release 1.0's in the sign-off's          |
|     |        | pins 9.6 um north.                      | (``TX_FENCE_LOWER``, 81.27 um).          | ``rebuilt`` check, and the TX pin spread in |
|     |        |                                         |                                          | ``make regfile-clock-report``               |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| M2  | high   | The lane stack is centred above the     | The stack keeps release 1.0's top        | ``make regfile-pin-positions`` and its      |
|     |        | band, so with the band's top at         | (``FENCE_STACK_TOP``, 88.83 um) and      | planted fault (the stack one row up), the   |
|     |        | 35.76 um every RX pin would move about  | heights. The spare spacing that follows  | sign-off's ``rebuilt`` check, and the spare |
|     |        | 2.7 um north.                           | from the band (15.04 um) is stated.      | count in ``make regfile-layout-figures``    |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| M3  | low    | The tree stage stops on its fixed count | Every fixed count or master of the       | The derivative's tree stage (18 pins), and  |
|     |        | of 17 macro clock pins, and the grid,   | macros is a setting whose default is the | releases 1.0 to 1.4 rebuilt with the new    |
|     |        | synthesis, checks and one fault name    | release's value, and the stores are told | scripts to byte-identical routed DEFs and   |
|     |        | the old masters.                        | apart by instance path.                  | signed off in the release run               |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| M4  | low    | The slot exception of release 1.4 would | No exception. The derivative's 54.9%     | ``make regfile-check-floorplan`` in CI and  |
|     |        | move the floorplan check's target to    | passes the release's floorplan check     | in the release run                          |
|     |        | 60% and fail 54.8%.                     | (54%), and the figure is reported.       |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review did not check congestion at the last channel's mouth under the
lowered coefficient macro, any slack or hold-buffer figure, the power
margin, release 1.4's stamp fault, or the time of a sixth release run. The
derivative's global route, its sign-off and the release run of all six
layouts cover them, and its run record gives the results.

11. Test closure review
=======================

The plan's section on the test closure (release 1.6) was reviewed with the
requirements, the released block and the machine's tool notes, through
ordinary operation, limits, mode changes and budgets. Each finding was
checked against the sign-off command's own descriptions of its checks and
the released configurations. The review found sound the six routed DEF
checksums, the bench lists of the design files, the rule that extra benches
count for coverage and mutants but not at a release run, the faults of R7
and S5, mutant 22, the clock-pin gap, the untried ``HOLD`` positions, the
locked bench's case files, and the free disk. The following table lists the
findings. Their fixes are part of Kirtle-NPA Specification, section 15.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| V1  | high   | Own equivalence runs of the routed      | No own proof of routed netlists. The     | The ``equiv`` and ``rtl`` items of each     |
|     |        | netlists would repeat the sign-off's    | sign-off's ``equiv`` check proves each   | release run (run rel21, and before it       |
|     |        | ``equiv`` check, which proves the       | final netlist against the synthesized    | rel20)                                      |
|     |        | netlist of the routed DEF against the   | one and its ``rtl`` check matches it to  |                                             |
|     |        | synthesized one in every release run.   | the RTL. ``make eco-equiv`` stays listed |                                             |
|     |        |                                         | as ending undecided.                     |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| V2  | high   | A routed proof as a release step fails  | No such step. The new own checks are     | The release run's time in its record        |
|     |        | ``make signoff`` whenever it ends       | timed against the release run's time.    | (Run Record: Test Closure, section 5)       |
|     |        | undecided, and took 12 to 13 minutes a  |                                          |                                             |
|     |        | layout.                                 |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| V3  | high   | Checks on internal signals bound into   | The macro-access and unloaded-register   | Each simulation's failing run on its bad    |
|     |        | the sign-off's bench would fail or be   | checks are own simulations outside the   | input (Run Record: Test Closure, section    |
|     |        | lost on the synthesized and final       | sign-off's bench, each planted as a      | 2); gatesim unchanged in the release runs   |
|     |        | netlists, whose flat names lack the     | fault with its own command. The design   |                                             |
|     |        | RTL's modules and registers.            | files' bench lists stay.                 |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| V4  | medium | Own proofs that a survivor changes no   | Survivors stay listed as the mutants     | The mutants items of the release runs, and  |
|     |        | output would repeat the proof that the  | check reports them, with the own test    | ``make regfile-access-monitor`` for mutant  |
|     |        | mutants check makes before it counts a  | that catches the same change where there | 22                                          |
|     |        | survivor.                               | is one.                                  |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review did not check whether new extra benches would push CI's
mutants checks past its time, nor where each case runs to stay within it.
Every new case runs as an own simulation, outside the sign-off's benches,
so the bench, coverage and mutants checks run the same benches as before.

12. Hold recovery review
========================

The plan's section on the hold recovery of the low-power build (release
1.7) was reviewed with the requirements, the released block and its run
records, through ordinary operation, limits, mode changes and budgets. Each
finding was checked against the project's hold-buffer count, make rules and
run records. The review found sound the base figures (1,497 and 1,009
repair buffers, 107 on scan paths, 49.1 ps over all lanes, DEF 40841ed1),
the causes taken from releases 1.4 and 1.5, the 30 ps lane limit as an
existing clock-report setting, every lever acting from the tree stage so
that the placement can stay release 1.3's, new settings defaulting to the
released values, and the routed netlist left to the sign-off's ``equiv``
and ``rtl`` checks. The following table lists the findings. Their fixes are
part of Kirtle-NPA Specification, section 16.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| H1  | high   | A count of the instances named by the   | Every buffer that a layout adds from the | ``make lpr-hold-base`` (the count fails     |
|     |        | repair leaves out the RX inputs' delay  | tree stage on and that delays one pin is | release 1.3's layout), the planted fault    |
|     |        | chains and any buffer that a script     | counted by its role on the net, whatever | ``lpr_pin_side_buffers`` (one buffer more   |
|     |        | puts beside a macro pin, so a layout    | its name (``make hold-cells``), on both  | than the room under the macro-input         |
|     |        | could pass its ceilings by name alone.  | layouts, and the ceilings apply to that  | ceiling, under a new name), and ``make      |
|     |        |                                         | count (1,502 and 1,009 on release 1.3's  | lpr-hold-compare`` in the release run       |
|     |        |                                         | layout).                                 |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| H2  | medium | Reading release 1.3's synthesis from    | The build synthesizes in its own folder. | ``make lpr-synth-compare`` in the release   |
|     |        | the new lane would read a netlist that  | A step after both lanes compares its     | run, and ``make lpr-equiv lpr-equiv-scan``  |
|     |        | release 1.3's lane may still be         | netlist and placed DEF with release      | in the build's lane                         |
|     |        | writing, and the placed-netlist         | 1.3's byte for byte.                     |                                             |
|     |        | equivalence needs the synthesis stages  |                                          |                                             |
|     |        | in its own folder.                      |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| H3  | medium | Buffers within a few sites of a macro   | One or two BUFx2 on the first legal      | The inputs' slacks before and after in the  |
|     |        | pin fall inside the 1.08 um row halo,   | sites outside the halo, sized from each  | tree stage's log, the count by kind, and    |
|     |        | and one BUFx2 gains less than the 5 to  | input's slack at the tree stage after    | each repaired input's slack at FF (Run      |
|     |        | 20 ps that release 1.3's macro inputs   | the macro leaves have moved. The inputs  | Record: Hold Recovery, Release 1.7,         |
|     |        | miss by, so the repair would add its    | that the repair still pads are listed    | sections 3 and 4)                           |
|     |        | driver-side buffers again.              | with where it put its cells.             |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| H4  | low    | The leaf-cluster option has no cause in | Used only if release 1.3's tree          | ``make lp-tree-leaves lpr-tree-leaves`` in  |
|     |        | release 1.3's tree, and in release 1.5  | breakdown shows oversized leaves. It     | the release run                             |
|     |        | it moved the macros' clock arrivals and | does not (339 leaves, a median of 22     |                                             |
|     |        | raised the hold buffers.                | pins, at most 35), so it is not used.    |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| H5  | low    | Seven release runs from seven clones    | One clean clone beside the checkout with | The release run's record (Release 1.0       |
|     |        | could not compare the build with        | seven lanes, the comparisons after both  | sign-off runs, section 9)                   |
|     |        | release 1.3 from one run, and would     | lanes, and the time and disk stated.     |                                             |
|     |        | multiply the disk.                      |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review left setup at SS on the macro-input paths once the macro clocks
move earlier, congestion in the channels with the new buffers, and the new
level's place in CI to the design. It did not check whether synthesis
writes the same bytes into another folder, the number of release 1.3's
buffers on RX inputs, or the release run's time and disk with a seventh
lane. The build's run record and the release run's record give the
results.

13. TX framing and default writes review
========================================

The plan of release 1.8's TX framer and default writes was reviewed with the
requirements, Kirtle-NPA Interface, sections 3, 5 and 6, Specification,
section 4, Integration Notes, section 3, and the defects that it mends,
without the RTL or the tests. The plan then had the owed data word from a
set's first cycle and the default writes paced on every other cycle. The
review found sound the 768-word bound of a set's data words with one
response before each, the prefetch never running dry inside a set, the
swap coming before the next solve's first shadow write, and reads one per
eight cycles finding at most three entries in use. The following table
lists the findings. Their fixes are part of Kirtle-NPA Specification,
section 17.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| T1  | medium | With the paced writes the first set's   | Responses go ahead of a set for 256      | case ``first_coef`` (8 epochs, 0 to 20      |
|     |        | idle word and header come at about      | cycles from its start, and the default   | words), the reference model's response rule |
|     |        | f+272, while the 60 reads after a       | writes run back to back, with register   | and its tests                               |
|     |        | ``COEF`` read 20 words after the first  | reads answered beside them. The first    |                                             |
|     |        | sample word f still run, so responses   | set starts at about f+150 and waits for  |                                             |
|     |        |                                         | the reads.                               |                                             |
|     |        | leave 20 and 22 cycles after their      |                                          |                                             |
|     |        | reads.                                  |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| T2  | medium | A ``COEF`` read near a swap has no      | None needed: ``COEF`` addresses name the | case ``swap_reads`` (``COEF`` reads of both |
|     |        | stated outcome, since the swap has no   | stored set, not the active or shadow     | sets near two swaps)                        |
|     |        | defined cycle against the header.       | one, so a read returns the word of the   |                                             |
|     |        |                                         | set it names. Only a set being written   |                                             |
|     |        |                                         | is left unchecked, as before.            |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| T3  | medium | A ``COEF`` read granted between two     | Until the defaults are written the       | case ``first_coef``, whose ``COEF`` data    |
|     |        | paced default writes returns a word     | store returns the default word of the    | the model checks from f on, and the         |
|     |        | that the macro does not hold yet, which | read's address (Interface, section 6).   | four-state run                              |
|     |        | is unknown in a four-state simulation.  |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| T4  | low    | "Outside sets" is not defined to the    | The model's rule applies 20 and 8 from   | the model's tests, cases ``read_load`` and  |
|     |        | cycle: the idle word and header also    | 20 cycles before a set's patience ends   | ``resp_before_header``                      |
|     |        | delay queued responses, so reads at one | to its end bound, and the interface      |                                             |
|     |        | per four cycles can be dropped before   | states the rates against the set's age.  |                                             |
|     |        | the header.                             |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review also noted that the bound rests on windows of at least 4,096
sample words, which the register's clamp holds, and proposed stalling the
solver while a swap is pending. That stall would be logic that no input can
reach, so it was not added. The review did not check the read-to-response
latency behind the 16-cycle figure, the prefetch's pace, resets in the
middle of a set, or the other builds' memories.

The 256 cycles in which responses went ahead of a set, the fix of T1 and the
bound of T4, were removed later (section 14): reads beside a set's start are
now kept to one per eight cycles in ``first_coef`` and ``read_load``, and the
model's span opens 20 cycles before a set's request.

14. Set start review
====================

Removing the 256 cycles in which waiting responses went ahead of a set, so
that a set's idle word and header go first from its start, was reviewed
after the change was written, with the requirements, Specification,
sections 9.2 and 17, Interface, sections 3, 5 and 6, the framer, store and
register RTL and the reference model. The reviewer wrote a unit testbench of
the register bank, store and framer with a stand-in for the solver and ran
624 short simulations: reads one per four to one per eight cycles at every
phase, ``COEF`` shares of 0 to 100%, solver accesses on and off, both launch
parities, and changes of rate around a set's start. Each run's releases were
compared with the model's response rule. The following table lists the
findings. Every fix is a change of text.

+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| ID  | Sev.   | Failing case                            | Fix                                      | Covered by                                  |
+=====+========+=========================================+==========================================+=============================================+
| U1  | low    | Last write W = 500, header at 525, last | Interface, section 3, and Integration    | the model's span, which runs to the set's   |
|     |        | data word on the edge ending 2,061,     | Notes, rule 3, give the drops up to 4    | end bound, and case ``read_load``           |
|     |        | reads every 4 cycles: the read at 2,064 | cycles after the last data word.         |                                             |
|     |        | finds four entries in use and is        |                                          |                                             |
|     |        | dropped, after the set's last word,     |                                          |                                             |
|     |        | where the interface allowed drops only  |                                          |                                             |
|     |        | up to that word.                        |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| U2  | low    | First sample word F = 300, a ``COEF``   | Specification, section 17.3, states the  | case ``first_coef``                         |
|     |        | read at 320 and 60 reads every 4        | case as it is: one read per eight cycles |                                             |
|     |        | cycles: 8 reads are dropped from F+168, | from 20 cycles before the first set's    |                                             |
|     |        | where the specification's description   | start request.                           |                                             |
|     |        | of ``first_coef`` said none may be.     |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| U3  | low    | T1's fix and T4's bound, and the        | Section 13 notes the change, and the     | this record and the README                  |
|     |        | README's release paragraph, still       | README states the release as it is.      |                                             |
|     |        | described the 256 cycles.               |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+
| U4  | low    | The model requests a set from the       | The model's notes give its request       | the TX framing monitor, which checks 40 and |
|     |        | solve's end, W+1 to W+9, so its header  | window and end bound as the code has     | 1,608 cycles on the RTL                     |
|     |        | bound is W+41 and its end bound         | them, and Specification, section 17.1,   |                                             |
|     |        | W+1,611, where its notes gave 2 to 8    | their distance from the interface's.     |                                             |
|     |        | cycles and 1,568 cycles after the       |                                          |                                             |
|     |        | header.                                 |                                          |                                             |
+-----+--------+-----------------------------------------+------------------------------------------+---------------------------------------------+

The review found sound the header at W+25 in every run under any read load,
the first set's header at F+153, the last data word at W+1,561 at most, no
read at one per eight cycles ever dropped, the RTL never freeing an entry
later than the model's rule, no response waiting more than about 8 cycles
beside a set, the prefetch never blocked by the solver for more than 2
cycles, and a set after a reset in the middle of the previous one. It did
not check the other cases on the whole block, the netlists, the four-state
run, the ECO and derivative RTL, the solver's cycle-exact store accesses,
lane resets near a set, or the start guard's mutant.
