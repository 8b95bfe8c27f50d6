// Square-root table

module grebe_sqrt_table (
  input  logic [7:0] index,
  output logic [7:0] value
);

  function automatic int integer_sqrt(input int radicand);
    int root;
    root = 0;
    while ((root + 1) * (root + 1) <= radicand) begin
      root++;
    end
    return root;
  endfunction

  function automatic logic [7:0] square_root_entry(input int position);
    return 8'((integer_sqrt(1020 * position) + 1) >> 1);
  endfunction

  logic [7:0] entries [256];

  // Fill the entries at elaboration
  for (genvar i = 0; i < 256; i++) begin : g_entry
    localparam logic [7:0] ENTRY = square_root_entry(i);
    assign entries[i] = ENTRY;
  end

  assign value = entries[index];

endmodule
