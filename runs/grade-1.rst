.. ============================================================================
.. grade-1.rst
.. Layouts of the 1.2 GHz grade
.. ============================================================================

==============================================
Runs grade-1 and grade-2: the 1.2 GHz grade
==============================================

1. Build
========

The grade was built by ``make grade-gds grade-route-def`` at commit 6d00c8f
from ECO 1's patched sources, with no patch of its own, the grade's
constraints at 833 ps and release 1.0's core (141.318 um by 108.810 um).
Synthesis and every repair ran at the new period with LVT, RVT and SLVT
cells. Fences, grid, spare grid, clock tree and repair settings are
release 1.0's. The run took 41 s to placement and 74 s more to GDS, on
eight threads.

Release 1.0's own placement, timed at 833 ps with the grade's constraints,
misses on 721 endpoints, so nearly every path below +73.7 ps at 1.1 GHz
does fail as expected. The grade's own synthesis at 833 ps takes those
paths out before placement, at 3.6% more cells (39,011 against 37,760 for
ECO 1's netlist) and 1.2% more area (7,741 um2 against 7,651 um2).

2. Placed timing by unit
========================

The following table gives setup at SS in ``func`` after detailed placement,
with ideal clocks, placement parasitics, scan flops, clock gates, OCV and
uncertainty (``make grade-placed-paths``), for both layouts of the grade
(section 3 gives the change between them). Release 1.0's placement is timed
by the same script at its own period and at 833 ps.

+--------------------+-------------------+-------------------+-----------------+-----------------+
| Unit, endpoints    | Release 1.0       | Release 1.0       | grade-1         | grade-2         |
|                    | at 909 ps         | at 833 ps         |                 |                 |
+====================+===================+===================+=================+=================+
| u_cov_accum        | -22.6 ps, 13      | -96.3 ps, 160     | -19.4 ps, 3     | -3.1 ps, 1      |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| u_noise_gen        | -17.7 ps, 11      | -91.4 ps, 51      | +9.4 ps, 0      | +23.1 ps, 0     |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| u_target_adapt     | -11.6 ps, 3       | -85.3 ps, 291     | +6.6 ps, 0      | +17.2 ps, 0     |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| u_solver           | +9.2 ps, 0        | -64.5 ps, 216     | +7.6 ps, 0      | +18.3 ps, 0     |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| u_rx_frontend      | +48.0 ps, 0       | -25.7 ps, 3       | +80.1 ps, 0     | +57.1 ps, 0     |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| TX ports (top)     | +3.6 ps, 0        | +52.1 ps, 0       | +46.9 ps, 0     | +48.5 ps, 0     |
+--------------------+-------------------+-------------------+-----------------+-----------------+
| Whole block, TNS   | -228.2 ps         | -23,099.9 ps      | -35.8 ps        | -3.1 ps         |
+--------------------+-------------------+-------------------+-----------------+-----------------+

Each worst path of the grade is made of cells, 668 ps to 728 ps of cell
delay against 2 ps to 15 ps of wire delay, so no placement region was
called for. These are the worst placed paths of grade-1.

::

     slack    cell    wire cells  path
     -19.4   727.8     3.4    27  u_cov_accum.g_entry[7].u_entry.sum_q[0] -> overflow_q
     -14.1   722.3     3.4    27  u_cov_accum.g_entry[7].u_entry.sum_q[0] -> sum_q[23]
      -2.4   709.3     5.8    26  u_cov_accum.g_entry[3].u_entry.sum_q[1] -> sum_q[23]
       6.6   705.9     5.3    23  u_noise_gen.nz_a1[1] -> u_target_adapt.product_q[11][9]
       7.6   677.6    14.9    18  u_solver.op[2] -> u_solver.u_mac.operand_a_negative_q[23]
      10.6   668.8     2.3    20  u_target_adapt.correlator[6][13] -> tap[6][2]

The TX ports are timed before the tree against ``tclk`` with its expected
latency of 120 ps. Release 1.0's placement, timed at its own 909 ps without
that latency, shows +3.6 ps there, so the same path at 833 ps would read
about -68 ps, a false miss of the ideal clocks. With the latency it reads
+52.1 ps on release 1.0's placement and +46.9 ps on grade-1's, against
+58.0 ps after routing, so the expected latency is, as intended, a little
short of the real one.

3. After the tree and routing
=============================

Repair after the tree resized 216 cells (171 to a faster threshold
voltage, 18 up), swapped pins on 53 and exchanged about 200 buffers, which
closed the placed misses in the accumulator. It put in 2,140 hold buffers
for 1,291 endpoints (release 1.0: 6,816 resized, 2,068 hold buffers). The
timing-only sign-off run g1200_timing1 (``--only`` the timing checks,
515 s) passed on grade-1 with +23.6 ps of setup and +6.6 ps of hold.

The hand-off views of grade-1 showed that its LEF was not release 1.0's.
The RX lane fences take their height from the cells of their lane, which
the grade's synthesis made 3% larger, so lanes 0 and 1 grew by two rows and
the RX pins, which span the fences, moved by up to 0.5 um. Run grade-2
(commit 709b452) gives the fences release 1.0's heights in rows
(``FENCE_ROWS`` in the grade's settings). Its LEF and pin order equal
release 1.0's, and its lanes fill their fences to 51% instead of 50%.
Everything else is as in grade-1, and a clean clone of commit 945b458
rebuilt a byte-identical routed DEF.

The timing-only run g1200_timing2 (559 s) judged grade-2. The worst setup
path moved from the target adaptation's step into a tap to the noise
generator's output into the adaptation's product register.

::

    setup/func/SS          +0.026736 ns  u_noise_gen.nz_n0[0] to u_target_adapt.product_q[0][9]
    output_setup/func/SS   +0.063072 ns  u_tx.tx_data_q[13] to tx_data[13]
    output_setup/func/FF   +0.071733 ns  u_tx.tx_data_q[13] to tx_data[13]
    hold/func/FF           +0.007447 ns  u_cov_accum.u_products.products[76] to products[77]/SI

The following table compares both layouts with release 1.0's run full3.
Clock figures come from the clock report at SS and the SLVT share from the
layout figures of each layout.

+-------------------------------+------------------+------------------+------------------+
| Figure                        | full3 (909 ps)   | grade-1 (833 ps) | grade-2 (833 ps) |
+===============================+==================+==================+==================+
| Setup, func SS                | +23.0 ps         | +23.6 ps         | +26.7 ps         |
+-------------------------------+------------------+------------------+------------------+
| Hold, func and shift FF       | +7.7 ps          | +6.6 ps          | +7.4 ps          |
+-------------------------------+------------------+------------------+------------------+
| TX port setup, func SS, FF    | not recorded     | +58.0, +68.1 ps  | +63.1, +71.7 ps  |
+-------------------------------+------------------+------------------+------------------+
| ACLK insertion, skew          | 205.9, 30.9 ps   | 226.0, 31.8 ps   | 204.1, 30.1 ps   |
+-------------------------------+------------------+------------------+------------------+
| TCLK insertion                | 331.0 ps         | 349.1 ps         | 332.2 ps         |
+-------------------------------+------------------+------------------+------------------+
| RX skew, worst lane, all      | 18.2, 24.4 ps    | 16.5, 17.0 ps    | 11.9, 18.9 ps    |
+-------------------------------+------------------+------------------+------------------+
| TX pin spread against TCLK    | 26.5 ps          | 16.4 ps          | 21.2 ps          |
+-------------------------------+------------------+------------------+------------------+
| SLVT share (layout figures)   | 6.1%             | 7.2%             | 10.6%            |
+-------------------------------+------------------+------------------+------------------+
| Utilization after routing     | 57.6%            | 58.1%            | 58.1%            |
+-------------------------------+------------------+------------------+------------------+
| LEF and pin order             | reference        | differ (RX pins) | equal            |
+-------------------------------+------------------+------------------+------------------+

4. What was not needed, and what is open
========================================

Both layouts closed at the first attempt, so no placement region,
threshold-voltage change beyond the repair's own, useful skew, hold-only
repair or RTL patch was tried, and the grade has no patch of its own. Hold
at FF is within 0.3 ps of release 1.0's, with 10.6% SLVT.

The hand-off SDC check, with its fixed 2 ps tolerance, failed on grade-1:
the reference register picked at TT arrives 2.02 ps (func) and 2.48 ps
(shift) from the one that the project's SDC picks at SS. The check now
reads both registers' arrivals and allows exactly their gap and 0.5 ps. It
passes on release 1.0 and on both layouts, and fails on a copy of the
grade's hand-off SDC with one scan input budget 3 ps off.

The pre-tree TCLK latency has no planted fault, because no check reads the
constraints before the tree: sign-off and the hand-off check read them
with the tree built, and a latency left after the tree is cleared when the
clocks are propagated. Its effect is shown only by the placed TX slack of
section 2.

5. Sign-off
===========

The whole run g1200_full2 (``signoff run signoff/kirtle_npa_1200.toml
--record``, 2,453 s on six cores) judged grade-2 in a clean clone of commit
945b458 and ended in SIGNOFF PASS: 29 checks passed, and lock, frozen,
antenna, levels and record were not applicable (no ``../shared`` beside the
clone, nothing frozen, no antenna rules, no hardened block, the record
being written). Its figures are in ``runs/signoff.csv``.

::

    PASS  faults       14 of 14 items passed, 1506 s
            note: 3 faults are planted only at a release
    figures: bench_solve_cycles=3782 bench_vector_shortfall=0 synth_cells=39002
             die_area_um2=16476 cell_area_um2=6633.3 power_mw=95.849 period_ns=0.833
             setup_slack_ns=0.026736 hold_slack_ns=0.007447
    SIGNOFF PASS kirtle_npa_1200: 29 passed; not applicable: lock, frozen, antenna, levels, record

The power of the workload at TT is 95.85 mW against release 1.0's 87.8 mW.
The sign-off report of g1200_full2 gives 71.50 mW internal, 8.90 mW
switching and 1.23 mW leakage, or by group 5.25 mW clock, 13.30 mW
sequential, 6.98 mW combinational and 70.32 mW macros. The static drop is 1.66% on VDD
and 1.77% on VSS against 1.52% and 1.62%. Both rest on the macros'
typical-only views and the scaled macro power of the grade's limits, so
they are estimates.

