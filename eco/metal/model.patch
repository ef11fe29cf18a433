diff -ruN -x __pycache__ a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -55,7 +55,7 @@
    * - Window confirmer
      - epochs, the read-modify-write of the visit bits, channel range,
        count, threshold event and the clear ahead, and in ``dfs_mlo`` the
-       second range and count
+       second range and count; in ``dfs_metal`` both counts hold at 0
 
 The matcher's timing is not fixed by the specification, so the model runs
 the log, matcher and confirmer as a queue driven by the report times. A take
@@ -77,11 +77,12 @@
 ------
 
 The model covers release 1.0 (the ``dfs`` and ``dfs_eco`` builds, which
-behave alike) and ``dfs_mlo``, which adds the second operating channel. The
-build is chosen where the settings are decoded, as in
-``Settings(values, build=DFS_MLO)``. The default is ``RELEASE_1_0``, and a
-release 1.0 model ignores a value given for ``CHANNEL_2``, as the block
-ignores a write to an address without a register.
+behave alike), ``dfs_mlo``, which adds the second operating channel, and
+``dfs_metal``, its metal revision. The build is chosen where the settings
+are decoded, as in ``Settings(values, build=DFS_MLO)``. The default is
+``RELEASE_1_0``, and a release 1.0 model ignores a value given for
+``CHANNEL_2``, as the block ignores a write to an address without a
+register.
 
 In ``dfs_mlo`` the confirmer keeps a second count for the ``CHANNEL_2`` range
 over the same visit history. A hop raises it and the clear ahead lowers it
@@ -95,6 +96,22 @@
 ``check_model.py`` compares the two builds on a whole-block run and on the
 back end alone. The committed cases are release 1.0's.
 
+``dfs_metal`` is ``dfs_mlo`` with both counts held at 0 and ``ID``
+0x0DF5_0003 (``Settings(values, build=DFS_METAL)``). ``count_cycle`` gives
+one cycle of a count: the rise of a hop (0 or 1) is compared with the
+threshold first, and the count then becomes max(0, count + rise - falls)
+with up to four falls of the clear, where the earlier builds keep the 17
+bits and wrap below 0 to 0x1FFFF. A hop is a cycle with its rise, and the
+clear ahead a cycle per word address with a fall for each of the four banks
+whose set bit it clears inside the range. With ranges that stay as written
+no count goes below 0, so ``dfs_metal`` gives ``dfs_mlo``'s outputs apart
+from ``ID``; ``check_model.py`` compares the two on the back end through
+the clears, checks every cycle that starts at a count of 0 to 3 with 1 to 4
+falls, with and without a rise, on both counts, checks that counts from 4 up
+move as before, and runs a clear that meets a ``CHANNEL_2`` written with
+``run`` cleared (the model stands for that by changing the settings before
+the clear's epoch change, so every word is cleared after the write).
+
 Cases
 -----
 
diff -ruN -x __pycache__ a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -399,6 +399,139 @@
               f"{label}: the back end differs from release 1.0 through the clears")
 
 
+# Metal revision (dfs_metal): the counts hold at 0
+
+
+def metal_settings(**fields):
+    values = dict(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1, confirm_threshold=100)
+    values.update(fields)
+    return dm.Settings(dm.encode_settings(**values), build=dm.DFS_METAL)
+
+
+def check_metal_identity():
+    settings = metal_settings()
+    view = register_view(settings, dm.BackEnd(settings, dm.Timing()))
+    check(view[dm.ID] == 0x0DF50003, f"ID reads {view[dm.ID]:08X} in dfs_metal, expected 0DF50003")
+    check(settings.second_channel and view[dm.CHANNEL_2] == dm.CHANNEL_2_RESET and view[dm.CONFIRM_COUNT_2] == 0,
+          "dfs_metal keeps the second channel of dfs_mlo")
+    check(settings.count_holds_at_zero and not mlo_settings().count_holds_at_zero
+          and not dm.Settings().count_holds_at_zero, "only dfs_metal holds its counts at 0")
+
+
+def check_count_cycle():
+    """A fall of 1 to 4 at counts 0 to 3, with and without a rise, then counts of 4 and more."""
+    wrong = []
+    for count in range(4):
+        for falls in range(1, 5):
+            for rise in (0, 1):
+                held = dm.count_cycle(count, rise, falls, 100, True)
+                wrapped = dm.count_cycle(count, rise, falls, 100, False)
+                if held != (max(0, count + rise - falls), False):
+                    wrong.append(f"dfs_metal {count} + {rise} - {falls} gives {held}")
+                if wrapped != ((count + rise - falls) & 0x1FFFF, False):
+                    wrong.append(f"dfs_mlo {count} + {rise} - {falls} gives {wrapped}")
+    check(not wrong, "counts 0 to 3: " + "; ".join(wrong[:4]))
+    below = [(count, rise, falls) for count in range(4) for falls in range(1, 5) for rise in (0, 1)
+             if count + rise < falls]
+    check(len(below) == 16 and all(dm.count_cycle(c, r, f, 100, False)[0] >= 0x1FFFC for c, r, f in below),
+          f"{len(below)} of the cycles at counts 0 to 3 go below 0, and dfs_mlo wraps them to 0x1FFFC up")
+
+    # From 4 up no cycle goes below 0, and the hold changes nothing
+    wrong = []
+    for count in (4, 5, 7, 100, 0x10000, 0x1FFFE):
+        for falls in range(5):
+            for rise in (0, 1):
+                held = dm.count_cycle(count, rise, falls, 100, True)
+                if held != dm.count_cycle(count, rise, falls, 100, False) or held[0] != count + rise - falls:
+                    wrong.append(f"{count} + {rise} - {falls} gives {held}")
+    check(not wrong, "counts of 4 and more must move as before: " + "; ".join(wrong[:4]))
+
+    # The threshold looks at the rise alone, before the falls
+    check(dm.count_cycle(2, 1, 4, 3, True) == (0, True) and dm.count_cycle(0, 1, 2, 1, True) == (0, True)
+          and dm.count_cycle(3, 0, 1, 3, True) == (2, False) and dm.count_cycle(4, 1, 1, 5, True) == (4, True),
+          "a rise that meets the threshold reaches it whatever the falls of its cycle")
+    try:
+        dm.count_cycle(0, 0, 5, 100, True)
+        check(False, "a cycle with five falls must be refused")
+    except ValueError:
+        check(True, "")
+
+
+def check_both_counts_hold():
+    """Both counts of a dfs_metal back end through one cycle each, with different rises and falls."""
+    settings = metal_settings(channel_2_low=0, channel_2_high=1023)
+    wrong = []
+    for count in range(6):
+        for falls in range(5):
+            for rise in (0, 1):
+                backend = dm.BackEnd(settings, dm.Timing())
+                backend.count, backend.count_2 = count, 5 - count
+                backend._count_cycle(rise, falls, 1 - rise, 4 - falls)
+                expected = (max(0, count + rise - falls), max(0, 5 - count + 1 - rise - (4 - falls)))
+                if (backend.count, backend.count_2) != expected:
+                    wrong.append(f"counts {count} and {5 - count}: {backend.count} and {backend.count_2}, "
+                                 f"expected {expected}")
+    check(not wrong, "both counts hold at 0: " + "; ".join(wrong[:4]))
+
+
+def check_clear_after_range_write():
+    """A clear that finishes after CHANNEL_2 is written with run cleared, whichever words it has left.
+
+    Bins 20 to 27 hop in frame 2 inside CHANNEL, and bins 100 to 102 in frame 3 inside CHANNEL_2. Frame
+    65 clears epoch 2's column. Here every word of it is cleared after CHANNEL_2 becomes 20 to 27, which
+    the model shows by changing the settings before that frame. Two words of four set bits each fall:
+    the second count goes 3, 0, 0 in dfs_metal and 3, 0x1FFFF, 0x1FFFB in dfs_mlo. A hop for bin 24
+    in frame 67 then raises it from there.
+    """
+    fields = dict(channel_low=20, channel_high=27, channel_2_low=100, channel_2_high=109)
+    entries = hop_reports(2, list(range(20, 28))) + hop_reports(3, [100, 101, 102])
+    expected = {dm.DFS_METAL: (0, 0, 1), dm.DFS_MLO: (0, 0x1FFFB, 0x1FFFC)}
+    for build, (count, count_2, after_hop) in expected.items():
+        settings = dm.Settings(dm.encode_settings(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1,
+                                                  confirm_threshold=100, **fields), build=build)
+        backend = dm.BackEnd(settings, dm.Timing()).run(entries, 65 * FRAME - 100)
+        before = (backend.count, backend.count_2)
+        fields_2 = dict(fields, channel_2_low=20, channel_2_high=27)
+        backend.settings = dm.Settings(dm.encode_settings(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1,
+                                                          confirm_threshold=100, **fields_2), build=build)
+        backend.run([], 66 * FRAME - 100)
+        view = register_view(backend.settings, backend)
+        check(before == (8, 3) and (view[dm.CONFIRM_COUNT], view[dm.CONFIRM_COUNT_2]) == (count, count_2),
+              f"{build}: counts {before} before the clear and {view[dm.CONFIRM_COUNT]} and "
+              f"{view[dm.CONFIRM_COUNT_2]:05X} after it, expected (8, 3), {count} and {count_2:05X}")
+        backend.run(hop_reports(67, [24]), 68 * FRAME)
+        view = register_view(backend.settings, backend)
+        check(view[dm.CONFIRM_COUNT_2] == after_hop and view[dm.CONFIRM_COUNT] == 1,
+              f"{build}: a hop after the clear gives counts {view[dm.CONFIRM_COUNT]} and "
+              f"{view[dm.CONFIRM_COUNT_2]:05X}, expected 1 and {after_hop:05X}")
+
+
+def check_metal_behaviour():
+    """With ranges that stay as written no count goes below 0, so dfs_metal is dfs_mlo apart from ID."""
+    rng = random.Random(13)
+    entries = []
+    for frame in range(2, 40, 3):
+        bins = [0, 1023] + [rng.randrange(dm.BINS) for _ in range(60)]
+        entries += hop_reports(frame, bins)
+    fields = dict(threshold=0x10, train_frames=1, holdoff_frames=0, close_frames=1, min_pulses=1, tol_time=0,
+                  tol_pri=0, tol_width=15, tol_amp=15, stale_age=255, epoch_frames=1, min_hops=1,
+                  channel_low=0, channel_high=400, channel_2_low=300, channel_2_high=1023, confirm_threshold=300)
+    mlo = dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO)
+    metal = dm.Settings(dm.encode_settings(**fields), build=dm.DFS_METAL)
+    same = True
+    for timing in dm.TIMING_VARIANTS:
+        expected = dm.BackEnd(mlo, timing).run(entries, 110 * FRAME)
+        backend = dm.BackEnd(metal, timing).run(entries, 110 * FRAME)
+        same = same and backend_outputs(backend) == backend_outputs(expected)
+        same = same and (backend.count_2, backend.confirmed, backend.confirmed_2) == (
+            expected.count_2, expected.confirmed, expected.confirmed_2)
+        view = register_view(metal, backend)
+        same = same and reads(view) == reads(register_view(mlo, expected))
+        same = same and view[dm.CHANNEL_2] == register_view(mlo, expected)[dm.CHANNEL_2]
+    check(same and expected.cleared_set_bits > 500 and expected.counters["confirmations"] == 2,
+          "dfs_metal: the back end differs from dfs_mlo through the clears")
+
+
 def main():
     rng = random.Random(7)
     tables = unit_tables()
@@ -420,6 +553,11 @@
     check_second_clear()
     check_empty_second_channel()
     check_release_behaviour()
+    check_metal_identity()
+    check_count_cycle()
+    check_both_counts_hold()
+    check_clear_after_range_write()
+    check_metal_behaviour()
     print(f"{passed} passed, {len(failures)} failed")
     return 1 if failures else 0
 
diff -ruN -x __pycache__ a/model/dfs_model.py b/model/dfs_model.py
--- a/model/dfs_model.py
+++ b/model/dfs_model.py
@@ -65,10 +65,15 @@
     CONFIRM_THRESHOLD: 0x00000014,
 }
 
-# Builds: release 1.0 (dfs and dfs_eco) and dfs_mlo with the second channel
+# Builds: release 1.0 (dfs and dfs_eco), dfs_mlo with the second channel, and
+# dfs_metal, the metal revision of the spare build, whose counts hold at 0
 RELEASE_1_0 = "1.0"
 DFS_MLO = "dfs_mlo"
-BUILD_ID = {RELEASE_1_0: 0x0DF50001, DFS_MLO: 0x0DF50002}
+DFS_METAL = "dfs_metal"
+BUILD_ID = {RELEASE_1_0: 0x0DF50001, DFS_MLO: 0x0DF50002, DFS_METAL: 0x0DF50003}
+
+# CONFIRM_COUNT and CONFIRM_COUNT_2 are 17-bit registers
+COUNT_MASK = 0x1FFFF
 
 # Low bin 1,023 and high bin 0, an empty range
 CHANNEL_2_RESET = 0x000003FF
@@ -113,7 +118,9 @@
         if build not in BUILD_ID:
             raise ValueError(f"unknown build {build!r}")
         self.build = build
-        self.second_channel = build == DFS_MLO
+        self.second_channel = build in (DFS_MLO, DFS_METAL)
+        # dfs_metal: a fall that would take a count below 0 leaves it at 0
+        self.count_holds_at_zero = build == DFS_METAL
         self.addresses = list(RESET_VALUES) + ([CHANNEL_2] if self.second_channel else [])
         values = dict(RESET_VALUES)
         if self.second_channel:
@@ -413,6 +420,22 @@
 # Back end: burst log, track matcher, window confirmer
 
 
+def count_cycle(count, rise, falls, threshold, holds_at_zero):
+    """One cycle of a confirmer count: a hop's rise (0 or 1) and the clear's falls (0 to 4).
+
+    The rise is compared with the threshold before the falls, so `reached` looks at the rise
+    alone. The count then moves by the rise up and the falls down. In dfs_metal it becomes
+    max(0, count + rise - falls); the earlier builds keep the 17 bits, so a fall below 0 wraps
+    to 0x1FFFF. Returns (count, reached).
+    """
+    if rise not in (0, 1) or not 0 <= falls <= 4:
+        raise ValueError(f"a cycle holds one rise at most and four falls at most, not {rise} and {falls}")
+    reached = rise == 1 and (count + 1) & COUNT_MASK == threshold
+    count += rise - falls
+    count = max(0, count) if holds_at_zero else count & COUNT_MASK
+    return count, reached
+
+
 class Timing:
     """The cycles that the specification leaves to the implementation.
 
@@ -487,16 +510,30 @@
     def _clear_ahead(self):
         # The clear of the next epoch's column runs in free cycles during this epoch.
         # Hops set only the current column, so doing it at the change gives the same bits.
+        # Each word address is one cycle with a fall from each of the four banks at most.
         settings = self.settings
         bit = 1 << ((self.epoch + 1) % 64)
-        for b in range(BINS):
-            if self.history[b] & bit:
-                self.history[b] &= ~bit
-                self.cleared_set_bits += 1
-                if settings.channel_low <= b <= settings.channel_high:
-                    self.count -= 1
-                if settings.channel_2_low <= b <= settings.channel_2_high:
-                    self.count_2 -= 1
+        for address in range(BINS // 4):
+            falls = falls_2 = 0
+            for b in range(4 * address, 4 * address + 4):
+                if self.history[b] & bit:
+                    self.history[b] &= ~bit
+                    self.cleared_set_bits += 1
+                    falls += settings.channel_low <= b <= settings.channel_high
+                    falls_2 += settings.channel_2_low <= b <= settings.channel_2_high
+            if falls or falls_2:
+                self._count_cycle(0, falls, 0, falls_2)
+
+    def _count_cycle(self, rise, falls, rise_2, falls_2):
+        """Both counts through one cycle; True when either reaches the threshold."""
+        settings = self.settings
+        self.count, reached = count_cycle(self.count, rise, falls, settings.confirm_threshold,
+                                          settings.count_holds_at_zero)
+        self.count_2, reached_2 = count_cycle(self.count_2, rise_2, falls_2, settings.confirm_threshold,
+                                              settings.count_holds_at_zero)
+        self.confirmed |= reached
+        self.confirmed_2 |= reached_2
+        return reached or reached_2
 
     # Matcher
 
@@ -547,18 +584,11 @@
             return
         self.history[b] |= bit
         settings = self.settings
-        reached = False
-        if settings.channel_low <= b <= settings.channel_high:
-            self.count += 1
-            if self.count == settings.confirm_threshold:
-                self.confirmed = reached = True
-        if settings.channel_2_low <= b <= settings.channel_2_high:
-            self.count_2 += 1
-            if self.count_2 == settings.confirm_threshold:
-                self.confirmed_2 = reached = True
+        rise = int(settings.channel_low <= b <= settings.channel_high)
+        rise_2 = int(settings.channel_2_low <= b <= settings.channel_2_high)
 
         # Both counts reaching the threshold on one hop make one event.
-        if reached:
+        if self._count_cycle(rise, 0, rise_2, 0):
             self.counters["confirmations"] += 1
             self.confirm_cycles.append(cycle)
 
@@ -763,13 +793,13 @@
         LOG_OVERFLOWS: counters["overflows"],
         HOPS: counters["hops"],
         DROPPED_BURSTS: counters["dropped"],
-        CONFIRM_COUNT: backend.count & 0x1FFFF,
+        CONFIRM_COUNT: backend.count & COUNT_MASK,
         CONFIRMATIONS: counters["confirmations"],
     }
     if settings.second_channel:
         if backend.confirmed_2:
             values[STATUS] |= 16
-        values[CONFIRM_COUNT_2] = backend.count_2 & 0x1FFFF
+        values[CONFIRM_COUNT_2] = backend.count_2 & COUNT_MASK
     return values
 
 
