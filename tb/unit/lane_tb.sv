`timescale 1ns / 1ps

module lane_tb #(
  parameter int SLOTS = 3
);

  localparam int CASE_WORDS = 555;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic [575:0]        chips = '0;
  logic                gp_start = 1'b0;
  logic [1:0]          gp_slot = '0;
  logic [1:0]          gp_cell = '0;
  logic [2:0]          gp_macro = '0;
  logic                gp_busy;
  logic                gp_done;
  logic                gp_rd_ce;
  logic [7:0]          gp_rd_addr;
  logic [2:0]          gp_rd_macro;
  logic                gp_rd_valid = 1'b0;
  logic [31:0]         gp_rd_data = '0;
  logic [SLOTS*32-1:0] tvar;
  logic                cp_start = 1'b0;
  logic [1:0]          cp_slot = '0;
  logic [2:0]          cp_macro = '0;
  logic [15:0]         cp_rm = '0;
  logic [5:0]          cp_es = '0;
  logic [3:0]          cp_shift = '0;
  logic [15:0]         cp_q = '0;
  logic                cp_busy;
  logic                cp_done;
  logic                cp_rd_ce;
  logic [7:0]          cp_rd_addr;
  logic [2:0]          cp_rd_macro;
  logic                cp_rd_valid = 1'b0;
  logic [31:0]         cp_rd_data = '0;
  logic                cp_wr_ce;
  logic [7:0]          cp_wr_addr;
  logic [2:0]          cp_wr_macro;
  logic [31:0]         cp_wr_data;
  logic [1:0]          gb_rd_slot = '0;
  logic [3:0]          gb_rd_index = '0;
  logic [31:0]         gb_rd_data;

  logic [31:0]         vectors [0:65535];
  logic [31:0]         mem [0:5][0:255];
  int                  cycle = 0;
  int                  errors = 0;
  int                  checks = 0;
  int                  gain_cycles = 0;
  int                  cov_cycles = 0;
  int                  max_latency = 0;

  // read queues: data, due cycle
  logic [31:0]         gp_queue_data [$];
  int                  gp_queue_due [$];
  logic [31:0]         cp_queue_data [$];
  int                  cp_queue_due [$];
  int                  gp_last_due = 0;
  int                  cp_last_due = 0;
  int                  gp_expected_addr = 0;
  int                  cp_expected_addr = 0;
  int                  cp_written = 0;
  int                  gated_edges = 0;
  int                  gain_finished = 0;
  int                  cov_finished = 0;

  chest_lane #(
    .SLOTS (SLOTS)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .chips       (chips),
    .gp_start    (gp_start),
    .gp_slot     (gp_slot),
    .gp_cell     (gp_cell),
    .gp_macro    (gp_macro),
    .gp_busy     (gp_busy),
    .gp_done     (gp_done),
    .gp_rd_ce    (gp_rd_ce),
    .gp_rd_addr  (gp_rd_addr),
    .gp_rd_macro (gp_rd_macro),
    .gp_rd_valid (gp_rd_valid),
    .gp_rd_data  (gp_rd_data),
    .tvar        (tvar),
    .cp_start    (cp_start),
    .cp_slot     (cp_slot),
    .cp_macro    (cp_macro),
    .cp_rm       (cp_rm),
    .cp_es       (cp_es),
    .cp_shift    (cp_shift),
    .cp_q        (cp_q),
    .cp_busy     (cp_busy),
    .cp_done     (cp_done),
    .cp_rd_ce    (cp_rd_ce),
    .cp_rd_addr  (cp_rd_addr),
    .cp_rd_macro (cp_rd_macro),
    .cp_rd_valid (cp_rd_valid),
    .cp_rd_data  (cp_rd_data),
    .cp_wr_ce    (cp_wr_ce),
    .cp_wr_addr  (cp_wr_addr),
    .cp_wr_macro (cp_wr_macro),
    .cp_wr_data  (cp_wr_data),
    .gb_rd_slot  (gb_rd_slot),
    .gb_rd_index (gb_rd_index),
    .gb_rd_data  (gb_rd_data)
  );

  always #3.571 clk = ~clk;

  always @(posedge u_dut.gain_clk)
    gated_edges++;

  always @(posedge u_dut.cov_clk)
    gated_edges++;

  int fixed_latency = 0;

  function automatic int latency(int k);
    int r;
    if (fixed_latency != 0)
      return fixed_latency;
    r = $urandom_range(0, 99);
    if (k % 5 == 4)
      return 3;
    if (r < 70)
      return 3 + $urandom_range(0, 1);
    if (r < 95)
      return 2 + $urandom_range(0, 6);
    return 10 + $urandom_range(0, 10);
  endfunction

  // covariance memory model: reads in order, variable latency, writes at once
  int case_index = 0;

  always @(posedge clk) begin
    int due;
    cycle <= cycle + 1;

    if (gp_rd_ce) begin
      if (gp_rd_addr != gp_expected_addr[7:0]) begin
        $display("ERROR gain read address %0d, expected %0d", gp_rd_addr, gp_expected_addr);
        errors++;
      end
      gp_expected_addr = (gp_expected_addr + 1) % 256;
      due = cycle + latency(case_index);
      if (due <= gp_last_due)
        due = gp_last_due + 1;
      gp_last_due = due;
      gp_queue_data.push_back(mem[gp_rd_macro][gp_rd_addr]);
      gp_queue_due.push_back(due);
    end

    if (cp_rd_ce) begin
      if (cp_rd_addr != cp_expected_addr[7:0]) begin
        $display("ERROR covariance read address %0d, expected %0d", cp_rd_addr, cp_expected_addr);
        errors++;
      end
      if (cp_wr_ce && cp_wr_macro == cp_rd_macro && cp_wr_addr == cp_rd_addr) begin
        $display("ERROR read and write of address %0d in one cycle", cp_rd_addr);
        errors++;
      end
      cp_expected_addr = (cp_expected_addr + 1) % 256;
      due = cycle + latency(case_index + 1);
      if (due <= cp_last_due)
        due = cp_last_due + 1;
      cp_last_due = due;
      cp_queue_data.push_back(mem[cp_rd_macro][cp_rd_addr]);
      cp_queue_due.push_back(due);
    end

    if (gp_rd_ce && cp_rd_ce && gp_rd_macro == cp_rd_macro) begin
      $display("ERROR both engines read macro %0d", gp_rd_macro);
      errors++;
    end

    if (cp_wr_ce) begin
      mem[cp_wr_macro][cp_wr_addr] <= cp_wr_data;
      cp_written++;
    end

    gp_rd_valid <= 1'b0;
    if (gp_queue_due.size() != 0 && gp_queue_due[0] <= cycle + 1) begin
      gp_rd_valid <= 1'b1;
      gp_rd_data <= gp_queue_data.pop_front();
      void'(gp_queue_due.pop_front());
    end

    cp_rd_valid <= 1'b0;
    if (cp_queue_due.size() != 0 && cp_queue_due[0] <= cycle + 1) begin
      cp_rd_valid <= 1'b1;
      cp_rd_data <= cp_queue_data.pop_front();
      void'(cp_queue_due.pop_front());
    end
  end

  // stimulus changes 1 ns after the edge, clear of the edge in every simulator
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic int base(int k);
    return 1 + k * CASE_WORDS;
  endfunction

  task automatic check(string what, int k, int index, logic [31:0] got, logic [31:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors < 20)
        $display("ERROR case %0d %s %0d: got %08x expected %08x", k, what, index, got, expected);
    end
  endtask

  task automatic load_case(int k);
    int b;
    b = base(k);
    for (int n = 0; n < 256; n++)
      mem[vectors[b + 2]][n] = vectors[b + 26 + n];
  endtask

  task automatic gain_pass(int k);
    int b;
    int start;
    int slot;
    b = base(k);
    slot = vectors[b];
    for (int n = 0; n < 18; n++)
      chips[32 * n +: 32] = vectors[b + 8 + n];
    gp_start <= 1'b1;
    gp_slot <= slot[1:0];
    gp_cell <= vectors[b + 1][1:0];
    gp_macro <= vectors[b + 2][2:0];
    start = cycle;
    tick();
    gp_start <= 1'b0;
    gp_slot <= 2'bxx;
    gp_cell <= 2'bxx;
    gp_macro <= 3'bxxx;
    while (!gp_done)
      tick();
    gain_cycles = cycle - start;
    if (gp_busy) begin
      errors++;
      $display("ERROR gp_busy with gp_done");
    end
    check("t", k, 0, tvar[32 * slot +: 32], vectors[b + 298]);

  endtask

  task automatic cov_pass(int k);
    int b;
    int start;
    b = base(k);
    cp_start <= 1'b1;
    cp_slot <= vectors[b][1:0];
    cp_macro <= vectors[b + 2][2:0];
    cp_rm <= vectors[b + 3][15:0];
    cp_es <= vectors[b + 4][5:0];
    cp_shift <= vectors[b + 5][3:0];
    cp_q <= vectors[b + 6][15:0];
    start = cycle;
    tick();
    cp_start <= 1'b0;
    cp_slot <= 2'bxx;
    cp_rm <= 'x;
    cp_es <= 'x;
    cp_shift <= 'x;
    cp_q <= 'x;

    // gains through the read port while the pass turns the ring, one cycle of latency
    for (int n = 0; !cp_done; n++) begin
      int index;
      index = n < 16 ? n : $urandom_range(0, 15);
      gb_rd_slot <= vectors[b][1:0];
      gb_rd_index <= index[3:0];
      tick();
      check("g", k, index, gb_rd_data, vectors[b + 282 + index]);
    end
    cov_cycles = cycle - start;
    for (int n = 0; n < 256; n++)
      check("P'", k, n, mem[vectors[b + 2]][n], vectors[b + 299 + n]);
  endtask

  initial begin
    string path;
    int count;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/arith/lane_cases.hex";
    void'($value$plusargs("latency=%d", fixed_latency));
    $readmemh(path, vectors);
    count = vectors[0];
    for (int m = 0; m < 6; m++)
      for (int n = 0; n < 256; n++)
        mem[m][n] = $urandom();

    repeat (3) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    // gain passes back to back, each covariance pass as soon as its gain pass is done, and a slot
    // taken again once its covariance pass has ended; a start may come in the cycle of the done pulse
    fork
      for (int k = 0; k < count; k++) begin
        while (cov_finished < k - SLOTS + 1)
          tick();
        case_index = k;
        load_case(k);
        gain_pass(k);
        gain_finished = k + 1;
      end
      for (int k = 0; k < count; k++) begin
        while (gain_finished <= k)
          tick();
        cov_pass(k);
        cov_finished = k + 1;
        if (k == 0 || k == count - 1)
          $display("case %0d: gain pass %0d cycles, covariance pass %0d cycles", k, gain_cycles, cov_cycles);
      end
    join
    tick();

    // an idle lane stops both datapath clocks
    begin
      int edges_before;
      edges_before = gated_edges;
      repeat (20) tick();
      checks++;
      if (gated_edges != edges_before) begin
        errors++;
        $display("ERROR %0d gated clock edges on an idle lane", gated_edges - edges_before);
      end
    end

    if (errors == 0)
      $display("lane_tb PASS: %0d cases, %0d checks", count, checks);
    else
      $fatal(1, "lane_tb FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
