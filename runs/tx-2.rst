.. ============================================================================
.. tx-2.rst
.. Set start under read load, release 1.8
.. ============================================================================

==================================================
Run Record: Set Start under Read Load, Release 1.8
==================================================

1. Defect
=========

Kirtle-NPA Interface, section 5, gave a set after the first 40 cycles from
its solve's last coefficient write to its header. The framer of release 1.8
let a waiting response go ahead of a set for 256 cycles from the set's
start request, so reads at one per four cycles across the start held the
header until the set was 256 cycles old. The new case ``header_load`` (reads
in words 1, 5, 9 and 13 of 16-word frames from about 120 cycles before the
first solve's last write to 700 after it) shows it on the RTL of commit
99e5fd4 under ``make tx-framing``::

    MISS 7526.975 ns, epoch 0, TX word 4132: header a001 launched 265 cycles
      after the last coefficient write, above 40
    tx framing: 1 misses, 2 headers checked, 0 event classes missing

The testbench itself passed that run: it checks each set's words, not
their time.

2. Repair
=========

The framer no longer counts a set's age. A pending set's idle word and
header go ahead of a waiting response from its start, and each response
still owes the set one data word (Kirtle-NPA Specification, section 17.1).
Reads faster than one per eight cycles can then be dropped from 20 cycles
before the solve's last coefficient write until 4 cycles after the set's
last data word, and the reference model's span beside a set opens 20 cycles
before its request instead of 256 cycles later. Its header bound is 32
cycles from its latest request whatever the reads, and its end bound 1,570
cycles after that. The TX framing monitor now also watches the store's
writes and fails a later set's header launched more than 40 cycles, or its
last word more than 1,608 cycles, after the last coefficient write.

The following table gives the runs of ``make tx-framing`` and ``make
case-runs`` on the repaired RTL (commit b72e258). Header and last word are
the worst over the run's later sets, in cycles from the last coefficient
write.

+------------------------+--------------+-----------+-----------+----------------------------+
| Case                   | Verdict      | Header    | Last word | Responses                  |
+========================+==============+===========+===========+============================+
| ``header_load``        | PASS         | 25        | 1,009     | 151 of 208, 57 dropped and |
|                        |              |           |           | flagged                    |
+------------------------+--------------+-----------+-----------+----------------------------+
| ``read_load``          | PASS         | 25        | 1,553     | 17,135 of 17,403, 268      |
|                        |              |           |           | dropped and flagged        |
+------------------------+--------------+-----------+-----------+----------------------------+
| ``resp_before_header`` | PASS         | 21        | 585       | 140 of 140                 |
+------------------------+--------------+-----------+-----------+----------------------------+
| ``swap_reads``         | PASS         | -         | -         | 660 of 660                 |
+------------------------+--------------+-----------+-----------+----------------------------+
| ``first_coef``         | PASS         | -         | -         | 488 of 488                 |
+------------------------+--------------+-----------+-----------+----------------------------+

The cases ``read_load``, ``resp_before_header``, ``first_coef`` and
``swap_reads`` now keep to one read per eight cycles where a set starts.
``read_load``, ``swap_reads`` and ``first_coef`` still fail on the RTL
before release 1.8 (commit 996fdb5): set 1 of ``read_load`` differs in 254
words and set 2 is missing, ``swap_reads`` gives 588 errors from its fourth
response on, and the response after the ``COEF`` read of ``first_coef``
comes with the wrong data. The locked unit testbench of the register bank and
framer, now with reads at one per eight cycles beside back-to-back sets,
passes (``tb_npa_regs_tx: PASS``).

A review of the change after its RTL (Kirtle-NPA Design Review Record,
section 14) ran 624 short simulations of the register bank, store and framer
outside the project and found the RTL within the model's response rule in
all of them, the header at 25 cycles and the last word at most at 1,561
cycles. Its four findings were faults of the documents.

3. Layouts
==========

Release 1.1 was a metal ECO of release 1.0's layout, whose net finder finds
ECO 1's nets by their logic function. On release 1.0's netlist of the
repaired RTL it found no inverted STEP read select (the nearest net of the
read address decodes 16 addresses) and no single inverter that drives read
data bit 4 into all four response entries, so it stopped. Release 1.1 is now
laid out from its own RTL by release 1.0's flow and settings, as the other
builds in release 1.0's slot are, and its sign-off configuration takes
release 1.0's faults of the layout and its checks in place of the ECO's.

Every layout was made again from the repaired RTL, beside the checkout in a
clone. The first layouts of the register-file derivative drew 21.016 mW in
its standard cells against release 1.3's 20.830 mW, 3.877 mW of it in the
clock group against 3.659 mW: the tree builder had driven 168 of its 230
leaves with BUFx12f, where release 1.3's tree has 107 such leaves of 272.
Three trees were laid out from the same placement and measured by the
sign-off's power check alone. The following table gives them.

+-----------------------------------+--------+----------------+-------------+----------------+
| Tree option                       | Leaves | BUFx12f leaves | Clock group | Standard cells |
+===================================+========+================+=============+================+
| none (first layout)               | 230    | 168            | 3.877 mW    | 21.016 mW      |
+-----------------------------------+--------+----------------+-------------+----------------+
| BUFx6f drives the leaf clusters   | 266    | 77             | 3.548 mW    | 20.708 mW      |
+-----------------------------------+--------+----------------+-------------+----------------+
| leaf clusters of at most 40 sinks | 248    | 124            | 3.661 mW    | 20.785 mW      |
+-----------------------------------+--------+----------------+-------------+----------------+
| leaf clusters of at most 32 sinks | 270    | 75             | 3.588 mW    | 20.741 mW      |
+-----------------------------------+--------+----------------+-------------+----------------+

The derivative now names BUFx6f as its leaf cell. Its layout of that setting
(DEF 02242180) has an ACLK skew of 61.7 ps (limit 80 ps), against 35.8 ps
before.

Release 1.3's layout counts 1,604 cells added for hold, 1,036 of them on
macro inputs, so release 1.7's ceilings are 802 and 345; release 1.7 counts
605 and 183.

The following table gives the final layouts (runs r19-rel, r19-eco,
r19-grade, r19-lp, r19-cp, r19-rf and r19-lpr, commit c2fe679). DEFs are
the routed DEFs' md5 sums, slacks come from the record runs rec19 and the
rest from the project's own checks.

+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| Build                | DEF      | Setup    | Hold    | ACLK     | RX over   | TX spread | Cells added  |
|                      |          |          |         | skew     | all lanes |           | for hold     |
+======================+==========+==========+=========+==========+===========+===========+==============+
| 1.0                  | 477b18f0 | +29.7 ps | +7.4 ps | 31.0 ps  | 17.9 ps   | 40.2 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.1                  | 965a46a4 | +26.4 ps | +5.7 ps | 28.3 ps  | 22.0 ps   | 34.3 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.2 (1.2 GHz)        | d0b954aa | +20.3 ps | +7.5 ps | 27.4 ps  | 27.7 ps   | 34.9 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.3                  | d61058d6 | +20.7 ps | +6.9 ps | 34.0 ps  | 24.8 ps   | 15.1 ps   | 1,604        |
|                      |          |          |         |          |           |           | (1,036)      |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.4 (compact)        | a29243ca | +17.3 ps | +5.3 ps | 59.1 ps  | 10.0 ps   | 12.0 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.5 (register files) | 02242180 | +21.6 ps | +5.1 ps | 61.7 ps  | 8.0 ps    | 10.1 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.7                  | 89de29fd | +19.1 ps | +7.3 ps | 58.0 ps  | 7.1 ps    | 18.7 ps   | 605 (183)    |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+

The cells added for hold are counted by role, with those on macro inputs in
brackets. Release 1.0's abstract and pin file are unchanged, and releases
1.1, 1.2, 1.3, 1.5 and 1.7 keep their pin positions. Two lanes' own checks
first failed after the sources were copied again while they ran (``cp:
cannot stat 'build/eco/src/rtl'``), and passed when run again on the same
layouts.

4. Sign-off
===========

The record runs rec19 renewed the rows of ``runs/signoff.csv`` on the final
layouts. Release run rel27 (Release 1.0 sign-off runs, section 11), from a
clean clone of commit 102dd8f, ended in SIGNOFF PASS for all seven release
runs and passed all 155 own-check steps. The routed DEFs were those of
section 3. The mutants checks left the start guard's mutant 91 as a control
survivor in every run, as Kirtle-NPA Specification, section 9.2, explains.

5. Not checked
==============

* The review's simulations of section 2 are not part of the project; the
  cases, the model's tests and the TX framing monitor are.
* The new case runs at seed 16 only, and its failure before the repair was
  seen on release 1.0's RTL alone.
