// Product stage trial

module grebe_mul255_trial (
  input  logic             clk,
  input  logic             scan_en,
  input  logic [3:0][7:0]  colour,
  input  logic [7:0]       alpha,
  output logic [3:0][7:0]  product
);

  logic [3:0][7:0] colour_q;
  logic [7:0]      alpha_q;
  logic [3:0][7:0] product_d;
  logic [3:0][7:0] product_q;

  always_ff @(posedge clk) begin
    colour_q <= colour;
    alpha_q <= alpha;
    product_q <= product_d;
  end

  // One channel product a channel, sharing the alpha operand as in the lane
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    grebe_mul255 u_mul (
      .a(colour_q[channel]),
      .b(alpha_q),
      .y(product_d[channel])
    );
  end

  assign product = product_q;

endmodule
