module chest_cmul (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [24:0] re_high,
  output logic [25:0] re_low,
  output logic [24:0] im_high,
  output logic [25:0] im_low
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  assign a_re = a[15:0];
  assign a_im = a[31:16];
  assign b_re_low = {1'b0, b[7:0]};
  assign b_im_low = {1'b0, b[23:16]};
  assign b_re_high = b[15:8];
  assign b_im_high = b[31:24];

  // the product is (high << 8) + low; the reader adds the two halves into its own sum
  always_ff @(posedge clk) begin
    re_low <= a_re * b_re_low - a_im * b_im_low;
    re_high <= a_re * b_re_high - a_im * b_im_high;
    im_low <= a_re * b_im_low + a_im * b_re_low;
    im_high <= a_re * b_im_high + a_im * b_re_high;
  end

endmodule
