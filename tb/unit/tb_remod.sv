module tb_remod;

  localparam int CASES = 300;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [95:0]  dec_sym = '0;
  logic [47:0]  code_en = '0;
  logic [47:0]  scramble = '0;
  logic         done;
  logic [575:0] chips;

  logic [767:0] cases [CASES];
  string        dir;
  int           passed = 0;
  int           failed = 0;
  int           cycles;
  int           max_cycles = 0;

  always #5 clk = ~clk;

  chest_remod u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (start),
    .dec_sym  (dec_sym),
    .code_en  (code_en),
    .scramble (scramble),
    .done     (done),
    .chips    (chips)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", dir)) begin
      dir = "build/units/vectors";
    end
    $readmemh({dir, "/remod.hex"}, cases);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      logic [575:0] expected;
      logic [575:0] held;

      expected = cases[n][575:0];
      dec_sym  = cases[n][767:672];
      code_en  = cases[n][671:624];
      scramble = cases[n][623:576];
      start    = 1'b1;
      @(negedge clk);
      start   = 1'b0;
      dec_sym = '1;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 100) begin
          break;
        end
      end
      max_cycles = cycles > max_cycles ? cycles : max_cycles;
      check(done && chips == expected, $sformatf("case %0d chips %h expected %h", n, chips, expected));

      // chips held until the next start
      held = chips;
      repeat (1 + n % 7) begin
        @(negedge clk);
        check(!done && chips == held, $sformatf("case %0d chips not held", n));
      end
    end

    $display("remodulation: start to done %0d cycles", max_cycles);
    $display("tb_remod: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_remod failed");
    end
    $finish;
  end

endmodule
