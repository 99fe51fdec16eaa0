module chest_recip (
  input  logic        clk,
  input  logic        load,
  input  logic        run,
  input  logic [15:0] divisor,
  output logic [16:0] quotient
);

  logic [16:0] remainder;
  logic [17:0] doubled;
  logic [17:0] difference;

  assign doubled = {remainder, 1'b0};
  assign difference = doubled - {2'b00, divisor};

  // restoring division of 2^31, one quotient bit a cycle; the remainder starts at 2^14
  // because the quotient bits above bit 16 are zero for a divisor of 2^15 or more
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 17'h04000;
      quotient <= 17'd0;
    end else if (run) begin
      remainder <= difference[17] ? doubled[16:0] : difference[16:0];
      quotient <= {quotient[15:0], ~difference[17]};
    end
  end

endmodule
