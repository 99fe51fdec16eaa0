module chest_lane #(
  parameter int SLOTS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [575:0]         chips,
  input  logic                 gp_start,
  input  logic [1:0]           gp_slot,
  input  logic [1:0]           gp_cell,
  input  logic [2:0]           gp_macro,
  output logic                 gp_busy,
  output logic                 gp_done,
  output logic                 gp_rd_ce,
  output logic [7:0]           gp_rd_addr,
  output logic [2:0]           gp_rd_macro,
  input  logic                 gp_rd_valid,
  input  logic [31:0]          gp_rd_data,
  output logic [SLOTS*32-1:0]  tvar,
  input  logic                 cp_start,
  input  logic [1:0]           cp_slot,
  input  logic [2:0]           cp_macro,
  input  logic [15:0]          cp_rm,
  input  logic [5:0]           cp_es,
  input  logic [3:0]           cp_shift,
  input  logic [15:0]          cp_q,
  output logic                 cp_busy,
  output logic                 cp_done,
  output logic                 cp_rd_ce,
  output logic [7:0]           cp_rd_addr,
  output logic [2:0]           cp_rd_macro,
  input  logic                 cp_rd_valid,
  input  logic [31:0]          cp_rd_data,
  output logic                 cp_wr_ce,
  output logic [7:0]           cp_wr_addr,
  output logic [2:0]           cp_wr_macro,
  output logic [31:0]          cp_wr_data,
  input  logic [1:0]           gb_rd_slot,
  input  logic [3:0]           gb_rd_index,
  output logic [31:0]          gb_rd_data
);

  logic                           gain_clk;
  logic                           cov_clk;
  logic [SLOTS-1:0]               slot_clk;

  logic [SLOTS-1:0][15:0][31:0]   gain;
  logic [SLOTS-1:0][25:0]         t_sum;

  // gain engine control
  logic [7:0]                     gp_received;
  logic                           g1_valid;
  logic                           g2_valid;
  logic                           gain_write;
  logic                           t_busy;
  logic                           t_odd;
  logic [1:0]                     t_digit;
  logic                           t_last;

  // gain engine datapath
  logic [1:0]                     gp_slot_q;
  logic [1:0]                     gp_cell_q;
  logic [15:0][11:0]              cell_chips;
  logic [11:0]                    chip_j;
  logic [31:0]                    g1_p;
  logic [11:0]                    g1_x;
  logic [7:0]                     g1_index;
  logic [11:0]                    x_row;
  logic signed [16:0]             p_re;
  logic signed [16:0]             p_im;
  logic signed [5:0]              x_re;
  logic signed [5:0]              x_im;
  logic signed [25:0]             acc_re;
  logic signed [25:0]             acc_im;
  logic signed [25:0]             acc_re_base;
  logic signed [25:0]             acc_im_base;
  logic [7:0]                     g2_index;
  logic [15:0]                    g_re;
  logic [15:0]                    g_im;
  logic signed [15:0]             t_g_re;
  logic signed [15:0]             t_g_im;
  logic [5:0]                     t_x_re;
  logic [5:0]                     t_x_im;
  logic [3:0]                     t_row;
  logic signed [15:0]             t_g;
  logic [6:0]                     t_x;
  logic [2:0]                     t_booth;
  logic signed [16:0]             t_multiple;
  logic signed [25:0]             t_shifted;
  logic                           t_negative;
  logic signed [25:0]             t_addend;
  logic signed [25:0]             t_carry;
  logic signed [25:0]             t_base;
  logic [15:0]                    peak_size;
  logic [16:0]                    peak_key;
  logic [SLOTS-1:0][16:0]         g_peak;

  // covariance engine control
  logic [7:0]                     cp_received;
  logic [7:1]                     c_valid;
  logic [3:0]                     gb_index;

  // covariance engine datapath
  logic [1:0]                     cp_slot_q;
  logic [15:0]                    cp_rm_q;
  logic [16:0]                    cp_peak;
  logic [15:0]                    peak_part;
  logic [3:1]                     peak_stage;
  logic [15:0]                    scale_re_value;
  logic [33:0]                    scale_re_product;
  logic [20:0]                    peak_product;
  logic [4:0]                     peak_bits;
  logic [4:0]                     cp_right_q;
  logic [3:0]                     cp_shift_q;
  logic [15:0]                    cp_q_q;
  logic [31:0]                    g_j;
  logic                           row_start;
  logic [31:0]                    g_next;
  logic [3:1][31:0]               c_g_i;
  logic [5:1][31:0]               c_p;
  logic [7:1]                     c_diag;
  logic [15:0]                    c3_w_re;
  logic [15:0]                    c3_w_im;
  logic signed [24:0]             c4_re_high;
  logic signed [25:0]             c4_re_low;
  logic signed [24:0]             c4_im_high;
  logic signed [25:0]             c4_im_low;
  logic signed [33:0]             c5_product_re;
  logic signed [33:0]             c5_product_im;
  logic signed [16:0]             c5_p_re;
  logic signed [16:0]             c5_p_im;
  logic signed [34:0]             c5_d_re;
  logic signed [34:0]             c5_d_im;
  logic signed [18:0]             c6_d_re;
  logic signed [18:0]             c6_d_im;
  logic signed [18:0]             c6_term_re;
  logic signed [18:0]             c6_term_im;
  logic signed [18:0]             c6_carry_re;
  logic signed [18:0]             c6_carry_im;
  logic signed [18:0]             c7_t_re;
  logic signed [18:0]             c7_t_im;
  logic signed [19:0]             c7_term_re;
  logic signed [19:0]             c7_term_im;
  logic signed [19:0]             c7_carry_re;
  logic signed [19:0]             c7_carry_im;
  logic signed [19:0]             c7_noise;
  logic signed [19:0]             c7_f_re;
  logic signed [19:0]             c7_f_im;
  logic [15:0]                    out_re;
  logic [15:0]                    out_im;

  // clock gates
  chest_cg u_gain_cg (
    .clk     (clk),
    .enable  (gp_start | gp_busy),
    .test_en (test_mode),
    .gclk    (gain_clk)
  );

  chest_cg u_cov_cg (
    .clk     (clk),
    .enable  (cp_start | cp_busy),
    .test_en (test_mode),
    .gclk    (cov_clk)
  );

  // gain buffers, one ring a slot: a gain write shifts in at the top, and each entry of a
  // covariance pass turns the ring by one so that g_j always stands at entry 0
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              turn;
    logic [15:0][31:0] ring;

    assign turn = cp_rd_valid && cp_slot_q == s;

    chest_cg u_slot_cg (
      .clk     (clk),
      .enable  ((gain_write && gp_slot_q == s) || turn),
      .test_en (test_mode),
      .gclk    (slot_clk[s])
    );

    always_ff @(posedge slot_clk[s]) begin
      ring <= {turn ? ring[0] : {g_im, g_re}, ring[15:1]};
    end

    assign gain[s] = ring;

    assign tvar[s * 32 +: 32] = {{6{t_sum[s][25]}}, t_sum[s]};
  end

  // a ring that a covariance pass has turned r times holds g_k at entry k - r
  assign gb_index = gb_rd_index - (gb_rd_slot == cp_slot_q ? cp_received[3:0] : 4'd0);

  always_ff @(posedge clk) begin
    gb_rd_data <= gain[gb_rd_slot][gb_index];
  end

  // gain engine requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gp_busy <= 1'b0;
      gp_rd_ce <= 1'b0;
      gp_rd_addr <= 8'd0;
      gp_rd_macro <= 3'd0;
    end else begin
      if (gp_start) begin
        gp_busy <= 1'b1;
        gp_rd_ce <= 1'b1;
        gp_rd_addr <= 8'd0;
        gp_rd_macro <= gp_macro;
      end else begin
        if (t_last && t_row == 4'd15)
          gp_busy <= 1'b0;
        if (gp_rd_ce) begin
          gp_rd_ce <= gp_rd_addr != 8'd255;
          gp_rd_addr <= gp_rd_addr + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gp_received <= 8'd0;
      g1_valid <= 1'b0;
      g2_valid <= 1'b0;
      t_busy <= 1'b0;
      t_odd <= 1'b0;
      t_digit <= 2'd0;
      gp_done <= 1'b0;
    end else begin
      if (gp_rd_valid)
        gp_received <= gp_received + 8'd1;
      g1_valid <= gp_rd_valid;
      g2_valid <= g1_valid;
      if (gain_write) begin
        t_busy <= 1'b1;
        t_odd <= 1'b0;
        t_digit <= 2'd0;
      end else if (t_busy) begin
        t_busy <= !t_last;
        t_odd <= t_odd ^ (t_digit == 2'd2);
        t_digit <= t_digit == 2'd2 ? 2'd0 : t_digit + 2'd1;
      end
      gp_done <= t_last && t_row == 4'd15;
    end
  end

  always_ff @(posedge gain_clk) begin
    if (gp_start) begin
      gp_slot_q <= gp_slot;
      gp_cell_q <= gp_cell;
    end
  end

  // x_j = c[15 - j] of the cell
  always_comb begin
    case (gp_cell_q)
      2'd1:    cell_chips = chips[383:192];
      2'd2:    cell_chips = chips[575:384];
      default: cell_chips = chips[191:0];
    endcase
  end

  assign chip_j = cell_chips[4'd15 - gp_received[3:0]];

  // entry capture; x_i passes with the diagonal entry and waits for the end of its row
  always_ff @(posedge gain_clk) begin
    g1_p <= gp_rd_data;
    g1_x <= chip_j;
    g1_index <= gp_received;
    if (gp_rd_valid && gp_received[7:4] == gp_received[3:0])
      x_row <= chip_j;
  end

  // row sums of P_ij * conj(x_j)
  assign p_re = g1_index[7:4] == g1_index[3:0] ? {1'b0, g1_p[15:0]} : {g1_p[15], g1_p[15:0]};
  assign p_im = {g1_p[31], g1_p[31:16]};
  assign x_re = g1_x[5:0];
  assign x_im = g1_x[11:6];
  assign acc_re_base = g1_index[3:0] == 4'd0 ? 26'sd0 : acc_re;
  assign acc_im_base = g1_index[3:0] == 4'd0 ? 26'sd0 : acc_im;

  always_ff @(posedge gain_clk) begin
    if (g1_valid) begin
      acc_re <= acc_re_base + p_re * x_re + p_im * x_im;
      acc_im <= acc_im_base + p_im * x_re - p_re * x_im;
    end
    g2_index <= g1_index;
  end

  // g_i = sat16(G_i >>> 6)
  assign gain_write = g2_valid && g2_index[3:0] == 4'd15;
  assign g_re = acc_re[25:21] == {5{acc_re[25]}} ? acc_re[21:6] : {acc_re[25], {15{~acc_re[25]}}};
  assign g_im = acc_im[25:21] == {5{acc_im[25]}} ? acc_im[21:6] : {acc_im[25], {15{~acc_im[25]}}};

  always_ff @(posedge gain_clk) begin
    if (gain_write) begin
      t_g_re <= g_re;
      t_g_im <= g_im;
      t_x_re <= x_row[5:0];
      t_x_im <= x_row[11:6];
      t_row <= g2_index[7:4];
    end
  end

  // t = sum of Re(x_i * g_i), one radix-4 digit of x a cycle: three digits of xr * gr, then
  // three of xi * gi subtracted; a row leaves at least 16 cycles for its six
  assign t_last = t_busy && t_odd && t_digit == 2'd2;
  assign t_g = t_odd ? t_g_im : t_g_re;
  assign t_x = {t_odd ? t_x_im : t_x_re, 1'b0};
  assign t_booth = t_x[2 * t_digit +: 3];
  assign t_multiple = t_booth == 3'b011 || t_booth == 3'b100 ? t_g <<< 1 : t_booth == 3'b000 || t_booth == 3'b111 ? 17'sd0 : t_g;
  assign t_shifted = t_multiple <<< (2 * t_digit);
  assign t_negative = t_booth[2] ^ t_odd;
  assign t_addend = t_negative ? ~t_shifted : t_shifted;
  assign t_carry = t_negative ? 26'sd1 : 26'sd0;
  assign t_base = t_row == 4'd0 && !t_odd && t_digit == 2'd0 ? 26'sd0 : t_sum[gp_slot_q];

  always_ff @(posedge gain_clk) begin
    if (t_busy)
      t_sum[gp_slot_q] <= t_base + t_addend + t_carry;
  end

  // largest part p of conj(g) in a slot, taken as the t sum takes each g_i's real and then
  // its imaginary part. The key is |p| and a low bit that is 1 for p >= 0, so it orders the
  // parts as |p| * rm - (p < 0), the bound that a part of w must meet to fit 16 bits.
  assign peak_size = t_g[15] ? 16'(-t_g) : t_g;
  assign peak_key = {peak_size, t_odd ? t_g[15] : !t_g[15]};

  always_ff @(posedge gain_clk) begin
    if (t_busy && t_digit == 2'd0 && (t_row == 4'd0 && !t_odd || peak_key > g_peak[gp_slot_q]))
      g_peak[gp_slot_q] <= peak_key;
  end

  // covariance engine requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_busy <= 1'b0;
      cp_rd_ce <= 1'b0;
      cp_rd_addr <= 8'd0;
      cp_rd_macro <= 3'd0;
    end else begin
      if (cp_start) begin
        cp_busy <= 1'b1;
        cp_rd_ce <= 1'b1;
        cp_rd_addr <= 8'd0;
        cp_rd_macro <= cp_macro;
      end else begin
        if (cp_wr_ce && cp_wr_addr == 8'd255)
          cp_busy <= 1'b0;
        if (cp_rd_ce) begin
          cp_rd_ce <= cp_rd_addr != 8'd255;
          cp_rd_addr <= cp_rd_addr + 8'd1;
        end
      end
    end
  end

  assign cp_wr_macro = cp_rd_macro;

  // writes leave in read order, so the write address counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cp_received <= 8'd0;
      c_valid <= 7'd0;
      peak_stage <= 3'd0;
      cp_wr_ce <= 1'b0;
      cp_wr_addr <= 8'hff;
      cp_done <= 1'b0;
    end else begin
      if (cp_rd_valid)
        cp_received <= cp_received + 8'd1;
      c_valid <= {c_valid[6:1], cp_rd_valid};
      peak_stage <= {peak_stage[2:1], cp_start};
      cp_wr_ce <= c_valid[7];
      if (c_valid[7])
        cp_wr_addr <= cp_wr_addr + 8'd1;
      cp_done <= cp_wr_ce && cp_wr_addr == 8'd255;
    end
  end

  always_ff @(posedge cov_clk) begin
    if (cp_start) begin
      cp_slot_q <= cp_slot;
      cp_rm_q <= cp_rm;
      cp_shift_q <= cp_shift;
      cp_q_q <= cp_q;
    end
  end

  // g_i of the row: g_next takes g_(i+1) as it passes entry 0 of the ring in row i
  assign g_j = gain[cp_slot_q][0];
  assign row_start = cp_received[3:0] == 4'd0;

  always_ff @(posedge cov_clk) begin
    if (cp_rd_valid && cp_received[3:0] == cp_received[7:4] + 4'd1)
      g_next <= g_j;
    if (cp_rd_valid && row_start)
      c_g_i[1] <= cp_received[7:4] == 4'd0 ? g_j : g_next;
  end

  // entry capture
  always_ff @(posedge cov_clk) begin
    c_p[1] <= cp_rd_data;
    c_diag[1] <= cp_received[7:4] == cp_received[3:0];
  end

  always_ff @(posedge cov_clk) begin
    for (int k = 2; k <= 5; k++)
      c_p[k] <= c_p[k - 1];
    for (int k = 2; k <= 7; k++)
      c_diag[k] <= c_diag[k - 1];
    for (int k = 2; k <= 3; k++)
      c_g_i[k] <= c_g_i[k - 1];
  end

  // the shift of w: the smallest from that of u up at which the slot's largest part, and so
  // every part, stays within 16 bits. The real scaler multiplies that part's magnitude by rm
  // in the cycles before the first entry arrives; a magnitude of 2^15 is taken apart.
  assign cp_peak = g_peak[cp_slot_q];
  assign peak_part = cp_peak[16:1];
  assign scale_re_value = cp_rd_valid ? g_j[15:0] : {1'b0, peak_part[14:0]};
  assign peak_product = scale_re_product[30:10] - 21'(!cp_peak[0] && scale_re_product[9:0] == 10'd0);

  // the bit length of |p| * rm - (p < 0) less 10, which is the least right shift of the scaler
  always_comb begin
    peak_bits = 5'd0;
    for (int b = 0; b < 21; b++)
      if (peak_product[b])
        peak_bits = 5'(b + 1);
    if (peak_part[15])
      peak_bits = cp_rm_q == 16'h8000 && !cp_peak[0] ? 5'd20 : 5'd21;
  end

  always_ff @(posedge cov_clk) begin
    if (cp_start)
      cp_right_q <= cp_es[4:0] + 5'd15;
    else if (peak_stage[3] && peak_bits > cp_right_q)
      cp_right_q <= peak_bits;
  end

  // w_j = scale(conj(g_j)) at that shift
  chest_scale u_scale_re (
    .clk         (cov_clk),
    .value       (scale_re_value),
    .negate      (1'b0),
    .rm          (cp_rm_q),
    .right_shift (cp_right_q),
    .product     (scale_re_product),
    .result      (c3_w_re)
  );

  chest_scale u_scale_im (
    .clk         (cov_clk),
    .value       (g_j[31:16]),
    .negate      (1'b1),
    .rm          (cp_rm_q),
    .right_shift (cp_right_q),
    .product     (),
    .result      (c3_w_im)
  );

  // g_i * w_j
  chest_cmul u_cmul (
    .clk     (cov_clk),
    .a       (c_g_i[3]),
    .b       ({c3_w_im, c3_w_re}),
    .re_high (c4_re_high),
    .re_low  (c4_re_low),
    .im_high (c4_im_high),
    .im_low  (c4_im_low)
  );

  // product parts joined in a stage of their own, so that the subtraction is one add
  always_ff @(posedge cov_clk) begin
    c5_product_re <= (34'(c4_re_high) <<< 8) + 34'(c4_re_low);
    c5_product_im <= (34'(c4_im_high) <<< 8) + 34'(c4_im_low);
  end

  // P - round15(product) in one sum: adding 2^14 - 1 turns the floor of the rounded
  // product into the ceiling of its negation
  assign c5_p_re = c_diag[5] ? {1'b0, c_p[5][15:0]} : {c_p[5][15], c_p[5][15:0]};
  assign c5_p_im = {c_p[5][31], c_p[5][31:16]};
  assign c5_d_re = (c5_p_re <<< 15) + 35'sh3fff - c5_product_re;
  assign c5_d_im = (c5_p_im <<< 15) + 35'sh3fff - c5_product_im;

  always_ff @(posedge cov_clk) begin
    c6_d_re <= c5_d_re[33:15];
    c6_d_im <= c5_d_im[33:15];
  end

  // decay(t, n) = t + ~(t >>> n) + 1 - t[n-1], so each step is one sum with a carry in
  assign c6_term_re = cp_shift_q == 4'd0 ? 19'sd0 : ~(c6_d_re >>> cp_shift_q);
  assign c6_term_im = cp_shift_q == 4'd0 ? 19'sd0 : ~(c6_d_im >>> cp_shift_q);
  assign c6_carry_re = cp_shift_q != 4'd0 && !c6_d_re[cp_shift_q - 4'd1] ? 19'sd1 : 19'sd0;
  assign c6_carry_im = cp_shift_q != 4'd0 && !c6_d_im[cp_shift_q - 4'd1] ? 19'sd1 : 19'sd0;

  always_ff @(posedge cov_clk) begin
    c7_t_re <= c6_d_re + c6_term_re + c6_carry_re;
    c7_t_im <= c6_d_im + c6_term_im + c6_carry_im;
  end

  // second decay step, process noise and saturation
  assign c7_term_re = cp_shift_q == 4'd0 ? 20'sd0 : ~(c7_t_re >>> cp_shift_q);
  assign c7_term_im = cp_shift_q == 4'd0 ? 20'sd0 : ~(c7_t_im >>> cp_shift_q);
  assign c7_carry_re = cp_shift_q != 4'd0 && !c7_t_re[cp_shift_q - 4'd1] ? 20'sd1 : 20'sd0;
  assign c7_carry_im = cp_shift_q != 4'd0 && !c7_t_im[cp_shift_q - 4'd1] ? 20'sd1 : 20'sd0;
  assign c7_noise = c_diag[7] ? {4'd0, cp_q_q} : 20'd0;
  assign c7_f_re = c7_t_re + c7_term_re + c7_carry_re + c7_noise;
  assign c7_f_im = c7_t_im + c7_term_im + c7_carry_im;

  // the diagonal is real
  always_comb begin
    if (c_diag[7])
      out_re = c7_f_re[19] ? 16'h0000 : c7_f_re[18:16] != 3'd0 ? 16'hffff : c7_f_re[15:0];
    else if (c7_f_re[19:15] != {5{c7_f_re[19]}})
      out_re = {c7_f_re[19], {15{~c7_f_re[19]}}};
    else
      out_re = c7_f_re[15:0];
    if (c_diag[7])
      out_im = 16'h0000;
    else if (c7_f_im[19:15] != {5{c7_f_im[19]}})
      out_im = {c7_f_im[19], {15{~c7_f_im[19]}}};
    else
      out_im = c7_f_im[15:0];
  end

  always_ff @(posedge cov_clk) begin
    cp_wr_data <= {out_im, out_re};
  end

endmodule
