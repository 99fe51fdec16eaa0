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

  // ignore the first chip after our own reset, since the view of the core
  // reset takes two cycles to settle and would count it as dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_slot  <= 1'b0;
    end else begin
      cap_valid <= fe_valid & started;
      cap_slot  <= fe_slot;
    end
  end

  always_ff @(posedge clk) begin
    cap_data <= fe_data;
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
