.. ============================================================================
.. runs.rst
.. Table of flow and sign-off runs
.. ============================================================================

======================
Kirtle-NPA Run Table
======================

1. Runs
=======

Each row is one run that decided something. Times are at SS in ``func``
with OCV and uncertainty. WNS and TNS are setup figures in ps. A dash means
that the stage did not give the figure.

+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| Run            | Commit  | Stage     | Cells           | WNS    | TNS    | Hold   | Overflow | DRC | Area um2  |
+================+=========+===========+=================+========+========+========+==========+=====+===========+
| synth-1        | b1dec75 | synthesis | 37,993          | -      | -      | -      | -        | -   | 7,700     |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| place-1        | b1dec75 | detailed  | 41,615          | -15.2  | -166.8 | -      | -        | -   | 8,539     |
|                |         | placement | (with taps and  |        |        |        |          |     |           |
|                |         |           | macros)         |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| route-1, full1 | 7852a8a | GDS,      | 41,979          | +24.9  | 0      | -24.2  | 0        | 0   | 6,508     |
|                |         | sign-off  |                 |        |        | (shift)|          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| route-2, full2 | 1dddf20 | GDS,      | 42,146          | +32.4  | 0      | +6.5   | 0        | 0   | 6,521     |
|                |         | sign-off  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| route-3, full3 | 11f4581 | GDS,      | 42,539          | +23.0  | 0      | +7.7   | 0        | 0   | 6,559     |
|                |         | sign-off  | (420 spares)    |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel1, rel3     | 78b0141,| release   | 42,539          | +23.0  | 0      | +7.7   | 0        | 0   | 6,559     |
|                | bbae371 | sign-off  | (420 spares)    |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| eco1-1, e1     | -       | ECO,      | 42,539          | +23.1  | 0      | +7.7   | 0        | 0   | 6,559     |
|                |         | sign-off  | (6 spares used) |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| eco1-2,        | d19d0f2,| ECO,      | 42,539          | +23.0  | 0      | +7.7   | 0        | 0   | 6,559     |
| eco1_full2,    | c3c5d21 | sign-off  | (8 spares used) |        |        |        |          |     |           |
| eco1_full3     |         |           |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel11          | 99beae7 | release   | 42,539          | +23.0  | 0      | +7.7   | 0        | 0   | 6,559     |
|                |         | sign-off, |                 |        |        |        |          |     |           |
|                |         | 1.0 and   |                 |        |        |        |          |     |           |
|                |         | ECO 1     |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| grade-1,       | 6d00c8f | 1.2 GHz   | 44,375          | +23.6  | 0      | +6.6   | 0        | -   | -         |
| g1200_timing1  |         | GDS,      |                 |        |        |        |          |     |           |
|                |         | timing    |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| grade-2,       | 709b452,| 1.2 GHz   | 44,411          | +26.7  | 0      | +7.4   | 0        | 0   | 6,633     |
| g1200_timing2, | 945b458 | GDS,      | (420 spares)    |        |        |        |          |     |           |
| g1200_full2    |         | sign-off  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel12, rel13   | 8683ac9,| release   | 44,411          | +26.7  | 0      | +7.4   | 0        | 0   | 6,633     |
|                | dfe31b7 | sign-off, | (grade)         |        |        |        |          |     |           |
|                |         | 1.0, ECO 1|                 |        |        |        |          |     |           |
|                |         | and grade |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| lp-a1, lp-t,   | -       | low-power | 44,375 to       | -      | -      | -      | 0        | 0   | -         |
| lp-ts, lp-r    |         | GDS,      | 44,629          |        |        |        |          |     |           |
|                |         | power     |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| lp_full2       | 2ba5b40 | low-power | 44,622          | +19.2  | 0      | +7.6   | 0        | 0   | 6,545     |
|                |         | sign-off  | (420 spares)    |        |        |        |          |     |           |
|                |         | (failed)  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| lp-g,          | b7986a6 | low-power | 42,802          | +19.5  | 0      | +8.4   | 0        | 0   | 6,352     |
| lp_full3       |         | GDS,      | (420 spares)    |        |        |        |          |     |           |
|                |         | sign-off  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel14, rel15   | 106fa4c,| release   | 42,802          | +19.5  | 0      | +8.4   | 0        | 0   | 6,352     |
|                | 8c6992a | sign-off, | (low-power)     |        |        |        |          |     |           |
|                |         | 1.0, ECO  |                 |        |        |        |          |     |           |
|                |         | 1, grade; |                 |        |        |        |          |     |           |
|                |         | low-power |                 |        |        |        |          |     |           |
|                |         | (failed)  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel17          | -       | release   | 42,802          | +19.5  | 0      | +8.4   | 0        | 0   | 6,352     |
|                |         | sign-off, | (low-power)     |        |        |        |          |     |           |
|                |         | 13 bench  |                 |        |        |        |          |     |           |
|                |         | runs      |                 |        |        |        |          |     |           |
|                |         | (failed)  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel18          | 3e0211a | release   | 42,802          | +19.5  | 0      | +8.4   | 0        | 0   | 6,352     |
|                |         | sign-off, | (low-power)     |        |        |        |          |     |           |
|                |         | 1.0, ECO  |                 |        |        |        |          |     |           |
|                |         | 1, grade, |                 |        |        |        |          |     |           |
|                |         | low-power |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| cp1 to cp11    | 8c30b13,| GDS       | 41,117 to       | +12.0  | 0      | -      | 0        | 0   | 6,275 to  |
|                | 6ab43e4 | (compact  | 42,167          | to     |        |        |          |     | 6,372     |
|                |         | outline)  |                 | +12.8  |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| cp7_full       | 8c30b13 | sign-off  | 41,117          | +17.9  | 0      | +7.4   | 0        | 0   | 6,269     |
|                |         | (compact) |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| cp11_full      | 6ab43e4 | sign-off  | 41,148          | +18.4  | 0      | +6.6   | 0        | 0   | 6,262     |
|                |         | (compact) |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel19          | 90ee8b3 | release   | 41,148          | +18.4  | 0      | +6.6   | 0        | 0   | 6,262     |
|                |         | sign-off, | (compact)       |        |        |        |          |     |           |
|                |         | 1.0, ECO  |                 |        |        |        |          |     |           |
|                |         | 1, grade, |                 |        |        |        |          |     |           |
|                |         | 1.3,      |                 |        |        |        |          |     |           |
|                |         | compact   |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| stamp1 to      | 6c67a76 | GDS       | -               | -      | -      | -      | -        | -   | -         |
| stamp3         |         | (compact, |                 |        |        |        |          |     |           |
|                |         | stamps)   |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rf1, rf2a,     | 14e652d | GDS       | -               | -      | -      | -      | 0        | 713 |  -        |
| rf2b, rf2-1 to |         | (register |                 |        |        |        |          | to 0|           |
| rf2-4          |         | file)     |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rf3, rf_full1  | 14e652d | GDS,      | 39,751          | +19.4  | 0      | +4.9   | 1        | 0   | 6,277     |
|                |         | sign-off  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rf4, rfC_power | -       | GDS,      | -               | +12.0  | -      | -      | 0        | 0   | -         |
|                |         | power     |                 | (flow) |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rf5, rfD_power,| bf3f456 | GDS,      | 39,872          | +20.8  | 0      | +6.9   | 0        | 0   | 6,285     |
| rf_full2       |         | sign-off  |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel20          | aebb5ea | release   | 39,872          | +20.8  | 0      | +6.9   | 0        | 0   | 6,285     |
|                |         | sign-off, | (register       |        |        |        |          |     |           |
|                |         | 1.0 to    | file)           |        |        |        |          |     |           |
|                |         | 1.4,      |                 |        |        |        |          |     |           |
|                |         | register  |                 |        |        |        |          |     |           |
|                |         | file      |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel21          | 8093eda | release   | 39,872          | +20.8  | 0      | +6.9   | 0        | 0   | 6,285     |
|                |         | sign-off, | (register       |        |        |        |          |     |           |
|                |         | all six   | file)           |        |        |        |          |     |           |
|                |         | layouts,  |                 |        |        |        |          |     |           |
|                |         | test      |                 |        |        |        |          |     |           |
|                |         | closure   |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| lpr-1,         | ad2e00e | GDS,      | 39,533          | +19.7  | 0      | +4.9   | 0        | 0   | 6,274     |
| lpr_full2      |         | sign-off  | (release 1.7)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel22          | edcac69 | release   | -               | -      | -      | -      | -        | -   | -         |
|                |         | sign-off, |                 |        |        |        |          |     |           |
|                |         | seven     |                 |        |        |        |          |     |           |
|                |         | lanes     |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel23          | 0582bd7 | release   | 39,533          | +19.7  | 0      | +4.9   | 0        | 0   | 6,274     |
|                |         | sign-off, | (release 1.7)   |        |        |        |          |     |           |
|                |         | seven     |                 |        |        |        |          |     |           |
|                |         | lanes     |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-rel,       | 1b92887 | GDS,      | 42,893          | +24.4  | 0      | +6.1   | 0        | -   | 6,616     |
| rec18b         |         | record    | (release 1.0)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-grade,     | 1b92887 | GDS,      | 44,668          | +27.7  | 0      | +1.1   | 0        | -   | 6,721     |
| rec18b         |         | record    | (release 1.2)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-lp,        | 1b92887 | GDS,      | 40,203          | +18.8  | 0      | +4.5   | 0        | -   | 6,412     |
| rec18b         |         | record    | (release 1.3)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-cp,        | 1b92887 | GDS,      | 39,020          | +19.8  | 0      | +7.4   | 0        | -   | 6,312     |
| rec18b         |         | record    | (release 1.4)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-rf,        | 1b92887 | GDS,      | 39,463          | +18.6  | 0      | +0.2   | 0        | -   | 6,358     |
| rec18b         |         | record    | (release 1.5)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r18-lpr,       | 1b92887 | GDS,      | 39,096          | +20.1  | 0      | +6.1   | 0        | -   | 6,330     |
| rec18b         |         | record    | (release 1.7)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel24, rel25   | 90eede4,| release   | -               | -      | -      | -      | -        | -   | -         |
|                | 3597bf9 | sign-off, |                 |        |        |        |          |     |           |
|                |         | stopped   |                 |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel26          | e307c64 | release   | 42,893          | +24.4  | 0      | +6.1   | 0        | 0   | 6,616     |
|                |         | sign-off, | (release 1.0;   |        |        |        |          |     |           |
|                |         | six lanes | five lanes      |        |        |        |          |     |           |
|                |         |           | passed)         |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-rel,       | c2fe679 | GDS,      | 43,179          | +29.7  | 0      | +7.4   | 0        | -   | 6,578     |
| rec19          |         | record    | (release 1.0)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-eco,       | c2fe679 | GDS,      | 42,946          | +26.4  | 0      | +5.7   | 0        | -   | 6,577     |
| rec19          |         | record    | (release 1.1)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-grade,     | c2fe679 | GDS,      | 44,768          | +20.3  | 0      | +7.5   | 0        | -   | 6,694     |
| rec19          |         | record    | (release 1.2)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-lp,        | c2fe679 | GDS,      | 40,060          | +20.7  | 0      | +6.9   | 0        | -   | 6,359     |
| rec19          |         | record    | (release 1.3)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-cp,        | c2fe679 | GDS,      | 39,077          | +17.3  | 0      | +5.3   | 0        | -   | 6,269     |
| rec19          |         | record    | (release 1.4)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-rf,        | c2fe679 | GDS,      | 39,556          | +21.6  | 0      | +5.1   | 0        | -   | 6,316     |
| rec19          |         | record    | (release 1.5)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| r19-lpr,       | c2fe679 | GDS,      | 39,221          | +19.1  | 0      | +7.3   | 0        | -   | 6,285     |
| rec19          |         | record    | (release 1.7)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rftryA to C    | c2fe679 | tree,     | 39,556          | -      | -      | -      | -        | -   | -         |
|                |         | power     | (release 1.5)   |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+
| rel27          | 102dd8f | release   | 43,179          | +29.7  | 0      | +7.4   | 0        | 0   | 6,578     |
|                |         | sign-off, | (release 1.0;   |        |        |        |          |     |           |
|                |         | seven     | seven lanes     |        |        |        |          |     |           |
|                |         | lanes     | passed)         |        |        |        |          |     |           |
+----------------+---------+-----------+-----------------+--------+--------+--------+----------+-----+-----------+

2. Records
==========

The records of the runs are the following files in this folder:
``synth-1.rst``, ``place-1.rst``, ``route-1.rst``, ``route-2.rst``,
``route-3.rst``, ``release-1.rst``, ``eco-1.rst``, ``grade-1.rst``
(the 1.2 GHz grade), ``power-1.rst`` (the low-power build) and
``compact-1.rst`` (the compact outline), ``regfile-1.rst`` (the
register-file derivative), ``closure-1.rst`` (the test closure) and
``hold-1.rst`` (the hold recovery of the low-power build) and ``tx-1.rst``
(the TX framing and default writes of release 1.8) and ``tx-2.rst`` (the
set start under read load of release 1.8). The r19 runs are the final
layouts of the set start's RTL, made beside the checkout in a clone, rec19
their record runs, rftryA to rftryC three trees of the register-file
derivative measured by the power check alone (``tx-2.rst``, section 3), and
rel27 passed all seven release runs (Release 1.0 sign-off runs, section 11);
its row gives release 1.0's figures. r19 rows count standard cells without
taps and fill. The r18 runs are
release 1.8's final layouts, made beside the checkout in a clone, and rec18b
their record runs (``--only`` bench, size, placement, routing, power, slack, sdc,
constrained and exceptions, ``--record``), whose DRC is the release run's.
Earlier layouts of release 1.8's RTL on the way to 1b92887 were judged by the
own checks alone (``tx-1.rst``, section 5), and record runs rec18 on those of
625a6a2 were renewed by rec18b. rel24 and rel25 were stopped when planted
faults' patches did not apply cleanly to the new RTL, and rel26 passed five
of the six release runs (Release 1.0 sign-off runs, section 10); its row
gives release 1.0's figures.
fn18 ran the function checks (lock, design, bench, coverage, mutants) of
release 1.0 on 50d51ce: 30 of 30 mutants and 19 of 20 control mutants were
caught, the survivor being the start guard's flop. lpr-1 was the
only layout of release 1.7, and lpr_full2 its record run; lpr_full1 was
stopped at its start to run again with ``--record``. rel22 ran out of
memory with six sign-off runs at once and was stopped; rel23 passed all
seven release runs with four at a time (Release 1.0 sign-off runs,
section 9), and its row gives release 1.7's figures. stamp1 to stamp3 rebuilt copies of the compact
outline's working folder to show release 1.4's stamp fault and its fix
(``regfile-1.rst``, section 1); their DEFs are given there. rf1 to rf2-4
were made from uncommitted states on the way to 14e652d and judged by the
router's faults alone (713, 585, 494, 310, 0, 92 and 0); rf4, from an
uncommitted state, is rf3 with leaf clusters of at most 24 sinks, judged by
its power (rfC_power, ``--only power``). rf_full1 passed and its layout missed the
power target by 0.002 mW; rf_full2 passed and wrote the derivative's rows;
rel20 passed all six release runs (Release 1.0 sign-off runs, section 7). rel21 repeated them with release 1.6's checks on the same six layouts
(section 8 of the same record); its row gives the derivative's figures.
The overflow of rf3 is one track over the adjusted capacity of one gcell
edge, within its free tracks. The compact outline's layouts cp1
to cp11 were made from uncommitted states on the way to 8c30b13 and
6ab43e4, and their WNS is the flow's after the threshold swaps (``compact-1.rst``,
section 4; cp8's -42.0 ps is left out of the range). cp7_full failed its
static drop and cp11_full passed; rel19 passed all five release runs
(Release 1.0 sign-off runs, section 6). The
low-power build's runs lp-a1 to lp-r were made from uncommitted states of
the build on the way to 70edfcc and judged by their power over the sample
phase (``power-1.rst``, section 2); lp_full2 failed its RTL and faults
checks and lp_full3 passed. rel14 passed release 1.0, ECO 1 and the grade
and failed the low-power build's D3 fault; rel15 ran the low-power lane
again at 8c6992a and ran out of disk in its faults check. rel17 failed the
design check on a thirteenth bench run (the sign-off allows twelve) and was
stopped; rel18 passed all four release runs (Release 1.0 sign-off runs,
section 5). The grade's rows are timed at 833 ps. Run grade-1
was judged by the timing checks alone (its LEF differed from release 1.0's),
and g1200_full2 ran in a clean clone of 945b458, whose layout is
byte-identical to grade-2's. rel12 failed the grade's faults check through
a make-flags fault of the set-up (``release-1.rst``, section 4); rel13
passed all three release runs. Run eco1-1 was
made by the ECO stage before its update buffers were added and was never
committed; its sign-off run e1 failed on slew (``eco-1.rst``). Area is
that of cells and macros in the synthesis and placement rows, and of the
standard cells alone, without fill, taps and decaps, in the sign-off rows.
Run full1 judged a layout made by the stages of 7852a8a before their
shift-mode repair was added, so its commit gives the scripts only in part.
