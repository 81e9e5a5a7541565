--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -285,7 +285,10 @@
        2 ``ACCUMULATE`` and bit 3 ``FIRE``: the phase in progress. Bit 4
        ``SPIKE_BUSY``: spikes of a timestep are still being sent. While a
        finished accumulate phase waits for the spike stream, ``STOPPED``,
-       ``ACCUMULATE`` and ``FIRE`` are all 0.
+       ``ACCUMULATE`` and ``FIRE`` are all 0. Bit 5 ``DROPPED``: 1 exactly
+       while at least one of ``DROP_ORDER``, ``DROP_RANGE`` and
+       ``DROP_OVERFLOW`` is nonzero, so one read of ``STATUS`` a timestep
+       tells whether sensor events were lost.
    * - 0x008
      - ``STEP_CYCLES``
      - RO
@@ -319,7 +322,8 @@
      - ``DROP_CLEAR``
      - WO
      - \-
-     - Any write clears the three drop counters. Reads return 0.
+     - Any write clears the three drop counters and ``STATUS.DROPPED``.
+       Reads return 0.
    * - 0x020
      - ``CORE_MASK``
      - RW
@@ -479,9 +483,19 @@
    * - Synapse and membrane memories
      - APB access and a running timestep
      - Refused with ``apb_pslverr`` unless stopped, so they never meet.
-   * - Drop counters
+   * - Drop counters and ``STATUS.DROPPED``
      - a ``DROP_CLEAR`` write and a dropped event in the same cycle
-     - The clear wins, and that drop is not counted.
+     - The clear wins. That drop is not counted and does not set
+       ``DROPPED``, so the flag and the counters read 0.
+   * - ``STATUS.DROPPED``
+     - the first drop after a reset or a ``DROP_CLEAR`` write, by any of the
+       three rules
+     - ``DROPPED`` is set in the cycle in which the counter counts that
+       drop, so a read never sees a nonzero counter with the flag clear.
+   * - ``STATUS.DROPPED``
+     - a drop into a counter that holds 0xFFFF
+     - The counter stays at 0xFFFF and ``DROPPED`` stays set. Only a
+       ``DROP_CLEAR`` write or a core-domain reset clears them.
    * - ``CTRL.STEP``
      - a write of ``STEP`` in the cycle in which a timestep starts
      - The write requests one more timestep, so ``STEP`` still reads 1.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -379,9 +379,21 @@
 with one pass of 10,240 writes instead of four, about 0.5 ms of APB traffic at
 five ``pclk`` cycles an access.
 
+The firmware reads ``STATUS`` once a timestep, and ``STATUS.DROPPED`` tells it
+from that one read whether sensor events have been lost, without reading the
+three drop counters. The flag is one register beside the counters in
+``snf_sensor_filter``, on the ungated core clock and reset by the synchronised
+core reset. It is set by the same registered drop counts that the counters
+add, so it rises in the cycle in which a counter leaves 0, and it is cleared
+with them. A saturated counter never returns to 0, so the flag stays set
+until a ``DROP_CLEAR`` write or a core-domain reset. The flag therefore reads
+1 exactly while one of the counters is nonzero. Saturation takes 32,768 beats
+or more, which no bench run can afford, so ``make proofs`` proves this for
+every reachable state by k-induction.
+
 Two register writes can meet an event of the fabric in the same cycle. A
-``DROP_CLEAR`` write in the cycle of a drop wins, and that drop is not
-counted. A ``CTRL.STEP`` write in the cycle in which a step starts requests
+``DROP_CLEAR`` write in the cycle of a drop wins, and that drop is neither
+counted nor sets ``STATUS.DROPPED``. A ``CTRL.STEP`` write in the cycle in which a step starts requests
 one more step, since the start clears the request of the step before.
 
 Resets
