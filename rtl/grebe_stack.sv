// Grebe group-stack controller

module grebe_stack #(
  parameter int LEVELS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // pixel beat in E0
  input  logic [1:0]           beat_valid,
  input  logic [6:0]           beat_address,
  input  logic [1:0][47:0]     beat_pixel,
  input  logic [3:0]           span_mode,
  input  logic [7:0]           span_opacity,

  // level operation header in E0
  input  logic                 op_start,
  input  logic                 op_pop,
  input  logic                 op_isolated,
  input  logic                 op_knockout,
  input  logic [3:0]           op_mode,
  input  logic [7:0]           op_opacity,

  // state for the front end
  output logic [2:0]           depth,
  output logic [18:0][1:0]     inflight_valid,
  output logic [18:0][6:0]     inflight_address,
  output logic                 stack_closed,
  output logic                 page_clear,
  output logic                 busy,

  // E1 decode register of each lane
  output logic [1:0]           dec_valid,
  output logic [1:0][1:0]      dec_op,
  output logic [1:0][3:0]      dec_mode,
  output logic [1:0][7:0]      dec_opacity,
  output logic [1:0]           dec_knockout,
  output logic [1:0]           dec_isolated,
  output logic [1:0][47:0]     dec_pixel,

  // read data in the cycle after E2
  output logic [1:0][63:0]     rd_prev,
  output logic [1:0][63:0]     rd_back,
  output logic [1:0][63:0]     rd_child,

  // E18 write words
  input  logic [1:0]           wr_valid,
  input  logic [1:0][63:0]     wr_data,

  // flatten access to level 0
  input  logic                 flatten_read,
  input  logic [6:0]           flatten_address,
  input  logic                 flatten_clear,
  output logic [1:0][63:0]     page_data,
  output logic                 quiet
);

  localparam int LAST_STAGE = 19;
  localparam int LEVEL_BITS = $clog2(LEVELS);
  localparam int SLOTS = 2 ** LEVEL_BITS;
  localparam logic [LEVELS-1:0] LEVEL_0 = 1;

  localparam logic [1:0] OP_SPAN = 2'd0;
  localparam logic [1:0] OP_PUSH = 2'd1;
  localparam logic [1:0] OP_POP = 2'd2;

  // Level flags. Level 0 is the page and keeps its reset values.
  logic [LEVELS-1:0] level_isolated;
  logic [LEVELS-1:0] level_knockout;
  logic [LEVELS-1:0][LEVEL_BITS-1:0] level_backdrop;
  logic [LEVELS-1:0] level_has_backdrop;
  logic [LEVELS-1:0] span_read_levels;

  logic [LEVEL_BITS-1:0] current;
  logic [LEVEL_BITS-1:0] parent;
  logic current_knockout;
  logic current_isolated;
  logic [LEVEL_BITS-1:0] current_backdrop;
  logic current_has_backdrop;
  logic parent_knockout;
  logic [LEVEL_BITS-1:0] parent_backdrop;
  logic parent_has_backdrop;

  // A level index of three bits can name levels 6 and 7, which a six-level
  // stack lacks, and the page's parent index wraps to 7. Read the flags through
  // copies padded with zeros to eight entries, so that such an index gives 0
  // in simulation and netlist alike, rather than x.
  logic [SLOTS-1:0] isolated_slots;
  logic [SLOTS-1:0] knockout_slots;
  logic [SLOTS-1:0][LEVEL_BITS-1:0] backdrop_slots;
  logic [SLOTS-1:0] has_backdrop_slots;

  assign isolated_slots = SLOTS'(level_isolated);
  assign knockout_slots = SLOTS'(level_knockout);
  assign backdrop_slots = (SLOTS * LEVEL_BITS)'(level_backdrop);
  assign has_backdrop_slots = SLOTS'(level_has_backdrop);

  assign current = LEVEL_BITS'(depth - 3'd1);
  assign parent = current - 1'b1;
  assign current_knockout = knockout_slots[current];
  assign current_isolated = isolated_slots[current];
  assign current_backdrop = backdrop_slots[current];
  assign current_has_backdrop = has_backdrop_slots[current];
  assign parent_knockout = knockout_slots[parent];
  assign parent_backdrop = backdrop_slots[parent];
  assign parent_has_backdrop = has_backdrop_slots[parent];

  // Levels and selects of a new push or pop
  logic push_has_backdrop;
  logic [LEVEL_BITS-1:0] push_backdrop;
  logic [LEVELS-1:0] start_read_levels;
  logic [LEVEL_BITS-1:0] start_write_level;
  logic [LEVEL_BITS-1:0] start_back;
  logic start_back_zero;
  logic start_knockout;
  logic start_isolated;

  assign push_has_backdrop = ~op_isolated & (~current_knockout | current_has_backdrop);
  assign push_backdrop = current_knockout ? current_backdrop : current;

  always_comb begin
    if (op_pop) begin
      start_read_levels = (LEVEL_0 << current) | (LEVEL_0 << parent)
                          | ((parent_knockout & parent_has_backdrop) ? LEVEL_0 << parent_backdrop : '0);
      start_write_level = parent;
      start_back = parent_knockout ? parent_backdrop : parent;
      start_back_zero = parent_knockout & ~parent_has_backdrop;
      start_knockout = parent_knockout;
      start_isolated = current_isolated;
    end
    else begin
      start_read_levels = push_has_backdrop ? LEVEL_0 << push_backdrop : '0;
      start_write_level = LEVEL_BITS'(depth);
      start_back = push_backdrop;
      start_back_zero = ~push_has_backdrop;
      start_knockout = op_knockout;
      start_isolated = op_isolated;
    end
  end

  // Stack depth and level flags
  logic state_clock;
  logic state_changed;

  grebe_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (op_start | rst),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (rst) begin
      depth <= 3'd1;
      level_isolated <= '0;
      level_knockout <= '0;
      level_backdrop <= '0;
      level_has_backdrop <= '0;
    end
    else if (op_pop) begin
      depth <= depth - 3'd1;
    end
    else begin
      depth <= depth + 3'd1;
      level_isolated[LEVEL_BITS'(depth)] <= op_isolated;
      level_knockout[LEVEL_BITS'(depth)] <= op_knockout;
      level_backdrop[LEVEL_BITS'(depth)] <= push_backdrop;
      level_has_backdrop[LEVEL_BITS'(depth)] <= push_has_backdrop;
    end
  end

  // Levels that a span reads, settled the cycle after each change
  logic levels_clock;

  always_ff @(posedge clk) begin
    if (rst)
      state_changed <= 1'b0;
    else
      state_changed <= op_start;
  end

  grebe_clock_gate u_levels_gate (
    .clk         (clk),
    .enable      (state_changed | rst),
    .test_enable (scan_en),
    .gated_clk   (levels_clock)
  );

  always_ff @(posedge levels_clock) begin
    if (rst)
      span_read_levels <= LEVEL_0;
    else
      span_read_levels <= (LEVEL_0 << current)
                          | ((current_knockout & current_has_backdrop) ? LEVEL_0 << current_backdrop : '0);
  end

  // In-flight table, filled below
  logic [LAST_STAGE:1][1:0] table_valid;
  logic [LAST_STAGE-1:1][LEVEL_BITS-1:0] table_level;
  logic [LAST_STAGE-1:1][6:0] table_address;

  // Push and pop sequencer
  logic op_active;
  logic [6:0] op_address;
  logic op_phase;
  logic op_is_pop;
  logic op_nonseparable;
  logic [LEVELS-1:0] op_read_levels;
  logic [LEVEL_BITS-1:0] op_write_level;
  logic [LEVEL_BITS-1:0] op_prev;
  logic [LEVEL_BITS-1:0] op_back;
  logic op_back_zero;
  logic [LEVEL_BITS-1:0] op_child;
  logic [3:0] op_blend_mode;
  logic [7:0] op_blend_opacity;
  logic op_knockout_flag;
  logic op_isolated_flag;
  logic op_hazard;
  logic op_issue;
  logic sequencer_clock;
  logic [SLOTS-1:0] op_read_slots;

  assign op_read_slots = SLOTS'(op_read_levels);

  always_comb begin
    op_hazard = 1'b0;
    for (int stage = 1; stage <= 18; stage++) begin
      if ((|table_valid[stage])
          && table_address[stage] == op_address
          && op_read_slots[table_level[stage]])
        op_hazard = 1'b1;
    end
  end

  assign op_issue = op_active & op_phase & ~op_hazard;

  grebe_clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (op_start | op_active | rst),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clock)
  );

  always_ff @(posedge sequencer_clock) begin
    if (rst) begin
      op_active <= 1'b0;
      op_address <= '0;
      op_phase <= 1'b0;
      op_is_pop <= 1'b0;
      op_nonseparable <= 1'b0;
      op_read_levels <= '0;
      op_write_level <= '0;
      op_prev <= '0;
      op_back <= '0;
      op_back_zero <= 1'b0;
      op_child <= '0;
      op_blend_mode <= '0;
      op_blend_opacity <= '0;
      op_knockout_flag <= 1'b0;
      op_isolated_flag <= 1'b0;
    end

    // Load a new operation, possibly at the edge where the one before issues its last pair
    else if (op_start) begin
      op_active <= 1'b1;
      op_address <= '0;
      op_phase <= 1'b1;
      op_is_pop <= op_pop;
      op_nonseparable <= op_pop & op_mode[3] & op_mode[2];
      op_read_levels <= start_read_levels;
      op_write_level <= start_write_level;
      op_prev <= parent;
      op_back <= start_back;
      op_back_zero <= start_back_zero;
      op_child <= current;
      op_blend_mode <= op_mode;
      op_blend_opacity <= op_opacity;
      op_knockout_flag <= start_knockout;
      op_isolated_flag <= start_isolated;
    end

    // Step one address pair, every other cycle in a nonseparable pop
    else if (op_issue) begin
      op_address <= op_address + 7'd1;
      op_phase <= ~op_nonseparable;
      if (op_address == 7'd127)
        op_active <= 1'b0;
    end
    else begin
      op_phase <= 1'b1;
    end
  end

  // Open the input so that the next header can arrive one cycle before the
  // last address pair issues, because addresses past the hazard window never
  // wait. After a nonseparable pop it arrives one cycle later, so that the
  // next pop's first pixel meets no pixel of this one in the shared unit.
  logic op_reopen;

  assign op_reopen = op_nonseparable ? op_address == 7'd127 : op_address >= 7'd125;
  assign stack_closed = op_active & ~op_reopen;

  // E1 decode register, shared part
  logic [1:0] item_valid;
  logic [6:0] e1_address;
  logic [LEVEL_BITS-1:0] e1_write_level;
  logic [LEVEL_BITS-1:0] e1_prev;
  logic [LEVEL_BITS-1:0] e1_back;
  logic e1_back_zero;
  logic [LEVEL_BITS-1:0] e1_child;
  logic e1_clock;

  assign item_valid = (|beat_valid) ? beat_valid : {2{op_issue}};

  grebe_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      ((|item_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (e1_clock)
  );

  always_ff @(posedge e1_clock) begin
    if (|beat_valid) begin
      e1_address <= beat_address;
      e1_write_level <= current;
      e1_prev <= current;
      e1_back <= current_knockout ? current_backdrop : current;
      e1_back_zero <= current_knockout & ~current_has_backdrop;
      e1_child <= current;
    end
    else begin
      e1_address <= op_address;
      e1_write_level <= op_write_level;
      e1_prev <= op_prev;
      e1_back <= op_back;
      e1_back_zero <= op_back_zero;
      e1_child <= op_child;
    end
  end

  // Stack macros, read issue and write register of each lane
  logic [6:0] page_clear_address;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic decode_clock;
    logic [LEVELS-1:0] read_enable;
    logic [6:0] read_address;
    logic [LEVELS-1:0][63:0] read_data;
    logic [SLOTS-1:0][63:0] read_slots;

    // E1 decode register of the lane
    logic valid;
    logic [1:0] operation;
    logic [3:0] mode;
    logic [7:0] opacity;
    logic knockout;
    logic isolated;
    logic [47:0] pixel;

    grebe_clock_gate u_decode_gate (
      .clk         (clk),
      .enable      (item_valid[lane] | valid | rst),
      .test_enable (scan_en),
      .gated_clk   (decode_clock)
    );

    always_ff @(posedge decode_clock) begin
      if (rst) begin
        valid <= 1'b0;
        read_enable <= '0;
      end
      else begin
        valid <= item_valid[lane];
        if (beat_valid[lane]) begin
          operation <= OP_SPAN;
          mode <= span_mode;
          opacity <= span_opacity;
          knockout <= current_knockout;
          isolated <= current_isolated;
          pixel <= beat_pixel[lane];
          read_enable <= span_read_levels;
          read_address <= beat_address;
        end
        else if (item_valid[lane]) begin
          operation <= op_is_pop ? OP_POP : OP_PUSH;
          mode <= op_blend_mode;
          opacity <= op_blend_opacity;
          knockout <= op_knockout_flag;
          isolated <= op_isolated_flag;
          pixel <= '0;
          read_enable <= op_read_levels;
          read_address <= op_address;
        end
        else begin
          read_enable <= '0;
        end
      end
    end

    assign dec_valid[lane] = valid;
    assign dec_op[lane] = operation;
    assign dec_mode[lane] = mode;
    assign dec_opacity[lane] = opacity;
    assign dec_knockout[lane] = knockout;
    assign dec_isolated[lane] = isolated;
    assign dec_pixel[lane] = pixel;

    // Level selects for the read data, registered at E2. Their decode settles
    // well before the macros' data, which arrives 218 ps after E2.
    logic select_clock;
    logic [LEVEL_BITS-1:0] select_prev;
    logic [LEVEL_BITS-1:0] select_back;
    logic select_back_zero;
    logic [LEVEL_BITS-1:0] select_child;

    grebe_clock_gate u_select_gate (
      .clk         (clk),
      .enable      (valid | rst),
      .test_enable (scan_en),
      .gated_clk   (select_clock)
    );

    always_ff @(posedge select_clock) begin
      if (rst) begin
        select_prev <= '0;
        select_back <= '0;
        select_back_zero <= 1'b1;
        select_child <= '0;
      end
      else begin
        select_prev <= e1_prev;
        select_back <= e1_back;
        select_back_zero <= e1_back_zero;
        select_child <= e1_child;
      end
    end

    assign read_slots = (SLOTS * 64)'(read_data);
    assign rd_prev[lane] = read_slots[select_prev];
    assign rd_back[lane] = select_back_zero ? 64'd0 : read_slots[select_back];
    assign rd_child[lane] = read_slots[select_child];
    assign page_data[lane] = read_data[0];

    // E19 write register: lane word, flatten clear or page clear
    logic write_clock;
    logic [LEVELS-1:0] write_enable;
    logic [6:0] write_address;
    logic [63:0] write_data;

    grebe_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (wr_valid[lane] | flatten_clear | page_clear | (|write_enable) | rst),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      if (rst) begin
        write_enable <= '0;
      end
      else if (wr_valid[lane]) begin
        write_enable <= LEVEL_0 << table_level[18];
        write_address <= table_address[18];
        write_data <= wr_data[lane];
      end
      else if (flatten_clear) begin
        write_enable <= LEVEL_0;
        write_address <= flatten_address;
        write_data <= '0;
      end
      else if (page_clear) begin
        write_enable <= LEVEL_0;
        write_address <= page_clear_address;
        write_data <= '0;
      end
      else begin
        write_enable <= '0;
      end
    end

    // Each accepted source pixel is written exactly 20 cycles after
    // acceptance. A reset cuts the writes of the beats before it, and the
    // page clear after it outlasts the window, so both turn the check off.
    a_write_latency: assert property (@(posedge clk)
      disable iff (rst !== 1'b0 || scan_en !== 1'b0 || page_clear !== 1'b0)
      $past(beat_valid[lane], 19) |->
        write_enable == $past(LEVEL_0 << current, 19) && write_address == $past(beat_address, 19));

    a_lane_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
      wr_valid[lane] == table_valid[18][lane]);

    // Level macros of the lane
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      logic macro_read;
      logic [6:0] macro_address;

      if (level == 0) begin : g_page
        assign macro_read = read_enable[0] | flatten_read;
        assign macro_address = flatten_read ? flatten_address : read_address;
      end
      else begin : g_group
        assign macro_read = read_enable[level];
        assign macro_address = read_address;
      end

      grebe_sram u_sram (
        .clk           (clk),
        .read_enable   (macro_read),
        .read_address  (macro_address),
        .read_data     (read_data[level]),
        .write_enable  (write_enable[level]),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  end

  // Page clear after a core reset
  logic page_clock;

  grebe_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (page_clear | rst),
    .test_enable (scan_en),
    .gated_clk   (page_clock)
  );

  always_ff @(posedge page_clock) begin
    if (rst) begin
      page_clear <= 1'b1;
      page_clear_address <= '0;
    end
    else begin
      page_clear_address <= page_clear_address + 7'd1;
      if (page_clear_address == 7'd127)
        page_clear <= 1'b0;
    end
  end

  // In-flight table: E1 register, then one stage a cycle up to the write register
  assign table_valid[1] = dec_valid;
  assign table_level[1] = e1_write_level;
  assign table_address[1] = e1_address;

  for (genvar stage = 2; stage <= LAST_STAGE; stage++) begin : g_stage
    logic stage_clock;
    logic [1:0] valid;

    grebe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((|table_valid[stage - 1]) | (|valid) | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (rst)
        valid <= '0;
      else
        valid <= table_valid[stage - 1];
    end

    assign table_valid[stage] = valid;

    // The write register's stage needs no level or address
    if (stage < LAST_STAGE) begin : g_target
      logic [LEVEL_BITS-1:0] level;
      logic [6:0] address;

      always_ff @(posedge stage_clock) begin
        level <= table_level[stage - 1];
        address <= table_address[stage - 1];
      end

      assign table_level[stage] = level;
      assign table_address[stage] = address;
    end
  end

  // A header taken before the last pair of a push or pop issues must also
  // see that pair, so the sequencer's next pair stands in front of the table
  assign inflight_valid = {table_valid[18:1], {2{op_active}}};
  assign inflight_address = {table_address[18:1], op_address};

  always_comb begin
    quiet = 1'b1;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      if (|table_valid[stage])
        quiet = 1'b0;
    end
  end

  assign busy = op_active | ~quiet;

  // The front end matches source beats by address alone, which needs every
  // write in flight during a span to be to the current level
  for (genvar stage = 1; stage < LAST_STAGE; stage++) begin : g_level_check
    a_current_level: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
      (|beat_valid) && (|table_valid[stage]) |-> table_level[stage] == current);
  end

  a_op_handover: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
    op_start |-> !op_active || (op_issue && op_address == 7'd127));

endmodule
