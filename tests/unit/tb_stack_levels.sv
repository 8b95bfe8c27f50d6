// Stack controller level test

`ifndef TEST_LEVELS
`define TEST_LEVELS 4
`endif

module tb_stack_levels;

  localparam int LEVELS = `TEST_LEVELS;
  localparam int LEVEL_BITS = $clog2(LEVELS);
  localparam int NONE = -1;

  localparam logic [1:0] OP_SPAN = 2'd0;
  localparam logic [1:0] OP_PUSH = 2'd1;
  localparam logic [1:0] OP_POP = 2'd2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [1:0]       beat_valid = '0;
  logic [6:0]       beat_address = '0;
  logic             op_start = 1'b0;
  logic             op_pop = 1'b0;
  logic             op_isolated = 1'b0;
  logic             op_knockout = 1'b0;
  logic [3:0]       op_mode = '0;
  logic [2:0]       depth;
  logic             page_clear;
  logic             busy;
  logic [1:0]       dec_valid;
  logic [1:0][1:0]  dec_op;
  logic [1:0][63:0] rd_prev;
  logic [1:0][63:0] rd_back;
  logic [1:0][63:0] rd_child;
  logic [1:0]       wr_valid;
  logic [1:0][63:0] wr_data;
  logic [16:0][1:0] lane_delay;

  grebe_stack #(
    .LEVELS (LEVELS)
  ) u_stack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_address     (beat_address),
    .beat_pixel       ('0),
    .span_mode        (4'd0),
    .span_opacity     (8'd255),
    .op_start         (op_start),
    .op_pop           (op_pop),
    .op_isolated      (op_isolated),
    .op_knockout      (op_knockout),
    .op_mode          (op_mode),
    .op_opacity       (8'd255),
    .depth            (depth),
    .inflight_valid   (),
    .inflight_address (),
    .stack_closed     (),
    .page_clear       (page_clear),
    .busy             (busy),
    .dec_valid        (dec_valid),
    .dec_op           (dec_op),
    .dec_mode         (),
    .dec_opacity      (),
    .dec_knockout     (),
    .dec_isolated     (),
    .dec_pixel        (),
    .rd_prev          (rd_prev),
    .rd_back          (rd_back),
    .rd_child         (rd_child),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .flatten_read     (1'b0),
    .flatten_address  (7'd0),
    .flatten_clear    (1'b0),
    .page_data        (),
    .quiet            ()
  );

`ifdef PLANT_BACKDROP_FAULT
  // Self-check build only. Ignore a knockout parent when a push picks its
  // initial backdrop, so that this test is seen to fail when the rule is lost.
  initial force u_stack.push_backdrop = u_stack.current;
`endif

  always #5 clk = ~clk;

  // Stop a hung run
  initial begin
    #2000000;
    $fatal(1, "tb_stack_levels: timed out after 200000 cycles");
  end

  // Word that every write to a level leaves in it
  function automatic logic [63:0] tag(input int level, input int lane);
    return {16'hA5C3, 16'(lane), 16'h5A3C, 16'(level)};
  endfunction

  // Stand in for the lanes: each word comes back 17 cycles after E1 and
  // carries the tag of the level that it is written to
  always @(posedge clk) begin
    lane_delay <= rst ? '0 : {lane_delay[15:0], dec_valid};
  end

  assign wr_valid = lane_delay[16];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_word
    assign wr_data[lane] = tag(int'(u_stack.table_level[18]), lane);
  end

  // Reference stack: flags and initial backdrop of each open level
  int model_depth;
  bit model_isolated [LEVELS];
  bit model_knockout [LEVELS];
  int model_backdrop [LEVELS];
  logic [63:0] content [2][LEVELS];

  // Levels that the command in the pipeline reads and writes
  logic [1:0] command;
  int expect_prev;
  int expect_back;
  int expect_child;
  int expect_write;

  // Figures of what the run reached
  int depth_seen [LEVELS + 1];
  int backdrop_seen [LEVELS];
  int transparent_seen;
  int checked_reads;
  int checked_writes;
  int passed;
  int failed;

  function automatic int initial_backdrop(input int level, input bit isolated);
    int parent = level - 1;
    if (isolated)
      return NONE;
    if (parent > 0 && model_knockout[parent])
      return model_backdrop[parent];
    return parent;
  endfunction

  task automatic report(input string what);
    failed++;
    if (failed <= 20)
      $display("tb_stack_levels: depth %0d: %s", model_depth, what);
  endtask

  // Compare the read words of every item in the cycle after E2
  logic [1:0] e2_valid;
  logic [1:0][1:0] e2_op;

  always @(posedge clk) begin
    e2_valid <= rst ? '0 : dec_valid;
    e2_op <= dec_op;
  end

  task automatic check_word(input string name, input int lane, input logic [63:0] seen, input int level);
    logic [63:0] expected;
    expected = level == NONE ? 64'd0 : content[lane][level];
    if ($isunknown(expected))
      return;
    checked_reads++;
    if (seen !== expected)
      report($sformatf("lane %0d %s got %h, expected level %0d (%h)", lane, name, seen, level, expected));
  endtask

  always @(negedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (e2_valid[lane] === 1'b1) begin
        if (e2_op[lane] !== command)
          report($sformatf("lane %0d read an item of operation %0d in operation %0d", lane, e2_op[lane], command));
        check_word("backdrop", lane, rd_back[lane], expect_back);
        if (command != OP_PUSH) begin
          check_word("previous", lane, rd_prev[lane], expect_prev);
          check_word("child", lane, rd_child[lane], expect_child);
        end
      end
    end
  end

  // Compare the level of every write with the command's. The page clear's
  // last write is still in the write register as page_clear falls.
  logic clear_writing;

  always @(posedge clk) begin
    clear_writing <= page_clear;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_write_check
    always @(negedge clk) begin
      if (rst === 1'b0 && clear_writing === 1'b0 && u_stack.g_lane[lane].write_enable !== '0) begin
        checked_writes++;
        if (u_stack.g_lane[lane].write_enable !== LEVELS'(1) << expect_write)
          report($sformatf("lane %0d wrote levels %b, expected level %0d", lane,
                           u_stack.g_lane[lane].write_enable, expect_write));
      end
    end
  end

  // Compare depth and flags of the open levels
  task automatic check_state(input string step);
    if (depth !== 3'(model_depth))
      report($sformatf("%s: depth got %0d", step, depth));
    for (int level = 1; level < model_depth; level++) begin
      if (u_stack.level_isolated[level] !== model_isolated[level]
          || u_stack.level_knockout[level] !== model_knockout[level]
          || u_stack.level_has_backdrop[level] !== (model_backdrop[level] != NONE)
          || (model_backdrop[level] != NONE
              && u_stack.level_backdrop[level] !== LEVEL_BITS'(model_backdrop[level])))
        report($sformatf("%s: flags of level %0d got isolated %b knockout %b backdrop %0d (%b), expected %0d %0d %0d",
                         step, level, u_stack.level_isolated[level], u_stack.level_knockout[level],
                         u_stack.level_backdrop[level], u_stack.level_has_backdrop[level],
                         model_isolated[level], model_knockout[level], model_backdrop[level]));
    end
  endtask

  // Wait for the last write of a command to land
  task automatic drain();
    @(negedge clk);
    while (busy !== 1'b0) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic push(input bit isolated, input bit knockout);
    int level = model_depth;
    command = OP_PUSH;
    expect_back = initial_backdrop(level, isolated);
    expect_write = level;
    if (expect_back == NONE)
      transparent_seen++;
    else
      backdrop_seen[expect_back]++;

    @(negedge clk);
    op_start = 1'b1;
    op_pop = 1'b0;
    op_isolated = isolated;
    op_knockout = knockout;
    op_mode = 4'd0;
    @(negedge clk);
    op_start = 1'b0;
    drain();

    model_isolated[level] = isolated;
    model_knockout[level] = knockout;
    model_backdrop[level] = expect_back;
    model_depth++;
    depth_seen[model_depth]++;
    for (int lane = 0; lane < 2; lane++)
      content[lane][level] = tag(level, lane);
    check_state("push");
  endtask

  task automatic pop(input logic [3:0] mode);
    int child = model_depth - 1;
    int parent = child - 1;
    command = OP_POP;
    expect_child = child;
    expect_prev = parent;
    expect_write = parent;
    expect_back = parent > 0 && model_knockout[parent] ? model_backdrop[parent] : parent;

    @(negedge clk);
    op_start = 1'b1;
    op_pop = 1'b1;
    op_isolated = 1'b0;
    op_knockout = 1'b0;
    op_mode = mode;
    @(negedge clk);
    op_start = 1'b0;
    drain();

    model_depth--;
    depth_seen[model_depth]++;
    for (int lane = 0; lane < 2; lane++)
      content[lane][parent] = tag(parent, lane);
    check_state("pop");
  endtask

  // A span of a few pairs at the current level
  task automatic span(input int first, input int pairs);
    int level = model_depth - 1;
    command = OP_SPAN;
    expect_prev = level;
    expect_child = level;
    expect_write = level;
    expect_back = level > 0 && model_knockout[level] ? model_backdrop[level] : level;
    for (int pair = 0; pair < pairs; pair++) begin
      @(negedge clk);
      beat_valid = 2'b11;
      beat_address = 7'(first + pair);
    end
    @(negedge clk);
    beat_valid = 2'b00;
    drain();
  endtask

  int seed = 1;

  initial begin
    int choice;

    void'($value$plusargs("seed=%d", seed));
    $display("tb_stack_levels: %0d levels, seed %0d", LEVELS, seed);
    for (int lane = 0; lane < 2; lane++) begin
      content[lane][0] = 64'd0;
      for (int level = 1; level < LEVELS; level++)
        content[lane][level] = 'x;
    end

    // Reset and page clear
    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (page_clear !== 1'b0) begin
      @(negedge clk);
    end
    model_depth = 1;
    check_state("reset");

    // Fill every level with its tag, to the top and back
    while (model_depth < LEVELS)
      push(1'b0, 1'b0);
    while (model_depth > 1)
      pop(4'd0);
    $display("tb_stack_levels: every level filled, %0d reads and %0d writes checked", checked_reads, checked_writes);

    // Knockout chains whose initial backdrop is each level in turn
    for (int base = 0; base < LEVELS - 1; base++) begin
      while (model_depth <= base)
        push(1'b0, 1'b0);
      while (model_depth < LEVELS) begin
        push(1'b0, 1'b1);
        span(model_depth * 9, 4);
      end
      while (model_depth > 1) begin
        pop(4'(model_depth));
        span(model_depth * 11, 3);
      end
      $display("tb_stack_levels: knockout chain over level %0d done", base);
    end

    // Isolated knockout groups, whose children start transparent
    for (int level = 1; level < LEVELS - 1; level++) begin
      while (model_depth < level)
        push(1'b0, 1'b0);
      push(1'b1, 1'b1);
      push(1'b0, 1'b0);
      span(level * 5, 2);
      while (model_depth > 1)
        pop(4'd1);
    end
    $display("tb_stack_levels: isolated knockout groups done");

    // Random walk over every depth, with nonseparable pops among them
    for (int step = 0; step < 12 * LEVELS; step++) begin
      choice = $urandom(seed + step) % 8;
      if (model_depth == 1 || (model_depth < LEVELS && choice < 4))
        push(1'($urandom % 2), 1'($urandom % 2));
      else
        pop(4'($urandom % 16));
      if (choice == 7)
        span($urandom % 120, 1 + $urandom % 8);
    end
    while (model_depth > 1)
      pop(4'd0);
    $display("tb_stack_levels: random walk done");

    // Every depth and every level as an initial backdrop must have been reached
    for (int level = 1; level <= LEVELS; level++) begin
      if (depth_seen[level] == 0)
        report($sformatf("depth %0d never reached", level));
    end
    for (int level = 0; level < LEVELS - 1; level++) begin
      if (backdrop_seen[level] == 0)
        report($sformatf("no push took its initial backdrop from level %0d", level));
    end
    if (transparent_seen == 0)
      report("no push started transparent");

    $display("tb_stack_levels: %0d reads and %0d writes checked", checked_reads, checked_writes);
    for (int level = 0; level < LEVELS - 1; level++)
      $display("tb_stack_levels: pushes with the initial backdrop at level %0d: %0d", level, backdrop_seen[level]);
    $display("tb_stack_levels: transparent pushes: %0d", transparent_seen);
    if (failed != 0) begin
      $error("tb_stack_levels: FAIL, %0d mismatches", failed);
    end
    else begin
      $display("tb_stack_levels: PASS");
    end
    $finish;
  end

endmodule
