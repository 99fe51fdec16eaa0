module tb_covmem #(
  parameter int LANES = 2
);

  localparam int READERS = 2*LANES;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [LANES-1:0]    gp_rd_ce = '0;
  logic [8*LANES-1:0]  gp_rd_addr = '0;
  logic [3*LANES-1:0]  gp_rd_macro = '0;
  logic [LANES-1:0]    gp_rd_valid;
  logic [32*LANES-1:0] gp_rd_data;
  logic [LANES-1:0]    cp_rd_ce = '0;
  logic [8*LANES-1:0]  cp_rd_addr = '0;
  logic [3*LANES-1:0]  cp_rd_macro = '0;
  logic [LANES-1:0]    cp_rd_valid;
  logic [32*LANES-1:0] cp_rd_data;
  logic [LANES-1:0]    cp_wr_ce = '0;
  logic [8*LANES-1:0]  cp_wr_addr = '0;
  logic [3*LANES-1:0]  cp_wr_macro = '0;
  logic [32*LANES-1:0] cp_wr_data = '0;
  logic                init_start = 1'b0;
  logic [15:0]         init_p0 = '0;
  logic                init_done;

  logic [31:0] memory [6][256];
  logic [31:0] expected [READERS][16];
  int          due [READERS][16];
  int          head [READERS];
  int          tail [READERS];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          reads = 0;
  int          writes = 0;
  int          init_cycles;

  always #5 clk = ~clk;

  chest_covmem #(
    .LANES (LANES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gp_rd_ce    (gp_rd_ce),
    .gp_rd_addr  (gp_rd_addr),
    .gp_rd_macro (gp_rd_macro),
    .gp_rd_valid (gp_rd_valid),
    .gp_rd_data  (gp_rd_data),
    .cp_rd_ce    (cp_rd_ce),
    .cp_rd_addr  (cp_rd_addr),
    .cp_rd_macro (cp_rd_macro),
    .cp_rd_valid (cp_rd_valid),
    .cp_rd_data  (cp_rd_data),
    .cp_wr_ce    (cp_wr_ce),
    .cp_wr_addr  (cp_wr_addr),
    .cp_wr_macro (cp_wr_macro),
    .cp_wr_data  (cp_wr_data),
    .init_start  (init_start),
    .init_p0     (init_p0),
    .init_done   (init_done)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  task automatic push(input int r, input logic [31:0] data);
    expected[r][tail[r]] = data;
    due[r][tail[r]] = cycle + 4;
    tail[r] = (tail[r] + 1) % 16;
  endtask

  // returns of the cycle
  task automatic returns();
    for (int r = 0; r < READERS; r++) begin
      logic        valid;
      logic [31:0] data;

      valid = r < LANES ? gp_rd_valid[r] : cp_rd_valid[r - LANES];
      data  = r < LANES ? gp_rd_data[32*r +: 32] : cp_rd_data[32*(r - LANES) +: 32];
      check(valid == (head[r] != tail[r] && due[r][head[r]] == cycle), $sformatf("reader %0d valid out of time", r));
      if (valid && head[r] != tail[r]) begin
        check(data == expected[r][head[r]], $sformatf("reader %0d data %h expected %h", r, data, expected[r][head[r]]));
        head[r] = (head[r] + 1) % 16;
      end
    end
  endtask

  // one cycle: each macro port gets at most one request
  task automatic traffic(input int read_percent, input int write_percent);
    int          order [6];
    logic [7:0]  write_addr [6];
    logic        write_hit [6];

    @(negedge clk);
    cycle++;
    returns();

    gp_rd_ce = '0;
    cp_rd_ce = '0;
    cp_wr_ce = '0;
    for (int m = 0; m < 6; m++) begin
      order[m] = m;
      write_hit[m] = 1'b0;
    end
    order.shuffle();
    for (int l = 0; l < LANES; l++) begin
      if ($urandom_range(99) < write_percent) begin
        int          m;
        logic [31:0] data;

        m = order[l];
        data = $urandom;
        cp_wr_ce[l] = 1'b1;
        cp_wr_macro[3*l +: 3] = 3'(m);
        cp_wr_addr[8*l +: 8] = 8'($urandom);
        cp_wr_data[32*l +: 32] = data;
        write_hit[m] = 1'b1;
        write_addr[m] = cp_wr_addr[8*l +: 8];
      end
    end
    order.shuffle();
    for (int r = 0; r < READERS; r++) begin
      if (r < 6 && $urandom_range(99) < read_percent) begin
        int         m;
        logic [7:0] addr;

        m = order[r];
        do begin
          addr = 8'($urandom);
        end while (write_hit[m] && addr == write_addr[m]);
        push(r, memory[m][addr]);
        reads++;
        if (r < LANES) begin
          gp_rd_ce[r] = 1'b1;
          gp_rd_macro[3*r +: 3] = 3'(m);
          gp_rd_addr[8*r +: 8] = addr;
        end else begin
          cp_rd_ce[r - LANES] = 1'b1;
          cp_rd_macro[3*(r - LANES) +: 3] = 3'(m);
          cp_rd_addr[8*(r - LANES) +: 8] = addr;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (cp_wr_ce[l]) begin
        memory[cp_wr_macro[3*l +: 3]][cp_wr_addr[8*l +: 8]] = cp_wr_data[32*l +: 32];
        writes++;
      end
    end
  endtask

  task automatic idle(input int length);
    repeat (length) begin
      traffic(0, 0);
    end
  endtask

  // init, timed, then every entry read back
  task automatic initialize(input logic [15:0] p0);
    @(negedge clk);
    cycle++;
    returns();
    gp_rd_ce = '0;
    cp_rd_ce = '0;
    cp_wr_ce = '0;
    init_p0 = p0;
    init_start = 1'b1;
    @(negedge clk);
    cycle++;
    init_start = 1'b0;
    init_p0 = ~p0;
    init_cycles = 1;
    while (!init_done && init_cycles < 400) begin
      @(negedge clk);
      cycle++;
      init_cycles++;
    end
    check(init_done && init_cycles == 257, $sformatf("init_done after %0d cycles", init_cycles));
    for (int m = 0; m < 6; m++) begin
      for (int a = 0; a < 256; a++) begin
        memory[m][a] = a[7:4] == a[3:0] ? {16'd0, p0} : 32'd0;
      end
    end

    for (int a = 0; a < 256; a++) begin
      for (int group = 0; group < 6; group += READERS) begin
        @(negedge clk);
        cycle++;
        returns();
        gp_rd_ce = '0;
        cp_rd_ce = '0;
        for (int r = 0; r < READERS; r++) begin
          int m;

          m = (group + r + a) % 6;
          if (group + r < 6) begin
            push(r, memory[m][a]);
            reads++;
            if (r < LANES) begin
              gp_rd_ce[r] = 1'b1;
              gp_rd_macro[3*r +: 3] = 3'(m);
              gp_rd_addr[8*r +: 8] = 8'(a);
            end else begin
              cp_rd_ce[r - LANES] = 1'b1;
              cp_rd_macro[3*(r - LANES) +: 3] = 3'(m);
              cp_rd_addr[8*(r - LANES) +: 8] = 8'(a);
            end
          end
        end
      end
    end
  endtask

  initial begin
    for (int r = 0; r < READERS; r++) begin
      head[r] = 0;
      tail[r] = 0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    initialize(16'h4000);
    idle(6);
    traffic(60, 0);
    repeat (4000) begin
      traffic(50, 50);
    end
    repeat (2000) begin
      traffic(90, 90);
    end
    idle(6);
    initialize(16'hFFFF);
    repeat (2000) begin
      traffic(70, 70);
    end
    idle(6);
    initialize(16'h0001);
    idle(6);

    for (int r = 0; r < READERS; r++) begin
      check(head[r] == tail[r], $sformatf("reader %0d has reads left over", r));
    end
    $display("covariance memory, %0d lanes: init to init_done %0d cycles, %0d reads, %0d writes",
             LANES, init_cycles, reads, writes);
    $display("tb_covmem: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_covmem failed");
    end
    $finish;
  end

endmodule
