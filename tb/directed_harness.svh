  localparam int MAX_JOBS = 8;
  localparam int CFG_WORDS = 16;
  localparam int CHIPS = 864;
  localparam int BEATS = 48;
  localparam int SYMBOLS = 44;
  localparam int TAP_WORDS = 2112;
  localparam longint FE_PERIOD = 32_552_000;
  // an odd origin keeps every clk_fe edge, and every time set off from one by a
  // whole picosecond, away from the clk_core and hclk edges
  localparam longint FE_ORIGIN = 1_000_001;
  localparam longint HCLK_PERIOD = 12_500_000;
  localparam longint RESET_TIME = 250_000_000;
  localparam longint RESET_HOLD = 200_000_000;
  // inputs change a nanosecond after their clock's edge, since in a
  // cycle-based simulator the design's gated clocks rise a step after their root
  localparam longint DRIVE_DELAY = 1_000_000;
  localparam int MIDAMBLE_GAP = 16;
  localparam int WAIT_LIMIT = 200_000;
  localparam int AHB_LIMIT = 400;

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] P0_ADDR = 12'h018;
  localparam logic [11:0] SLOT_COUNT_ADDR = 12'h038;
  localparam logic [11:0] DROP_COUNT_ADDR = 12'h03c;
  localparam logic [11:0] SAMPLE_DROP_ADDR = 12'h040;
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
  logic tap_ready = 1'b1;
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
    .tap_ready(tap_ready),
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

  function automatic bit read_options();
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    void'($value$plusargs("grade=%s", grade));
    core_period = longint'(core_period_ns * 1.0e6);
    return core_period >= 1000 && core_period < FE_PERIOD;
  endfunction

  // case data

  logic [31:0] cfg [MAX_JOBS * CFG_WORDS];
  logic [47:0] samples [MAX_JOBS * CHIPS];
  logic [63:0] mid [MAX_JOBS * BEATS];
  logic [95:0] dec [MAX_JOBS * SYMBOLS];
  logic [64:0] taps [MAX_JOBS * TAP_WORDS];
  int jobs;

  function automatic bit load_case(input string case_dir, input int least_jobs);
    $readmemh({case_dir, "/cfg.hex"}, cfg);
    $readmemh({case_dir, "/samples.hex"}, samples);
    $readmemh({case_dir, "/mid.hex"}, mid);
    $readmemh({case_dir, "/dec.hex"}, dec);
    $readmemh({case_dir, "/taps.hex"}, taps);
    if ($isunknown(cfg[12]) || cfg[12] < least_jobs || cfg[12] > MAX_JOBS) begin
      $display("CASE %s: needs %0d to %0d jobs", case_dir, least_jobs, MAX_JOBS);
      return 0;
    end
    jobs = cfg[12];
    if ($isunknown(samples[jobs * CHIPS - 1]) || $isunknown(mid[jobs * BEATS - 1])
        || $isunknown(dec[jobs * SYMBOLS - 1]) || $isunknown(taps[jobs * TAP_WORDS - 1])
        || $isunknown(cfg[jobs * CFG_WORDS - 1])) begin
      $display("CASE %s: a file is missing or short", case_dir);
      return 0;
    end
    for (int j = 0; j < jobs; j++)
      if (update_beats(j) == 0 || cfg[j * CFG_WORDS + 11] != SYMBOLS * update_beats(j)) begin
        $display("CASE %s: job %0d has %0d tap beats", case_dir, j, cfg[j * CFG_WORDS + 11]);
        return 0;
      end
    return 1;
  endfunction

  function automatic logic [31:0] job_word(input int job, input int word);
    return cfg[job * CFG_WORDS + word];
  endfunction

  function automatic int update_beats(input int job);
    int active = 0;
    for (int v = 0; v < 6; v++)
      if (job_word(job, 1)[v / 2]) active++;
    return 8 * active;
  endfunction

  // beat i of a dropped slot: the midamble taps of the active vectors, unchanged
  function automatic logic [64:0] dropped_beat(input int job, input int i);
    int beat = i % update_beats(job);
    int active = 0;
    for (int v = 0; v < 6; v++) begin
      if (!job_word(job, 1)[v / 2]) continue;
      if (beat / 8 == active)
        return {beat == update_beats(job) - 1, mid[job * BEATS + 8 * v + beat % 8]};
      active++;
    end
    return 'x;
  endfunction

  // clocks

  longint core_edge = 0;
  longint fe_edge = -1;

  function automatic longint ceil_div(input longint a, input longint b);
    return a >= 0 ? (a + b - 1) / b : -((-a) / b);
  endfunction

  function automatic longint fe_time(input longint edge_index);
    return FE_ORIGIN + edge_index * FE_PERIOD;
  endfunction

  function automatic longint first_fe_edge_after(input longint t);
    return ceil_div(t + 1 - FE_ORIGIN, FE_PERIOD);
  endfunction

  function automatic longint first_core_edge_after(input longint t);
    return ceil_div(t + 1, core_period);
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

  task automatic fe_clock();
    #(FE_ORIGIN);
    forever begin
      fe_edge++;
      clk_fe = 1'b1;
      #(FE_PERIOD / 2);
      clk_fe = 1'b0;
      #(FE_PERIOD - FE_PERIOD / 2);
    end
  endtask

  bit late = 1'b0;

  task automatic wait_until(input longint t);
    if (t < $time) late = 1'b1;
    else #(t - $time);
  endtask

  task automatic wait_core_edge(input longint edge_index);
    while (core_edge < edge_index) @(posedge clk_core);
  endtask

  // sample port: chips first .. first + count - 1 of a job, the first one taken
  // at clk_fe edge first_edge, each driven at the falling edge before its own
  task automatic send_chips(input int job, input int first, input int count, input longint first_edge);
    for (int i = 0; i < count; i++) begin
      wait_until(fe_time(first_edge + i) - FE_PERIOD / 2);
      fe_valid = 1'b1;
      fe_slot = first + i == 0;
      fe_data = samples[job * CHIPS + first + i];
    end
    wait_until(fe_time(first_edge + count) - FE_PERIOD / 2);
    fe_valid = 1'b0;
    fe_slot = 1'b0;
  endtask

  // tap port

  logic [64:0] received [$];

  task automatic tap_monitor();
    forever begin
      @(posedge clk_core);
      if (core_rst_n && tap_valid && tap_ready) received.push_back({tap_last, tap_data});
    end
  endtask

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

  function automatic bit tracked(input int first, input int count, input int job);
    for (int i = 0; i < count; i++)
      if (received[first + i] !== taps[job * TAP_WORDS + i]) return 0;
    return 1;
  endfunction

  function automatic bit dropped(input int first, input int count, input int job);
    for (int i = 0; i < count; i++)
      if (received[first + i] !== dropped_beat(job, i)) return 0;
    return 1;
  endfunction

  // the answer to one slot: tracked from its own samples, dropped, or neither
  function automatic string slot_result(input int first, input int count, input int job);
    if (received.size() < first + count) return "timeout";
    if (tracked(first, count, job)) return "tracked";
    if (dropped(first, count, job)) return "dropped";
    return "wrong_taps";
  endfunction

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

  longint midamble_taken;

  // the first beat is driven after edge first_edge - 1, so that edge first_edge takes it
  task automatic send_midamble(input longint first_edge, input int job);
    wait_core_edge(first_edge - 1);
    #(DRIVE_DELAY);
    mid_valid = 1'b1;
    mid_first = 1'b1;
    mid_data = mid[job * BEATS];
    do @(posedge clk_core); while (!mid_ready);
    midamble_taken = core_edge;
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

  // reset, start and configuration

  task automatic reset_design();
    fe_valid = 1'b0;
    fe_slot = 1'b0;
    mid_valid = 1'b0;
    mid_first = 1'b0;
    dec_valid = 1'b0;
    dec_first = 1'b0;
    tap_ready = 1'b1;
    core_rst_n = 1'b0;
    fe_rst_n = 1'b0;
    #(RESET_TIME);
    @(negedge clk_fe);
    fe_rst_n = 1'b1;
    @(negedge clk_core);
    core_rst_n = 1'b1;
    received.delete();
    ahb_ok = 1'b1;
    late = 1'b0;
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

  task automatic wait_init_done(output bit ok);
    logic [31:0] value;
    ok = 1'b0;
    for (int i = 0; i < 1000 && ahb_ok; i++) begin
      read_register(CTRL_ADDR, value);
      if (!value[0]) begin
        ok = ahb_ok;
        return;
      end
    end
  endtask

  // the job's registers, and the init from its P0 where the job asks for one
  task automatic configure(input int job, output bit ok);
    wait_ready(ok);
    if (!ok) return;
    for (int w = 1; w <= 10; w++)
      write_register(12'h00c + 12'(4 * w), job_word(job, w));
    if (job_word(job, 0)[0]) begin
      write_register(CTRL_ADDR, 32'h1);
      wait_init_done(ok);
    end
    ok = ok && ahb_ok;
  endtask

  // clocks, the AHB reset and the check of ID
  task automatic start_bench(output bit ok);
    logic [31:0] value;

    fork
      core_clock();
      hclk_clock();
      fe_clock();
      tap_monitor();
    join_none

    #(RESET_TIME);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;
    reset_design();
    wait_ready(ok);
    read_register(ID_ADDR, value);
    if (value != ID_VALUE) $display("ID reads 0x%08h", value);
    ok = ok && ahb_ok && value == ID_VALUE;
  endtask
