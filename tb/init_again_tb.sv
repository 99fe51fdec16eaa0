module init_again_tb;
  timeunit 1fs;
  timeprecision 1fs;

  `include "directed_harness.svh"

  localparam int SECOND_JOB = 0;
  localparam int FIRST_JOB = 1;
  localparam int TRIALS = 5;
  localparam int POLL_LIMIT = 1000;
  localparam longint RUN_LIMIT = 50_000_000_000_000;

  // core cycles from the start of the running init to the second write of P0
  int delays [TRIALS] = '{20, 65, 110, 155, 200};

  string case_dir = "tests/cases/init_again";
  int run_errors = 0;
  int failed = 0;
  int init_cycles = 0;

  // mid_ready is low while an init runs

  longint ready_fall = -1;
  longint ready_rise = -1;

  task automatic ready_monitor();
    bit last = 1'b0;
    forever begin
      @(posedge clk_core);
      if (last && !mid_ready) ready_fall = core_edge;
      if (!last && mid_ready) ready_rise = core_edge;
      last = mid_ready;
    end
  endtask

  task automatic wait_ready_fall(output bit ok);
    for (int i = 0; ready_fall < 0 && i < WAIT_LIMIT; i++) @(posedge clk_core);
    ok = ready_fall >= 0;
  endtask

  // every register of the case but P0, which the trial writes itself
  task automatic write_config();
    for (int w = 1; w <= 10; w++)
      if (w != 3) write_register(12'h00c + 12'(4 * w), job_word(SECOND_JOB, w));
  endtask

  function automatic bit case_fits();
    if (!job_word(SECOND_JOB, 0)[0] || !job_word(FIRST_JOB, 0)[0] || job_word(SECOND_JOB, 1) != 32'h7
        || job_word(SECOND_JOB, 3) == job_word(FIRST_JOB, 3))
      return 0;
    for (int w = 1; w <= 11; w++)
      if (w != 3 && job_word(SECOND_JOB, w) != job_word(FIRST_JOB, w)) return 0;
    for (int i = 0; i < CHIPS; i++)
      if (samples[SECOND_JOB * CHIPS + i] != samples[FIRST_JOB * CHIPS + i]) return 0;
    for (int i = 0; i < BEATS; i++)
      if (mid[SECOND_JOB * BEATS + i] != mid[FIRST_JOB * BEATS + i]) return 0;
    for (int i = 0; i < SYMBOLS; i++)
      if (dec[SECOND_JOB * SYMBOLS + i] != dec[FIRST_JOB * SYMBOLS + i]) return 0;
    return 1;
  endfunction

  // a command init alone, whose length bounds the end of a second one
  task automatic measure_init(output bit ok);
    reset_design();
    wait_ready(ok);
    if (!ok) return;
    write_config();
    write_register(P0_ADDR, job_word(FIRST_JOB, 3));
    ready_fall = -1;
    ready_rise = -1;
    write_register(CTRL_ADDR, 32'h1);
    wait_ready_fall(ok);
    wait_init_done(ok);
    init_cycles = int'(ready_rise - ready_fall);
    ok = ok && ready_rise > ready_fall && ahb_ok;
    $display("INIT grade=%s init_cycles=%0d", grade, init_cycles);
  endtask

  // P0 and CTRL.INIT written while the tracker waits, then again while that
  // init runs, and the slot after them must start from the second P0
  task automatic trial(input int delay);
    bit ok;
    bit ready;
    longint x_edge;
    longint start;
    longint second_write;
    longint second_end;
    longint cleared;
    longint first_edge;
    logic [31:0] value;
    logic [31:0] first_read;
    int slot_beats;
    int first_update;
    string start_point;
    string result;
    bit passed;

    reset_design();
    wait_ready(ok);
    if (!ok) begin
      $display("INIT_AGAIN grade=%s delay=%0d result=not_ready", grade, delay);
      run_errors++;
      return;
    end
    write_config();
    slot_beats = SYMBOLS * update_beats(SECOND_JOB);
    first_update = update_beats(SECOND_JOB);

    x_edge = first_fe_edge_after($time) + 4;
    fork
      send_chips(SECOND_JOB, 0, CHIPS, x_edge);
    join_none

    write_register(P0_ADDR, job_word(FIRST_JOB, 3));
    ready_fall = -1;
    write_register(CTRL_ADDR, 32'h1);
    wait_ready_fall(ready);
    start = ready_fall;

    wait_core_edge(start + delay);
    write_register(P0_ADDR, job_word(SECOND_JOB, 3));
    second_write = core_edge;
    write_register(CTRL_ADDR, 32'h1);
    second_end = core_edge;

    // CTRL.INIT must read 1 until an init that starts after the second write has run
    cleared = -1;
    read_register(CTRL_ADDR, first_read);
    value = first_read;
    for (int i = 0; value[0] && i < POLL_LIMIT && ahb_ok; i++)
      read_register(CTRL_ADDR, value);
    if (!value[0]) cleared = core_edge;

    first_edge = first_core_edge_after(fe_time(x_edge + CHIPS - 1) + MIDAMBLE_GAP * core_period);
    if (first_edge <= core_edge) first_edge = core_edge + 1;
    wait_ready(ok);
    fork
      send_midamble(first_edge, SECOND_JOB);
      begin
        wait_core_edge(first_edge - 1);
        send_decisions(SECOND_JOB);
      end
    join
    wait_beats(slot_beats, ok);

    if (received.size() < first_update)
      start_point = "timeout";
    else if (tracked(0, first_update, SECOND_JOB))
      start_point = $sformatf("p0_0x%04h", job_word(SECOND_JOB, 3));
    else if (tracked(0, first_update, FIRST_JOB))
      start_point = $sformatf("p0_0x%04h", job_word(FIRST_JOB, 3));
    else
      start_point = "other";
    result = slot_result(0, slot_beats, SECOND_JOB);

    passed = first_read[0] && cleared >= second_write + init_cycles && result == "tracked";
    $display("INIT_AGAIN grade=%s delay=%0d second_write_end=%0d first_read=%0d init_reads_1_for=%0d needed=%0d first_update=%s slot=%s result=%s",
             grade, delay, second_end - start, first_read[0], cleared < 0 ? -1 : cleared - second_write,
             init_cycles, start_point, result, passed ? "pass" : "fail");
    if (!ready || !ok || late || !ahb_ok || cleared < 0 || second_end >= start + init_cycles) begin
      $display("INIT_AGAIN grade=%s delay=%0d could not be run: init_started=%b beats=%0d late=%b ahb=%b second_write_end=%0d",
               grade, delay, ready, received.size(), late, ahb_ok, second_end - start);
      run_errors++;
    end else if (!passed) begin
      failed++;
    end
  endtask

  initial begin
    bit ok;

    void'($value$plusargs("case=%s", case_dir));
    if (!read_options() || !load_case(case_dir, 2) || !case_fits()) begin
      $error("options or case");
      $display("INIT_AGAIN FAIL grade=%s run_errors=1", grade);
      $finish;
    end
    $display("RUN grade=%s core_period_ns=%0.3f case=%s", grade, core_period_ns, case_dir);

    fork
      ready_monitor();
    join_none
    start_bench(ok);
    if (ok) measure_init(ok);
    if (!ok) begin
      $error("the block did not start or init");
      $display("INIT_AGAIN FAIL grade=%s run_errors=1", grade);
      $finish;
    end

    foreach (delays[i])
      trial(delays[i]);

    if (run_errors != 0 || failed != 0) begin
      $error("%0d trials failed, %0d could not be run", failed, run_errors);
      $display("INIT_AGAIN FAIL grade=%s failed=%0d run_errors=%0d", grade, failed, run_errors);
    end else begin
      $display("INIT_AGAIN PASS grade=%s trials=%0d", grade, TRIALS);
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $error("run longer than %0d ms", RUN_LIMIT / 1_000_000_000_000);
    $display("INIT_AGAIN FAIL grade=%s run_errors=1", grade);
    $finish;
  end

endmodule
