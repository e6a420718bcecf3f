.. ============================================================================
.. power-1.rst
.. Power recovery at 1.1 GHz, release 1.3
.. ============================================================================

==========================================
Run Record: Power Recovery at 1.1 GHz
==========================================

1. Breakdown of release 1.1
===========================

Release 1.1's layout (the routed layout of ECO 1, DEF md5 f142ee2a) was
measured by the sign-off's power check over the sample phase of the
workload run (run lp_base_window, the window of ``signoff/kirtle_npa_lp.toml``,
60.1 ns to 11,472.8 ns) and over the whole run (run lp_base_run, ECO 1's
configuration, which has no window). ``make lp-power-base`` repeats both and
writes the breakdown by unit, cell class and register group
(``scripts/power_breakdown.py``) to ``build/power/lp_base_window`` and
``build/power/lp_base_run``. Lines from the sample phase::

    standard cells (total less macro)  24.331
    total                                     4.814     12.594         0.571   0.002  51.518  6.351  75.849
    u_solver.bank                            1344          0.630       0.005  1.124
    u_cov_accum.g_entry.u_entry.read_q        504          1.000       0.258  1.077
    u_cov_accum.u_control.hits                512          1.000       0.004  0.687
    u_rx_frontend.u_lane_0.storage            256          1.000       0.063  0.368

The columns of the class table are clock buffers and gates, registers, hold
buffers, spares, macros and logic. The registers take 12.59 of the
24.33 mW of standard cells, and 5,600 of the 8,045 registers sit on ungated
leaves. Gating pays where the registers hold their value for long runs of
the sample phase: the solver bank, the hit counters, the taps, the queue
entries, the counters, the coefficient read register and the flags. The
accumulator's entry registers toggle in a quarter of the cycles but load in
every sample cycle, so a gate would stay open there. Specification section
12.2 gives the tables.

2. Changes and their savings
============================

Each change was measured after routing by the sign-off's power check over
the sample phase, before the next was made. Each build went to GDS in about
three minutes, and each power run took about seven.

+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| Run       | Change                                | Standard  | Clock     | Sequen-   | Leakage   | Hold      |
|           |                                       | cells     | group     | tial      | group     | buffers   |
+===========+=======================================+===========+===========+===========+===========+===========+
| lp_base   | release 1.1                           | 24.331 mW | 4.830 mW  | 12.596 mW | 1.2144 mW | 2,068     |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| lp-a1     | 104 clock gates (patch 01)            | 21.599 mW | 4.489 mW  | 10.162 mW | 1.2221 mW | 2,618     |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| lp-t      | tree leaves at a 50 ps slew aim       | 20.647 mW | 3.612 mW  | 10.217 mW | 1.2209 mW | 2,100     |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| lp-ts     | chains restitched by clock net        | 20.610 mW | 3.626 mW  | 10.302 mW | 1.2221 mW | 1,329     |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| lp-r      | threshold voltage after routing       | 20.560 mW | 3.626 mW  | 10.302 mW | 1.2090 mW | 1,329     |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+
| lp-g      | registers of their own, port paths    | 20.798 mW | 3.642 mW  | 10.403 mW | 1.2130 mW | 1,497     |
|           | kept (sections 3 and 4)               |           |           |           |           |           |
+-----------+---------------------------------------+-----------+-----------+-----------+-----------+-----------+

The gates (lp-a1) saved 2.43 mW of the sequential group, the registers'
clock pins. The tree grew at the same time, because the builder aimed its
leaves at 33 ps once the copies stood and put a buffer behind most copies
(495 buffers against 256), and the leakage rose by 0.008 mW. At a 50 ps aim
(lp-t) the tree had 259 buffers and the clock group fell by 0.88 mW. The
restitched chains (lp-ts) cut the hold buffers from 2,100 to 1,329 (821 to
79 on scan paths) and saved 0.04 mW. The threshold swaps (lp-r) moved 3,592
cells one flavour slower and brought the leakage below release 1.1's, from
1.2221 to 1.2090 mW, with 0.05 mW of the combinational group.

3. Port paths
=============

The clock report of lp-r failed one figure::

    TX spread against TCLK                   51.1         50.0  FAIL

The threshold swaps had slowed some of the TX output paths, which have
+63 ps of setup slack, and not others. Cells on the paths from the input
pins and to the output pins are now left out of the swaps, as are the clock
network cells. The spread was then 48.3 ps, against 30.4 ps in lp-t. The
restitching had made a launch flop drive the long scan wire out of the TX
leaf. The chains now leave that leaf through the divider, whose scan links
get buffers of their own, and no TX flop ends a chain. The spread came to
43.6 ps (commit 2ba5b40), and 19.3 ps in the layout of section 4 (lp-g),
against release 1.1's 26.5 ps. The check of the placed floorplan had also failed,
because it read the restitched chain file against the placed layout. The
first stitching's file is now kept beside it for those checks.

4. Sign-off
===========

The first record run of the build (lp_full2, commit 2ba5b40) failed two
checks::

    ERROR rtl          0 of 1 items passed, 294 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...
    ERROR faults       21 of 22 items passed, 453 s
            error lp_scan_bypassed_flop: the command fails without the fault: ERROR at 10140.0 ns: chain 0 position 1: QN 1, expected 0

The sign-off's RTL check could not read the arrays that the patch wrote
under several gated clocks (the solver bank, hit counters, masks, flags,
counters and queue entries), which stayed memories with write ports on
many clocks. Each gated word or counter is now a register of its own inside
its gate's block (commit b7986a6). Where a gate opens only for its
registers' loads and the reset, the registers lost their hold path, which
took synthesis from 37,760 cells (area 7,728) to 35,759 (7,503). The
fault's clean run had shifted the placed netlist against the restitched
chain file. The placed netlist's scan shift and the fault now read the
first stitching's file. The layout of b7986a6 (lp-g) has fewer cells
(6,369.6 um2 against release 1.1's 6,576.4 um2) and a TX spread of 19.3 ps.
Its macro inputs took 1,009 hold buffers against 756 in lp-r, so its
standard cells draw 0.24 mW more than lp-r's, 14.5% below release 1.1.

The record run lp_full3 (``signoff run signoff/kirtle_npa_lp.toml --record``
in the project folder, commit b7986a6, 35 minutes) passed every check::

    PASS  faults       22 of 22 items passed, 563 s
    figures: ... cell_area_um2=6352.1 ... power_mw=85.358 period_ns=0.909 setup_slack_ns=0.019488 hold_slack_ns=0.008386 ...
    SIGNOFF PASS kirtle_npa_lp: 30 passed; not applicable: frozen, antenna, levels, record

The 13 faults of the gate enables and nine of release 1.0's faults were
planted; the three release-only faults (lane flop, RX pins beside the band,
rebased D3) run in the release run. The drop is 1.52% on VDD and 1.62% on
VSS. The own checks of the same layout passed: clock report, layout figures,
floorplan and placement checks, four-state run, scan shift of the placed and
the routed netlist through all eight chains, boundary timing (within 8.3 ps
of 9 ps), hold buffer count, and the equivalence of the synthesized and
placed netlists with the build's RTL (``tools/eqcheck/lp_excerpt.txt``).

The mutant draw left two survivors in the build's new logic. The select of
the multiply-add result into bank word 38 (``dest2 == 6'(r)``) is redundant
for a word that only the multiply-add writes, since the word takes that
result in every other cycle of its clock too, so that mutant changes no
value. Bit 2 of an event counter's next value (``count_next[50]`` of the
flattened adders) stuck at 0 survived as well. This record first named it
the read-drop counter. The same change made by hand in the build's RTL
(bit 2 of the adder's result forced to 0) to the read-drop counter failed
the ``reads`` run, and to the pivot counter (index 2 of the six; the
flattened array counts from its top bits) passed all twelve bench runs, so
the survivor is the pivot counter, which no run read at four or more. The
same change on the other four counters later failed the ``workload`` and
``align`` runs (``DROP_COUNT``) and the ``bad_packets`` run
(``BAD_PKT_COUNT``), and passed every run on the skip and set counters, which
no case read above 2 and 3. The case ``counts`` (Kirtle-NPA test cases,
section 9) reads ``SKIP_COUNT`` at 5 and 9 and ``SET_COUNT`` at 4 and catches
both. The bench is locked, but its
cases are not: the case ``pivots`` (written by the case generator; Kirtle-NPA
test cases, section 8) faults five conditions in one window and four in
the next and reads ``PIVOT_COUNT`` at 0, 5, 5 and 9. The design's bench
already has the twelve runs that the sign-off allows (a clean-clone
``make signoff`` with a thirteenth run, rel17, failed its design check on
that count and was stopped), so each sign-off configuration runs the case as
a second bench of the same top (``+test=pivots +seed=16``), which counts for
coverage and mutants but not in a release run. Run pv_lp2 (design, bench,
coverage and mutants of the build, same draw) then caught 49 of the 50
mutants, the counter's by the ``pivots`` run, and the same checks passed for
release 1.0, ECO 1 and the grade (runs pv_rel2, pv_eco2, pv_gr2). A release
run leaves the second bench out, so its mutants check still shows the
counter's mutant as a survivor. The select into bank word 38 is the only
survivor otherwise; it changes no value, so no test can catch it.

The before-and-after figures are given in the following table
(Specification section 12.7 has the rest).

+------------------------------------------+--------------+--------------+
| Figure                                   | Release 1.1  | Release 1.3  |
+==========================================+==============+==============+
| Standard cells, sample phase             | 24.331 mW    | 20.798 mW    |
+------------------------------------------+--------------+--------------+
| Standard cells, whole run                | 23.287 mW    | 19.693 mW    |
+------------------------------------------+--------------+--------------+
| Clock group, sample phase                | 4.830 mW     | 3.642 mW     |
+------------------------------------------+--------------+--------------+
| Sequential group, sample phase           | 12.596 mW    | 10.403 mW    |
+------------------------------------------+--------------+--------------+
| Combinational group, sample phase        | 6.906 mW     | 6.753 mW     |
+------------------------------------------+--------------+--------------+
| Leakage group, sample phase              | 1.2144 mW    | 1.2130 mW    |
+------------------------------------------+--------------+--------------+
| Registers' clock running share           | 0.875        | 0.652        |
+------------------------------------------+--------------+--------------+
| Cell area                                | 6,576.4 um2  | 6,369.6 um2  |
+------------------------------------------+--------------+--------------+
| Setup SS, hold FF                        | +23.0, +7.7  | +19.5, +8.4  |
|                                          | ps           | ps           |
+------------------------------------------+--------------+--------------+
| Hold buffers (scan paths)                | 2,068 (628)  | 1,497 (107)  |
+------------------------------------------+--------------+--------------+

The release runs rel14 to rel18 are recorded in Release 1.0 sign-off runs,
section 5. rel14 failed the D3 fault's build, which 8c6992a fixed, and rel15
ran out of disk in its faults check; the build's faults were then run alone
and the D3 fault by hand (same section). rel18, ``make signoff`` from a
clean clone of 3e0211a beside the checkout, ended in SIGNOFF PASS for the
build (31 passed, 25 of 25 faults, record 18 of 18) and for release 1.0,
ECO 1 and the grade, with byte-identical layouts.

5. Not done, failed or unchecked
================================

- The RX FIFO storage (592 flops, 0.85 mW, one entry written in eight
  cycles) was not gated. Its gates would stand in the three RCLK domains
  and move each lane's mean clock arrival away from the capture flops that
  the RX budgets count from, and the target was met without them. It is the
  largest group left.
- The accumulator's entry registers, the product array, ``product_q`` and the
  correlators were not gated, because they load in every sample cycle
  (section 1).
- The RX skew over all lanes rose from 24.4 ps to 49.1 ps (target 60 ps), as
  the three lane trees came out at 121 ps to 141 ps of insertion, and the
  hand-off model's RX hold lies 8.3 ps from the routed block against a 9 ps
  tolerance. Section 6 gives the cause of the skew. The build's layout was
  not changed, and the model's RX hold was not traced.
- The hold buffers on the macro inputs vary from layout to layout (756 in
  lp-r, 1,227 and 1,009 in the two layouts after it). Section 6 gives what
  was found of their cause. The build's layout was not changed.
- The threshold swaps go by the flow's timing, which gave a setup WNS of
  16.6 ps before them and 12.1 ps after. A path with no swapped cell can
  still lose a picosecond through its neighbours' pins, which the script's
  floor allows.
- A build that reruns the tree stage after the chain file was restitched
  and without its placed copy stops (the restitching refuses to read its
  own output); the placement stage must run again then. This was seen once
  in the working build folder and never happens in a clean build.

6. Causes found after the release
=================================

Both causes were read on the layout of release run rel18 (commit 3e0211a),
which was left as it is, before the compact outline (Run Record: Compact
Outline at 1.1 GHz) was laid out.

The RX lanes were moved by the tree options ``-max_skew 40 -max_slew 50``.
The tree builder takes each lane's tree below its test clock mux as a
branch of the aclk tree, so the slew aim reached the lanes. The tree stage
run again in a scratch copy on the build's own placement rebuilt the build's
lane trees exactly with both options, and gave 23.9 ps over all lanes with
``-max_skew 40`` alone (placement estimates). No instance moved between the
tree stage and the final layout, no clock or RX cell was among the 2,408
threshold swaps, and the fences were release 1.1's. Lane 1 moved most, by
+26.3 ps of clock minus data, as the following table gives (mean over its
32 capture flops, func, SS, extracted parasitics).

+----------------------------+-------------------------+----------------------------+
| Lane 1                     | Release 1.1             | Release 1.3                |
+============================+=========================+============================+
| Tree below the mux         | 1 BUFx12f, 8 BUFx12f    | 1 BUFx12f, 11 BUFx6f,      |
|                            |                         | 1 BUFx4f                   |
+----------------------------+-------------------------+----------------------------+
| Root buffer from the mux   | 12 um                   | 34 um, south of the fence  |
+----------------------------+-------------------------+----------------------------+
| Clock at the flops         | 123.6 ps                | 138.1 ps                   |
+----------------------------+-------------------------+----------------------------+
| Data at the flops          | 621.5 ps                | 609.7 ps                   |
+----------------------------+-------------------------+----------------------------+
| Clock minus data           | -504.2 to -492.5 ps     | -479.4 to -462.6 ps        |
+----------------------------+-------------------------+----------------------------+

The data side moved because the mux's aclk input, which clocks the lane in
shift mode, was tapped from the aclk root net 67 um away instead of a leaf
net. In shift mode lane 1 was then clocked 8.5 ps earlier than lane 0 at FF,
and the shift-mode hold repair, which sets the delay chain on every RX input
since the inputs have a zero input delay there, gave lane 1 shorter chains.
Lane C lost its root buffer (its mux drives five BUFx6f leaves) and is
5.9 ps earlier.

On the macro inputs, the macros' leaves arrive 19 ps to 23 ps after the
flops that launch into them (14 ps at the coefficient macro), and the paths
without their hold buffers take 66 ps to 72 ps at FF (52 ps at the
coefficient macro). With the 50 ps hold, 3 ps of uncertainty after the
common-path credit and the repair's 10 ps margin, each buffered input is
short by 5 ps to 20 ps, about one BUFx2. The inputs carry 2 to 2.7 buffers
instead and keep 20 ps to 50 ps of hold slack at FF (35.6 ps on average over
452 inputs, the same on the tree stage's own database), so most of the
count is the hold repair going past its target. Why it does was not found.
The choice of a leaf's parent does not explain the change between layouts
(the register file with 110 buffers in the build has 34 in release 1.1,
under a later clock). An earlier macro clock frees buffers in proportion:
10 ps at FF, about 18 ps at SS, would let 638 of the 1,009 go. The compact
outline hangs its register files' leaves one level up the tree.
