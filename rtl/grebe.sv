// Grebe-BTC band transparency compositor

// Stack depth of the build, four levels unless the derivative defines six
`ifndef GREBE_LEVELS
`define GREBE_LEVELS 4
`endif

module grebe #(
  parameter int LANES = 2,
  parameter int LEVELS = `GREBE_LEVELS
) (
  input  logic         clk,
  input  logic         rst_n,

  // west edge
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  // east edge
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  // configuration ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  // scan, stitched by the flow
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // The stack, the pop timing and the hazard window assume two lanes
  if (LANES != 2) begin : g_lanes_check
    $fatal(1, "grebe supports LANES = 2 only");
  end

  // Depth and STATUS keep three bits, and the floorplan places four or six macros a lane
  if (LEVELS != 4 && LEVELS != 6) begin : g_levels_check
    $fatal(1, "grebe supports LEVELS = 4 or 6 only");
  end

  assign scan_out = '0;

  // Resets, synchronised in their own domains
  logic rst_synced_n;
  logic ring_rst_synced_n;
  logic rst;
  logic ring_rst;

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

  assign rst = ~rst_synced_n;
  assign ring_rst = ~ring_rst_synced_n;

  // Ring reset seen from the core. The core serves no ring request while the
  // ring side is in reset, because at power-up the ring side's registers are
  // unknown until its own reset has acted, which may be after the core's.
  logic ring_rst_core_n;
  logic ring_rst_core;

  grebe_sync u_ring_reset_core (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  assign ring_rst_core = ~ring_rst_core_n;

  // Front end
  logic [2:0] depth;
  logic [18:0][1:0] inflight_valid;
  logic [18:0][6:0] inflight_address;
  logic stack_closed;
  logic page_clear;
  logic stack_busy;
  logic flatten_busy;
  logic pause;
  logic keep_page;

  logic [1:0] beat_valid;
  logic [6:0] beat_address;
  logic [1:0][47:0] beat_pixel;
  logic [3:0] span_mode;
  logic [7:0] span_opacity;
  logic op_start;
  logic op_pop;
  logic op_isolated;
  logic op_knockout;
  logic [3:0] op_mode;
  logic [7:0] op_opacity;
  logic flatten_start;

  logic count_span;
  logic [1:0] count_pixels;
  logic count_error;
  logic count_hazard_hold;
  logic count_out_stall;
  logic input_busy;

  grebe_front #(
    .LEVELS (LEVELS)
  ) u_front (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tready     (s_axis_tready),
    .depth             (depth),
    .inflight_valid    (inflight_valid),
    .inflight_address  (inflight_address),
    .stack_closed      (stack_closed),
    .page_clear        (page_clear),
    .flatten_busy      (flatten_busy),
    .pause             (pause),
    .beat_valid        (beat_valid),
    .beat_address      (beat_address),
    .beat_pixel        (beat_pixel),
    .span_mode         (span_mode),
    .span_opacity      (span_opacity),
    .op_start          (op_start),
    .op_pop            (op_pop),
    .op_isolated       (op_isolated),
    .op_knockout       (op_knockout),
    .op_mode           (op_mode),
    .op_opacity        (op_opacity),
    .flatten_start     (flatten_start),
    .count_span        (count_span),
    .count_pixels      (count_pixels),
    .count_error       (count_error),
    .count_hazard_hold (count_hazard_hold),
    .input_busy        (input_busy)
  );

  // Group stack
  logic [1:0] dec_valid;
  logic [1:0][1:0] dec_op;
  logic [1:0][3:0] dec_mode;
  logic [1:0][7:0] dec_opacity;
  logic [1:0] dec_knockout;
  logic [1:0] dec_isolated;
  logic [1:0][47:0] dec_pixel;
  logic [1:0][63:0] rd_prev;
  logic [1:0][63:0] rd_back;
  logic [1:0][63:0] rd_child;
  logic [1:0] wr_valid;
  logic [1:0][63:0] wr_data;

  logic flatten_read;
  logic [6:0] flatten_address;
  logic flatten_clear;
  logic [1:0][63:0] page_data;
  logic quiet;

  grebe_stack #(
    .LEVELS (LEVELS)
  ) u_stack (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_address     (beat_address),
    .beat_pixel       (beat_pixel),
    .span_mode        (span_mode),
    .span_opacity     (span_opacity),
    .op_start         (op_start),
    .op_pop           (op_pop),
    .op_isolated      (op_isolated),
    .op_knockout      (op_knockout),
    .op_mode          (op_mode),
    .op_opacity       (op_opacity),
    .depth            (depth),
    .inflight_valid   (inflight_valid),
    .inflight_address (inflight_address),
    .stack_closed     (stack_closed),
    .page_clear       (page_clear),
    .busy             (stack_busy),
    .dec_valid        (dec_valid),
    .dec_op           (dec_op),
    .dec_mode         (dec_mode),
    .dec_opacity      (dec_opacity),
    .dec_knockout     (dec_knockout),
    .dec_isolated     (dec_isolated),
    .dec_pixel        (dec_pixel),
    .rd_prev          (rd_prev),
    .rd_back          (rd_back),
    .rd_child         (rd_child),
    .wr_valid         (wr_valid),
    .wr_data          (wr_data),
    .flatten_read     (flatten_read),
    .flatten_address  (flatten_address),
    .flatten_clear    (flatten_clear),
    .page_data        (page_data),
    .quiet            (quiet)
  );

  // Pixel lanes and the shared nonseparable unit
  logic [1:0] ns_valid;
  logic [1:0][1:0] ns_mode;
  logic [1:0][23:0] ns_backdrop;
  logic [1:0][23:0] ns_source;
  logic [23:0] ns_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    grebe_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .dec_valid    (dec_valid[lane]),
      .dec_op       (dec_op[lane]),
      .dec_mode     (dec_mode[lane]),
      .dec_opacity  (dec_opacity[lane]),
      .dec_knockout (dec_knockout[lane]),
      .dec_isolated (dec_isolated[lane]),
      .dec_pixel    (dec_pixel[lane]),
      .rd_prev      (rd_prev[lane]),
      .rd_back      (rd_back[lane]),
      .rd_child     (rd_child[lane]),
      .ns_valid     (ns_valid[lane]),
      .ns_mode      (ns_mode[lane]),
      .ns_backdrop  (ns_backdrop[lane]),
      .ns_source    (ns_source[lane]),
      .ns_result    (ns_result),
      .wr_valid     (wr_valid[lane]),
      .wr_data      (wr_data[lane])
    );
  end

  grebe_nonsep u_nonsep (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .ns_valid    (ns_valid),
    .ns_mode     (ns_mode),
    .ns_backdrop (ns_backdrop),
    .ns_source   (ns_source),
    .ns_result   (ns_result)
  );

  // Flatten and east output
  grebe_flatten u_flatten (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .start           (flatten_start),
    .keep_page       (keep_page),
    .quiet           (quiet),
    .page_data       (page_data),
    .read            (flatten_read),
    .address         (flatten_address),
    .clear           (flatten_clear),
    .busy            (flatten_busy),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready),
    .count_out_stall (count_out_stall)
  );

  // Configuration ring and registers
  logic [1:0] request;
  logic [1:0] access_write;
  logic [1:0][5:0] access_address;
  logic [1:0][31:0] access_write_data;
  logic [1:0] acknowledge;
  logic [1:0][31:0] access_read_data;
  logic [1:0] core_ready;

  grebe_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .scan_en           (scan_en),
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
    .scan_en           (scan_en),
    .request           (request),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .acknowledge       (acknowledge),
    .access_read_data  (access_read_data),
    .core_ready        (core_ready),
    .pause             (pause),
    .keep_page         (keep_page),
    .depth             (depth),
    .busy              (input_busy | stack_busy | flatten_busy),
    .page_clear        (page_clear),
    .count_span        (count_span),
    .count_pixels      (count_pixels),
    .count_level_op    (op_start),
    .count_flatten     (flatten_start),
    .count_error       (count_error),
    .count_hazard_hold (count_hazard_hold),
    .count_out_stall   (count_out_stall)
  );

  // An error is decoded a cycle after its beat is accepted, and the ready
  // register is decided a cycle ahead. With stop_on_error set, the input
  // therefore closes at the second edge after the error cycle, and up to
  // two more beats get in.
  a_error_stop: assert property (@(posedge clk) disable iff (rst !== 1'b0 || scan_en !== 1'b0)
    $past(count_error && u_regs.stop_on_error, 2) |-> !s_axis_tready);

endmodule
