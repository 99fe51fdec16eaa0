module tb_innov;

  localparam int CASES = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [2:0]   cell_en = '0;
  logic [575:0] chips = '0;
  logic [47:0]  sample = '0;
  logic         tm_req;
  logic [5:0]   tm_addr;
  logic         tm_gnt = 1'b0;
  logic         tm_rvalid = 1'b0;
  logic [63:0]  tm_rdata = '0;
  logic         done;
  logic [31:0]  e0;
  logic [31:0]  e1;

  logic [119:0] cfg [CASES];
  logic [575:0] chip_cases [CASES];
  logic [63:0]  tap_cases [CASES*48];
  logic [63:0]  taps [48];
  string        dir;
  int           passed = 0;
  int           failed = 0;
  int           grant_percent = 100;
  int           cycles;
  int           full_cycles = 0;
  logic [6:0]   pending [3];
  logic         held_req = 1'b0;
  logic [5:0]   held_addr;

  always #5 clk = ~clk;

  chest_innov u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .start     (start),
    .cell_en   (cell_en),
    .chips     (chips),
    .sample    (sample),
    .tm_req    (tm_req),
    .tm_addr   (tm_addr),
    .tm_gnt    (tm_gnt),
    .tm_rvalid (tm_rvalid),
    .tm_rdata  (tm_rdata),
    .done      (done),
    .e0        (e0),
    .e1        (e1)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // tap memory port: random grants, data three cycles after the grant
  initial begin
    pending[0] = '0;
    pending[1] = '0;
    pending[2] = '0;
    forever begin
      @(negedge clk);
      if (held_req) begin
        check(tm_req && tm_addr == held_addr, "request dropped or address changed before the grant");
      end
      tm_rvalid = pending[2][6];
      tm_rdata  = pending[2][6] ? taps[pending[2][5:0]] : {$urandom, $urandom};
      pending[2] = pending[1];
      pending[1] = pending[0];
      tm_gnt = tm_req && $urandom_range(99) < grant_percent;
      pending[0] = {tm_gnt, tm_addr};
      held_req = tm_req && !tm_gnt;
      held_addr = tm_addr;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/units/vectors";
    end
    $readmemh({dir, "/innov_cfg.hex"}, cfg);
    $readmemh({dir, "/innov_chips.hex"}, chip_cases);
    $readmemh({dir, "/innov_taps.hex"}, tap_cases);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      logic [31:0] held0;
      logic [31:0] held1;

      grant_percent = n < 8 ? 100 : (n % 3 == 0 ? 20 : 70);
      for (int i = 0; i < 48; i++) begin
        taps[i] = tap_cases[48*n + i];
      end
      cell_en = cfg[n][114:112];
      sample  = cfg[n][111:64];
      chips   = chip_cases[n];
      start   = 1'b1;
      @(negedge clk);
      start   = 1'b0;
      sample  = {$urandom, $urandom};
      cell_en = 3'($urandom);
      cycles  = 1;
      while (!done && cycles < 2000) begin
        @(negedge clk);
        cycles++;
      end
      if (n == 0) begin
        full_cycles = cycles;
      end
      check(done && e0 == cfg[n][31:0] && e1 == cfg[n][63:32],
            $sformatf("case %0d cells %b e0 %h e1 %h expected %h %h", n, cfg[n][114:112], e0, e1,
                      cfg[n][31:0], cfg[n][63:32]));

      held0 = e0;
      held1 = e1;
      repeat (1 + n % 5) begin
        @(negedge clk);
        check(!done && e0 == held0 && e1 == held1 && !tm_req, $sformatf("case %0d result not held", n));
      end
    end

    $display("innovation, six active vectors, every request granted: start to done %0d cycles", full_cycles);
    $display("tb_innov: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_innov failed");
    end
    $finish;
  end

endmodule
