module chest_covmem #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      gp_rd_ce,
  input  logic [8*LANES-1:0]    gp_rd_addr,
  input  logic [3*LANES-1:0]    gp_rd_macro,
  output logic [LANES-1:0]      gp_rd_valid,
  output logic [32*LANES-1:0]   gp_rd_data,
  input  logic [LANES-1:0]      cp_rd_ce,
  input  logic [8*LANES-1:0]    cp_rd_addr,
  input  logic [3*LANES-1:0]    cp_rd_macro,
  output logic [LANES-1:0]      cp_rd_valid,
  output logic [32*LANES-1:0]   cp_rd_data,
  input  logic [LANES-1:0]      cp_wr_ce,
  input  logic [8*LANES-1:0]    cp_wr_addr,
  input  logic [3*LANES-1:0]    cp_wr_macro,
  input  logic [32*LANES-1:0]   cp_wr_data,
  input  logic                  init_start,
  input  logic [15:0]           init_p0,
  output logic                  init_done
);

  localparam int READERS = 2*LANES;

  logic [READERS-1:0]   rd_ce;
  logic [8*READERS-1:0] rd_addr;
  logic [3*READERS-1:0] rd_macro;
  logic [READERS-1:0]   rd_valid;
  logic [32*READERS-1:0] rd_data;
  logic [5:0]           a_ce;
  logic [7:0]           a_addr [6];
  logic [31:0]          a_rdata [6];
  logic [5:0]           b_ce;
  logic [7:0]           b_addr [6];
  logic [31:0]          b_wdata [6];
  logic                 init_busy;
  logic [7:0]           init_entry;
  logic [15:0]          init_value;

  assign rd_ce    = {cp_rd_ce, gp_rd_ce};
  assign rd_addr  = {cp_rd_addr, gp_rd_addr};
  assign rd_macro = {cp_rd_macro, gp_rd_macro};
  assign {cp_rd_valid, gp_rd_valid} = rd_valid;
  assign {cp_rd_data, gp_rd_data}   = rd_data;

  // init writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy  <= 1'b0;
      init_entry <= 8'd0;
      init_done  <= 1'b0;
    end else begin
      init_done <= init_busy && init_entry == 8'd255;
      if (init_start) begin
        init_busy  <= 1'b1;
        init_entry <= 8'd0;
      end else if (init_busy) begin
        init_busy  <= init_entry != 8'd255;
        init_entry <= init_entry + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (init_start) begin
      init_value <= init_p0;
    end
  end

  for (genvar m = 0; m < 6; m++) begin : g_macro
    logic [READERS-1:0] read_hit;
    logic [LANES-1:0]   write_hit;
    logic [7:0]         read_addr;
    logic [7:0]         write_addr;
    logic [31:0]        write_data;

    // request stage into the macro
    always_comb begin
      read_addr  = 8'd0;
      write_addr = 8'd0;
      write_data = 32'd0;
      for (int r = 0; r < READERS; r++) begin
        read_hit[r] = rd_ce[r] && rd_macro[3*r +: 3] == 3'(m);
        read_addr   = read_addr | ({8{read_hit[r]}} & rd_addr[8*r +: 8]);
      end
      for (int l = 0; l < LANES; l++) begin
        write_hit[l] = cp_wr_ce[l] && cp_wr_macro[3*l +: 3] == 3'(m);
        write_addr   = write_addr | ({8{write_hit[l]}} & cp_wr_addr[8*l +: 8]);
        write_data   = write_data | ({32{write_hit[l]}} & cp_wr_data[32*l +: 32]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_ce[m] <= 1'b0;
        b_ce[m] <= 1'b0;
      end else begin
        a_ce[m] <= |read_hit;
        b_ce[m] <= init_busy || |write_hit;
      end
    end

    always_ff @(posedge clk) begin
      a_addr[m] <= read_addr;
      if (init_busy) begin
        b_addr[m]  <= init_entry;
        b_wdata[m] <= {16'd0, init_entry[7:4] == init_entry[3:0] ? init_value : 16'd0};
      end else begin
        b_addr[m]  <= write_addr;
        b_wdata[m] <= write_data;
      end
    end
  end

  chest_sram_cov u_ram0 (
    .clk     (clk),
    .a_ce    (a_ce[0]),
    .a_addr  (a_addr[0]),
    .a_rdata (a_rdata[0]),
    .b_ce    (b_ce[0]),
    .b_addr  (b_addr[0]),
    .b_wdata (b_wdata[0])
  );

  chest_sram_cov u_ram1 (
    .clk     (clk),
    .a_ce    (a_ce[1]),
    .a_addr  (a_addr[1]),
    .a_rdata (a_rdata[1]),
    .b_ce    (b_ce[1]),
    .b_addr  (b_addr[1]),
    .b_wdata (b_wdata[1])
  );

  chest_sram_cov u_ram2 (
    .clk     (clk),
    .a_ce    (a_ce[2]),
    .a_addr  (a_addr[2]),
    .a_rdata (a_rdata[2]),
    .b_ce    (b_ce[2]),
    .b_addr  (b_addr[2]),
    .b_wdata (b_wdata[2])
  );

  chest_sram_cov u_ram3 (
    .clk     (clk),
    .a_ce    (a_ce[3]),
    .a_addr  (a_addr[3]),
    .a_rdata (a_rdata[3]),
    .b_ce    (b_ce[3]),
    .b_addr  (b_addr[3]),
    .b_wdata (b_wdata[3])
  );

  chest_sram_cov u_ram4 (
    .clk     (clk),
    .a_ce    (a_ce[4]),
    .a_addr  (a_addr[4]),
    .a_rdata (a_rdata[4]),
    .b_ce    (b_ce[4]),
    .b_addr  (b_addr[4]),
    .b_wdata (b_wdata[4])
  );

  chest_sram_cov u_ram5 (
    .clk     (clk),
    .a_ce    (a_ce[5]),
    .a_addr  (a_addr[5]),
    .a_rdata (a_rdata[5]),
    .b_ce    (b_ce[5]),
    .b_addr  (b_addr[5]),
    .b_wdata (b_wdata[5])
  );

  // return stage to each reader
  for (genvar r = 0; r < READERS; r++) begin : g_reader
    logic [2:0]  pending;
    logic [2:0][2:0] macro;
    logic [31:0] data;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending     <= 3'd0;
        rd_valid[r] <= 1'b0;
      end else begin
        pending     <= {pending[1:0], rd_ce[r]};
        rd_valid[r] <= pending[2];
      end
    end

    always_comb begin
      data = 32'd0;
      for (int m = 0; m < 6; m++) begin
        data = data | ({32{macro[2] == 3'(m)}} & a_rdata[m]);
      end
    end

    always_ff @(posedge clk) begin
      macro[0] <= rd_macro[3*r +: 3];
      macro[1] <= macro[0];
      macro[2] <= macro[1];
      if (pending[2]) begin
        rd_data[32*r +: 32] <= data;
      end
    end
  end

endmodule
