// Ring node and register unit test on two clocks

`ifndef TEST_LEVELS
`define TEST_LEVELS 4
`endif

module tb_ring;

  localparam int LEVELS = `TEST_LEVELS;

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_SPANS = 6'h03;
  localparam logic [5:0] ADDRESS_STACK_LEVELS = 6'h0B;
  localparam logic [31:0] ID_VALUE = 32'h4752_4542;
  localparam int COUNTERS = 7;

  localparam logic [1:0] OP_DONE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_REFUSED = 2'd3;

  // Data bytes that a read frame carries, so that a refused read is told
  // apart from one that returned 0
  localparam logic [31:0] READ_FILL = 32'h4433_2211;

  localparam realtime RING_PERIOD = 10.0;

  typedef logic [7:0] frame_t [6];

  // Clocks. Each trial sets the core clock's frequency and the time from a
  // ring edge to its first rising edge.
  logic    ring_clk = 1'b0;
  logic    clk = 1'b0;
  realtime clk_half = 0.416;
  int      clock_run = 0;

  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  task automatic run_clock(input int run, input realtime phase);
    @(posedge ring_clk);
    #(phase);
    while (run == clock_run) begin
      clk = 1'b1;
      #(clk_half);
      if (run != clock_run)
        break;
      clk = 1'b0;
      #(clk_half);
    end
  endtask

  // Stop the running clock at its next half period and start the new one
  task automatic set_clock(input real mhz, input realtime phase = 0.1);
    clock_run++;
    clk_half = 500.0 / mhz;
    fork
      run_clock(clock_run, phase);
    join_none
    @(posedge ring_clk);
  endtask

  // Resets, synchronised as at the top
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_synced_n;
  logic ring_rst_synced_n;
  logic ring_rst_core_n;
  logic rst;
  logic ring_rst;
  logic ring_rst_core;

  grebe_sync u_core_reset (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_synced_n)
  );

  grebe_sync u_ring_reset (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_synced_n)
  );

  grebe_sync u_ring_reset_core (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  assign rst = ~rst_synced_n;
  assign ring_rst = ~ring_rst_synced_n;
  assign ring_rst_core = ~ring_rst_core_n;

  // Ring node and register unit
  logic [7:0]       ring_in_data = 8'h00;
  logic             ring_in_valid = 1'b0;
  logic [7:0]       ring_out_data;
  logic             ring_out_valid;
  logic [1:0]       request;
  logic [1:0]       access_write;
  logic [1:0][5:0]  access_address;
  logic [1:0][31:0] access_write_data;
  logic [1:0]       acknowledge;
  logic [1:0][31:0] access_read_data;
  logic [1:0]       core_ready;
  logic             pause;
  logic             keep_page;
  logic [COUNTERS-1:0] count_event = '0;

  grebe_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (1'b0),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .acknowledge       (acknowledge),
    .access_read_data  (access_read_data),
    .core_ready        (core_ready)
  );

  grebe_regs #(
    .LEVELS (LEVELS)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .ring_rst          (ring_rst_core),
    .scan_en           (1'b0),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .acknowledge       (acknowledge),
    .access_read_data  (access_read_data),
    .core_ready        (core_ready),
    .pause             (pause),
    .keep_page         (keep_page),
    .depth             (3'd1),
    .busy              (1'b0),
    .page_clear        (1'b0),
    .count_span        (count_event[0]),
    .count_pixels      ({1'b0, count_event[1]}),
    .count_level_op    (count_event[2]),
    .count_flatten     (count_event[3]),
    .count_error       (count_event[4]),
    .count_hazard_hold (count_event[5]),
    .count_out_stall   (count_event[6])
  );

  // Stop a hung run
  initial begin
    if ($test$plusargs("sweep"))
      #500ms;
    else
      #20ms;
    $fatal(1, "tb_ring: timed out");
  end

  // Log the output of every ring cycle. The byte captured at edge k leaves
  // the node's output register before edge k + 8, where it is logged.
  int ring_cycle = 0;
  logic [8:0] out_log [int];

  always @(posedge ring_clk) begin
    out_log[ring_cycle] = {ring_out_valid, ring_out_data};
    ring_cycle = ring_cycle + 1;
  end

  int passed = 0;
  int failed = 0;
  int shown = 0;

  task automatic fail(input string message);
    failed++;
    shown++;
    if (shown <= 12)
      $display("tb_ring: %s", message);
    else if (shown == 13)
      $display("tb_ring: further mismatches of this step are counted but not shown");
  endtask

  task automatic step_done(input string step, input int trials, input int step_failed);
    $display("tb_ring: %s done, %0d trials, %0d mismatches", step, trials, step_failed);
    shown = 0;
  endtask

  function automatic string frame_text(input frame_t frame);
    return $sformatf("%h %h %h %h %h %h", frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]);
  endfunction

  function automatic frame_t make_frame(input logic [7:0] hop, input logic [1:0] op,
                                        input logic [5:0] address, input logic [31:0] data);
    frame_t frame;
    frame[0] = hop;
    frame[1] = {op, address};
    for (int index = 0; index < 4; index++)
      frame[index + 2] = data[8*index +: 8];
    return frame;
  endfunction

  // A frame that the node acted on, done, with a read's register value
  function automatic frame_t done_frame(input frame_t sent, input logic [31:0] value);
    frame_t frame = sent;
    frame[0] = sent[0] - 8'd1;
    frame[1] = {OP_DONE, sent[1][5:0]};
    if (sent[1][7:6] == OP_READ)
      for (int index = 0; index < 4; index++)
        frame[index + 2] = value[8*index +: 8];
    return frame;
  endfunction

  function automatic frame_t refused_frame(input frame_t sent);
    frame_t frame = sent;
    frame[0] = sent[0] - 8'd1;
    frame[1] = {OP_REFUSED, sent[1][5:0]};
    return frame;
  endfunction

  // Drive a sequence of ring slots, {valid, data} each, one a ring cycle,
  // and return the ring cycle of the edge that captures the first
  int drive_first = -1;

  task automatic drive(input logic [8:0] slots [$], input logic [7:0] idle, output int first);
    @(negedge ring_clk);
    first = ring_cycle;
    drive_first = ring_cycle;
    foreach (slots[index]) begin
      ring_in_valid = slots[index][8];
      ring_in_data = slots[index][7:0];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = idle;
    drive_first = -1;
  endtask

  task automatic add_frame(inout logic [8:0] slots [$], input frame_t frame, input int length = 6);
    for (int index = 0; index < length; index++)
      slots.push_back({1'b1, frame[index]});
  endtask

  task automatic add_gap(inout logic [8:0] slots [$], input int cycles, input logic [7:0] idle = 8'h00);
    repeat (cycles) slots.push_back({1'b0, idle});
  endtask

  // The bytes that left the node for the frame captured from edge first on
  function automatic frame_t frame_out(input int first, output logic all_valid);
    frame_t frame;
    all_valid = 1'b1;
    for (int index = 0; index < 6; index++) begin
      logic [8:0] slot;
      slot = out_log.exists(first + index + 8) ? out_log[first + index + 8] : 9'bx;
      frame[index] = slot[7:0];
      if (slot[8] !== 1'b1)
        all_valid = 1'b0;
    end
    return frame;
  endfunction

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  // Wait until both handshakes are down and the core side is ready
  task automatic wait_idle();
    int cycles = 0;
    while (!(request === 2'b00 && acknowledge === 2'b00 && core_ready === 2'b11 &&
             u_ring.g_channel[0].state === 2'd0 && u_ring.g_channel[1].state === 2'd0)) begin
      @(negedge ring_clk);
      cycles++;
      if (cycles > 1000)
        $fatal(1, "tb_ring: the handshakes did not return to idle");
    end
    wait_ring(2);
  endtask

  // Run one frame alone and return what left the node
  task automatic ring_access(input frame_t sent, output frame_t seen);
    logic [8:0] slots [$];
    int first;
    logic all_valid;
    add_frame(slots, sent);
    drive(slots, 8'h00, first);
    wait_ring(10);
    seen = frame_out(first, all_valid);
    wait_idle();
  endtask

  task automatic ring_read(input logic [5:0] address, output logic [31:0] value, output logic [1:0] op);
    frame_t seen;
    ring_access(make_frame(8'h00, OP_READ, address, READ_FILL), seen);
    op = seen[1][7:6];
    value = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  task automatic ring_write(input logic [5:0] address, input logic [31:0] value);
    frame_t seen;
    ring_access(make_frame(8'h00, OP_WRITE, address, value), seen);
    if (seen !== done_frame(make_frame(8'h00, OP_WRITE, address, value), 32'd0))
      $fatal(1, "tb_ring: set-up write of register %h got %s", address, frame_text(seen));
  endtask

  // Read a register at the fast core clock
  task automatic check_register(input string step, input logic [5:0] address,
                                input logic [31:0] expected, input logic [31:0] other,
                                inout int step_failed);
    logic [31:0] value;
    logic [1:0] op;
    ring_read(address, value, op);
    if (op !== OP_DONE || (value !== expected && value !== other)) begin
      step_failed++;
      fail($sformatf("%s: register %h got op %0d value %h, expected op 0 value %h%s", step, address,
                     op, value, expected, other === expected ? "" : $sformatf(" or %h", other)));
    end
    else begin
      passed++;
    end
  endtask

  // Counter values set up once, each counter its own
  logic [31:0] counter_value [COUNTERS];

  task automatic load_counters();
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value[index] = 32'(index + 3);
      repeat (index + 3) begin
        @(negedge clk);
        count_event[index] = 1'b1;
        @(negedge clk);
        count_event[index] = 1'b0;
      end
    end
  endtask

  // Power-up: both resets, ring first
  task automatic power_up();
    set_clock(1200.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(8);
    ring_rst_n = 1'b1;
    wait_ring(2);
    rst_n = 1'b1;
    wait_ring(4);
    wait_idle();
  endtask

  // Reads of ID that a short core reset meets, the reset's fall swept over
  // ten ring cycles from byte 0 and its length over 4 to 12 core cycles
  task automatic read_under_core_reset();
    string step = "read under a short core reset";
    int trials = 0;
    int step_failed = 0;
    int answered = 0;
    int refused = 0;
    frame_t sent = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);

    set_clock(1200.0);
    for (int length = 4; length <= 12; length += 2) begin
      for (int step_index = 0; step_index <= 100; step_index++) begin
        realtime offset = step_index + 0.1;
        logic [8:0] slots [$];
        int first;
        logic all_valid;
        frame_t seen;

        add_frame(slots, sent);
        fork
          drive(slots, 8'h00, first);
          begin
            wait (drive_first >= 0 && ring_cycle == drive_first + 1);
            #(offset);
            rst_n = 1'b0;
            #(length * 2.0 * clk_half);
            rst_n = 1'b1;
          end
        join
        wait_ring(10);
        seen = frame_out(first, all_valid);
        trials++;
        if (all_valid && seen === done_frame(sent, ID_VALUE)) begin
          answered++;
          passed++;
        end
        else if (all_valid && seen === refused_frame(sent)) begin
          refused++;
          passed++;
        end
        else begin
          step_failed++;
          fail($sformatf("%s (rst_n falls %0.1f ns after byte 0, low %0d core cycles): got %s, expected %s or %s",
                         step, offset, length, frame_text(seen), frame_text(done_frame(sent, ID_VALUE)),
                         frame_text(refused_frame(sent))));
        end
        wait_idle();
      end
    end
    $display("tb_ring: %s: %0d reads done, %0d refused", step, answered, refused);
    step_done(step, trials, step_failed);
  endtask

  // A complete frame, a frame cut after 1 to 5 bytes and a third frame, with
  // both gaps swept, for reads of ID and for writes of CONTROL
  task automatic frame_after_cut();
    string step = "frame after a cut frame";
    int trials = 0;
    int step_failed = 0;

    set_clock(1200.0);
    for (int writes = 0; writes < 2; writes++) begin
      for (int cut_op = 0; cut_op < 2; cut_op++) begin
        for (int length = 1; length <= 5; length++) begin
          for (int first_gap = 0; first_gap <= 4; first_gap++) begin
            for (int second_gap = 1; second_gap <= 6; second_gap++) begin
              logic [8:0] slots [$];
              frame_t first_frame;
              frame_t cut_frame;
              frame_t third_frame;
              frame_t seen;
              logic all_valid;
              int first;
              int cut_start;
              int third_start;
              logic [31:0] first_value = 32'(trials % 3 + 1);
              logic [31:0] third_value = 32'(trials % 3 + 4);
              string trial;

              trial = $sformatf("%s (%s, cut %s of %0d bytes %0d cycles after, next %0d cycles after)",
                                step, writes ? "CONTROL writes" : "ID reads", cut_op ? "write" : "read",
                                length, first_gap, second_gap);
              if (writes) begin
                first_frame = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, first_value);
                third_frame = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, third_value);
              end
              else begin
                first_frame = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
                third_frame = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
              end
              cut_frame = cut_op ? make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'h0000_0007)
                                 : make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);

              add_frame(slots, first_frame);
              add_gap(slots, first_gap);
              cut_start = slots.size();
              add_frame(slots, cut_frame, length);
              add_gap(slots, second_gap);
              third_start = slots.size();
              add_frame(slots, third_frame);
              drive(slots, 8'h00, first);
              wait_ring(10);
              trials++;

              // Both complete frames acted on, the cut one passed on unchanged
              seen = frame_out(first, all_valid);
              if (!all_valid || seen !== done_frame(first_frame, ID_VALUE)) begin
                step_failed++;
                fail($sformatf("%s: first frame got %s, expected %s", trial, frame_text(seen),
                               frame_text(done_frame(first_frame, ID_VALUE))));
              end
              for (int index = 0; index < length; index++) begin
                if (out_log[first + cut_start + index + 8] !== {1'b1, cut_frame[index]}) begin
                  step_failed++;
                  fail($sformatf("%s: cut frame byte %0d got %h, expected %h", trial, index,
                                 out_log[first + cut_start + index + 8][7:0], cut_frame[index]));
                end
              end
              seen = frame_out(first + third_start, all_valid);
              if (!all_valid || seen !== done_frame(third_frame, ID_VALUE)) begin
                step_failed++;
                fail($sformatf("%s: third frame got %s, expected %s", trial, frame_text(seen),
                               frame_text(done_frame(third_frame, ID_VALUE))));
              end
              else begin
                passed++;
              end
              wait_idle();

              // The third frame's write is the last
              if (writes) begin
                check_register(trial, ADDRESS_CONTROL, third_value, third_value, step_failed);
              end
            end
          end
        end
      end
    end
    step_done(step, trials, step_failed);
  endtask

  // A CONTROL write followed by a ring reset at a slow core clock, the
  // reset's fall swept from 5 ns before to 10 ns after the ring edge that
  // follows byte 5. The idle byte after the frame is a write op with
  // CONTROL's or a counter's address.
  task automatic ring_reset_after_write(input real mhz);
    string step = $sformatf("ring reset after a CONTROL write at %0.0f MHz", mhz);
    int trials = 0;
    int step_failed = 0;
    logic [31:0] old_control = 32'h0000_0004;
    frame_t sent = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'h0000_0002);

    for (int quarter = 0; quarter < 4; quarter++) begin
      for (int step_index = 0; step_index <= 30; step_index++) begin
        realtime phase = quarter * 250.0 / mhz + 0.3;
        realtime offset = -5.0 + 0.5 * step_index + 0.01;
        logic [8:0] slots [$];
        logic [7:0] idle;
        int counter;
        int first;
        string trial;

        counter = trials % (COUNTERS + 1) - 1;
        idle = counter < 0 ? {OP_WRITE, ADDRESS_CONTROL} : {OP_WRITE, ADDRESS_SPANS + 6'(counter)};
        trial = $sformatf("%s (reset %0.2f ns from the edge, core clock phase %0.2f ns, idle byte %h)",
                          step, offset, phase, idle);

        // Set the old value at the fast clock
        set_clock(1200.0);
        ring_write(ADDRESS_CONTROL, old_control);

        set_clock(mhz, phase);
        wait_ring(4);
        add_frame(slots, sent);
        fork
          drive(slots, idle, first);
          begin
            // Edge that captures byte 5, then the next one
            wait (drive_first >= 0 && ring_cycle == drive_first + 6);
            #(RING_PERIOD + offset);
            ring_rst_n = 1'b0;
            #(6 * RING_PERIOD);
            ring_rst_n = 1'b1;
          end
        join
        wait_ring(12);
        ring_in_data = 8'h00;
        wait_ring(2);
        trials++;

        set_clock(1200.0);
        wait_idle();
        check_register(trial, ADDRESS_CONTROL, 32'h0000_0002, old_control, step_failed);
        if (counter >= 0)
          check_register(trial, ADDRESS_SPANS + 6'(counter), counter_value[counter],
                         counter_value[counter], step_failed);
      end
    end
    step_done(step, trials, step_failed);
  endtask

  // Frames six ring cycles apart, start to start, with the core clock at
  // 400 MHz in several phases and at 1.2 GHz
  task automatic back_to_back(input real mhz);
    string step = $sformatf("back-to-back frames at %0.0f MHz", mhz);
    int trials = 0;
    int step_failed = 0;

    for (int tenth = 0; tenth < 10; tenth++) begin
      realtime phase = tenth * 100.0 / mhz + 0.05;
      logic [8:0] slots [$];
      frame_t sent [6];
      int first;
      logic all_valid;
      frame_t seen;
      logic [31:0] last_control = 32'(tenth % 7 + 1);

      set_clock(mhz, phase);
      wait_ring(3);
      sent[0] = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
      sent[1] = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'h0000_0000);
      sent[2] = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
      sent[3] = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
      sent[4] = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, last_control);
      sent[5] = make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL);
      foreach (sent[index])
        add_frame(slots, sent[index]);
      drive(slots, 8'h00, first);
      wait_ring(10);
      foreach (sent[index]) begin
        seen = frame_out(first + 6 * index, all_valid);
        trials++;
        if (!all_valid || seen !== done_frame(sent[index], ID_VALUE)) begin
          step_failed++;
          fail($sformatf("%s (core clock phase %0.2f ns): frame %0d got %s, expected %s", step, phase, index,
                         frame_text(seen), frame_text(done_frame(sent[index], ID_VALUE))));
        end
        else begin
          passed++;
        end
      end
      set_clock(1200.0);
      wait_idle();
      check_register(step, ADDRESS_CONTROL, last_control, last_control, step_failed);
    end
    step_done(step, trials, step_failed);
  endtask

  // Streams of ten frames with random hops, ops, gaps and cut lengths. Every
  // complete frame at hop 0 must be acted on, every other complete frame
  // passed on with its hop decremented, and every cut frame passed on unchanged.
  task automatic random_frames(input real mhz, input int seed);
    string step = $sformatf("random frames with cut frames at %0.0f MHz", mhz);
    int trials = 0;
    int step_failed = 0;

    void'($urandom(seed));
    for (int stream = 0; stream < 100; stream++) begin
      logic [8:0] slots [$];
      frame_t sent [$];
      int starts [$];
      int lengths [$];
      int first;

      set_clock(mhz, ($urandom % 100) * 10.0 / mhz + 0.01);
      wait_ring(3);
      for (int index = 0; index < 10; index++) begin
        logic write = 1'($urandom % 2);
        int length = $urandom % 10 < 3 ? $urandom % 5 + 1 : 6;
        int hop = $urandom % 10 < 7 ? 0 : $urandom % 3;

        // A frame after a cut one needs a cycle with ring_in_valid low
        if (index > 0 && (lengths[index - 1] < 6 || $urandom % 3 == 0))
          add_gap(slots, (lengths[index - 1] < 6 ? 1 : 0) + $urandom % 3);
        starts.push_back(slots.size());
        lengths.push_back(length);
        sent.push_back(make_frame(8'(hop), write ? OP_WRITE : OP_READ, write ? ADDRESS_CONTROL : ADDRESS_ID,
                                  write ? 32'($urandom % 8) : READ_FILL));
        add_frame(slots, sent[index], length);
      end
      drive(slots, 8'h00, first);
      wait_ring(10);

      foreach (sent[index]) begin
        frame_t expected = sent[index];
        logic matched = 1'b1;
        string seen = "";

        if (lengths[index] == 6 && sent[index][0] == 8'h00)
          expected = done_frame(sent[index], ID_VALUE);
        else if (lengths[index] == 6)
          expected[0] = sent[index][0] - 8'd1;
        for (int position = 0; position < lengths[index]; position++) begin
          logic [8:0] slot = out_log[first + starts[index] + position + 8];
          seen = {seen, $sformatf(" %h", slot[7:0])};
          if (slot !== {1'b1, expected[position]})
            matched = 1'b0;
        end
        trials++;
        if (matched) begin
          passed++;
        end
        else begin
          step_failed++;
          fail($sformatf("%s (stream %0d, frame %0d of %0d bytes): got%s, expected %s", step, stream,
                         index, lengths[index], seen, frame_text(expected)));
        end
      end
      set_clock(1200.0);
      wait_idle();
    end
    step_done(step, trials, step_failed);
  endtask

  // Clock sweep, run with +sweep in place of the test. Each clk is tried at
  // several phases against ring_clk and with either record next. The range
  // and phase count can be set with +sweep_low, +sweep_high, +sweep_step and
  // +sweep_phases.
  int sweep_low = 5;
  int sweep_high = 500;
  int sweep_step = 5;
  int sweep_phases = 32;

  typedef enum int {SERVED, REFUSED, PASSED, WRONG} outcome_t;

  // Groups of the table
  localparam int LONE_READ = 0;
  localparam int BURST_WRITES = 1;
  localparam int BURST_READS = 2;
  localparam int RANDOM_FRAMES = 3;
  localparam int SPACED_FRAMES = 4;
  localparam int LONE_WRITE = 5;
  localparam int SHORT_RESET = 6;
  localparam int LONG_RESET = 7;
  localparam int GROUPS = 8;

  int tally [int][GROUPS][4];
  int sweep_wrong = 0;

  // Sort what left the node for a frame sent at hop 0
  task automatic sort_frame(input frame_t sent, input int first, input string trial, output outcome_t result);
    logic all_valid;
    frame_t seen;
    frame_t passed = sent;

    passed[0] = sent[0] - 8'd1;
    seen = frame_out(first, all_valid);
    if (all_valid && seen === done_frame(sent, ID_VALUE)) begin
      result = SERVED;
    end
    else if (all_valid && seen === refused_frame(sent)) begin
      result = REFUSED;
    end
    else if (all_valid && seen === passed) begin
      result = PASSED;
    end
    else begin
      result = WRONG;
      fail($sformatf("sweep: %s: frame %s got %s", trial, frame_text(sent), frame_text(seen)));
    end
  endtask

  // Clear CONTROL and let the given record take the next frame
  task automatic prepare(input int record);
    set_clock(1200.0);
    ring_write(ADDRESS_CONTROL, 32'd0);
    while (u_ring.next_channel !== 1'(record))
      ring_write(ADDRESS_CONTROL, 32'd0);
  endtask

  // Send frames the given ring cycles apart, start to start, with clk at
  // the swept frequency and phase, sort what left the node, then read
  // CONTROL at the fast clock. CONTROL must hold the last write done, or
  // every write of the frames counts as wrong.
  task automatic sweep_frames(input frame_t sent [$], input int spacing, input real mhz, input realtime phase,
                              input string trial, output outcome_t result [$]);
    logic [8:0] slots [$];
    int first;
    logic [31:0] expected = 32'd0;
    logic [31:0] value;
    logic [1:0] op;

    set_clock(mhz, phase);
    wait_ring(4);
    foreach (sent[index]) begin
      add_frame(slots, sent[index]);
      if (index < sent.size() - 1)
        add_gap(slots, spacing - 6);
    end
    drive(slots, 8'h00, first);
    wait_ring(10);
    result = {};
    foreach (sent[index]) begin
      outcome_t outcome;
      sort_frame(sent[index], first + spacing * index, trial, outcome);
      result.push_back(outcome);
      if (sent[index][1][7:6] == OP_WRITE && outcome == SERVED)
        expected = {sent[index][5], sent[index][4], sent[index][3], sent[index][2]};
    end
    wait_idle();

    set_clock(1200.0);
    wait_idle();
    ring_read(ADDRESS_CONTROL, value, op);
    if (op !== OP_DONE || value !== expected) begin
      fail($sformatf("sweep: %s: CONTROL got op %0d value %h, expected op 0 value %h", trial, op, value,
                     expected));
      foreach (sent[index])
        if (sent[index][1][7:6] == OP_WRITE)
          result[index] = WRONG;
    end
  endtask

  task automatic count(input int mhz, input int group, input outcome_t result [$]);
    foreach (result[index]) begin
      tally[mhz][group][result[index]]++;
      if (result[index] == WRONG)
        sweep_wrong++;
    end
  endtask

  task automatic sweep_point(input int mhz);
    for (int phase_index = 0; phase_index < sweep_phases; phase_index++) begin
      for (int record = 0; record < 2; record++) begin
        realtime phase = (phase_index + 0.37) * 1000.0 / mhz / sweep_phases;
        string trial = $sformatf("clk %0d MHz, phase %0.3f ns, record %0d next", mhz, phase, record);
        frame_t sent [$];
        outcome_t result [$];

        // Lone read of ID
        prepare(record);
        sent = {make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL)};
        sweep_frames(sent, 6, mhz, phase, {trial, ", lone read"}, result);
        count(mhz, LONE_READ, result);

        // Four CONTROL writes, then four ID reads
        prepare(record);
        sent = {};
        for (int index = 0; index < 4; index++)
          sent.push_back(make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'((phase_index + index) % 7 + 1)));
        for (int index = 0; index < 4; index++)
          sent.push_back(make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL));
        sweep_frames(sent, 6, mhz, phase, {trial, ", burst"}, result);
        count(mhz, BURST_WRITES, result[0:3]);
        count(mhz, BURST_READS, result[4:7]);

        // Eight frames, each a read of ID or a write of CONTROL at random,
        // back to back and then spaced by 150 ns and six clk cycles
        for (int spaced = 0; spaced < 2; spaced++) begin
          int spacing = spaced ? (150 + 6000 / mhz + 9) / 10 : 6;

          prepare(record);
          sent = {};
          for (int index = 0; index < 8; index++)
            sent.push_back($urandom % 2 ? make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'($urandom % 7 + 1))
                                        : make_frame(8'h00, OP_READ, ADDRESS_ID, READ_FILL));
          sweep_frames(sent, spacing, mhz, phase, $sformatf("%s, random frames %0d ring cycles apart", trial, spacing),
                       result);
          count(mhz, spaced ? SPACED_FRAMES : RANDOM_FRAMES, result);
        end

        // Lone write of CONTROL
        prepare(record);
        sent = {make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'(phase_index % 7 + 1))};
        sweep_frames(sent, 6, mhz, phase, {trial, ", lone write"}, result);
        count(mhz, LONE_WRITE, result);
      end
    end
  endtask

  // A CONTROL write cut by a ring reset that falls soon after its request
  // rises, and a CONTROL write from the second ring edge after the reset.
  // The second write must be in CONTROL exactly when it is done, and a
  // refused one leaves CONTROL at 0 or at the cut write's 1.
  task automatic sweep_ring_reset(input int mhz, input realtime phase, input realtime offset,
                                  input realtime hold, input string trial, output outcome_t result);
    frame_t cut = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'h0000_0001);
    frame_t next = make_frame(8'h00, OP_WRITE, ADDRESS_CONTROL, 32'h0000_0006);
    logic [8:0] slots [$];
    int first;
    logic [31:0] value;
    logic [1:0] op;

    prepare(0);
    set_clock(mhz, phase);
    wait_ring(4);
    add_frame(slots, cut);
    fork
      drive(slots, 8'h00, first);
      begin
        wait (drive_first >= 0 && ring_cycle == drive_first + 6);
        #(offset);
        ring_rst_n = 1'b0;
        #(hold);
        ring_rst_n = 1'b1;
      end
    join

    @(posedge ring_clk);
    slots = {};
    add_frame(slots, next);
    drive(slots, 8'h00, first);
    wait_ring(10);
    sort_frame(next, first, trial, result);
    wait_idle();

    set_clock(1200.0);
    wait_idle();
    ring_read(ADDRESS_CONTROL, value, op);
    if (op !== OP_DONE || !(result == SERVED && value === 32'h0000_0006 ||
                            result == REFUSED && (value === 32'h0000_0000 || value === 32'h0000_0001))) begin
      fail($sformatf("sweep: %s: second write got %s, CONTROL %h", trial,
                     result == SERVED ? "op 0" : result == REFUSED ? "op 3" : "a wrong reply", value));
      result = WRONG;
    end
  endtask

  // Ring resets held four ring cycles, then also four clk cycles, falling
  // 0.3 to 26.2 ns after the cut write's request rises
  task automatic sweep_resets(input int mhz);
    for (int phase_index = 0; phase_index < sweep_phases / 8; phase_index++) begin
      for (int offset_index = 0; offset_index < 8; offset_index++) begin
        realtime phase = (phase_index + 0.37) * 1000.0 / mhz / (sweep_phases / 8);
        realtime offset = offset_index * 3.7 + 0.3;
        realtime long_hold = 4000.0 / mhz > 4 * RING_PERIOD ? 4000.0 / mhz : 4 * RING_PERIOD;
        string trial = $sformatf("clk %0d MHz, phase %0.3f ns, reset %0.1f ns after the request", mhz, phase,
                                 offset);
        outcome_t result;

        sweep_ring_reset(mhz, phase, offset, 4 * RING_PERIOD, {trial, ", held 4 ring cycles"}, result);
        tally[mhz][SHORT_RESET][result]++;
        sweep_ring_reset(mhz, phase, offset, long_hold, {trial, ", held 4 clk cycles"}, result);
        tally[mhz][LONG_RESET][result]++;
      end
    end
  endtask

  function automatic string tally_text(input int mhz, input int group);
    return $sformatf("%4d %4d %4d %4d", tally[mhz][group][SERVED], tally[mhz][group][REFUSED],
                     tally[mhz][group][PASSED], tally[mhz][group][WRONG]);
  endfunction

  function automatic logic all_served(input int mhz, input int group_first, input int group_last);
    for (int group = group_first; group <= group_last; group++)
      if (tally[mhz][group][REFUSED] + tally[mhz][group][PASSED] + tally[mhz][group][WRONG] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Give the lowest clk from which every clk up had no wrong outcome in a group
  task automatic show_sound(input string name, input int group);
    int lowest = sweep_high + sweep_step;

    for (int mhz = sweep_high; mhz >= sweep_low && tally[mhz][group][WRONG] == 0; mhz -= sweep_step)
      lowest = mhz;
    if (lowest > sweep_high)
      $display("tb_ring: sweep: %s: wrong at %0d MHz", name, sweep_high);
    else if (lowest - sweep_step < sweep_low)
      $display("tb_ring: sweep: %s: none wrong down to %0d MHz", name, lowest);
    else
      $display("tb_ring: sweep: %s: none wrong from %0d MHz up; at %0d MHz | %s", name, lowest,
               lowest - sweep_step, tally_text(lowest - sweep_step, group));
  endtask

  // Give the lowest clk from which every clk up served every frame of the groups
  task automatic show_lowest(input string name, input int group_first, input int group_last);
    int lowest = sweep_high + sweep_step;
    string below = "";

    for (int mhz = sweep_high; mhz >= sweep_low && all_served(mhz, group_first, group_last); mhz -= sweep_step)
      lowest = mhz;
    if (lowest > sweep_high) begin
      $display("tb_ring: sweep: %s: not all served at %0d MHz", name, sweep_high);
    end
    else if (lowest - sweep_step < sweep_low) begin
      $display("tb_ring: sweep: %s: all served at every clk down to %0d MHz", name, lowest);
    end
    else begin
      for (int group = group_first; group <= group_last; group++)
        below = {below, $sformatf(" | %s", tally_text(lowest - sweep_step, group))};
      $display("tb_ring: sweep: %s: all served from %0d MHz up; at %0d MHz%s", name, lowest,
               lowest - sweep_step, below);
    end
  endtask

  task automatic clock_sweep();
    void'($value$plusargs("sweep_low=%d", sweep_low));
    void'($value$plusargs("sweep_high=%d", sweep_high));
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("sweep_phases=%d", sweep_phases));
    $display("tb_ring: sweep: ring_clk 100 MHz, clk from %0d to %0d MHz in steps of %0d, at %0d phases, each with either record next",
             sweep_high, sweep_low, sweep_step, sweep_phases);
    $display("tb_ring: sweep: frames op 0 (done), op 3 (refused), passed on with hop - 1, wrong");
    $display("tb_ring: sweep: random frames spaced start to start by 150 ns and six clk cycles, rounded up to ring cycles");
    $display("tb_ring: sweep:  clk | lone read ID        | 4 CONTROL writes    | then 4 ID reads     | 8 random frames     | 8 spaced frames     | lone CONTROL write");
    $display("tb_ring: sweep:  MHz |  op0  op3 pass wrng |  op0  op3 pass wrng |  op0  op3 pass wrng |  op0  op3 pass wrng |  op0  op3 pass wrng |  op0  op3 pass wrng");
    void'($urandom(7));
    for (int mhz = sweep_high; mhz >= sweep_low; mhz -= sweep_step) begin
      sweep_point(mhz);
      $display("tb_ring: sweep: %4d | %s | %s | %s | %s | %s | %s", mhz, tally_text(mhz, LONE_READ),
               tally_text(mhz, BURST_WRITES), tally_text(mhz, BURST_READS), tally_text(mhz, RANDOM_FRAMES),
               tally_text(mhz, SPACED_FRAMES), tally_text(mhz, LONE_WRITE));
    end
    show_lowest("lone read", LONE_READ, LONE_READ);
    show_lowest("four writes then four reads back to back", BURST_WRITES, BURST_READS);
    show_lowest("eight random frames back to back", RANDOM_FRAMES, RANDOM_FRAMES);
    show_lowest("eight random frames spaced", SPACED_FRAMES, SPACED_FRAMES);
    show_lowest("lone write", LONE_WRITE, LONE_WRITE);
    show_sound("eight random frames back to back", RANDOM_FRAMES);

    shown = 0;
    $display("tb_ring: sweep: a CONTROL write from the second ring edge after a ring reset that cut another");
    $display("tb_ring: sweep:  clk | reset 4 ring cycles | 4 ring and 4 clk    ");
    $display("tb_ring: sweep:  MHz |  op0  op3 pass wrng |  op0  op3 pass wrng");
    for (int mhz = sweep_high; mhz >= sweep_low; mhz -= sweep_step) begin
      sweep_resets(mhz);
      $display("tb_ring: sweep: %4d | %s | %s", mhz, tally_text(mhz, SHORT_RESET), tally_text(mhz, LONG_RESET));
      sweep_wrong += tally[mhz][SHORT_RESET][WRONG] + tally[mhz][LONG_RESET][WRONG];
    end
    show_sound("write after a ring reset of 4 ring cycles", SHORT_RESET);
    show_sound("write after a ring reset of 4 ring and 4 clk cycles", LONG_RESET);
    $display("tb_ring: sweep done, %0d frames wrong", sweep_wrong);
  endtask

  initial begin
    int step_failed;

    // Measure instead of testing
    if ($test$plusargs("sweep")) begin
      power_up();
      clock_sweep();
      $finish;
    end

    // Read every register once after power-up
    step_failed = 0;
    power_up();
    load_counters();
    check_register("power-up", ADDRESS_ID, ID_VALUE, ID_VALUE, step_failed);
    check_register("power-up", ADDRESS_CONTROL, 32'd0, 32'd0, step_failed);
    for (int index = 0; index < COUNTERS; index++)
      check_register("power-up", ADDRESS_SPANS + 6'(index), counter_value[index], counter_value[index],
                     step_failed);
    check_register("power-up", ADDRESS_STACK_LEVELS, LEVELS == 4 ? 32'd0 : 32'(LEVELS),
                   LEVELS == 4 ? 32'd0 : 32'(LEVELS), step_failed);
    step_done("power-up", 1, step_failed);

    back_to_back(1200.0);
    back_to_back(400.0);
    frame_after_cut();
    random_frames(1200.0, 1);
    random_frames(400.0, 2);
    ring_reset_after_write(50.0);
    ring_reset_after_write(40.0);
    ring_reset_after_write(83.0);

    // Last, because a core reset clears the counters
    read_under_core_reset();

    if (failed != 0) begin
      $error("tb_ring: FAIL");
    end
    else begin
      $display("tb_ring: PASS");
    end
    $display("tb_ring: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
