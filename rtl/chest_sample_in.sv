module chest_sample_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [47:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_slot,
  output logic        wr_en,
  output logic [48:0] wr_data,
  input  logic        wr_peer_reset,
  output logic [7:0]  drop_gray
);

  logic        started;
  logic        cap_valid;
  logic        cap_slot;
  logic [47:0] cap_data;
  logic [7:0]  drop_count;
  logic [7:0]  drop_next;
  logic        drop;

  // no chip is taken in the first cycle after our own reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // capture; our reset stops the taking of chips, but a chip already taken is still
  // written at the next edge, so it has no reset. As the reset falls at any time,
  // cap_valid may resolve late, and it has a whole cycle to do so.
  always_ff @(posedge clk) begin
    cap_valid <= fe_valid & started;
    cap_slot  <= fe_slot;
    cap_data  <= fe_data;
  end

  assign wr_en   = cap_valid & ~wr_peer_reset;
  assign wr_data = {cap_slot, cap_data};

  // dropped-sample counter
  assign drop = cap_valid & wr_peer_reset & (drop_count != 8'hff);

  for (genvar i = 0; i < 8; i++) begin : g_drop_bin
    assign drop_count[i] = ^drop_gray[7:i];
  end

  assign drop_next = drop_count + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_gray <= 8'd0;
    end else if (drop) begin
      drop_gray <= drop_next ^ (drop_next >> 1);
    end
  end

endmodule
