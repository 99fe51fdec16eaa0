module chest_remod (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [95:0]  dec_sym,
  input  logic [47:0]  code_en,
  input  logic [47:0]  scramble,
  output logic         done,
  output logic [575:0] chips
);

  logic       busy;
  logic [3:0] chip;
  logic       count_valid;
  logic [3:0] count_chip;
  logic [15:0] walsh;

  // chip sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      chip        <= 4'd0;
      count_valid <= 1'b0;
      count_chip  <= 4'd0;
      done        <= 1'b0;
    end else begin
      count_valid <= busy;
      count_chip  <= chip;
      done        <= count_valid && count_chip == 4'd15;
      if (start) begin
        busy <= 1'b1;
        chip <= 4'd0;
      end else if (busy) begin
        busy <= chip != 4'd15;
        chip <= chip + 4'd1;
      end
    end
  end

  // walsh row of the chip
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      walsh[k] = ^(4'(k) & chip);
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_engine
    logic [15:0] decision_i;
    logic [15:0] decision_q;
    logic [4:0]  enabled_next;
    logic [4:0]  enabled;
    logic [15:0] minus_i;
    logic [15:0] minus_q;
    logic [4:0]  count_i_next;
    logic [4:0]  count_q_next;
    logic [4:0]  count_i;
    logic [4:0]  count_q;
    logic [1:0]  rotation;
    logic        negate_re;
    logic        negate_im;
    logic [5:0]  twice_re;
    logic [5:0]  twice_im;
    logic [5:0]  chip_re;
    logic [5:0]  chip_im;

    // symbol and code count at start
    always_comb begin
      enabled_next = 5'd0;
      for (int k = 0; k < 16; k++) begin
        enabled_next = enabled_next + 5'(code_en[16*c + k]);
      end
    end

    always_ff @(posedge clk) begin
      if (start) begin
        for (int k = 0; k < 16; k++) begin
          decision_i[k] <= dec_sym[32*c + 2*k];
          decision_q[k] <= dec_sym[32*c + 2*k + 1];
        end
        enabled <= enabled_next;
      end
    end

    // count the -1 terms
    assign minus_i = code_en[16*c +: 16] & (decision_i ^ walsh);
    assign minus_q = code_en[16*c +: 16] & (decision_q ^ walsh);

    always_comb begin
      count_i_next = 5'd0;
      count_q_next = 5'd0;
      for (int k = 0; k < 16; k++) begin
        count_i_next = count_i_next + 5'(minus_i[k]);
        count_q_next = count_q_next + 5'(minus_q[k]);
      end
    end

    always_ff @(posedge clk) begin
      count_i <= count_i_next;
      count_q <= count_q_next;
    end

    // scrambling and rotation
    assign rotation  = count_chip[1:0];
    assign negate_re = scramble[16*c + count_chip] ^ rotation[0] ^ rotation[1];
    assign negate_im = scramble[16*c + count_chip] ^ rotation[1];
    assign twice_re  = {rotation[0] ? count_q : count_i, 1'b0};
    assign twice_im  = {rotation[0] ? count_i : count_q, 1'b0};
    assign chip_re   = negate_re ? twice_re - {1'b0, enabled} : {1'b0, enabled} - twice_re;
    assign chip_im   = negate_im ? twice_im - {1'b0, enabled} : {1'b0, enabled} - twice_im;

    always_ff @(posedge clk) begin
      for (int q = 0; q < 16; q++) begin
        if (count_valid && count_chip == 4'(q)) begin
          chips[(16*c + q)*12 +: 12] <= {chip_im, chip_re};
        end
      end
    end
  end

endmodule
