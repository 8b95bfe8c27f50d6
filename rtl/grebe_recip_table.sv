// Reciprocal table

module grebe_recip_table (
  input  logic [7:0]  index,
  output logic [15:0] value
);

  function automatic logic [15:0] reciprocal_entry(input int divisor);
    if (divisor == 0) begin
      return 16'd0;
    end
    return 16'((65280 + divisor / 2) / divisor);
  endfunction

  logic [15:0] entries [256];

  // Fill the entries at elaboration
  for (genvar d = 0; d < 256; d++) begin : g_entry
    localparam logic [15:0] ENTRY = reciprocal_entry(d);
    assign entries[d] = ENTRY;
  end

  assign value = entries[index];

endmodule
