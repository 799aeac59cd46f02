--- a/model/cotopaxi_model.py
+++ b/model/cotopaxi_model.py
@@ -64,6 +64,8 @@
 MALFORMED_COUNT = 0x11
 HOP_COUNT = 0x12
 IDENTITY = 0x13
+BAND_POWER_LOW = 0x14
+BAND_POWER_HIGH = 0x15
 
 IDENTITY_VALUE = 0xC07A
 
@@ -302,6 +304,7 @@
         self.skipped = skipped
         self.spectrum = spectrum
         self.search = None
+        self.mean = 0
 
 
 class CotopaxiModel:
@@ -458,6 +461,10 @@
             return self.hop_count & 0xFFFF
         if address == IDENTITY:
             return IDENTITY_VALUE
+        if address == BAND_POWER_LOW:
+            return self.mean & 0xFFFF
+        if address == BAND_POWER_HIGH:
+            return (self.mean >> 16) & 0xFFFF
         return 0
 
     def write_register(self, address, value):
@@ -572,9 +579,11 @@
     def _search(self, hop):
         if hop.skipped:
             self.rows.append(None)
+            hop.mean = self.mean
         else:
             codes, total = frame_side.quantize(hop.spectrum, self.mean)
             self.mean = total // BINS
+            hop.mean = self.mean
             self.rows.append(codes)
             self.shadows = {address: self.registers[address] for address in SHADOWED}
             best, line, recent = history_side.search(list(self.rows))
@@ -595,7 +604,7 @@
     def _allocate(self, hop, start):
         if hop.skipped:
             record = hop_status(hop.number, True, 0, 0)
-            self.hops.append({"hop": hop.number, "skipped": True, "peaks": [], "near": 0})
+            self.hops.append({"hop": hop.number, "skipped": True, "peaks": [], "near": 0, "mean": hop.mean})
             self._emit("allocator", record)
             return
 
@@ -633,7 +642,7 @@
 
         record = hop_status(hop.number, False, len(hop.search), near)
         self.hops.append({"hop": hop.number, "skipped": False, "peaks": hop.search,
-                          "near": near, "reports": reports})
+                          "near": near, "reports": reports, "mean": hop.mean})
         self._emit("allocator", record)
 
 
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -36,7 +36,7 @@
 HOP_MASK0 = 0xFFFFFFFF
 HOP_MASK1 = 0xFFFFFFFF
 
-FORMAT = 2
+FORMAT = 3
 PARAM_NAMES = ["FORMAT", "STIMULUS_WORDS", "PACE_START", "SAMPLE_PERIOD", "TAIL_CYCLES", "MAX_CYCLES",
                "HOPS", "REPORTS", "REGISTER_RECORDS", "BURSTS", "BURST_WORDS", "REPORT_MASK0",
                "REPORT_MASK1", "HOP_MASK0", "HOP_MASK1", "DETECT_THRESHOLD", "RECENT_THRESHOLD", "SAMPLES",
@@ -564,6 +564,59 @@
     return case
 
 
+# Band power runs two enable sessions with DETECT_THRESHOLD above every sum,
+# so that only hop status records leave. The mean changes at each hop, rises
+# and falls, and drops below 65,536 at hop 3, so both halves change. Enable
+# is cleared 100 samples after the due sample of hop 3, while the search of
+# hop 2 runs, and set again at once. In the second session the window is
+# unloaded after hop 1 and loaded again after hop 2, so hop 2 is skipped.
+# Both halves are read right after every due sample, where the mean is that
+# of the hop before.
+BAND_HOPS = 4
+BAND_SECOND_HOPS = 5
+BAND_CLEAR_AFTER = 100
+BAND_QUIET_SCALE = 8
+
+
+def band_samples(stimulus, samples, first, end):
+    for index in range(first, end):
+        stimulus.sample(samples[index])
+        if index >= model.FRAME - 1 and (index - (model.FRAME - 1)) % model.HOP == 0:
+            stimulus.read(model.BAND_POWER_LOW, 2)
+
+
+def case_band_power():
+    case = Case("band_power", 110)
+    case.detect, case.recent = QUIET_DETECT, 30
+    stimulus = case.stimulus
+    stimulus.prologue(case.detect, case.recent)
+
+    # first session: a tone in blocks 1 and 2, quiet noise from block 3
+    count = samples_for_hops(BAND_HOPS) + BAND_CLEAR_AFTER
+    tone = [Burst(model.HOP, 2, bin_frequency(100.0), 0, modulated=False)]
+    samples = synthesize(count, tone, case.seed)
+    quiet = samples_for_hops(BAND_HOPS - 2)
+    samples[quiet:] = [(i // BAND_QUIET_SCALE, q // BAND_QUIET_SCALE) for i, q in samples[quiet:]]
+    band_samples(stimulus, samples, 0, count)
+    stimulus.write(model.CONTROL, [0])
+    stimulus.write(model.CONTROL, [1])
+
+    # second session: two tones from block 2, hop 2 skipped
+    count = samples_for_hops(BAND_SECOND_HOPS)
+    tones = [Burst(2 * model.HOP, 2, bin_frequency(300.0), 0, modulated=False),
+             Burst(2 * model.HOP, 3, bin_frequency(700.0), 0, modulated=False)]
+    samples = synthesize(count, tones, case.seed + 1)
+    unload = samples_for_hops(2)
+    reload = samples_for_hops(3)
+    band_samples(stimulus, samples, 0, unload)
+    stimulus.unload_window()
+    band_samples(stimulus, samples, unload, reload)
+    stimulus.coefficients(model.TABLE_WORDS, model.window_words())
+    band_samples(stimulus, samples, reload, count)
+    case.checks.append(("skipped", [2]))
+    return case
+
+
 CASES = {
     "sustained": case_sustained,
     "acquisition": case_acquisition,
@@ -574,6 +627,7 @@
     "edges_a": lambda: case_edges("edges_a", 107, [0.0, 511.0]),
     "edges_b": lambda: case_edges("edges_b", 108, [1.0, 512.0]),
     "edges_c": lambda: case_comb("edges_c", 109),
+    "band_power": case_band_power,
 }
 
 
@@ -789,6 +843,7 @@
     stimulus = case.stimulus
     reports = record_lines(result.records_of({model.RECORD_REPORT}))
     hops = record_lines(result.records_of({model.RECORD_HOP}))
+    means = [hop["mean"] for hop in result.hops]
     registers = [record[0] for record in result.records_of({model.RECORD_REGISTER})]
     trackers = tracker_lines(result)
     bursts = []
@@ -826,6 +881,7 @@
         "params.hex": hex_lines([params[name] for name in PARAM_NAMES], 8),
         "stimulus.hex": hex_lines(stimulus.words, 9),
         "hops.hex": hex_lines(hops, 16),
+        "means.hex": hex_lines(means, 8),
         "reports.hex": hex_lines(reports, 16),
         "registers.hex": hex_lines(registers, 8),
         "bursts.hex": hex_lines(bursts, 8),
