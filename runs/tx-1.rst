.. ============================================================================
.. tx-1.rst
.. TX framing and default writes, release 1.8
.. ============================================================================

==========================================================
Run Record: TX Framing and Default Writes, Release 1.8
==========================================================

1. Defects
==========

Three defects of the shared RTL were found in simulation on every build.

* The framer put a waiting response ahead of every data word of a set.
  Reads at one per four ``aclk`` cycles keep a response waiting at every
  word, so a set could stay on TX for two windows. The next solve then
  ended while its swap was pending, and the solve after it wrote the
  shadow set over the unstreamed coefficients, so one set never reached
  the detector.
* At one read per four cycles the two-word responses need every word time,
  and each word time that a set takes (its idle word and header, and with
  the first defect mended its data words) builds a backlog that reads at
  that rate never clear, so the four-entry queue fills and reads are
  dropped. The reference model's promise that reads at the allowed rate
  are safe could not hold.
* The solver wrote the 128 default words on 128 back-to-back cycles from
  the first sample word, and the store granted a register read only in a
  cycle without a solver access. A ``COEF`` read just after the first
  sample word waited for all 128 writes, and the in-order queue stalled
  behind it, so the reads after it were dropped.

The locked top-level testbench dropped the reads run's start guard sweep,
which needed the first defect to hold a set through two window closes.

2. Repair
=========

The first repair owed the set one data word after each response from the
header on, and paced the default writes on every other cycle (commit
9e5ffdb), with the store returning the default word to reads granted
before the defaults are written (7b6db31). The paced writes moved the
first set's header from about f+150 to about f+276 cycles after the first
sample word f. The locked four-state testbench sends 115 reads at the full
rate 700 words after its one sample word, which then met the tail of the
first set, and the owed data words dropped 15 of them:

.. code-block:: text

   ERROR at 1136.705 ns: response head 2809, expected 2808
   summary: 257 set words, 100 responses of 115 reads
   BENCH FAIL: watchdog after 8000 ACLK cycles

The plan's review (Kirtle-NPA Design Review Record, section 13) showed the
same conflict on the first-sample case: with the paced writes the header
came inside its reads. Commit dfed0e2 wrote the defaults back to back
again, each write giving way to a pending register read, and let waiting
responses go ahead of a set for 256 cycles from its start, with the owed
data word only after that. The four-state run then passed with 115
responses of 115 reads. The yield needed a new input of the solver, which
the locked unit testbench of the solver leaves open, so its default writes
went unknown there (``default write order (window -1, cycle 403 after
close)``). The repair that stands keeps the solver's default writes as in
release 1.0 and has the store answer a register read granted before the
defaults are written with the default word, without a macro cycle, beside
the default writes.

3. Cases
========

Each new case was run on the unrepaired RTL (commit 996fdb5) and on the
repaired RTL, at seed 16, by the locked testbench through ``make sim``. The
following table gives the results.

+----------------+----------------------------------------------+------------------------------------------+
| Case           | Unrepaired RTL                               | Repaired RTL                             |
+================+==============================================+==========================================+
| ``read_load``  | BENCH FAIL, 6 errors: set 1 (epoch 0) word 1 | BENCH PASS: 3 of 3 sets matched; 17,164  |
|                | expected 9dcd, got 4df6; 256 words differ;   | responses matched, 268 dropped of 17,432 |
|                | set 2 (epoch 0) missing                      | (all flagged as allowed)                 |
+----------------+----------------------------------------------+------------------------------------------+
| ``swap_reads`` | BENCH FAIL, 660 errors: response 4 expected  | BENCH PASS: 3 of 3 sets, 741 of 741      |
|                | address word 2819, got 2025                  | responses, none dropped                  |
+----------------+----------------------------------------------+------------------------------------------+
| ``first_coef`` | BENCH FAIL, 402 errors: response 4 (address  | BENCH PASS: 8 of 8 sets, 488 of 488      |
|                | word 2025) expected data 0000, got 001e      | responses, none dropped                  |
+----------------+----------------------------------------------+------------------------------------------+

The changed cases ``reads`` and ``resp_before_header`` and every bench run
of the design, with ``pivots`` and ``counts``, pass on the repaired RTL, as
do the ECO 1 cases, the TX framing, access and load monitors and the
four-state run.

4. Reference model
==================

The model's rules were measured against the repaired RTL by a probe top
outside the project, over 16 project runs and 7 stress stimuli with reads
at one per 3 to 8 cycles from the first sample word and over a swap. E is
a solve's last coefficient write and f the first sample word. The following
table gives each rule and the worst case seen.

+-----------------------------------+----------------------------------------+--------------------------------+
| Rule                              | Model                                  | Worst observed                 |
+===================================+========================================+================================+
| Response, no set on TX            | 16 cycles after the read, or 4 after   | 17 behind queued entries,      |
|                                   | the entry ahead                        | slack 7 or more                |
+-----------------------------------+----------------------------------------+--------------------------------+
| Response in a set's first 256     | the same                               | 16, slack 5 or more            |
| cycles                            |                                        |                                |
+-----------------------------------+----------------------------------------+--------------------------------+
| Response beside an older set      | 20 after the read, or 8 after the      | 24 at one per 4 (chained), 9   |
|                                   | entry ahead                            | to 10 at one per 8; slack 10   |
+-----------------------------------+----------------------------------------+--------------------------------+
| First set's start request         | f+128 to f+192                         | f+131 to f+173                 |
+-----------------------------------+----------------------------------------+--------------------------------+
| Later set's start request         | E to E+8                               | E+2                            |
+-----------------------------------+----------------------------------------+--------------------------------+
| Header                            | 32 after the latest request, or 8      | 17 to 26 without held          |
|                                   | after the last waiting response, and   | responses; 261 and 262 at one  |
|                                   | at most 264 after the request          | per 4                          |
+-----------------------------------+----------------------------------------+--------------------------------+
| Last data word                    | 546 after the latest header plus 4 per | 1,797 and 1,798 after the      |
|                                   | read, at most 1,826 after the request  | request, slack 34              |
+-----------------------------------+----------------------------------------+--------------------------------+

No run released an entry later than the rule or dropped a read that the
model calls safe. The header rule is loose at lighter loads: at one read per
5 to 8 cycles the header left 18 to 24 cycles after the request, where the
rule allows up to 264. The probe is not part of the project, so these
figures are not repeated by ``make``; the cases and the model's tests are.

The locked unit testbench of the register bank and framer
(``tb_npa_regs_tx``) fails on the repaired RTL::

    ERROR cycle 2382: 34 reads dropped at the allowed rate
    tb_npa_regs_tx: FAIL, 1 errors

Its first phase sends 600 packets, three in four of them reads, one every
four cycles, while its own store model starts a set 4 to 300 cycles after
the previous one ends, and it requires that no read is dropped. Responses
then need about 75% of the TX words for 2,400 cycles, and sets stream in
nearly all of them, so only a framer that lets responses hold a set on TX
without bound meets it, which is the first defect. The testbench runs only
as the command of release 1.0's planted fault ``s5_no_gap_before_header``,
which now fails because the command fails without the fault, so that
fault stands in ``tb/pending`` with this reason. The fault's case variant
(``make tx-framing``) still catches it.

5. Layouts
==========

The first layouts of the repaired RTL (commit dfed0e2, made beside the
checkout in a clone) showed four misses in the project's own checks.

* Release 1.0's core is sized from its cell area, and the framer's 30 new
  cells widened it by one site (145.746 against 145.638 um), moving every
  pin of the abstract that the drop-in builds keep. Release 1.0 now takes
  its released core and fence rows as settings.
* The TX pin spread against ``tclk`` reached 56.5 ps in the compact outline
  and 50.9 ps in release 1.7, and 50.6 ps in release 1.0 once its fences
  were fixed (limit 50 ps). The placer had put the launch flops up to 8 um
  from their pins, one of them behind an LVT port buffer. A pre-tree step
  of every build now places each pin's flop, QN inverter and port buffer in
  the pin's row at the fence's east edge.
* Release 1.7 counted 887 cells added for hold, 468 on macro inputs, with
  289 macro inputs under the 10 ps margin at the tree stage. With the
  launch cells placed in release 1.7's own tree script it counted 759 and
  351; with the placement in the shared pre-tree script, 589 and 168, with
  75 repaired macro inputs, against release 1.3's 1,372 and 912.
* Release 1.0's hand-off model was 10.08 ps optimistic at SS on ``rx0``
  hold (tolerance 9 ps) before the fence rows were fixed, and within 9 ps
  after.

Release 1.5's standard cells then drew 20.977 mW against release 1.3's
20.894 mW, 3.848 mW of it in the clock group, with 327 leaf buffers under
release 1.5's bound of 24 sinks. A trial layout on release 1.3's tree
options drew 3.644 mW in the clock group and 20.788 mW in all, and the
derivative takes those options.

Two more changes followed. The store's answer to register reads during the
default writes replaced the solver's yield (section 2), which changed every
layout. In release 1.3 and release 1.7 the tree builder then gave the TX
launch cells, now together at the east edge, a leaf of their own, and moving
them to the shared TX leaf left that buffer driving nothing, which the count
of cells added for hold refused (``added cell clkbuf_leaf_134_aclk drives
nothing``). The post-tree step now removes such a buffer. The layouts of the
other four builds were byte-identical with and without that step.

The following table gives the final layouts of commit 1b92887 (runs r18-rel,
r18-grade, r18-lp, r18-cp, r18-rf and r18-lpr). DEFs are the routed DEFs'
md5 sums, slacks come from the record runs rec18b and the rest from the
project's own checks.

+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| Build                | DEF      | Setup    | Hold    | ACLK     | RX over   | TX spread | Cells added  |
|                      |          |          |         | skew     | all lanes |           | for hold     |
+======================+==========+==========+=========+==========+===========+===========+==============+
| 1.0                  | 8e4b3b61 | +24.4 ps | +6.1 ps | 29.6 ps  | 19.9 ps   | 27.8 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.2 (1.2 GHz)        | 7e398445 | +27.7 ps | +1.1 ps | 32.7 ps  | 16.3 ps   | 38.6 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.3                  | c39e9176 | +18.8 ps | +4.5 ps | 28.7 ps  | 23.8 ps   | 35.8 ps   | 1,617        |
|                      |          |          |         |          |           |           | (1,201)      |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.4 (compact)        | 840d4e36 | +19.8 ps | +7.4 ps | 63.2 ps  | 10.9 ps   | 32.3 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.5 (register files) | 204dba46 | +18.6 ps | +0.2 ps | 35.8 ps  | 4.2 ps    | 41.3 ps   | -            |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+
| 1.7                  | 008447dd | +20.1 ps | +6.1 ps | 55.2 ps  | 10.8 ps   | 27.7 ps   | 618 (219)    |
+----------------------+----------+----------+---------+----------+-----------+-----------+--------------+

The cells added for hold are counted by role, with those on macro inputs in
brackets, and release 1.3's count sets release 1.7's ceilings at 808 and
400. Release 1.0's abstract and pin file are unchanged, and releases 1.2,
1.3, 1.5 and 1.7 keep their pin positions.

6. Sign-off
===========

The record runs rec18b renewed the rows of ``runs/signoff.csv`` on the
final layouts. Release run rel26 (Release 1.0 sign-off runs, section 10),
from a clean clone of commit e307c64, ended in SIGNOFF PASS for releases
1.2, 1.3, 1.4, 1.5 and 1.7 and in SIGNOFF FAIL for release 1.0, whose only
miss is the pending fault of section 2, and passed 142 of 143 own-check
steps. The routed DEFs were those of section 5.

7. Not checked
==============

* The rules of section 4 were measured by a probe outside the project;
  ``make`` repeats only the cases and the model's tests.
* The new cases run at seed 16 on every build's RTL, and their failure on
  the unrepaired RTL was seen on release 1.0's RTL alone.
* Release 1.1 has no layout of release 1.8, so its sign-off configuration
  was not run; its ECO scripts stay as at commit 2446f61.
* The locked unit testbench of the register bank and framer fails, as
  section 2 gives.
