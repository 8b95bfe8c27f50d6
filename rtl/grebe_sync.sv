// Two-flop synchroniser

module grebe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // No reset, so that a reset input can pass through it in both directions
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
