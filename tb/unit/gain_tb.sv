`timescale 1ns / 1ps

module gain_tb;

  localparam int CASE_WORDS = 62;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] noise_var = '0;
  logic        rc_start = 1'b0;
  logic        rc_antenna = 1'b0;
  logic [31:0] rc_e = '0;
  logic [2:0]  rc_tvalid = '0;
  logic [95:0] rc_t = '0;
  logic        rc_done;
  logic [15:0] rm0;
  logic [5:0]  es0;
  logic [15:0] rm1;
  logic [5:0]  es1;
  logic        tu_start = 1'b0;
  logic [2:0]  tu_vector = '0;
  logic        tu_antenna = 1'b0;
  logic [3:0]  tu_shift = '0;
  logic [1:0]  tu_slot = '0;
  logic        tu_done;
  logic [1:0]  gb_rd_slot;
  logic [3:0]  gb_rd_index;
  logic [31:0] gb_rd_data = '0;
  logic        tm_req;
  logic        tm_we;
  logic [5:0]  tm_addr;
  logic [63:0] tm_wdata;
  logic        tm_gnt;
  logic        tm_rvalid = 1'b0;
  logic [63:0] tm_rdata = '0;

  logic [31:0] vectors [0:65535];
  logic [63:0] tap_mem [0:63];
  logic [63:0] tap_shadow [0:63];
  logic [31:0] gains [0:2][0:15];
  int          cycle = 0;
  int          errors = 0;
  int          checks = 0;
  int          rc_cycles = 0;
  int          tu_cycles = 0;
  logic        available = 1'b0;
  logic        last_waiting = 1'b0;
  logic        last_we;
  logic [5:0]  last_addr;
  logic [63:0] last_wdata;
  logic [63:0] read_queue_data [$];
  int          read_queue_due [$];
  int          read_last_due = 0;
  int          gated_edges = 0;
  int          grant_share = 60;
  int          read_latency = 0;

  chest_gain u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .noise_var   (noise_var),
    .rc_start    (rc_start),
    .rc_antenna  (rc_antenna),
    .rc_e        (rc_e),
    .rc_tvalid   (rc_tvalid),
    .rc_t        (rc_t),
    .rc_done     (rc_done),
    .rm0         (rm0),
    .es0         (es0),
    .rm1         (rm1),
    .es1         (es1),
    .tu_start    (tu_start),
    .tu_vector   (tu_vector),
    .tu_antenna  (tu_antenna),
    .tu_shift    (tu_shift),
    .tu_slot     (tu_slot),
    .tu_done     (tu_done),
    .gb_rd_slot  (gb_rd_slot),
    .gb_rd_index (gb_rd_index),
    .gb_rd_data  (gb_rd_data),
    .tm_req      (tm_req),
    .tm_we       (tm_we),
    .tm_addr     (tm_addr),
    .tm_wdata    (tm_wdata),
    .tm_gnt      (tm_gnt),
    .tm_rvalid   (tm_rvalid),
    .tm_rdata    (tm_rdata)
  );

  always #3.571 clk = ~clk;

  always @(posedge u_dut.gated_clk)
    gated_edges++;

  // tap memory: a grant in a random share of the cycles, reads back in order after one to four cycles
  assign tm_gnt = tm_req && available;

  always @(posedge clk) begin
    int due;
    cycle <= cycle + 1;
    available <= $urandom_range(0, 99) < grant_share;

    if (last_waiting && !(tm_req && tm_we == last_we && tm_addr == last_addr && (!tm_we || tm_wdata == last_wdata))) begin
      errors++;
      $display("ERROR request changed before its grant");
    end
    last_waiting <= tm_req && !tm_gnt;
    last_we <= tm_we;
    last_addr <= tm_addr;
    last_wdata <= tm_wdata;

    if (tm_req && tm_gnt && tm_we)
      tap_mem[tm_addr] <= tm_wdata;
    if (tm_req && tm_gnt && !tm_we) begin
      due = cycle + (read_latency != 0 ? read_latency : $urandom_range(1, 4));
      if (due <= read_last_due)
        due = read_last_due + 1;
      read_last_due = due;
      read_queue_data.push_back(tap_mem[tm_addr]);
      read_queue_due.push_back(due);
    end

    tm_rvalid <= 1'b0;
    tm_rdata <= 64'hx;
    if (read_queue_due.size() != 0 && read_queue_due[0] <= cycle) begin
      tm_rvalid <= 1'b1;
      tm_rdata <= read_queue_data.pop_front();
      void'(read_queue_due.pop_front());
    end

    gb_rd_data <= gains[gb_rd_slot][gb_rd_index];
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

  task automatic reciprocal(int k);
    int b;
    int start;
    b = base(k);
    rc_start <= 1'b1;
    rc_antenna <= vectors[b][0];
    noise_var <= vectors[b + 1][15:0];
    rc_tvalid <= vectors[b + 2][2:0];
    rc_t <= {vectors[b + 5], vectors[b + 4], vectors[b + 3]};
    rc_e <= vectors[b + 6];
    start = cycle;
    tick();
    rc_start <= 1'b0;
    rc_antenna <= ~vectors[b][0];
    noise_var <= 'x;
    rc_tvalid <= 'x;
    rc_t <= 'x;
    rc_e <= 'x;
    while (!rc_done)
      tick();
    rc_cycles = cycle - start;
    check("s", k, 0, {4'd0, u_dut.s_q}, vectors[b + 7]);
    if (vectors[b][0]) begin
      check("rm", k, 1, {16'd0, rm1}, vectors[b + 8]);
      check("es", k, 1, {{26{es1[5]}}, es1}, vectors[b + 9]);
      check("u", k, 1, u_dut.u1, vectors[b + 10]);
    end else begin
      check("rm", k, 0, {16'd0, rm0}, vectors[b + 8]);
      check("es", k, 0, {{26{es0[5]}}, es0}, vectors[b + 9]);
      check("u", k, 0, u_dut.u0, vectors[b + 10]);
    end
  endtask

  task automatic load_taps(int k);
    int b;
    int v;
    b = base(k);
    v = vectors[b + 11];
    for (int n = 0; n < 8; n++)
      tap_mem[8 * v + n] = {vectors[b + 15 + 2 * n], vectors[b + 14 + 2 * n]};
    for (int n = 0; n < 16; n++)
      gains[vectors[b + 13]][n] = vectors[b + 30 + n];
    for (int n = 0; n < 64; n++)
      tap_shadow[n] = tap_mem[n];
  endtask

  task automatic tap_update(int k);
    int b;
    int start;
    int v;
    b = base(k);
    v = vectors[b + 11];
    tu_start <= 1'b1;
    tu_vector <= v[2:0];
    tu_antenna <= vectors[b][0];
    tu_shift <= vectors[b + 12][3:0];
    tu_slot <= vectors[b + 13][1:0];
    start = cycle;
    tick();
    tu_start <= 1'b0;
    tu_vector <= 'x;
    tu_antenna <= ~vectors[b][0];
    tu_shift <= 'x;
    tu_slot <= 'x;
    while (!tu_done)
      tick();
    tu_cycles = cycle - start;
    tick();
    for (int n = 0; n < 64; n++) begin
      if (n / 8 == v) begin
        check("tap word low", k, n % 8, tap_mem[n][31:0], vectors[b + 46 + 2 * (n % 8)]);
        check("tap word high", k, n % 8, tap_mem[n][63:32], vectors[b + 47 + 2 * (n % 8)]);
      end else if (tap_mem[n] !== tap_shadow[n]) begin
        errors++;
        $display("ERROR case %0d wrote word %0d of another vector", k, n);
      end
    end
  endtask

  initial begin
    string path;
    int count;
    if (!$value$plusargs("vectors=%s", path))
      path = "build/arith/gain_cases.hex";
    void'($value$plusargs("grant=%d", grant_share));
    void'($value$plusargs("latency=%d", read_latency));
    $readmemh(path, vectors);
    count = vectors[0];
    for (int n = 0; n < 64; n++)
      tap_mem[n] = {$urandom(), $urandom()};

    repeat (3) tick();
    rst_n <= 1'b1;
    repeat (3) tick();

    // the reciprocal of case k beside the tap update of case k - 1, which uses the other antenna
    for (int k = 0; k <= count; k++) begin
      if (k > 0)
        load_taps(k - 1);
      fork
        if (k < count)
          reciprocal(k);
        if (k > 0)
          tap_update(k - 1);
      join
      if (k == 1 || k == count)
        $display("case %0d: reciprocal %0d cycles, tap update %0d cycles", k, rc_cycles, tu_cycles);
    end

    // an idle unit stops its datapath clock
    begin
      int edges_before;
      edges_before = gated_edges;
      repeat (20) tick();
      checks++;
      if (gated_edges != edges_before) begin
        errors++;
        $display("ERROR %0d gated clock edges on an idle unit", gated_edges - edges_before);
      end
    end

    if (errors == 0)
      $display("gain_tb PASS: %0d cases, %0d checks", count, checks);
    else
      $fatal(1, "gain_tb FAIL: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
