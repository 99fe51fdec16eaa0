module chest_innov (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         start,
  input  logic [2:0]   cell_en,
  input  logic [575:0] chips,
  input  logic [47:0]  sample,
  output logic         tm_req,
  output logic [5:0]   tm_addr,
  input  logic         tm_gnt,
  input  logic         tm_rvalid,
  input  logic [63:0]  tm_rdata,
  output logic         done,
  output logic [31:0]  e0,
  output logic [31:0]  e1
);

  logic        busy;
  logic [5:0]  active;
  logic [2:0]  issue_vector;
  logic [2:0]  issue_word;
  logic [2:0]  issue_next;
  logic        issue_more;
  logic        issue_open;
  logic [2:0]  return_vector;
  logic [2:0]  return_word;
  logic [2:0]  return_next;
  logic        return_more;
  logic [5:0]  start_active;
  logic        start_any;
  logic [2:0]  start_first;
  logic        word_valid;
  logic        word_second;
  logic        word_antenna;
  logic        word_last;
  logic        product_valid;
  logic        product_antenna;
  logic        product_last;
  logic        finish;
  logic        gclk;

  logic [191:0]       cell_chips;
  logic signed [15:0] tap0_re;
  logic signed [15:0] tap0_im;
  logic signed [15:0] tap1_re;
  logic signed [15:0] tap1_im;
  logic signed [5:0]  chip0_re;
  logic signed [5:0]  chip0_im;
  logic signed [5:0]  chip1_re;
  logic signed [5:0]  chip1_im;
  logic signed [21:0] product_re;
  logic signed [21:0] product_im;
  logic signed [27:0] acc0_re;
  logic signed [27:0] acc0_im;
  logic signed [27:0] acc1_re;
  logic signed [27:0] acc1_im;
  logic signed [27:0] acc_re;
  logic signed [27:0] acc_im;
  logic signed [27:0] acc_re_next;
  logic signed [27:0] acc_im_next;

  chest_cg u_cg (
    .clk     (clk),
    .enable  (start | busy),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // active vector order
  always_comb begin
    for (int v = 0; v < 6; v++) begin
      start_active[v] = cell_en[v/2];
    end
    start_any   = |cell_en;
    start_first = 3'd0;
    for (int v = 5; v >= 0; v--) begin
      if (start_active[v]) begin
        start_first = 3'(v);
      end
    end
  end

  always_comb begin
    issue_more = 1'b0;
    issue_next = 3'd0;
    for (int v = 5; v >= 0; v--) begin
      if (active[v] && 3'(v) > issue_vector) begin
        issue_more = 1'b1;
        issue_next = 3'(v);
      end
    end
    return_more = 1'b0;
    return_next = 3'd0;
    for (int v = 5; v >= 0; v--) begin
      if (active[v] && 3'(v) > return_vector) begin
        return_more = 1'b1;
        return_next = 3'(v);
      end
    end
  end

  // tap reads, one every other cycle so that a word register serves its two taps
  assign tm_addr = {issue_vector, issue_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy            <= 1'b0;
      active          <= 6'd0;
      tm_req          <= 1'b0;
      issue_open      <= 1'b0;
      issue_vector    <= 3'd0;
      issue_word      <= 3'd0;
      return_vector   <= 3'd0;
      return_word     <= 3'd0;
      word_valid      <= 1'b0;
      word_second     <= 1'b0;
      word_antenna    <= 1'b0;
      word_last       <= 1'b0;
      product_valid   <= 1'b0;
      product_antenna <= 1'b0;
      product_last    <= 1'b0;
      finish          <= 1'b0;
      done            <= 1'b0;
    end else begin
      word_valid      <= tm_rvalid;
      word_second     <= word_valid;
      if (tm_rvalid) begin
        word_antenna <= return_vector[0];
        word_last    <= return_word == 3'd7 && !return_more;
      end
      product_valid   <= word_valid || word_second;
      product_antenna <= word_antenna;
      product_last    <= word_second && word_last;
      finish          <= start ? !start_any : product_last;
      done            <= finish;
      if (start) begin
        busy          <= 1'b1;
        active        <= start_active;
        tm_req        <= start_any;
        issue_open    <= start_any;
        issue_vector  <= start_first;
        issue_word    <= 3'd0;
        return_vector <= start_first;
        return_word   <= 3'd0;
      end else begin
        if (finish) begin
          busy <= 1'b0;
        end
        if (tm_req && tm_gnt) begin
          tm_req     <= 1'b0;
          issue_open <= issue_word != 3'd7 || issue_more;
          issue_word <= issue_word + 3'd1;
          if (issue_word == 3'd7) begin
            issue_vector <= issue_next;
          end
        end else if (issue_open) begin
          tm_req <= 1'b1;
        end
        if (tm_rvalid) begin
          return_word <= return_word + 3'd1;
          if (return_word == 3'd7) begin
            return_vector <= return_next;
          end
        end
      end
    end
  end

  // taps and chips of the returned word
  always_comb begin
    case (return_vector[2:1])
      2'd0:    cell_chips = chips[191:0];
      2'd1:    cell_chips = chips[383:192];
      default: cell_chips = chips[575:384];
    endcase
  end

  always_ff @(posedge gclk) begin
    if (tm_rvalid) begin
      {tap1_im, tap1_re, tap0_im, tap0_re} <= tm_rdata;
      {chip0_im, chip0_re} <= cell_chips[(15 - 2*return_word)*12 +: 12];
      {chip1_im, chip1_re} <= cell_chips[(14 - 2*return_word)*12 +: 12];
    end else begin
      {tap0_im, tap0_re}   <= {tap1_im, tap1_re};
      {chip0_im, chip0_re} <= {chip1_im, chip1_re};
    end
  end

  // one complex product
  always_ff @(posedge gclk) begin
    product_re <= chip0_re*tap0_re - chip0_im*tap0_im;
    product_im <= chip0_re*tap0_im + chip0_im*tap0_re;
  end

  // accumulate from the sample down
  assign acc_re      = product_antenna ? acc1_re : acc0_re;
  assign acc_im      = product_antenna ? acc1_im : acc0_im;
  assign acc_re_next = acc_re - 28'(product_re);
  assign acc_im_next = acc_im - 28'(product_im);

  always_ff @(posedge gclk) begin
    if (start) begin
      acc0_re <= {{8{sample[11]}}, sample[11:0], 8'd0};
      acc0_im <= {{8{sample[23]}}, sample[23:12], 8'd0};
      acc1_re <= {{8{sample[35]}}, sample[35:24], 8'd0};
      acc1_im <= {{8{sample[47]}}, sample[47:36], 8'd0};
    end else if (product_valid && !product_antenna) begin
      acc0_re <= acc_re_next;
      acc0_im <= acc_im_next;
    end else if (product_valid) begin
      acc1_re <= acc_re_next;
      acc1_im <= acc_im_next;
    end
  end

  // scale and saturate
  always_ff @(posedge gclk) begin
    if (finish) begin
      e0 <= {saturate(acc0_im[27:6]), saturate(acc0_re[27:6])};
      e1 <= {saturate(acc1_im[27:6]), saturate(acc1_re[27:6])};
    end
  end

  function automatic logic [15:0] saturate(input logic [21:0] value);
    if (value[21:15] != {7{value[21]}}) begin
      return {value[21], {15{!value[21]}}};
    end
    return value[15:0];
  endfunction

endmodule
