module chest_satshift (
  input  logic [33:0] value,
  input  logic [4:0]  right_shift,
  output logic [15:0] result
);

  logic signed [38:0] widened;
  logic signed [38:0] shifted;

  // the left shifts of up to 5 come first so that one right shift covers every exponent
  assign widened = {value, 5'b0};
  assign shifted = widened >>> right_shift;

  always_comb begin
    if (shifted[38:15] != {24{shifted[38]}})
      result = shifted[38] ? 16'h8000 : 16'h7fff;
    else
      result = shifted[15:0];
  end

endmodule
