// Product divided by 255

module grebe_mul255 (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] y
);

  // Multiply by 257 b and add 32896 (257 x 128), so that the division by 255,
  // (t + (t >> 8)) >> 8 with t = a b + 128, falls into the product's own final adder.
  logic [23:0] scaled;

  assign scaled = a * {b, b} + 24'd32896;
  assign y = scaled[23:16];

endmodule
