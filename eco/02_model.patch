--- a/model/README.rst
+++ b/model/README.rst
@@ -48,7 +48,8 @@
 Configuration           packet decode, every register with its latency,
                         fields loaded at the window close, the read queue
 Noise generator         target subtraction in quarter units, 7-bit saturation
-Target adaptation       12 correlators, the close update, tap writes near it
+Target adaptation       12 correlators, the close update and its hold, tap
+                        writes near it
 Covariance accumulator  vectors by sample phase, 21 entries per condition,
                         hit counters, overflow flags, solver steal slots
 Solver                  every condition through ``solver.solve_condition``,
@@ -82,6 +83,9 @@
 ``DROP_COUNT``                         visible from p + 4, sample words only
 ``BAD_PKT_COUNT``                      visible from p + 1
 Close tap update, correlator restart   end of cycle t + 4
+``HOLD`` (``STEP[4]``)                 set or cleared at the end of the write
+                                       cycle, so a write up to t + 3 decides
+                                       the close, and kept over lane resets
 ``WINDOW_COUNT``                       visible from t + 5, unchecked for reads
                                        sampled at t + 1 to t + 6
 New region's hit counters and flags    cleared at t + 5, unchecked for reads
@@ -154,6 +158,8 @@
 hit and drop count visibility, the steal slots, the markers that are used
 after a reset and a lane reset, the first hit of a reused region, the close
 update and correlator restart, tap writes before, on and after the close
-update, the phase loaded at the close, the default set layout, the default
+update, the tap hold set and cleared at each position around a close, tap
+writes under the hold, its read-back, its reset by ``rst_n`` and not by a lane
+reset, the phase loaded at the close, the default set layout, the default
 variance taken at the first sample word, the solve and swap, the copy of
 skipped conditions and the generator's determinism.
--- a/model/npa_model.py
+++ b/model/npa_model.py
@@ -50,6 +50,7 @@
 WINDOW_LEN_RESET = 4096
 LAMBDA_RESET = 3
 STEP_RESET = 8
+STEP_HOLD = 4
 DEFAULT_VAR_RESET = 0x0100
 PHASE_RESET = 0
 
@@ -279,6 +280,7 @@
         self.pending = {"length": WINDOW_LEN_RESET, "lam": LAMBDA_RESET,
                         "step": STEP_RESET, "phase": PHASE_RESET}
         self.default_var = DEFAULT_VAR_RESET
+        self.hold = False
         self.sticky = 0
         self.counters = {name: 0 for name in (
             "window", "solve_cycles", "drop", "skip", "pivot", "read_drop",
@@ -498,6 +500,7 @@
             self.pending["lam"] = data & 7
         elif address == REG_STEP:
             self.pending["step"] = data & 0xF
+            self.hold = bool(data >> STEP_HOLD & 1)
         elif address == REG_PHASE:
             self.pending["phase"] = data & 3
         elif address == REG_DEFAULT_VAR:
@@ -597,7 +600,7 @@
         if address == REG_LAMBDA:
             return self.pending["lam"]
         if address == REG_STEP:
-            return self.pending["step"]
+            return (self.hold << STEP_HOLD) | self.pending["step"]
         if address == REG_PHASE:
             return self.pending["phase"]
         if address == REG_DEFAULT_VAR:
@@ -750,7 +753,7 @@
         last = window.last
         for index in range(TAPS):
             cancelled = any(last < p <= last + 3 for p in self.tap_writes[index])
-            if not cancelled:
+            if not cancelled and not self.hold:
                 update = self.corr[index] >> window.step
                 self.taps[index] = saturate(self.taps[index] + update, 10)
             self.corr[index] = 0
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -570,6 +570,183 @@
 
 
 # -----------------------------------------------------------------------------
+# Tap hold
+# -----------------------------------------------------------------------------
+HOLD = 1 << npa.STEP_HOLD
+START_TAPS = [52, -20, 12, 8, -36, 4, -8, 16, -4, 60, 24, -12]
+
+
+def held_start(rng, step_value, taps=START_TAPS):
+    """Aligned model with the taps and STEP written, up to the lead-in word."""
+    model = aligned()
+    for index, value in enumerate(taps):
+        write(model, npa.REG_TAP_BASE + index, value & 0x3FF)
+    write(model, npa.REG_STEP, step_value)
+    settle(model, rng, 6)
+    lead = random_word(rng, valid=0)
+    model.push(lead)
+    return model, last_bits(lead)
+
+
+def correlate(model, rng, count, history, taps, totals=None):
+    """Push count sample words, summing their products as the correlators do."""
+    totals = totals or [0] * npa.TAPS
+    for _ in range(count):
+        word = random_word(rng)
+        model.push(word)
+        products = word_products(word, history, taps)
+        totals = [max(-(1 << 23), min((1 << 23) - 1, a + b)) for a, b in zip(totals, products)]
+        history = last_bits(word)
+    return history, totals
+
+
+def updated(taps, totals, step=npa.STEP_RESET):
+    return [max(-512, min(511, tap + (total >> step))) for tap, total in zip(taps, totals)]
+
+
+def read_taps(model, rng):
+    entries = []
+    for index in range(npa.TAPS):
+        entries.append(read(model, npa.REG_TAP_BASE + index))
+        settle(model, rng, 3)
+    settle(model, rng, 4)
+    return [npa.signed(entry["data"], 16) for entry in entries]
+
+
+def hold_close_case(offset, held_before):
+    """HOLD flipped at t + offset around the close of window 0."""
+    rng = random.Random(16)
+    flipped = npa.STEP_RESET | (0 if held_before else HOLD)
+    model, history = held_start(rng, npa.STEP_RESET | (HOLD if held_before else 0))
+    history, totals = correlate(model, rng, LENGTH - 1, history, START_TAPS)
+    if offset < 0:
+        write(model, npa.REG_STEP, flipped)
+    history, totals = correlate(model, rng, 1, history, START_TAPS, totals)
+    last = model.windows[0].last
+    while model.pos < last + offset:
+        model.push(random_word(rng))
+    if offset > 0:
+        write(model, npa.REG_STEP, flipped)
+    settle(model, rng, 4)
+    step = read(model, npa.REG_STEP)
+    settle(model, rng, 4)
+    return model, read_taps(model, rng), step["data"], totals
+
+
+def test_hold_write_positions():
+    for held_before in (False, True):
+        for offset in (-1, 1, 2, 3, 4):
+            _, taps, step, totals = hold_close_case(offset, held_before)
+            held = held_before != (offset <= 3)
+            expect = START_TAPS if held else updated(START_TAPS, totals)
+            assert updated(START_TAPS, totals) != START_TAPS
+            assert taps == expect, (held_before, offset, taps, expect)
+            assert step == npa.STEP_RESET | (0 if held_before else HOLD), (offset, step)
+
+
+def test_hold_cleared_update_uses_own_window():
+    rng = random.Random(17)
+    model, history = held_start(rng, npa.STEP_RESET | HOLD)
+    history, first = correlate(model, rng, LENGTH, history, START_TAPS)
+    history, totals = correlate(model, rng, 8, history, START_TAPS)
+    assert model.taps == START_TAPS and model.corr != [0] * npa.TAPS
+    write(model, npa.REG_STEP, npa.STEP_RESET)
+    history, totals = correlate(model, rng, LENGTH - 8, history, START_TAPS, totals)
+    assert model.windows[1].last == model.windows[0].last + LENGTH + 1
+    settle(model, rng, 6)
+    assert model.taps == updated(START_TAPS, totals)
+    assert model.taps != updated(START_TAPS, [a + b for a, b in zip(first, totals)])
+
+
+def test_tap_writes_under_hold():
+    rng = random.Random(18)
+    model, history = held_start(rng, npa.STEP_RESET | HOLD)
+    history, _ = correlate(model, rng, LENGTH - 1, history, START_TAPS)
+    write(model, npa.REG_TAP_BASE + 3, 0x155)
+    history, _ = correlate(model, rng, 1, history, START_TAPS)
+    last = model.windows[0].last
+    written = {3: 0x155}
+    for offset, index, value in ((1, 5, 0x0A0), (2, 7, 0x3C0), (3, 9, 0x011), (4, 11, 0x200)):
+        while model.pos < last + offset:
+            model.push(random_word(rng))
+        write(model, npa.REG_TAP_BASE + index, value)
+        written[index] = npa.signed(value, 10)
+    expect = [written.get(index, tap) for index, tap in enumerate(START_TAPS)]
+    settle(model, rng, 4)
+    after_first = read_taps(model, rng)
+    while model.window.count < model.window.length:
+        model.push(random_word(rng))
+    settle(model, rng, 6)
+    after_second = read_taps(model, rng)
+    assert after_first == expect, (after_first, expect)
+    assert after_second == expect and model.window_index == 3
+
+
+def test_hold_read_back():
+    def run(step_value):
+        rng = random.Random(19)
+        model = aligned()
+        settle(model, rng)
+        write(model, npa.REG_STEP, step_value)
+        write(model, npa.REG_LAMBDA, 0x1D)
+        settle(model, rng, 4)
+        entries = []
+        for address in list(range(0x000, 0x028)) + list(range(0x040, 0x064)) + [0x800, 0x9FF]:
+            entries.append(read(model, address))
+            settle(model, rng, 3)
+        settle(model, rng, 8)
+        return {entry["address"]: entry["data"] for entry in entries}
+
+    held = run(0x1B)
+    plain = run(0x0B)
+    only = run(0x10)
+    assert held[npa.REG_STEP] == 0x1B and plain[npa.REG_STEP] == 0x0B
+    assert only[npa.REG_STEP] == 0x10
+    assert held[npa.REG_LAMBDA] == 0x5
+    for address in held:
+        if address != npa.REG_STEP:
+            assert held[address] == plain[address] == only[address], hex(address)
+
+
+def test_hold_kept_over_lane_resets():
+    rng = random.Random(20)
+    model, _ = held_start(rng, 0x1A)
+    steps = []
+    for lanes in (1, 2, 4, 7):
+        write(model, npa.REG_LANE_RESET, lanes)
+        for _ in range(npa.LANE_MARKER_GAP - 1):
+            model.push(npa.RxWord())
+        model.push(npa.marker_word())
+        steps.append(read(model, npa.REG_STEP))
+        settle(model, rng, 4)
+    assert [entry["data"] for entry in steps] == [0x1A] * 4
+    lead = random_word(rng, valid=0)
+    model.push(lead)
+    history, totals = correlate(model, rng, LENGTH, last_bits(lead), START_TAPS)
+    settle(model, rng, 6)
+    assert model.taps == START_TAPS and updated(START_TAPS, totals, 0xA) != START_TAPS
+
+
+def test_hold_cleared_by_reset():
+    rng = random.Random(21)
+    model, _ = held_start(rng, 0x1C)
+    before = read(model, npa.REG_STEP)
+    settle(model, rng, npa.RESET_QUIET)
+    reset_until(model, model.rst_len + npa.RESET_MARKER_GAP)
+    model.push(npa.marker_word())
+    assert model.epoch == 1
+    after = read(model, npa.REG_STEP)
+    settle(model, rng, 4)
+    lead = random_word(rng, valid=0)
+    model.push(lead)
+    zero = [0] * npa.TAPS
+    history, totals = correlate(model, rng, LENGTH, last_bits(lead), zero)
+    settle(model, rng, 6)
+    assert before["data"] == 0x1C and after["data"] == npa.STEP_RESET
+    assert model.taps == updated(zero, totals) != zero
+
+
+# -----------------------------------------------------------------------------
 # Window control and predictor sets
 # -----------------------------------------------------------------------------
 def test_phase_at_close():
