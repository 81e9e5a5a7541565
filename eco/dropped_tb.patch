--- a/tb/README.rst
+++ b/tb/README.rst
@@ -7,7 +7,10 @@
 specification (Interface of ELMSHORN-SNF) alone and never looks inside the design.
 Expected values come from the cases in ``tests/cases``, which the reference
 model's generator writes in the case-file format (``setup.hex``,
-``sensor.hex``, ``spikes.hex`` and ``check.hex``). Besides writes, reads,
+``sensor.hex``, ``spikes.hex`` and ``check.hex``). This bench is the patched
+copy of the fix with ``STATUS.DROPPED``, and it reads the cases that the
+generator writes beside it in ``build/fix_source/tests/cases``. Bit 33 of a
+``sensor.hex`` word marks a beat in which the model drops an event. Besides writes, reads,
 refused accesses and polls, ``check.hex`` can hold a read whose value must
 not exceed a bound, which the cases use for ``STEP_CYCLES``. It can also
 bound the ``STEP_CYCLES`` value that a paced run read after a given step
@@ -95,7 +98,8 @@
        written into the list, so both wait for each other.
    * - ``+test=sensor_errors``
      - sensor_errors
-     - Events dropped for order, range and overflow, empty steps, with
+     - First the ``STATUS.DROPPED`` steps below. Then events dropped for
+       order, range and overflow, empty steps, with
        ``sensor_tvalid`` high in 60% of the cycles. The 1,024th accepted
        event falls on event 1 of a beat in one step and on event 0 in
        another, and a third step accepts exactly 1,024. The window of an
@@ -226,6 +230,27 @@
 The sensor source is then turned off until the normal run starts, so that
 the paced run holds back the smoke case's steps from the first one.
 
+Drop flag
+~~~~~~~~~
+
+Right after its reset the sensor_errors run sets ``STATUS.DROPPED`` by each
+drop rule alone, with the fabric stopped and one step left open: an order
+drop (0x100 then 0x080 in one beat), a range drop (0x3C07), and an overflow
+drop after the open step has taken 1,024 events. After each it reads
+``STATUS`` and the three counters, and only the counter of that rule may be
+nonzero. The first two are cleared by ``DROP_CLEAR`` and the third by a core
+reset, and ``STATUS`` and the counters must then read 0.
+
+Between the range and the overflow steps, ten trials each send one range drop
+against a ``DROP_CLEAR`` write. Each trial starts at the same phase of ``clk``
+against ``pclk`` (every 1,470 ns), so the clear falls in the same ``clk``
+cycle of every trial, and the beat is taken one cycle later from each trial
+to the next (13 to 22 cycles after the write starts). The first trials lose
+the drop to the clear and the later ones keep it, and the last trial that
+loses it has the drop in the clearing cycle. In every trial ``DROPPED`` must
+equal ``DROP_RANGE != 0``, the outcome may change only once, and both
+outcomes must occur.
+
 APB-domain reset
 ~~~~~~~~~~~~~~~~
 
@@ -264,6 +289,12 @@
    * - Progress
      - A stream that moves no beat for 50,000 cycles fails, and so does a
        poll that reads 2,000 times.
+   * - ``STATUS.DROPPED``
+     - Every ``STATUS`` read, polls included, is checked against the
+       dropping beats taken since the last clear or core reset. A dropping
+       beat taken before the clear began is gone and one taken after it
+       ended must show. One taken while the clear or the read was under way
+       may show or not.
 
 Every check was seen to fail once, with a fault placed in a wrapper in front
 of the design's ports in a scratch build, or in a changed copy of a case:
@@ -460,6 +491,15 @@
      - registers
      - smoke check.hex operation 185: STEP_CYCLES of step 9 expected at
        least 0 more than step 8 (5), seen 4
+   * - An overflow drop does not set ``STATUS.DROPPED``
+       (``eco/faults/dropped_overflow_ignored.patch``)
+     - sensor_errors
+     - DROPPED by overflow operation 0 (set by an overflow drop):
+       STATUS.DROPPED expected 1, seen 0 (STATUS 00000003)
+   * - A drop in the cycle of a ``DROP_CLEAR`` write sets ``STATUS.DROPPED``
+       (``eco/faults/dropped_drop_beats_clear.patch``)
+     - sensor_errors
+     - clear trial 5: DROP_RANGE 0 with STATUS.DROPPED 1
 
 Running
 -------
--- a/tb/snf_tb_pkg.sv
+++ b/tb/snf_tb_pkg.sv
@@ -31,6 +31,7 @@
   localparam logic [31:0] STATUS_ACCUMULATE = 32'h04;
   localparam logic [31:0] STATUS_FIRE = 32'h08;
   localparam logic [31:0] STATUS_SPIKE_BUSY = 32'h10;
+  localparam logic [31:0] STATUS_DROPPED = 32'h20;
   localparam logic [31:0] STATUS_ALL = 32'h1F;
 
   localparam logic [31:0] THRESH_RESET = 32'h0007_FFFF;
--- a/tb/tb_sensor_source.sv
+++ b/tb/tb_sensor_source.sv
@@ -12,7 +12,8 @@
 
   import snf_tb_pkg::*;
 
-  // beat {tlast, tdata} and the end marker in bit 35
+  // beat {drops, tlast, tdata} and the end marker in bit 35. Bit 33 marks a
+  // beat that drops an event.
   logic [35:0] beats [DEPTH];
   int count = 0;
   int next = 0;
@@ -27,6 +28,8 @@
   // progress
   int unsigned sent = 0;
   int unsigned steps_offered = 0;
+  int unsigned drop_beats = 0;
+  logic tdrops = 1'b0;
 
   initial begin
     tdata = '0;
@@ -54,10 +57,10 @@
     steps_offered = 0;
   endtask
 
-  task automatic push(input logic tlast_bit, input logic [31:0] data);
+  task automatic push(input logic tlast_bit, input logic [31:0] data, input bit drops = 0);
     if (count >= DEPTH)
       fail("sensor beat buffer full");
-    beats[count] = {3'b000, tlast_bit, data};
+    beats[count] = {2'b00, drops, tlast_bit, data};
     count++;
   endtask
 
@@ -91,8 +94,11 @@
   // A beat is held until it is taken. A flush drops it, which is only done
   // while the receiving domain is in reset.
   always @(posedge clk) begin
-    if (tvalid && tready && !flush)
+    if (tvalid && tready && !flush) begin
       sent++;
+      if (tdrops)
+        drop_beats++;
+    end
     if (flush) begin
       tvalid <= 1'b0;
       tlast <= 1'b0;
@@ -100,6 +106,7 @@
       if (enable && next < count && steps_offered < steps_allowed && next_percent() < valid_percent) begin
         tdata <= beats[next][31:0];
         tlast <= beats[next][32];
+        tdrops <= beats[next][33];
         tvalid <= 1'b1;
         if (beats[next][32])
           steps_offered++;
--- a/tb/tb_elmshorn_snf.sv
+++ b/tb/tb_elmshorn_snf.sv
@@ -240,6 +240,34 @@
     return text;
   endfunction
 
+  // STATUS.DROPPED as the dropping beats that the bench has sent give it. A
+  // dropping beat taken before a clear or core reset began is gone, one taken
+  // after it ended is counted, and one taken in between may be either.
+  int unsigned drop_beats_cleared = 0;
+  int unsigned drop_beats_kept = 0;
+
+  function automatic void drops_cleared(int unsigned taken_at_start, int unsigned taken_at_end);
+    drop_beats_cleared = taken_at_start;
+    drop_beats_kept = taken_at_end;
+  endfunction
+
+  // taken_at_start is the count of dropping beats when the read began
+  function automatic void check_dropped(logic [31:0] data, int unsigned taken_at_start, string what);
+    bit counted;
+    bit possible;
+    string expected;
+
+    counted = taken_at_start > drop_beats_kept;
+    possible = u_sensor.drop_beats > drop_beats_cleared;
+    expected = counted ? "1" : "0";
+    if (data[5] !== counted && !(data[5] === 1'b1 && possible))
+      fail($sformatf("%s: STATUS.DROPPED expected %s, seen %b (STATUS %08h)", what, expected, data[5], data));
+  endfunction
+
+  function automatic bit is_register(logic [11:0] address, logic [11:0] register);
+    return {address[11:2], 2'b00} == register;
+  endfunction
+
   // Performs the queued operations and empties the queue. OP_CAPTURE reads
   // go to captured.
   task automatic run_ops();
@@ -248,6 +276,7 @@
     response_t response;
     bit write;
     bit done;
+    int unsigned drops_before;
 
     captured.delete();
     for (int i = 0; i < ops.size(); i++) begin
@@ -284,8 +313,13 @@
 
       write = op.kind == OP_WRITE || op.kind == OP_WRITE_REFUSED;
       for (int attempt = 0; ; attempt++) begin
+        drops_before = u_sensor.drop_beats;
         u_apb.access(write, op.address, write ? op.data : 32'h0, data, response);
         done = 1;
+        if (!write && response == RESP_OKAY && is_register(op.address, ADDR_STATUS))
+          check_dropped(data, drops_before, op_text(i));
+        if (write && response == RESP_OKAY && is_register(op.address, ADDR_DROP_CLEAR))
+          drops_cleared(drops_before, u_sensor.drop_beats);
         case (op.kind)
           OP_WRITE:
             if (response != RESP_OKAY)
@@ -347,6 +381,7 @@
     @(posedge clk);
     #(0.1);
     rst_n = 1'b1;
+    drops_cleared(u_sensor.drop_beats, u_sensor.drop_beats);
     repeat (3) @(posedge pclk);
     u_checks.armed = 1;
   endtask
@@ -365,12 +400,13 @@
     @(posedge clk);
     #(0.1);
     rst_n = 1'b1;
+    drops_cleared(u_sensor.drop_beats, u_sensor.drop_beats);
     @(posedge clk);
     @(negedge clk);
     u_sensor.flush = 0;
     u_sensor.clear();
     if (beat_after) begin
-      u_sensor.push(1'b0, {1'b1, 1'b0, NEURON_BASE + 14'd6, 1'b1, 1'b0, NEURON_BASE + 14'd5});
+      u_sensor.push(1'b0, {1'b1, 1'b0, NEURON_BASE + 14'd6, 1'b1, 1'b0, NEURON_BASE + 14'd5}, 1'b1);
       u_sensor.valid_percent = 100;
       u_sensor.enable = 1;
     end
@@ -386,7 +422,7 @@
   int check_count = 0;
 
   function automatic string case_path(string name, string file);
-    return {"tests/cases/", name, "/", file};
+    return {"build/fix_source/tests/cases/", name, "/", file};
   endfunction
 
   task automatic load_case(input string name);
@@ -1049,8 +1085,10 @@
                                          input logic [31:0] mask);
     logic [31:0] data;
     response_t response;
+    int unsigned drops_before;
 
     @(posedge pclk);
+    drops_before = u_sensor.drop_beats;
     fork
       u_apb.access(kind == 1, kind == 0 ? ADDR_STATUS : kind == 1 ? ADDR_CORE_MASK : ADDR_STEP_COUNT,
                    mask, data, response);
@@ -1067,6 +1105,8 @@
     apb_trials++;
     if (response == RESP_ABANDONED)
       apb_abandoned++;
+    if (kind == 0 && response == RESP_OKAY)
+      check_dropped(data, drops_before, $sformatf("STATUS read in an APB reset trial %0.1f ns", offset_ns));
 
     // The reset ends on the next edge, on which this access starts.
     if (presetn !== 1'b1 || u_apb.last_end == $realtime)
@@ -1104,6 +1144,168 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // STATUS.DROPPED
+
+  localparam logic [31:0] STOPPED_READY = STATUS_STOPPED | STATUS_READY;
+  localparam logic [31:0] STATUS_STATE = STATUS_ALL | STATUS_DROPPED;
+
+  // clear trials, in clk cycles from the start of the DROP_CLEAR write
+  localparam int MEET_FIRST = 13;
+  localparam int MEET_TRIALS = 10;
+
+  function automatic logic [15:0] sensor_event(logic [13:0] source);
+    return {2'b10, source};
+  endfunction
+
+  function automatic longint now_ps();
+    return longint'($realtime / 1ns * 1000.0);
+  endfunction
+
+  // Sends the pushed beats at full rate and returns once all are taken.
+  task automatic send_pushed(input string what);
+    @(negedge clk);
+    u_sensor.valid_percent = 100;
+    u_sensor.enable = 1;
+    wait_sensor_taken(what);
+    @(negedge clk);
+    u_sensor.enable = 0;
+    u_sensor.clear();
+  endtask
+
+  function automatic void add_drop_reads(logic [31:0] order, logic [31:0] range, logic [31:0] overflow,
+                                         string what);
+    add_read(ADDR_STATUS, STOPPED_READY | ((order | range | overflow) != 0 ? STATUS_DROPPED : 32'h0),
+             STATUS_STATE, what);
+    add_read(ADDR_DROP_ORDER, order);
+    add_read(ADDR_DROP_RANGE, range);
+    add_read(ADDR_DROP_OVERFLOW, overflow);
+  endfunction
+
+  // A DROP_CLEAR write meets one range drop. Every trial starts at the same
+  // phase of clk against pclk, so the core side clears in the same clk cycle
+  // of each trial, while the beat is taken one cycle later from one trial to
+  // the next. The last trial that loses its drop therefore has it in the
+  // clearing cycle, where the clear must win over the counter and the flag.
+  task automatic clear_meets_drop_trials();
+    longint lock_ps;
+    longint anchor_ps;
+    longint divisor;
+    longint remainder;
+    longint clk_ps;
+    logic [31:0] data;
+    response_t response;
+    int unsigned drops_start;
+    int unsigned drops_end;
+    int lost;
+    int counted;
+
+    // clk and pclk return to the same phase after the least common multiple
+    // of their periods
+    clk_ps = longint'(clk_period_ns * 1000.0);
+    lock_ps = clk_ps;
+    divisor = 10000;
+    while (divisor != 0) begin
+      remainder = lock_ps % divisor;
+      lock_ps = divisor;
+      divisor = remainder;
+    end
+    lock_ps = clk_ps / lock_ps * 10000;
+
+    lost = 0;
+    counted = 0;
+    @(posedge pclk);
+    anchor_ps = now_ps();
+    for (int trial = 0; trial < MEET_TRIALS; trial++) begin
+      do
+        @(posedge pclk);
+      while ((now_ps() - anchor_ps) % lock_ps != 0);
+      u_sensor.push(1'b0, {16'h0, sensor_event(NEURON_BASE + 14'd9)}, 1'b1);
+      drops_start = u_sensor.drop_beats;
+      fork
+        begin
+          u_apb.access(1'b1, ADDR_DROP_CLEAR, 32'h0, data, response);
+          drops_end = u_sensor.drop_beats;
+        end
+        begin
+          repeat (MEET_FIRST + trial) @(posedge clk);
+          @(negedge clk);
+          u_sensor.valid_percent = 100;
+          u_sensor.enable = 1;
+        end
+      join
+      wait_sensor_taken("in a clear trial");
+      @(negedge clk);
+      u_sensor.enable = 0;
+      u_sensor.clear();
+      if (response != RESP_OKAY)
+        fail($sformatf("clear trial %0d: DROP_CLEAR write ended %s", trial, response_name(response)));
+      drops_cleared(drops_start, drops_end);
+
+      ops_label = $sformatf("clear trial %0d", trial);
+      add(OP_CAPTURE, ADDR_DROP_RANGE);
+      add(OP_CAPTURE, ADDR_STATUS);
+      add_write(ADDR_DROP_CLEAR, 32'h0);
+      add_read(ADDR_STATUS, STOPPED_READY, STATUS_STATE, "(cleared again)");
+      run_ops();
+      if (captured[0] > 1 || captured[1][5] !== (captured[0] != 0))
+        fail($sformatf("clear trial %0d: DROP_RANGE %0d with STATUS.DROPPED %b", trial, captured[0],
+                       captured[1][5]));
+      if (captured[0] != 0)
+        counted++;
+      else if (counted != 0)
+        fail($sformatf("clear trial %0d lost its drop after an earlier trial kept it", trial));
+      else
+        lost++;
+    end
+    note($sformatf("DROP_CLEAR against a drop: %0d trials lost the drop, the next %0d kept it", lost, counted));
+    if (lost == 0 || counted == 0)
+      fail("the clear trials did not reach both sides of the clearing cycle");
+  endtask
+
+  // DROPPED set by each drop rule alone, cleared by DROP_CLEAR with and
+  // without a drop in its cycle, and cleared by a core reset. The fabric is
+  // stopped and the step stays open, so the sensor port takes every beat.
+  task automatic check_dropped_flag();
+    ops_label = "DROPPED by order";
+    u_sensor.clear();
+    u_sensor.push(1'b0, {sensor_event(14'h080), sensor_event(14'h100)}, 1'b1);
+    send_pushed("for an order drop");
+    add_drop_reads(1, 0, 0, "(set by an order drop)");
+    add_write(ADDR_DROP_CLEAR, 32'h0);
+    add_drop_reads(0, 0, 0, "(cleared)");
+    run_ops();
+
+    ops_label = "DROPPED by range";
+    u_sensor.push(1'b0, {16'h0, sensor_event(NEURON_BASE + 14'd7)}, 1'b1);
+    send_pushed("for a range drop");
+    add_drop_reads(0, 1, 0, "(set by a range drop)");
+    add_write(ADDR_DROP_CLEAR, 32'h0);
+    add_drop_reads(0, 0, 0, "(cleared)");
+    run_ops();
+
+    clear_meets_drop_trials();
+
+    // The open step holds 0x100 and takes 1,023 more events up to a full list.
+    ops_label = "DROPPED by overflow";
+    for (int k = 0; k < 511; k++)
+      u_sensor.push(1'b0, {sensor_event(14'(16'h102 + 2 * k)), sensor_event(14'(16'h101 + 2 * k))});
+    u_sensor.push(1'b0, {16'h0, sensor_event(14'h4FF)});
+    send_pushed("up to a full list");
+    add_drop_reads(0, 0, 0, "(1,024 events accepted)");
+    run_ops();
+    u_sensor.push(1'b0, {16'h0, sensor_event(14'h500)}, 1'b1);
+    send_pushed("for an overflow drop");
+    add_drop_reads(0, 0, 1, "(set by an overflow drop)");
+    run_ops();
+
+    core_reset_pulse(1'b0);
+    ops_label = "DROPPED after a core reset";
+    add_poll(ADDR_STATUS, STATUS_READY, 1'b1, "(READY)");
+    add_drop_reads(0, 0, 0, "(cleared by the reset)");
+    run_ops();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // streaming
 
   typedef enum int {
@@ -1321,6 +1523,10 @@
     // sign-off bench takes at most twelve runs.
     if (test_name == "core_reset" || test_name == "registers")
       core_reset_sequences();
+    if (test_name == "sensor_errors") begin
+      check_dropped_flag();
+      load_case(case_name);
+    end
 
     add_setup();
     run_ops();
