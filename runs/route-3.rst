.. ============================================================================
.. route-3.rst
.. Spare cells, planted faults and the outline goal
.. ============================================================================

=========================================================
Run route-3: spare cells, planted faults, outline goal
=========================================================

1. Changes
==========

The layout of this run was built by the flow of commit 11f4581, and the
whole sign-off run full3 judged it at that commit (1,707 s on four cores).

The locked limits now bound the die area to 16,400 to 16,550 um2, the
outline fixed at RTL freeze. The floorplan is sized from the functional
netlist before any spare goes in, so the outline stayed at 141.3 um by
108.8 um of core and 16,476 um2 of die.

Thirty groups of 14 spare cells (420 cells, 1% of the placed cells) are
placed after detailed placement into free sites near the points of a 6 by 5
grid. Their inputs are tied low, their outputs are open and they are
marked do-not-touch. They join no scan chain. Two own checks needed to know
them: the floorplan check counted the 30 spare flops as unchained flops,
and the placement check failed on their tied clocks as unclocked
registers. Both now pass a spare only where it is tied as intended.

The bench gained a synchronizer settling model, a bad-packet run, a
directed phase for the coefficient store's start guard and a reset-entry
check. The synthesized netlist is byte-identical to that of full2, so the
layout changed only by the spares and the repairs around them.

Thirty-one planted faults now stand in the sign-off configuration, 28 in
every run and three in a release only. The layout needed no ECO: no check
failed on it.

2. Before and after
===================

The following table compares the sign-off figures of full2 and full3.
Slacks are the worst over ``func`` and ``shift`` and the three corners.

+-----------------------------+------------------------+------------------------+
| Figure                      | full2                  | full3 (route-3)        |
+=============================+========================+========================+
| Setup, func SS              | +32.4 ps               | +23.0 ps               |
+-----------------------------+------------------------+------------------------+
| Hold, func and shift FF     | +6.5 ps                | +7.7 ps                |
+-----------------------------+------------------------+------------------------+
| Setup, shift SS             | +788 ps                | +790 ps                |
+-----------------------------+------------------------+------------------------+
| Drop, VDD and VSS           | 1.52%, 1.62%           | 1.52%, 1.62%           |
+-----------------------------+------------------------+------------------------+
| Power, TT workload          | 87.9 mW                | 87.8 mW                |
+-----------------------------+------------------------+------------------------+
| Placed cells                | 42,146                 | 42,539 (420 spares)    |
+-----------------------------+------------------------+------------------------+
| Cell area, utilization      | 6,521 um2, 57.3%       | 6,559 um2, 57.6%       |
+-----------------------------+------------------------+------------------------+
| Die area (goal 16,400 to    | 16,476 um2             | 16,476 um2             |
| 16,550 um2)                 |                        |                        |
+-----------------------------+------------------------+------------------------+
| Coverage, lines and         | 99.1%, 99.2%           | 99.3%, 99.3%           |
| branches                    |                        |                        |
+-----------------------------+------------------------+------------------------+
| Mutants, all and control    | 30 of 30, 18 of 20     | 30 of 30, 20 of 20     |
+-----------------------------+------------------------+------------------------+
| Faults                      | none listed            | 28 of 28 (3 release)   |
+-----------------------------+------------------------+------------------------+
| SLVT share                  | 8.0%                   | 6.1%                   |
+-----------------------------+------------------------+------------------------+
| ACLK insertion, skew        | 205.3 ps, 29.9 ps      | 205.9 ps, 30.9 ps      |
+-----------------------------+------------------------+------------------------+

The setup slack fell by 9.4 ps, within the record's 2% of the period. The
worst path moved from the solver's multiply-add in full2
(``u_solver.u_mac.addend_negate_q`` to ``sum_q[33]``) to the adaptation
step into a target tap (``u_target_adapt.step[1]`` to
``u_target_adapt.tap[2][3]``). The timing repair of the two runs differs
from detailed placement on, where the spares went in; the cause of the
move was not traced further. The spares take 0.3% of the core area.

The run ended as follows.

.. code-block:: text

   PASS  faults       28 of 28 items passed, 599 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kirtle_npa: 30 passed; not applicable: frozen, antenna, levels, record

3. Not checked
==============

The three release faults (R9, D3 and the clock report's moved lane flop)
do not run in this run; they ran in private configurations while they were
written, and they run in the release sign-off. The sign-off DRC again read
36 of the 180 windows. Of the RTL check's compare points, 80 in the product
array rest on 20,000 random cycles rather than a proof. The structure check
finds nothing to list for the spares (an open output has no net), and it
fails an ``[[allow]]`` that matches no finding, so none is listed.
