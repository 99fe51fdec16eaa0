module chest_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [15:0] noise_var,
  input  logic        rc_start,
  input  logic        rc_antenna,
  input  logic [31:0] rc_e,
  input  logic [2:0]  rc_tvalid,
  input  logic [95:0] rc_t,
  output logic        rc_done,
  output logic [15:0] rm0,
  output logic [5:0]  es0,
  output logic [15:0] rm1,
  output logic [5:0]  es1,
  input  logic        tu_start,
  input  logic [2:0]  tu_vector,
  input  logic        tu_antenna,
  input  logic [3:0]  tu_shift,
  input  logic [1:0]  tu_slot,
  output logic        tu_done,
  output logic [1:0]  gb_rd_slot,
  output logic [3:0]  gb_rd_index,
  input  logic [31:0] gb_rd_data,
  output logic        tm_req,
  output logic        tm_we,
  output logic [5:0]  tm_addr,
  output logic [63:0] tm_wdata,
  input  logic        tm_gnt,
  input  logic        tm_rvalid,
  input  logic [63:0] tm_rdata
);

  localparam logic [4:0] RECIP_LOAD = 5'd6;
  localparam logic [4:0] RECIP_LAST = 5'd23;
  localparam logic [4:0] PRODUCT_LOAD = 5'd7;
  localparam logic [4:0] PRODUCT_FIRST = 5'd8;
  localparam logic [4:0] RC_LAST = 5'd25;

  logic               gated_clk;
  logic [15:0]        tap_clk;

  // reciprocal control
  logic [4:0]         rc_step;

  // reciprocal datapath
  logic               rc_antenna_q;
  logic [15:0]        noise_var_q;
  logic signed [15:0] e_re;
  logic signed [15:0] e_im;
  logic signed [31:0] t0_q;
  logic signed [31:0] t1_q;
  logic signed [31:0] t2_q;
  logic signed [33:0] sum_base;
  logic signed [31:0] sum_term;
  logic signed [33:0] sum;
  logic [27:0]        s_q;
  logic [4:0]         zeros;
  logic [4:0]         zeros_q;
  logic [27:0]        normalized;
  logic [15:0]        ms_q;
  logic               ms_least_q;
  logic [5:0]         es_q;
  logic [4:0]         right_q;
  logic [15:0]        rm;
  logic [16:0]        quotient;
  logic               product_bit;
  logic signed [33:0] product_re;
  logic signed [33:0] product_im;
  logic [15:0]        u_re;
  logic [15:0]        u_im;
  logic [31:0]        u0;
  logic [31:0]        u1;

  // tap update control
  logic               tu_busy;
  logic [3:0]         reads_issued;
  logic [3:0]         words_received;
  logic [4:0]         taps_issued;
  logic [4:0]         taps_done;
  logic [3:0]         writes_done;
  logic               read_granted;
  logic               write_granted;
  logic [3:0]         reads_next;
  logic [3:0]         writes_next;
  logic               tap_issue;
  logic [4:0]         tap_valid;

  // tap update datapath
  logic [2:0]         tu_vector_q;
  logic               tu_antenna_q;
  logic [3:0]         tu_shift_q;
  logic [15:0][31:0]  taps;
  logic [4:0][3:0]    tap_index;
  logic [31:0]        g_q;
  logic signed [24:0] dh_re_high;
  logic signed [25:0] dh_re_low;
  logic signed [24:0] dh_im_high;
  logic signed [25:0] dh_im_low;
  logic [31:0]        h;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic signed [33:0] rounded_re;
  logic signed [33:0] rounded_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;
  logic signed [18:0] term_re;
  logic signed [18:0] term_im;
  logic signed [18:0] carry_re;
  logic signed [18:0] carry_im;
  logic signed [18:0] decayed_re;
  logic signed [18:0] decayed_im;
  logic [15:0]        new_re;
  logic [15:0]        new_im;

  chest_cg u_cg (
    .clk     (clk),
    .enable  (rc_start | rc_step != 5'd0 | tu_start | tu_busy),
    .test_en (test_mode),
    .gclk    (gated_clk)
  );

  // reciprocal sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rc_step <= 5'd0;
      rc_done <= 1'b0;
    end else begin
      if (rc_start)
        rc_step <= 5'd1;
      else if (rc_step == RC_LAST)
        rc_step <= 5'd0;
      else if (rc_step != 5'd0)
        rc_step <= rc_step + 5'd1;
      rc_done <= rc_step == RC_LAST;
    end
  end

  // inputs
  always_ff @(posedge gated_clk) begin
    if (rc_start) begin
      rc_antenna_q <= rc_antenna;
      noise_var_q <= noise_var;
      e_re <= rc_e[15:0];
      e_im <= rc_e[31:16];
      t0_q <= rc_tvalid[0] ? rc_t[31:0] : 32'd0;
      t1_q <= rc_tvalid[1] ? rc_t[63:32] : 32'd0;
      t2_q <= rc_tvalid[2] ? rc_t[95:64] : 32'd0;
    end
  end

  // variance, one t a cycle
  assign sum_base = rc_step == 5'd1 ? {13'd0, noise_var_q, 5'd0} : sum;
  assign sum_term = rc_step == 5'd1 ? t0_q : rc_step == 5'd2 ? t1_q : t2_q;

  always_ff @(posedge gated_clk) begin
    if (rc_step != 5'd0 && rc_step <= 5'd3)
      sum <= sum_base + sum_term;
  end

  // the lanes bound each t to 2^24, so s stays below 2^28; a larger sum is held at 2^28 - 1
  always_ff @(posedge gated_clk) begin
    if (sum < 34'sd1)
      s_q <= 28'd1;
    else if (sum[33:28] != 6'd0)
      s_q <= 28'hfffffff;
    else
      s_q <= sum[27:0];
  end

  // exponent
  always_comb begin
    zeros = 5'd27;
    for (int b = 0; b < 28; b++)
      if (s_q[b])
        zeros = 5'(27 - b);
  end

  always_ff @(posedge gated_clk) begin
    zeros_q <= zeros;
  end

  // mantissa
  assign normalized = s_q << zeros_q;

  always_ff @(posedge gated_clk) begin
    ms_q <= normalized[27:12];
    ms_least_q <= normalized[27:12] == 16'h8000;
    es_q <= 6'd12 - {1'b0, zeros_q};
    right_q <= 5'd27 - zeros_q;
  end

  chest_recip u_recip (
    .clk      (gated_clk),
    .load     (rc_step == RECIP_LOAD),
    .run      (rc_step > RECIP_LOAD && rc_step <= RECIP_LAST),
    .divisor  (ms_q),
    .quotient (quotient)
  );

  assign rm = quotient[16] ? 16'hffff : quotient[15:0];

  // e * rm by Horner's rule on the quotient bits as they leave the divider; for ms = 2^15
  // the quotient 2^16 is clamped, so the bits of 65535 go in instead
  assign product_bit = ms_least_q ? rc_step != PRODUCT_FIRST : quotient[0];

  always_ff @(posedge gated_clk) begin
    if (rc_step == PRODUCT_LOAD) begin
      product_re <= 34'sd0;
      product_im <= 34'sd0;
    end else begin
      product_re <= (product_re <<< 1) + (product_bit ? e_re : 16'sd0);
      product_im <= (product_im <<< 1) + (product_bit ? e_im : 16'sd0);
    end
  end

  // u of the antenna
  chest_satshift u_satshift_re (
    .value       (product_re),
    .right_shift (right_q),
    .result      (u_re)
  );

  chest_satshift u_satshift_im (
    .value       (product_im),
    .right_shift (right_q),
    .result      (u_im)
  );

  always_ff @(posedge gated_clk) begin
    if (rc_step == RC_LAST) begin
      if (rc_antenna_q) begin
        rm1 <= rm;
        es1 <= es_q;
        u1 <= {u_im, u_re};
      end else begin
        rm0 <= rm;
        es0 <= es_q;
        u0 <= {u_im, u_re};
      end
    end
  end

  // tap memory requests: the eight reads, then each word once its two taps are back
  assign read_granted = tm_req && tm_gnt && !tm_we;
  assign write_granted = tm_req && tm_gnt && tm_we;
  assign reads_next = reads_issued + {3'd0, read_granted};
  assign writes_next = writes_done + {3'd0, write_granted};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tu_busy <= 1'b0;
      tu_done <= 1'b0;
      reads_issued <= 4'd0;
      writes_done <= 4'd0;
      tm_req <= 1'b0;
      tm_we <= 1'b0;
      tm_addr <= 6'd0;
    end else begin
      tu_done <= write_granted && writes_done == 4'd7;
      if (tu_start) begin
        tu_busy <= 1'b1;
        reads_issued <= 4'd0;
        writes_done <= 4'd0;
        tm_req <= 1'b1;
        tm_we <= 1'b0;
        tm_addr <= {tu_vector, 3'd0};
      end else begin
        if (write_granted && writes_done == 4'd7)
          tu_busy <= 1'b0;
        reads_issued <= reads_next;
        writes_done <= writes_next;
        if (!tm_req || tm_gnt) begin
          if (tu_busy && reads_next != 4'd8) begin
            tm_req <= 1'b1;
            tm_we <= 1'b0;
            tm_addr <= {tu_vector_q, reads_next[2:0]};
          end else if (tu_busy && writes_next != 4'd8 && {writes_next, 1'b0} + 5'd2 <= taps_done) begin
            tm_req <= 1'b1;
            tm_we <= 1'b1;
            tm_addr <= {tu_vector_q, writes_next[2:0]};
          end else begin
            tm_req <= 1'b0;
          end
        end
      end
    end
  end

  assign tm_wdata = {taps[{tm_addr[2:0], 1'b1}], taps[{tm_addr[2:0], 1'b0}]};

  // tap issue, once the word of the tap is in
  assign tap_issue = tu_busy && taps_issued != 5'd16 && words_received > {1'b0, taps_issued[3:1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_received <= 4'd0;
      taps_issued <= 5'd0;
      taps_done <= 5'd0;
      tap_valid <= 5'd0;
      gb_rd_index <= 4'd0;
    end else begin
      if (tu_start) begin
        words_received <= 4'd0;
        taps_issued <= 5'd0;
        taps_done <= 5'd0;
      end else begin
        if (tm_rvalid)
          words_received <= words_received + 4'd1;
        if (tap_issue)
          taps_issued <= taps_issued + 5'd1;
        if (tap_valid[4])
          taps_done <= taps_done + 5'd1;
      end
      if (tap_issue)
        gb_rd_index <= taps_issued[3:0];
      tap_valid <= {tap_valid[3:0], tap_issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tu_start) begin
      tu_vector_q <= tu_vector;
      tu_antenna_q <= tu_antenna;
      tu_shift_q <= tu_shift;
      gb_rd_slot <= tu_slot;
    end
  end

  // tap pipeline: the gain arrives two cycles after its index
  always_ff @(posedge gated_clk) begin
    tap_index[0] <= taps_issued[3:0];
    for (int k = 1; k <= 4; k++)
      tap_index[k] <= tap_index[k - 1];
    g_q <= gb_rd_data;
  end

  chest_cmul u_cmul (
    .clk     (gated_clk),
    .a       (g_q),
    .b       (tu_antenna_q ? u1 : u0),
    .re_high (dh_re_high),
    .re_low  (dh_re_low),
    .im_high (dh_im_high),
    .im_low  (dh_im_low)
  );

  // h + round15(g * u) in one sum
  assign h = taps[tap_index[3]];
  assign h_re = h[15:0];
  assign h_im = h[31:16];
  assign rounded_re = (h_re <<< 15) + 34'sh4000 + (dh_re_high <<< 8) + dh_re_low;
  assign rounded_im = (h_im <<< 15) + 34'sh4000 + (dh_im_high <<< 8) + dh_im_low;

  always_ff @(posedge gated_clk) begin
    sum_re <= rounded_re[33:15];
    sum_im <= rounded_im[33:15];
  end

  // decay(t, n) = t + ~(t >>> n) + 1 - t[n-1], and saturation
  assign term_re = tu_shift_q == 4'd0 ? 19'sd0 : ~(sum_re >>> tu_shift_q);
  assign term_im = tu_shift_q == 4'd0 ? 19'sd0 : ~(sum_im >>> tu_shift_q);
  assign carry_re = tu_shift_q != 4'd0 && !sum_re[tu_shift_q - 4'd1] ? 19'sd1 : 19'sd0;
  assign carry_im = tu_shift_q != 4'd0 && !sum_im[tu_shift_q - 4'd1] ? 19'sd1 : 19'sd0;
  assign decayed_re = sum_re + term_re + carry_re;
  assign decayed_im = sum_im + term_im + carry_im;
  assign new_re = decayed_re[18:15] != {4{decayed_re[18]}} ? {decayed_re[18], {15{~decayed_re[18]}}} : decayed_re[15:0];
  assign new_im = decayed_im[18:15] != {4{decayed_im[18]}} ? {decayed_im[18], {15{~decayed_im[18]}}} : decayed_im[15:0];

  // tap store, one clock gate a tap; a read word fills two taps, a result one
  for (genvar k = 0; k < 16; k++) begin : g_tap
    logic        loaded;
    logic [31:0] tap;

    assign loaded = tm_rvalid && words_received[2:0] == k / 2;

    chest_cg u_tap_cg (
      .clk     (clk),
      .enable  (loaded || (tap_valid[4] && tap_index[4] == k)),
      .test_en (test_mode),
      .gclk    (tap_clk[k])
    );

    always_ff @(posedge tap_clk[k]) begin
      tap <= loaded ? tm_rdata[32 * (k % 2) +: 32] : {new_im, new_re};
    end

    assign taps[k] = tap;
  end

endmodule
