--- a/model/snf_model.py
+++ b/model/snf_model.py
@@ -42,6 +42,7 @@
 CTRL_STEP = 1 << 1
 STATUS_STOPPED = 1 << 0
 STATUS_READY = 1 << 1
+STATUS_DROPPED = 1 << 5
 
 # Core window, absolute addresses
 CORE_WINDOW = 0x100
@@ -476,6 +477,8 @@
         self.step_pending = False
         self.core_mask = 0
         self.drops = {DROP_ORDER: 0, DROP_RANGE: 0, DROP_OVERFLOW: 0}
+        self.dropping_beats = []
+        self.drop_events = 0
         self.step_count = 0
         self.building = []
         self.segments = []
@@ -484,6 +487,11 @@
         self.spikes = []
 
     @property
+    def dropped(self):
+        """STATUS.DROPPED: some drop counter is nonzero."""
+        return any(self.drops.values())
+
+    @property
     def stopped(self):
         return not self.run_bit and not self.step_pending
 
@@ -499,7 +507,7 @@
         if address == STATUS:
             if not self.stopped:
                 raise ModelError("STATUS while running depends on timing")
-            return STATUS_STOPPED | STATUS_READY, False
+            return STATUS_STOPPED | STATUS_READY | self.dropped * STATUS_DROPPED, False
         if address == STEP_CYCLES:
             if self.step_count:
                 raise ModelError("STEP_CYCLES is a cycle count, only estimated here")
@@ -567,11 +575,16 @@
     # Streams
 
     def stream(self, beats):
-        """Takes sensor beats (tdata, tlast) and returns the spike beats that follow."""
+        """Takes sensor beats (tdata, tlast) and returns the spike beats that follow.
+
+        dropping_beats gets one flag a beat, set where the beat dropped an event.
+        """
         start = len(self.spikes)
         for tdata, tlast in beats:
+            self.drop_events = 0
             self._sensor_event(tdata & 0xFFFF)
             self._sensor_event(tdata >> 16 & 0xFFFF)
+            self.dropping_beats.append(self.drop_events > 0)
             if tlast:
                 self.segments.append(self.building)
                 self.building = []
@@ -580,6 +593,7 @@
 
     def _count(self, counter):
         self.drops[counter] = min(self.drops[counter] + 1, COUNTER_MAX)
+        self.drop_events += 1
 
     def _sensor_event(self, event):
         if not event >> 15:
--- a/model/test_snf_model.py
+++ b/model/test_snf_model.py
@@ -94,6 +94,39 @@
     assert fabric.read(snf.DROP_CLEAR) == (0, False)
 
 
+def stopped_status(fabric):
+    return fabric.read(snf.STATUS)[0]
+
+
+def test_dropped_set_by_each_rule_alone():
+    for sources, counter in (([5, 3], snf.DROP_ORDER), ([0x3C07], snf.DROP_RANGE),
+                             (list(range(1025)), snf.DROP_OVERFLOW)):
+        fabric = snf.Fabric(estimate=False)
+        assert stopped_status(fabric) == 3
+        run(fabric, [sources])
+        assert [address for address, count in fabric.drops.items() if count] == [counter]
+        assert stopped_status(fabric) == 3 | snf.STATUS_DROPPED
+        assert sum(fabric.dropping_beats) == 1
+
+
+def test_dropped_cleared_with_counters_and_by_reset():
+    fabric = snf.Fabric()
+    run(fabric, [[0x3C00, 1]])
+    assert fabric.dropping_beats == [True]
+    assert not fabric.write(snf.DROP_CLEAR, 0)
+    assert stopped_status(fabric) == 3
+    run(fabric, [[0x3C00, 1], [2, 3]])
+    assert fabric.dropping_beats == [True, True, False]
+    fabric.reset()
+    assert stopped_status(fabric) == 3 and fabric.dropping_beats == []
+
+
+def test_dropped_stays_set_when_saturated():
+    fabric = snf.Fabric(estimate=False)
+    run(fabric, [[0x3C00] * 70000])
+    assert stopped_status(fabric) == 3 | snf.STATUS_DROPPED
+
+
 def test_empty_step_sends_one_marked_beat():
     fabric = snf.Fabric()
     spikes = run(fabric, [[], [None, None, None]])
