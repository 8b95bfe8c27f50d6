// Grebe pixel lane

module grebe_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // E1 decode
  input  logic        dec_valid,
  input  logic [1:0]  dec_op,
  input  logic [3:0]  dec_mode,
  input  logic [7:0]  dec_opacity,
  input  logic        dec_knockout,
  input  logic        dec_isolated,
  input  logic [47:0] dec_pixel,

  // stack read data, the cycle after E2
  input  logic [63:0] rd_prev,
  input  logic [63:0] rd_back,
  input  logic [63:0] rd_child,

  // shared nonseparable unit
  output logic        ns_valid,
  output logic [1:0]  ns_mode,
  output logic [23:0] ns_backdrop,
  output logic [23:0] ns_source,
  input  logic [23:0] ns_result,

  // E18 write word
  output logic        wr_valid,
  output logic [63:0] wr_data
);

  localparam logic [1:0] SPAN = 2'd0;
  localparam logic [1:0] PUSH = 2'd1;
  localparam logic [1:0] POP = 2'd2;

  localparam logic [3:0] NORMAL = 4'd0;
  localparam logic [3:0] MULTIPLY = 4'd1;
  localparam logic [3:0] SCREEN = 4'd2;
  localparam logic [3:0] OVERLAY = 4'd3;
  localparam logic [3:0] DARKEN = 4'd4;
  localparam logic [3:0] LIGHTEN = 4'd5;
  localparam logic [3:0] COLOR_DODGE = 4'd6;
  localparam logic [3:0] COLOR_BURN = 4'd7;
  localparam logic [3:0] HARD_LIGHT = 4'd8;
  localparam logic [3:0] SOFT_LIGHT = 4'd9;
  localparam logic [3:0] DIFFERENCE = 4'd10;
  localparam logic [3:0] EXCLUSION = 4'd11;
  localparam logic [3:0] HUE = 4'd12;
  localparam logic [3:0] SATURATION = 4'd13;
  localparam logic [3:0] COLOR = 4'd14;

  function automatic logic nonseparable(input logic [1:0] op, input logic [3:0] mode);
    return op != PUSH && mode[3:2] == 2'b11;
  endfunction

  function automatic logic uses_product(input logic [1:0] op, input logic [3:0] mode);
    if (op == PUSH) begin
      return 1'b0;
    end
    case (mode)
      MULTIPLY, SCREEN, OVERLAY, COLOR_DODGE, COLOR_BURN, HARD_LIGHT, SOFT_LIGHT, EXCLUSION: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  // Shift the stage valid bits
  logic [18:2] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[17:2], dec_valid};
    end
  end

  assign wr_valid = valid[18];

  // Gate each stage on its input valid
  logic [18:2] stage_enable;
  logic [18:2] clk_stage;

  assign stage_enable = {valid[17:2], dec_valid};

  for (genvar k = 2; k <= 18; k++) begin : g_stage
    grebe_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[k] | rst),
      .test_enable(scan_en),
      .gated_clk(clk_stage[k])
    );
  end

  // Carry operation and mode along
  logic [1:0] op_q [1:16];
  logic [3:0] mode_q [1:16];

  // Store Normal for a push, which carries no mode, so that the unit's port stays known.
  assign op_q[1] = dec_op;
  assign mode_q[1] = dec_op == PUSH ? NORMAL : dec_mode;

  for (genvar k = 2; k <= 16; k++) begin : g_control
    logic [1:0] op;
    logic [3:0] mode;

    always_ff @(posedge clk_stage[k]) begin
      op <= rst ? SPAN : op_q[k-1];
      mode <= rst ? NORMAL : mode_q[k-1];
    end

    assign op_q[k] = op;
    assign mode_q[k] = mode;
  end

  // Gate blend stages off in pushes
  logic [16:3] clk_blend;

  for (genvar k = 3; k <= 16; k++) begin : g_blend_gate
    grebe_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[k] & op_q[k-1] != PUSH | rst),
      .test_enable(scan_en),
      .gated_clk(clk_blend[k])
    );
  end

  // Scale pixel opacity at E2
  logic [7:0] pixel_opacity;

  grebe_mul255 u_opacity_mul (
    .a(dec_pixel[47:40]),
    .b(dec_opacity),
    .y(pixel_opacity)
  );

  logic       knockout_e2;
  logic       isolated_e2;
  logic [7:0] alpha_factor_e2;

  always_ff @(posedge clk_stage[2]) begin
    knockout_e2 <= dec_knockout;
    isolated_e2 <= dec_isolated;
    alpha_factor_e2 <= dec_op == POP ? dec_opacity : pixel_opacity;
  end

  logic        clk_pixel_e2;
  logic [31:0] color_e2;
  logic [7:0]  shape_e2;

  grebe_clock_gate u_gate_pixel_e2 (
    .clk(clk),
    .enable(dec_valid & dec_op == SPAN | rst),
    .test_enable(scan_en),
    .gated_clk(clk_pixel_e2)
  );

  always_ff @(posedge clk_pixel_e2) begin
    color_e2 <= dec_pixel[31:0];
    shape_e2 <= dec_pixel[39:32];
  end

  // Register read data at E3
  logic [55:0] prev_e3;
  logic [31:0] back_color_e3;
  logic [7:0]  back_alpha_e3;
  logic [7:0]  back_group_e3;
  logic        isolated_e3;
  logic [7:0]  shape_e3;
  logic [7:0]  keep_e3;
  logic [7:0]  alpha_x_e3;
  logic [7:0]  alpha_y_e3;
  logic [7:0]  source_shape;

  always_comb begin
    case (op_q[2])
      SPAN: source_shape = shape_e2;
      POP: source_shape = rd_child[39:32];
      default: source_shape = 8'd0;
    endcase
  end

  always_ff @(posedge clk_stage[3]) begin
    if (op_q[2] != PUSH) begin
      prev_e3 <= rd_prev[55:0];
    end else if (isolated_e2) begin
      prev_e3 <= '0;
    end else begin
      prev_e3 <= {8'd0, rd_back[47:40], 8'd0, rd_back[31:0]};
    end

    // Load a zero backdrop for a push, so that every later product sees known operands.
    if (op_q[2] == PUSH) begin
      back_color_e3 <= '0;
      back_alpha_e3 <= '0;
      back_group_e3 <= '0;
    end else if (knockout_e2) begin
      back_color_e3 <= rd_back[31:0];
      back_alpha_e3 <= rd_back[47:40];
      back_group_e3 <= '0;
    end else begin
      back_color_e3 <= rd_prev[31:0];
      back_alpha_e3 <= rd_prev[47:40];
      back_group_e3 <= rd_prev[55:48];
    end

    isolated_e3 <= isolated_e2;
    shape_e3 <= source_shape;
    keep_e3 <= ~source_shape;
    alpha_x_e3 <= op_q[2] == POP ? rd_child[55:48] : source_shape;
    alpha_y_e3 <= op_q[2] == PUSH ? 8'd0 : alpha_factor_e2;
  end

  logic [31:0] source_e3;

  always_ff @(posedge clk_blend[3]) begin
    source_e3 <= op_q[2] == POP ? rd_child[31:0] : color_e2;
  end

  // Form E4 products and reciprocals
  logic [7:0]  source_alpha;
  logic [7:0]  keep_color [4];
  logic [7:0]  keep_alpha;
  logic [7:0]  keep_group;
  logic [7:0]  shape_overlap;
  logic [15:0] back_recip;
  logic [15:0] group_recip;

  grebe_mul255 u_alpha_mul (
    .a(alpha_x_e3),
    .b(alpha_y_e3),
    .y(source_alpha)
  );

  for (genvar i = 0; i < 4; i++) begin : g_keep_color
    grebe_mul255 u_mul (
      .a(keep_e3),
      .b(prev_e3[8*i +: 8]),
      .y(keep_color[i])
    );
  end

  grebe_mul255 u_keep_alpha_mul (
    .a(keep_e3),
    .b(prev_e3[47:40]),
    .y(keep_alpha)
  );

  grebe_mul255 u_keep_group_mul (
    .a(keep_e3),
    .b(prev_e3[55:48]),
    .y(keep_group)
  );

  grebe_mul255 u_shape_mul (
    .a(prev_e3[39:32]),
    .b(shape_e3),
    .y(shape_overlap)
  );

  grebe_recip_table u_back_recip (
    .index(back_alpha_e3),
    .value(back_recip)
  );

  grebe_recip_table u_group_recip (
    .index(alpha_x_e3),
    .value(group_recip)
  );

  logic [7:0]  alpha_e4;
  logic [31:0] keep_color_e4;
  logic [7:0]  keep_alpha_e4;
  logic [7:0]  keep_group_e4;
  logic [7:0]  shape_overlap_e4;
  logic [7:0]  prev_shape_e4;
  logic [7:0]  shape_e4;
  logic [31:0] back_color_e4;
  logic [7:0]  back_alpha_e4;
  logic [7:0]  back_group_e4;

  always_ff @(posedge clk_stage[4]) begin
    alpha_e4 <= source_alpha;
    for (int i = 0; i < 4; i++) begin
      keep_color_e4[8*i +: 8] <= keep_color[i];
    end
    keep_alpha_e4 <= keep_alpha;
    keep_group_e4 <= keep_group;
    shape_overlap_e4 <= shape_overlap;
    prev_shape_e4 <= prev_e3[39:32];
    shape_e4 <= shape_e3;
    back_color_e4 <= back_color_e3;
    back_alpha_e4 <= back_alpha_e3;
    back_group_e4 <= back_group_e3;
  end

  // Pass span colours through the un-premultiply product with a reciprocal of 256
  // and no base, so that one multiplier serves spans and pops.
  logic [15:0]       back_recip_e4;
  logic [15:0]       source_recip_e4;
  logic signed [8:0] source_diff_e4 [4];
  logic [7:0]        source_base_e4 [4];

  always_ff @(posedge clk_blend[4]) begin
    back_recip_e4 <= back_recip;
    source_recip_e4 <= op_q[3] == POP ? group_recip : 16'd256;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] base;
      base = op_q[3] == POP && !isolated_e3 ? back_color_e3[8*i +: 8] : 8'd0;
      source_base_e4[i] <= base;
      source_diff_e4[i] <= $signed({1'b0, source_e3[8*i +: 8]}) - $signed({1'b0, base});
    end
  end

  // Un-premultiply at E5
  logic [31:0] backdrop_e5;
  logic [31:0] source_e5;
  logic [7:0]  back_alpha_complement_e5;

  always_ff @(posedge clk_blend[5]) begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0]        back_total;
      logic signed [26:0] source_total;
      back_total = back_color_e4[8*i +: 8] * back_recip_e4 + 24'd128;
      source_total = $signed({1'b0, source_base_e4[i], 8'd128})
                   + source_diff_e4[i] * $signed({1'b0, source_recip_e4});
      if (rst) begin
        backdrop_e5[8*i +: 8] <= 8'd0;
      end else if (back_total[23:16] != 8'd0) begin
        backdrop_e5[8*i +: 8] <= 8'd255;
      end else begin
        backdrop_e5[8*i +: 8] <= back_total[15:8];
      end
      if (rst || source_total < 0) begin
        source_e5[8*i +: 8] <= 8'd0;
      end else if (source_total[26:16] != 11'd0) begin
        source_e5[8*i +: 8] <= 8'd255;
      end else begin
        source_e5[8*i +: 8] <= source_total[15:8];
      end
    end
    back_alpha_complement_e5 <= ~back_alpha_e4;
  end

  logic [7:0]  shape_e5;
  logic [7:0]  knock_e5;
  logic [7:0]  alpha_e5;
  logic [31:0] keep_color_e5;
  logic [7:0]  keep_alpha_e5;
  logic [7:0]  keep_group_e5;
  logic [31:0] back_color_e5;
  logic [7:0]  back_alpha_e5;
  logic [7:0]  back_group_e5;

  always_ff @(posedge clk_stage[5]) begin
    shape_e5 <= prev_shape_e4 + shape_e4 - shape_overlap_e4;
    knock_e5 <= shape_e4 > alpha_e4 ? shape_e4 - alpha_e4 : 8'd0;
    alpha_e5 <= alpha_e4;
    keep_color_e5 <= keep_color_e4;
    keep_alpha_e5 <= keep_alpha_e4;
    keep_group_e5 <= keep_group_e4;
    back_color_e5 <= back_color_e4;
    back_alpha_e5 <= back_alpha_e4;
    back_group_e5 <= back_group_e4;
  end

  // Offer nonseparable pixels
  logic ns_valid_e5;

  always_ff @(posedge clk) begin
    ns_valid_e5 <= !rst && valid[4] && nonseparable(op_q[4], mode_q[4]);
  end

  if (LANE == 0) begin : g_ns_early
    assign ns_valid = ns_valid_e5;
    assign ns_mode = mode_q[5][1:0];
    assign ns_backdrop = backdrop_e5[23:0];
    assign ns_source = source_e5[23:0];
  end else begin : g_ns_late
    // Present lane 1 a cycle later
    logic        clk_ns;
    logic        ns_valid_e6;
    logic [1:0]  ns_mode_e6;
    logic [23:0] ns_backdrop_e6;
    logic [23:0] ns_source_e6;

    grebe_clock_gate u_gate_ns (
      .clk(clk),
      .enable(ns_valid_e5 | rst),
      .test_enable(scan_en),
      .gated_clk(clk_ns)
    );

    always_ff @(posedge clk) begin
      ns_valid_e6 <= !rst && ns_valid_e5;
    end

    always_ff @(posedge clk_ns) begin
      ns_mode_e6 <= rst ? 2'd0 : mode_q[5][1:0];
      ns_backdrop_e6 <= rst ? 24'd0 : backdrop_e5[23:0];
      ns_source_e6 <= rst ? 24'd0 : source_e5[23:0];
    end

    assign ns_valid = ns_valid_e6;
    assign ns_mode = ns_mode_e6;
    assign ns_backdrop = ns_backdrop_e6;
    assign ns_source = ns_source_e6;
  end

  // Form E6 knockout products
  logic [7:0] knock_color [4];
  logic [7:0] knock_alpha;
  logic [7:0] knock_group;
  logic [7:0] source_mix [4];

  for (genvar i = 0; i < 4; i++) begin : g_knock_color
    grebe_mul255 u_mul (
      .a(knock_e5),
      .b(back_color_e5[8*i +: 8]),
      .y(knock_color[i])
    );
  end

  grebe_mul255 u_knock_alpha_mul (
    .a(knock_e5),
    .b(back_alpha_e5),
    .y(knock_alpha)
  );

  grebe_mul255 u_knock_group_mul (
    .a(knock_e5),
    .b(back_group_e5),
    .y(knock_group)
  );

  for (genvar i = 0; i < 4; i++) begin : g_source_mix
    grebe_mul255 u_mul (
      .a(back_alpha_complement_e5),
      .b(source_e5[8*i +: 8]),
      .y(source_mix[i])
    );
  end

  logic [31:0] keep_color_e6;
  logic [31:0] knock_color_e6;
  logic [7:0]  keep_alpha_e6;
  logic [7:0]  knock_alpha_e6;
  logic [7:0]  keep_group_e6;
  logic [7:0]  knock_group_e6;
  logic [7:0]  alpha_e6;
  logic [7:0]  shape_e6;

  always_ff @(posedge clk_stage[6]) begin
    keep_color_e6 <= keep_color_e5;
    for (int i = 0; i < 4; i++) begin
      knock_color_e6[8*i +: 8] <= knock_color[i];
    end
    keep_alpha_e6 <= keep_alpha_e5;
    knock_alpha_e6 <= knock_alpha;
    keep_group_e6 <= keep_group_e5;
    knock_group_e6 <= knock_group;
    alpha_e6 <= alpha_e5;
    shape_e6 <= shape_e5;
  end

  // Delay mix terms to E15
  logic [39:0] mix_e6;
  logic [39:0] mix_line [6:15];

  always_ff @(posedge clk_blend[6]) begin
    mix_e6 <= {back_alpha_e5, source_mix[3], source_mix[2], source_mix[1], source_mix[0]};
  end

  assign mix_line[6] = mix_e6;

  for (genvar k = 7; k <= 15; k++) begin : g_mix_line
    logic [39:0] delayed;

    always_ff @(posedge clk_blend[k]) begin
      delayed <= mix_line[k-1];
    end

    assign mix_line[k] = delayed;
  end

  // Sum previous and knockout terms
  logic [43:0] color_e7;
  logic [23:0] word_e7;
  logic [9:0]  alpha_sum;
  logic [9:0]  group_sum;

  assign alpha_sum = {2'd0, keep_alpha_e6} + {2'd0, knock_alpha_e6} + {2'd0, alpha_e6};
  assign group_sum = {2'd0, keep_group_e6} + {2'd0, knock_group_e6} + {2'd0, alpha_e6};

  always_ff @(posedge clk_stage[7]) begin
    for (int i = 0; i < 4; i++) begin
      color_e7[9*i +: 9] <= {1'b0, keep_color_e6[8*i +: 8]} + {1'b0, knock_color_e6[8*i +: 8]};
    end
    color_e7[43:36] <= alpha_e6;
    word_e7[7:0] <= shape_e6;
    word_e7[15:8] <= alpha_sum > 10'd255 ? 8'd255 : alpha_sum[7:0];
    word_e7[23:16] <= group_sum > 10'd255 ? 8'd255 : group_sum[7:0];
  end

  logic [43:0] color_line [7:16];
  logic [23:0] word_line [7:17];

  assign color_line[7] = color_e7;
  assign word_line[7] = word_e7;

  for (genvar k = 8; k <= 16; k++) begin : g_color_line
    logic [43:0] delayed;

    always_ff @(posedge clk_stage[k]) begin
      delayed <= color_line[k-1];
    end

    assign color_line[k] = delayed;
  end

  for (genvar k = 8; k <= 17; k++) begin : g_word_line
    logic [23:0] delayed;

    always_ff @(posedge clk_stage[k]) begin
      delayed <= word_line[k-1];
    end

    assign word_line[k] = delayed;
  end

  // Gate separable product stages
  logic clk_product_e6;
  logic clk_product_e7;
  logic [8:7] clk_soft;

  grebe_clock_gate u_gate_product_e6 (
    .clk(clk),
    .enable(valid[5] & uses_product(op_q[5], mode_q[5]) | rst),
    .test_enable(scan_en),
    .gated_clk(clk_product_e6)
  );

  grebe_clock_gate u_gate_product_e7 (
    .clk(clk),
    .enable(valid[6] & uses_product(op_q[6], mode_q[6]) | rst),
    .test_enable(scan_en),
    .gated_clk(clk_product_e7)
  );

  for (genvar k = 7; k <= 8; k++) begin : g_soft_gate
    grebe_clock_gate u_gate (
      .clk(clk),
      .enable(valid[k-1] & op_q[k-1] != PUSH & mode_q[k-1] == SOFT_LIGHT | rst),
      .test_enable(scan_en),
      .gated_clk(clk_soft[k])
    );
  end

  // Tabulate SoftLight D(b) below 64, the nearest integer to 255 D(b / 255)
  function automatic logic [7:0] soft_cubic_entry(input int b);
    return 8'((16 * b * b * b - 3060 * b * b + 260100 * b + 32512) / 65025);
  endfunction

  logic [7:0] soft_cubic [64];

  for (genvar j = 0; j < 64; j++) begin : g_soft_cubic
    localparam logic [7:0] ENTRY = soft_cubic_entry(j);
    assign soft_cubic[j] = ENTRY;
  end

  // Blend each channel complemented
  logic [7:0] blend_e13 [4];

  for (genvar ch = 0; ch < 4; ch++) begin : g_channel
    logic [7:0] b;
    logic [7:0] s;

    assign b = ~backdrop_e5[8*ch +: 8];
    assign s = ~source_e5[8*ch +: 8];

    // Prepare E6 operands and lookups
    logic [15:0] dodge_recip;
    logic [7:0]  soft_root;
    logic [7:0]  soft_d;
    logic [7:0]  soft_excess;
    logic [7:0]  simple;

    grebe_recip_table u_dodge_recip (
      .index(mode_q[5] == COLOR_DODGE ? ~s : s),
      .value(dodge_recip)
    );

    grebe_sqrt_table u_soft_sqrt (
      .index(b),
      .value(soft_root)
    );

    assign soft_d = b[7:6] != 2'd0 ? soft_root : soft_cubic[b[5:0]];
    assign soft_excess = soft_d > b ? soft_d - b : 8'd0;

    always_comb begin
      case (mode_q[5])
        DARKEN: simple = b < s ? b : s;
        LIGHTEN: simple = b > s ? b : s;
        DIFFERENCE: simple = b > s ? b - s : s - b;
        HUE, SATURATION, COLOR: simple = b;
        default: simple = s;
      endcase
    end

    // Select product operands by mode
    logic [7:0]  product_x_e6;
    logic [15:0] product_y_e6;
    logic        product_div_e6;

    always_ff @(posedge clk_product_e6) begin
      case (mode_q[5])
        OVERLAY: begin
          product_x_e6 <= s;
          product_y_e6 <= {b[6:0], b[7], b[6:0], b[7]};
        end
        HARD_LIGHT: begin
          product_x_e6 <= b;
          product_y_e6 <= {s[6:0], s[7], s[6:0], s[7]};
        end
        SOFT_LIGHT: begin
          product_x_e6 <= s[7] ? {s[6:0], 1'b1} : {~s[6:0], 1'b1};
          product_y_e6 <= s[7] ? {soft_excess, soft_excess} : {b, b};
        end
        COLOR_DODGE: begin
          product_x_e6 <= b;
          product_y_e6 <= dodge_recip;
        end
        COLOR_BURN: begin
          product_x_e6 <= ~b;
          product_y_e6 <= dodge_recip;
        end
        default: begin
          product_x_e6 <= b;
          product_y_e6 <= {s, s};
        end
      endcase
      product_div_e6 <= mode_q[5] == COLOR_DODGE || mode_q[5] == COLOR_BURN;
    end

    logic [7:0] b_e6;
    logic [7:0] s_e6;
    logic [7:0] simple_e6;

    always_ff @(posedge clk_blend[6]) begin
      b_e6 <= b;
      s_e6 <= s;
      simple_e6 <= simple;
    end

    // Form the shared E7 product
    logic [23:0] product_total;

    assign product_total = product_x_e6 * product_y_e6 + (product_div_e6 ? 24'd128 : 24'd32896);

    logic [7:0] product_e7;

    always_ff @(posedge clk_product_e7) begin
      if (!product_div_e6) begin
        product_e7 <= product_total[23:16];
      end else if (product_total[23:16] != 8'd0) begin
        product_e7 <= 8'd255;
      end else begin
        product_e7 <= product_total[15:8];
      end
    end

    logic [7:0] b_e7;
    logic [7:0] s_e7;
    logic [7:0] simple_e7;

    always_ff @(posedge clk_blend[7]) begin
      b_e7 <= b_e6;
      s_e7 <= s_e6;
      simple_e7 <= simple_e6;
    end

    // Finish modes at E8
    logic [7:0] finished;
    logic [8:0] sum_bs;
    logic [8:0] sum_bp;

    assign sum_bs = {1'b0, b_e7} + {1'b0, s_e7};
    assign sum_bp = {1'b0, b_e7} + {1'b0, product_e7};

    always_comb begin
      case (mode_q[7])
        MULTIPLY: finished = product_e7;
        SCREEN: finished = sum_bs[7:0] - product_e7;
        OVERLAY: finished = b_e7[7] ? s_e7 + {b_e7[6:0], 1'b1} - product_e7 : product_e7;
        HARD_LIGHT: finished = s_e7[7] ? b_e7 + {s_e7[6:0], 1'b1} - product_e7 : product_e7;
        SOFT_LIGHT: finished = sum_bp[8] ? 8'd255 : sum_bp[7:0];
        EXCLUSION: finished = sum_bs > {product_e7, 1'b0} ? 8'(sum_bs - {product_e7, 1'b0}) : 8'd0;
        COLOR_DODGE: begin
          if (b_e7 == 8'd0) begin
            finished = 8'd0;
          end else if (sum_bs >= 9'd255) begin
            finished = 8'd255;
          end else begin
            finished = product_e7;
          end
        end
        COLOR_BURN: begin
          if (b_e7 == 8'd255) begin
            finished = 8'd255;
          end else if (~b_e7 >= s_e7) begin
            finished = 8'd0;
          end else begin
            finished = ~product_e7;
          end
        end
        default: finished = simple_e7;
      endcase
    end

    logic [7:0] result_e8;

    always_ff @(posedge clk_blend[8]) begin
      result_e8 <= ~finished;
    end

    // Form SoftLight's second product
    // Keep a SoftLight copy of the first product, so that this multiplier
    // stays still while other modes use the shared product.
    logic [7:0] soft_second;
    logic [7:0] soft_x_e7;
    logic [7:0] soft_y_e7;

    always_ff @(posedge clk_soft[7]) begin
      soft_x_e7 <= product_total[23:16];
      soft_y_e7 <= ~b_e6;
    end

    grebe_mul255 u_soft_second (
      .a(soft_x_e7),
      .b(soft_y_e7),
      .y(soft_second)
    );

    logic [7:0] soft_second_e8;
    logic [7:0] soft_b_e8;
    logic       soft_low_e8;

    always_ff @(posedge clk_soft[8]) begin
      soft_second_e8 <= soft_second;
      soft_b_e8 <= b_e7;
      soft_low_e8 <= !s_e7[7];
    end

    // Finish SoftLight below half
    logic [7:0] result_e9;

    always_ff @(posedge clk_blend[9]) begin
      if (mode_q[8] != SOFT_LIGHT || !soft_low_e8) begin
        result_e9 <= result_e8;
      end else if (soft_b_e8 > soft_second_e8) begin
        result_e9 <= ~(soft_b_e8 - soft_second_e8);
      end else begin
        result_e9 <= 8'd255;
      end
    end

    // Wait for the nonseparable unit
    logic [7:0] result_e10;
    logic [7:0] result_e11;
    logic [7:0] result_e12;
    logic [7:0] result_e13;

    always_ff @(posedge clk_blend[10]) begin
      result_e10 <= result_e9;
    end

    always_ff @(posedge clk_blend[11]) begin
      result_e11 <= result_e10;
    end

    always_ff @(posedge clk_blend[12]) begin
      result_e12 <= result_e11;
    end

    always_ff @(posedge clk_blend[13]) begin
      result_e13 <= result_e12;
    end

    assign blend_e13[ch] = result_e13;
  end

  // Merge the nonseparable result
  logic [31:0] blend_e14;
  logic [31:0] blend_e15;
  logic [31:0] separable_e13;

  assign separable_e13 = {blend_e13[3], blend_e13[2], blend_e13[1], blend_e13[0]};

  always_ff @(posedge clk_blend[14]) begin
    if (LANE == 0 && nonseparable(op_q[13], mode_q[13])) begin
      blend_e14 <= {separable_e13[31:24], ns_result};
    end else begin
      blend_e14 <= separable_e13;
    end
  end

  always_ff @(posedge clk_blend[15]) begin
    if (LANE != 0 && nonseparable(op_q[14], mode_q[14])) begin
      blend_e15 <= {blend_e14[31:24], ns_result};
    end else begin
      blend_e15 <= blend_e14;
    end
  end

  // Mix blend into source at E16
  logic [7:0] back_alpha_e15;
  logic [7:0] mix_e16 [4];

  assign back_alpha_e15 = mix_line[15][39:32];

  always_ff @(posedge clk_stage[16]) begin
    for (int i = 0; i < 4; i++) begin
      logic [25:0] mix_total;
      mix_total = back_alpha_e15 * {blend_e15[8*i +: 8], blend_e15[8*i +: 8]}
                + 26'd32896
                + {2'd0, mix_line[15][8*i +: 8], 16'd0};
      mix_e16[i] <= op_q[15] == PUSH ? 8'd0 : mix_total[23:16];
    end
  end

  // Add the source term at E17
  logic [9:0] color_e17 [4];

  always_ff @(posedge clk_stage[17]) begin
    for (int i = 0; i < 4; i++) begin
      logic [25:0] color_total;
      color_total = color_line[16][43:36] * {mix_e16[i], mix_e16[i]}
                  + 26'd32896
                  + {color_line[16][9*i +: 9], 16'd0};
      color_e17[i] <= color_total[25:16];
    end
  end

  // Clamp and pack the word
  always_ff @(posedge clk_stage[18]) begin
    if (rst) begin
      wr_data <= '0;
    end else begin
      wr_data[63:56] <= 8'd0;
      wr_data[55:32] <= {word_line[17][23:16], word_line[17][15:8], word_line[17][7:0]};
      for (int i = 0; i < 4; i++) begin
        wr_data[8*i +: 8] <= color_e17[i] > 10'd255 ? 8'd255 : color_e17[i][7:0];
      end
    end
  end

endmodule
