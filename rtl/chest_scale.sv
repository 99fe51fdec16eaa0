module chest_scale (
  input  logic        clk,
  input  logic [15:0] value,
  input  logic        negate,
  input  logic [15:0] rm,
  input  logic [4:0]  right_shift,
  output logic [33:0] product,
  output logic [15:0] result
);

  logic signed [16:0] operand;
  logic signed [8:0]  rm_low;
  logic signed [8:0]  rm_high;
  logic signed [8:0]  carry_low;
  logic signed [8:0]  carry_high;
  logic signed [25:0] part_low;
  logic signed [25:0] part_high;
  logic [15:0]        saturated;

  // -v * rm is taken as ~v * rm + rm, so the negation costs no carry chain of its own
  assign operand = negate ? ~{value[15], value} : {value[15], value};
  assign rm_low = {1'b0, rm[7:0]};
  assign rm_high = {1'b0, rm[15:8]};
  assign carry_low = negate ? rm_low : 9'sd0;
  assign carry_high = negate ? rm_high : 9'sd0;

  // partial products
  always_ff @(posedge clk) begin
    part_low <= operand * rm_low + carry_low;
    part_high <= operand * rm_high + carry_high;
  end

  always_ff @(posedge clk) begin
    product <= (part_high <<< 8) + part_low;
  end

  chest_satshift u_satshift (
    .value       (product),
    .right_shift (right_shift),
    .result      (saturated)
  );

  always_ff @(posedge clk) begin
    result <= saturated;
  end

endmodule
