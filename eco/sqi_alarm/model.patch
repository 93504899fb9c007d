--- a/model/ojai_model.py
+++ b/model/ojai_model.py
@@ -31,6 +31,8 @@
 # ----------------------------------------------------------------------------
 ADDR_FREEZE = 0x01
 ADDR_STEP = 0x02
+ADDR_STATUS = 0x03
+ADDR_REVISION = 0x06
 ADDR_OFFSET = 0x08
 ADDR_H0 = 0x10
 ADDR_H1 = 0x11
@@ -44,6 +46,10 @@
 FREEZE_RESET = 0x0007
 STEP_RESET = 0x0444
 H0_RESET = 0x2000
+REVISION = 0x0021
+
+# sqi_mse bits that raise SQI_ALARM (STATUS bit 1), 4,096 and above
+ALARM_BITS = 0xF000
 
 FREEZE_ECHO = 1
 FREEZE_DFE = 2
@@ -479,3 +485,57 @@
     for cycle, addr, data in landings:
         model.schedule(cycle, addr, data)
     return model.run()
+
+
+# ----------------------------------------------------------------------------
+# STATUS reads
+# ----------------------------------------------------------------------------
+def status_reads(dec_valid, sqi, landings):
+    """STATUS returned by reads that land in the given cycles, in cycle order.
+
+    Cycles count at the output ports from the rx reset release, as in
+    outputs(). A read that lands in cycle c returns the value held during c
+    and restarts SQI_ALARM with the block of cycle c, so that every block
+    with one of sqi_mse bits 15 to 12 set is reported by exactly one read.
+    """
+    landed = set(landings)
+    end = max([len(dec_valid)] + [cycle + 1 for cycle in landed])
+    released = 0
+    alarm = 0
+    values = []
+    for cycle in range(end):
+        valid = cycle < len(dec_valid) and dec_valid[cycle]
+        raised = bool(valid and sqi[cycle] & ALARM_BITS)
+        if cycle in landed:
+            values.append(alarm << 1 | released)
+        if raised or cycle in landed:
+            alarm = int(raised)
+        if valid:
+            released = 1
+    return values
+
+
+def error_samples(target, h0=H0_RESET >> 6):
+    """Lane samples of a block whose sqi_mse is target.
+
+    Holds for H0 at h0 and every other coefficient at 0, where each residual
+    is its sample. An error e up to h0 / 2 is a sample of e, a larger one a
+    sample of h0 + e, decided as +1.
+    """
+    rest = 4 * target
+    errors = []
+    for _ in range(LANES - 4):
+        error = min(127, int(np.sqrt(rest)))
+        errors.append(error)
+        rest -= error * error
+
+    # the last four lanes take the rest, or up to 3 over it
+    for a in range(min(127, int(np.sqrt(rest + 3))), -1, -1):
+        for b in range(min(a, int(np.sqrt(max(rest + 3 - a * a, 0)))), -1, -1):
+            for c in range(min(b, int(np.sqrt(max(rest + 3 - a * a - b * b, 0)))), -1, -1):
+                left = rest - a * a - b * b - c * c
+                d = int(np.sqrt(max(left + 3, 0)))
+                if d <= c and left <= d * d <= left + 3:
+                    errors += [a, b, c, d]
+                    return [error if error <= h0 >> 1 else h0 + error for error in errors]
+    raise ValueError(f"no block of sqi_mse {target}")
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -15,8 +15,9 @@
 import generate_cases
 from channel import Channel, random_symbols
 from ojai_model import (ACC_MAX, ADDR_ECHO, ADDR_FREEZE, ADDR_H0, ADDR_H1,
-                        ADDR_H2, ADDR_OFFSET, ADDR_STEP, ADDR_TAIL, LANES,
-                        SLOT_H0, STATE_SYMBOLS, simulate, viterbi)
+                        ADDR_H2, ADDR_OFFSET, ADDR_STEP, ADDR_TAIL, ALARM_BITS,
+                        LANES, LATENCY, SLOT_H0, STATE_SYMBOLS, error_samples,
+                        simulate, status_reads, viterbi)
 
 
 # ----------------------------------------------------------------------------
@@ -133,6 +134,45 @@
 
 
 # ----------------------------------------------------------------------------
+# SQI_ALARM
+# ----------------------------------------------------------------------------
+def check_status():
+    # blocks either side of 4,096 as the datapath places them
+    targets = [0, 4000, 4094, 4095, 4096, 4097, 8192, 16384, 32768, 40322]
+    first = 8
+    cycles = first + len(targets) + LATENCY + 2
+    samples = [[0] * LANES for _ in range(cycles)]
+    valid = [0] * cycles
+    for index, target in enumerate(targets):
+        samples[first + index] = error_samples(target)
+        valid[first + index] = 1
+    model = simulate(4, (valid, samples, [[0] * LANES] * cycles))
+    dec_valid, _, sqi = model.outputs()
+    placed = [sqi[first + index + LATENCY] for index in range(len(targets))]
+    assert placed == targets, f"blocks placed at {placed}"
+    assert not 4095 & ALARM_BITS and 4096 & ALARM_BITS, "alarm level"
+
+    # A read in the cycle of the first block at the level returns the alarm
+    # without it, and the next read reports it
+    port = first + LATENCY
+    reads = [port, port + 4, port + 5, port + 6, cycles + 5, cycles + 6]
+    assert status_reads(dec_valid, sqi, reads) == [0, 1, 3, 3, 3, 1], "reads around the level"
+
+    # every block at the level is reported by exactly one read
+    rng = np.random.default_rng(4)
+    for _ in range(200):
+        length = int(rng.integers(20, 200))
+        valid = [int(rng.random() < 0.7) for _ in range(length)]
+        sqi = [int(rng.integers(0, 8000)) * flag for flag in valid]
+        landings = sorted(set(int(cycle) for cycle in rng.integers(0, length, size=int(rng.integers(1, 12)))))
+        values = status_reads(valid, sqi, landings + [length])
+        windows = zip([0] + landings, landings + [length])
+        expected = [int(any(valid[cycle] and sqi[cycle] & ALARM_BITS for cycle in range(start, end)))
+                    for start, end in windows]
+        assert [value >> 1 for value in values] == expected, "alarm windows"
+
+
+# ----------------------------------------------------------------------------
 # Committed cases regenerate bit for bit
 # ----------------------------------------------------------------------------
 def check_cases():
@@ -147,12 +187,17 @@
                 assert kept.read_bytes() == fresh.read_bytes(), f"{kept} differs"
 
 
-CHECKS = [check_viterbi, check_speculative_dfe, check_saturation, check_cases]
+CHECKS = [check_viterbi, check_speculative_dfe, check_saturation, check_status, check_cases]
 
 
 def main():
+    # Checks named on the command line run alone
+    chosen = [check for check in CHECKS if check.__name__ in sys.argv[1:]] or CHECKS
+    if len(sys.argv) > 1 and len(chosen) != len(sys.argv) - 1:
+        print(f"check_model: unknown check among {' '.join(sys.argv[1:])}")
+        return 1
     failed = 0
-    for check in CHECKS:
+    for check in chosen:
         try:
             check()
             print(f"PASS {check.__name__}", flush=True)
@@ -160,7 +205,7 @@
             failed += 1
             print(f"FAIL {check.__name__}", flush=True)
             traceback.print_exc()
-    print(f"check_model: {len(CHECKS) - failed} passed, {failed} failed")
+    print(f"check_model: {len(chosen) - failed} passed, {failed} failed")
     return 1 if failed else 0
 
 
