// Grebe nonseparable blend unit

module grebe_nonsep (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // one request port a lane
  input  logic [1:0]       ns_valid,
  input  logic [1:0][1:0]  ns_mode,
  input  logic [1:0][23:0] ns_backdrop,
  input  logic [1:0][23:0] ns_source,

  // blended C, M, Y, shared by both lanes
  output logic [23:0]      ns_result
);

  localparam logic [1:0] HUE = 2'd0;
  localparam logic [1:0] LUMINOSITY = 2'd3;

  function automatic logic [7:0] luminosity(input logic [23:0] color);
    logic [15:0] weighted;
    weighted = 16'(77 * color[7:0]) + 16'(151 * color[15:8]) + 16'(28 * color[23:16]) + 16'd128;
    return weighted[15:8];
  endfunction

  function automatic logic [7:0] channel_max(input logic [23:0] color);
    logic [7:0] high;
    high = color[7:0] > color[15:8] ? color[7:0] : color[15:8];
    return high > color[23:16] ? high : color[23:16];
  endfunction

  function automatic logic [7:0] channel_min(input logic [23:0] color);
    logic [7:0] low;
    low = color[7:0] < color[15:8] ? color[7:0] : color[15:8];
    return low < color[23:16] ? low : color[23:16];
  endfunction

  // Shift the stage valid bits
  logic [8:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:1], |ns_valid};
    end
  end

`ifndef SYNTHESIS
  // Report two lanes in one cycle
  always_ff @(posedge clk) begin
    if (!rst && ns_valid == 2'b11) begin
      $error("grebe_nonsep: both lanes offer a pixel in one cycle");
    end
  end
`endif

  // Pick operands, saturation, luminosity
  logic [1:0]  mode_in;
  logic [23:0] backdrop_rgb;
  logic [23:0] source_rgb;
  logic [23:0] primary_in;
  logic [23:0] other_in;
  logic [7:0]  primary_high;
  logic [7:0]  primary_low;

  assign mode_in = ns_valid[1] ? ns_mode[1] : ns_mode[0];
  assign backdrop_rgb = ~(ns_valid[1] ? ns_backdrop[1] : ns_backdrop[0]);
  assign source_rgb = ~(ns_valid[1] ? ns_source[1] : ns_source[0]);
  assign primary_in = mode_in[0] ? backdrop_rgb : source_rgb;
  assign other_in = mode_in[0] ? source_rgb : backdrop_rgb;
  assign primary_high = channel_max(primary_in);
  assign primary_low = channel_min(primary_in);

  logic        clk_s1;
  logic [1:0]  mode_s1;
  logic [23:0] primary_s1;
  logic [7:0]  target_s1;
  logic [7:0]  lum_s1;
  logic [7:0]  spread_s1;
  logic [7:0]  low_s1;
  logic [2:0]  is_high_s1;
  logic [2:0]  is_low_s1;

  grebe_clock_gate u_gate_s1 (
    .clk(clk),
    .enable(|ns_valid | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s1)
  );

  always_ff @(posedge clk_s1) begin
    mode_s1 <= mode_in;
    primary_s1 <= primary_in;
    target_s1 <= channel_max(other_in) - channel_min(other_in);
    lum_s1 <= luminosity(mode_in == LUMINOSITY ? source_rgb : backdrop_rgb);
    spread_s1 <= primary_high - primary_low;
    low_s1 <= primary_low;
    for (int i = 0; i < 3; i++) begin
      is_high_s1[i] <= primary_in[8*i +: 8] == primary_high;
      is_low_s1[i] <= primary_in[8*i +: 8] == primary_low;
    end
  end

  // Look up the spread's reciprocal
  logic        set_sat_s1;
  logic [15:0] spread_recip;
  logic [7:0]  middle_s1;

  assign set_sat_s1 = !mode_s1[1];

  grebe_recip_table u_spread_recip (
    .index(spread_s1),
    .value(spread_recip)
  );

  always_comb begin
    middle_s1 = low_s1;
    for (int i = 0; i < 3; i++) begin
      if (!is_high_s1[i] && !is_low_s1[i]) begin
        middle_s1 = primary_s1[8*i +: 8];
      end
    end
  end

  logic        clk_s2;
  logic        clk_s2_sat;
  logic [1:0]  mode_s2;
  logic [23:0] primary_s2;
  logic [7:0]  lum_s2;
  logic [2:0]  is_high_s2;
  logic [2:0]  is_low_s2;
  logic        flat_s2;
  logic [15:0] recip_s2;
  logic [7:0]  offset_s2;
  logic [7:0]  target_s2;

  grebe_clock_gate u_gate_s2 (
    .clk(clk),
    .enable(valid[1] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s2)
  );

  grebe_clock_gate u_gate_s2_sat (
    .clk(clk),
    .enable(valid[1] & set_sat_s1 | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s2_sat)
  );

  always_ff @(posedge clk_s2) begin
    mode_s2 <= mode_s1;
    primary_s2 <= primary_s1;
    lum_s2 <= lum_s1;
    is_high_s2 <= is_high_s1;
    is_low_s2 <= is_low_s1;
    flat_s2 <= spread_s1 == 8'd0;
  end

  always_ff @(posedge clk_s2_sat) begin
    recip_s2 <= spread_recip;
    offset_s2 <= middle_s1 - low_s1;
    target_s2 <= target_s1;
  end

  // Place the middle channel
  logic [23:0] position_product;

  assign position_product = offset_s2 * recip_s2 + 24'd128;

  logic        clk_s3;
  logic        clk_s3_sat;
  logic [1:0]  mode_s3;
  logic [23:0] primary_s3;
  logic [7:0]  lum_s3;
  logic [2:0]  is_high_s3;
  logic [2:0]  is_low_s3;
  logic        flat_s3;
  logic [7:0]  position_s3;
  logic [7:0]  target_s3;

  grebe_clock_gate u_gate_s3 (
    .clk(clk),
    .enable(valid[2] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s3)
  );

  grebe_clock_gate u_gate_s3_sat (
    .clk(clk),
    .enable(valid[2] & !mode_s2[1] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s3_sat)
  );

  always_ff @(posedge clk_s3) begin
    mode_s3 <= mode_s2;
    primary_s3 <= primary_s2;
    lum_s3 <= lum_s2;
    is_high_s3 <= is_high_s2;
    is_low_s3 <= is_low_s2;
    flat_s3 <= flat_s2;
  end

  always_ff @(posedge clk_s3_sat) begin
    position_s3 <= position_product[23:16] != 8'd0 ? 8'd255 : position_product[15:8];
    target_s3 <= target_s2;
  end

  // Assemble SetSat
  logic [7:0]  middle_scaled;
  logic [23:0] saturated;

  grebe_mul255 u_middle_mul (
    .a(position_s3),
    .b(target_s3),
    .y(middle_scaled)
  );

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (flat_s3 || (is_low_s3[i] && !is_high_s3[i])) begin
        saturated[8*i +: 8] = 8'd0;
      end else if (is_high_s3[i]) begin
        saturated[8*i +: 8] = target_s3;
      end else begin
        saturated[8*i +: 8] = middle_scaled;
      end
    end
  end

  logic        clk_s4;
  logic [23:0] color_s4;
  logic [7:0]  lum_s4;

  grebe_clock_gate u_gate_s4 (
    .clk(clk),
    .enable(valid[3] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s4)
  );

  always_ff @(posedge clk_s4) begin
    color_s4 <= mode_s3[1] ? primary_s3 : saturated;
    lum_s4 <= lum_s3;
  end

  // Measure the SetLum input
  logic        clk_s5;
  logic [23:0] color_s5;
  logic [7:0]  lum_s5;
  logic [7:0]  color_lum_s5;
  logic [7:0]  color_min_s5;
  logic [7:0]  color_max_s5;

  grebe_clock_gate u_gate_s5 (
    .clk(clk),
    .enable(valid[4] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s5)
  );

  always_ff @(posedge clk_s5) begin
    color_s5 <= color_s4;
    lum_s5 <= lum_s4;
    color_lum_s5 <= luminosity(color_s4);
    color_min_s5 <= channel_min(color_s4);
    color_max_s5 <= channel_max(color_s4);
  end

  // Detect clipping
  logic       below_zero;
  logic       above_full;
  logic       clip;
  logic [7:0] clip_span;
  logic [15:0] clip_recip;

  assign below_zero = {1'b0, color_min_s5} + {1'b0, lum_s5} < {1'b0, color_lum_s5};
  assign above_full = {2'b0, color_max_s5} + {2'b0, lum_s5} > {2'b0, color_lum_s5} + 10'd255;
  assign clip = below_zero | above_full;
  assign clip_span = below_zero ? color_lum_s5 - color_min_s5 : color_max_s5 - color_lum_s5;

  grebe_recip_table u_clip_recip (
    .index(clip_span),
    .value(clip_recip)
  );

  logic              clk_s6;
  logic              clk_s6_clip;
  logic              clip_s6;
  logic [7:0]        lum_s6;
  logic signed [8:0] offset_s6 [3];
  logic [15:0]       recip_s6;
  logic [7:0]        room_s6;

  grebe_clock_gate u_gate_s6 (
    .clk(clk),
    .enable(valid[5] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s6)
  );

  grebe_clock_gate u_gate_s6_clip (
    .clk(clk),
    .enable(valid[5] & clip | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s6_clip)
  );

  always_ff @(posedge clk_s6) begin
    clip_s6 <= clip;
    lum_s6 <= lum_s5;
    for (int i = 0; i < 3; i++) begin
      offset_s6[i] <= $signed({1'b0, color_s5[8*i +: 8]}) - $signed({1'b0, color_lum_s5});
    end
  end

  always_ff @(posedge clk_s6_clip) begin
    recip_s6 <= clip_recip;
    room_s6 <= below_zero ? lum_s5 : ~lum_s5;
  end

  // Form the scale factor
  logic [23:0] scale_product;

  assign scale_product = room_s6 * recip_s6 + 24'd128;

  logic              clk_s7;
  logic [7:0]        scale_s7;
  logic [7:0]        lum_s7;
  logic signed [8:0] offset_s7 [3];

  grebe_clock_gate u_gate_s7 (
    .clk(clk),
    .enable(valid[6] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s7)
  );

  always_ff @(posedge clk_s7) begin
    if (!clip_s6 || scale_product[23:16] != 8'd0) begin
      scale_s7 <= 8'd255;
    end else begin
      scale_s7 <= scale_product[15:8];
    end
    lum_s7 <= lum_s6;
    offset_s7 <= offset_s6;
  end

  // Apply the signed scaled offset
  // Add 32639 in place of 32896 for a negative offset, so that the floor of
  // the merged sum gives -mul(|a|, k) and not a value one lower.
  logic [23:0] blended;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      logic signed [27:0] total;
      total = $signed({1'b0, lum_s7, 16'd0})
            + offset_s7[i] * $signed({1'b0, scale_s7, scale_s7})
            + (offset_s7[i] < 0 ? 28'sd32639 : 28'sd32896);
      if (total < 0) begin
        blended[8*i +: 8] = 8'd255;
      end else if (total[27:16] > 12'd255) begin
        blended[8*i +: 8] = 8'd0;
      end else begin
        blended[8*i +: 8] = ~total[23:16];
      end
    end
  end

  logic clk_s8;

  grebe_clock_gate u_gate_s8 (
    .clk(clk),
    .enable(valid[7] | rst),
    .test_enable(scan_en),
    .gated_clk(clk_s8)
  );

  always_ff @(posedge clk_s8) begin
    ns_result <= rst ? 24'd0 : blended;
  end

endmodule
