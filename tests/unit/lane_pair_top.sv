// Lane pair unit test top

module lane_pair_top (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       dec_valid,
  input  logic [1:0][1:0]  dec_op,
  input  logic [1:0][3:0]  dec_mode,
  input  logic [1:0][7:0]  dec_opacity,
  input  logic [1:0]       dec_knockout,
  input  logic [1:0]       dec_isolated,
  input  logic [1:0][47:0] dec_pixel,
  input  logic [1:0][63:0] rd_prev,
  input  logic [1:0][63:0] rd_back,
  input  logic [1:0][63:0] rd_child,
  output logic [1:0]       wr_valid,
  output logic [1:0][63:0] wr_data
);

  logic [1:0]       ns_valid;
  logic [1:0][1:0]  ns_mode;
  logic [1:0][23:0] ns_backdrop;
  logic [1:0][23:0] ns_source;
  logic [23:0]      ns_result;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    grebe_lane #(
      .LANE(l)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .dec_valid(dec_valid[l]),
      .dec_op(dec_op[l]),
      .dec_mode(dec_mode[l]),
      .dec_opacity(dec_opacity[l]),
      .dec_knockout(dec_knockout[l]),
      .dec_isolated(dec_isolated[l]),
      .dec_pixel(dec_pixel[l]),
      .rd_prev(rd_prev[l]),
      .rd_back(rd_back[l]),
      .rd_child(rd_child[l]),
      .ns_valid(ns_valid[l]),
      .ns_mode(ns_mode[l]),
      .ns_backdrop(ns_backdrop[l]),
      .ns_source(ns_source[l]),
      .ns_result(ns_result),
      .wr_valid(wr_valid[l]),
      .wr_data(wr_data[l])
    );
  end

  grebe_nonsep u_nonsep (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .ns_valid(ns_valid),
    .ns_mode(ns_mode),
    .ns_backdrop(ns_backdrop),
    .ns_source(ns_source),
    .ns_result(ns_result)
  );

endmodule
