diff --git a/design.json b/design.json
index f55b804..975ed45 100644
--- a/design.json
+++ b/design.json
@@ -40,7 +40,8 @@
       "+test=ring +seed=6",
       "+test=random_1 +seed=7",
       "+test=random_2 +seed=8",
-      "+test=stop_on_error +seed=9"
+      "+test=stop_on_error +seed=9",
+      "+test=error_stopped +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/designs/grebe_stack6.json b/designs/grebe_stack6.json
index 8bc421b..ae2cb09 100644
--- a/designs/grebe_stack6.json
+++ b/designs/grebe_stack6.json
@@ -41,7 +41,8 @@
       "+test=stack6/ring +seed=6",
       "+test=stack6/random_1 +seed=7",
       "+test=stack6/random_2 +seed=8",
-      "+test=stack6/stop_on_error +seed=9"
+      "+test=stack6/stop_on_error +seed=9",
+      "+test=stack6/error_stopped +seed=10"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/grebe_model.py b/model/grebe_model.py
index 22e1d92..9ce60f5 100644
--- a/model/grebe_model.py
+++ b/model/grebe_model.py
@@ -27,6 +27,7 @@ ID_VALUE = 0x47524542
 CONTROL_PAUSE = 1 << 0
 CONTROL_KEEP_PAGE = 1 << 1
 CONTROL_STOP_ON_ERROR = 1 << 2
+STATUS_ERROR_STOPPED = 1 << 5
 
 COUNTERS = (
     REGISTER_SPANS, REGISTER_PIXELS, REGISTER_LEVEL_OPS, REGISTER_FLATTENS,
@@ -86,6 +87,7 @@ class Compositor:
         self.knockout = [False] * self.maximum_depth
         self.backdrop_level = [None] * self.maximum_depth
         self.control = 0
+        self.error_stopped = False
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.span = None
 
@@ -98,7 +100,7 @@ class Compositor:
         if address == REGISTER_CONTROL:
             return self.control
         if address == REGISTER_STATUS:
-            return self.depth
+            return self.depth | (STATUS_ERROR_STOPPED if self.error_stopped else 0)
 
         # The four-level block leaves STACK_LEVELS unlisted, so there it reads 0
         if address == REGISTER_STACK_LEVELS and self.maximum_depth != DEFAULT_LEVELS:
@@ -108,19 +110,22 @@ class Compositor:
     def write_reg(self, address, value):
         if address == REGISTER_CONTROL:
             self.control = value & (CONTROL_PAUSE | CONTROL_KEEP_PAGE | CONTROL_STOP_ON_ERROR)
+            if not value & CONTROL_PAUSE:
+                self.error_stopped = False
         elif address in self.counters:
             self.counters[address] = 0
 
     def count(self, register, amount=1):
         self.counters[register] = (self.counters[register] + amount) & COUNTER_MASK
 
-    # Pause the input on an error while stop_on_error is set. Beats go on
-    # through the model, which has no cycles, as they do in the block once
-    # the pause is cleared.
+    # Pause the input on an error while stop_on_error is set, and record the
+    # stop in STATUS. Beats go on through the model, which has no cycles, as
+    # they do in the block once the pause is cleared.
     def error(self):
         self.count(REGISTER_ERRORS)
         if self.control & CONTROL_STOP_ON_ERROR:
             self.control |= CONTROL_PAUSE
+            self.error_stopped = True
 
     def stack_word(self, level, x):
         return self.levels[level][x]
diff --git a/model/test_model.py b/model/test_model.py
index c82d32e..14cf47c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -514,6 +514,51 @@ def stop_on_error():
     assert compositor.read_reg(model.REGISTER_ERRORS) == 1
 
 
+@check
+def error_stopped():
+    stopped = model.STATUS_ERROR_STOPPED
+    bad_span = [(model.header_beat(model.OPCODE_SPAN, 4, 0), False), (0, True)]
+
+    # Read 0 under a written pause and after an error with the bit at 0
+    compositor = fresh()
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_STOP_ON_ERROR)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE)
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+
+    # Set it on an error under a pause that a write set
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_STOP_ON_ERROR)
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1 | stopped
+
+    # Keep it over a write with pause at 1, a clear of ERRORS and a second error
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_PAUSE | model.CONTROL_KEEP_PAGE)
+    compositor.write_reg(model.REGISTER_ERRORS, 0)
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1 | stopped
+    assert compositor.read_reg(model.REGISTER_CONTROL) == model.CONTROL_PAUSE | model.CONTROL_KEEP_PAGE
+
+    # Clear it with pause, and leave it clear after errors with the bit at 0
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_KEEP_PAGE)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+
+    # Set it on a stop with pause at 0, beside the depth, then clear it by a core reset
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR)
+    for _ in range(4):
+        send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
+    assert compositor.read_reg(model.REGISTER_STATUS) == 4 | stopped
+    compositor.core_reset()
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
+
+    # Leave STATUS read-only
+    compositor.write_reg(model.REGISTER_STATUS, 0xFFFF_FFFF)
+    assert compositor.read_reg(model.REGISTER_STATUS) == 1
+
+
 @check
 def reset_resync():
     compositor = fresh()
@@ -837,6 +882,17 @@ def patch_push(original):
     return push
 
 
+def status_from_pause(original):
+    def read_reg(self, address):
+        value = original(self, address)
+        if address == model.REGISTER_STATUS:
+            value &= ~model.STATUS_ERROR_STOPPED
+            if self.control & model.CONTROL_PAUSE:
+                value |= model.STATUS_ERROR_STOPPED
+        return value
+    return read_reg
+
+
 def apply_fault(name):
     if name == "mul":
         arith.mul = lambda a, b: (a * b) // 255
@@ -868,6 +924,8 @@ def apply_fault(name):
         model.Compositor.write_reg = patch_write_reg(model.Compositor.write_reg)
     elif name == "stop_on_error":
         model.Compositor.error = lambda self: self.count(model.REGISTER_ERRORS)
+    elif name == "error_stopped":
+        model.Compositor.read_reg = status_from_pause(model.Compositor.read_reg)
     elif name == "reset":
         model.Compositor.core_reset = patch_reset(model.Compositor.core_reset)
     elif name == "vector_format":
@@ -895,7 +953,8 @@ FAULTS = {
     "keep_page": ["flatten_output"],
     "errors": ["protocol_errors"],
     "counter_clear": ["registers"],
-    "stop_on_error": ["stop_on_error"],
+    "stop_on_error": ["stop_on_error", "error_stopped"],
+    "error_stopped": ["error_stopped"],
     "reset": ["reset_resync"],
     "vector_format": ["lane_vectors"],
     "slow": ["model_speed"],
diff --git a/rtl/grebe_regs.sv b/rtl/grebe_regs.sv
index a2abe1c..2962123 100644
--- a/rtl/grebe_regs.sv
+++ b/rtl/grebe_regs.sv
@@ -137,10 +137,12 @@ module grebe_regs #(
   assign address = serve[1] ? access_address[1] : access_address[0];
   assign write_value = serve[1] ? access_write_data[1] : access_write_data[0];
 
-  // CONTROL, whose pause an error also sets while stop_on_error is 1
+  // CONTROL, whose pause an error also sets while stop_on_error is 1, and
+  // STATUS.error_stopped, which records such a stop until pause is cleared
   logic control_write;
   logic stop_on_error;
   logic error_stop;
+  logic error_stopped;
   logic control_clock;
 
   assign control_write = write & address == ADDRESS_CONTROL;
@@ -158,15 +160,20 @@ module grebe_regs #(
       pause <= 1'b0;
       keep_page <= 1'b0;
       stop_on_error <= 1'b0;
+      error_stopped <= 1'b0;
     end
     else begin
       if (control_write) begin
         pause <= write_value[0];
         keep_page <= write_value[1];
         stop_on_error <= write_value[2];
+        if (!write_value[0])
+          error_stopped <= 1'b0;
       end
-      if (error_stop)
+      if (error_stop) begin
         pause <= 1'b1;
+        error_stopped <= 1'b1;
+      end
     end
   end
 
@@ -211,7 +218,7 @@ module grebe_regs #(
     case (address)
       ADDRESS_ID: read_value = ID_VALUE;
       ADDRESS_CONTROL: read_value = {29'd0, stop_on_error, keep_page, pause};
-      ADDRESS_STATUS: read_value = {27'd0, page_clear, busy, depth};
+      ADDRESS_STATUS: read_value = {26'd0, error_stopped, page_clear, busy, depth};
       ADDRESS_SPANS: read_value = counter[0];
       ADDRESS_PIXELS: read_value = counter[1];
       ADDRESS_LEVEL_OPS: read_value = counter[2];
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 85bb003..2c917c3 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -74,8 +74,9 @@ NONSEPARABLE_MODES = range(12, 16)
 ALL_MODES = range(16)
 FLAG_PAIRS = ((False, False), (False, True), (True, False), (True, True))
 
-# STATUS bits that hold the depth
+# STATUS bits that hold the depth, and those that do not change with timing
 DEPTH_MASK = 0x07
+UNTIMED_STATUS_MASK = 0xFFFF_FFFF & ~model.TIMED_STATUS_BITS
 
 # Cycles that cover a nonseparable pop and the pipeline behind it
 LEVEL_SETTLE = 320
@@ -128,6 +129,7 @@ class Case:
         self.deep = levels > model.DEFAULT_LEVELS
         self.model = model.Compositor(levels)
         self.records = []
+        self.held = []
 
     # Records
 
@@ -198,6 +200,19 @@ class Case:
     def span(self, x, pixels, mode=arith.NORMAL, opacity=255, first_tag=0, last_tag=0):
         self.send(self.span_beats(x, pixels, mode, opacity, first_tag, last_tag))
 
+    # Queue beats that a pause holds. The model takes them only in release(),
+    # after the ring write that lets them in, which is the block's order.
+    def hold(self, beats):
+        for data, last, flags, tag in beats:
+            self.add(BEAT, flags | (FLAG_LAST if last else 0), tag, data)
+        self.held = beats
+
+    def release(self, control):
+        self.ring_write(CONTROL, control, concurrent=True)
+        for data, last, _, _ in self.held:
+            self.model.beat(data, last)
+        self.held = []
+
     def push(self, isolated=False, knockout=False, tag=0, last=True):
         self.beat(header(PUSH, isolated=isolated, knockout=knockout), last, 0, tag)
 
@@ -1073,6 +1088,87 @@ def deep_push_stop(case):
     case.flatten()
 
 
+# STATUS.error_stopped, which only the ECO layouts of release 1.6 have
+
+def case_error_stopped(levels):
+    case = Case("error_stopped", 24, levels)
+    case.pace()
+    case.background()
+    case.settle()
+
+    # Pause by a ring write alone, which is no stop on an error
+    case.note("written pause")
+    case.ring_write(CONTROL, PAUSE | STOP_ON_ERROR)
+    case.ring_read(STATUS)
+    case.ring_read(CONTROL)
+
+    # Hold a bad span header under that pause, then let it in with a write
+    # that clears pause. Its drop takes the four beats behind it, so the
+    # stop cycle decides no decoded beat.
+    case.note("held error")
+    beats = [(header(SPAN, 4, 0), False, 0, 0)]
+    beats += [(case.junk(), index == 3, 0, 0) for index in range(4)]
+    beats += case.span_beats(20, case.random_pixels(30), arith.MULTIPLY, 255)
+    case.hold(beats)
+    case.expect_held(200)
+    case.ring_read(STATUS, mask=UNTIMED_STATUS_MASK, concurrent=True)
+    case.ring_read(ERRORS, concurrent=True)
+    case.release(STOP_ON_ERROR)
+    case.ring_read(STATUS, mask=UNTIMED_STATUS_MASK, concurrent=True)
+    case.ring_read(CONTROL, concurrent=True)
+    case.expect_held(100)
+
+    # Keep the bit over a write with pause at 1 and over a clear of ERRORS
+    case.note("bit kept")
+    case.ring_write(CONTROL, PAUSE | STOP_ON_ERROR | KEEP_PAGE, concurrent=True)
+    case.ring_write(ERRORS, 0, concurrent=True)
+    case.ring_read(STATUS, mask=UNTIMED_STATUS_MASK, concurrent=True)
+    case.ring_read(ERRORS, concurrent=True)
+
+    # Clear it with pause, and let the held span in
+    case.note("pause cleared")
+    case.ring_write(CONTROL, STOP_ON_ERROR, concurrent=True)
+    case.settle()
+    case.ring_read(STATUS)
+    case.ring_read(CONTROL)
+    case.flatten()
+
+    # Go on past an error with stop_on_error at 0
+    case.note("no stop")
+    case.pace(valid_gap=10, ready_low=20)
+    case.ring_write(CONTROL, 0)
+    case.beat(header(SPAN, 200, 100), False)
+    case.beat(case.junk(), True)
+    case.span(30, case.random_pixels(12), arith.OVERLAY, 255)
+    case.settle()
+    for address in (STATUS, CONTROL, ERRORS):
+        case.ring_read(address)
+
+    # Stop on a push at the full depth with no beat behind it, so that the
+    # input drains, then reset the core
+    case.note("full depth stop")
+    case.pace()
+    for depth in range(2, case.levels + 1):
+        case.push(*FLAG_PAIRS[depth % len(FLAG_PAIRS)])
+        case.random_span(longest=32)
+    case.settle(LEVEL_SETTLE)
+    case.ring_write(CONTROL, STOP_ON_ERROR | KEEP_PAGE)
+    case.push()
+    case.settle(LEVEL_SETTLE)
+    for address in (STATUS, CONTROL, ERRORS):
+        case.ring_read(address)
+    case.core_reset(20)
+    case.settle(LEVEL_SETTLE)
+    for address in (STATUS, CONTROL, ERRORS):
+        case.ring_read(address)
+
+    case.note("after reset")
+    case.background()
+    case.flatten()
+    case.check_registers()
+    return case
+
+
 # Random mixed traffic
 
 def case_random(name, seed, valid_gap, ready_low, levels):
@@ -1112,6 +1208,7 @@ CASES = (
     lambda levels: case_random("random_1", 21, 20, 25, levels),
     lambda levels: case_random("random_2", 22, 40, 50, levels),
     case_stop_on_error,
+    case_error_stopped,
 )
 
 
diff --git a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
index 4758f59..47f6671 100755
--- a/tests/unit/run_unit.sh
+++ b/tests/unit/run_unit.sh
@@ -176,7 +176,8 @@ run_stack() {
   }
 }
 
-# Check CONTROL.stop_on_error against same-cycle ring writes, clears and resets
+# Check CONTROL.stop_on_error and STATUS.error_stopped against same-cycle
+# ring writes, clears and resets
 run_regs() {
   need_four_state
   local list=$build/regs.f
@@ -201,6 +202,22 @@ run_regs() {
     echo "run_unit: tb_regs failed for another reason than the same-cycle write"
     exit 1
   }
+
+  # Drive STATUS bit 5 from pause
+  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
+    +define+PAUSE_AS_STOPPED
+  grep -q "written pause: STATUS got" "$build/tb_regs.negative.log" || {
+    echo "run_unit: tb_regs failed for another reason than the written pause"
+    exit 1
+  }
+
+  # Let a CONTROL write clear error_stopped in the error's cycle
+  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
+    +define+CLEAR_BEATS_ERROR
+  grep -q "ring write in the same cycle as an error: STATUS got" "$build/tb_regs.negative.log" || {
+    echo "run_unit: tb_regs failed for another reason than the same-cycle clear"
+    exit 1
+  }
 }
 
 # Check the flatten stage's east stream under back-pressure
diff --git a/tests/unit/tb_regs.sv b/tests/unit/tb_regs.sv
index 8fdb237..a1f8fe4 100644
--- a/tests/unit/tb_regs.sv
+++ b/tests/unit/tb_regs.sv
@@ -1,4 +1,4 @@
-// Register unit test of CONTROL.stop_on_error
+// Register unit test of CONTROL.stop_on_error and STATUS.error_stopped
 
 `ifndef TEST_LEVELS
 `define TEST_LEVELS 4
@@ -9,6 +9,7 @@ module tb_regs;
   localparam int LEVELS = `TEST_LEVELS;
 
   localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
+  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
   localparam logic [5:0] ADDRESS_ERRORS = 6'h07;
   localparam logic [5:0] ADDRESS_STACK_LEVELS = 6'h0B;
 
@@ -16,6 +17,10 @@ module tb_regs;
   localparam logic [31:0] KEEP_PAGE = 32'd2;
   localparam logic [31:0] STOP_ON_ERROR = 32'd4;
 
+  // STATUS with the depth input at 1, idle, before and after an error stop
+  localparam logic [31:0] STATUS_RUNNING = 32'h01;
+  localparam logic [31:0] STATUS_STOPPED = 32'h21;
+
   logic             clk = 1'b0;
   logic             rst = 1'b1;
   logic [1:0]       request = '0;
@@ -63,6 +68,29 @@ module tb_regs;
   initial force u_regs.error_stop = u_regs.stop_on_error & u_regs.count_error & ~u_regs.control_write;
 `endif
 
+`ifdef PAUSE_AS_STOPPED
+  // Self-check build only. Drive STATUS bit 5 from pause, so that this test
+  // is seen to fail when a written pause reads as an error stop.
+  initial force u_regs.error_stopped = u_regs.pause;
+`endif
+
+`ifdef CLEAR_BEATS_ERROR
+  // Self-check build only. Let a CONTROL write with bit 0 at 0 clear
+  // error_stopped in an error's cycle, while pause keeps the right order.
+  logic planted_stopped = 1'b0;
+
+  always @(posedge clk) begin
+    if (rst)
+      planted_stopped <= 1'b0;
+    else if (u_regs.control_write && !u_regs.write_value[0])
+      planted_stopped <= 1'b0;
+    else if (u_regs.error_stop)
+      planted_stopped <= 1'b1;
+  end
+
+  initial force u_regs.error_stopped = planted_stopped;
+`endif
+
   always #5 clk = ~clk;
 
   // Stop a hung run
@@ -125,6 +153,12 @@ module tb_regs;
     expect_value(step, $sformatf("register %h", address), value, expected);
   endtask
 
+  task automatic check_status(input string step, input logic stopped);
+    logic [31:0] value;
+    access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
+    expect_value(step, "STATUS", value, stopped ? STATUS_STOPPED : STATUS_RUNNING);
+  endtask
+
   // Pulse an error for one cycle, then check pause and keep_page at once
   task automatic error_pulse(input string step, input logic pause_after, input logic keep_page_after);
     @(negedge clk);
@@ -135,10 +169,14 @@ module tb_regs;
     expect_value(step, "keep_page", 32'(keep_page), 32'(keep_page_after));
   endtask
 
-  task automatic core_reset(input int cycles);
+  // Hold the core reset, with an error in its last cycle when asked
+  task automatic core_reset(input int cycles, input logic error_in_last_cycle = 1'b0);
     @(negedge clk);
     rst = 1'b1;
-    repeat (cycles) @(negedge clk);
+    repeat (cycles - 1) @(negedge clk);
+    count_error = error_in_last_cycle;
+    @(negedge clk);
+    count_error = 1'b0;
     rst = 1'b0;
     repeat (4) @(negedge clk);
   endtask
@@ -149,6 +187,7 @@ module tb_regs;
     core_reset(4);
     step = "power-up";
     check_register(step, ADDRESS_CONTROL, 32'd0);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
     // Read the depth where it is listed, and 0 beside it
@@ -158,41 +197,75 @@ module tb_regs;
     check_register(step, ADDRESS_STACK_LEVELS + 6'd1, 32'd0);
     $display("tb_regs: %s done", step);
 
-    // Leave pause alone with the bit at 0
+    // Leave pause and error_stopped alone with the bit at 0
     step = "error, stop_on_error 0";
     error_pulse(step, 1'b0, 1'b0);
     check_register(step, ADDRESS_CONTROL, 32'd0);
     check_register(step, ADDRESS_ERRORS, 32'd1);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
-    // Set pause on an error, keeping the other bits
+    // Set pause on an error, keeping the other bits, and record the stop
     step = "error, stop_on_error 1";
     write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE, 1'b0);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE);
     expect_value(step, "pause", 32'(pause), 32'd0);
+    check_status(step, 1'b0);
     error_pulse(step, 1'b1, 1'b1);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
+    check_status(step, 1'b1);
     $display("tb_regs: %s done", step);
 
     step = "error while paused";
     error_pulse(step, 1'b1, 1'b1);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
     check_register(step, ADDRESS_ERRORS, 32'd3);
+    check_status(step, 1'b1);
+    $display("tb_regs: %s done", step);
+
+    // Keep the stop over a write that leaves pause at 1 and over a clear of ERRORS
+    step = "write with pause at 1";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE, 1'b0);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE);
+    check_status(step, 1'b1);
+    $display("tb_regs: %s done", step);
+
+    step = "ERRORS clear";
+    write_register(ADDRESS_ERRORS, 32'd0, 1'b0);
+    check_register(step, ADDRESS_ERRORS, 32'd0);
+    expect_value(step, "pause", 32'(pause), 32'd1);
+    check_status(step, 1'b1);
     $display("tb_regs: %s done", step);
 
     step = "clear pause";
     write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
     expect_value(step, "pause", 32'(pause), 32'd0);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
-    // A write in the error's cycle: pause from the error, the rest written
+    // A pause set by a write alone is no error stop, and an error under it is one
+    step = "written pause";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE, 1'b0);
+    expect_value(step, "pause", 32'(pause), 32'd1);
+    check_status(step, 1'b0);
+    error_pulse(step, 1'b1, 1'b0);
+    check_register(step, ADDRESS_ERRORS, 32'd1);
+    check_status(step, 1'b1);
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
+    check_status(step, 1'b0);
+    $display("tb_regs: %s done", step);
+
+    // A write in the error's cycle: pause and the stop from the error, the rest written
     step = "ring write in the same cycle as an error";
     write_register(ADDRESS_CONTROL, KEEP_PAGE, 1'b1);
     expect_value(step, "pause", 32'(pause), 32'd1);
     check_register(step, ADDRESS_CONTROL, KEEP_PAGE | PAUSE);
+    check_status(step, 1'b1);
     write_register(ADDRESS_CONTROL, 32'd0, 1'b0);
+    check_status(step, 1'b0);
     error_pulse(step, 1'b0, 1'b0);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
     // The error sees the bit before the write
@@ -200,6 +273,7 @@ module tb_regs;
     write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b1);
     expect_value(step, "pause", 32'(pause), 32'd0);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
     // The counter's clear wins, and the error still stops
@@ -208,14 +282,27 @@ module tb_regs;
     expect_value(step, "pause", 32'(pause), 32'd1);
     check_register(step, ADDRESS_ERRORS, 32'd0);
     check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE);
+    check_status(step, 1'b1);
     $display("tb_regs: %s done", step);
 
     step = "core reset";
-    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE, 1'b0);
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE, 1'b0);
+    check_status(step, 1'b1);
     core_reset(3);
     check_register(step, ADDRESS_CONTROL, 32'd0);
+    check_status(step, 1'b0);
     error_pulse(step, 1'b0, 1'b0);
     check_register(step, ADDRESS_CONTROL, 32'd0);
+    check_status(step, 1'b0);
+    $display("tb_regs: %s done", step);
+
+    // The reset wins over an error in its last cycle
+    step = "error in the last cycle of a core reset";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
+    core_reset(3, 1'b1);
+    expect_value(step, "pause", 32'(pause), 32'd0);
+    check_register(step, ADDRESS_CONTROL, 32'd0);
+    check_status(step, 1'b0);
     $display("tb_regs: %s done", step);
 
     if (failed != 0) begin
