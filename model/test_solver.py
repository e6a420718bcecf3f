# =============================================================================
# test_solver.py
# Unit tests of the predictor solve reference
# =============================================================================

import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import solver  # noqa: E402

# Tap error allowed against a floating-point solve. The history format
# resolves 2^-10 LSB^2, so the error grows as the smallest eigenvalue of the
# past block (in LSB^2) falls. Variances may be off by a fraction plus one
# quarter LSB^2.
TAP_TOLERANCE = 1e-4
TAP_TOLERANCE_EIGEN = 2e-3
VARIANCE_TOLERANCE = 2e-3


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------
def ar_window(generator, length, rho1, rho2, cross, sigma):
    """Window row and hit count of two coupled AR(2) noise tracks, 7-bit."""
    drive = generator.normal(size=(2, length + 16))
    noise = numpy.zeros((2, length + 16))
    for k in range(2, length + 16):
        for r in (0, 1):
            noise[r, k] = (rho1 * noise[r, k - 1] + rho2 * noise[r, k - 2]
                           + drive[r, k] + cross * drive[1 - r, k])
    samples = numpy.clip(numpy.round(noise * sigma), -64, 63).astype(numpy.int64)
    n0 = samples[0, 16:]
    n1 = samples[1, 16:]
    vector = [n0[2:], n0[1:-1], n0[:-2], n1[2:], n1[1:-1], n1[:-2]]
    row = [int(numpy.sum(vector[i] * vector[j])) for i, j in solver.PAIRS]
    return [value & 0xFFFFFF for value in row], length - 2


def covariance(row, count):
    matrix = numpy.zeros((6, 6))
    for e, (i, j) in enumerate(solver.PAIRS):
        matrix[i, j] = matrix[j, i] = solver.to_signed(row[e]) / count
    return matrix


def float_predictors(matrix):
    """Taps and residual variance per reader by a floating-point solve."""
    result = []
    for current, past in ((0, [1, 4, 2, 5]), (3, [4, 1, 5, 2])):
        block = matrix[numpy.ix_(past, past)]
        cross = matrix[past, current]
        taps = numpy.linalg.solve(block, cross)
        result.append((taps, matrix[current, current] - cross @ taps))
    return result


def decode(coefs):
    taps = [[solver.to_signed(value) / 2.0 ** solver.FRAC_TAP for value in reader[:4]]
            for reader in coefs]
    variances = [solver.to_signed(reader[4]) / 2.0 ** solver.FRAC_COV for reader in coefs]
    return taps, variances


PREVIOUS = [[0x111111, 0x222222, 0x333333, 0x444444, 0x055555],
            [0x666666, 0x777777, 0x888888, 0x999999, 0x0AAAAA]]


# -----------------------------------------------------------------------------
# Accuracy
# -----------------------------------------------------------------------------
def test_matches_float_solve():
    generator = numpy.random.default_rng(7)
    checked = 0
    for _ in range(40):
        rho1 = generator.uniform(-1.2, 1.2)
        rho2 = generator.uniform(-0.5, 0.1)
        cross = generator.uniform(0.0, 0.8)
        sigma = generator.uniform(1.5, 10.0)
        length = int(generator.integers(512, 4096))
        row, count = ar_window(generator, length, rho1, rho2, cross, sigma)
        matrix = covariance(row, count)
        past = matrix[numpy.ix_([1, 4, 2, 5], [1, 4, 2, 5])]
        eigen = numpy.linalg.eigvalsh(past)
        if eigen[0] < 0.1:
            continue
        expected = float_predictors(matrix)
        if min(variance for _, variance in expected) < 1.0:
            continue
        result = solver.solve_condition(row, count, 0, [0] * 21, False, 3, PREVIOUS)
        assert not result["skip"]
        assert not result["pivot_fault"]
        taps, variances = decode(result["coefs"])
        for reader in (0, 1):
            expected_taps, expected_variance = expected[reader]
            error = numpy.max(numpy.abs(numpy.array(taps[reader]) - expected_taps))
            limit = TAP_TOLERANCE + TAP_TOLERANCE_EIGEN / eigen[0]
            assert error < limit, (reader, taps[reader], expected_taps)
            limit = VARIANCE_TOLERANCE * expected_variance + 0.25
            assert abs(variances[reader] - expected_variance) < limit
        checked += 1
    assert checked >= 20


def test_normalized_window_is_w_over_n():
    generator = numpy.random.default_rng(11)
    for _ in range(50):
        count = int(generator.integers(1, 65536))
        row = [int(generator.integers(-4096, 4096)) * count & 0xFFFFFF for _ in range(21)]
        row = [value if abs(solver.to_signed(value)) < 1 << 23 else 0 for value in row]
        values, _ = solver.run(row, count, [0] * 21, False, 5)
        for e in range(21):
            exact = solver.to_signed(row[e]) * 2 ** solver.FRAC_COV / count
            assert abs(values["B%d" % e] - exact) <= 1 + abs(exact) * 2.0 ** -19


def test_reciprocal_square_root():
    for mant in range(1 << 19, 1 << 21, 97):
        x = mant << 2
        values = {"x": x}
        program = []
        result = solver.reciprocal(program, "x", 1, "test", True)
        exponents = {}
        for op in program:
            solver.execute_op(op, values, exponents, True, 0)
        m = mant / 2.0 ** 20
        assert abs(values[result] / 2.0 ** 22 - 1.0 / (2.0 * m)) < 5 * 2.0 ** -22


# -----------------------------------------------------------------------------
# Blend and history
# -----------------------------------------------------------------------------
def test_blend_with_history():
    count = 16
    row = [(e * 100 - 700) * count & 0xFFFFFF for e in range(21)]
    history = [(e * 37 - 333) & 0xFFFFFF for e in range(21)]
    first = solver.solve_condition(row, count, 0, history, False, 0, PREVIOUS)
    for e in range(21):
        exact = (e * 100 - 700) << solver.FRAC_COV
        assert abs(solver.to_signed(first["H_new"][e]) - exact) <= 1
    for lam in range(8):
        result = solver.solve_condition(row, count, 0, history, True, lam, PREVIOUS)
        assert result["hist_valid_new"]
        for e in range(21):
            normalized = solver.to_signed(first["H_new"][e])
            old = solver.to_signed(history[e])
            assert solver.to_signed(result["H_new"][e]) == old + ((normalized - old) >> lam)


def test_blend_without_history_takes_window():
    count = 3
    row = [(e + 1) * count * 10 & 0xFFFFFF for e in range(21)]
    history = [0x7FFFFF] * 21
    result = solver.solve_condition(row, count, 0, history, False, 7, PREVIOUS)
    assert result["hist_valid_new"]
    for e in range(21):
        assert solver.to_signed(result["H_new"][e]) in ((e + 1) * 10240, (e + 1) * 10240 - 1)


# -----------------------------------------------------------------------------
# Skips and faults
# -----------------------------------------------------------------------------
def test_skip_no_hits():
    history = list(range(21))
    result = solver.solve_condition([5] * 21, 0, 0, history, True, 3, PREVIOUS)
    assert result["skip"] and not result["pivot_fault"]
    assert result["H_new"] == history
    assert result["coefs"] == PREVIOUS
    assert result["hist_valid_new"]


def test_skip_overflow():
    history = list(range(21))
    result = solver.solve_condition([5] * 21, 100, 1, history, False, 3, PREVIOUS)
    assert result["skip"]
    assert result["H_new"] == history
    assert result["coefs"] == PREVIOUS
    assert not result["hist_valid_new"]


def test_pivot_fault_zero_window():
    result = solver.solve_condition([0] * 21, 10, 0, [0] * 21, False, 0, PREVIOUS)
    assert not result["skip"]
    assert result["pivot_fault"]
    assert result["coefs"] == PREVIOUS
    assert result["H_new"] == [0] * 21
    assert result["hist_valid_new"]


def test_pivot_fault_singular_past():
    # both readers carry the same noise, so the second pivot is zero
    generator = numpy.random.default_rng(5)
    samples = generator.integers(-20, 20, size=1000)
    vector = [samples[2:], samples[1:-1], samples[:-2], samples[2:], samples[1:-1], samples[:-2]]
    row = [int(numpy.sum(vector[i] * vector[j])) & 0xFFFFFF for i, j in solver.PAIRS]
    result = solver.solve_condition(row, 998, 0, [0] * 21, False, 0, PREVIOUS)
    assert result["pivot_fault"]
    assert result["coefs"] == PREVIOUS


# -----------------------------------------------------------------------------
# Packing and schedule
# -----------------------------------------------------------------------------
def test_defaults_and_packing():
    assert solver.default_coefs(0x0100) == [0, 0, 0, 0, 0x010000]
    word0, word1 = solver.pack_words(solver.default_coefs(0x0100))
    assert word0 == 0 and word1 == 0x0100 << 40
    word0, word1 = solver.pack_words([0xABCDEF, 0x123456, 0x789ABC, 0xDEF012, 0x345678])
    assert word0 == 0x9ABC123456ABCDEF
    assert word1 == 0x00345678DEF01278


def test_schedule_matches_program():
    plan = solver.schedule()
    assert solver.solve_cycles(plan["last_issue"]) == solver.SOLVE_CYCLES
    assert solver.SOLVE_CYCLES < 4000
    reads, writes = solver.coefficient_offsets(plan["last_issue"])
    assert writes[-1] < solver.SLOT_CYCLES
    cycles = list(plan["issue"].values())
    assert len(cycles) == len(set(cycles))
    generator = random.Random(3)
    for _ in range(30):
        row = [generator.randrange(1 << 24) for _ in range(21)]
        for e, (i, j) in enumerate(solver.PAIRS):
            if i == j:
                row[e] = generator.randrange(1 << 20)
        count = generator.randrange(1, 65536)
        history = [generator.randrange(1 << 24) for _ in range(21)]
        valid = generator.random() < 0.5
        lam = generator.randrange(8)
        values, fault = solver.run(row, count, history, valid, lam)
        files, scheduled_fault = solver.run_scheduled(row, count, history, valid, lam, plan)
        assert fault == scheduled_fault
        for e in range(21):
            assert files["H%d" % e] == values["B%d" % e]
        for reader in (0, 1):
            for index in range(5):
                name = solver.output_name(reader, index)
                assert files[plan["register"][name]] == values[name]


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except AssertionError as error:
            failed += 1
            print("FAIL %s: %s" % (test.__name__, error))
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    sys.exit(1 if failed else 0)
