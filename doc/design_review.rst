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
that must show it. Every bench run named here passes in sign-off. The S2
fix adds margin against synchronizer settling, which a simulation without
delays cannot show, so its run shows only that alignment still works with
the extra cycle.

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
| S2  | medium | Lockstep reading started with no spare  | The aligner waits one more ACLK cycle    | bench run ``align`` with RCLK phases near   |
|     |        | word, so a later RCLK drift of 20 ps    | after the marker is at the head of all   | the ACLK edge                               |
|     |        | gave a false underflow.                 | three FIFOs.                             |                                             |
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
