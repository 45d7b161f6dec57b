diff -ruN -x __pycache__ a/model/dbs_model.py b/model/dbs_model.py
--- a/model/dbs_model.py	2026-12-24 18:43:26.680590758 +0000
+++ b/model/dbs_model.py	2026-12-24 23:03:30.474000466 +0000
@@ -69,7 +69,7 @@
     sensors: list = field(default_factory=lambda: [Sensor() for _ in range(SENSORS)])
     next_x: int = 0
     next_y: int = 0
-    reserved: int = 0
+    ceiling: int = 0
     timeout: int = 0
 
     def copy(self):
@@ -119,6 +119,11 @@
     return trace.cx % GRID, trace.cy % GRID
 
 
+def clamp(increment, ceiling):
+    """Increment as the merge stage adds it. A ceiling of 0 leaves it as it is."""
+    return min(increment, ceiling) if ceiling else increment
+
+
 def update_word(x, y, increment):
     return (y << 23) | (x << 16) | increment
 
@@ -173,7 +178,7 @@
     elif kind == GRID_SETTINGS:
         settings.next_x = signed(payload[0], 16)
         settings.next_y = signed(payload[0] >> 16, 16)
-        settings.reserved = payload[1] & 0xFFFF
+        settings.ceiling = payload[1] & 0xFFFF
     else:
         settings.timeout = payload[0]
     return kind
@@ -318,11 +323,12 @@
                 raise CaseError("a stopped link with no frame timeout never ends its frame")
             self.flags |= 1 << TIMEOUT
 
-        # Saturating accumulation. A cell saturates when its value plus the frame's increments
-        # passes 65535, which flags the same in any order; adding 0 to 65535 flags nothing.
+        # Saturating accumulation of the clamped increments. A cell saturates when its value plus
+        # the frame's increments passes 65535, which flags the same in any order; adding 0 to 65535
+        # flags nothing.
         sums = {}
         for x, y, increment in updates:
-            sums[(x, y)] = sums.get((x, y), 0) + increment
+            sums[(x, y)] = sums.get((x, y), 0) + clamp(increment, self.settings.ceiling)
         for (x, y), total in sums.items():
             total += self.grid[y][x]
             if total > CELL_MAX:
diff -ruN -x __pycache__ a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 23:02:03.126473060 +0000
+++ b/model/gen_cases.py	2026-12-24 23:03:30.474560165 +0000
@@ -2,6 +2,7 @@
 """Write the testbench's cases into tests/cases from the reference model."""
 
 import argparse
+import copy
 import math
 import random
 import sys
@@ -68,11 +69,11 @@
     ])
 
 
-def grid(next_x, next_y, reserved=0, junk=0):
+def grid(next_x, next_y, ceiling=0, junk=0):
     return packet([
         header(GRID_SETTINGS, 2, 0, junk),
         (next_x & 0xFFFF) | ((next_y & 0xFFFF) << 16),
-        reserved | (junk & 0xFFFF0000),
+        ceiling | (junk & 0xFFFF0000),
     ])
 
 
@@ -86,9 +87,9 @@
             + lane(index, sensor.threshold, sensor.dlim, sensor.doppler_bins, sensor.gates, junk))
 
 
-def setup_packets(sensors, next_origin, timeout=0):
+def setup_packets(sensors, next_origin, timeout=0, ceiling=0):
     packets = [sensor_packets(index, sensor) for index, sensor in enumerate(sensors)]
-    return packets + [grid(*next_origin), start(timeout)]
+    return packets + [grid(*next_origin, ceiling), start(timeout)]
 
 
 def bad_packet(rng):
@@ -290,10 +291,8 @@
 
 # Cases
 
-def workload():
-    """Every bin of four corner radars passes for three whole frames. Frame 1 gives the update rate."""
-    case = Case("workload", seed=101)
-    rng = random.Random(101)
+def drive(case, rng, ceilings, last_move=None):
+    """Four corner radars on a car in a gentle turn, one frame per ceiling, with every bin passing."""
     gates, doppler_bins = 32, 64
 
     # A car of 18 x 7 cells (0.25 m each) at 8 cells/s in a gentle left turn, 0.125 s a frame.
@@ -320,7 +319,7 @@
             y = center[1] + u * heading[1] + l * heading[0]
             scene.add((math.floor(x), math.floor(y)))
 
-    for _ in range(3):
+    for number, ceiling in enumerate(ceilings):
         sensors = []
         for forward, left, side in mounts:
             vx, vy = speed - yaw * left, yaw * forward
@@ -345,7 +344,9 @@
         center[1] += speed * period * heading[1]
         heading = (heading[0] * turn[0] - heading[1] * turn[1], heading[0] * turn[1] + heading[1] * turn[0])
         next_origin = (math.floor(center[0]) - GRID // 2, math.floor(center[1]) - GRID // 2)
-        case.configure(setup_packets(sensors, next_origin))
+        if last_move is not None and number == len(ceilings) - 1:
+            next_origin = case.moved(*last_move)
+        case.configure(setup_packets(sensors, next_origin, ceiling=ceiling))
 
         spectra = []
         for sensor in sensors:
@@ -357,6 +358,12 @@
             spectra.append(spectrum(magnitudes))
         result = case.frame(spectra)
         assert result.updates == gates * doppler_bins * SENSORS
+
+
+def workload():
+    """Every bin of four corner radars passes for three whole frames. Frame 1 gives the update rate."""
+    case = Case("workload", seed=101)
+    drive(case, random.Random(101), [0, 0, 0])
     case.rate_frames = [1]
     case.minimum_rate = MINIMUM_RATE
     return case
@@ -987,8 +994,140 @@
     return case
 
 
+# Two pairs of ceilings, each the other's complement, so that every bit of the ceiling is seen
+# at 0 and at 1 under increments that it clamps
+CEILINGS = (0x2AAA, 0x1555, 0x9669, 0x6996)
+
+
+def column_sensor(x, y, half, dlim):
+    """Speed 0 puts every passing bin of gate g on cell (x, y + 4 g)."""
+    return Sensor(speed=0, hc=4 * ONE, hs=0, pos_x=fixed(x + Fraction(1, 2)), pos_y=fixed(y + Fraction(1, 2)),
+                  threshold=0, dlim=dlim, half_doppler=half, gates=32)
+
+
+def bank_sensors(origin, partition, bank, run_half):
+    """Four lanes that all send to one bank. Lanes 0 and 1 send one update a gate, each to a new word and
+    both to the same words, and lanes 2 and 3 send runs of 2 * run_half updates to one cell, lane 2 on
+    lane 0's cells."""
+    ox, oy = origin
+    y = oy + ((bank << 1 | partition >> 1) - oy) % 4
+    x = ox + 8 + (4 * (partition & 1) - ox - 8) % 8
+    return [column_sensor(x, y, 1, 0), column_sensor(x + 1, y, 1, 0),
+            column_sensor(x, y, run_half, run_half), column_sensor(x + 11, y, run_half, run_half)]
+
+
+def near(rng, level):
+    """A magnitude below, at or above level, or at either end of the range."""
+    return rng.choice([0, 1, max(level - 1, 0), level, min(level + 1, 0xFFFF), 0xFFFF,
+                       rng.randint(0, level), rng.randint(level, 0xFFFF)])
+
+
+def near_spectra(rng, sensors, level):
+    return [spectrum([near(rng, level) for _ in range(2 * sensor.words)]) for sensor in sensors]
+
+
+def with_ceiling(case, spectra, ceiling):
+    """The frame's result under another ceiling, leaving the case as it is."""
+    other = copy.deepcopy(case.model)
+    other.settings.ceiling = ceiling
+    return other.run_frame(spectra)
+
+
+def ceiling():
+    """The increment ceiling: 0 against the workload's frames, values below, at and above the increments,
+    1, changes between frames, dropped packets, saturation under the clamp and a core reset."""
+    case = Case("ceiling", seed=1313)
+    rng = random.Random(1313)
+
+    # frames 0 to 2: the workload's packets and spectra with the field written as 0; frame 3 has a
+    # ceiling of 7000 inside the echoes' range of 4000 to 12000, gives the update rate and clears the grid
+    drive(case, random.Random(101), [0, 0, 0, 7000], last_move=(256, 0))
+    frozen = workload()
+    for number in range(3):
+        assert case.config[number] == frozen.config[number]
+        assert [case.spectra[index][number] for index in range(SENSORS)] == [
+            frozen.spectra[index][number] for index in range(SENSORS)]
+        assert case.results[number].beats == frozen.results[number].beats
+        assert case.results[number].status == frozen.results[number].status
+    case.rate_frames = [3]
+
+    # frame 4: runs of 4 and single updates meet in bank 0 of partition 0, whose cells would pass
+    # 65535 without the ceiling and stay below it with
+    sensors = bank_sensors(case.origin, 0, 0, 2)
+    case.configure(setup_packets(sensors, case.moved(130, 0), ceiling=CEILINGS[0]))
+    spectra = near_spectra(rng, sensors, CEILINGS[0])
+    assert with_ceiling(case, spectra, 0).status == 1 << SATURATED
+    assert case.frame(spectra).status == 0
+
+    # frame 5: the grid settings packet comes ahead of the lane packets, whose second words must
+    # not be taken for a ceiling
+    sensors = bank_sensors(case.origin, 3, 1, 2)
+    packets = [grid(*case.moved(-128, 5), CEILINGS[1], rng.getrandbits(32))]
+    packets += [sensor_packets(index, sensor) for index, sensor in enumerate(sensors)]
+    case.configure(packets + [start()])
+    spectra = near_spectra(rng, sensors, CEILINGS[1])
+    assert with_ceiling(case, spectra, 0).status == 1 << SATURATED
+    assert case.frame(spectra).status == 0
+
+    # frame 6: of two grid settings packets the later one holds, and a ceiling of 1 counts the
+    # nonzero increments; the origin stays, so frame 7 adds to the same cells
+    sensors = bank_sensors(case.origin, 1, 1, 8)
+    packets = [grid(*case.moved(200, 200), 0x4321, rng.getrandbits(32))]
+    packets += [sensor_packets(index, sensor) for index, sensor in enumerate(sensors)]
+    case.configure(packets + [grid(*case.moved(0, 0), 1), start()])
+    spectra = near_spectra(rng, sensors, 1)
+    counts = case.frame(spectra).grid
+    assert 10 < max(max(row) for row in counts) <= 17
+
+    # frame 7: a frame start alone keeps the ceiling of 1, and three grid settings packets that are
+    # dropped (lengths 3 and 1, and a late tlast) carry other ceilings and origins that must not count
+    far = payload(grid(*case.moved(-300, 40)))[1]
+    settings = case.configure([
+        packet([header(GRID_SETTINGS, 3), far, 0x0777, rng.getrandbits(32)]),
+        packet([header(GRID_SETTINGS, 2), far, 0x0555, rng.getrandbits(32)]),
+        packet([header(GRID_SETTINGS, 1), far, 0x0333]),
+        start(),
+    ])
+    assert settings.ceiling == 1 and (settings.next_x, settings.next_y) == case.origin
+    result = case.frame(near_spectra(rng, sensors, 1))
+    assert result.status == 1 << 8 and 20 < max(max(row) for row in result.grid) <= 34
+
+    # frame 8: runs of 16 in bank 0 of partition 2 pass 65535 even when clamped, and raise the flag
+    sensors = bank_sensors(case.origin, 2, 0, 8)
+    case.configure(setup_packets(sensors, case.moved(0, -129), ceiling=CEILINGS[2]))
+    spectra = near_spectra(rng, sensors, CEILINGS[2])
+    result = case.frame(spectra)
+    assert result.status == 1 << SATURATED
+    assert sum(row.count(0xFFFF) for row in result.grid) > 8
+
+    # frame 9: bank 0 of partition 1 under the last of the four ceilings
+    sensors = bank_sensors(case.origin, 1, 0, 2)
+    case.configure(setup_packets(sensors, case.moved(128, 128), ceiling=CEILINGS[3]))
+    case.frame(near_spectra(rng, sensors, CEILINGS[3]))
+
+    # frame 10: a ceiling of 0, with the upper half of its word set, adds increments whole again
+    sensors = bank_sensors(case.origin, 2, 1, 4)
+    packets = [sensor_packets(index, sensor) for index, sensor in enumerate(sensors)]
+    case.configure(packets + [grid(*case.moved(-129, 0), 0, 0xFFFF0000), start()])
+    spectra = near_spectra(rng, sensors, CEILINGS[3])
+    assert with_ceiling(case, spectra, CEILINGS[3]).beats != case.frame(spectra).beats
+
+    # frame 11: a core reset in mid-spectrum, once the frame's ceiling is written
+    sensors = bank_sensors(case.origin, 3, 0, 8)
+    case.configure(setup_packets(sensors, case.moved(3, 3), ceiling=0x5555))
+    case.event(CORE_RESET, 20)
+    case.frame(near_spectra(rng, sensors, 0x5555), core_reset=True)
+
+    # frame 12: no grid settings packet, so the ceiling is its reset value of 0
+    sensors = bank_sensors(case.origin, 0, 1, 4)
+    case.configure([sensor_packets(index, sensor) for index, sensor in enumerate(sensors)] + [start()])
+    spectra = near_spectra(rng, sensors, 0x5555)
+    assert with_ceiling(case, spectra, 0x5555).beats != case.frame(spectra).beats
+    return case
+
+
 CASES = [workload, random_frames, saturation, config, hotspot, hazards,
-         core_reset, link_resets, link_stop, dead_links, late_reset, held_marker]
+         core_reset, link_resets, link_stop, dead_links, late_reset, held_marker, ceiling]
 
 
 def main():
diff -ruN -x __pycache__ a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 18:43:26.681814892 +0000
+++ b/model/test_model.py	2026-12-24 23:03:30.475250956 +0000
@@ -140,7 +140,7 @@
         self.assertEqual((sensor.speed, sensor.hc, sensor.hs), (300, -ONE, 5))
         self.assertEqual((sensor.pos_x, sensor.pos_y, sensor.side), (-3 * ONE, 7, 1))
         self.assertEqual((sensor.threshold, sensor.dlim, sensor.doppler_bins, sensor.gates), (77, 200, 256, 3))
-        self.assertEqual((settings.next_x, settings.next_y), (-5, 9))
+        self.assertEqual((settings.next_x, settings.next_y, settings.ceiling), (-5, 9, 0xBEEF))
         self.assertEqual(settings.sensors[0], model.Sensor())
 
     def test_drops(self):
@@ -199,6 +199,75 @@
         self.assertEqual(self.run_cell(65535, [0, 0]), (65535, 0))
 
 
+class Ceiling(unittest.TestCase):
+    def run_cell(self, start, ceiling, increments):
+        state = model.Model()
+        state.grid[0][0] = start
+        state.settings.sensors[0] = model.Sensor(dlim=2, half_doppler=2)
+        state.settings.ceiling = ceiling
+        quiet = [(1, 0)]
+        result = state.run_frame([gen_cases.spectrum([0, 0] + increments), quiet, quiet, quiet])
+        return result.grid[0][0], result.status
+
+    def test_clamp(self):
+        self.assertEqual([model.clamp(500, ceiling) for ceiling in (0, 499, 500, 501, 1)], [500, 499, 500, 500, 1])
+        self.assertEqual((model.clamp(0, 1), model.clamp(0xFFFF, 0xFFFF)), (0, 0xFFFF))
+
+    def test_decode(self):
+        settings = model.Settings()
+        model.apply_packet(settings, gen_cases.payload(gen_cases.grid(3, 4, 0x0012, 0xABCD0000)))
+        self.assertEqual((settings.next_x, settings.next_y, settings.ceiling), (3, 4, 0x0012))
+
+    def test_reset_value(self):
+        state = model.Model()
+        self.assertEqual(state.settings.ceiling, 0)
+        state.configure(gen_cases.grid(0, 0, 7) + gen_cases.start())
+        state.core_reset()
+        self.assertEqual(state.settings.ceiling, 0)
+
+    def test_dropped_packets_change_nothing(self):
+        state = model.Model()
+        state.configure(gen_cases.grid(5, 6, 7) + gen_cases.start())
+        section = (gen_cases.packet([gen_cases.header(model.GRID_SETTINGS, 3), 0x00010001, 9, 9])
+                   + gen_cases.packet([gen_cases.header(model.GRID_SETTINGS, 2), 0x00010001, 9, 9])
+                   + gen_cases.packet([gen_cases.header(model.GRID_SETTINGS, 1), 0x00010001, 9])
+                   + gen_cases.start())
+        settings = state.configure(section)
+        self.assertEqual((settings.next_x, settings.next_y, settings.ceiling), (5, 6, 7))
+        self.assertEqual(state.flags, 1 << model.CFG_ERROR)
+
+    def test_below_at_and_above(self):
+        # 0 + 0 + min(500, 300) + min(200, 300) = 500, and a ceiling of 1 counts the nonzero increments
+        self.assertEqual(self.run_cell(0, 300, [500, 200]), (500, 0))
+        self.assertEqual(self.run_cell(0, 500, [500, 501]), (1000, 0))
+        self.assertEqual(self.run_cell(0, 1, [500, 0]), (1, 0))
+        self.assertEqual(self.run_cell(0, 0, [500, 501]), (1001, 0))
+
+    def test_saturation(self):
+        # 65000 + 300 + 235 is exactly 65535, one more passes it, and unclamped both would
+        self.assertEqual(self.run_cell(65000, 300, [40000, 235]), (65535, 0))
+        self.assertEqual(self.run_cell(65000, 300, [40000, 236]), (65535, 1 << model.SATURATED))
+        self.assertEqual(self.run_cell(65000, 300, [40000, 0]), (65300, 0))
+
+    def test_zero_ceiling_gives_the_frozen_grids(self):
+        # The first three frames of the ceiling case repeat the workload case's traffic with the field
+        # written as 0, and must read out as that case's files, which the frozen model wrote.
+        folder = Path(__file__).resolve().parent.parent / "tests" / "cases" / "workload"
+        beats = [int(line, 16) for line in (folder / "rd.hex").read_text().split()]
+        status = [int(line, 16) for line in (folder / "status.hex").read_text().split()]
+        case = gen_cases.ceiling()
+        self.assertEqual([beat for number in range(3) for beat in case.results[number].beats], beats)
+        self.assertEqual([case.results[number].status for number in range(3)], status)
+
+        # frame 3, the rate frame, reads out otherwise when its ceiling is taken away
+        state = model.Model()
+        for number in range(4):
+            state.configure(case.config[number])
+            state.settings.ceiling = 0
+            result = state.run_frame([case.spectra[index][number] for index in range(model.SENSORS)])
+            self.assertEqual(result.beats == case.results[number].beats, number < 3)
+
+
 class CaseCheck(unittest.TestCase):
     def test_wrong_beat_is_reported(self):
         result = gen_cases.config().results[0]
