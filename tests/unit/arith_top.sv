// Arithmetic unit test top

module arith_top (
  input  logic [7:0]  a,
  input  logic [7:0]  b,
  input  logic [7:0]  index,
  output logic [7:0]  product,
  output logic [15:0] reciprocal,
  output logic [7:0]  square_root
);

  grebe_mul255 u_mul (
    .a(a),
    .b(b),
    .y(product)
  );

  grebe_recip_table u_recip (
    .index(index),
    .value(reciprocal)
  );

  grebe_sqrt_table u_sqrt (
    .index(index),
    .value(square_root)
  );

endmodule
