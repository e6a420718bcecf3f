.. ============================================================================
.. hold-1.rst
.. Hold recovery of the low-power build, release 1.7
.. ============================================================================

==========================================
Run Record: Hold Recovery, Release 1.7
==========================================

1. Base count
=============

The repair names its buffers ``hold<N>``, and release 1.3's 1,497 were
counted by that name. The RX inputs' delay chains of releases 1.4 and 1.5
and any buffer placed beside a macro pin by a script carry other names, so
the count now takes every buffer of the routed netlist that the placed
netlist does not hold, that is neither fed from a clock port nor reaches
only clock pins, and that drives one pin, and gives it a kind from its
source and its loads (``scripts/hold_cells.py``, ``make hold-cells``). On
release 1.3's layout (run lp-g, routed DEF 40841ed1) it finds 1,502 cells:
1,496 of the repair's 1,497 (one drives two macro pins), the divider's scan
link buffer, and five buffers of slew and setup repair that drive one pin
each. Of the repair's buffers, 166 sit on the RX inputs (two or three per
input, the shift-mode repair), which the name count had put among the
functional ones. The ceilings of release 1.7 are half and a third of this
base: 751 cells in all and 336 on macro inputs. Added buffers that drive
several pins (207) and added inverters and logic cells (716) come from
setup and slew repair and are listed, not counted. A first version of the
count also took the three root buffers of the lane clocks, which feed the
test clock muxes and not clock pins, and found 1,505; such a buffer is now
known by the clock port that feeds it.

The count fails on release 1.3's layout with the build's ceilings (``make
lpr-hold-base``)::

  hold_cells: FAIL: 1502 cells added for hold, all kinds, above its ceiling
  of 751; 1009 on macro inputs, above its ceiling of 336

It also fails on the build's routed netlist with 156 buffers planted beside
covariance macro input pins under the name ``pin_keep_<N>`` (planted fault
``lpr_pin_side_buffers``), one more than the room under the macro-input
ceiling, so it fails only if it sees every one::

  hold_cells: FAIL: 337 on macro inputs, above its ceiling of 336

2. Tree breakdown
=================

``make lp-tree-leaves`` gives release 1.3's clock leaves, the buffers that
drive clock pins directly. They are not oversized, so the leaf-cluster
option was not used. Release 1.7's tree, built around the lane trees, has
fewer and larger leaves, and its clock group is 0.02 mW above release
1.3's.

+--------------------------------+--------------------------+--------------------------+
| Clock leaves                   | Release 1.3              | Release 1.7              |
+================================+==========================+==========================+
| Leaves                         | 339                      | 258                      |
+--------------------------------+--------------------------+--------------------------+
| Clock pins per leaf: median,   | 22, 18.9, 35             | 24, 24.8, 50             |
| mean, largest                  |                          |                          |
+--------------------------------+--------------------------+--------------------------+
| Leaves with 32 pins or more    | 4                        | 69                       |
+--------------------------------+--------------------------+--------------------------+
| BUFx4f, BUFx6f, BUFx8, BUFx12f | 201, 58, 9, 71           | 21, 95, 20, 122          |
| leaves                         |                          |                          |
+--------------------------------+--------------------------+--------------------------+
| Clock group, sample phase      | 3.642 mW                 | 3.661 mW                 |
+--------------------------------+--------------------------+--------------------------+

3. Layout
=========

One layout was made, lpr-1, and it met every target, so no second attempt
was needed. Three tree-stage runs before it stopped on errors of the new
pin-buffer script (a setting that the stage does not export, variables of
a script sourced inside a procedure, and the name under which the new
buffer is found) and gave no layout. Synthesis in the build's own folder
gave release 1.3's netlist byte for byte, and the placement gave release
1.3's placed DEF byte for byte, so only the tree stage and after differ.

At the tree stage the lane trees were built first, each capture flop stood
in its pin's row, and the four BUFx2 of each RX input matched the lanes
within 6.2 ps by placement estimates. The eight register files' leaves
moved one level up the aclk tree. The coefficient macro's leaf stayed, and
its inputs alone still missed the margin::

  Macro inputs under the 10 ps hold margin at the tree stage: 65 of 1209
  macro pin u_coef_store.u_ram.u_macro/wd_in[19]: hold -17.7 -> -1.6 ps,
    setup 449.7 -> 415.9 ps, 2 buffers, left to the repair
  macro pin u_coef_store.u_ram.u_macro/wd_in[38]: hold 4.0 -> 10.1 ps,
    setup 448.8 -> 434.3 ps, 1 buffers
  Macro pin buffers: 129 on 65 inputs; 38 inputs left to the repair

The two buffers gained 16 to 17 ps, and their cost in setup (35 to 55 ps)
left the inputs with 356 ps or more. The repair then inserted 365 setup
buffers (652 in release 1.3) and 152 hold buffers (1,497), and ended at
+15.6 ps setup and +10.0 ps hold by its own timing. Global route ended with
no overflow, and detailed routing with no violation.

The following table gives the count of both layouts by kind.

+------------------------------------+----------------+----------------+----------------+
| Cells added for hold               | Release 1.3    | Release 1.7    | Ceiling        |
+====================================+================+================+================+
| All kinds                          | 1,502          | 580            | 751            |
+------------------------------------+----------------+----------------+----------------+
| RX inputs                          | 166            | 296            | none           |
+------------------------------------+----------------+----------------+----------------+
| Macro inputs                       | 1,009          | 181            | 336            |
+------------------------------------+----------------+----------------+----------------+
| Scan paths                         | 111            | 84             | none           |
+------------------------------------+----------------+----------------+----------------+
| Other                              | 216            | 19             | none           |
+------------------------------------+----------------+----------------+----------------+
| Named by the repair                | 1,496          | 152            | none           |
+------------------------------------+----------------+----------------+----------------+
| Not counted: added buffers driving | 207            | 106            | none           |
| several pins                       |                |                |                |
+------------------------------------+----------------+----------------+----------------+
| Not counted: added inverters and   | 716            | 549            | none           |
| logic                              |                |                |                |
+------------------------------------+----------------+----------------+----------------+
| Repaired macro inputs              | 452            | 65             | none           |
+------------------------------------+----------------+----------------+----------------+
| Median overshoot of the 10 ps      | +25.13 ps      | +7.98 ps       | none           |
| margin at FF                       |                |                |                |
+------------------------------------+----------------+----------------+----------------+

The RX inputs hold 296 cells, the four BUFx2 of each of the 74 inputs, and
no repair buffer. The macro inputs hold the 129 pin buffers and 52 of the
repair's cells. The repair put its cells between or after the pin buffers
on 36 inputs and at the driver, ahead of them, on ``wd_in[1]`` alone. The
drivers of the coefficient macro's inputs stand about 2 um to 3 um from its
west edge, so the driver and the pin are nearly one place there.

4. Repaired macro inputs
========================

The hold slack at FF of every macro input with cells added for hold, from
the routed DEF and its extracted parasitics in ``func`` (``make
lpr-hold-cells``), against the repair's 10 ps margin, is listed below. Two
inputs end under the margin (``wd_in[54]`` at 7.35 ps and ``wd_in[55]`` at
9.38 ps) and all of them above 0 ps. Release 1.3's 452 repaired macro
inputs ended between +7.95 ps and +50.52 ps over the margin, with a median
of +25.13 ps.

::

  u_coef_store.u_ram.u_macro/wd_in[54]             2 cells  slack    7.35 ps  overshoot   -2.65 ps
  u_coef_store.u_ram.u_macro/wd_in[55]             2 cells  slack    9.38 ps  overshoot   -0.62 ps
  u_coef_store.u_ram.u_macro/wd_in[48]             2 cells  slack   10.03 ps  overshoot   +0.03 ps
  u_coef_store.u_ram.u_macro/wd_in[17]             2 cells  slack   10.47 ps  overshoot   +0.47 ps
  u_coef_store.u_ram.u_macro/wd_in[13]             2 cells  slack   10.64 ps  overshoot   +0.64 ps
  u_coef_store.u_ram.u_macro/wd_in[50]             2 cells  slack   10.67 ps  overshoot   +0.67 ps
  u_coef_store.u_ram.u_macro/wd_in[21]             2 cells  slack   10.91 ps  overshoot   +0.91 ps
  u_coef_store.u_ram.u_macro/wd_in[4]              2 cells  slack   10.98 ps  overshoot   +0.98 ps
  u_coef_store.u_ram.u_macro/wd_in[44]             2 cells  slack   11.37 ps  overshoot   +1.37 ps
  u_coef_store.u_ram.u_macro/wd_in[3]              2 cells  slack   11.71 ps  overshoot   +1.71 ps
  u_coef_store.u_ram.u_macro/wd_in[2]              2 cells  slack   11.82 ps  overshoot   +1.82 ps
  u_coef_store.u_ram.u_macro/wd_in[46]             2 cells  slack   11.91 ps  overshoot   +1.91 ps
  u_coef_store.u_ram.u_macro/wd_in[23]             2 cells  slack   12.12 ps  overshoot   +2.12 ps
  u_coef_store.u_ram.u_macro/wd_in[51]             2 cells  slack   12.14 ps  overshoot   +2.14 ps
  u_coef_store.u_ram.u_macro/wd_in[52]             2 cells  slack   12.41 ps  overshoot   +2.41 ps
  u_coef_store.u_ram.u_macro/wd_in[53]             2 cells  slack   12.57 ps  overshoot   +2.57 ps
  u_coef_store.u_ram.u_macro/wd_in[30]             2 cells  slack   12.65 ps  overshoot   +2.65 ps
  u_coef_store.u_ram.u_macro/wd_in[43]             2 cells  slack   14.50 ps  overshoot   +4.50 ps
  u_coef_store.u_ram.u_macro/wd_in[40]             2 cells  slack   14.57 ps  overshoot   +4.57 ps
  u_coef_store.u_ram.u_macro/wd_in[49]             2 cells  slack   14.79 ps  overshoot   +4.79 ps
  u_coef_store.u_ram.u_macro/wd_in[8]              2 cells  slack   15.31 ps  overshoot   +5.31 ps
  u_coef_store.u_ram.u_macro/wd_in[41]             2 cells  slack   15.77 ps  overshoot   +5.77 ps
  u_coef_store.u_ram.u_macro/wd_in[42]             2 cells  slack   16.28 ps  overshoot   +6.28 ps
  u_coef_store.u_ram.u_macro/wd_in[47]             2 cells  slack   16.56 ps  overshoot   +6.56 ps
  u_coef_store.u_ram.u_macro/wd_in[10]             2 cells  slack   16.76 ps  overshoot   +6.76 ps
  u_coef_store.u_ram.u_macro/wd_in[7]              2 cells  slack   17.06 ps  overshoot   +7.06 ps
  u_coef_store.u_ram.u_macro/we_in                 2 cells  slack   17.15 ps  overshoot   +7.15 ps
  u_coef_store.u_ram.u_macro/wd_in[0]              3 cells  slack   17.22 ps  overshoot   +7.22 ps
  u_coef_store.u_ram.u_macro/wd_in[1]              3 cells  slack   17.63 ps  overshoot   +7.63 ps
  u_coef_store.u_ram.u_macro/wd_in[27]             3 cells  slack   17.85 ps  overshoot   +7.85 ps
  u_coef_store.u_ram.u_macro/wd_in[36]             3 cells  slack   17.94 ps  overshoot   +7.94 ps
  u_coef_store.u_ram.u_macro/wd_in[32]             3 cells  slack   17.94 ps  overshoot   +7.94 ps
  u_coef_store.u_ram.u_macro/wd_in[63]             3 cells  slack   17.98 ps  overshoot   +7.98 ps
  u_coef_store.u_ram.u_macro/wd_in[61]             3 cells  slack   18.31 ps  overshoot   +8.31 ps
  u_coef_store.u_ram.u_macro/wd_in[33]             3 cells  slack   18.47 ps  overshoot   +8.47 ps
  u_coef_store.u_ram.u_macro/wd_in[45]             2 cells  slack   18.52 ps  overshoot   +8.52 ps
  u_coef_store.u_ram.u_macro/wd_in[25]             3 cells  slack   18.61 ps  overshoot   +8.61 ps
  u_coef_store.u_ram.u_macro/wd_in[59]             3 cells  slack   18.83 ps  overshoot   +8.83 ps
  u_coef_store.u_ram.u_macro/wd_in[57]             3 cells  slack   19.28 ps  overshoot   +9.28 ps
  u_coef_store.u_ram.u_macro/wd_in[58]             3 cells  slack   19.33 ps  overshoot   +9.33 ps
  u_coef_store.u_ram.u_macro/wd_in[35]             3 cells  slack   19.33 ps  overshoot   +9.33 ps
  u_coef_store.u_ram.u_macro/wd_in[56]             3 cells  slack   20.01 ps  overshoot  +10.01 ps
  u_coef_store.u_ram.u_macro/wd_in[60]             3 cells  slack   20.07 ps  overshoot  +10.07 ps
  u_coef_store.u_ram.u_macro/wd_in[29]             3 cells  slack   20.26 ps  overshoot  +10.26 ps
  u_coef_store.u_ram.u_macro/wd_in[38]             2 cells  slack   20.42 ps  overshoot  +10.42 ps
  u_coef_store.u_ram.u_macro/wd_in[34]             3 cells  slack   20.48 ps  overshoot  +10.48 ps
  u_coef_store.u_ram.u_macro/wd_in[62]             3 cells  slack   20.57 ps  overshoot  +10.57 ps
  u_coef_store.u_ram.u_macro/wd_in[24]             3 cells  slack   20.83 ps  overshoot  +10.83 ps
  u_coef_store.u_ram.u_macro/wd_in[37]             3 cells  slack   21.28 ps  overshoot  +11.28 ps
  u_coef_store.u_ram.u_macro/wd_in[39]             3 cells  slack   21.50 ps  overshoot  +11.50 ps
  u_coef_store.u_ram.u_macro/wd_in[19]             4 cells  slack   21.96 ps  overshoot  +11.96 ps
  u_coef_store.u_ram.u_macro/wd_in[20]             4 cells  slack   22.38 ps  overshoot  +12.38 ps
  u_coef_store.u_ram.u_macro/wd_in[26]             4 cells  slack   22.53 ps  overshoot  +12.53 ps
  u_coef_store.u_ram.u_macro/wd_in[31]             4 cells  slack   22.72 ps  overshoot  +12.72 ps
  u_coef_store.u_ram.u_macro/wd_in[18]             4 cells  slack   22.78 ps  overshoot  +12.78 ps
  u_coef_store.u_ram.u_macro/wd_in[15]             4 cells  slack   23.05 ps  overshoot  +13.05 ps
  u_coef_store.u_ram.u_macro/wd_in[11]             4 cells  slack   23.15 ps  overshoot  +13.15 ps
  u_coef_store.u_ram.u_macro/wd_in[9]              4 cells  slack   23.29 ps  overshoot  +13.29 ps
  u_coef_store.u_ram.u_macro/wd_in[5]              4 cells  slack   23.81 ps  overshoot  +13.81 ps
  u_coef_store.u_ram.u_macro/wd_in[22]             4 cells  slack   24.20 ps  overshoot  +14.20 ps
  u_coef_store.u_ram.u_macro/wd_in[16]             4 cells  slack   24.56 ps  overshoot  +14.56 ps
  u_coef_store.u_ram.u_macro/wd_in[6]              4 cells  slack   24.60 ps  overshoot  +14.60 ps
  u_coef_store.u_ram.u_macro/wd_in[28]             4 cells  slack   24.66 ps  overshoot  +14.66 ps
  u_coef_store.u_ram.u_macro/wd_in[14]             4 cells  slack   24.90 ps  overshoot  +14.90 ps
  u_coef_store.u_ram.u_macro/wd_in[12]             4 cells  slack   25.52 ps  overshoot  +15.52 ps

5. Sign-off
===========

The record run lpr_full2 (``signoff run signoff/kirtle_npa_lpr.toml
--record`` on lpr-1) ended in SIGNOFF PASS, 30 passed, and wrote the
build's 16 rows of ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 177 s
  PASS  faults       26 of 26 items passed, 487 s
          note: 3 faults are planted only at a release
  figures: ... cell_area_um2=6273.9 wire_length_um=2.5809e+05 power_mw=85.127
    period_ns=0.909 setup_slack_ns=0.019745 hold_slack_ns=0.004857
  SIGNOFF PASS kirtle_npa_lpr: 30 passed; not applicable: frozen, antenna,
    levels, record

Its mutants check left mutant 0 (a redundant select of bank word 38), as
in release 1.3's runs. Its power check gave the standard cells 20.566 mW
over the sample phase, against 20.798 mW for release 1.3's layout in rel21.
An earlier run of the slack, electrical and power checks alone on the same
layout (lpr_try1) gave the same figures.

The release run rel23 (``make signoff`` from a clean clone of commit 0582bd7
beside the checkout) built the layout again from the RTL to the same
routed DEF (0ba9d5bb) and ended the build's release run in SIGNOFF PASS,
31 passed, with 29 of 29 planted faults and 18 of 18 record checks. The
lane's 27 own-check steps passed, and so did the four comparisons after
both lanes: netlist and placed DEF equal to release 1.3's, the count
against release 1.3's from the same run (580 of 1,502 and 181 of 1,009),
the count failing release 1.3's layout, and the standard cells' power
(20.566 against 20.798 mW), leakage (1.2103 against 1.2130 mW) and cell
area (6,291.4 against 6,369.6 um2). Its mutants check left mutants 0 and 99,
as in release 1.3's lane. A first release run, rel22, ran out of memory
(Release 1.0 sign-off runs, section 9).

6. The resets note of release 1.6
=================================

Release 1.6 listed the case ``resets`` as failing at ``+settle_late=512`` on
seeds 1 to 8. The command, sources and log of that run were not kept. The
case was run again as the following table gives (for example ``make sim
SIM_SEED=3 SIM_ARGS='+test=resets +seed=3 +settle_late=512'``), about 4,800
runs in all, and every one ended in BENCH PASS. The bench's verdict line was
read, since the simulator exits 0 either way.

+------------------------------------------+------------------------+------------------+--------------+--------------+
| Sources and cases                        | Runner                 | Rates            | Seeds        | Passed       |
+==========================================+========================+==================+==============+==============+
| release 1.0, ECO 1, release 1.3, each    | make sim               | 0 to 4,095 (9    | 1 to 8       | 432 of 432   |
| with and without the lane's case folder  |                        | rates)           |              |              |
| and period                               |                        |                  |              |              |
+------------------------------------------+------------------------+------------------+--------------+--------------+
| the same                                 | the sign-off's bench   | the same         | 1 to 8       | 1,800 of     |
|                                          | build, four start      |                  |              | 1,800        |
|                                          | seeds                  |                  |              |              |
+------------------------------------------+------------------------+------------------+--------------+--------------+
| release 1.0                              | the sign-off's bench   | 64 to 2,048 (5   | 1 to 256     | 1,280 of     |
|                                          | build                  | rates)           |              | 1,280        |
+------------------------------------------+------------------------+------------------+--------------+--------------+
| release 1.0, every case                  | make sim               | 512              | 1 to 8       | 104 of 104   |
+------------------------------------------+------------------------+------------------+--------------+--------------+
| grade, compact outline, derivative       | make sim               | 16, 512, 1,024   | 1 to 8       | 96 of 96     |
+------------------------------------------+------------------------+------------------+--------------+--------------+

``make sim`` passes the settling model's define from the design file, as the
sign-off does, and the case's files are the same in every source copy. The
settling model makes a change late by one cycle at most, whatever the
rate, and the aligner's spare cycle and the bench's reset windows allow for
that cycle. Only a copy of the RTL without the aligner's spare cycle failed
at 512 (5 of 8 seeds, first error ``expected address word 2001, got
2000``), which does not match the note. The note is withdrawn from the
README and from Run Record: Test Closure, section 7. Gate-level runs were
not tried, because the netlists do not hold the settling model.

7. Not done, failed or unchecked
================================

- One layout was made. With every target met at the first attempt, no
  other placement of the pin buffers, no third buffer and no move of the
  coefficient macro's leaf were tried, and the levers were not weighed
  one against another.
- The pin buffers are sized from the slacks of ``func`` at the tree stage,
  because the stage defines its shift-mode scenes after the hook. The
  repair, which times both modes, added a cell to ``wd_in[38]`` after its
  one pin buffer had met the margin in ``func``.
- Two macro inputs end under the repair's margin at FF (section 4), above
  0 ps. Hold at FF is +4.9 ps against release 1.3's +8.4 ps, and the ACLK
  skew 61.2 ps against 40.7 ps.
- The RX inputs carry 296 chain cells, more than release 1.3's 166 repair
  buffers there. A chain of three cells was not tried on this layout.
- The count's rule (a buffer that drives one pin) misses release 1.3's one
  repair buffer that drives two macro pins and counts five buffers of slew
  and setup repair there (one in release 1.7). Inverter pairs used as
  delays would not be counted; neither layout has any from the repair.
- The macro inputs' slacks are taken in ``func`` at FF from the routed DEF
  and its parasitics; shift mode is covered by the sign-off's hold check,
  not per pin.
- The routed netlist is not run through the equivalence checker; the
  sign-off's ``equiv`` and ``rtl`` checks prove it. The hand-off's netlist,
  parasitics and GDS are built and checked but not committed.
- Three tree-stage runs stopped on errors of the new script before lpr-1
  (section 3).
