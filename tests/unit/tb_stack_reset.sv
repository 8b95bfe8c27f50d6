// Stack controller reset test

`ifndef TEST_LEVELS
`define TEST_LEVELS 4
`endif

module tb_stack_reset;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             op_start = 1'b0;
  logic             op_pop = 1'b0;
  logic             op_isolated = 1'b0;
  logic             op_knockout = 1'b0;
  logic [3:0]       op_mode = '0;
  logic [7:0]       op_opacity = '0;
  logic [2:0]       depth;
  logic             page_clear;
  logic             busy;
  logic [1:0]       dec_valid;
  logic [1:0]       wr_valid;
  logic [16:0][1:0] lane_delay;

  grebe_stack #(
    .LEVELS (`TEST_LEVELS)
  ) u_stack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .beat_valid       (2'b00),
    .beat_address     (7'd0),
    .beat_pixel       ('0),
    .span_mode        (4'd0),
    .span_opacity     (8'd0),
    .op_start         (op_start),
    .op_pop           (op_pop),
    .op_isolated      (op_isolated),
    .op_knockout      (op_knockout),
    .op_mode          (op_mode),
    .op_opacity       (op_opacity),
    .depth            (depth),
    .inflight_valid   (),
    .inflight_address (),
    .stack_closed     (),
    .page_clear       (page_clear),
    .busy             (busy),
    .dec_valid        (dec_valid),
    .dec_op           (),
    .dec_mode         (),
    .dec_opacity      (),
    .dec_knockout     (),
    .dec_isolated     (),
    .dec_pixel        (),
    .rd_prev          (),
    .rd_back          (),
    .rd_child         (),
    .wr_valid         (wr_valid),
    .wr_data          ('0),
    .flatten_read     (1'b0),
    .flatten_address  (7'd0),
    .flatten_clear    (1'b0),
    .page_data        (),
    .quiet            ()
  );

`ifdef DROP_SEQUENCER_RESET
  // Self-check build only. Take the reset term out of the sequencer's clock
  // gate enable, so that this test is seen to fail when that term is lost.
  initial force u_stack.u_sequencer_gate.enable = u_stack.op_start | u_stack.op_active;
`endif

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    #100000;
    $fatal(1, "tb_stack_reset: timed out after 10000 cycles");
  end

  // Stand in for the lanes, which hand each word over 17 cycles after E1
  always @(posedge clk) begin
    lane_delay <= rst ? '0 : {lane_delay[15:0], dec_valid};
  end

  assign wr_valid = lane_delay[16];

  int passed = 0;
  int failed = 0;

  // List the sequencer registers away from their reset value of 0
`define SEQUENCER_FIELD(field) \
    if (u_stack.field !== '0) begin \
      $display("tb_stack_reset: %s: %s %s %b, reset value 0", when, `"field`", verb, u_stack.field); \
      count++; \
    end

  task automatic list_sequencer(input string when, input string verb, output int count);
    count = 0;
    `SEQUENCER_FIELD(op_active)
    `SEQUENCER_FIELD(op_address)
    `SEQUENCER_FIELD(op_phase)
    `SEQUENCER_FIELD(op_is_pop)
    `SEQUENCER_FIELD(op_nonseparable)
    `SEQUENCER_FIELD(op_read_levels)
    `SEQUENCER_FIELD(op_write_level)
    `SEQUENCER_FIELD(op_prev)
    `SEQUENCER_FIELD(op_back)
    `SEQUENCER_FIELD(op_back_zero)
    `SEQUENCER_FIELD(op_child)
    `SEQUENCER_FIELD(op_blend_mode)
    `SEQUENCER_FIELD(op_blend_opacity)
    `SEQUENCER_FIELD(op_knockout_flag)
    `SEQUENCER_FIELD(op_isolated_flag)
  endtask

`undef SEQUENCER_FIELD

  // Reset, then check the sequencer in the first cycle after it
  task automatic reset_and_check(input string name, input int cycles);
    int count;
    @(negedge clk);
    rst = 1'b1;
    repeat (cycles) @(negedge clk);
    rst = 1'b0;
    list_sequencer($sformatf("first cycle after the %s reset", name), "got", count);
    if (count == 0) begin
      passed++;
      $display("tb_stack_reset: %s reset cleared the sequencer", name);
    end
    else begin
      failed++;
      $display("tb_stack_reset: %s reset left %0d sequencer registers set", name, count);
    end
  endtask

  // Issue one push or pop header and let the pipeline drain
  task automatic level_operation(input logic pop, input logic isolated, input logic knockout,
                                 input logic [3:0] mode, input logic [7:0] opacity);
    @(negedge clk);
    op_start = 1'b1;
    op_pop = pop;
    op_isolated = isolated;
    op_knockout = knockout;
    op_mode = mode;
    op_opacity = opacity;
    @(negedge clk);
    op_start = 1'b0;
    while (busy !== 1'b0) begin
      @(negedge clk);
    end

    // Wait out the write register and the write edge
    repeat (2) @(negedge clk);
    $display("tb_stack_reset: %s done, depth %0d", pop ? "pop" : "push", depth);
  endtask

  initial begin
    int count;

    // Power up
    reset_and_check("power-up", 4);
    while (page_clear !== 1'b0) begin
      @(negedge clk);
    end

    // Load the sequencer with non-zero fields
    level_operation(1'b0, 1'b1, 1'b1, 4'd5, 8'd128);
    level_operation(1'b0, 1'b1, 1'b0, 4'd0, 8'd64);
    level_operation(1'b1, 1'b0, 1'b0, 4'd12, 8'd255);
    list_sequencer("idle before the reset", "holds", count);
    if (count == 0) begin
      $fatal(1, "tb_stack_reset: the operations left every sequencer register at 0");
    end

    // Reset with the sequencer idle
    reset_and_check("idle", 2);
    while (page_clear !== 1'b0) begin
      @(negedge clk);
    end

    // Reset in the middle of a push
    @(negedge clk);
    op_start = 1'b1;
    op_pop = 1'b0;
    op_isolated = 1'b0;
    op_knockout = 1'b1;
    op_mode = 4'd3;
    op_opacity = 8'd200;
    @(negedge clk);
    op_start = 1'b0;
    repeat (40) @(negedge clk);
    $display("tb_stack_reset: push under way at address %0d", u_stack.op_address);
    reset_and_check("mid-operation", 2);

    if (failed != 0) begin
      $error("tb_stack_reset: FAIL");
    end
    else begin
      $display("tb_stack_reset: PASS");
    end
    $display("tb_stack_reset: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
