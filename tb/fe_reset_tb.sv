module fe_reset_tb;
  timeunit 1fs;
  timeprecision 1fs;

  `include "directed_harness.svh"

  localparam int P_JOB = 0;
  localparam int B_JOB = 1;
  localparam int A_JOB = 2;
  localparam int MARK_GAP = 64;
  localparam int A_MIDAMBLE_CHIP = 400;
  localparam int MARK_TRIALS = 6;
  localparam int LAST_CHIP_TRIALS = 6;
  localparam int CUT_TRIALS = 16;
  localparam int CUT_CHIP = 432;
  localparam int CUT_SEARCH = 64;
  localparam longint RUN_LIMIT = 100_000_000_000_000;

  // reset fall after the mark or the last chip, in clk_fe periods, the last
  // point of each well after that chip has crossed into clk_core
  real mark_offsets [MARK_TRIALS] = '{0.10, 0.40, 0.70, 1.05, 1.30, 2.05};
  real last_chip_offsets [LAST_CHIP_TRIALS] = '{0.15, 0.50, 0.85, 1.15, 1.40, 3.05};

  string case_dir = "tests/cases/workload";
  int cut_bound = 20;
  int run_errors = 0;
  int failed = 0;

  function automatic longint periods(input real offset);
    return longint'(offset * FE_PERIOD / 1000.0) * 1000;
  endfunction

  task automatic read_counters(output logic [31:0] slot_count, output logic [31:0] drop_count,
                               output logic [31:0] status);
    for (int i = 0; i < WAIT_LIMIT / 10; i++) begin
      read_register(STATUS_ADDR, status);
      if (!status[0] || !ahb_ok) break;
    end
    read_register(SLOT_COUNT_ADDR, slot_count);
    read_register(DROP_COUNT_ADDR, drop_count);
  endtask

  task automatic pulse_fe_reset(input longint fall);
    wait_until(fall);
    fe_rst_n = 1'b0;
    wait_until(fall + RESET_HOLD);
    fe_rst_n = 1'b1;
  endtask

  // slot P is complete and tap_ready holds the tracker on it. A front-end reset
  // cuts slot A just after its mark, and slot B follows. A's midamble waits
  // behind P and must find A's dropped record, and B's midamble B's record.
  task automatic mark_trial(input real offset);
    bit ok;
    int slot_beats;
    longint p_edge;
    longint a_edge;
    longint b_edge;
    longint fall;
    int a_chips;
    longint p_midamble;
    longint a_midamble;
    longint b_midamble;
    logic [31:0] drop_after_a;
    logic [31:0] slot_count;
    logic [31:0] drop_count;
    logic [31:0] status;
    string result_p;
    string result_a;
    string result_b;
    bit passed;

    reset_design();
    configure(P_JOB, ok);
    if (!ok) begin
      $display("MARK grade=%s reset_after_mark=%0.2f result=config_failed", grade, offset);
      run_errors++;
      return;
    end
    @(posedge clk_core);
    #(DRIVE_DELAY);
    tap_ready = 1'b0;

    slot_beats = SYMBOLS * update_beats(P_JOB);
    p_edge = first_fe_edge_after($time) + 4;
    a_edge = p_edge + CHIPS - 1 + MARK_GAP;
    fall = fe_time(a_edge) + periods(offset);
    a_chips = int'(ceil_div(fall - fe_time(a_edge), FE_PERIOD));
    b_edge = first_fe_edge_after(fall + RESET_HOLD) + 3;
    p_midamble = first_core_edge_after(fe_time(p_edge + CHIPS - 1) + MIDAMBLE_GAP * core_period);
    a_midamble = first_core_edge_after(fe_time(b_edge + A_MIDAMBLE_CHIP));
    b_midamble = first_core_edge_after(fe_time(b_edge + CHIPS - 1) + MIDAMBLE_GAP * core_period);

    fork
      begin
        send_chips(P_JOB, 0, CHIPS, p_edge);
        send_chips(A_JOB, 0, a_chips, a_edge);
        send_chips(B_JOB, 0, CHIPS, b_edge);
      end
      pulse_fe_reset(fall);
      begin
        send_midamble(p_midamble, P_JOB);
        send_midamble(a_midamble, A_JOB);
        send_midamble(b_midamble, B_JOB);
      end
      begin
        wait_core_edge(p_midamble - 1);
        send_decisions(P_JOB);
        send_decisions(A_JOB);
        send_decisions(B_JOB);
      end
      begin
        wait_core_edge(b_midamble + MIDAMBLE_GAP);
        #(DRIVE_DELAY);
        tap_ready = 1'b1;
      end
    join

    // DROP_COUNT while B runs, once A has sent its last tap beat
    wait_beats(2 * slot_beats, ok);
    read_register(DROP_COUNT_ADDR, drop_after_a);
    wait_beats(3 * slot_beats, ok);
    read_counters(slot_count, drop_count, status);

    result_p = slot_result(0, slot_beats, P_JOB);
    result_a = slot_result(slot_beats, slot_beats, A_JOB);
    result_b = slot_result(2 * slot_beats, slot_beats, B_JOB);
    passed = result_p == "tracked" && result_a == "dropped" && result_b == "tracked" && drop_after_a == 1
             && slot_count == 3 && drop_count == 1 && status == 0 && ahb_ok;
    $display("MARK grade=%s reset_after_mark=%0.2f chips_of_a=%0d slot_p=%s slot_a=%s slot_b=%s drop_after_a=%0d slot_count=%0d drop_count=%0d status=0x%0h result=%s",
             grade, offset, a_chips, result_p, result_a, result_b, drop_after_a, slot_count, drop_count, status,
             passed ? "pass" : "fail");
    if (!ok || late || !ahb_ok) begin
      $display("MARK grade=%s reset_after_mark=%0.2f could not be run: beats=%0d late=%b ahb=%b",
               grade, offset, received.size(), late, ahb_ok);
      run_errors++;
    end else if (!passed) begin
      failed++;
    end
  endtask

  // slot X's last chip is taken just before a front-end reset, and its
  // midamble follows the reset by the bound, so X is complete
  task automatic last_chip_trial(input real offset);
    bit ok;
    int slot_beats;
    longint x_edge;
    longint fall;
    longint x_midamble;
    logic [31:0] slot_count;
    logic [31:0] drop_count;
    logic [31:0] status;
    string result_x;
    bit passed;

    reset_design();
    configure(P_JOB, ok);
    if (!ok) begin
      $display("LAST_CHIP grade=%s reset_after_last=%0.2f result=config_failed", grade, offset);
      run_errors++;
      return;
    end

    slot_beats = SYMBOLS * update_beats(P_JOB);
    x_edge = first_fe_edge_after($time) + 4;
    fall = fe_time(x_edge + CHIPS - 1) + periods(offset);
    x_midamble = first_core_edge_after(fall + RESET_HOLD + MIDAMBLE_GAP * core_period);

    fork
      send_chips(P_JOB, 0, CHIPS, x_edge);
      pulse_fe_reset(fall);
      send_midamble(x_midamble, P_JOB);
      begin
        wait_core_edge(x_midamble - 1);
        send_decisions(P_JOB);
      end
    join

    wait_beats(slot_beats, ok);
    read_counters(slot_count, drop_count, status);
    result_x = slot_result(0, slot_beats, P_JOB);
    passed = result_x == "tracked" && slot_count == 1 && drop_count == 0 && status == 0 && ahb_ok;
    $display("LAST_CHIP grade=%s reset_after_last=%0.2f slot_x=%s slot_count=%0d drop_count=%0d status=0x%0h result=%s",
             grade, offset, result_x, slot_count, drop_count, status, passed ? "pass" : "fail");
    if (!ok || late || !ahb_ok) begin
      $display("LAST_CHIP grade=%s reset_after_last=%0.2f could not be run: beats=%0d late=%b ahb=%b",
               grade, offset, received.size(), late, ahb_ok);
      run_errors++;
    end else if (!passed) begin
      failed++;
    end
  endtask

  // fe_rst_n falls phase / CUT_TRIALS of a clk_core period after a clk_core edge, on an odd
  // femtosecond, so that it meets no clock edge. Of the CUT_SEARCH clk_core edges after start,
  // the one taken puts the fall nearest the fraction target of a clk_fe period after a clk_fe edge.
  function automatic longint cut_fall(input longint start, input int phase, input real target);
    longint first = first_core_edge_after(start);
    longint best = -1;
    real best_distance = 2.0;
    for (longint n = first; n < first + CUT_SEARCH; n++) begin
      longint t = n * core_period + phase * core_period / CUT_TRIALS;
      real distance;
      if (t % 2 == 0) t++;
      distance = real'((t - FE_ORIGIN) % FE_PERIOD) / FE_PERIOD - target;
      if (distance < 0) distance = -distance;
      if (distance < best_distance) begin
        best = t;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  // the tracker is idle while slot A's chips run, and a front-end reset ends A
  // in mid-slot. A's first midamble beat is taken at the first clk_core edge
  // cut_bound periods after the fall, so it must find A's dropped record. Slot
  // X, with job 0, follows the release and must be tracked from its own samples.
  task automatic cut_trial(input int phase);
    bit ok;
    int slot_beats;
    longint a_edge;
    longint fall;
    real fe_fraction;
    int a_chips;
    longint x_edge;
    longint a_midamble;
    longint x_midamble;
    longint a_taken;
    logic [31:0] drop_after_a;
    logic [31:0] slot_count;
    logic [31:0] drop_count;
    logic [31:0] status;
    string result_a;
    string result_x;
    bit passed;

    reset_design();
    configure(P_JOB, ok);
    if (!ok) begin
      $display("CUT grade=%s phase=%0d result=config_failed", grade, phase);
      run_errors++;
      return;
    end

    slot_beats = SYMBOLS * update_beats(P_JOB);
    a_edge = first_fe_edge_after($time) + 4;
    fall = cut_fall(fe_time(a_edge + CUT_CHIP), phase, 0.25 + 0.5 * phase / CUT_TRIALS);
    fe_fraction = real'((fall - FE_ORIGIN) % FE_PERIOD) / FE_PERIOD;
    a_chips = int'(ceil_div(fall - fe_time(a_edge), FE_PERIOD));
    x_edge = first_fe_edge_after(fall + RESET_HOLD) + 3;
    a_midamble = first_core_edge_after(fall + cut_bound * core_period);
    x_midamble = first_core_edge_after(fe_time(x_edge + CHIPS - 1) + MIDAMBLE_GAP * core_period);
    a_taken = -1;

    fork
      begin
        send_chips(A_JOB, 0, a_chips, a_edge);
        send_chips(P_JOB, 0, CHIPS, x_edge);
      end
      pulse_fe_reset(fall);
      begin
        send_midamble(a_midamble, A_JOB);
        a_taken = midamble_taken;
        send_midamble(x_midamble, P_JOB);
      end
      begin
        wait_core_edge(a_midamble - 1);
        send_decisions(A_JOB);
        send_decisions(P_JOB);
      end
    join

    wait_beats(slot_beats, ok);
    read_register(DROP_COUNT_ADDR, drop_after_a);
    wait_beats(2 * slot_beats, ok);
    read_counters(slot_count, drop_count, status);

    result_a = slot_result(0, slot_beats, A_JOB);
    result_x = slot_result(slot_beats, slot_beats, P_JOB);
    passed = result_a == "dropped" && result_x == "tracked" && drop_after_a == 1 && slot_count == 2
             && drop_count == 1 && status == 0 && ahb_ok;
    $display("CUT grade=%s phase=%0d fall_after_core=%0.4f fall_after_fe=%0.3f chips_of_a=%0d beat_after_fall=%0.3f slot_a=%s slot_x=%s drop_after_a=%0d slot_count=%0d drop_count=%0d status=0x%0h result=%s",
             grade, phase, real'(fall % core_period) / core_period, fe_fraction, a_chips,
             real'(a_taken * core_period - fall) / core_period, result_a, result_x, drop_after_a, slot_count,
             drop_count, status, passed ? "pass" : "fail");
    if (!ok || late || !ahb_ok || a_taken != a_midamble) begin
      $display("CUT grade=%s phase=%0d could not be run: beats=%0d late=%b ahb=%b first_beat_edge=%0d planned=%0d",
               grade, phase, received.size(), late, ahb_ok, a_taken, a_midamble);
      run_errors++;
    end else if (!passed) begin
      failed++;
    end
  endtask

  initial begin
    bit ok;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("cut_bound=%d", cut_bound));
    if (!read_options() || cut_bound < 1 || cut_bound > 64 || !load_case(case_dir, 3)
        || update_beats(P_JOB) != update_beats(B_JOB) || update_beats(P_JOB) != update_beats(A_JOB)) begin
      $error("options or case");
      $display("FE_RESET FAIL grade=%s run_errors=1", grade);
      $finish;
    end
    $display("RUN grade=%s core_period_ns=%0.3f cut_bound=%0d case=%s", grade, core_period_ns, cut_bound, case_dir);

    start_bench(ok);
    if (!ok) begin
      $error("the block did not start");
      $display("FE_RESET FAIL grade=%s run_errors=1", grade);
      $finish;
    end

    foreach (mark_offsets[i])
      mark_trial(mark_offsets[i]);
    foreach (last_chip_offsets[i])
      last_chip_trial(last_chip_offsets[i]);
    for (int phase = 0; phase < CUT_TRIALS; phase++)
      cut_trial(phase);

    if (run_errors != 0 || failed != 0) begin
      $error("%0d trials failed, %0d could not be run", failed, run_errors);
      $display("FE_RESET FAIL grade=%s failed=%0d run_errors=%0d", grade, failed, run_errors);
    end else begin
      $display("FE_RESET PASS grade=%s trials=%0d", grade, MARK_TRIALS + LAST_CHIP_TRIALS + CUT_TRIALS);
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $error("run longer than %0d ms", RUN_LIMIT / 1_000_000_000_000);
    $display("FE_RESET FAIL grade=%s run_errors=1", grade);
    $finish;
  end

endmodule
