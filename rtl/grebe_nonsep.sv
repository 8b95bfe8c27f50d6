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

  assign ns_result = '0;

endmodule
