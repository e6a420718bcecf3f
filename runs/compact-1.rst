.. ============================================================================
.. compact-1.rst
.. Compact outline at 1.1 GHz, release 1.4
.. ============================================================================

==========================================
Run Record: Compact Outline at 1.1 GHz
==========================================

1. Expected power from the shorter wires
========================================

This estimate was written before the derivative's first layout. Release
1.3's routed layout (run rel18, sign-off power check over the sample phase)
draws 20.80 mW in its standard cells: 12.72 mW of internal power, 8.02 mW
of switching power and 0.05 mW of leakage, from the per-instance table of
that check. Switching power is the charge of each net's wire and pin
capacitance. The extracted parasitics of the same layout hold 44.7 pF of
wire over 43,018 nets, and its 129,812 input pins load 89.3 pF by their
typical Liberty capacitance, so wire is about 33% of the switched load.

The slot's core (13,398 um2) is 87.1% of release 1.3's (15,377 um2), so
distances across the core shrink by about 6.7% (the square root of the
area ratio). If every wire shrank with the core, switching power would fall
by about 8.02 x 0.33 x 0.067 = 0.18 mW, or 0.9% of the standard cells. Wires
inside a unit are set by the cells' own density more than by the core, so
the saving is an upper figure, and the clock tree's internal power falls
only where its buffers get smaller. The expected change is therefore a fall
of 0.05 mW to 0.18 mW. That is the size of the spread that the macro-input
hold buffers alone gave between release 1.3's layouts (0.24 mW), so the
power target rests as much on the hold buffers as on the wires.

2. Release 1.3's open points
============================

The two open points of release 1.3 that bear on the outline were traced on
release run rel18's layout, which was left as it is. Run Record: Power
Recovery at 1.1 GHz, section 6, gives the figures. In short, the tree
options ``-max_skew 40 -max_slew 50`` reached the RX lanes, because the tree
builder takes each lane below its test clock mux as a branch of the aclk
tree, and the shift-mode hold repair set each RX input's delay chain from
its own shift-mode clock. Lane 1 moved by 26.3 ps of clock minus data. The
macro inputs were short of their 50 ps hold by about one BUFx2 each, and the
hold repair put 2 to 2.7 on them, leaving 20 ps to 50 ps of slack at FF. Why
the repair goes past its target was not found. The four event counters that
had not been mutated by hand were mutated in the same way; the skip and set
counters survived and the case ``counts`` now catches them (same record,
section 4).

3. Floorplan
============

The first layout, cp1 (``compact/config.mk`` with the slot as a core size,
the M8 and M9 mesh centred on the core,
release 1.3's tree and recovery settings), gave the following floorplan log::

    [INFO FLW-0904] Core 131.976 x 101.520 um, cells 5910.9 um2, macros 2233.8 um2, utilization 60.8%.
    [INFO FLW-0906] Covariance band 28.00 um high, 16.26 um channels between pin edges.
    [INFO FLW-0922] rx_lane_0: 603 cells, 150.4 um2, 2.16 to 22.14 um in x, 69.93 to 85.05 um in y.
    [INFO FLW-0922] rx_lane_c: 315 cells, 53.8 um2, 2.16 to 22.14 um in x, 64.53 to 69.93 um in y.
    [INFO FLW-0922] rx_lane_1: 602 cells, 150.4 um2, 2.16 to 22.14 um in x, 49.41 to 64.53 um in y.
    [INFO FLW-0922] tx: 1123 cells, 204.7 um2, 114.16 to 134.14 um in x, 76.68 to 97.20 um in y.
    [INFO FLW-0933] Placed 420 spare cells in 30 groups on a 6 x 5 grid.

The lane fences, sized from their own cells at half fill, came to release
1.0's 56, 20 and 56 rows, so only the stack's place on the shorter west
edge changed. The floorplan and placement checks passed, at 62.5% placed
utilization in the slot. Global routing ended with no overflow (M2 to M7 at
15% to 31% of their capacity, in every layout below). The congestion map
(``doc/images/kirtle_npa_compact_congestion.png``, ``make
compact-congestion-picture`` on the final layout's tree stage) and the
placed picture show the densest area at the top of the band between the
two middle pairs, where the accumulator's return path crosses into the
band, and the global router gave it as the tightest spot in cp11::

    [INFO GRT-9011] Tightest area (67.3, 33.1) (69.5, 35.3) um: 105% of what detailed routing can fill; 0.1% of the die is above 100%.

The channel mouths stayed below that, so no density, region or layer
change was made, and every layout was routed with no overflow and no
detailed-routing violation.

4. Layouts
==========

Each layout changed one thing and was judged by the project's clock report
(with the limit over all lanes at 30 ps), the hold buffer count and the
flow's setup slack after the threshold swaps. Sign-off timing (``--only
timing``) was run on cp2, cp3 and cp7.

+------+-------------------------------------+-----------+---------+----------------------+------------------+
| Run  | Change                              | All lanes | ACLK    | Hold buffers: all,   | Setup, flow;     |
|      |                                     | (30 ps)   | skew    | macro, functional,   | sign-off (SS)    |
|      |                                     |           |         | scan                 |                  |
+======+=====================================+===========+=========+======================+==================+
| cp1  | release 1.3's steps in the slot     | 34.1 ps   | 34.3 ps | 1,486, 875, 509, 102 | +12.3 ps         |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp2  | the same chain of three BUFx2 on    | 22.2 ps   | 35.5 ps | 1,304, 877, 324, 103 | +12.1; +16.9 ps  |
|      | every RX data input                 |           |         |                      |                  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp3  | every macro leaf one level up       | 24.5 ps   | 77.7 ps | 199, 3, 81, 115      | +12.1; +19.5 ps  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp4  | register file leaves alone one      | 27.2 ps   | 56.8 ps | 328, 43, 171, 114    | +12.3 ps         |
|      | level up                            |           |         |                      |                  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp5  | chains inside the lane fences       | 27.7 ps   | 56.8 ps | 326, 43, 169, 114    | +12.8 ps         |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp6  | lane trees built first on their own | 30.1 ps   | 58.6 ps | 303, 49, 162, 92     | +12.1 ps         |
|      | options                             |           |         |                      |                  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp7  | capture flops and port buffers in   | 21.2 ps   | 58.6 ps | 309, 50, 171, 88     | +12.0; +17.9 ps  |
|      | the rows of their pins              |           |         |                      |                  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp8  | chains of four BUFx2                | 9.0 ps    | 64.8 ps | 391, 59, 247, 85     | -42.0 ps         |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp9  | cp7 with the release's M8 straps    | 26.7 ps   | 56.8 ps | 391, 72, 229, 90     | +12.3 ps         |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp10 | cp9, chain of BUFx2, BUFx2, BUFx4   | 16.4 ps   | 57.0 ps | 332, 59, 177, 96     | +12.3 ps         |
+------+-------------------------------------+-----------+---------+----------------------+------------------+
| cp11 | cp9, chains of four BUFx2           | 8.2 ps    | 57.5 ps | 276, 48, 132, 96     | +12.3; +18.4 ps  |
+------+-------------------------------------+-----------+---------+----------------------+------------------+

cp1 missed the limit over all lanes. Its lane C offsets (-485.7 ps to
-472.1 ps of clock minus data) stood apart from lanes 0 and 1 (-506.2 ps to
-487.3 ps). The lane paths showed why: every RX input carried two or three
hold buffers of mixed size from the shift-mode hold repair (lane C two
BUFx2, lanes 0 and 1 mostly three), so the data arrival at the capture flops
differed by up to 30 ps. Before that repair the three lanes lay within
14 ps. A fixed chain on every input (cp2) made the hold repair add nothing
there and removed most of the functional hold buffers.

The macro-input hold buffers of cp2 (877) came from the macros' leaves
arriving about 20 ps after the flops that launch into them. Hanging every
macro leaf from the net one level up (cp3) left three, but the coefficient
macro became the earliest ACLK sink at 127.9 ps and took the skew to
77.7 ps of 80 ps. From cp4 on, only the register files move, the skew is
56.8 ps to 64.8 ps, and 43 to 59 buffers remain, most of them at the
coefficient macro. They stand in the channels' rows, and the placement
check passed.

cp4 and cp5 showed that the chains alone left lanes apart by about 11 ps of
clock, and cp6, with the lane trees built first on their own options,
matched the lane means but widened each lane, as the wires from the pins
to the port buffers and on to the flops varied by up to 3 fF. cp7 placed
each capture flop and its port buffer in the row of its pin, with the chain
between them, and lanes 0 and C came to 3.2 ps and 0.5 ps. Lane 1 kept
21.0 ps, because eight of its inputs (``rx1_data[31:24]``) were short of
their shift-mode hold by a few picoseconds and took one more buffer. cp8
gave every input a fourth BUFx2 and came to 9.0 ps over all lanes, but its
tree-stage repair stopped at -52.1 ps from the same -59 ps start that cp7
closed from, and the threshold swaps could not recover it.

The first whole sign-off of cp7 (run cp7_full, with ``--record``) passed
every check but the static drop, with 22 of 22 faults planted outside the
release set::

    FAIL  ir           0 of 2 items passed, 718 s
            fail drop/VDD: 2.8557 % (at most 2.5), 20 mV at u_cov_accum.g_macro[0].u_regfile.u_macro (6.34, 16.08)
            fail drop/VSS: 2.9963 % (at most 2.5), 21 mV at u_cov_accum.g_macro[2].u_regfile.u_macro (39.334, 16.08)

The mesh of cp1 to cp8 had its five M8 pairs centred on the core, so only
one pair (at 10.7 um and 13.9 um) crossed the 28 um band, where the
release has two. cp9 keeps the release's M8 pitch and offset, which fit
five pairs in the new core and put two over the band, and the drop fell to
1.59% (``--only ir``, run cp9_ir). The grid stage comes before placement,
so cp9 is a new layout. Its RX inputs of lanes 0 and 1 again fell a few
picoseconds short of their shift-mode hold with three BUFx2 and took a
repair buffer, and lane 0 came to 20.3 ps. A slower last stage (cp10) left
lane 0 at 13.5 ps. Four BUFx2 (cp11) covered every input, and this time
the tree-stage repair closed: 8.2 ps over all lanes, 276 hold buffers, and
at sign-off (run cp11_check, ``--only timing,ir,power``) setup +18.4 ps,
hold +6.6 ps, drop 1.59% and 20.561 mW of standard cells. cp11 is the
derivative's layout (routed DEF md5 bec76d4c).

A clean build of cp11's commit in a new folder gave the same DEF, but the
working folder, rebuilt from the grid stage on from cp7's stages, gave
another (a86872e6). Some stage takes an input that its stamp does not
cover. It was not traced, and the working folder was cleared and built
again from nothing, which gave bec76d4c.

5. Sign-off
===========

Run cp11_full, the whole sign-off of cp11 in the project folder with
``--record`` (commit 6ab43e4), ended in SIGNOFF PASS and wrote the
derivative's 16 rows of ``runs/signoff.csv``::

    PASS  faults       22 of 22 items passed, 428 s
            note: 5 faults are planted only at a release
    figures: ... die_area_um2=14426 core_area_um2=13398 cell_area_um2=6261.5 wire_length_um=2.5763e+05 power_mw=85.103 period_ns=0.909 setup_slack_ns=0.018411 hold_slack_ns=0.006573 ...
    SIGNOFF PASS kirtle_npa_compact: 30 passed; not applicable: frozen, antenna, levels, record

The two faults of the derivative's own rules were planted by hand before
the release run: the channel four sites narrower failed the floorplan check
(``FAIL: channel of pair 1 is 16.05 um, it needs 16.16 um``), and the
swapped pins failed the pin comparison (``pin_order_compare: FAIL, 2
differences``). The floorplan check also failed a slot given one site
narrower than the core (``FAIL: core is 131.976 x 101.520 um, the slot is
131.922 x 101.520 um``), and the power comparison failed on a layout above
its base.

Run rel19, ``make signoff`` from a clean clone of commit 90ee8b3 placed
beside the project's checkout, so that the lock check applied, signed off
the derivative as a release beside releases 1.0 to 1.3 (Release 1.0
sign-off runs, section 6)::

    PASS  faults       27 of 27 items passed, 764 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels

All 19 own-check steps of its lane passed, its routed DEF was bec76d4c
again, and the comparison of the two release runs' power checks over the
sample phase gave::

    figure (mW)                 release 1.3      compact    change
    standard cells                   20.798       20.561     -1.1%
    clock power                       3.642        3.604     -1.0%
    sequential power                 10.403       10.408     +0.0%
    combinational power               6.753        6.550     -3.0%
    leakage power                     1.213        1.210     -0.2%
    macros                           64.561       64.541     -0.0%
    power_compare: standard cells 20.561 mW, no higher than 20.798 mW

6. Before and after
===================

The following table compares the derivative with release 1.3. Sign-off
figures are from rel19, clock and layout figures from the project's own
checks of each layout.

+--------------------------------+--------------------+--------------------+
| Figure                         | Release 1.3        | Release 1.4 (cp11) |
+================================+====================+====================+
| Die, core                      | 16,476 um2,        | 14,426 um2,        |
|                                | 15,377 um2         | 13,398 um2         |
+--------------------------------+--------------------+--------------------+
| Starting, routed utilization   | 53.0%, 56.2%       | 60.8%, 63.8%       |
+--------------------------------+--------------------+--------------------+
| Setup at SS, hold at FF        | +19.5 ps, +8.4 ps  | +18.4 ps, +6.6 ps  |
+--------------------------------+--------------------+--------------------+
| Standard cells, sample phase   | 20.798 mW          | 20.561 mW          |
+--------------------------------+--------------------+--------------------+
| Clock, sequential,             | 3.642, 10.403,     | 3.604, 10.408,     |
| combinational, leakage groups  | 6.753, 1.213 mW    | 6.550, 1.210 mW    |
+--------------------------------+--------------------+--------------------+
| Cell area (sign-off), SLVT     | 6,352.1 um2, 6.2%  | 6,261.5 um2, 5.8%  |
+--------------------------------+--------------------+--------------------+
| Wire length, wire capacitance  | 259,189 um,        | 257,627 um,        |
|                                | 44.7 pF            | 40.3 pF            |
+--------------------------------+--------------------+--------------------+
| Hold buffers: all, macro       | 1,497, 1,009, 107  | 276, 48, 96        |
| inputs, scan paths             |                    | (and 296 RX delay  |
|                                |                    | cells)             |
+--------------------------------+--------------------+--------------------+
| ACLK skew, RX over all lanes   | 40.7 ps, 49.1 ps   | 57.5 ps, 8.2 ps    |
+--------------------------------+--------------------+--------------------+
| Static drop, worst rail        | 1.62%              | 1.59%              |
+--------------------------------+--------------------+--------------------+
| Hand-off model, worst boundary | 8.3 ps             | 4.7 ps (RX hold    |
| difference                     |                    | 2.8 ps)            |
+--------------------------------+--------------------+--------------------+

The standard cells fell by 0.24 mW, more than the 0.05 mW to 0.18 mW
expected from the wires alone (section 1). The wire capacitance fell by
9.8% and the combinational group by 0.20 mW, and the hold buffers fell from
1,497 to 276 while the RX chains added 296 BUFx2; the clock group fell by
0.04 mW although the register files' leaves now stand a level higher.

7. Not done, failed or unchecked
================================

- Run cp7_full failed its static drop (section 4); cp8's tree-stage repair
  stopped at -52.1 ps. Both were replaced, and neither layout was kept.
- Why the hold repair goes past its target on the macro inputs was not
  found. The coefficient macro stays on its leaf and holds most of the 48
  macro-input buffers.
- A working folder rebuilt from the grid stage gave a different layout from
  a clean build (section 4). The stage that reads an input outside its
  stamp was not traced.
- The RX chains fix the shift-mode hold of every input in one step; the
  zero input delay of shift mode that makes that hold need was taken as it
  stands.
- The routed netlist was not run through the equivalence checker.
- The ECO 1 flow was not applied to the derivative; it has no ECO of its
  own, and its spare cells are placed but unused.
