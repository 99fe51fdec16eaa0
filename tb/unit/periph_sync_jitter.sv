module chest_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] stage;
  logic [WIDTH-1:0]             d_last;
  logic [WIDTH-1:0]             first;

  always @(posedge clk) begin
    d_last <= d;
  end

  // stands in for the RTL synchronizer: a first stage whose input changed
  // since the previous edge keeps its old value for one edge at random, as a
  // flip-flop that resolves late would, so the crossings see both orders
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        first[i] = d[i];
        if ((d[i] != d_last[i]) && (d[i] != stage[0][i]) && ($urandom_range(0, 1) == 1)) begin
          first[i] = stage[0][i];
        end
      end
      stage <= {stage[STAGES-2:0], first};
    end
  end

  assign q = stage[STAGES-1];

endmodule
