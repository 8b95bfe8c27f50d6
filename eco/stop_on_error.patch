diff --git a/design.json b/design.json
index 709cc1a..55d5885 100644
--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
       "+test=core_reset +seed=5",
       "+test=ring +seed=6",
       "+test=random_1 +seed=7",
-      "+test=random_2 +seed=8"
+      "+test=random_2 +seed=8",
+      "+test=stop_on_error +seed=9"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/grebe_model.py b/model/grebe_model.py
index eb41ac6..668f77a 100644
--- a/model/grebe_model.py
+++ b/model/grebe_model.py
@@ -24,6 +24,7 @@ REGISTER_OUT_STALLS = 0x09
 ID_VALUE = 0x47524542
 CONTROL_PAUSE = 1 << 0
 CONTROL_KEEP_PAGE = 1 << 1
+CONTROL_STOP_ON_ERROR = 1 << 2
 
 COUNTERS = (
     REGISTER_SPANS, REGISTER_PIXELS, REGISTER_LEVEL_OPS, REGISTER_FLATTENS,
@@ -97,13 +98,21 @@ class Compositor:
 
     def write_reg(self, address, value):
         if address == REGISTER_CONTROL:
-            self.control = value & (CONTROL_PAUSE | CONTROL_KEEP_PAGE)
+            self.control = value & (CONTROL_PAUSE | CONTROL_KEEP_PAGE | CONTROL_STOP_ON_ERROR)
         elif address in self.counters:
             self.counters[address] = 0
 
     def count(self, register, amount=1):
         self.counters[register] = (self.counters[register] + amount) & COUNTER_MASK
 
+    # Pause the input on an error while stop_on_error is set. Beats go on
+    # through the model, which has no cycles, as they do in the block once
+    # the pause is cleared.
+    def error(self):
+        self.count(REGISTER_ERRORS)
+        if self.control & CONTROL_STOP_ON_ERROR:
+            self.control |= CONTROL_PAUSE
+
     def stack_word(self, level, x):
         return self.levels[level][x]
 
@@ -128,7 +137,7 @@ class Compositor:
             return
 
         if not marker:
-            self.count(REGISTER_ERRORS)
+            self.error()
             self.state = DROP_TO_MARKER
             return
         self.decode_header(data, last)
@@ -149,7 +158,7 @@ class Compositor:
 
         # Count one error a command, so a dropped command without last counts once
         if not performed or not last:
-            self.count(REGISTER_ERRORS)
+            self.error()
         self.state = EXPECT_HEADER if last else DROP_TO_LAST
 
     # Spans
@@ -158,13 +167,13 @@ class Compositor:
         x = (data >> 8) & 255
         length = (data >> 16) & 511
         if length == 0 or x + length > SEGMENT_PIXELS:
-            self.count(REGISTER_ERRORS)
+            self.error()
             self.state = EXPECT_HEADER if last else DROP_TO_LAST
             return
 
         self.count(REGISTER_SPANS)
         if last:
-            self.count(REGISTER_ERRORS)
+            self.error()
             self.state = EXPECT_HEADER
             return
         self.span = {
@@ -190,10 +199,10 @@ class Compositor:
         if finished and last:
             self.state = EXPECT_HEADER
         elif finished:
-            self.count(REGISTER_ERRORS)
+            self.error()
             self.state = DROP_TO_LAST
         elif last:
-            self.count(REGISTER_ERRORS)
+            self.error()
             self.state = EXPECT_HEADER
         if self.state != EXPECT_PIXELS:
             self.span = None
diff --git a/model/test_model.py b/model/test_model.py
index b5091c3..0e0ae73 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -457,7 +457,7 @@ def registers():
     compositor.write_reg(model.REGISTER_ID, 0)
     assert compositor.read_reg(model.REGISTER_ID) == 0x47524542
     compositor.write_reg(model.REGISTER_CONTROL, 0xFFFF_FFFF)
-    assert compositor.read_reg(model.REGISTER_CONTROL) == 3
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
     assert compositor.read_reg(0x0A) == 0 and compositor.read_reg(0x3F) == 0
     assert compositor.read_reg(model.REGISTER_STATUS) == 1
     send(compositor, [(model.header_beat(model.OPCODE_PUSH), True)])
@@ -477,6 +477,43 @@ def registers():
     assert compositor.read_reg(model.REGISTER_SPANS) == 0
 
 
+@check
+def stop_on_error():
+    pixel = model.pixel(0, 0, 255, 0)
+    bad_span = [(model.header_beat(model.OPCODE_SPAN, 4, 0), False), (0, False), (0, True)]
+
+    # Leave pause alone on an error while the bit is 0
+    compositor = fresh()
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
+    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
+
+    # Set pause on an error while the bit is 1, and keep the other bits
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR | model.CONTROL_KEEP_PAGE)
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 6
+    send(compositor, bad_span)
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
+    assert compositor.read_reg(model.REGISTER_ERRORS) == 2
+
+    # Count a second error while paused, and stay paused
+    send(compositor, [(model.header_beat(model.OPCODE_POP), True)])
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 7
+    assert compositor.read_reg(model.REGISTER_ERRORS) == 3
+
+    # Clear pause by a write, then go on
+    compositor.write_reg(model.REGISTER_CONTROL, model.CONTROL_STOP_ON_ERROR)
+    send(compositor, model.span_beats(9, [pixel]))
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 4
+    assert compositor.read_reg(model.REGISTER_ERRORS) == 3
+    assert [x for x in range(256) if compositor.levels[0][x]] == [9]
+
+    # Clear the bit on a core reset
+    compositor.core_reset()
+    send(compositor, [(model.header_beat(model.OPCODE_FLATTEN), False), (0, True)])
+    assert compositor.read_reg(model.REGISTER_CONTROL) == 0
+    assert compositor.read_reg(model.REGISTER_ERRORS) == 1
+
+
 @check
 def reset_resync():
     compositor = fresh()
@@ -617,6 +654,8 @@ def apply_fault(name):
         model.Compositor.count = patch_count(model.Compositor.count)
     elif name == "counter_clear":
         model.Compositor.write_reg = patch_write_reg(model.Compositor.write_reg)
+    elif name == "stop_on_error":
+        model.Compositor.error = lambda self: self.count(model.REGISTER_ERRORS)
     elif name == "reset":
         model.Compositor.core_reset = patch_reset(model.Compositor.core_reset)
     elif name == "vector_format":
@@ -641,6 +680,7 @@ FAULTS = {
     "keep_page": ["flatten_output"],
     "errors": ["protocol_errors"],
     "counter_clear": ["registers"],
+    "stop_on_error": ["stop_on_error"],
     "reset": ["reset_resync"],
     "vector_format": ["lane_vectors"],
     "slow": ["model_speed"],
diff --git a/rtl/grebe.sv b/rtl/grebe.sv
index c6735ab..236ffe2 100644
--- a/rtl/grebe.sv
+++ b/rtl/grebe.sv
@@ -316,4 +316,11 @@ module grebe #(
     .count_out_stall   (count_out_stall)
   );
 
+  // An error is decoded a cycle after its beat is accepted, and the ready
+  // register is decided a cycle ahead. With stop_on_error set, the input
+  // therefore closes at the second edge after the error cycle, and up to
+  // two more beats get in.
+  a_error_stop: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+    $past(count_error && u_regs.stop_on_error, 2) |-> !s_axis_tready);
+
 endmodule
diff --git a/rtl/grebe_regs.sv b/rtl/grebe_regs.sv
index 90d827d..0b7598a 100644
--- a/rtl/grebe_regs.sv
+++ b/rtl/grebe_regs.sv
@@ -130,12 +130,18 @@ module grebe_regs (
   assign address = serve[1] ? access_address[1] : access_address[0];
   assign write_value = serve[1] ? access_write_data[1] : access_write_data[0];
 
-  // CONTROL
+  // CONTROL, whose pause an error also sets while stop_on_error is 1
+  logic control_write;
+  logic stop_on_error;
+  logic error_stop;
   logic control_clock;
 
+  assign control_write = write & address == ADDRESS_CONTROL;
+  assign error_stop = stop_on_error & count_error;
+
   grebe_clock_gate u_control_gate (
     .clk         (clk),
-    .enable      ((write & address == ADDRESS_CONTROL) | rst),
+    .enable      (control_write | error_stop | rst),
     .test_enable (scan_en),
     .gated_clk   (control_clock)
   );
@@ -144,10 +150,16 @@ module grebe_regs (
     if (rst) begin
       pause <= 1'b0;
       keep_page <= 1'b0;
+      stop_on_error <= 1'b0;
     end
     else begin
-      pause <= write_value[0];
-      keep_page <= write_value[1];
+      if (control_write) begin
+        pause <= write_value[0];
+        keep_page <= write_value[1];
+        stop_on_error <= write_value[2];
+      end
+      if (error_stop)
+        pause <= 1'b1;
     end
   end
 
@@ -191,7 +203,7 @@ module grebe_regs (
   always_comb begin
     case (address)
       ADDRESS_ID: read_value = ID_VALUE;
-      ADDRESS_CONTROL: read_value = {30'd0, keep_page, pause};
+      ADDRESS_CONTROL: read_value = {29'd0, stop_on_error, keep_page, pause};
       ADDRESS_STATUS: read_value = {27'd0, page_clear, busy, depth};
       ADDRESS_SPANS: read_value = counter[0];
       ADDRESS_PIXELS: read_value = counter[1];
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 29621a6..ff2d969 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -61,6 +61,7 @@ HAZARD_HOLDS_REGISTER = model.REGISTER_HAZARD_HOLDS
 OUT_STALLS_REGISTER = model.REGISTER_OUT_STALLS
 PAUSE = model.CONTROL_PAUSE
 KEEP_PAGE = model.CONTROL_KEEP_PAGE
+STOP_ON_ERROR = model.CONTROL_STOP_ON_ERROR
 
 SPAN, PUSH, POP, FLATTEN = 0, 1, 2, 3
 NONSEPARABLE_MODES = range(12, 16)
@@ -848,6 +849,71 @@ def case_ring():
     return case
 
 
+# CONTROL.stop_on_error, which only the ECO layout has
+
+def case_stop_on_error():
+    case = Case("stop_on_error", 23)
+    case.pace()
+    case.background()
+    case.settle()
+
+    # Stop on a bad span header. Its dropped beats outnumber the two that
+    # may still be accepted, so no decoded beat depends on the stop cycle.
+    case.note("bad header stop")
+    case.ring_write(CONTROL, STOP_ON_ERROR | KEEP_PAGE)
+    case.ring_read(CONTROL)
+    case.beat(header(SPAN, 4, 0), False)
+    for index in range(4):
+        case.beat(case.junk(), index == 3)
+    case.span(20, case.random_pixels(30), arith.MULTIPLY, 255)
+    case.ring_read(CONTROL, concurrent=True)
+    case.expect_held(200)
+    case.ring_read(CONTROL, concurrent=True)
+    case.ring_write(CONTROL, STOP_ON_ERROR, concurrent=True)
+    case.settle()
+    case.ring_read(CONTROL)
+    case.ring_read(ERRORS)
+    case.flatten()
+
+    # Stop on a span whose last beat misses s_axis_tlast, with the input open
+    # on both edges after it
+    case.note("missing last stop")
+    case.background()
+    case.settle()
+    beats = case.span_beats(0, case.random_pixels(40), arith.SCREEN, 200)
+    data, _, flags, tag = beats[-1]
+    case.send(beats[:-1] + [(data, False, flags, tag)])
+    for index in range(4):
+        case.beat(case.junk(), index == 3)
+    case.span(100, case.random_pixels(9), arith.DARKEN, 255)
+
+    # Read ID first, which takes longer than the span takes to reach its end
+    case.ring_read(ID, concurrent=True)
+    case.ring_read(CONTROL, concurrent=True)
+    case.expect_held(100)
+    case.ring_write(CONTROL, STOP_ON_ERROR, concurrent=True)
+    case.settle()
+    case.ring_read(CONTROL)
+    case.ring_read(ERRORS)
+    case.flatten()
+
+    # Go on past errors with the bit at 0
+    case.note("no stop")
+    case.pace(valid_gap=10, ready_low=20)
+    case.ring_write(CONTROL, 0)
+    case.background()
+    case.beat(header(SPAN, 200, 100), False)
+    case.beat(case.junk(), True)
+    case.span(30, case.random_pixels(12), arith.OVERLAY, 255)
+    case.pop(arith.NORMAL, 255)
+    case.span(60, case.random_pixels(5), arith.NORMAL, 255)
+    case.settle()
+    case.ring_read(CONTROL)
+    case.flatten()
+    case.check_registers()
+    return case
+
+
 # Random mixed traffic
 
 def case_random(name, seed, valid_gap, ready_low):
@@ -886,6 +952,7 @@ CASES = (
     case_ring,
     lambda: case_random("random_1", 21, 20, 25),
     lambda: case_random("random_2", 22, 40, 50),
+    case_stop_on_error,
 )
 
 
diff --git a/tests/unit/run_unit.sh b/tests/unit/run_unit.sh
index cf157ce..19780e0 100755
--- a/tests/unit/run_unit.sh
+++ b/tests/unit/run_unit.sh
@@ -152,19 +152,45 @@ run_stack() {
   }
 }
 
+# Check CONTROL.stop_on_error against same-cycle ring writes, clears and resets
+run_regs() {
+  need_four_state
+  local list=$build/regs.f
+  printf '%s\n' "$root/tests/unit/grebe_clock_gate_model.sv" \
+    "$rtl/grebe_sync.sv" "$rtl/grebe_regs.sv" \
+    "$root/tests/unit/tb_regs.sv" >"$list"
+
+  echo "run_unit: four-state test of the register unit"
+  if ! $FOUR_STATE_SIM -f "$list" --top tb_regs 2>&1 |
+    tee "$build/regs.log" | grep "tb_regs:"; then
+    echo "run_unit: register unit test failed"
+    exit 1
+  fi
+
+  # Let a CONTROL write win over an error in the same cycle
+  expect_failure tb_regs $FOUR_STATE_SIM -f "$list" --top tb_regs \
+    +define+WRITE_BEATS_ERROR
+  grep -q "ring write in the same cycle as an error: pause got" "$build/tb_regs.negative.log" || {
+    echo "run_unit: tb_regs failed for another reason than the same-cycle write"
+    exit 1
+  }
+}
+
 case ${1:-all} in
   arith) run_arith ;;
   lane) run_lane ;;
   xcheck) run_xcheck ;;
   stack) run_stack ;;
+  regs) run_regs ;;
   all)
     run_arith
     run_lane
     run_xcheck
     run_stack
+    run_regs
     ;;
   *)
-    echo "usage: run_unit.sh [arith|lane|xcheck|stack|all]"
+    echo "usage: run_unit.sh [arith|lane|xcheck|stack|regs|all]"
     exit 2
     ;;
 esac
diff --git a/tests/unit/tb_regs.sv b/tests/unit/tb_regs.sv
new file mode 100644
index 0000000..4b1f36c
--- /dev/null
+++ b/tests/unit/tb_regs.sv
@@ -0,0 +1,215 @@
+// Register unit test of CONTROL.stop_on_error
+
+module tb_regs;
+
+  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
+  localparam logic [5:0] ADDRESS_ERRORS = 6'h07;
+
+  localparam logic [31:0] PAUSE = 32'd1;
+  localparam logic [31:0] KEEP_PAGE = 32'd2;
+  localparam logic [31:0] STOP_ON_ERROR = 32'd4;
+
+  logic             clk = 1'b0;
+  logic             rst = 1'b1;
+  logic [1:0]       request = '0;
+  logic [1:0]       access_write = '0;
+  logic [1:0][5:0]  access_address = '0;
+  logic [1:0][31:0] access_write_data = '0;
+  logic [1:0]       acknowledge;
+  logic [1:0][31:0] access_read_data;
+  logic [1:0]       core_ready;
+  logic             pause;
+  logic             keep_page;
+  logic             count_error = 1'b0;
+
+  grebe_regs u_regs (
+    .clk               (clk),
+    .rst               (rst),
+    .ring_rst          (1'b0),
+    .scan_en           (1'b0),
+    .request           (request),
+    .access_write      (access_write),
+    .access_address    (access_address),
+    .access_write_data (access_write_data),
+    .acknowledge       (acknowledge),
+    .access_read_data  (access_read_data),
+    .core_ready        (core_ready),
+    .pause             (pause),
+    .keep_page         (keep_page),
+    .depth             (3'd1),
+    .busy              (1'b0),
+    .page_clear        (1'b0),
+    .count_span        (1'b0),
+    .count_pixels      (2'd0),
+    .count_level_op    (1'b0),
+    .count_flatten     (1'b0),
+    .count_error       (count_error),
+    .count_hazard_hold (1'b0),
+    .count_out_stall   (1'b0)
+  );
+
+`ifdef WRITE_BEATS_ERROR
+  // Self-check build only. Let a CONTROL write win over an error in the same
+  // cycle, so that this test is seen to fail when the order is lost.
+  initial force u_regs.error_stop = u_regs.stop_on_error & u_regs.count_error & ~u_regs.control_write;
+`endif
+
+  always #5 clk = ~clk;
+
+  // Stop a hung run
+  initial begin
+    #200000;
+    $fatal(1, "tb_regs: timed out after 20000 cycles");
+  end
+
+  int passed = 0;
+  int failed = 0;
+
+  task automatic expect_value(input string step, input string name, input logic [31:0] seen,
+                              input logic [31:0] expected);
+    if (seen !== expected) begin
+      failed++;
+      $display("tb_regs: %s: %s got %h, expected %h", step, name, seen, expected);
+    end
+    else begin
+      passed++;
+    end
+  endtask
+
+  // Run one ring access on channel 0, with an error pulse in the core cycle
+  // that performs it when asked
+  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] value,
+                        input logic error_with_it, output logic [31:0] read_value);
+    @(negedge clk);
+    access_write[0] = write;
+    access_address[0] = address;
+    access_write_data[0] = value;
+    request[0] = 1'b1;
+
+    // Wait for the cycle in which the core serves the request
+    while (u_regs.serve[0] !== 1'b1) begin
+      @(negedge clk);
+    end
+    count_error = error_with_it;
+    @(negedge clk);
+    count_error = 1'b0;
+
+    // Finish the handshake
+    while (acknowledge[0] !== 1'b1) begin
+      @(negedge clk);
+    end
+    read_value = access_read_data[0];
+    request[0] = 1'b0;
+    while (acknowledge[0] !== 1'b0) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic write_register(input logic [5:0] address, input logic [31:0] value, input logic error_with_it);
+    logic [31:0] ignored;
+    access(1'b1, address, value, error_with_it, ignored);
+  endtask
+
+  task automatic check_register(input string step, input logic [5:0] address, input logic [31:0] expected);
+    logic [31:0] value;
+    access(1'b0, address, 32'd0, 1'b0, value);
+    expect_value(step, address == ADDRESS_CONTROL ? "CONTROL" : "ERRORS", value, expected);
+  endtask
+
+  // Pulse an error for one cycle, then check pause and keep_page at once
+  task automatic error_pulse(input string step, input logic pause_after, input logic keep_page_after);
+    @(negedge clk);
+    count_error = 1'b1;
+    @(negedge clk);
+    count_error = 1'b0;
+    expect_value(step, "pause", 32'(pause), 32'(pause_after));
+    expect_value(step, "keep_page", 32'(keep_page), 32'(keep_page_after));
+  endtask
+
+  task automatic core_reset(input int cycles);
+    @(negedge clk);
+    rst = 1'b1;
+    repeat (cycles) @(negedge clk);
+    rst = 1'b0;
+    repeat (4) @(negedge clk);
+  endtask
+
+  initial begin
+    string step;
+
+    core_reset(4);
+    step = "power-up";
+    check_register(step, ADDRESS_CONTROL, 32'd0);
+    $display("tb_regs: %s done", step);
+
+    // Leave pause alone with the bit at 0
+    step = "error, stop_on_error 0";
+    error_pulse(step, 1'b0, 1'b0);
+    check_register(step, ADDRESS_CONTROL, 32'd0);
+    check_register(step, ADDRESS_ERRORS, 32'd1);
+    $display("tb_regs: %s done", step);
+
+    // Set pause on an error, keeping the other bits
+    step = "error, stop_on_error 1";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE, 1'b0);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE);
+    expect_value(step, "pause", 32'(pause), 32'd0);
+    error_pulse(step, 1'b1, 1'b1);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
+    $display("tb_regs: %s done", step);
+
+    step = "error while paused";
+    error_pulse(step, 1'b1, 1'b1);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
+    check_register(step, ADDRESS_ERRORS, 32'd3);
+    $display("tb_regs: %s done", step);
+
+    step = "clear pause";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
+    expect_value(step, "pause", 32'(pause), 32'd0);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
+    $display("tb_regs: %s done", step);
+
+    // A write in the error's cycle: pause from the error, the rest written
+    step = "ring write in the same cycle as an error";
+    write_register(ADDRESS_CONTROL, KEEP_PAGE, 1'b1);
+    expect_value(step, "pause", 32'(pause), 32'd1);
+    check_register(step, ADDRESS_CONTROL, KEEP_PAGE | PAUSE);
+    write_register(ADDRESS_CONTROL, 32'd0, 1'b0);
+    error_pulse(step, 1'b0, 1'b0);
+    $display("tb_regs: %s done", step);
+
+    // The error sees the bit before the write
+    step = "write setting the bit in an error's cycle";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b1);
+    expect_value(step, "pause", 32'(pause), 32'd0);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
+    $display("tb_regs: %s done", step);
+
+    // The counter's clear wins, and the error still stops
+    step = "ERRORS clear in the same cycle as an error";
+    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, 1'b1);
+    expect_value(step, "pause", 32'(pause), 32'd1);
+    check_register(step, ADDRESS_ERRORS, 32'd0);
+    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE);
+    $display("tb_regs: %s done", step);
+
+    step = "core reset";
+    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE, 1'b0);
+    core_reset(3);
+    check_register(step, ADDRESS_CONTROL, 32'd0);
+    error_pulse(step, 1'b0, 1'b0);
+    check_register(step, ADDRESS_CONTROL, 32'd0);
+    $display("tb_regs: %s done", step);
+
+    if (failed != 0) begin
+      $error("tb_regs: FAIL");
+    end
+    else begin
+      $display("tb_regs: PASS");
+    end
+    $display("tb_regs: %0d passed, %0d failed", passed, failed);
+    $finish;
+  end
+
+endmodule
