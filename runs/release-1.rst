.. ============================================================================
.. release-1.rst
.. Release sign-off runs of release 1.0
.. ============================================================================

==============================
Release 1.0 sign-off runs
==============================

1. Runs
=======

Release 1.0 is the layout of run route-3. ``make signoff`` builds it from the
RTL, builds and checks the hand-off views, runs the sign-off command with
``--release`` (every check, the three release faults included, nothing
open, figures compared with ``runs/signoff.csv``) and then the project's own
checks. The runs are given in the following table.

+-------+---------+------------------+------------+----------------------------------------+
| Run   | Commit  | Where            | Duration   | Verdict                                |
+=======+=========+==================+============+========================================+
| rel1  | 78b0141 | working tree,    | 36 min 48 s| SIGNOFF PASS, 31 passed (frozen,       |
|       |         | layout built     | (sign-off  | antenna, levels N/A); own checks pass  |
|       |         | before           | 1,961 s)   |                                        |
+-------+---------+------------------+------------+----------------------------------------+
| rel2  | 2137b71 | clean clone      | 36 min 41 s| SIGNOFF FAIL: faults 27 of 31; own     |
|       |         |                  | (sign-off  | checks pass                            |
|       |         |                  | 1,814 s)   |                                        |
+-------+---------+------------------+------------+----------------------------------------+
| rel3  | bbae371 | clean clone      | 39 min 54 s| SIGNOFF PASS, 31 passed (lock,         |
|       |         |                  | (sign-off  | frozen, antenna, levels N/A); own      |
|       |         |                  | 2,017 s)   | checks pass                            |
+-------+---------+------------------+------------+----------------------------------------+

Run rel2 failed four faults with "the command fails without the fault".
The floorplan, placement and scan-shift faults damage copies of the placed
DEF and netlist, which ``make signoff`` did not build; in the working tree
of rel1 they were left from CI. ``make signoff`` now builds them first
(commit bbae371), and rel3 repeated the release from a clean clone of that
commit. The lock check is not applicable in a clone outside the project's
folder, where the locked copy cannot be reached; it passed in rel1.

2. Figures
==========

The following table compares the figures of the release runs with
``runs/signoff.csv``, which run full3 wrote.

+---------------------------+-------------+-------------+-------------+
| Figure                    | Recorded    | rel1        | rel3        |
+===========================+=============+=============+=============+
| Setup slack               | +23.0 ps    | +23.0 ps    | +23.0 ps    |
+---------------------------+-------------+-------------+-------------+
| Hold slack                | +7.7 ps     | +7.7 ps     | +7.7 ps     |
+---------------------------+-------------+-------------+-------------+
| Power, TT workload        | 87.80 mW    | 87.80 mW    | 87.80 mW    |
+---------------------------+-------------+-------------+-------------+
| Cell area                 | 6,558.97 um2| 6,558.97 um2| 6,558.97 um2|
+---------------------------+-------------+-------------+-------------+
| Die area                  | 16,476 um2  | 16,476 um2  | 16,476 um2  |
+---------------------------+-------------+-------------+-------------+
| Wire length               | 263,196 um  | 263,196 um  | 263,196 um  |
+---------------------------+-------------+-------------+-------------+
| Synthesized cells         | 37,143      | 37,143      | 37,143      |
+---------------------------+-------------+-------------+-------------+
| Timed endpoints           | 42,082      | 42,082      | 42,082      |
+---------------------------+-------------+-------------+-------------+
| Solve cycles, shortfall   | 3,782, 0    | 3,782, 0    | 3,782, 0    |
+---------------------------+-------------+-------------+-------------+
| Exceptions, multicycles   | 13, 1       | 13, 1       | 13, 1       |
+---------------------------+-------------+-------------+-------------+

Every figure of both runs equals the record, so the layout rebuilt from a
clean clone is the one that full3 judged. The sign-off's record check
passed 18 of 18 items in both runs, and its faults check 31 of 31. rel3's
own checks gave the same clock report verdict, SLVT share (6.1% of 42,119
cells) and utilization (57.6%) as rel1.

The own checks of rel1 gave the figures of the README (clock report,
four-state runs and the scan shift of all eight chains of the routed
netlist), and in both runs the boundary comparison of the hand-off model
stayed within 5.8 ps.

3. Not checked
==============

The sign-off DRC read 36 of the 180 windows of the die. The RTL check rests
80 compare points of the product array on random cycles. The macros'
typical-only views make every SS and FF figure that touches a macro an
estimate.

4. Release 1.2
==============

``make signoff`` now signs off release 1.0 with ECO 1 and the 1.2 GHz
grade as two lanes at once. Run rel12, from a clean clone of commit
8683ac9, took 71 minutes. Release 1.0 ended in SIGNOFF PASS (30 passed,
31 of 31 faults, record 18 of 18) and ECO 1 in SIGNOFF PASS (31 passed, 7
of 7 faults, record 18 of 18), and every own check of both layouts passed.
The routed DEFs of release 1.0, ECO 1 and the grade were byte-identical to
those of the earlier builds (release 1.0 and ECO 1 against a clean clone of
c1682a1, the grade against g1200_full2's).

The grade's release run failed its faults check, and only that:

::

    FAIL  faults       8 of 17 items passed, 2513 s
            error grade_clock_lane_flop: the command fails without the fault: make[4]: ...
            fail grade_floorplan_tx_pin_west: the command exited with 0 and did not print ...
            error grade_handoff_short_latency: ... build/grade1200/grade1200/handoff/sdc_check/...
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL kirtle_npa_1200 (not signed off): 29 passed; failed: faults

Called through make, the sign-off inherited the grade's inner
``BUILD=build/grade1200`` in ``MAKEFLAGS``, so every fault whose command
runs ``make grade-NAME`` built and checked ``build/grade1200/grade1200``.
The record run g1200_full2 had called the sign-off directly and did not
meet it. Commit dfe31b7 runs the release sign-offs with the make flags
unset, and run rel13 repeats ``make signoff`` from a clean clone of it.
Run rel13 took 70 minutes and passed every step of both lanes (27 and 14):
release 1.0 SIGNOFF PASS (30 passed, 31 of 31 faults, record 18 of 18),
ECO 1 SIGNOFF PASS (31 passed, 7 of 7 faults, record 18 of 18) and the
grade SIGNOFF PASS (30 passed, 17 of 17 faults, record 18 of 18), with the
own checks of all three layouts.


5. Release 1.3
==============

``make signoff`` now runs the low-power build as a third lane beside
release 1.0 with ECO 1 and the grade. Run rel14, from a clean clone of
commit 106fa4c placed beside the project's checkout, so that the lock check
applied, took 96 minutes. Release 1.0 (SIGNOFF PASS, 31 passed, 31 of 31
faults, record 18 of 18), ECO 1 (SIGNOFF PASS, 32 passed, 7 of 7, 18 of 18)
and the grade (SIGNOFF PASS, 31 passed, 17 of 17, 18 of 18) passed, with
every own check of their layouts (27 and 14 steps). Their routed DEFs and
netlists were byte-identical to the earlier builds' (release 1.0 md5
719ce8e0, ECO 1 f142ee2a, grade f7bc991a), and so was the low-power
build's (40841ed1, as in lp_full3).

The low-power build's release run failed one planted fault, and only that::

    ERROR faults       24 of 25 items passed, 607 s
            error lp_d3_chain_ends_on_lane: the fault's build failed, which is no catch (...): [ERROR FLW-0973] Power recovery left setup WNS at 8.1 ps, below 12.0 ps.
    SIGNOFF FAIL kirtle_npa_lp (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The D3 fault rebuilds the layout with damaged chains, and in that layout
the power recovery could not hold its floor and stopped the flow, so the
fault's build failed before its crossings check could catch it. Commit
8c6992a makes the step take back all of its swaps in that case, with a
warning; the build's own layout reaches the floor and rebuilds
byte-identical. Every other check of that run and all 15 other steps of
the lane passed.

Run rel15, from a clean clone of 8c6992a beside the checkout, ran the
low-power lane again (its 16 steps after ``make eco-src lp-src``, 37
minutes for the release run), and the routed DEF was again 40841ed1. Every
check of the build's release run passed but the faults check, which ran out
of disk while it copied the project for a fault, beside the other clean
clones and CI builds on the machine::

    error lp_entry_fill_term: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL kirtle_npa_lp (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The other 15 steps of the lane passed. The old build folders were removed,
and the faults were run alone in the same clone (run rel15_faults, without
``--release``, which a run of some checks cannot take, so the three
release-only faults were not planted): 22 of 22 caught (SIGNOFF PARTIAL, faults only). The D3 fault was then
planted by hand in a clean clone of 8c6992a. Its layout was built, with the
power recovery taking back all its swaps::

    [WARNING FLW-0973] Power recovery left setup WNS at 8.1 ps and hold WNS at 3.4 ps; all 1688 swaps taken back.

and the sign-off's crossings check failed on it, as the fault expects::

    FAIL  crossings    7 of 8 items passed, 42 s
            fail qualified/u_rx_frontend.u_lane_0.storage: scan_out[0] takes u_rx_frontend.u_lane_0.storage with no select, ...

A release run of the build that ends in SIGNOFF PASS was not made in that
session; the session ended before another 37-minute run could land.

Run rel16, a clean clone of 36a4cd2 beside the checkout, was stopped after
eleven minutes, before any check, when the case ``pivots`` was added for a
surviving mutant (Run Record: Power Recovery at 1.1 GHz, section 4).

Run rel17, a clean clone of a local commit that was replaced before it
landed (``pivots`` as a thirteenth run in each design file), rebuilt all four
layouts byte-identical. The build's release run passed every check but one,
faults 25 of 25 and record 18 of 18 among them, and release 1.0's failed the
same one::

    bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL kirtle_npa_lp (not signed off): 30 passed; failed: design; not applicable: frozen, antenna, levels

The sign-off allows twelve bench runs. The run was stopped after 56
minutes, with ECO 1's lane still running, and the case became a second
bench of each sign-off configuration instead (commit 3e0211a), which counts
for coverage and mutants but not in a release run.

Run rel18, from a clean clone of commit 3e0211a placed beside the project's
checkout (the lock check applied, and passed in all four runs), ran
``make signoff`` in 81 minutes (04:26 to 05:48) and exited 0. All four
release runs ended in SIGNOFF PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels

The faults check caught 31 of 31 (release 1.0), 7 of 7 (ECO 1), 17 of 17
(the grade) and 25 of 25 (the low-power build, its three release-only
faults and the rebased D3 among them), and every record check passed 18 of
18. All 57 own-check steps passed (27 in the lane of release 1.0 and ECO 1,
14 in the grade's, 16 in the build's). The
routed DEFs were byte-identical to the earlier builds' (release 1.0
719ce8e0, ECO 1 f142ee2a, grade f7bc991a, low-power build 40841ed1), so the
build's figures equal lp_full3's (setup +19.5 ps, hold +8.4 ps, total power
85.358 mW over the sample phase). As a release run leaves the second bench
out, the build's mutants check listed two survivors, the redundant select
into bank word 38 and the pivot counter's bit 2; both are within the bars,
and the second is caught outside release runs.

6. Release 1.4
==============

``make signoff`` gained a fifth lane for the compact outline (release 1.4),
which runs its release run and own checks beside the other three, and a
last step that compares its standard cells' power with release 1.3's from
the two release runs' power checks. The shared power grid script took the
mesh pitch and offset as settings with the release's values as defaults,
so releases 1.0 to 1.3 had to come out as before.

Run rel19, from a clean clone of commit 90ee8b3 placed beside the project's
checkout (the lock check applied, and passed in all five runs), ran ``make
signoff`` in 99 minutes (08:59 to 10:38) and exited 0. All five release runs
ended in SIGNOFF PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels

The faults check caught 31 of 31 (release 1.0), 7 of 7 (ECO 1), 17 of 17
(the grade), 25 of 25 (release 1.3) and 27 of 27 (the compact outline, its
narrow channel, swapped pins and five other release-only faults among
them), and every record check passed 18 of 18. All 77 own-check steps
passed (27 in the lane of release 1.0 and ECO 1, 14 in the grade's, 16 in
release 1.3's, 19 in the compact outline's and the power comparison). The
routed DEFs of the four earlier layouts were byte-identical to their
releases' (release 1.0 719ce8e0, ECO 1 f142ee2a, grade f7bc991a, release
1.3 40841ed1), so the changed grid script left them as they were, and the
compact outline's was bec76d4c, as in its record run cp11_full. The
release faults that patch shared flow scripts (R9 on the pin script, D3 on
both stitching scripts) applied and failed again in all the layouts that
plant them. The grade's faults check was the longest step (4,017 s), and
the build folder took 22 GB.

7. Release 1.5
==============

``make signoff`` gained a sixth lane for the register-file derivative
(release 1.5), which runs its release run and own checks beside the other
lanes, and its power comparison with release 1.3 joined the last step. The
shared floorplan, fence, spare, grid, tree-stage and floorplan-check
scripts took the macros' counts, masters and derived places as settings,
and the stage stamps took a new settings parser, so releases 1.0 to 1.4
had to come out as before.

Run rel20, from a clean clone of commit aebb5ea placed beside the project's
checkout (the lock check applied, and passed in all six runs), ran ``make
signoff`` in 102 minutes (14:11 to 15:52) and exited 0. All six release
runs ended in SIGNOFF PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_regfile: 31 passed; not applicable: frozen, antenna, levels

The faults check caught 31 of 31 (release 1.0), 7 of 7 (ECO 1), 17 of 17
(the grade), 25 of 25 (release 1.3), 27 of 27 (the compact outline) and 30
of 30 (the derivative, its channel, swapped pins, lane stack and three other
release-only faults among them), and every record check passed 18 of 18.
All 100 own-check steps passed (27 in the lane of release 1.0 and ECO 1,
14 in the grade's, 16 in release 1.3's, 19 in the compact outline's, 22 in
the derivative's and the two power comparisons). The routed DEFs of the five
earlier layouts were byte-identical to their releases' (release 1.0
719ce8e0, ECO 1 f142ee2a, grade f7bc991a, release 1.3 40841ed1, release 1.4
bec76d4c), and the derivative's was a44d1a73, as in its record run
rf_full2. The release faults that patch shared flow scripts (R9 on the pin
script, D3 on both stitching scripts) patch none that this release changed,
and applied and failed again in all the layouts that plant them. The
derivative's standard cells drew 20.691 mW against release 1.3's 20.798 mW,
both measured in this run (``make regfile-power-compare``). The
grade's faults check was again the longest step (3,806 s, the derivative's
2,838 s), and the build folder took 27 GB.

8. Release 1.6
==============

``make signoff`` gained release 1.6's own checks in every lane: the macro
clock-pin check of each routed DEF, the extra cases, the TX framing check,
the load monitor (release 1.3, the compact outline and the derivative), the
derivative's access monitor and ECO 1's ``HOLD`` cases. The configurations
gained 14 planted faults, one for each new check in each layout that runs
it. No layout step changed, so all six layouts had to come out as before.

Run rel21, from a clean clone of commit 8093eda placed beside the project's
checkout (the lock check applied, and passed in all six runs), ran ``make
signoff`` in 91 minutes (18:25 to 19:57) and exited 0. All six release
runs ended in SIGNOFF PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_regfile: 31 passed; not applicable: frozen, antenna, levels

The faults check caught 34 of 34 (release 1.0), 9 of 9 (ECO 1), 18 of 18
(the grade), 27 of 27 (release 1.3), 29 of 29 (the compact outline) and 34
of 34 (the derivative), and every record check passed 18 of 18. All 123
own-check steps passed (34 in the lane of release 1.0 and ECO 1, 17 in the
grade's, 20 in release 1.3's, 23 in the compact outline's, 27 in the
derivative's and the two power comparisons). The routed DEFs were
byte-identical to their releases' (719ce8e0, f142ee2a, f7bc991a, 40841ed1,
bec76d4c, a44d1a73). The mutants checks left the survivors of rel20
(mutants 0 and 99 in the three layouts of release 1.3's RTL, and mutant 22
in the derivative). The derivative's standard cells drew 20.691 mW and
the compact outline's 20.561 mW against release 1.3's 20.798 mW, all
measured in this run. The grade's faults check was again the longest step
(3,423 s, the derivative's 2,552 s), the new steps took 1 to 8 s each, and
the build folder took 27 GB. The run took 11 minutes less than rel20 with
more checks, within the spread of the machine's load.

9. Release 1.7
==============

``make signoff`` gained a seventh lane, release 1.7 (``signoff/kirtle_npa_lpr.toml``
with the own checks of its layout and its count of cells added for hold),
release 1.3's lane gained that count and its clock leaves, and four
comparisons of release 1.7 with release 1.3 run once both lanes have
ended. The macro clock-pin check now checks the number of two-port macros,
with a new fault in release 1.0's and the derivative's configurations. No
layout step of the six earlier layouts changed.

Run rel22, from a clean clone of commit edcac69 placed beside the
project's checkout, started all seven lanes at once. About 17 minutes in,
with six whole sign-off runs under way, the machine ran out of memory
(46.6 GB of 47 GB in use) and the kernel ended the grade's sign-off run::

    Out of memory: Killed process 25259 (python3) total-vm:9422656kB,
      anon-rss:5096156kB

The run was stopped at once, since its grade lane could no longer pass.
Commit 0582bd7 lets the lanes share four slots for their whole sign-off
runs (``SIGNOFF_SLOTS``), so that at most four run at a time while the
other steps go on as before.

Run rel23, from a clean clone of commit 0582bd7 placed beside the
project's checkout (the lock check applied, and passed in all seven runs),
ran ``make signoff`` in 95 minutes (22:11 to 23:46) and exited 0, with at
most 34 GB of memory in use. All seven release runs ended in SIGNOFF
PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_regfile: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lpr: 31 passed; not applicable: frozen, antenna, levels

The faults check caught 35 of 35 (release 1.0), 9 of 9 (ECO 1), 18 of 18
(the grade), 27 of 27 (release 1.3), 29 of 29 (the compact outline), 35 of
35 (the derivative) and 29 of 29 (release 1.7), 182 in all, and every
record check passed 18 of 18. All 156 own-check steps passed (34 in the
lane of release 1.0 and ECO 1, 17 in the grade's, 22 in release 1.3's, 23
in the compact outline's, 27 in the derivative's, 27 in release 1.7's and
the six comparisons). The routed DEFs of the six earlier layouts were
byte-identical to their releases' (719ce8e0, f142ee2a, f7bc991a, 40841ed1,
bec76d4c, a44d1a73), and release 1.7's equal to its layout lpr-1's
(0ba9d5bb). The mutants checks left the survivors of rel21. Against
release 1.3's 20.798 mW the derivative's standard cells drew 20.691 mW,
the compact outline's 20.561 mW and release 1.7's 20.566 mW, all measured
in this run. The sign-off runs of release 1.7 and the derivative waited
about 30 minutes each for a slot, and the grade's faults check was again
the longest step (3,258 s). The build folder took 32 GB.

10. Release 1.8
===============

Release 1.8 repairs the TX framer, the default writes and the coefficient
store's read return in the RTL of every build and lays releases 1.0, 1.2,
1.3, 1.4, 1.5 and 1.7 out again (Run Record: TX Framing and Default Writes,
Release 1.8). ECO 1's layout steps left ``make signoff``, whose release lane
now runs ECO 1's function checks and simulations on its RTL.

Run rel24, from a clean clone of commit 90eede4, was stopped about 15
minutes in: three planted faults no longer applied to the new framer and
solver lines. Run rel25, from a clean clone of commit 3597bf9, was
stopped after 51 minutes, when release 1.3's and the compact outline's
faults checks had each failed on one fault whose patch applied with an
offset, which left an ``.orig`` file that the derived builds' source step
refuses::

    error lp_r2_launch_every_edge: the fault's build failed, which is no
      catch ... make: *** [eco/eco.mk:31: build/eco/src/.applied] Error 1

Commit e307c64 rebased six fault patches onto their exact lines.

Run rel26, from a clean clone of commit e307c64 placed beside the
project's checkout (the lock check applied, and passed in every run), ran
``make signoff`` in 86 minutes (11:34 to 13:01) and exited 2, with a build
folder of 29 GB. Five of the six release runs ended in SIGNOFF PASS::

    SIGNOFF FAIL kirtle_npa: 30 passed; failed: faults; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed
    SIGNOFF PASS kirtle_npa_lp: 31 passed
    SIGNOFF PASS kirtle_npa_compact: 31 passed
    SIGNOFF PASS kirtle_npa_regfile: 31 passed
    SIGNOFF PASS kirtle_npa_lpr: 31 passed

Release 1.0's faults check caught 34 of 35. The miss is the pending row::

    error s5_no_gap_before_header: the command fails without the fault:
      ERROR cycle 2382: 34 reads dropped at the allowed rate [open: ...]

The command runs the locked unit testbench ``tb_npa_regs_tx``, which
requires no drop at one read per four cycles beside back-to-back sets; the
fault's case variant was caught. The faults checks of the other runs caught
18 of 18 (the grade), 27 of 27 (release 1.3), 29 of 29 (the compact
outline), 35 of 35 (the derivative) and 29 of 29 (release 1.7), and every
record check passed 18 of 18 against the rows of the record runs rec18b.
142 of 143 own-check steps passed, the failed one being release 1.0's
sign-off run; the comparisons gave release 1.3's standard cells 21.054 mW
against 20.708 mW (compact outline), 21.045 mW (derivative) and 20.724 mW
(release 1.7), release 1.7's leakage 1.2081 against 1.2093 mW and its cells
added for hold 618 (219 on macro inputs) against ceilings of 808 and 400.
The routed DEFs were those of the layouts r18 (8e4b3b61, 7e398445,
c39e9176, 840d4e36, 204dba46, 008447dd). The mutants checks of all six runs
left the start guard's mutant 91 as a new control survivor, beside the
earlier survivors 0 and 99 of the four low-power builds (and 22 of the
derivative).

11. Release 1.8, set start
==========================

The framer sends a set's idle word and header ahead of waiting responses
from the set's start, release 1.1 is laid out from its own RTL in its own
lane of ``make signoff``, the register-file derivative's tree drives its
leaves with BUFx6f, and the locked unit testbench of the register bank and
framer is the project's copy (Run Record: Set Start under Read Load,
Release 1.8).

Run rel27, from a clean clone of commit 102dd8f placed beside the
project's checkout (the lock check applied, and passed in every run), ran
``make signoff`` in 97 minutes (15:46 to 17:23) and exited 0, with a build
folder of 31 GB. All seven release runs ended in SIGNOFF PASS::

    SIGNOFF PASS kirtle_npa: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_eco1: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_1200: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lp: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_compact: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_regfile: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kirtle_npa_lpr: 31 passed; not applicable: frozen, antenna, levels

The faults checks caught 35 of 35 (release 1.0, ``s5_no_gap_before_header``
among them), 11 of 11 (release 1.1, release 1.0's faults of the layout and
its checks and ECO 1's two review-row faults and macro clock pin fault), 18
of 18 (the grade), 27 of 27 (release 1.3), 29 of 29 (the compact outline),
35 of 35 (the derivative) and 29 of 29 (release 1.7), and every record
check passed 18 of 18 against the rows of the record runs rec19. All 155
own-check steps passed. The comparisons gave release 1.3's standard cells
20.830 mW against 20.607 mW (compact outline), 20.708 mW (derivative) and
20.636 mW (release 1.7), release 1.7's leakage 1.2069 against 1.2119 mW,
its cell area 6,302.1 against 6,376.3 um2, and its cells added for hold 605
(183 on macro inputs) against ceilings of 802 and 345. The routed DEFs were
those of the layouts r19 (477b18f0, 965a46a4, d0b954aa, d61058d6,
a29243ca, 02242180, 89de29fd). The mutants checks left control mutant 91
as the survivor of releases 1.0, 1.1 and 1.2, and 0, 91 and 99 (and 22 in
the derivative) in the four low-power builds.
