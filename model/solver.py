# =============================================================================
# solver.py
# Bit-exact reference of the predictor solve
# =============================================================================

"""Bit-exact reference of the noise-predictor solve of one condition.

The solve is written as a program of operations on one 24-bit multiply-add
unit and one reciprocal square root seed unit. solve_condition() runs the
program in order. schedule() places the same program on the cycles of a slot
and on the solver's registers, which is what the RTL executes.
"""

# -----------------------------------------------------------------------------
# Formats
# -----------------------------------------------------------------------------
WIDTH = 24
WORD_MAX = (1 << (WIDTH - 1)) - 1
WORD_MIN = -(1 << (WIDTH - 1))

FRAC_COV = 10         # covariance, history and variance
FRAC_TAP = 20         # factor entries and predictor taps
FRAC_SEED = 22        # reciprocal square root and its square
FRAC_MANT = 20        # normalized pivot mantissa

ONE = 1
ONE22 = 1 << FRAC_SEED

# -----------------------------------------------------------------------------
# Slot schedule
# -----------------------------------------------------------------------------
SOLVE_START = 6
SLOT_CYCLES = 240
CONDITIONS = 16
ENTRIES = 21
LATENCY = 3           # operand read, two multiply-add stages
COUNT_READ = 0        # hit count sampled, usable at offset 1
WINDOW_READY = 3      # window row latched at the end of offset 2
HISTORY_READY = 4     # history row latched at the end of offset 3
HISTORY_WRITE = 124   # history row driven to the macros
COPY_STRIDE = 4       # one coefficient word every four cycles

SOLVE_CYCLES = 3782

# -----------------------------------------------------------------------------
# Entry order
# -----------------------------------------------------------------------------
PAIRS = [(i, j) for i in range(6) for j in range(i, 6)]
PAIR_INDEX = {pair: e for e, pair in enumerate(PAIRS)}

# Factor order is [n0[k-2], n1[k-2], n0[k-1], n1[k-1], n0[k], n1[k]], written
# as indices of the vector [n0[k], n0[k-1], n0[k-2], n1[k], n1[k-1], n1[k-2]].
FACTOR_ORDER = [2, 5, 1, 4, 0, 3]

# Coefficients per reader: own lag 1, other lag 1, own lag 2, other lag 2,
# given as factor positions of the predicted sample's past.
TAP_POSITIONS = {4: [2, 3, 0, 1], 5: [3, 2, 1, 0]}


def entry(p, q):
    """Row entry of the factor positions p and q."""
    i = FACTOR_ORDER[p]
    j = FACTOR_ORDER[q]
    return PAIR_INDEX[(min(i, j), max(i, j))]


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------
def to_signed(value):
    value &= (1 << WIDTH) - 1
    return value - (1 << WIDTH) if value >> (WIDTH - 1) else value


def saturate(value):
    return max(WORD_MIN, min(WORD_MAX, value))


def mac(a, b, c, shift, negate):
    """One multiply-add: sat(c + floor(+-a*b / 2^shift))."""
    product = -(a * b) if negate else a * b
    return saturate(c + (product >> shift))


def seed_table(index):
    """Initial 1/sqrt(m) for mantissa bits [20:15], 12 bits, 11 fraction bits."""
    middle = (index + 0.5) / 32.0
    return int(round(2048.0 / middle ** 0.5))


RSQRT_TABLE = [seed_table(index) for index in range(16, 64)]


def normalize(x):
    """x = mant * 4^(exp - 10), mant in [2^19, 2^21). Non-positive x gives 1.0."""
    if x <= 0:
        return 1 << FRAC_MANT, 0
    exp = x.bit_length() // 2
    shift = 20 - 2 * exp
    mant = x << shift if shift >= 0 else x >> -shift
    return mant, exp


def seed(x):
    """Normalizer and table of the seed unit: mantissa, exponent, first y."""
    mant, exp = normalize(x)
    y0 = RSQRT_TABLE[(mant >> 15) - 16] << 11
    return mant, exp, y0


# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------
class Op:
    """One operation. kind is 'mac' or 'seed'.

    mac:  dest = sat(cmode*c + floor(+-a*b / 2^(shift + dynamic)))
    seed: dest (mantissa), dest_y (first y) and exponent register exp_index
          from operand a
    dynamic is 0, lambda ('lam'), or twice the exponent of seed exp_index.
    history marks an operation whose c operand and lambda are forced to zero
    while the condition's history is not valid. check flags a fault when the
    result (mac) or operand (seed) is at or below zero.
    """

    def __init__(self, kind, dest, a, b=None, c=None, cmode=0, negate=False,
                 shift=0, dynamic=None, history=False, check=False,
                 exp_index=None, dest_y=None, group=""):
        self.kind = kind
        self.dest = dest
        self.a = a
        self.b = b
        self.c = c
        self.cmode = cmode
        self.negate = negate
        self.shift = shift
        self.dynamic = dynamic
        self.history = history
        self.check = check
        self.exp_index = exp_index
        self.dest_y = dest_y
        self.group = group

    def sources(self):
        names = [self.a]
        if self.kind == "mac":
            names.append(self.b)
            if self.cmode != 0:
                names.append(self.c)
        return [name for name in names if name not in CONSTANTS]

    def results(self):
        if self.kind == "seed":
            return [self.dest, self.dest_y]
        return [self.dest]


CONSTANTS = {"ONE": ONE, "ONE22": ONE22}


def reciprocal(program, source, index, group, check):
    """Seed, two Newton steps and the square: s = 1/(2m), exponent index."""
    mant = "M%d" % index
    y = "Y%d_0" % index
    program.append(Op("seed", mant, source, dest_y=y, exp_index=index,
                      check=check, group=group))
    for step in (1, 2):
        half_square = "T%d_%d" % (index, step)
        residual = "R%d_%d" % (index, step)
        y_next = "Y%d_%d" % (index, step)
        program.append(Op("mac", half_square, y, y, shift=23, group=group))
        program.append(Op("mac", residual, mant, half_square, "ONE22", cmode=1,
                          negate=True, shift=19, group=group))
        program.append(Op("mac", y_next, y, residual, y, cmode=1, shift=23,
                          group=group))
        y = y_next
    result = "S%d" % index
    program.append(Op("mac", result, y, y, shift=23, group=group))
    return result


def output_name(reader, index):
    return "V%d_%d" % (reader, index)


def build_program():
    program = []

    # reciprocal of the hit count
    inverse_count = reciprocal(program, "N", 0, "count", False)

    # normalize and blend
    for e in range(ENTRIES):
        program.append(Op("mac", "D%d" % e, "W%d" % e, inverse_count,
                          "H%d" % e, cmode=-1, shift=11, dynamic=0,
                          history=True, group="blend"))
        program.append(Op("mac", "B%d" % e, "D%d" % e, "ONE", "H%d" % e,
                          cmode=1, dynamic="lam", history=True,
                          group="blend"))

    # factor entries by position, current names
    current = {}
    for p in range(6):
        for q in range(p + 1):
            current[(p, q)] = "B%d" % entry(p, q)

    # tap outputs land in their coefficient registers
    output_of = {}
    for reader, position in ((0, 4), (1, 5)):
        for index, past in enumerate(TAP_POSITIONS[position]):
            output_of[(position, past)] = output_name(reader, index)

    factor = {}
    for k in range(4):
        group = "pivot %d" % k
        scale = reciprocal(program, current[(k, k)], k + 1, group, True)
        for i in range(k + 1, 6):
            name = "L%d%d" % (i, k)
            if k == 3 and i >= 4:
                name = output_of[(i, 3)]
            program.append(Op("mac", name, current[(i, k)], scale,
                              shift=1, dynamic=k + 1, group=group))
            factor[(i, k)] = name
        for i in range(k + 1, 6):
            for j in range(k + 1, i + 1):
                if (i, j) == (5, 4):
                    continue
                name = "A%d%d_%d" % (i, j, k)
                final = k == 3 and i == j
                if final:
                    name = output_name(i - 4, 4)
                program.append(Op("mac", name, factor[(i, k)],
                                  current[(j, k)], current[(i, j)], cmode=1,
                                  negate=True, shift=FRAC_TAP, check=final,
                                  group=group))
                current[(i, j)] = name

    # back substitution, taps = L21 * inv(L11)
    for position in (4, 5):
        taps = {3: factor[(position, 3)]}
        for j in (2, 1, 0):
            value = factor[(position, j)]
            for m in range(3, j, -1):
                last = m == j + 1
                name = output_of[(position, j)] if last else "P%d%d_%d" % (position, j, m)
                program.append(Op("mac", name, taps[m], factor[(m, j)], value,
                                  cmode=1, negate=True, shift=FRAC_TAP,
                                  group="taps"))
                value = name
            taps[j] = value
    return program


PROGRAM = build_program()


# -----------------------------------------------------------------------------
# Execution
# -----------------------------------------------------------------------------
def execute_op(op, values, exponents, hist_valid, lam):
    """Apply one operation to the value table. Returns True on a fault."""
    fault = False
    if op.kind == "seed":
        x = values[op.a]
        mant, exp, y0 = seed(x)
        values[op.dest] = mant
        values[op.dest_y] = y0
        exponents[op.exp_index] = exp
        fault = op.check and x <= 0
        return fault
    a = values[op.a] if op.a not in CONSTANTS else CONSTANTS[op.a]
    b = values[op.b] if op.b not in CONSTANTS else CONSTANTS[op.b]
    keep = hist_valid or not op.history
    c = 0
    if op.cmode != 0 and keep:
        c = CONSTANTS[op.c] if op.c in CONSTANTS else values[op.c]
        c = -c if op.cmode < 0 else c
    shift = op.shift
    if op.dynamic == "lam":
        shift += lam if keep else 0
    elif op.dynamic is not None:
        shift += 2 * exponents[op.dynamic]
    result = mac(a, b, c, shift, op.negate)
    values[op.dest] = result
    return op.check and result <= 0


def input_values(W, N, H):
    values = {"N": int(N) & 0xFFFF}
    for e in range(ENTRIES):
        values["W%d" % e] = to_signed(int(W[e]))
        values["H%d" % e] = to_signed(int(H[e]))
    return values


def run(W, N, H, hist_valid, lam):
    """Run the program in order. Returns values and the fault flag."""
    values = input_values(W, N, H)
    exponents = {}
    fault = False
    for op in PROGRAM:
        fault |= execute_op(op, values, exponents, hist_valid, lam)
    return values, fault


def unsigned(value):
    return value & ((1 << WIDTH) - 1)


def solve_condition(W, N, ovf, H, hist_valid, lam, prev_coefs):
    """Solve one condition. Rows and coefficients are 24-bit values."""
    skip = N == 0 or bool(ovf)
    if skip:
        return {"skip": True, "pivot_fault": False, "H_new": list(H),
                "hist_valid_new": bool(hist_valid),
                "coefs": [list(reader) for reader in prev_coefs]}
    values, fault = run(W, N, H, hist_valid, lam & 7)
    h_new = [unsigned(values["B%d" % e]) for e in range(ENTRIES)]
    if fault:
        coefs = [list(reader) for reader in prev_coefs]
    else:
        coefs = [[unsigned(values[output_name(reader, index)])
                  for index in range(5)] for reader in (0, 1)]
    return {"skip": False, "pivot_fault": fault, "H_new": h_new,
            "hist_valid_new": True, "coefs": coefs}


def default_coefs(default_var):
    """Reset coefficients of one reader: no taps, variance DEFAULT_VAR << 8."""
    return [0, 0, 0, 0, (default_var & 0xFFFF) << 8]


def pack_words(values):
    """Five 24-bit values of one reader as (word 0, word 1)."""
    pair = 0
    for index, value in enumerate(values):
        pair |= (value & ((1 << WIDTH) - 1)) << (WIDTH * index)
    return pair & ((1 << 64) - 1), pair >> 64


# -----------------------------------------------------------------------------
# Schedule
# -----------------------------------------------------------------------------
INPUT_READY = {"N": COUNT_READ + 1}
INPUT_WRITTEN = {"N": COUNT_READ}
for _e in range(ENTRIES):
    INPUT_READY["W%d" % _e] = WINDOW_READY
    INPUT_READY["H%d" % _e] = HISTORY_READY
    INPUT_WRITTEN["W%d" % _e] = WINDOW_READY - 1
    INPUT_WRITTEN["H%d" % _e] = HISTORY_READY - 1


def fixed_register(name):
    """Register of a value that has a fixed home, or None."""
    if name == "N":
        return "NCOUNT"
    head = name[0]
    if head == "W":
        return "T%s" % name[1:]
    if head in "HB":
        return "H%s" % name[1:]
    if head == "M":
        return "MANT"
    if head == "Y":
        return "Y"
    if head == "V":
        reader, index = name[1:].split("_")
        return "C%d" % (5 * int(reader) + int(index))
    return None


def schedule():
    """List-schedule PROGRAM and allocate registers.

    Returns a dict with 'issue' (op index -> offset), 'register'
    (value -> register), 'last_issue', 'pool' (extra registers used).
    """
    producers = {}
    for index, op in enumerate(PROGRAM):
        for name in op.results():
            producers[name] = index
    consumers = {index: [] for index in range(len(PROGRAM))}
    for index, op in enumerate(PROGRAM):
        for name in op.sources():
            if name in producers:
                consumers[producers[name]].append(index)

    # latest issue cycle of each op, earliest deadline first
    height = [0] * len(PROGRAM)
    for index in range(len(PROGRAM) - 1, -1, -1):
        later = [height[other] for other in consumers[index]]
        height[index] = LATENCY + (max(later) if later else 0)
    horizon = max(height)
    latest = [horizon - height[index] for index in range(len(PROGRAM))]
    for index in range(len(PROGRAM) - 1, -1, -1):
        if PROGRAM[index].dest.startswith("B"):
            latest[index] = min(latest[index], HISTORY_WRITE - LATENCY)
        for other in consumers[index]:
            latest[index] = min(latest[index], latest[other] - LATENCY)

    ready = dict(INPUT_READY)
    issue = {}
    pending = set(range(len(PROGRAM)))
    cycle = 1
    while pending:
        candidates = []
        for index in pending:
            op = PROGRAM[index]
            if all(ready.get(name, 10 ** 9) <= cycle for name in op.sources()):
                candidates.append(index)
        if candidates:
            chosen = min(candidates, key=lambda index: (latest[index], index))
            issue[chosen] = cycle
            pending.remove(chosen)
            for name in PROGRAM[chosen].results():
                ready[name] = cycle + LATENCY
        cycle += 1
    last_issue = max(issue.values())

    # live ranges: written at the end of a cycle, read during a cycle
    written = dict(INPUT_WRITTEN)
    last_read = {}
    for index, op in enumerate(PROGRAM):
        for name in op.results():
            written[name] = issue[index] + LATENCY - 1
        for name in op.sources():
            last_read[name] = max(last_read.get(name, 0), issue[index])
    for e in range(ENTRIES):
        last_read["B%d" % e] = max(last_read.get("B%d" % e, 0), HISTORY_WRITE)
    coef_end = last_issue + COPY_STRIDE * 4
    for reader in (0, 1):
        for index in range(5):
            last_read[output_name(reader, index)] = coef_end

    register = {}
    occupied = {}
    order = sorted(written, key=lambda name: written[name])
    for name in order:
        home = fixed_register(name)
        if home is not None:
            register[name] = home
    for name in order:
        if name in register:
            home = register[name]
            occupied.setdefault(home, []).append(name)
    pool = ["T%d" % e for e in range(ENTRIES)]
    extra = 0
    for name in order:
        if name in register:
            continue
        start = written[name]
        end = last_read.get(name, start)
        chosen = None
        for candidate in pool:
            if all(last_read.get(other, written[other]) <= start
                   or written[other] >= end
                   for other in occupied.get(candidate, [])):
                chosen = candidate
                break
        if chosen is None:
            chosen = "X%d" % extra
            extra += 1
            pool.append(chosen)
        register[name] = chosen
        occupied.setdefault(chosen, []).append(name)

    # no two values may be live in one register at once
    for home, names in occupied.items():
        spans = sorted((written[name], last_read.get(name, written[name]), name)
                       for name in names)
        for first, second in zip(spans, spans[1:]):
            if first[1] > second[0]:
                raise AssertionError("register %s holds %s and %s"
                                     % (home, first[2], second[2]))
    for e in range(ENTRIES):
        producer = producers["B%d" % e]
        if issue[producer] + LATENCY > HISTORY_WRITE:
            raise AssertionError("history entry %d is late" % e)

    # a coefficient word is registered in the cycle before its write
    reads, writes = coefficient_offsets(last_issue)
    for word, values in enumerate(WORD_VALUES):
        for reader, index in values:
            if written[output_name(reader, index)] > writes[word] - 2:
                raise AssertionError("coefficient word %d is late" % word)
    for index, op in enumerate(PROGRAM):
        if op.check and issue[index] + LATENCY - 1 > writes[0] - 2:
            raise AssertionError("fault flag is late")

    return {"issue": issue, "register": register, "last_issue": last_issue,
            "pool": extra, "written": written, "last_read": last_read}


# values that each coefficient word carries, as (reader, value index)
WORD_VALUES = [[(0, 0), (0, 1), (0, 2)], [(0, 2), (0, 3), (0, 4)],
               [(1, 0), (1, 1), (1, 2)], [(1, 2), (1, 3), (1, 4)]]


def coefficient_offsets(last_issue):
    """Slot offsets of the four active-set reads and shadow-set writes."""
    reads = [last_issue + COPY_STRIDE * word for word in range(4)]
    writes = [offset + 3 for offset in reads]
    return reads, writes


def solve_cycles(last_issue):
    return SOLVE_START + (CONDITIONS - 1) * SLOT_CYCLES + coefficient_offsets(last_issue)[1][-1]


def run_scheduled(W, N, H, hist_valid, lam, plan=None):
    """Run the program cycle by cycle on the allocated registers.

    Operands are read at issue and results written at the end of
    issue + LATENCY - 1, as in the RTL. Returns the register contents at the
    end of the slot's last issue and the fault flag.
    """
    plan = plan or schedule()
    register = plan["register"]
    files = {}
    start = input_values(W, N, H)
    for name, value in start.items():
        files[register[name]] = value
    by_cycle = {}
    for index, cycle in plan["issue"].items():
        by_cycle[cycle] = index
    exponents = {}
    writes = {}
    fault = False
    for cycle in range(plan["last_issue"] + LATENCY):
        index = by_cycle.get(cycle)
        if index is not None:
            op = PROGRAM[index]
            view = {name: files[register[name]] for name in op.sources()}
            local_exponents = dict(exponents)
            fault |= execute_op(op, view, local_exponents, hist_valid, lam)
            late = cycle + LATENCY - 1
            for name in op.results():
                writes.setdefault(late, []).append((register[name], view[name]))
            if op.kind == "seed":
                writes.setdefault(late, []).append(("E%d" % op.exp_index,
                                                    local_exponents[op.exp_index]))
        for home, value in writes.pop(cycle, []):
            if home.startswith("E"):
                exponents[int(home[1:])] = value
            else:
                files[home] = value
    return files, fault
