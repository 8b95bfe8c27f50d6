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

  assign ns_valid = 1'b0;
  assign ns_mode = '0;
  assign ns_backdrop = '0;
  assign ns_source = '0;
  assign wr_valid = 1'b0;
  assign wr_data = '0;

endmodule
