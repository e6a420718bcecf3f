.. ============================================================================
.. regfile-1.rst
.. Register-file derivative at 1.1 GHz, release 1.5
.. ============================================================================

================================================
Run Record: Register-File Derivative at 1.1 GHz
================================================

1. Release 1.4's stamp fault
============================

A stage stamp holds the md5 of its scripts, its part of the settings and
the stamp before it. The settings are cut into parts by their ruled
titles, and the line that did so took the first comment after a section's
closing rule for a new title. Every line after it fell out of the stamp:
the floorplan's utilization, aspect and margins, the routing layers, and in
the compact outline its core size and its grid mesh. When the mesh moved
from cp7's centred pairs to the release's, the grid stage's stamp stayed as
it was, and the working folder was rebuilt from the tree stage on.

The fault was shown on a copy of the compact outline's working folder
(routed DEF md5 bec76d4c). Its settings were set back to commit 8c30b13
(cp7: centred mesh, three BUFx2 on each RX input), the layout was built,
and the settings were set forward again, as in release 1.4's session:

+---------------------------------+-----------------------------+----------------------+
| Step                            | Stages rerun                | Routed DEF (md5)     |
+=================================+=============================+======================+
| Rebuilt from the grid stage, no | grid to final               | bec76d4c             |
| change (stamp1)                 |                             |                      |
+---------------------------------+-----------------------------+----------------------+
| cp7's settings (stamp2)         | all                         | 9890b5ca             |
+---------------------------------+-----------------------------+----------------------+
| Back to cp11's, old parser      | tree to final               | a86872e6             |
| (stamp2)                        |                             |                      |
+---------------------------------+-----------------------------+----------------------+
| Back to cp11's, new parser      | grid to final               | bec76d4c             |
| (stamp3)                        |                             |                      |
+---------------------------------+-----------------------------+----------------------+

The parser is now ``scripts/config_section.awk``, which opens a section
only at a title between two rules. ``make config-sections``, a CI step,
fails on a setting outside the stamped sections; it failed on a copy with
a section titled ``Clock tree`` and on a setting before the first title.
Releases 1.0 to 1.4 were rebuilt with the new stamps (every stage reran)
and kept their routed DEFs: 719ce8e0, f142ee2a, f7bc991a, 40841ed1 and
bec76d4c.

2. Floorplan
============

The derivative takes release 1.0's core (141.318 um by 108.810 um). Its
cells come to 5,918.0 um2 at the size of their scan twins and its macros to
2,528.1 um2, so it starts at 54.9% and passes the release's floorplan check
at 54% (``check_floorplan: passed``, 56.3% on the placed layout). The band
is 33.60 um tall, with 18.59 um channels between pin edges at release 1.0's
places. The flow's log gives the fences at release 1.0's boxes::

    [INFO FLW-0922] rx_lane_0: 604 cells, 150.5 um2, 2.16 to 22.14 um in x, 73.71 to 88.83 um in y.
    [INFO FLW-0922] rx_lane_c: 315 cells, 53.8 um2, 2.16 to 22.14 um in x, 68.31 to 73.71 um in y.
    [INFO FLW-0922] rx_lane_1: 608 cells, 150.8 um2, 2.16 to 22.14 um in x, 53.19 to 68.31 um in y.
    [INFO FLW-0922] tx: 1126 cells, 204.6 um2, 123.50 to 143.48 um in x, 81.27 to 102.06 um in y.

Every one of the 116 signal pins stands at release 1.0's position on the
placed layout (``make regfile-pin-positions``), and the LEF abstract and pin
file of the routed layout equal release 1.0's. The spare groups' rows stand
15.04 um apart (43.2 um to 103.4 um), against 16.16 um in release 1.0.

3. Layouts
==========

rf1 had every macro at release 1.0's x place. The router left 713 faults
after five rounds, all on M4 at the pins of covariance macros 3 and 7 and
the coefficient macro (314 at x 64.5 um, 381 at x 135.2 um)::

    [WARNING DRT-9910] 713 violations are left after 5 rounds; this layout does not close.
    ('Short', 'net:_08423_ net:VDD', '64.4700', '10.2720', '64.4890', '10.2960', 'M4')

The signal wires reached into the macro, where the 128x64 file's supply
stripes start 48 nm from its pin edge (the 64x64 file's start at 96 nm, so
release 1.0 routed clean at the same places). The access depends on where
the tracks cross the pin, so the three west-facing macros were moved by
sites (``MACRO_SHIFT_SITES``). The first try (rf2a, rf2b) moved only the
coefficient macro, because the instance patterns lost their backslashes
in the settings' list, and still left 585 and 494 faults. With the
patterns braced, moves of -1 to -4 sites left 310, 0, 92 and 0 faults, and
-2 sites (0.108 um) was taken.

rf3 (commit 14e652d) routed clean, with one gcell edge on M6 one track
above its adjusted capacity at global route, at the top of macro 3's pin
column (64.41 um, 32.49 um), where the tracks are free. Its tree-stage
repair closed at +17.97 ps setup and +10.03 ps hold. Its whole sign-off
(run rf_full1, ``--record``) passed, with the standard cells at 20.800 mW
against release 1.3's 20.798 mW (rel19), 0.002 mW over the target.

The power breakdown by unit put the difference in the clock group
(3.850 mW against 3.642 mW): the gate copies' leaves in the target
adaptation and the solver and the covariance leaves. The aclk tree had 222
leaf buffers, most of them BUFx12f driving 35 sinks on average and up to
64, where release 1.3's 331 leaves were mostly BUFx4f driving 20. rf4 set
the leaf clusters to at most 24 sinks (``-sink_clustering_size 24``, the
size of the gate copies' groups): 313 leaves, ACLK skew 34.2 ps, RX over
all lanes 17.1 ps, and 20.718 mW (run rfC_power). Its hold repair put in
890 buffers, 332 on macro inputs, as the smaller leaves moved the macros'
clock arrivals. rf5 added the hold repair's option that leaves alone the
inputs that meet its margin (section 4): 466 hold buffers, 195 on macro
inputs, and 20.691 mW (run rfD_power). rf5 is the derivative's layout
(routed DEF md5 a44d1a73). Its global route ends with no overflow, and the
router with no fault.

The congestion map of rf5 at global route
(``doc/images/kirtle_npa_regfile_congestion.png``) was read for the band,
the last channel's mouth and the accumulator's return path. The hottest
area is the band's top over the middle pairs (macros 2 to 5), where the
accumulator's sums come back into the band. The last channel's mouth,
under the lowered coefficient macro, and the 9.6 um gap between the last
macro and the coefficient macro are no busier than the rows above the
band.

4. Hold repair on the macro inputs
==================================

The macro inputs were traced one at a time on rf3, in the tree stage's own
view (a copy of its database, fast scene, placement parasitics, the stage's
SDC) and in the sign-off's view (FF, routed netlist and extracted
parasitics). Both views agree before the repair: the clock reaches the
macro 4 to 5 ps earlier at sign-off and the data 4 to 9 ps earlier, so the
slacks match within 5 ps, and the hold time (a flat 50 ps), the 10 ps
uncertainty, the derate and the reconvergence credit are the same. The
two corners in one session, the macro Liberty read twice, the shift mode
and the placement estimate were ruled out one by one.

The cause is the repair's own choice of inputs and places:

- It also pads inputs that already meet its 10 ps margin. Its first pass
  buffered 56 macro inputs whose slack before the repair was 4 ps to
  24 ps (``g_macro[3]/wdata_in[60]``: +14.2 ps to +39.5 ps with two
  BUFx2). 93 inputs that met got buffers.
- On an input that misses, its first buffer goes next to the driver, where
  it mostly takes the macro pin's wire off the driver and gains 2 to 6 ps.
  A second and third follow, and each of those gains 12 to 18 ps. One
  BUFx2 beside the macro pin gains 7.5 to 12.5 ps.

+------------------------+---------------+----------------+--------------+-------------------+
| Input                  | Before repair | One BUFx2 at   | One BUFx2 at | Flow's repair     |
|                        |               | the driver     | the pin      |                   |
+========================+===============+================+==============+===================+
| coefficient wdata[46]  | +3.98 ps      | +5.84 ps       | +16.51 ps    | 3 BUFx2, +38.70 ps|
+------------------------+---------------+----------------+--------------+-------------------+
| coefficient wdata[61]  | -0.81 ps      | +2.47 ps       | +6.53 ps     | 2 cells, +25.7 ps |
+------------------------+---------------+----------------+--------------+-------------------+
| covariance 3 wdata[14] | +9.13 ps      | +14.67 ps      | +16.89 ps    | 2 BUFx2, +27.68 ps|
+------------------------+---------------+----------------+--------------+-------------------+

Over the 71 inputs that missed 10 ps, the repair added 2.56 cells each
(about 33 ps) where about 20 ps was missing. With its option for missed
ends only, the inputs that met and got buffers fell from 93 to 1, which
rf5 takes. The overshoot on the missing inputs stays (2.5 cells each), since
the option does not change where the first buffer goes.

5. Sign-off
===========

Run rf_full2, the whole sign-off of rf5 in the project folder with
``--record`` (commit bf3f456), ended in SIGNOFF PASS and wrote the
derivative's 16 rows of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 328 s
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1241 s
    PASS  faults       24 of 24 items passed, 2316 s
            note: 6 faults are planted only at a release
    figures: ... die_area_um2=16476 core_area_um2=15377 cell_area_um2=6285.2 wire_length_um=2.5929e+05 power_mw=88.737 period_ns=0.909 setup_slack_ns=0.020809 hold_slack_ns=0.006936 ...
    SIGNOFF PASS kirtle_npa_regfile: 30 passed; not applicable: frozen, antenna, levels, record

Setup is +20.8 ps at SS and hold +6.9 ps at FF, in both modes. The drop is
1.32% on VDD and 1.50% on VSS with 1.5 mW in each of the nine macros. The
coverage is 99.0% of lines and 98.8% of branches, and the mutants 93.3%
over all modules and 100% in control logic. rf3's sign-off (rf_full1, the
layout before rf4's changes) had passed as well, at +19.4 ps and +4.9 ps.

Release run rel20 (``make signoff`` from a clean clone of commit aebb5ea
beside the checkout) built rf5 again to the same DEF (a44d1a73) and signed
it off as a release beside releases 1.0 to 1.4, with all 22 of its own-check
steps passing::

    PASS  faults       30 of 30 items passed, 2838 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kirtle_npa_regfile: 31 passed; not applicable: frozen, antenna, levels
    power_compare: standard cells 20.691 mW, no higher than 20.798 mW

The power over both spans was measured on rf5 and on release 1.3's layout
by the sign-off's power check (``--only power``). Release 1.3's two runs
(regfile_base_window, regfile_base_run) ran through ``make
regfile-power-spans``; that target then failed on the derivative, whose
macro the release's configurations do not declare, and the derivative's two
runs (regfile_window, regfile_run) were made by hand with the commands that
the corrected target now runs, the whole run through
``signoff/kirtle_npa_regfile_run.toml``.

+------------------------------+--------------------+--------------------+
| Standard cells, TT           | Release 1.3        | Release 1.5 (rf5)  |
+==============================+====================+====================+
| Sample phase (60.1 ns to     | 20.798 mW          | 20.691 mW          |
| 11,472.8 ns)                 |                    |                    |
+------------------------------+--------------------+--------------------+
| Whole workload run           | 19.693 mW          | 19.613 mW          |
| (13,296.4 ns)                |                    |                    |
+------------------------------+--------------------+--------------------+

The three release-only faults of the derivative were planted by hand on a
copy before the release run: the channel 45 sites narrower failed the
floorplan check (``FAIL: channel of pair 1 is 15.99 um, it needs
16.16 um``), the swapped pins failed the position comparison
(``pin_order_compare: FAIL, 2 differences``), and the lane stack one row
up failed it on 78 pins (``FAIL: pin rx1_data[0] at (0.150, 53.676) um,
the base has (0.150, 53.436) um``). Beside these, the lockstep bench
failed the coefficient wrapper that reads on a write access (9,110
misses) and a covariance wrapper with address bit 6 taken from bit 5, the
equivalence of the RTL failed on three changed copies outside the wrappers,
and the position comparison failed on the compact outline's pin file.

6. Before and after
===================

The following table compares the derivative with release 1.3. Sign-off
figures are from rf_full2 and rel19, clock and layout figures from the
project's own checks of each layout.

+--------------------------------+--------------------+--------------------+
| Figure                         | Release 1.3        | Release 1.5 (rf5)  |
+================================+====================+====================+
| Die, core                      | 16,476 um2,        | 16,476 um2,        |
|                                | 15,377 um2         | 15,377 um2         |
+--------------------------------+--------------------+--------------------+
| Macros                         | 8 x 64x64 file,    | 9 x 128x64 file,   |
|                                | 1 x 128x64 RAM     | 2,528 um2          |
|                                | (2,234 um2)        |                    |
+--------------------------------+--------------------+--------------------+
| Starting, routed utilization   | 53.0%, 56.2%       | 54.9%, 57.7%       |
+--------------------------------+--------------------+--------------------+
| Setup at SS, hold at FF        | +19.5 ps, +8.4 ps  | +20.8 ps, +6.9 ps  |
+--------------------------------+--------------------+--------------------+
| Standard cells, sample phase   | 20.798 mW          | 20.691 mW          |
+--------------------------------+--------------------+--------------------+
| Clock, sequential,             | 3.642, 10.403,     | 3.746, 10.383,     |
| combinational, leakage groups  | 6.753, 1.213 mW    | 6.562, 1.216 mW    |
+--------------------------------+--------------------+--------------------+
| Macros, sample phase           | 64.56 mW           | 68.05 mW           |
| (estimate)                     |                    |                    |
+--------------------------------+--------------------+--------------------+
| Cell area (sign-off), SLVT     | 6,352.1 um2, 6.2%  | 6,285.2 um2, 7.5%  |
+--------------------------------+--------------------+--------------------+
| Wire length, wire capacitance  | 259,189 um,        | 259,289 um,        |
|                                | 44.7 pF            | 40.8 pF            |
+--------------------------------+--------------------+--------------------+
| Hold buffers: all, macro       | 1,497, 1,009, 107  | 466, 195, 79       |
| inputs, scan paths             |                    | (and 296 RX delay  |
|                                |                    | cells)             |
+--------------------------------+--------------------+--------------------+
| ACLK skew, RX over all lanes   | 40.7 ps, 49.1 ps   | 34.5 ps, 17.1 ps   |
+--------------------------------+--------------------+--------------------+
| Static drop, worst rail        | 1.62%              | 1.50%              |
+--------------------------------+--------------------+--------------------+
| Hand-off model, worst boundary | 8.3 ps             | 2.4 ps             |
| difference                     |                    |                    |
+--------------------------------+--------------------+--------------------+

The standard cells fell by 0.11 mW. The combinational group fell by
0.19 mW with 1,031 fewer hold buffers, and the clock group rose by
0.10 mW, which was not itemized against release 1.3's tree. The macros'
estimate rose by 3.5 mW, with the coefficient macro now a two-port file
with two clock pins.

7. Not done, failed or unchecked
================================

- rf1 (713 router faults) and rf2a, rf2b (patterns that matched one macro)
  failed; rf3 passed its sign-off but missed the power target by 0.002 mW
  and was replaced. None of them was kept.
- The global route of rf3 ended with one gcell edge one track above its
  adjusted capacity on M6 (at the top of macro 3's pin column), within its
  free tracks; rf5's has none. It was not traced further.
- The repair still puts its first buffer at the driver of a macro input
  that misses, so those inputs end near 23 ps against the 10 ps aim. A
  buffer placed beside the pin before the repair was not tried.
- Mutant 22 of the sign-off's draw (the read enable of covariance macro 6
  stuck at 1) survives: the accumulator registers its read word every
  cycle and uses it only after a real read, so no output changes. The
  lockstep bench fails the same change in the wrapper, but the sign-off
  draws it inside the top, where that bench does not run.
- The lockstep bench cannot see a remap of address bit 6 applied alike to
  both ports, nor which clock leaf the pins share. The tree stage hangs both
  clock pins of a macro on one leaf by construction, and no check reads it.
- The routed netlist was not run through the equivalence checker; the
  sign-off's equiv and rtl checks cover it.
- The hand-off's netlist, parasitics and GDS are built and checked but not
  committed, as for the earlier releases.
