// Grebe span front end

module grebe_front #(
  parameter int LEVELS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // west stream
  input  logic [127:0]         s_axis_tdata,
  input  logic                 s_axis_tvalid,
  input  logic                 s_axis_tlast,
  output logic                 s_axis_tready,

  // stack state and in-flight writes
  input  logic [2:0]           depth,
  input  logic [18:0][1:0]     inflight_valid,
  input  logic [18:0][6:0]     inflight_address,
  input  logic                 stack_closed,
  input  logic                 page_clear,
  input  logic                 flatten_busy,
  input  logic                 pause,

  // pixel beat in E0
  output logic [1:0]           beat_valid,
  output logic [6:0]           beat_address,
  output logic [1:0][47:0]     beat_pixel,
  output logic [3:0]           span_mode,
  output logic [7:0]           span_opacity,

  // level operation and flatten headers in E0
  output logic                 op_start,
  output logic                 op_pop,
  output logic                 op_isolated,
  output logic                 op_knockout,
  output logic [3:0]           op_mode,
  output logic [7:0]           op_opacity,
  output logic                 flatten_start,

  // counter events
  output logic                 count_span,
  output logic [1:0]           count_pixels,
  output logic                 count_error,
  output logic                 count_hazard_hold,
  output logic                 input_busy
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_PIXELS = 2'd1;
  localparam logic [1:0] DROP_TO_LAST = 2'd2;
  localparam logic [1:0] DROP_TO_MARKER = 2'd3;

  localparam logic [1:0] OPCODE_SPAN = 2'd0;
  localparam logic [1:0] OPCODE_PUSH = 2'd1;
  localparam logic [1:0] OPCODE_POP = 2'd2;
  localparam logic [1:0] OPCODE_FLATTEN = 2'd3;

  // Hazard window for a beat decided now: the pair that a push or pop issues
  // at the coming edge (entry 0) and writes in stages E1 to E16 land at or
  // after the beat's read edge
  localparam int HAZARD_STAGES = 16;

  logic ready_next;
  logic count_hold_now;
  logic [1:0] ready_lane;
  logic took;
  logic hold;
  logic hold_delayed;

  logic [127:0] e0_data;
  logic e0_tvalid;
  logic e0_last;
  logic e0_valid;

  logic [1:0] state;
  logic [1:0] state_next;
  logic span_nonseparable;
  logic span_x_odd;
  logic span_end_even;
  logic [6:0] pair;
  logic [6:0] pair_plus_one;
  logic [6:0] pair_plus_two;
  logic [7:0] remaining;
  logic one_left;
  logic two_left;
  logic three_left;
  logic first_pair;

  // Register the ready decision. Its copies drive the E0 gates of the two
  // lane halves, so that a hold reaches them in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      s_axis_tready <= 1'b0;
      ready_lane <= '0;
      took <= 1'b0;
      hold <= 1'b0;
      hold_delayed <= 1'b0;
    end
    else begin
      s_axis_tready <= ready_next;
      ready_lane <= {2{ready_next}};
      took <= s_axis_tready;
      hold <= count_hold_now;
      hold_delayed <= hold;
    end
  end

  // E0 input register, one gate a lane half
  for (genvar lane = 0; lane < 2; lane++) begin : g_e0
    logic e0_clock;
    logic [63:0] half;

    grebe_clock_gate u_gate (
      .clk         (clk),
      .enable      (ready_lane[lane] | rst),
      .test_enable (scan_en),
      .gated_clk   (e0_clock)
    );

    always_ff @(posedge e0_clock)
      half <= s_axis_tdata[64*lane +: 64];

    assign e0_data[64*lane +: 64] = half;
  end

  logic e0_control_clock;

  grebe_clock_gate u_e0_control_gate (
    .clk         (clk),
    .enable      (s_axis_tready | rst),
    .test_enable (scan_en),
    .gated_clk   (e0_control_clock)
  );

  always_ff @(posedge e0_control_clock) begin
    e0_tvalid <= s_axis_tvalid;
    e0_last <= s_axis_tlast;
  end

  assign e0_valid = e0_tvalid & took;
  assign input_busy = e0_valid;

  // Header fields
  logic marker;
  logic [1:0] opcode;
  logic [7:0] header_x;
  logic [8:0] header_length;
  logic [3:0] header_mode;
  logic [7:0] header_opacity;
  logic [9:0] header_end;
  logic [7:0] header_last_pair;

  assign marker = e0_data[63];
  assign opcode = e0_data[1:0];
  assign header_x = e0_data[15:8];
  assign header_length = e0_data[24:16];
  assign header_mode = e0_data[35:32];
  assign header_opacity = e0_data[47:40];
  assign header_end = {2'b00, header_x} + {1'b0, header_length};
  assign header_last_pair = 8'((header_end - 10'd1) >> 1);

  // Classify the beat in E0
  logic header_beat;
  logic pixel_beat;
  logic span_header;
  logic span_legal;
  logic last_pair;

  assign header_beat = e0_valid & marker
                       & (state == EXPECT_HEADER | state == DROP_TO_MARKER);
  assign pixel_beat = e0_valid & (state == EXPECT_PIXELS);
  assign span_header = header_beat & (opcode == OPCODE_SPAN);
  assign span_legal = header_length != 9'd0 & header_end <= 10'd256;
  assign last_pair = one_left;

  assign op_start = header_beat
                    & ((opcode == OPCODE_PUSH & depth != 3'(LEVELS))
                       | (opcode == OPCODE_POP & depth != 3'd1));
  assign flatten_start = header_beat & (opcode == OPCODE_FLATTEN) & (depth == 3'd1);
  assign op_pop = opcode == OPCODE_POP;
  assign op_isolated = e0_data[48];
  assign op_knockout = e0_data[49];
  assign op_mode = header_mode;
  assign op_opacity = header_opacity;

  // Next input state and protocol errors
  always_comb begin
    state_next = state;
    count_error = 1'b0;
    if (e0_valid) begin
      case (state)
        EXPECT_PIXELS: begin
          if (last_pair) begin
            state_next = e0_last ? EXPECT_HEADER : DROP_TO_LAST;
            count_error = ~e0_last;
          end
          else if (e0_last) begin
            state_next = EXPECT_HEADER;
            count_error = 1'b1;
          end
        end
        DROP_TO_LAST: begin
          if (e0_last)
            state_next = EXPECT_HEADER;
        end
        default: begin
          if (!marker) begin
            state_next = DROP_TO_MARKER;
            count_error = state == EXPECT_HEADER;
          end
          else if (opcode == OPCODE_SPAN && span_legal && !e0_last) begin
            state_next = EXPECT_PIXELS;
          end
          else if (opcode == OPCODE_SPAN) begin
            state_next = e0_last ? EXPECT_HEADER : DROP_TO_LAST;
            count_error = 1'b1;
          end
          else begin
            state_next = e0_last ? EXPECT_HEADER : DROP_TO_LAST;
            count_error = ~e0_last | ~(op_start | flatten_start);
          end
        end
      endcase
    end
  end

  assign count_span = span_header & span_legal;

  // Span registers
  logic span_clock;

  grebe_clock_gate u_span_gate (
    .clk         (clk),
    .enable      (e0_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (span_clock)
  );

  logic [7:0] header_pairs;
  assign header_pairs = header_last_pair - {1'b0, header_x[7:1]} + 8'd1;

  always_ff @(posedge span_clock) begin
    if (rst) begin
      state <= DROP_TO_MARKER;
      span_mode <= '0;
      span_opacity <= '0;
      span_nonseparable <= 1'b0;
      span_x_odd <= 1'b0;
      span_end_even <= 1'b0;
      pair <= '0;
      pair_plus_one <= '0;
      pair_plus_two <= '0;
      remaining <= '0;
      one_left <= 1'b0;
      two_left <= 1'b0;
      three_left <= 1'b0;
      first_pair <= 1'b0;
    end
    else begin
      state <= state_next;

      // Load the pair counter from a span header
      if (span_header) begin
        span_mode <= header_mode;
        span_opacity <= header_opacity;
        span_nonseparable <= header_mode[3] & header_mode[2];
        span_x_odd <= header_x[0];
        span_end_even <= header_end[0];
        pair <= header_x[7:1];
        pair_plus_one <= header_x[7:1] + 7'd1;
        pair_plus_two <= header_x[7:1] + 7'd2;
        remaining <= header_pairs;
        one_left <= header_pairs == 8'd1;
        two_left <= header_pairs == 8'd2;
        three_left <= header_pairs == 8'd3;
        first_pair <= 1'b1;
      end

      // Step it on every pixel beat
      else if (pixel_beat) begin
        pair <= pair_plus_one;
        pair_plus_one <= pair_plus_two;
        pair_plus_two <= pair_plus_two + 7'd1;
        remaining <= remaining - 8'd1;
        one_left <= two_left;
        two_left <= three_left;
        three_left <= remaining == 8'd4;
        first_pair <= 1'b0;
      end
    end
  end

  // Lane split of the pixel beat
  assign beat_valid[0] = pixel_beat & ~(first_pair & span_x_odd);
  assign beat_valid[1] = pixel_beat & ~(last_pair & span_end_even);
  assign beat_address = pair;
  assign beat_pixel[0] = e0_data[47:0];
  assign beat_pixel[1] = e0_data[111:64];
  assign count_pixels = {1'b0, beat_valid[0]} + {1'b0, beat_valid[1]};

  // Candidates for the pair that the beat after the coming edge carries:
  // the counter's pair or one of the two after it, because neither the beat
  // in E0 nor an acceptance at the coming edge is counted yet, or the first
  // pair of a span header in E0. Each is matched against the writes in
  // flight before the choice, which keeps the select off the compare.
  localparam int CANDIDATES = 4;
  localparam int FROM_HEADER = 3;

  logic [CANDIDATES-1:0][6:0] candidate_address;
  logic [CANDIDATES-1:0] candidate_exists;
  logic [CANDIDATES-1:0][1:0] candidate_lanes;

  assign candidate_address[0] = pair;
  assign candidate_exists[0] = 1'b1;
  assign candidate_lanes[0] = {~(one_left & span_end_even), ~(first_pair & span_x_odd)};

  assign candidate_address[1] = pair_plus_one;
  assign candidate_exists[1] = ~one_left;
  assign candidate_lanes[1] = {~(two_left & span_end_even), 1'b1};

  assign candidate_address[2] = pair_plus_two;
  assign candidate_exists[2] = ~one_left & ~two_left;
  assign candidate_lanes[2] = {~(three_left & span_end_even), 1'b1};

  assign candidate_address[FROM_HEADER] = header_x[7:1];
  assign candidate_exists[FROM_HEADER] = 1'b1;
  assign candidate_lanes[FROM_HEADER] = {header_x[0] | (|header_length[8:1]), ~header_x[0]};

  // Match every candidate against the writes still in flight. All of them
  // are to the current level, because spans write it and a push or pop
  // leaves it as the level that it wrote, so the address alone decides.
  logic [CANDIDATES-1:0] candidate_ok;

  always_comb begin
    for (int candidate = 0; candidate < CANDIDATES; candidate++) begin
      logic [1:0] hazard_lane;
      hazard_lane = '0;
      for (int stage = 0; stage <= HAZARD_STAGES; stage++) begin
        for (int lane = 0; lane < 2; lane++) begin
          if (inflight_valid[stage][lane] && inflight_address[stage] == candidate_address[candidate])
            hazard_lane[lane] = 1'b1;
        end
      end
      candidate_ok[candidate] = ~candidate_exists[candidate]
                                | ~(|(hazard_lane & candidate_lanes[candidate]));
    end
  end

  // Choose the candidate
  logic [1:0] step;
  logic pixel_ok;

  assign step = {1'b0, pixel_beat} + {1'b0, s_axis_tready};
  assign pixel_ok = state != EXPECT_PIXELS ? candidate_ok[FROM_HEADER] : candidate_ok[step];

  logic open;
  logic pixels_next;
  logic header_next;

  assign open = ~pause & ~stack_closed & ~flatten_busy & ~page_clear & ~op_start & ~flatten_start;

  // Next beat type, leaving out span headers, whose length check is slow
  assign pixels_next = state == EXPECT_PIXELS & ~(e0_valid & (last_pair | e0_last));
  assign header_next = (state == EXPECT_PIXELS | state == DROP_TO_LAST) & e0_valid & e0_last
                       | (state == EXPECT_HEADER | state == DROP_TO_MARKER) & ~(e0_valid & marker & ~e0_last);

  // Decide s_axis_tready for the cycle after next. A cycle in which a
  // header can arrive is followed by a closed one, so that the first pair
  // of a span is checked from the registered header. The ready register is
  // low while a span header sits in E0, and the length check joins last.
  always_comb begin
    if (span_header)
      ready_next = open & (pixel_ok | ~span_legal | e0_last);
    else if (pixels_next)
      ready_next = open & pixel_ok & ~(span_nonseparable & s_axis_tready);
    else if (header_next)
      ready_next = open & ~s_axis_tready;
    else
      ready_next = open;
  end

  assign count_hold_now = open & ~pixel_ok
                          & (span_header ? span_legal & ~e0_last
                                         : pixels_next & ~(span_nonseparable & s_axis_tready));

  // Count held cycles in which a beat was offered
  logic stall_clock;
  logic stall_offered;

  grebe_clock_gate u_stall_gate (
    .clk         (clk),
    .enable      (hold | rst),
    .test_enable (scan_en),
    .gated_clk   (stall_clock)
  );

  always_ff @(posedge stall_clock)
    stall_offered <= s_axis_tvalid;

  assign count_hazard_hold = hold_delayed & stall_offered;

endmodule
