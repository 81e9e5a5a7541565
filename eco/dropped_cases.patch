--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -189,7 +189,12 @@
         folder.mkdir(parents=True, exist_ok=True)
         self._save_operations(folder / "setup.hex", self.setup)
         self._save_operations(folder / "check.hex", self.check)
-        self._save_words(folder / "sensor.hex", [f"{tlast << 32 | tdata:09x}" for tdata, tlast in self.beats],
+        # bit 33 marks a beat that drops an event, for the bench's STATUS.DROPPED
+        dropping = self.fabric.dropping_beats
+        assert len(dropping) == len(self.beats)
+        self._save_words(folder / "sensor.hex",
+                         [f"{drops << 33 | tlast << 32 | tdata:09x}"
+                          for (tdata, tlast), drops in zip(self.beats, dropping)],
                          f"{1 << 35:09x}")
         self._save_words(folder / "spikes.hex", [f"{tlast << 16 | tdata:05x}" for tdata, tlast in self.spikes],
                          f"{1 << 19:05x}")
@@ -824,7 +829,7 @@
 over all five lanes. Every source of interest has a synapse to its own neuron
 with weight +1 and threshold 1, so a neuron fires in exactly the steps whose
 list holds that source. check.hex reads the three
-drop counters, clears them and reads them again.
+drop counters and STATUS with DROPPED set, clears them and reads them again.
 """)
     rng = case.random
     overflow = [10 * index + 3 for index in range(1030)]
@@ -877,6 +882,7 @@
     case.read(snf.DROP_RANGE)
     case.read(snf.DROP_OVERFLOW)
     case.read(snf.DROP_CLEAR)
+    case.read(snf.STATUS)
     case.write(snf.DROP_CLEAR, 0)
     case.read_status()
     case.read(snf.STATUS)
