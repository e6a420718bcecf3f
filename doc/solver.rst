.. ============================================================================
.. solver.rst
.. Kirtle-NPA solver formats and schedule
.. ============================================================================

=====================
Kirtle-NPA Solver
=====================

1. Design
=========

The solver turns each condition's covariance window into a cross-track noise
predictor. For each of the 16 conditions in turn it reads the closed window
row W and the history row H, normalizes W by the condition's hit count N,
blends the result into the history, writes the new history row, and factors
it. Each reader r gets four predictor taps and its residual noise variance.
The taps predict n_r[k] from n_0 and n_1 at lags 1 and 2.

All arithmetic runs on one 24-bit multiply-add unit (the MAC) with two
pipeline stages, plus a seed unit that gives a first reciprocal square root
from a table. Every step is one operation of a fixed program. The program and
its placement on the cycles of a condition's slot are produced by
``model/solver.py``, which is also the bit-exact reference used by the block
model. The microcode ROM and the schedule table in section 9 are generated
from it by ``model/gen_solver.py``.

Each condition has a slot of 240 cycles. Slot c starts at CLOSE + 6 + 240c,
where CLOSE is the cycle in which ``win_close`` is asserted. The last
coefficient write of condition 15 falls 3,782 cycles after CLOSE, below the
4,000-cycle requirement.

2. Formats
==========

Every value is a 24-bit two's complement word. The formats are listed in the
following table, as integer and fraction bits after the sign.

=====================  ======  ========  ==================================
Quantity               Format  Fraction  Range
=====================  ======  ========  ==================================
Window entry W         S23.0   0         wrapping sum of products, LSB^2
Hit count N            U16.0   0         1 to 65,535 when solved
History H, W/N, D      S13.10  10        -8,192 to 8,192 LSB^2
Factor entries L       S3.20   20        -8 to 8
Predictor taps         S3.20   20        -8 to 8
Residual variance      S13.10  10        LSB^2
Mantissa m             S3.20   20        0.5 to 2
Seed y, 1/(2m)         S1.22   22        -2 to 2
``DEFAULT_VAR``        U14.2   2         variance after reset, LSB^2
=====================  ======  ========  ==================================

The default variance written after reset is ``{DEFAULT_VAR, 8'h00}``, which
in the variance format is ``DEFAULT_VAR`` / 4 LSB^2. The reset value 0x0100
gives 64 LSB^2.

3. Arithmetic
=============

3.1 Multiply-add
----------------

Every MAC operation computes

   y = sat(c' + floor(p / 2^S)),   p = a * b or -(a * b),   c' = 0, c or -c

with a, b and c taken from the solver's registers or the constants 1 and
2^22. The shift S is the operation's static shift plus an optional dynamic
part, which is either lambda or twice an exponent E held by the seed unit.
The floor is an arithmetic right shift of the full 48-bit product. sat clamps
to -2^23 .. 2^23 - 1. No other rounding occurs anywhere in the solve.
x - ((a * b) >> S) stands for c' = x and p = -(a * b), so the floor applies to
the negated product.

An operation issued at slot offset i reads its operands in cycle i, and its
result is written at the end of cycle i + 2. The earliest dependent operation
issues at i + 3. One operation issues per cycle.

3.2 Seed unit
-------------

The seed unit takes one operand x and normalizes it as x = m * 4^(E - 10),
with the mantissa m = x * 4^(10 - E) in 2^19 .. 2^21 - 1 (0.5 to 2 in S3.20)
and E = floor(bitlength(x) / 2), 0 to 11. For E = 11 the mantissa is
x >> 2. A zero or negative x gives m = 2^20 and E = 0. The first estimate of
1/sqrt(m) is y0 = TABLE[m >> 15] << 11, from the 48-entry table

   TABLE[i] = round(2048 / sqrt((i + 0.5) / 32)),   i = 16 .. 63

The seed unit shares the issue slot and the three-cycle latency of the MAC,
and writes m, y0 and E together.

3.3 Reciprocal
--------------

A reciprocal takes seven MAC operations after the seed. Each of two Newton
steps is

   t = (y * y) >> 23
   h = 2^22 - ((m * t) >> 19)
   y = y + ((y * h) >> 23)

and the last operation squares y once more, s = (y * y) >> 23, which is
1/(2m) in S1.22. With the table above, s is within 5 LSB of 1/(2m) for every
mantissa.

4. Program
==========

4.1 Normalization and blend
---------------------------

The reciprocal of N gives s_N and E_N. For every entry e, in the pair order of
the covariance row,

   D_e  = -H_e + ((W_e * s_N) >> (11 + 2 E_N))
   H'_e =  H_e + ((D_e * 1) >> lambda)

so that H' = H + (W/N - H) >> lambda. When the condition's history is not
valid, the H_e operand and lambda of both operations are taken as zero, and
H' = W/N. H' is written to the history row and is the matrix that is factored.

4.2 Factorization
-----------------

The 6x6 matrix H' is taken in the order
[n0[k-2], n1[k-2], n0[k-1], n1[k-1], n0[k], n1[k]], which is the 3x3 matrix of
2x2 blocks of lags 2, 1 and 0. An LDL^T factorization eliminates the first
four positions. For k = 0 to 3:

1. The pivot d_k = A[k][k] goes through the seed unit (check at or below
   zero) and a reciprocal, giving s_k and E_k.
2. L[i][k] = (A[i][k] * s_k) >> (1 + 2 E_k) for i = k+1 .. 5.
3. A[i][j] = A[i][j] - ((L[i][k] * A[j][k]) >> 20) for k < j <= i, except
   the entry (5, 4), which no output needs.

After the fourth step, A[4][4] and A[5][5] are the residual variances of
reader 0 and reader 1 (check at or below zero).

4.3 Taps
--------

The taps P = L21 * inv(L11) follow by back substitution, for r = 4 and 5:

   P[r][3] = L[r][3]
   P[r][j] = L[r][j] - sum over m = 3 down to j+1 of (P[r][m] * L[m][j]) >> 20

with one operation per term, in the order of m given. The coefficients of a
reader are listed in the following table.

=====  =====================  =====================
Value  Reader 0 (r = 4)       Reader 1 (r = 5)
=====  =====================  =====================
v0     P[4][2], own lag 1     P[5][3], own lag 1
v1     P[4][3], other lag 1   P[5][2], other lag 1
v2     P[4][0], own lag 2     P[5][1], own lag 2
v3     P[4][1], other lag 2   P[5][0], other lag 2
v4     A[4][4], variance      A[5][5], variance
=====  =====================  =====================

The prediction of reader r is n_r[k] = v0 n_r[k-1] + v1 n_r'[k-1] +
v2 n_r[k-2] + v3 n_r'[k-2], where r' is the other reader.

The program has 138 operations: 8 for the count reciprocal, 42 for the blend,
32 for the pivot reciprocals, 14 for L, 30 for the updates and 12 for the
taps.

5. Slot
=======

The events of one slot are given in the following table as offsets from the
slot start. Every event takes place for every condition, skipped ones
included.

======  ==============================================================
Offset  Event
======  ==============================================================
0       window row read ``{0, region, c}``, hit count and overflow sampled
1       history row read ``{2, c}``, first operation (seed of N)
2       window row latched
3       history row latched
120     history write slot reserved (``steal_wr_reserve``)
124     history row written (``steal_wr``), history-valid flag set
161     last operation issued
161     active-set read of word 0, then every 4 cycles
164     shadow-set write of word 0, then every 4 cycles
176     last shadow-set write
======  ==============================================================

Words are taken in the order reader 0 word 0, reader 0 word 1, reader 1
word 0, reader 1 word 1. Each active-set read returns its data at the read
offset + 2, and the write at + 3 stores either the solved word or, for a
skipped or faulted condition, the word just read.

The value reported in ``SOLVE_CYCLES`` is the cycle of the last coefficient
write of condition 15 less CLOSE, which is 6 + 15 x 240 + 176 = 3,782.

6. Special cases
================

A condition with N = 0 or its overflow flag set is skipped. Its history row
is written back unchanged at offset 124, its history-valid flag is kept, and
its four coefficient words are copied from the active set to the shadow set.
``ev_skip`` is asserted for one cycle at offset 2.

A pivot d_k or a residual variance at or below zero is a pivot fault. The
history row and flag are updated as usual, the coefficients are copied as for
a skip, and ``ev_pivot`` is asserted for one cycle at offset 164.

7. Coefficient store
====================

The store is one 128x64 single-port macro with two sets. A word address is
``{set, condition[3:0], reader, word}``. A reader's values v0 to v4 occupy
bits 24i+23 .. 24i of a 128-bit pair, with word 0 holding bits 63:0 and
word 1 bits 127:64. Bits 127:120 are zero.

After reset the solver waits for ``first_sample``, which window control
pulses in the cycle of the first sample word after reset. In that cycle the
solver captures ``default_var``, and in the 128 cycles that follow it writes
all 128 words from address 0, taps 0 and the captured variance. ``solve_done``
is asserted in the cycle after the last write, and the store starts the
stream of set 0 without a swap. ``init_busy`` is high from reset to that
cycle, and a window close is ignored while it is high. A later
``first_sample`` pulse before the next reset is ignored.

After a solve, ``solve_done`` marks all 16 conditions processed. The store
swaps the sets when the stream of the active set is no longer busy and then
starts the stream of the new active set.

The store grants one access per cycle. The solver is served first, then the
stream, then register reads. The data of a read is valid two cycles after its
grant. The solver always reads the set given by ``active_set`` and writes the
other one at the time of each access.

8. Ports
========

8.1 Solver
----------

The ports of ``npa_solver`` are listed in the following table. All are on
``aclk``.

=====================  ===  =====  ============================================
Port                   Dir  Width  Use
=====================  ===  =====  ============================================
``aclk``               in   1      core clock
``rst_a``              in   1      synchronous reset, active high
``scan_en``            in   1      clock gate test enable
``win_close``          in   1      window close, cycle CLOSE
``close_region``       in   1      region of the window that closed
``close_lambda``       in   3      blend shift of that window
``default_var``        in   16     ``DEFAULT_VAR`` register
``first_sample``       in   1      first sample word after reset, one cycle
``sv_cond``            out  4      condition whose count is read
``sv_hits``            in   16     hit count of ``sv_cond`` in the closed region
``sv_ovf``             in   1      overflow flag of ``sv_cond``
``steal_rd``           out  1      row read
``steal_rd_addr``      out  6      row read address
``steal_rd_data``      in   504    row read data, two cycles after ``steal_rd``
``steal_wr_reserve``   out  1      write slot reserved
``steal_wr``           out  1      history row write, four cycles after
``steal_wr_addr``      out  6      history row address
``steal_wr_data``      out  504    history row data
``sv_req``             out  1      coefficient store access
``sv_we``              out  1      write
``sv_addr``            out  7      word address including the set
``sv_wdata``           out  64     write data
``sv_rdata``           in   64     read data, two cycles after the access
``active_set``         in   1      set that streams
``solve_done``         out  1      all conditions processed, or defaults written
``init_busy``          out  1      defaults pending or being written
``hist_valid``         out  16     history-valid flags
``ev_skip``            out  1      one cycle per skipped condition
``ev_pivot``           out  1      one cycle per pivot fault
``solve_cycles``       out  16     CLOSE to the last coefficient write
=====================  ===  =====  ============================================

8.2 Coefficient store
---------------------

The ports of ``npa_coef_store`` are listed in the following table. All are on
``aclk``. A stream read is held with its address until ``st_rvalid``, and a
register read until ``cr_grant``.

=====================  ===  =====  ============================================
Port                   Dir  Width  Use
=====================  ===  =====  ============================================
``aclk``               in   1      core clock
``rst_a``              in   1      synchronous reset, active high
``sv_req``             in   1      solver access, always granted
``sv_we``              in   1      solver write
``sv_addr``            in   7      solver word address
``sv_wdata``           in   64     solver write data
``sv_rdata``           out  64     read data, two cycles after a grant
``solve_done``         in   1      sets ready to swap, or defaults written
``init_busy``          in   1      defaults pending or being written
``active_set``         out  1      set that streams
``stream_start``       out  1      start of a set's stream
``stream_busy``        in   1      stream in progress
``st_req``             in   1      stream read, held until ``st_rvalid``
``st_addr``            in   7      stream word, bit 6 replaced by the active set
``st_rdata``           out  64     stream read data
``st_rvalid``          out  1      stream read data valid
``cr_req``             in   1      register read, held until ``cr_grant``
``cr_addr``            in   7      register read word address
``cr_grant``           out  1      register read granted
``cr_rdata``           out  64     register read data
``cr_rvalid``          out  1      register read data valid
=====================  ===  =====  ============================================

9. Schedule
===========

The operations of one slot are listed in the following table, by issue
offset. Results are named as in section 4 (B is H', S a reciprocal, T, R and
Y the Newton values, V the coefficients), with the register that holds them.
H0 to H20 hold the history row and H', T0 to T20 the window row and the
working values, C0 to C9 the coefficients.

.. include:: solver_schedule.rst
