`timescale 1ns / 1ps

module core_tb;

  parameter int LANES = 2;

  localparam int MAX_JOBS = 8;
  localparam int CHIPS = 864;
  localparam int BEATS = 48;
  localparam int SYMBOLS = 44;
  localparam int TAP_WORDS = 2112;
  localparam int INIT = 1;
  localparam int DROPPED = 2;
  localparam int RESET_VALUES = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [48:0] smp_data = '0;
  logic        smp_pop;
  logic        fe_reset_seen = 1'b0;
  logic [95:0] dec_data = '0;
  logic        dec_first = 1'b0;
  logic        dec_valid = 1'b0;
  logic        dec_ready;
  logic [63:0] mid_data = '0;
  logic        mid_first = 1'b0;
  logic        mid_valid = 1'b0;
  logic        mid_ready;
  logic [63:0] tap_data;
  logic        tap_last;
  logic        tap_valid;
  logic        tap_ready = 1'b1;
  logic [2:0]  cfg_cell_en;
  logic [15:0] cfg_noise_var;
  logic [15:0] cfg_p0;
  logic [11:0] cfg_ar_shift;
  logic [47:0] cfg_code_en;
  logic [47:0] cfg_scramble;
  logic [47:0] cfg_q;
  logic        init_req = 1'b0;
  logic        init_done;
  logic        slot_active;
  logic        init_busy;
  logic        slot_done;
  logic        slot_drop;
  logic        queue_overflow;
  logic        seq_error;

  logic [31:0] cfg_words [16*MAX_JOBS];
  logic [47:0] sample_words [CHIPS*MAX_JOBS];
  logic [63:0] mid_words [BEATS*MAX_JOBS];
  logic [95:0] dec_words [SYMBOLS*MAX_JOBS];
  logic [64:0] tap_words [TAP_WORDS*MAX_JOBS];

  string       case_dir;
  int          jobs;
  int          stall;
  int          hold;
  int          cut;
  int          early;
  int          restart;
  int          cut_job = -1;
  int          cut_beats = 0;
  int          late;
  int          latency_mode;
  int          overrun_mode;
  int          trace_events;
  longint      cycle = 0;

  logic [48:0] chip_queue [$];
  logic [64:0] mid_queue [$];
  logic [96:0] dec_queue [$];
  int          mid_job = 0;
  int          chip_gap = 0;

  int          slots_done = 0;
  int          drops_seen = 0;
  int          mid_started = 0;
  int          samples_sent = 0;
  int          resets_done = 0;
  longint      slot_start [MAX_JOBS] = '{default: 0};
  longint      slot_cycles [MAX_JOBS] = '{default: 0};
  longint      word_cycle;
  int          updates_out = 0;
  longint      done_due = -1;
  longint      latency_max = 0;
  longint      latency_sum = 0;
  int          latency_count = 0;

  int          check_job = 0;
  int          check_beat = 0;
  int          beats_checked = 0;
  int          mismatches = 0;
  int          job_mismatches [MAX_JOBS] = '{default: 0};
  int          failures = 0;

  always #3.571 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  chest_core #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_pop        (smp_pop),
    .fe_reset_seen  (fe_reset_seen),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .mid_data       (mid_data),
    .mid_first      (mid_first),
    .mid_valid      (mid_valid),
    .mid_ready      (mid_ready),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .cfg_cell_en    (cfg_cell_en),
    .cfg_noise_var  (cfg_noise_var),
    .cfg_p0         (cfg_p0),
    .cfg_ar_shift   (cfg_ar_shift),
    .cfg_code_en    (cfg_code_en),
    .cfg_scramble   (cfg_scramble),
    .cfg_q          (cfg_q),
    .init_req       (init_req),
    .init_done      (init_done),
    .slot_active    (slot_active),
    .init_busy      (init_busy),
    .slot_done      (slot_done),
    .slot_drop      (slot_drop),
    .queue_overflow (queue_overflow),
    .seq_error      (seq_error)
  );

  function automatic logic [31:0] cfg_word(int job, int index);
    return cfg_words[16*job+index];
  endfunction

  task automatic apply_config(int job);
    cfg_cell_en <= cfg_word(job, 1)[2:0];
    cfg_noise_var <= cfg_word(job, 2)[15:0];
    cfg_p0 <= cfg_word(job, 3)[15:0];
    cfg_ar_shift <= cfg_word(job, 4)[11:0];
    for (int c = 0; c < 3; c++) begin
      cfg_code_en[16*c +: 16] <= cfg_word(job, 5+c)[15:0];
      cfg_scramble[16*c +: 16] <= cfg_word(job, 5+c)[31:16];
      cfg_q[16*c +: 16] <= cfg_word(job, 8+c)[15:0];
    end
  endtask

  // sample fifo read side at the front-end rate
  always @(posedge clk) begin
    if (smp_valid && smp_pop) begin
      void'(chip_queue.pop_front());
      chip_gap = (cycle % 9 < 5) ? 4 : 3;
    end else if (chip_gap != 0) begin
      chip_gap = chip_gap - 1;
    end
    smp_valid <= chip_queue.size() != 0 && chip_gap == 0;
    smp_data <= chip_queue.size() != 0 ? chip_queue[0] : '0;
  end

  task automatic send_samples(int job, int count);
    for (int n = 0; n < count; n++) begin
      chip_queue.push_back({n == 0, sample_words[CHIPS*job+n]});
    end
    wait (chip_queue.size() == 0);
    repeat (8) @(posedge clk);
  endtask

  task automatic reset_core();
    rst_n <= 1'b0;
    repeat (30) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    wait (!init_busy);
  endtask

  // sample slots
  initial begin
    wait (rst_n);
    for (int job = 0; job < jobs; job++) begin
      logic [31:0] flags;

      flags = cfg_word(job, 0);
      if (flags & RESET_VALUES) begin
        wait (resets_done > job - 1 && resets_done != 0);
      end else if (job == early) begin
        wait (slots_done >= job);
      end else if (job > 0 && !(overrun_mode && (flags & DROPPED))) begin
        wait (mid_started >= job);
      end
      if ((flags & DROPPED) && !overrun_mode) begin
        send_samples(job, 400);
        fe_reset_seen <= 1'b1;
        repeat (12) @(posedge clk);
        fe_reset_seen <= 1'b0;
        repeat (8) @(posedge clk);
      end else begin
        send_samples(job, CHIPS);
      end
      samples_sent = job + 1;
    end
  end

  // midamble port
  always @(posedge clk) begin
    if (mid_valid && mid_ready) begin
      if (mid_first) begin
        slot_start[mid_job] = cycle;
        mid_started = mid_job + 1;
      end
      void'(mid_queue.pop_front());
    end
    if (mid_valid && !mid_ready) begin
      mid_valid <= 1'b1;
    end else if (mid_queue.size() != 0 && !(stall != 0 && $urandom_range(99) < stall)) begin
      mid_valid <= 1'b1;
      {mid_first, mid_data} <= mid_queue[0];
    end else begin
      mid_valid <= 1'b0;
      mid_first <= 1'b0;
    end
  end

  // decision port
  always @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      word_cycle = cycle;
      void'(dec_queue.pop_front());
    end
    if (dec_valid && !dec_ready) begin
      dec_valid <= 1'b1;
    end else if (dec_queue.size() != 0 && !(stall != 0 && $urandom_range(99) < stall)) begin
      dec_valid <= 1'b1;
      {dec_first, dec_data} <= dec_queue[0];
    end else begin
      dec_valid <= 1'b0;
      dec_first <= 1'b0;
    end
  end

  // configuration, init and midamble
  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/workload";
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("hold=%d", hold)) begin
      hold = 0;
    end
    if (!$value$plusargs("cut=%d", cut)) begin
      cut = 0;
    end
    if (!$value$plusargs("restart=%d", restart)) begin
      restart = -1;
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = -1;
    end
    if (!$value$plusargs("late=%d", late)) begin
      late = 0;
    end
    latency_mode = $test$plusargs("latency");
    overrun_mode = $test$plusargs("overrun");
    trace_events = $test$plusargs("events");
    $readmemh({case_dir, "/cfg.hex"}, cfg_words);
    $readmemh({case_dir, "/samples.hex"}, sample_words);
    $readmemh({case_dir, "/mid.hex"}, mid_words);
    $readmemh({case_dir, "/dec.hex"}, dec_words);
    $readmemh({case_dir, "/taps.hex"}, tap_words);
    jobs = int'(cfg_words[12]);
    if ($test$plusargs("trace")) begin
      $dumpfile("core_tb.vcd");
      $dumpvars(0, core_tb);
    end
    $display("case %s: %0d jobs, stall %0d, hold %0d, late %0d, cut %0d%s%s", case_dir, jobs, stall, hold, late,
             cut, latency_mode ? ", paced decisions" : "", overrun_mode ? ", overrun" : "");

    apply_config(0);
    cfg_p0 <= 16'h4000;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (!init_busy);
    apply_config(0);

    for (int job = 0; job < jobs; job++) begin
      logic [31:0] flags;

      flags = cfg_word(job, 0);
      if (flags & RESET_VALUES) begin
        if (cut != 0) begin
          wait (updates_out >= SYMBOLS*(job-1) + cut);
          cut_job = job - 1;
          cut_beats = check_beat;
          check_job = job;
          check_beat = 0;
        end else begin
          wait (slots_done == job);
        end
        mid_queue.delete();
        dec_queue.delete();
        reset_core();
        apply_config(job);
        resets_done = job + 1;
      end
      if (flags & INIT) begin
        init_req <= 1'b1;
        wait (!init_req);
      end
      if (job != early) begin
        wait (samples_sent > job);
      end else begin
        wait (samples_sent == job && chip_queue.size() != 0 && chip_queue.size() < CHIPS / 2);
      end

      mid_job = job;
      if (job == restart) begin
        for (int b = 0; b < 20; b++) begin
          mid_queue.push_back({b == 0, ~mid_words[BEATS*job+b]});
        end
      end
      for (int b = 0; b < BEATS; b++) begin
        mid_queue.push_back({b == 0, mid_words[BEATS*job+b]});
      end
      wait (mid_queue.size() == 0);

      // next job's registers during this slot
      if (job + 1 < jobs && !(cfg_word(job+1, 0) & RESET_VALUES)) begin
        @(posedge clk);
        apply_config(job + 1);
        if (cfg_word(job+1, 0) & INIT) begin
          init_req <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (init_done) begin
      init_req <= 1'b0;
    end
  end

  // decisions
  initial begin
    wait (jobs != 0);
    for (int job = 0; job < jobs; job++) begin
      wait (mid_started > job);
      if (latency_mode) begin
        repeat (300) @(posedge clk);
      end
      for (int m = 0; m < SYMBOLS; m++) begin
        if (late != 0) begin
          repeat ($urandom_range(late)) @(posedge clk);
        end
        if (latency_mode && m > 0) begin
          wait (updates_out == SYMBOLS*job + m);
          repeat (2000) @(posedge clk);
        end
        dec_queue.push_back({m == 0, dec_words[SYMBOLS*job+m]});
        if (late != 0 || latency_mode) begin
          wait (dec_queue.size() == 0);
        end
      end
    end
  end

  // schedule trace
  always @(posedge clk) begin
    if (trace_events && rst_n) begin
      if (dec_valid && dec_ready) $display("%0d dec word", cycle);
      if (dut.u_seq.sym_req) $display("%0d sym_req update %0d", cycle, dut.u_seq.update);
      if (dut.u_seq.sym_valid) $display("%0d sym_valid", cycle);
      if (dut.u_seq.remod_start) $display("%0d remod_start", cycle);
      if (dut.u_seq.remod_done) $display("%0d remod_done", cycle);
      if (dut.u_seq.sample_valid) $display("%0d sample_valid", cycle);
      if (dut.u_seq.innov_start) $display("%0d innov_start", cycle);
      if (dut.u_seq.innov_done) $display("%0d innov_done", cycle);
      for (int l = 0; l < LANES; l++) begin
        if (dut.u_seq.gp_start[l]) $display("%0d gp_start lane %0d v%0d", cycle, l, dut.u_seq.gp_vector[3*l +: 3]);
        if (dut.u_seq.gp_done[l]) $display("%0d gp_done lane %0d v%0d", cycle, l, dut.u_seq.gp_vector[3*l +: 3]);
        if (dut.u_seq.cp_start[l]) $display("%0d cp_start lane %0d v%0d", cycle, l, dut.u_seq.cp_vector[3*l +: 3]);
        if (dut.u_seq.cp_done[l]) $display("%0d cp_done lane %0d v%0d", cycle, l, dut.u_seq.cp_vector[3*l +: 3]);
      end
      if (dut.u_seq.rc_start) $display("%0d rc_start a%0d", cycle, dut.u_seq.rc_antenna);
      if (dut.u_seq.rc_done) $display("%0d rc_done a%0d", cycle, dut.u_seq.rc_antenna);
      if (dut.u_seq.tu_start) $display("%0d tu_start v%0d", cycle, dut.u_seq.tu_vector);
      if (dut.u_seq.tu_done) $display("%0d tu_done v%0d", cycle, dut.u_seq.tu_vector);
      if (dut.u_seq.to_start) $display("%0d to_start v%0d", cycle, dut.u_seq.to_vector);
      if (dut.u_seq.to_done) $display("%0d to_done v%0d", cycle, dut.u_seq.to_vector);
      if (tap_valid && tap_ready && tap_last) $display("%0d tap_last", cycle);
    end
  end

  // tap port
  always @(posedge clk) begin
    if (stall != 0 && hold == 0) begin
      tap_ready <= $urandom_range(99) >= stall;
    end
  end

  initial begin
    wait (jobs != 0);
    if (hold != 0) begin
      forever begin
        tap_ready <= 1'b1;
        repeat ($urandom_range(3000)) @(posedge clk);
        tap_ready <= 1'b0;
        repeat ($urandom_range(hold)) @(posedge clk);
      end
    end
  end

  always @(posedge clk) begin
    if (tap_valid && tap_ready && rst_n) begin
      logic [64:0] expected;

      while (check_job < jobs && cfg_word(check_job, 11) == 0) begin
        check_job++;
      end
      if (check_job >= jobs) begin
        $display("%0d: tap beat after the last expected one", cycle);
        mismatches++;
      end else begin
        expected = tap_words[TAP_WORDS*check_job+check_beat];
        if ({tap_last, tap_data} !== expected) begin
          if (mismatches < 20) begin
            $display("%0d: job %0d beat %0d: got %017h expected %017h", cycle, check_job, check_beat,
                     {tap_last, tap_data}, expected);
          end
          mismatches++;
          job_mismatches[check_job]++;
        end
        beats_checked++;
        check_beat++;
        if (check_beat == int'(cfg_word(check_job, 11))) begin
          slot_cycles[check_job] = cycle - slot_start[check_job] + 1;
          done_due = cycle + 4;
          check_job++;
          check_beat = 0;
        end
      end
      if (tap_last) begin
        if (latency_mode) begin
          latency_sum += cycle - word_cycle;
          latency_count++;
          if (cycle - word_cycle > latency_max) begin
            latency_max = cycle - word_cycle;
          end
        end
        updates_out++;
      end
    end
    if (slot_done) begin
      slots_done++;
      if (done_due < 0 && cfg_word(slots_done - 1 + (cut_job >= 0 && slots_done > cut_job), 11) != 0) begin
        $display("%0d: slot_done before the slot's last tap beat", cycle);
        failures++;
      end
      done_due = -1;
    end else if (done_due >= 0 && cycle > done_due) begin
      $display("%0d: no slot_done within four cycles of the slot's last tap beat", cycle);
      failures++;
      done_due = -1;
    end
    if (slot_drop) begin
      drops_seen++;
    end
  end

  // end of run
  initial begin
    int expected_beats;
    int expected_drops;
    longint timeout;

    wait (jobs != 0);
    timeout = 200000 * jobs + (latency_mode ? 150000 * jobs : 0) + 44 * (late + hold) * jobs;
    fork
      wait (slots_done == jobs - (cut != 0));
      wait (cycle == timeout);
    join_any
    repeat (50) @(posedge clk);

    expected_beats = 0;
    expected_drops = 0;
    for (int job = 0; job < jobs; job++) begin
      expected_beats += job == cut_job ? cut_beats : int'(cfg_word(job, 11));
      expected_drops += (cfg_word(job, 0) & DROPPED) != 0;
      $display("job %0d: %0d cycles from the first midamble beat to the last tap beat, %0d of %0d beats differ",
               job, slot_cycles[job], job_mismatches[job], cfg_word(job, 11));
    end
    if (latency_count != 0) begin
      $display("update latency: max %0d, mean %0d cycles over %0d updates", latency_max,
               latency_sum / latency_count, latency_count);
    end

    if (slots_done != jobs - (cut_job >= 0)) begin
      $display("FAIL: %0d of %0d slots done by cycle %0d", slots_done, jobs - (cut_job >= 0), cycle);
      failures++;
    end
    if (beats_checked != expected_beats) begin
      $display("FAIL: %0d of %0d tap beats", beats_checked, expected_beats);
      failures++;
    end
    if (mismatches != 0) begin
      $display("FAIL: %0d tap beats differ from the model", mismatches);
      failures++;
    end
    if (drops_seen != expected_drops) begin
      $display("FAIL: %0d dropped slots, expected %0d", drops_seen, expected_drops);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS: %0d tap beats of %0d jobs match", beats_checked, jobs);
    end else begin
      $fatal(1, "%0d checks failed", failures);
    end
    $finish;
  end

endmodule
