// Flatten stage unit test

module tb_flatten;

  localparam int WORDS = 128;
  localparam int LATENCY_LIMIT = 4;

  typedef enum int {READY_HIGH, READY_LOW, READY_TOGGLE, READY_RANDOM, READY_STALLS} ready_style_t;

  typedef struct {
    logic [63:0] data;
    logic        last;
    int          flatten;
    int          beat;
  } beat_t;

  typedef struct {
    int          due;
    int          lane;
    int          address;
    logic [63:0] word;
  } write_t;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic             keep_page = 1'b0;
  logic             quiet = 1'b1;
  logic [1:0][63:0] page_data = 'x;
  logic             read;
  logic [6:0]       address;
  logic             clear;
  logic             busy;
  logic [63:0]      m_axis_tdata;
  logic             m_axis_tvalid;
  logic             m_axis_tlast;
  logic             m_axis_tready = 1'b0;

  grebe_flatten u_dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (start),
    .keep_page       (keep_page),
    .quiet           (quiet),
    .page_data       (page_data),
    .read            (read),
    .address         (address),
    .clear           (clear),
    .busy            (busy),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .count_out_stall ()
  );

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    #3000000;
    $fatal(1, "tb_flatten: timed out after 300000 cycles");
  end

  int cycle = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20)
      $display("tb_flatten: cycle %0d: %s", cycle, message);
  endtask

  // Level 0 of both lanes
  logic [63:0] page [2][WORDS];
  write_t      in_flight [$];
  logic        clear_issued = 1'b0;
  logic [6:0]  clear_address;

  function automatic logic [63:0] random_word();
    return {8'd0, 24'($urandom()), 32'($urandom())};
  endfunction

  initial begin
    for (int lane = 0; lane < 2; lane++)
      for (int word = 0; word < WORDS; word++)
        page[lane][word] = random_word();
  end

  // Drive the halftoner's ready
  ready_style_t ready_style = READY_HIGH;
  int ready_percent = 50;
  int stall_left = 0;
  int burst_left = 0;

  always @(negedge clk) begin
    case (ready_style)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW: m_axis_tready = 1'b0;
      READY_TOGGLE: m_axis_tready = ~m_axis_tready;
      READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_percent;
      READY_STALLS: begin
        if (stall_left == 0 && burst_left == 0) begin
          stall_left = $urandom_range(200, 20);
          burst_left = $urandom_range(12, 1);
        end
        if (stall_left != 0) begin
          m_axis_tready = 1'b0;
          stall_left--;
        end
        else begin
          m_axis_tready = 1'b1;
          burst_left--;
        end
      end
    endcase
  end

  // Scoreboard state
  beat_t       expected [$];
  string       flatten_name [int];
  int          flattens = 0;
  int          reads_done = WORDS;
  logic        keep_latched;
  logic        reset_seen = 1'b0;
  logic        reset_before = 1'b0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic        held_last;
  bit          check_latency = 0;
  bit          watch_latency = 0;
  int          start_cycle;
  bit          check_stream = 0;
  int          stream_flatten = -1;
  int          last_take;

  // Model the stack and check the unit's ports at every edge
  always @(posedge clk) begin
    cycle++;

    // Model the level 0 macros and the stack's write register. Read data
    // arrives in the cycle after the read. Other level 0 reads (spans, pushes
    // and the next command while beats still wait) can change the read data
    // in any other cycle, so random data goes there.
    if (read === 1'b1) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (clear_issued && clear_address == address)
          page_data[lane] <= 'x;
        else
          page_data[lane] <= page[lane][address];
      end
    end
    else if ($urandom_range(3) == 0) begin
      page_data <= {random_word(), random_word()};
    end

    // Land the clear write one edge after its read
    if (clear_issued) begin
      page[0][clear_address] = '0;
      page[1][clear_address] = '0;
    end
    clear_issued <= clear === 1'b1;
    clear_address <= address;

    // Land span writes that are due
    while (in_flight.size() != 0 && in_flight[0].due <= cycle) begin
      page[in_flight[0].lane][in_flight[0].address] = in_flight[0].word;
      void'(in_flight.pop_front());
    end
    quiet <= in_flight.size() == 0;

    if (rst === 1'b1) begin
      if (reset_before) begin
        if (m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0)
          fail($sformatf("in reset: tvalid %b, tlast %b, expected 0", m_axis_tvalid, m_axis_tlast));
        if (read !== 1'b0 || clear !== 1'b0 || busy !== 1'b0)
          fail($sformatf("in reset: read %b, clear %b, busy %b, expected 0", read, clear, busy));
      end
      expected.delete();
      reads_done = WORDS;
      held = 1'b0;
      watch_latency = 0;
      reset_seen = 1'b1;
      reset_before = 1'b1;
    end
    else if (reset_seen) begin
      reset_before = 1'b0;

      // Check control outputs for unknowns
      if ($isunknown({m_axis_tvalid, m_axis_tlast, read, clear, busy}))
        fail($sformatf("unknown control: tvalid %b, tlast %b, read %b, clear %b, busy %b",
                       m_axis_tvalid, m_axis_tlast, read, clear, busy));

      // Check that an untaken beat stays unchanged
      if (held && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data || m_axis_tlast !== held_last))
        fail($sformatf("beat not taken was withdrawn or changed: tvalid %b, data %h, tlast %b, was %h, tlast %b",
                       m_axis_tvalid, m_axis_tdata, m_axis_tlast, held_data, held_last));
      held = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      held_data = m_axis_tdata;
      held_last = m_axis_tlast;

      // Measure the first beat's latency
      if (watch_latency && m_axis_tvalid === 1'b1) begin
        if (cycle - start_cycle > LATENCY_LIMIT)
          fail($sformatf("first beat valid %0d cycles after the header, limit %0d",
                         cycle - start_cycle, LATENCY_LIMIT));
        else
          $display("tb_flatten: first beat valid %0d cycles after the header", cycle - start_cycle);
        watch_latency = 0;
      end

      // Match a taken beat with the next one due
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if (expected.size() == 0) begin
          fail($sformatf("beat %h, tlast %b, with no beat due", m_axis_tdata, m_axis_tlast));
        end
        else begin
          beat_t due;
          due = expected.pop_front();
          if (m_axis_tdata !== due.data || m_axis_tlast !== due.last)
            fail($sformatf("flatten %0d beat %0d: got %h, tlast %b, expected %h, tlast %b",
                           due.flatten, due.beat, m_axis_tdata, m_axis_tlast, due.data, due.last));
          else
            passed++;

          // Expect a beat every cycle while ready stays high
          if (due.flatten == stream_flatten && due.beat != 0 && cycle != last_take + 1)
            fail($sformatf("flatten %0d beat %0d: taken %0d cycles after the one before, ready held high",
                           due.flatten, due.beat, cycle - last_take));
          last_take = cycle;

          if (due.beat == WORDS - 1)
            $display("tb_flatten: flatten %0d (%s) delivered", due.flatten, flatten_name[due.flatten]);
        end
      end

      // Check reads for address order, quiet and clear
      if (read === 1'b1) begin
        if (reads_done >= WORDS)
          fail($sformatf("read of word %0d with no flatten under way", address));
        else if (address !== reads_done[6:0])
          fail($sformatf("read of word %0d, expected word %0d", address, reads_done));
        if (quiet !== 1'b1)
          fail($sformatf("read of word %0d while a level 0 write is in flight", address));
        if (clear !== ~keep_latched)
          fail($sformatf("read of word %0d with clear %b, keep_page %b", address, clear, keep_latched));
        reads_done++;
      end
      else if (clear === 1'b1) begin
        fail($sformatf("clear of word %0d without a read", address));
      end

      // Take a flatten header
      if (start === 1'b1) begin
        if (reads_done != WORDS)
          fail($sformatf("flatten started after %0d reads of the one before", reads_done));
        reads_done = 0;
        keep_latched = keep_page;
        start_cycle = cycle;
        watch_latency = check_latency;
        stream_flatten = check_stream ? flattens - 1 : -1;
      end
    end
  end

  // Paint words of level 0 as spans would
  task automatic paint(input int words);
    for (int index = 0; index < words; index++) begin
      int word = words >= WORDS ? index : $urandom_range(WORDS - 1);
      page[0][word] = random_word();
      page[1][word] = random_word();
    end
  endtask

  // Queue span writes that land in the cycles after the header
  task automatic queue_writes(input int count);
    int due = cycle + $urandom_range(3, 1);
    for (int index = 0; index < count; index++) begin
      write_t write;
      write.due = due;
      write.lane = $urandom_range(1);
      write.address = $urandom_range(WORDS - 1);
      write.word = random_word();
      in_flight.push_back(write);
      due += $urandom_range(1);
    end
    if (count != 0)
      quiet = 1'b0;
  endtask

  // Issue one flatten header once the stage is free
  task automatic flatten(input string name, input ready_style_t style, input int percent,
                         input logic keep, input int painted, input int writes);
    logic [63:0] final_page [2][WORDS];

    while (busy !== 1'b0)
      @(negedge clk);

    paint(painted);
    queue_writes(writes);
    ready_style = style;
    ready_percent = percent;

    // Expect the page as it stands once the writes in flight have landed
    final_page = page;
    foreach (in_flight[index])
      final_page[in_flight[index].lane][in_flight[index].address] = in_flight[index].word;
    for (int word = 0; word < WORDS; word++) begin
      beat_t beat;
      beat.data = {final_page[1][word][31:0], final_page[0][word][31:0]};
      beat.last = word == WORDS - 1;
      beat.flatten = flattens;
      beat.beat = word;
      expected.push_back(beat);
    end
    flatten_name[flattens] = name;
    flattens++;

    $display("tb_flatten: flatten %0d (%s), keep_page %b, %0d writes in flight",
             flattens - 1, name, keep, writes);
    start = 1'b1;
    keep_page = keep;

`ifdef PLANT_ENABLE_WITHOUT_READ
    // Self-check build only. Drop the read term from the output register's
    // clock gate enable around the first read, so that the first beat lands
    // in the skid buffer behind an empty output register.
    if (style == READY_LOW)
      force u_dut.u_out_gate.enable = u_dut.m_axis_tvalid | u_dut.rst;
`endif

    @(negedge clk);
    start = 1'b0;

`ifdef PLANT_ENABLE_WITHOUT_READ
    repeat (2) @(negedge clk);
    release u_dut.u_out_gate.enable;
`endif
  endtask

  // Print the result
  task automatic report();
    if (failed != 0)
      $error("tb_flatten: FAIL");
    else
      $display("tb_flatten: PASS");
    $display("tb_flatten: %0d passed, %0d failed", passed, failed);
  endtask

  // Wait until every beat due has been taken
  task automatic drain();
    int waited = 0;
    while (expected.size() != 0 || busy !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      @(negedge clk);
      waited++;
      if (waited == 20000) begin
        fail($sformatf("%0d beats still due after %0d cycles", expected.size(), waited));
        report();
        $fatal(1, "tb_flatten: stream stuck");
      end
    end
  endtask

  initial begin
    // Power up
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Run with the halftoner always ready
    check_latency = 1;
    check_stream = 1;
    flatten("ready high", READY_HIGH, 0, 1'b0, WORDS, 0);
    drain();
    flatten("ready high, page kept", READY_HIGH, 0, 1'b1, WORDS, 0);
    drain();
    flatten("ready high, kept page again", READY_HIGH, 0, 1'b0, 0, 0);
    drain();
    flatten("ready high, cleared page", READY_HIGH, 0, 1'b0, 6, 0);
    drain();
    check_latency = 0;
    check_stream = 0;

    // Hold ready low for 300 cycles from the header on
    flatten("ready low 300 cycles", READY_LOW, 0, 1'b0, WORDS, 0);
    repeat (300) @(negedge clk);
    ready_style = READY_HIGH;
    drain();

    // Toggle ready every cycle
    flatten("ready toggling", READY_TOGGLE, 0, 1'b0, WORDS, 0);
    flatten("ready toggling, back to back", READY_TOGGLE, 0, 1'b1, WORDS, 0);
    drain();

    // Drive ready at random, at several rates
    flatten("ready random 50%", READY_RANDOM, 50, 1'b0, WORDS, 0);
    flatten("ready random 10%", READY_RANDOM, 10, 1'b0, WORDS, 0);
    flatten("ready random 90%", READY_RANDOM, 90, 1'b1, WORDS, 0);
    drain();

    // Stall for long stretches with short bursts, flattens back to back
    flatten("ready stalls", READY_STALLS, 0, 1'b0, WORDS, 0);
    flatten("ready stalls, back to back", READY_STALLS, 0, 1'b0, WORDS, 0);
    ready_style = READY_HIGH;
    drain();

    // Start with span writes still in flight
    check_latency = 0;
    flatten("writes in flight, ready high", READY_HIGH, 0, 1'b0, WORDS, 16);
    flatten("writes in flight, ready random", READY_RANDOM, 60, 1'b0, 40, 12);
    flatten("writes in flight, ready low", READY_LOW, 0, 1'b1, 0, 8);
    repeat (100) @(negedge clk);
    ready_style = READY_HIGH;
    drain();

    // Reset in mid-flatten under back-pressure, then start in the first cycle after
    flatten("cut by a reset", READY_RANDOM, 30, 1'b0, WORDS, 0);
    repeat (120) @(negedge clk);
    $display("tb_flatten: reset after %0d reads, %0d beats waiting", reads_done, expected.size());
    rst = 1'b1;
    ready_style = READY_RANDOM;
    ready_percent = 50;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    check_latency = 1;
    flatten("first cycle after the reset", READY_HIGH, 0, 1'b0, WORDS, 0);
    drain();
    check_latency = 0;

    // Mix the styles at random
    for (int index = 0; index < 12; index++) begin
      ready_style_t style;
      style = ready_style_t'($urandom_range(4));
      flatten($sformatf("random mix %0d", index), style, $urandom_range(95, 5), $urandom_range(1),
              $urandom_range(3) == 0 ? $urandom_range(8) : WORDS, $urandom_range(3) == 0 ? $urandom_range(16) : 0);
      if (style == READY_LOW) begin
        repeat ($urandom_range(400, 50)) @(negedge clk);
        ready_style = READY_RANDOM;
      end
      if ($urandom_range(1) == 0)
        drain();
    end
    ready_style = READY_RANDOM;
    ready_percent = 70;
    drain();

    // Check that no beat is left over
    repeat (50) @(negedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d beats never arrived", expected.size()));

    report();
    $finish;
  end

endmodule
