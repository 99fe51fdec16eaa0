module sample_drop_tb;
  timeunit 1fs;
  timeprecision 1fs;

  `include "directed_harness.svh"

  localparam int COUNT = 12;
  // the Gray count of 12 is 8'b0000_1010, and with bit 3 cleared before bit 1
  // the first synchronizer stage can take 8'b0000_1000, which decodes to 15
  localparam logic [7:0] TORN = 8'b0000_1000;
  localparam int READS_BEFORE = 4;
  localparam int READS = 16;
  localparam int MAX_PHASES = 64;
  localparam longint RUN_LIMIT = 20_000_000_000_000;

  int run_errors = 0;
  int failed = 0;
  int torn_reads = 0;
  longint read_period = 0;
  int phases = 0;

  // COUNT chips taken while the core is in reset, after a front-end reset that clears the count
  task automatic drop_chips(output bit ok);
    longint first_edge;
    logic [31:0] value;

    fe_valid = 1'b0;
    fe_slot = 1'b0;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(RESET_TIME);
    @(negedge clk_fe);
    fe_rst_n = 1'b1;
    first_edge = first_fe_edge_after($time) + 6;
    for (int i = 0; i < COUNT; i++) begin
      wait_until(fe_time(first_edge + i) - FE_PERIOD / 2);
      fe_valid = 1'b1;
      fe_data = {4{12'(i + 1)}};
    end
    wait_until(fe_time(first_edge + COUNT) - FE_PERIOD / 2);
    fe_valid = 1'b0;
    wait_until(fe_time(first_edge + COUNT + 4));
    @(negedge clk_core);
    core_rst_n = 1'b1;
    ahb_ok = 1'b1;
    late = 1'b0;
    wait_ready(ok);
    read_register(SAMPLE_DROP_ADDR, value);
    ok = ok && ahb_ok && !late && value == COUNT;
    if (!ok) $display("SAMPLE_DROP grade=%s setup reads %0d after %0d dropped chips", grade, value, COUNT);
  endtask

  // the bits of the count do not clear at once in silicon, so the register is
  // forced to the torn value for one core cycle from the fall of fe_rst_n, then
  // to its reset value until the reset is over
  task automatic fe_reset_with_skew(input longint fall);
    wait_until(fall);
    fe_rst_n = 1'b0;
    force dut.u_sample_in.drop_gray = TORN;
    #(core_period);
    force dut.u_sample_in.drop_gray = 8'd0;
    wait_until(fall + RESET_HOLD);
    fe_rst_n = 1'b1;
    wait_until(fe_time(first_fe_edge_after($time) + 4));
    release dut.u_sample_in.drop_gray;
  endtask

  task automatic trial(input int phase);
    bit ok;
    longint start;
    longint fall;
    logic [31:0] values [READS];
    string list;
    bit passed;
    bit seen_zero;

    drop_chips(ok);
    if (!ok) begin
      run_errors++;
      return;
    end

    // back-to-back reads, with the reset falling after READS_BEFORE of them
    // and half a core period later at each phase
    @(posedge hclk);
    start = $time;
    fall = start + READS_BEFORE * read_period + phase * (core_period / 2) + DRIVE_DELAY + 1;
    fork
      for (int r = 0; r < READS; r++)
        read_register(SAMPLE_DROP_ADDR, values[r]);
      fe_reset_with_skew(fall);
    join

    passed = 1'b1;
    seen_zero = 1'b0;
    list = "";
    foreach (values[r]) begin
      list = {list, r == 0 ? "" : ",", $sformatf("%0d", values[r])};
      if (values[r] == 15) torn_reads++;
      if (values[r] == 0) seen_zero = 1'b1;
      else if (values[r] != COUNT || seen_zero) passed = 1'b0;
    end
    passed = passed && values[0] == COUNT && values[READS - 1] == 0;
    $display("READS grade=%s phase=%0d fall_ps=%0.3f values=%s result=%s", grade, phase,
             (fall - start) / 1000.0, list, passed ? "pass" : "fail");
    if (!ahb_ok || late) begin
      $display("READS grade=%s phase=%0d could not be run: ahb=%b late=%b", grade, phase, ahb_ok, late);
      run_errors++;
    end else if (!passed) begin
      failed++;
    end
  endtask

  initial begin
    bit ok;
    longint start;
    logic [31:0] value;

    if (!read_options()) begin
      $error("options");
      $display("SAMPLE_DROP FAIL grade=%s run_errors=1", grade);
      $finish;
    end
    $display("RUN grade=%s core_period_ns=%0.3f", grade, core_period_ns);

    start_bench(ok);
    if (ok) drop_chips(ok);
    if (!ok) begin
      $error("the block did not start or count");
      $display("SAMPLE_DROP FAIL grade=%s run_errors=1", grade);
      $finish;
    end

    // the phases step by half a core period over one read and two steps more,
    // so that some read's register access meets the core cycle of the torn count
    @(posedge hclk);
    start = $time;
    for (int r = 0; r < 8; r++)
      read_register(SAMPLE_DROP_ADDR, value);
    read_period = ($time - start) / 8;
    phases = int'(ceil_div(read_period, core_period / 2)) + 2;
    $display("SAMPLE_DROP grade=%s read_period_ps=%0.3f phases=%0d", grade, read_period / 1000.0, phases);
    if (phases > MAX_PHASES || !ahb_ok) begin
      $error("reads take %0d ps", read_period / 1000);
      $display("SAMPLE_DROP FAIL grade=%s run_errors=1", grade);
      $finish;
    end

    for (int p = 0; p < phases; p++)
      trial(p);

    if (run_errors != 0 || failed != 0) begin
      $error("%0d phases failed, %0d could not be run", failed, run_errors);
      $display("SAMPLE_DROP FAIL grade=%s failed_phases=%0d run_errors=%0d reads_of_15=%0d", grade, failed,
               run_errors, torn_reads);
    end else begin
      $display("SAMPLE_DROP PASS grade=%s phases=%0d", grade, phases);
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $error("run longer than %0d ms", RUN_LIMIT / 1_000_000_000_000);
    $display("SAMPLE_DROP FAIL grade=%s run_errors=1", grade);
    $finish;
  end

endmodule
