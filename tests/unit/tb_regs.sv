// Register unit test of CONTROL.stop_on_error and STATUS.error_stopped

`ifndef TEST_LEVELS
`define TEST_LEVELS 4
`endif

module tb_regs;

  localparam int LEVELS = `TEST_LEVELS;

  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_ERRORS = 6'h07;
  localparam logic [5:0] ADDRESS_STACK_LEVELS = 6'h0B;

  localparam logic [31:0] PAUSE = 32'd1;
  localparam logic [31:0] KEEP_PAGE = 32'd2;
  localparam logic [31:0] STOP_ON_ERROR = 32'd4;

  // STATUS with the depth input at 1, idle, before and after an error stop
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_STOPPED = 32'h21;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [1:0]       request = '0;
  logic [1:0]       access_write = '0;
  logic [1:0][5:0]  access_address = '0;
  logic [1:0][31:0] access_write_data = '0;
  logic [1:0]       acknowledge;
  logic [1:0][31:0] access_read_data;
  logic [1:0]       core_ready;
  logic             pause;
  logic             keep_page;
  logic             count_error = 1'b0;

  grebe_regs #(
    .LEVELS (LEVELS)
  ) u_regs (
    .clk               (clk),
    .rst               (rst),
    .ring_rst          (1'b0),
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
    .count_span        (1'b0),
    .count_pixels      (2'd0),
    .count_level_op    (1'b0),
    .count_flatten     (1'b0),
    .count_error       (count_error),
    .count_hazard_hold (1'b0),
    .count_out_stall   (1'b0)
  );

`ifdef WRITE_BEATS_ERROR
  // Self-check build only. Let a CONTROL write win over an error in the same
  // cycle, so that this test is seen to fail when the order is lost.
  initial force u_regs.error_stop = u_regs.stop_on_error & u_regs.count_error & ~u_regs.control_write;
`endif

`ifdef PAUSE_AS_STOPPED
  // Self-check build only. Drive STATUS bit 5 from pause, so that this test
  // is seen to fail when a written pause reads as an error stop.
  initial force u_regs.error_stopped = u_regs.pause;
`endif

`ifdef CLEAR_BEATS_ERROR
  // Self-check build only. Let a CONTROL write with bit 0 at 0 clear
  // error_stopped in an error's cycle, while pause keeps the right order.
  logic planted_stopped = 1'b0;

  always @(posedge clk) begin
    if (rst)
      planted_stopped <= 1'b0;
    else if (u_regs.control_write && !u_regs.write_value[0])
      planted_stopped <= 1'b0;
    else if (u_regs.error_stop)
      planted_stopped <= 1'b1;
  end

  initial force u_regs.error_stopped = planted_stopped;
`endif

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "tb_regs: timed out after 20000 cycles");
  end

  int passed = 0;
  int failed = 0;

  task automatic expect_value(input string step, input string name, input logic [31:0] seen,
                              input logic [31:0] expected);
    if (seen !== expected) begin
      failed++;
      $display("tb_regs: %s: %s got %h, expected %h", step, name, seen, expected);
    end
    else begin
      passed++;
    end
  endtask

  // Run one ring access on channel 0, with an error pulse in the core cycle
  // that performs it when asked
  task automatic access(input logic write, input logic [5:0] address, input logic [31:0] value,
                        input logic error_with_it, output logic [31:0] read_value);
    @(negedge clk);
    access_write[0] = write;
    access_address[0] = address;
    access_write_data[0] = value;
    request[0] = 1'b1;

    // Wait for the cycle in which the core serves the request
    while (u_regs.serve[0] !== 1'b1) begin
      @(negedge clk);
    end
    count_error = error_with_it;
    @(negedge clk);
    count_error = 1'b0;

    // Finish the handshake
    while (acknowledge[0] !== 1'b1) begin
      @(negedge clk);
    end
    read_value = access_read_data[0];
    request[0] = 1'b0;
    while (acknowledge[0] !== 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] value, input logic error_with_it);
    logic [31:0] ignored;
    access(1'b1, address, value, error_with_it, ignored);
  endtask

  task automatic check_register(input string step, input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, address, 32'd0, 1'b0, value);
    expect_value(step, $sformatf("register %h", address), value, expected);
  endtask

  task automatic check_status(input string step, input logic stopped);
    logic [31:0] value;
    access(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, value);
    expect_value(step, "STATUS", value, stopped ? STATUS_STOPPED : STATUS_RUNNING);
  endtask

  // Pulse an error for one cycle, then check pause and keep_page at once
  task automatic error_pulse(input string step, input logic pause_after, input logic keep_page_after);
    @(negedge clk);
    count_error = 1'b1;
    @(negedge clk);
    count_error = 1'b0;
    expect_value(step, "pause", 32'(pause), 32'(pause_after));
    expect_value(step, "keep_page", 32'(keep_page), 32'(keep_page_after));
  endtask

  // Hold the core reset, with an error in its last cycle when asked
  task automatic core_reset(input int cycles, input logic error_in_last_cycle = 1'b0);
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles - 1) @(negedge clk);
    count_error = error_in_last_cycle;
    @(negedge clk);
    count_error = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string step;

    core_reset(4);
    step = "power-up";
    check_register(step, ADDRESS_CONTROL, 32'd0);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // Read the depth where it is listed, and 0 beside it
    step = $sformatf("STACK_LEVELS at %0d levels", LEVELS);
    check_register(step, ADDRESS_STACK_LEVELS, LEVELS == 4 ? 32'd0 : 32'(LEVELS));
    check_register(step, ADDRESS_STACK_LEVELS - 6'd1, 32'd0);
    check_register(step, ADDRESS_STACK_LEVELS + 6'd1, 32'd0);
    $display("tb_regs: %s done", step);

    // Leave pause and error_stopped alone with the bit at 0
    step = "error, stop_on_error 0";
    error_pulse(step, 1'b0, 1'b0);
    check_register(step, ADDRESS_CONTROL, 32'd0);
    check_register(step, ADDRESS_ERRORS, 32'd1);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // Set pause on an error, keeping the other bits, and record the stop
    step = "error, stop_on_error 1";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE, 1'b0);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE);
    expect_value(step, "pause", 32'(pause), 32'd0);
    check_status(step, 1'b0);
    error_pulse(step, 1'b1, 1'b1);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
    check_status(step, 1'b1);
    $display("tb_regs: %s done", step);

    step = "error while paused";
    error_pulse(step, 1'b1, 1'b1);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE);
    check_register(step, ADDRESS_ERRORS, 32'd3);
    check_status(step, 1'b1);
    $display("tb_regs: %s done", step);

    // Keep the stop over a write that leaves pause at 1 and over a clear of ERRORS
    step = "write with pause at 1";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE, 1'b0);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE);
    check_status(step, 1'b1);
    $display("tb_regs: %s done", step);

    step = "ERRORS clear";
    write_register(ADDRESS_ERRORS, 32'd0, 1'b0);
    check_register(step, ADDRESS_ERRORS, 32'd0);
    expect_value(step, "pause", 32'(pause), 32'd1);
    check_status(step, 1'b1);
    $display("tb_regs: %s done", step);

    step = "clear pause";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
    expect_value(step, "pause", 32'(pause), 32'd0);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // A pause set by a write alone is no error stop, and an error under it is one
    step = "written pause";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE, 1'b0);
    expect_value(step, "pause", 32'(pause), 32'd1);
    check_status(step, 1'b0);
    error_pulse(step, 1'b1, 1'b0);
    check_register(step, ADDRESS_ERRORS, 32'd1);
    check_status(step, 1'b1);
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // A write in the error's cycle: pause and the stop from the error, the rest written
    step = "ring write in the same cycle as an error";
    write_register(ADDRESS_CONTROL, KEEP_PAGE, 1'b1);
    expect_value(step, "pause", 32'(pause), 32'd1);
    check_register(step, ADDRESS_CONTROL, KEEP_PAGE | PAUSE);
    check_status(step, 1'b1);
    write_register(ADDRESS_CONTROL, 32'd0, 1'b0);
    check_status(step, 1'b0);
    error_pulse(step, 1'b0, 1'b0);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // The error sees the bit before the write
    step = "write setting the bit in an error's cycle";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b1);
    expect_value(step, "pause", 32'(pause), 32'd0);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // The counter's clear wins, and the error still stops
    step = "ERRORS clear in the same cycle as an error";
    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFF, 1'b1);
    expect_value(step, "pause", 32'(pause), 32'd1);
    check_register(step, ADDRESS_ERRORS, 32'd0);
    check_register(step, ADDRESS_CONTROL, STOP_ON_ERROR | PAUSE);
    check_status(step, 1'b1);
    $display("tb_regs: %s done", step);

    step = "core reset";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR | KEEP_PAGE | PAUSE, 1'b0);
    check_status(step, 1'b1);
    core_reset(3);
    check_register(step, ADDRESS_CONTROL, 32'd0);
    check_status(step, 1'b0);
    error_pulse(step, 1'b0, 1'b0);
    check_register(step, ADDRESS_CONTROL, 32'd0);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    // The reset wins over an error in its last cycle
    step = "error in the last cycle of a core reset";
    write_register(ADDRESS_CONTROL, STOP_ON_ERROR, 1'b0);
    core_reset(3, 1'b1);
    expect_value(step, "pause", 32'(pause), 32'd0);
    check_register(step, ADDRESS_CONTROL, 32'd0);
    check_status(step, 1'b0);
    $display("tb_regs: %s done", step);

    if (failed != 0) begin
      $error("tb_regs: FAIL");
    end
    else begin
      $display("tb_regs: PASS");
    end
    $display("tb_regs: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
