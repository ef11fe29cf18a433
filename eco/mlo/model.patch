diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 07:25:03.547294421 +0000
+++ b/model/README.rst	2026-12-25 07:25:03.550378824 +0000
@@ -54,7 +54,8 @@
      - matching, scores, ties, allocation, drop, age ticks, hops
    * - Window confirmer
      - epochs, the read-modify-write of the visit bits, channel range,
-       count, threshold event and the clear ahead
+       count, threshold event and the clear ahead, and in ``dfs_mlo`` the
+       second range and count
 
 The matcher's timing is not fixed by the specification, so the model runs
 the log, matcher and confirmer as a queue driven by the report times. A take
@@ -72,6 +73,28 @@
 memory arbitration and the latency of register reads are not modelled.
 Coefficient and twiddle writes are taken as loaded before ``run``.
 
+Builds
+------
+
+The model covers release 1.0 (the ``dfs`` and ``dfs_eco`` builds, which
+behave alike) and ``dfs_mlo``, which adds the second operating channel. The
+build is chosen where the settings are decoded, as in
+``Settings(values, build=DFS_MLO)``. The default is ``RELEASE_1_0``, and a
+release 1.0 model ignores a value given for ``CHANNEL_2``, as the block
+ignores a write to an address without a register.
+
+In ``dfs_mlo`` the confirmer keeps a second count for the ``CHANNEL_2`` range
+over the same visit history. A hop raises it and the clear ahead lowers it
+by the first count's rules, and a bin inside both ranges moves both counts.
+A hop that brings either count to ``CONFIRM_THRESHOLD`` makes one event, also
+when both counts get there on that hop. ``STATUS.confirmed`` then records the
+first count and ``STATUS.confirmed_2`` the second. The register results add
+``CHANNEL_2`` and ``CONFIRM_COUNT_2``, and ``ID`` reads 0x0DF5_0002. With
+``CHANNEL_2`` at its reset value (an empty range) every output is release
+1.0's apart from ``ID`` and the read of ``CHANNEL_2`` itself, and
+``check_model.py`` compares the two builds on a whole-block run and on the
+back end alone. The committed cases are release 1.0's.
+
 Cases
 -----
 
diff -ruN -x __pycache__ a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py	2026-12-25 07:25:03.547423042 +0000
+++ b/model/check_model.py	2026-12-25 07:25:03.550076048 +0000
@@ -6,6 +6,7 @@
 import random
 import sys
 from pathlib import Path
+from types import SimpleNamespace
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
@@ -212,6 +213,192 @@
     check(backend.count == 0 and backend.cleared_set_bits == 4, "the clear ahead empties the window after 64 epochs")
 
 
+# Second channel (dfs_mlo)
+
+
+def mlo_settings(**fields):
+    values = dict(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1, confirm_threshold=100)
+    values.update(fields)
+    return dm.Settings(dm.encode_settings(**values), build=dm.DFS_MLO)
+
+
+def hop_reports(frame, bins):
+    """One hop per bin in the given frame, 10 cycles apart, all in that frame's epoch."""
+    return [(frame * FRAME + 500 + 10 * index, burst(b, 0, 0)) for index, b in enumerate(bins)]
+
+
+def hop_cycle(backend, b):
+    return [cycle for cycle, hop_bin, _ in backend.hops if hop_bin == b]
+
+
+def register_view(settings, backend):
+    return dm.registers(settings, SimpleNamespace(gap_count=0), backend)
+
+
+def check_disjoint_channels():
+    settings = mlo_settings(channel_low=5, channel_high=9, channel_2_low=20, channel_2_high=30, confirm_threshold=5)
+    bins = [4, 5, 7, 9, 10, 19, 20, 30, 31, 1023, 0]
+    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 20000)
+    check(backend.count == 3 and backend.count_2 == 2,
+          f"disjoint ranges: counts {backend.count} and {backend.count_2}, expected 3 and 2")
+    view = register_view(settings, backend)
+    check(view[dm.CONFIRM_COUNT] == 3 and view[dm.CONFIRM_COUNT_2] == 2 and view[dm.CHANNEL_2] == 20 | 30 << 16,
+          f"disjoint ranges: CONFIRM_COUNT {view[dm.CONFIRM_COUNT]}, CONFIRM_COUNT_2 {view[dm.CONFIRM_COUNT_2]}, "
+          f"CHANNEL_2 {view[dm.CHANNEL_2]:08X}")
+    check(not backend.counters["confirmations"] and view[dm.STATUS] & 0x11 == 0,
+          "disjoint ranges: counts of 3 and 2 must not confirm at a threshold of 5")
+
+
+def check_overlapping_channels():
+    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=8, channel_2_high=20)
+    entries = hop_reports(2, [3, 9, 10, 15, 16, 20, 25, 9]) + hop_reports(3, [9])
+    backend = dm.BackEnd(settings, dm.Timing()).run(entries, 20000)
+    check(backend.count == 4 and backend.count_2 == 6,
+          f"overlapping ranges: counts {backend.count} and {backend.count_2}, expected 4 and 6")
+    settings = mlo_settings(channel_low=100, channel_high=200, channel_2_low=100, channel_2_high=200,
+                            confirm_threshold=3)
+    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [99, 100, 150, 201, 200]), 20000)
+    check(backend.count == backend.count_2 == 3 and backend.confirm_cycles == hop_cycle(backend, 200),
+          f"equal ranges: counts {backend.count} and {backend.count_2}, events at {backend.confirm_cycles}")
+
+
+def check_one_count_confirms():
+    for bins, status, last in (([1, 2, 100, 3], 0x01, 3), ([100, 101, 1, 102], 0x10, 102)):
+        settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=100, channel_2_high=200,
+                                confirm_threshold=3)
+        backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 20000)
+        view = register_view(settings, backend)
+        check(backend.counters["confirmations"] == 1 and backend.confirm_cycles == hop_cycle(backend, last),
+              f"hops {bins}: events at {backend.confirm_cycles}, expected one at the hop for bin {last}")
+        check(view[dm.STATUS] & 0x11 == status and view[dm.CONFIRMATIONS] == 1,
+              f"hops {bins}: STATUS {view[dm.STATUS]:02X} and CONFIRMATIONS {view[dm.CONFIRMATIONS]}, "
+              f"expected {status:02X} and 1")
+    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=100, channel_2_high=200,
+                            confirm_threshold=2)
+    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [1, 100, 2, 101, 3, 102]), 20000)
+    view = register_view(settings, backend)
+    events = hop_cycle(backend, 2) + hop_cycle(backend, 101)
+    check(backend.confirm_cycles == events and view[dm.STATUS] & 0x11 == 0x11,
+          f"counts reaching the threshold apart: events at {backend.confirm_cycles}, STATUS {view[dm.STATUS]:02X}")
+
+
+def check_both_counts_confirm():
+    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=5, channel_2_high=20,
+                            confirm_threshold=3)
+    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [1, 2, 15, 16, 7, 8, 30]), 20000)
+    view = register_view(settings, backend)
+    check(backend.confirm_cycles == hop_cycle(backend, 7) and view[dm.CONFIRMATIONS] == 1,
+          f"both counts at once: events at {backend.confirm_cycles}, expected one at the hop for bin 7")
+    check(view[dm.STATUS] & 0x11 == 0x11 and backend.count == 4 and backend.count_2 == 4,
+          f"both counts at once: STATUS {view[dm.STATUS]:02X}, counts {backend.count} and {backend.count_2}")
+
+
+def check_second_clear():
+    # Epoch 2's column is cleared during epoch 1 of the next round (frame 65), epoch 3's in frame 66.
+    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=5, channel_2_high=20)
+    entries = hop_reports(2, [1, 7, 15, 30]) + hop_reports(3, [2, 8, 16])
+    expected = ((65, 4, 4, 0), (66, 2, 2, 4), (68, 0, 0, 7))
+    for frame, count, count_2, cleared in expected:
+        backend = dm.BackEnd(settings, dm.Timing()).run(entries, frame * FRAME - 100)
+        check((backend.count, backend.count_2, backend.cleared_set_bits) == (count, count_2, cleared),
+              f"before frame {frame}: counts {backend.count} and {backend.count_2}, {backend.cleared_set_bits} "
+              f"bits cleared, expected {count}, {count_2} and {cleared}")
+
+
+def check_empty_second_channel():
+    settings = mlo_settings(confirm_threshold=5)
+    reset = (settings.channel_2_low, settings.channel_2_high, settings.registers[dm.CHANNEL_2])
+    check(reset == (1023, 0, 0x3FF), f"CHANNEL_2 resets to {reset}, not low bin 1023 and high bin 0")
+    bins = [0, 1023, 1, 1022, 512]
+    for settings in (settings, mlo_settings(confirm_threshold=5, channel_2_low=1, channel_2_high=0)):
+        backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 68 * FRAME)
+        view = register_view(settings, backend)
+        check(backend.counters["confirmations"] == 1 and view[dm.STATUS] & 0x11 == 0x01,
+              f"empty second range: {backend.counters['confirmations']} events, STATUS {view[dm.STATUS]:02X}")
+        check(backend.count_2 == 0 and view[dm.CONFIRM_COUNT_2] == 0 and backend.cleared_set_bits == 5,
+              f"empty second range: second count {backend.count_2} with bins {bins}")
+
+
+def tone_words(plan, frames):
+    words = []
+    for frame in range(frames):
+        for n in range(FRAME):
+            value = sum(300 * math.cos(2 * math.pi * b * n / FRAME) for b in plan.get(frame, ()))
+            words.append(dm.word(int(round(value)) & 0xFFFF))
+    return words
+
+
+def backend_outputs(backend):
+    slots = [(slot.valid, slot.bin, slot.last, slot.pri, slot.width, slot.amp, slot.hops, slot.age)
+             for slot in backend.slots]
+    return (backend.counters, backend.confirm_cycles, backend.hops, backend.takes, backend.writes, backend.logged,
+            backend.history, backend.count, backend.cleared_set_bits, backend.epoch_changes, backend.ticks, slots)
+
+
+def reads(view):
+    """Register reads as software sees them, without ID and CHANNEL_2."""
+    addresses = set(view) | {dm.CHANNEL_2, dm.CONFIRM_COUNT_2}
+    return {address: view.get(address, 0) for address in addresses - {dm.ID, dm.CHANNEL_2}}
+
+
+def check_release_behaviour():
+    fields = dict(threshold=0x10, train_frames=1, holdoff_frames=0, close_frames=1, min_pulses=1, tol_time=255,
+                  tol_pri=255, tol_width=15, tol_amp=15, stale_age=255, epoch_frames=2, min_hops=1,
+                  channel_low=0, channel_high=400, confirm_threshold=8)
+    release = dm.Settings(dm.encode_settings(**fields))
+    builds = {"dfs_mlo, CHANNEL_2 not written": dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO),
+              "dfs_mlo, CHANNEL_2 written 0x000003FF": dm.Settings(
+                  dm.encode_settings(channel_2_low=1023, channel_2_high=0, **fields), build=dm.DFS_MLO),
+              "release 1.0, CHANNEL_2 written 0x03FF0000": dm.Settings(
+                  dm.encode_settings(channel_2_low=0, channel_2_high=1023, **fields))}
+    idle = dm.BackEnd(release, dm.Timing())
+    mlo = builds["dfs_mlo, CHANNEL_2 not written"]
+    identities = [register_view(settings, idle)[dm.ID] for settings in (release, mlo)]
+    check(identities == [0x0DF50001, 0x0DF50002],
+          f"ID reads {identities[0]:08X} in release 1.0 and {identities[1]:08X} in dfs_mlo")
+
+    # Whole block on tones that come and go
+    tables = dm.Tables.from_coefficients([0] * 2048 + [16384] * 2048)
+    plan = {3: [0, 5, 300], 4: [7, 1023], 6: [9, 301, 512], 8: [5, 6, 1022], 9: [1, 0]}
+    words = tone_words(plan, 14)
+    timings = dm.TIMING_VARIANTS[:4]
+    reference = dm.Model(release, tables).run(words, timings=timings)
+    check(reference.backends[0].counters["confirmations"] == 1 and len(reference.reports) == 13,
+          f"the tone run gives {len(reference.reports)} reports and {reference.backends[0].counters}")
+    for label, settings in builds.items():
+        result = dm.Model(settings, tables).run(words, timings=timings)
+        same = (result.reports == reference.reports and result.state_words == reference.state_words
+                and result.kinds == reference.kinds and result.gap_count == reference.gap_count)
+        channel_2 = 0x3FF if settings.second_channel else 0
+        for backend, expected in zip(result.backends, reference.backends):
+            view = dm.registers(settings, result, backend)
+            same = same and backend_outputs(backend) == backend_outputs(expected)
+            same = same and reads(view) == reads(dm.registers(release, reference, expected))
+            same = same and view.get(dm.CHANNEL_2, 0) == channel_2
+        check(same, f"{label}: the tone run differs from release 1.0")
+
+    # Back end alone, through clears of set bits, over every timing
+    rng = random.Random(11)
+    entries = []
+    for frame in range(2, 40, 3):
+        bins = [0, 1023] + [rng.randrange(dm.BINS) for _ in range(60)]
+        entries += hop_reports(frame, bins)
+    fields.update(epoch_frames=1, tol_time=0, tol_pri=0, confirm_threshold=300)
+    release = dm.Settings(dm.encode_settings(**fields))
+    builds = {"dfs_mlo, CHANNEL_2 not written": dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO),
+              "release 1.0, CHANNEL_2 written 0x03FF0000": dm.Settings(
+                  dm.encode_settings(channel_2_low=0, channel_2_high=1023, **fields))}
+    for label, settings in builds.items():
+        same = True
+        for timing in dm.TIMING_VARIANTS:
+            expected = dm.BackEnd(release, timing).run(entries, 110 * FRAME)
+            backend = dm.BackEnd(settings, timing).run(entries, 110 * FRAME)
+            same = same and backend_outputs(backend) == backend_outputs(expected)
+            same = same and reads(register_view(settings, backend)) == reads(register_view(release, expected))
+        check(same and expected.cleared_set_bits > 500 and expected.counters["confirmations"] == 1,
+              f"{label}: the back end differs from release 1.0 through the clears")
+
+
 def main():
     rng = random.Random(7)
     tables = unit_tables()
@@ -226,6 +413,13 @@
     check_blanking()
     check_matcher()
     check_confirmer()
+    check_disjoint_channels()
+    check_overlapping_channels()
+    check_one_count_confirms()
+    check_both_counts_confirm()
+    check_second_clear()
+    check_empty_second_channel()
+    check_release_behaviour()
     print(f"{passed} passed, {len(failures)} failed")
     return 1 if failures else 0
 
diff -ruN -x __pycache__ a/model/dfs_model.py b/model/dfs_model.py
--- a/model/dfs_model.py	2026-12-25 07:25:03.547485439 +0000
+++ b/model/dfs_model.py	2026-12-25 07:25:03.550174532 +0000
@@ -42,6 +42,7 @@
 CHANNEL = 0x0007
 CONFIRM_THRESHOLD = 0x0008
 SLOTS_REGISTER = 0x0009
+CHANNEL_2 = 0x000A
 FRAME_REGISTER = 0x0010
 GAP_COUNT = 0x0011
 LOG_POINTERS = 0x0012
@@ -53,6 +54,7 @@
 PERF_CAPTURE = 0x0018
 PERF_BUSY = 0x0019
 PERF_TAKEN = 0x001A
+CONFIRM_COUNT_2 = 0x001B
 
 RESET_VALUES = {
     DETECT: 0x0210F4A0,
@@ -63,6 +65,14 @@
     CONFIRM_THRESHOLD: 0x00000014,
 }
 
+# Builds: release 1.0 (dfs and dfs_eco) and dfs_mlo with the second channel
+RELEASE_1_0 = "1.0"
+DFS_MLO = "dfs_mlo"
+BUILD_ID = {RELEASE_1_0: 0x0DF50001, DFS_MLO: 0x0DF50002}
+
+# Low bin 1,023 and high bin 0, an empty range
+CHANNEL_2_RESET = 0x000003FF
+
 
 def bitrev(value, width):
     result = 0
@@ -97,10 +107,17 @@
 
 
 class Settings:
-    """The register settings, decoded as the block reads them."""
+    """The register settings of one build, decoded as the block reads them."""
 
-    def __init__(self, registers=None):
+    def __init__(self, registers=None, build=RELEASE_1_0):
+        if build not in BUILD_ID:
+            raise ValueError(f"unknown build {build!r}")
+        self.build = build
+        self.second_channel = build == DFS_MLO
+        self.addresses = list(RESET_VALUES) + ([CHANNEL_2] if self.second_channel else [])
         values = dict(RESET_VALUES)
+        if self.second_channel:
+            values[CHANNEL_2] = CHANNEL_2_RESET
         values.update(registers or {})
         self.registers = values
         detect = values[DETECT]
@@ -124,6 +141,10 @@
         channel = values[CHANNEL]
         self.channel_low = channel & 0x3FF
         self.channel_high = (channel >> 16) & 0x3FF
+        # Release 1.0 has no register at CHANNEL_2 and ignores writes to it.
+        channel_2 = values[CHANNEL_2] if self.second_channel else CHANNEL_2_RESET
+        self.channel_2_low = channel_2 & 0x3FF
+        self.channel_2_high = (channel_2 >> 16) & 0x3FF
         self.confirm_threshold = values[CONFIRM_THRESHOLD] & 0x1FFFF
 
     @property
@@ -138,8 +159,8 @@
 def encode_settings(threshold=0xA0, alpha=4, max_pulse_width=15, train_frames=16, holdoff_frames=2,
                     close_frames=400, min_pulses=3, tol_time=8, tol_pri=4, tol_width=2, tol_amp=4,
                     stale_age=16, epoch_frames=704, min_hops=3, channel_low=0, channel_high=1023,
-                    confirm_threshold=20):
-    return {
+                    confirm_threshold=20, channel_2_low=None, channel_2_high=None):
+    values = {
         DETECT: threshold | alpha << 8 | max_pulse_width << 12 | train_frames << 16 | holdoff_frames << 24,
         BURST: close_frames | min_pulses << 12,
         MATCH: tol_time | tol_pri << 8 | tol_width << 16 | tol_amp << 20 | stale_age << 24,
@@ -147,6 +168,12 @@
         CHANNEL: channel_low | channel_high << 16,
         CONFIRM_THRESHOLD: confirm_threshold,
     }
+    # CHANNEL_2 is written only when asked for, so release 1.0's configurations stay as they were.
+    if channel_2_low is not None or channel_2_high is not None:
+        low = CHANNEL_2_RESET & 0x3FF if channel_2_low is None else channel_2_low
+        high = CHANNEL_2_RESET >> 16 if channel_2_high is None else channel_2_high
+        values[CHANNEL_2] = low | high << 16
+    return values
 
 
 # Memory contents
@@ -423,6 +450,9 @@
         self.slots = [Slot() for _ in range(SLOTS)]
         self.history = [0] * BINS
         self.count = 0
+        self.count_2 = 0
+        self.confirmed = False
+        self.confirmed_2 = False
         self.epoch = 0
         self.age_frame = 0
         self.epoch_frame = 0
@@ -457,14 +487,16 @@
     def _clear_ahead(self):
         # The clear of the next epoch's column runs in free cycles during this epoch.
         # Hops set only the current column, so doing it at the change gives the same bits.
+        settings = self.settings
         bit = 1 << ((self.epoch + 1) % 64)
-        low, high = self.settings.channel_low, self.settings.channel_high
         for b in range(BINS):
             if self.history[b] & bit:
                 self.history[b] &= ~bit
                 self.cleared_set_bits += 1
-                if low <= b <= high:
+                if settings.channel_low <= b <= settings.channel_high:
                     self.count -= 1
+                if settings.channel_2_low <= b <= settings.channel_2_high:
+                    self.count_2 -= 1
 
     # Matcher
 
@@ -514,11 +546,21 @@
         if self.history[b] & bit:
             return
         self.history[b] |= bit
-        if self.settings.channel_low <= b <= self.settings.channel_high:
+        settings = self.settings
+        reached = False
+        if settings.channel_low <= b <= settings.channel_high:
             self.count += 1
-            if self.count == self.settings.confirm_threshold:
-                self.counters["confirmations"] += 1
-                self.confirm_cycles.append(cycle)
+            if self.count == settings.confirm_threshold:
+                self.confirmed = reached = True
+        if settings.channel_2_low <= b <= settings.channel_2_high:
+            self.count_2 += 1
+            if self.count_2 == settings.confirm_threshold:
+                self.confirmed_2 = reached = True
+
+        # Both counts reaching the threshold on one hop make one event.
+        if reached:
+            self.counters["confirmations"] += 1
+            self.confirm_cycles.append(cycle)
 
     def run(self, reports, end_cycle):
         """reports: (port cycle, entry) in time order. Processes everything up to end_cycle."""
@@ -709,12 +751,12 @@
 def registers(settings, result, backend):
     """Register values once the samples have played and all work in flight is done."""
     counters = backend.counters
-    status = (1 if counters["confirmations"] else 0) | (8 if counters["overflows"] else 0)
-    return {
-        ID: 0x0DF50001,
+    status = (1 if backend.confirmed else 0) | (8 if counters["overflows"] else 0)
+    values = {
+        ID: BUILD_ID[settings.build],
         CONTROL: 1,
         STATUS: status,
-        **{address: settings.registers[address] for address in RESET_VALUES},
+        **{address: settings.registers[address] for address in settings.addresses},
         SLOTS_REGISTER: SLOTS,
         GAP_COUNT: result.gap_count,
         LOG_POINTERS: backend.log_pointers(),
@@ -724,6 +766,11 @@
         CONFIRM_COUNT: backend.count & 0x1FFFF,
         CONFIRMATIONS: counters["confirmations"],
     }
+    if settings.second_channel:
+        if backend.confirmed_2:
+            values[STATUS] |= 16
+        values[CONFIRM_COUNT_2] = backend.count_2 & 0x1FFFF
+    return values
 
 
 # Memory files
