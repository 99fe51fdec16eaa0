module midamble_gap_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam int MAX_JOBS = 8;
  localparam int CFG_WORDS = 16;
  localparam int CHIPS = 864;
  localparam int BEATS = 48;
  localparam int SYMBOLS = 44;
  localparam int TAP_WORDS = 2112;
  localparam int SLOTS = 2;
  localparam longint FE_PERIOD = 32_552_000;
  localparam longint HCLK_PERIOD = 12_500_000;
  localparam longint RESET_TIME = 250_000_000;
  // inputs change a nanosecond after their clock's edge, since in a
  // cycle-based simulator the design's gated clocks rise a step after their root
  localparam longint DRIVE_DELAY = 1_000_000;
  localparam int SAFE_GAP = 40;
  localparam int SHORT_UPDATES = 2;
  localparam int PAST_FAILURE = 3;
  localparam int MAX_GAP = 64;
  localparam int MAX_PHASES = 64;
  localparam int WAIT_LIMIT = 100_000;
  localparam int AHB_LIMIT = 400;
  localparam longint RUN_LIMIT = 200_000_000_000_000;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] SLOT_COUNT_ADDR = 12'h038;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h03c;
  localparam logic [31:0] ID_VALUE = 32'h43484553;

  // ports

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fe_rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic [47:0] fe_data = '0;
  logic fe_valid = 1'b0;
  logic fe_slot = 1'b0;
  logic [95:0] dec_data = '0;
  logic dec_first = 1'b0;
  logic dec_valid = 1'b0;
  logic dec_ready;
  logic [63:0] mid_data = '0;
  logic mid_first = 1'b0;
  logic mid_valid = 1'b0;
  logic mid_ready;
  logic [63:0] tap_data;
  logic tap_last;
  logic tap_valid;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic done_irq;
  logic [11:0] scan_out;

  chest dut (
    .clk_core(clk_core),
    .core_rst_n(core_rst_n),
    .clk_fe(clk_fe),
    .fe_rst_n(fe_rst_n),
    .fe_data(fe_data),
    .fe_valid(fe_valid),
    .fe_slot(fe_slot),
    .dec_data(dec_data),
    .dec_first(dec_first),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .mid_data(mid_data),
    .mid_first(mid_first),
    .mid_valid(mid_valid),
    .mid_ready(mid_ready),
    .tap_data(tap_data),
    .tap_last(tap_last),
    .tap_valid(tap_valid),
    .tap_ready(1'b1),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(3'd2),
    .hburst(3'd0),
    .hprot(4'b0011),
    .hwdata(hwdata),
    .hready(hreadyout),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .done_irq(done_irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out)
  );

  // options

  real core_period_ns = 7.142;
  longint core_period;
  string grade = "base";
  string case_dir = "tests/cases/workload";
  int bound = 16;
  int phases = 16;

  // results

  int run_errors = 0;
  int outcomes [string];

  // case data

  logic [31:0] cfg [MAX_JOBS * CFG_WORDS];
  logic [47:0] samples [MAX_JOBS * CHIPS];
  logic [63:0] mid [MAX_JOBS * BEATS];
  logic [95:0] dec [MAX_JOBS * SYMBOLS];
  logic [64:0] taps [MAX_JOBS * TAP_WORDS];
  logic [64:0] mid_taps [TAP_WORDS];
  int tap_beats;
  int update_beats;

  function automatic bit load_case();
    int active;

    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/mid.hex"}, mid);
    $readmemh({case_dir, "/dec.hex"}, dec);
    $readmemh({case_dir, "/taps.hex"}, taps);
    if ($isunknown(cfg[12]) || cfg[12] < SLOTS || cfg[12] > MAX_JOBS) begin
      $display("CASE %s: needs %0d to %0d jobs", case_dir, SLOTS, MAX_JOBS);
      return 0;
    end
    if (cfg[0][2:0] != 3'b001) begin
      $display("CASE %s: job 0 must carry the init flag alone, flags 0x%0h", case_dir, cfg[0]);
      return 0;
    end
    if ($isunknown(samples[SLOTS * CHIPS - 1]) || $isunknown(mid[BEATS - 1]) || $isunknown(dec[SYMBOLS - 1])
        || $isunknown(taps[TAP_WORDS - 1]) || $isunknown(cfg[CFG_WORDS - 1])) begin
      $display("CASE %s: a file is missing or short", case_dir);
      return 0;
    end

    active = 0;
    for (int v = 0; v < 6; v++)
      if (cfg[1][v / 2]) active++;
    update_beats = 8 * active;
    tap_beats = cfg[11];
    if (tap_beats != SYMBOLS * update_beats || update_beats == 0) begin
      $display("CASE %s: %0d tap beats for %0d active vectors", case_dir, tap_beats, active);
      return 0;
    end

    // a dropped slot answers every update with its midamble taps
    for (int u = 0; u < SYMBOLS; u++) begin
      int beat = u * update_beats;
      for (int v = 0; v < 6; v++) begin
        if (!cfg[1][v / 2]) continue;
        for (int k = 0; k < 8; k++) begin
          mid_taps[beat] = {1'b0, mid[8 * v + k]};
          beat++;
        end
      end
      mid_taps[beat - 1][64] = 1'b1;
    end
    return 1;
  endfunction

  // clocks

  longint core_edge = 0;
  longint fe_origin = 0;
  longint fe_grid = 0;
  longint fe_next = 1;
  longint last_chip_time [SLOTS];
  bit stream_on = 1'b0;

  function automatic longint ceil_div(input longint a, input longint b);
    return a >= 0 ? (a + b - 1) / b : -((-a) / b);
  endfunction

  task automatic core_clock();
    forever begin
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period - core_period / 2);
      core_edge++;
      clk_core = 1'b1;
    end
  endtask

  task automatic hclk_clock();
    forever begin
      #(HCLK_PERIOD / 2);
      hclk = ~hclk;
    end
  endtask

  // clk_fe rises at fe_origin + n * FE_PERIOD. A new origin stretches one low
  // phase, as a pause of the front-end clock would, and never shortens one.
  task automatic fe_clock();
    forever begin
      #(fe_origin + fe_next * FE_PERIOD - $time);
      clk_fe = 1'b1;
      for (int s = 0; s < SLOTS; s++)
        if (fe_grid == fe_origin && fe_next == s * CHIPS + CHIPS - 1) last_chip_time[s] = $time;
      #(FE_PERIOD / 2);
      fe_next = ceil_div($time + FE_PERIOD / 2 - fe_origin, FE_PERIOD);
      fe_grid = fe_origin;
      clk_fe = 1'b0;
    end
  endtask

  // rising edge n of the grid captures chip n of the stream
  task automatic fe_driver();
    forever begin
      @(negedge clk_fe);
      if (stream_on && fe_grid == fe_origin && fe_next >= 0 && fe_next < SLOTS * CHIPS) begin
        fe_valid = 1'b1;
        fe_slot = fe_next % CHIPS == 0;
        fe_data = samples[fe_next];
      end else begin
        fe_valid = 1'b0;
        fe_slot = 1'b0;
      end
    end
  endtask

  // tap port

  logic [64:0] received [$];

  task automatic tap_monitor();
    forever begin
      @(posedge clk_core);
      if (core_rst_n && tap_valid) received.push_back({tap_last, tap_data});
    end
  endtask

  function automatic bit taps_match(input int first, input int count, input bit midamble, input int job);
    for (int i = 0; i < count; i++) begin
      logic [64:0] want = midamble ? mid_taps[i] : taps[job * TAP_WORDS + i];
      if (received[first + i] !== want) return 0;
    end
    return 1;
  endfunction

  task automatic wait_beats(input int count, output bit ok);
    ok = 1'b1;
    for (int i = 0; received.size() < count; i++) begin
      if (i == WAIT_LIMIT) begin
        ok = 1'b0;
        return;
      end
      @(posedge clk_core);
    end
  endtask

  // AHB

  bit ahb_ok = 1'b1;

  task automatic ahb(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    int waited = 0;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < AHB_LIMIT);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    do begin
      @(posedge hclk);
      waited++;
    end while (!hreadyout && waited < AHB_LIMIT);
    rdata = hrdata;
    if (!hreadyout || hresp) begin
      ahb_ok = 1'b0;
      $display("AHB %s of 0x%03h ended with %s", write ? "write" : "read", address, hreadyout ? "ERROR" : "no response");
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb(1'b1, address, value, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    ahb(1'b0, address, '0, value);
  endtask

  // midamble and decision ports

  task automatic wait_core_edge(input longint edge_index);
    while (core_edge < edge_index) @(posedge clk_core);
  endtask

  // the first beat is driven after edge first_edge - 1, so that edge first_edge takes it
  task automatic send_midamble(input longint first_edge, input int job, output bit on_time);
    wait_core_edge(first_edge - 1);
    #(DRIVE_DELAY);
    mid_valid = 1'b1;
    mid_first = 1'b1;
    mid_data = mid[job * BEATS];
    @(posedge clk_core);
    on_time = core_edge == first_edge && mid_ready;
    while (!mid_ready) @(posedge clk_core);
    for (int b = 1; b < BEATS; b++) begin
      #(DRIVE_DELAY);
      mid_first = 1'b0;
      mid_data = mid[job * BEATS + b];
      do @(posedge clk_core); while (!mid_ready);
    end
    #(DRIVE_DELAY);
    mid_valid = 1'b0;
  endtask

  task automatic send_decisions(input int job);
    for (int w = 0; w < SYMBOLS; w++) begin
      #(DRIVE_DELAY);
      dec_valid = 1'b1;
      dec_first = w == 0;
      dec_data = dec[job * SYMBOLS + w];
      do @(posedge clk_core); while (!dec_ready);
    end
    #(DRIVE_DELAY);
    dec_valid = 1'b0;
    dec_first = 1'b0;
  endtask

  task automatic send_slot(input longint first_edge, input int job, output bit on_time);
    fork
      send_midamble(first_edge, job, on_time);
      begin
        wait_core_edge(first_edge - 1);
        send_decisions(job);
      end
    join
  endtask

  // trial: reset, configure, one slot whose first midamble beat follows its last chip by gap cycles

  task automatic reset_design();
    stream_on = 1'b0;
    mid_valid = 1'b0;
    mid_first = 1'b0;
    dec_valid = 1'b0;
    dec_first = 1'b0;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(RESET_TIME);
    @(negedge clk_fe);
    fe_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
  endtask

  // mid_ready rises once the init after a core reset has run, and register accesses no longer end in ERROR by then
  task automatic wait_ready(output bit ok);
    ok = 1'b0;
    for (int i = 0; !mid_ready; i++) begin
      if (i == WAIT_LIMIT) return;
      @(posedge clk_core);
    end
    ok = 1'b1;
  endtask

  task automatic configure(output bit ok);
    logic [31:0] value;

    wait_ready(ok);
    if (!ok) return;
    ok = 1'b0;
    for (int w = 1; w <= 10; w++)
      write_register(12'h00c + 12'(4 * w), cfg[w]);
    write_register(CTRL_ADDR, 32'h1);
    for (int i = 0; i < 100; i++) begin
      read_register(CTRL_ADDR, value);
      if (!value[0]) begin
        ok = ahb_ok;
        return;
      end
    end
  endtask

  // SLOT_COUNT counts at the last tap beat, and SLOT_ACTIVE clears once the
  // last covariance passes have ended, some hundred cycles later
  task automatic read_counters(output logic [31:0] slot_count, output logic [31:0] drop_count,
                               output logic [31:0] status);
    for (int i = 0; i < WAIT_LIMIT / 10; i++) begin
      read_register(STATUS_ADDR, status);
      if (!status[0] || !ahb_ok) break;
    end
    read_register(SLOT_COUNT_ADDR, slot_count);
    read_register(DROP_COUNT_ADDR, drop_count);
  endtask

  task automatic trial(input int gap, input int phase, input bit whole_slot, output bit passed);
    longint offset;
    longint base_edge;
    longint t_last;
    longint first_edge;
    longint mid_time;
    bit ok;
    bit on_time;
    int checked;
    logic [31:0] slot_count;
    logic [31:0] drop_count;
    logic [31:0] status;
    string result;
    string detail;
    string next;

    passed = 1'b0;
    detail = "";
    next = "";
    received.delete();
    ahb_ok = 1'b1;
    reset_design();
    configure(ok);
    if (!ok) begin
      $display("GAP grade=%s gap=%0d phase=%0d result=config_failed", grade, gap, phase);
      run_errors++;
      return;
    end

    // The last chip of slot 0 is captured at t_last, phase / phases of a period
    // after a clk_core edge, and the first beat goes at the first clk_core edge
    // at or after t_last + gap * T_core. RTL simulation shows no metastability,
    // so every synchronizer here takes its nominal cycles. In silicon a crossing
    // can take one more clk_core cycle, and the bound needs that margin above
    // the least passing gap.
    offset = phase * core_period / phases;
    base_edge = ceil_div($time + (CHIPS + 2) * FE_PERIOD - offset, core_period);
    t_last = base_edge * core_period + offset;
    first_edge = base_edge + gap + (offset != 0);
    for (int s = 0; s < SLOTS; s++) last_chip_time[s] = -1;
    fe_origin = t_last - (CHIPS - 1) * FE_PERIOD;
    stream_on = 1'b1;

    send_slot(first_edge, 0, on_time);
    mid_time = first_edge * core_period;
    if (!on_time || last_chip_time[0] != t_last || mid_time < t_last + gap * core_period
        || mid_time >= t_last + (gap + 1) * core_period) begin
      $display("GAP grade=%s gap=%0d phase=%0d result=misplaced last_chip=%0d first_beat=%0d ready=%b",
               grade, gap, phase, last_chip_time[0], mid_time, on_time);
      run_errors++;
      return;
    end

    checked = whole_slot ? tap_beats : SHORT_UPDATES * update_beats;
    wait_beats(checked, ok);
    if (!ok)
      result = "timeout";
    else if (taps_match(0, checked, 0, 0))
      result = "paired";
    else if (taps_match(0, checked, 1, 0))
      result = "dropped";
    else
      result = "wrong_taps";

    if (result == "paired" && whole_slot) begin
      read_counters(slot_count, drop_count, status);
      detail = $sformatf(" slot_count=%0d drop_count=%0d status=0x%0h", slot_count, drop_count, status);
      passed = ahb_ok && slot_count == 1 && drop_count == 0 && status == 0;
      if (!passed) result = "paired_bad_registers";
    end else if (result == "paired") begin
      passed = 1'b1;
    end

    // A dropped slot leaves its record in the queue for the next midamble.
    // Slot 1 carries the next job's samples but job 0's midamble and
    // decisions, so it gives job 0's taps only if it takes slot 0's record.
    if (result == "dropped") begin
      wait_beats(tap_beats, ok);
      if (!ok || !taps_match(0, tap_beats, 1, 0)) result = "dropped_then_wrong_taps";
      read_counters(slot_count, drop_count, status);
      detail = $sformatf(" slot_count=%0d drop_count=%0d status=0x%0h", slot_count, drop_count, status);
      for (int i = 0; last_chip_time[1] < 0; i++) begin
        if (i == WAIT_LIMIT) break;
        @(posedge clk_core);
      end
      if (last_chip_time[1] < 0) begin
        next = " next=timeout";
      end else begin
        send_slot(ceil_div(last_chip_time[1], core_period) + SAFE_GAP, 0, on_time);
        wait_beats(tap_beats + SHORT_UPDATES * update_beats, ok);
        if (!ok)
          next = " next=timeout";
        else if (taps_match(tap_beats, SHORT_UPDATES * update_beats, 0, 0))
          next = " next=previous_samples";
        else if (taps_match(tap_beats, SHORT_UPDATES * update_beats, 1, 0))
          next = " next=dropped";
        else
          next = " next=wrong_taps";
      end
      detail = {detail, next};
    end

    $display("GAP grade=%s gap=%0d phase=%0d offset_ps=%0.3f updates=%0d result=%s%s", grade, gap, phase,
             offset / 1000.0, checked / update_beats, result, detail);
    if (!passed) outcomes[{"result=", result, next}]++;
    if (result == "timeout" || next == " next=timeout") run_errors++;
  endtask

  // sweep

  bit pass_table [MAX_GAP + 1][MAX_PHASES];

  function automatic int failures(input int gap);
    int count = 0;
    for (int p = 0; p < phases; p++)
      if (!pass_table[gap][p]) count++;
    return count;
  endfunction

  task automatic sweep_gap(input int gap);
    for (int p = 0; p < phases; p++)
      trial(gap, p, gap == bound, pass_table[gap][p]);
    $display("GAP grade=%s gap=%0d passed=%0d failed=%0d", grade, gap, phases - failures(gap), failures(gap));
  endtask

  initial begin
    int lowest;
    int highest;
    int first_failure;
    int least;
    bit ok;
    logic [31:0] value;

    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("grade=%s", grade));
    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("phases=%d", phases));
    core_period = longint'(core_period_ns * 1.0e6);
    $display("RUN grade=%s core_period_ns=%0.3f bound=%0d phases=%0d case=%s", grade, core_period_ns, bound,
             phases, case_dir);
    if (phases < 1 || phases > MAX_PHASES || bound < 1 || bound > MAX_GAP || core_period < 1000 || !load_case()) begin
      $error("options or case");
      $display("MIDAMBLE FAIL");
      $finish;
    end

    fork
      core_clock();
      hclk_clock();
      fe_clock();
      fe_driver();
      tap_monitor();
    join_none

    #(RESET_TIME);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    reset_design();
    wait_ready(ok);
    read_register(ID_ADDR, value);
    if (!ok || value != ID_VALUE || !ahb_ok) begin
      $error("ID reads 0x%08h", value);
      $display("MIDAMBLE FAIL");
      $finish;
    end

    // down from the bound to a few gaps past the first failure
    lowest = bound;
    first_failure = -1;
    for (int gap = bound; gap >= 0; gap--) begin
      sweep_gap(gap);
      lowest = gap;
      if (failures(gap) != 0 && first_failure < 0) first_failure = gap;
      if (first_failure >= 0 && gap <= first_failure - PAST_FAILURE) break;
    end

    // up from the bound while some phase fails
    highest = bound;
    if (failures(bound) != 0) begin
      for (int gap = bound + 1; gap <= MAX_GAP; gap++) begin
        sweep_gap(gap);
        highest = gap;
        if (failures(gap) == 0) break;
      end
    end

    least = -1;
    for (int gap = highest; gap >= lowest && failures(gap) == 0; gap--)
      least = gap;
    if (least < 0)
      $display("GAP grade=%s least_gap=none tried=%0d..%0d", grade, lowest, highest);
    else
      $display("GAP grade=%s least_gap=%0d tried=%0d..%0d", grade, least, lowest, highest);

    foreach (outcomes[key])
      $display("GAP grade=%s failed_trials=%0d %s", grade, outcomes[key], key);

    if (run_errors != 0) begin
      $error("%0d trials could not be run or classified", run_errors);
      $display("MIDAMBLE FAIL grade=%s run_errors=%0d", grade, run_errors);
    end else if (failures(bound) == 0) begin
      $display("MIDAMBLE PASS grade=%s bound=%0d", grade, bound);
    end else begin
      $error("%0d phases fail at the bound", failures(bound));
      $display("MIDAMBLE FAIL grade=%s bound=%0d failed_phases=%0d", grade, bound, failures(bound));
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT);
    $error("run longer than %0d ms", RUN_LIMIT / 1_000_000_000_000);
    $display("MIDAMBLE FAIL");
    $finish;
  end

endmodule
