module chest_sample_fifo (
  input  logic        test_mode,

  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [48:0] wr_data,
  output logic        wr_peer_reset,

  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [48:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_peer_reset
);

  logic [48:0] word [8];
  logic [7:0]  word_clk;

  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_wr;
  logic        rd_alive_wr;
  logic        full;
  logic        push;

  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_rd;
  logic        wr_alive_rd;
  logic        pop;

  // write side; the front-end reset leaves it alone, so that words written before it
  // are still read, and only the core reset, seen here, clears the write pointer
  chest_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_wr_peer_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_rst_n),
    .q     (rd_alive_wr)
  );

  chest_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (1'b1),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  for (genvar i = 0; i < 4; i++) begin : g_wr_bin
    assign wr_bin[i] = ^wr_gray[3:i];
  end

  assign wr_peer_reset = ~rd_alive_wr;
  assign full          = (wr_gray == {~rd_gray_wr[3:2], rd_gray_wr[1:0]});
  assign push          = wr_en & ~full;
  assign wr_bin_next   = wr_bin + 4'd1;

  // clear the write pointer while the read side's reset is seen, as that reset
  // clears the read pointer, so that no stale word is read again
  always_ff @(posedge wr_clk) begin
    if (!rd_alive_wr) begin
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // word store
  for (genvar i = 0; i < 8; i++) begin : g_word
    chest_cg u_cg (
      .clk     (wr_clk),
      .enable  (push & (wr_bin[2:0] == i)),
      .test_en (test_mode),
      .gclk    (word_clk[i])
    );

    logic [48:0] data;

    always_ff @(posedge word_clk[i]) begin
      data <= wr_data;
    end

    assign word[i] = data;
  end

  // read side
  chest_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rd_peer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_rst_n),
    .q     (wr_alive_rd)
  );

  chest_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_rd)
  );

  for (genvar i = 0; i < 4; i++) begin : g_rd_bin
    assign rd_bin[i] = ^rd_gray[3:i];
  end

  assign rd_peer_reset = ~wr_alive_rd;
  assign rd_valid      = rd_gray != wr_gray_rd;
  assign rd_data       = word[rd_bin[2:0]];
  assign pop           = rd_pop & rd_valid;
  assign rd_bin_next   = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
