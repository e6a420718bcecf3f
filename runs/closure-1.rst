.. ============================================================================
.. closure-1.rst
.. Test closure, release 1.6
.. ============================================================================

=====================================
Run Record: Test Closure, Release 1.6
=====================================

Release 1.6 keeps the six layouts of release 1.5 and closes the test gaps
that their records listed. No RTL, model, constraint, flow setting or layout
changed. The new checks are own simulations and one own layout check, each
in the lane of ``make signoff`` of the layouts that it applies to, and each
planted as a fault whose command runs it.

1. Routed netlists
==================

Every release run proves each routed netlist. The sign-off reads the final
netlist from the routed DEF, and its ``equiv`` check proves it against the
synthesized netlist, register by register with clock, edge, reset and set,
while its ``rtl`` check matches it to the RTL. Run rel20 gave, for release
1.0::

    equiv registers pass 8045 of 8045 registers' next states proved equal to the synthesised netlist
    equiv macros    pass 1226 of 1226 macro inputs proved equal to the synthesised netlist
    rtl   registers pass 7987 of 8067 registers' next states proved equal to the RTL
    rtl   random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

The other five release runs gave the same form (8,046 registers for the
layouts with ECO 1's flop, 7,991 or 7,992 of 8,068 proved against the RTL).
The 80 compare points that rest on random cycles are outputs of the product
array. Both checks compare with ``scan_en`` at 0 and leave the scan outputs
out. The project's own equivalence runs of routed netlists (release 1.0 and
ECO 1, INCONCLUSIVE with about 2,170 registers without partner) are not
repeated, and ``make eco-equiv`` stays listed as a target that ends
undecided.

2. New checks
=============

Each check was seen to fail on the bad input in the following table, in a
copy of the project or of the lane's RTL, and passes on the unchanged
designs (section 3).

+----------------------------+----------------------------------------+-------------------------------------+
| Check                      | Bad input (planted fault)              | Failing run                         |
+============================+========================================+=====================================+
| ``make macro-clock-pins``  | covariance macro 6's ``wclk`` moved to | ``macro_clock_pins: FAIL: 7 of 8    |
| in each lane               | the next clock net of the routed DEF   | two-port macros with both clock     |
|                            | (``*_macro_clock_pin_moved``, six)     | pins on one net`` (8 of 9 for the   |
|                            |                                        | derivative), exit 2                 |
+----------------------------+----------------------------------------+-------------------------------------+
| ``make                     | every covariance macro's ``ren_in``    | 2,152 misses in 263,250 checks;     |
| regfile-access-monitor``   | tied to 1, mutant 22's change          | the locked bench passes all eight   |
|                            | (``regfile_cov_read_enable_stuck``)    | cases                               |
|                            +----------------------------------------+-------------------------------------+
|                            | ``wen_in`` held one cycle after each   | 107 misses                          |
|                            | write (``regfile_write_enable_long``)  |                                     |
+----------------------------+----------------------------------------+-------------------------------------+
| ``make lp-load-monitor``,  | TX takes the coefficient read register | one miss at the first stream after  |
| ``compact-``, ``regfile-`` | in the cycle of its load               | each reset (5 in ``reads``, 4 in    |
|                            | (``*_read_before_load``, three)        | ``resets``)                         |
+----------------------------+----------------------------------------+-------------------------------------+
| ``make case-runs``         | R7's read side released with the lane  | ``BENCH FAIL: 66 errors``           |
| (case ``lane_reset_words``)| reset pulse (``r7_no_read_hold_case``) |                                     |
+----------------------------+----------------------------------------+-------------------------------------+
| ``make tx-framing``        | S5: no idle word before a header       | a MISS at each of the 6 headers of  |
| (case                      | (``s5_no_gap_before_header_case``)     | ``resp_before_header`` and at one   |
| ``resp_before_header``)    |                                        | of ``resets``; the locked bench     |
|                            |                                        | passes both                         |
+----------------------------+----------------------------------------+-------------------------------------+
| ``make eco-hold-case-runs``| ``HOLD`` acts one cycle early          | ``hold_offsets``: ``BENCH FAIL: 83  |
| (cases ``hold_offsets``,   | (``eco_hold_load_early``)              | errors``, ``hold_lanes``: ``BENCH   |
| ``hold_lanes``)            |                                        | FAIL: 20 errors``                   |
+----------------------------+----------------------------------------+-------------------------------------+

The first lines of the failing runs were as follows::

    macro_clock_pins: u_cov_accum.g_macro\[6\].u_regfile.u_macro rclk on clkbuf_macro_1_aclk_net, wclk on clkbuf_macro_2_aclk_net
    MISS 2.727 ns, cycle 3: covariance macros 0 1 2 3 4 5 6 7 (u_cov_accum.g_macro[m].u_regfile.u_macro) ren_in 1, expected 0 (no read scheduled)
    MISS 1003.536 ns, cycle 1104: covariance macros 0 1 2 3 4 5 6 7 (u_cov_accum.g_macro[m].u_regfile.u_macro) wen_in 1, expected 0 (no write scheduled)
    MISS 188.163 ns, cycle 207: coefficient read register (u_coef_store.read_q) read by the TX stream, not loaded since the reset at cycle 2
    ERROR at 280.427 ns: response 0 (resp.hex line 0): expected address word 2000, got 2011
    MISS 205.889 ns, epoch 0, TX word 105: header a000 follows a response word 0140, not an idle word
    ERROR at 3803.711 ns: response 0 (resp.hex line 0, address word 2010): expected data 0061, got ff51

The macro-access check compares the enables of all nine macros in every
cycle with the schedule of Kirtle-NPA Specification, section 14.6, which
this release adds. It takes the word kind and the window close at the
accumulator's inputs and the requests at the coefficient store's arbiter,
and builds the slots, drops, priorities and the stream's wait from the
specification's numbers. The unloaded-register check marks each of the 56
bank words and the coefficient read register as loaded at its first load
after each reset and fails on a read of an unloaded group. A clock edge
without a writer, or a writer without an edge, is a miss of its own, so it
also caught release 1.3's fault ``lp_bank_mac_term`` by hand. Both run eight
cases at their bench seeds and fail when an expected class of event never
occurred.

The existing run ``hold_positions`` of ECO 1 already fails on the
one-cycle-early ``HOLD`` load (49 errors, its writes at t+4); ``hold`` and
``hold_resets`` pass on it. The new cases add writes at t-2, t-3 and earlier,
lane resets whose markers fall at t-4 and t-2 with ``HOLD`` set, and writes
beside markers.

3. Passing runs
===============

The new checks passed on the unchanged designs in the project's working
build folder before the release run, as in the following table (times are
wall-clock seconds, sources already built).

+---------------------------------------------+---------------------------------------------+-------+
| Command                                     | Result                                      | Time  |
+=============================================+=============================================+=======+
| ``make macro-clock-pins``, and the ``eco-``,| 8 of 8 two-port macros with both clock pins | 1 to 2|
| ``grade-``, ``lp-``, ``compact-`` and       | on one net (9 of 9 for the derivative)      | each  |
| ``regfile-`` forms                          |                                             |       |
+---------------------------------------------+---------------------------------------------+-------+
| ``make regfile-access-monitor``             | eight cases, 0 misses (workload alone:      | 10    |
|                                             | 263,250 checks over 14,627 cycles)          |       |
+---------------------------------------------+---------------------------------------------+-------+
| ``make lp-load-monitor``, ``compact-``,     | eight cases each, 0 misses                  | 9 to  |
| ``regfile-``                                |                                             | 12    |
+---------------------------------------------+---------------------------------------------+-------+
| ``make case-runs`` in all six lanes         | ``lane_reset_words``: BENCH PASS, 62 of 62  | 1     |
|                                             | responses                                   | each  |
+---------------------------------------------+---------------------------------------------+-------+
| ``make tx-framing`` in all six lanes        | 6 headers of ``resp_before_header``, each   | 3 to 5|
|                                             | after a response and an idle word, and the  |       |
|                                             | runs ``resets`` and ``reads``               |       |
+---------------------------------------------+---------------------------------------------+-------+
| ``make eco-hold-case-runs``                 | ``hold_offsets`` 132 of 132 and             | 2     |
|                                             | ``hold_lanes`` 42 of 42 responses           |       |
+---------------------------------------------+---------------------------------------------+-------+
| ``make cases-check eco-cases-check``        | every case equal to its generator's output  | 10, 22|
+---------------------------------------------+---------------------------------------------+-------+

The case ``lane_reset_words`` also passed 64 of 64 bench seeds at 909 ps
and at 833 ps and failed R7's fault at all 64. ``hold_offsets`` and
``hold_lanes`` passed bench seeds 1 to 8 and ECO 1's cases pass on the
RTL of every lane built from ECO 1's sources.

4. Mutant survivors
===================

The mutants check of rel20 left three survivors in the layouts built from
release 1.3's RTL, as follows. They stay listed as the check reports them.

+--------+-----------------------------------------+-----------------------------------------------+
| Mutant | Change                                  | Own test that catches the same change         |
+========+=========================================+===============================================+
| 0      | ``dest2[1]`` stuck at 1 in the select   | none. Bank word 38 is written only by the     |
|        | of bank word 38 (release 1.3, compact   | multiply-add, and its last branch loads the   |
|        | outline, derivative)                    | same result, so the select changes no value   |
+--------+-----------------------------------------+-----------------------------------------------+
| 22     | ``ren_in`` of covariance macro 6 stuck  | ``make regfile-access-monitor`` (fault        |
|        | at 1 (derivative)                       | ``regfile_cov_read_enable_stuck``)            |
+--------+-----------------------------------------+-----------------------------------------------+
| 99     | bit 2 of the pivot counter's next value | case ``pivots``, an extra bench of every      |
|        | stuck at 0 (release 1.3, compact        | configuration outside release runs            |
|        | outline, derivative)                    |                                               |
+--------+-----------------------------------------+-----------------------------------------------+

5. Time
=======

CI runs the new simulations on RTL as seven steps, which took 26 s in all
in a clean clone of commit 8093eda (32 of 32 steps passed in 14.6 minutes,
with the end of the release run beside it). The new cases run as own
simulations and not as extra benches, so the sign-off's bench, coverage and
mutants checks in CI run the same benches as before. Their times, measured
in clean clones of 68c240f (with three simulations of this work beside it)
and of 8093eda, are given in the following table in seconds.

+------------------+---------------+-------+----------+---------+
| Clone            | Configuration | Bench | Coverage | Mutants |
+==================+===============+=======+==========+=========+
| 68c240f (before) | release 1.0   | 32.4  | 34.6     | 77.7    |
|                  +---------------+-------+----------+---------+
|                  | ECO 1         | 26.6  | 31.0     | 65.1    |
+------------------+---------------+-------+----------+---------+
| 8093eda (after)  | release 1.0   | 23.3  | 26.7     | 61.7    |
|                  +---------------+-------+----------+---------+
|                  | ECO 1         | 25.3  | 28.4     | 60.3    |
+------------------+---------------+-------+----------+---------+

The differences come from the machine's load, not from the checks. In the
release run the new steps took 1 to 8 s each in every lane. The faults
checks, which now plant 14 more faults, took 880 s (release 1.0), 211 s
(ECO 1), 3,423 s (the grade), 2,552 s (the derivative) and about 800 s
each for release 1.3 and the compact outline; rel20's took 1,073, 233,
3,806, 2,838, 956 and 988 s.

6. Release run
==============

Run rel21, ``make signoff`` from a clean clone of commit 8093eda placed
beside the project's checkout, took 91 minutes (rel20: 102) and exited 0.
All six release runs ended in SIGNOFF PASS with the lock check applied, the
faults checks caught 34 of 34, 9 of 9, 18 of 18, 27 of 27, 29 of 29 and 34
of 34, and all 123 own-check steps passed. The routed DEFs were
byte-identical to release 1.5's (719ce8e0, f142ee2a, f7bc991a, 40841ed1,
bec76d4c, a44d1a73), and every record check passed 18 of 18. Release 1.0
sign-off runs, section 8, gives the run in full.

7. Open points
==============

- The access monitor takes the window close as an input, so the close's own
  timing is not its check, and it checks enables only, not addresses or
  data. It runs on the derivative alone, because release 1.3's coefficient
  macro has other pins.
- The load monitor is a simulation of eight cases, not a proof, and its
  rule holds once a reset: a stale value of a group already loaded is not
  flagged.
- The reference model takes only IDLE words between a lane reset and its
  marker, so the generator gives it an IDLE word for each word of
  ``lane_reset_words``'s gaps, by the interface's rule that samples and
  packets resume only at the next marker that is used (Kirtle-NPA
  Interface, section 7). The case also relies on a
  packet taking at least 6 ACLK cycles from capture to the edge that
  samples it (6.06 to 8.01 measured), a bound that the interface does not
  state.
- The locked bench flags a header without an idle word only where no idle
  word lies between two headers, and the model refuses every stimulus that
  would make that happen, so S5 is caught by the own TX framing check and
  not by the design's bench. Its ``resets`` run shows a response near a
  header at one header only, and the bursts of ``resp_before_header``
  rest on measured latencies from a read to the next header (157 and 3,815
  words), not on the specification's bounds.
- Lane resets between t and t+4 with ``HOLD`` set are not tried: the model
  refuses a lane reset from a close until its solve has ended.
- The new cases run as own simulations, so they count for neither coverage
  nor mutants. Mutant 0 (section 4) has no own test.
- The simulator exits 0 on BENCH FAIL, so every verdict rests on the BENCH
  lines that the make rule reads, as before.
- The case ``resets`` was noted here as failing at ``+settle_late=512`` on
  seeds 1 to 8. Release 1.7 withdrew the note: the case passes at that rate
  on seeds 1 to 8 through ``make sim`` and through the sign-off's build of
  the bench, on the sources of release 1.0, ECO 1 and release 1.3, and at
  rates from 0 to 4,095. The failing run was not kept and could not be
  reproduced (Run Record: Hold Recovery, Release 1.7, section 6).
- The hold repair's first buffer at the driver of a macro input is left to a
  later job, because it changes the layouts.
