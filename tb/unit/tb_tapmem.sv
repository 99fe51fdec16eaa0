module tb_tapmem;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ml_we = 1'b0;
  logic [5:0]  ml_addr = '0;
  logic [63:0] ml_wdata = '0;
  logic        gn_req = 1'b0;
  logic        gn_we = 1'b0;
  logic [5:0]  gn_addr = '0;
  logic [63:0] gn_wdata = '0;
  logic        gn_gnt;
  logic        gn_rvalid;
  logic        in_req = 1'b0;
  logic [5:0]  in_addr = '0;
  logic        in_gnt;
  logic        in_rvalid;
  logic [63:0] rdata;
  logic        to_start = 1'b0;
  logic [2:0]  to_vector = '0;
  logic        to_last = 1'b0;
  logic        to_busy;
  logic        to_done;
  logic [63:0] tap_data;
  logic        tap_valid;
  logic        tap_last;
  logic        tap_ready = 1'b0;

  logic [63:0] memory [64];
  logic [64:0] beats [$];
  logic [63:0] gn_expected [$];
  logic [63:0] in_expected [$];
  int          gn_due [$];
  int          in_due [$];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          tapout_vector = -1;
  int          beats_taken = 0;
  int          done_due = -1;
  int          start_cycle = 0;
  int          first_beat = -1;
  int          last_beat = -1;
  int          quiet_latency = 0;
  int          quiet_span = 0;
  int          tapouts = 0;
  int          longest_stall = 0;
  int          stall = 0;
  logic        beat_pending = 1'b0;
  logic [64:0] beat_seen;

  // traffic knobs of the running phase
  int          ml_percent;
  int          gn_percent;
  int          in_percent;
  int          ready_percent;
  int          stall_length;
  int          start_percent = 30;

  always #5 clk = ~clk;

  chest_tapmem u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ml_we     (ml_we),
    .ml_addr   (ml_addr),
    .ml_wdata  (ml_wdata),
    .gn_req    (gn_req),
    .gn_we     (gn_we),
    .gn_addr   (gn_addr),
    .gn_wdata  (gn_wdata),
    .gn_gnt    (gn_gnt),
    .gn_rvalid (gn_rvalid),
    .in_req    (in_req),
    .in_addr   (in_addr),
    .in_gnt    (in_gnt),
    .in_rvalid (in_rvalid),
    .rdata     (rdata),
    .to_start  (to_start),
    .to_vector (to_vector),
    .to_last   (to_last),
    .to_busy   (to_busy),
    .to_done   (to_done),
    .tap_data  (tap_data),
    .tap_valid (tap_valid),
    .tap_last  (tap_last),
    .tap_ready (tap_ready)
  );

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  function automatic logic [5:0] writable_address();
    logic [5:0] address;
    do begin
      address = 6'($urandom);
    end while (tapout_vector >= 0 && address[5:3] == 3'(tapout_vector));
    return address;
  endfunction

  // one clock cycle of traffic and checks
  task automatic step();
    bit ready;

    @(negedge clk);
    cycle++;

    // read returns
    check(gn_rvalid == (gn_due.size() != 0 && gn_due[0] == cycle), "gain read valid out of time");
    if (gn_rvalid && gn_due.size() != 0) begin
      check(rdata == gn_expected[0], $sformatf("gain read %h expected %h", rdata, gn_expected[0]));
      void'(gn_due.pop_front());
      void'(gn_expected.pop_front());
    end
    check(in_rvalid == (in_due.size() != 0 && in_due[0] == cycle), "innovation read valid out of time");
    if (in_rvalid && in_due.size() != 0) begin
      check(rdata == in_expected[0], $sformatf("innovation read %h expected %h", rdata, in_expected[0]));
      void'(in_due.pop_front());
      void'(in_expected.pop_front());
    end

    // tap port
    check(to_done == (cycle == done_due), "to_done out of time");
    if (to_done) begin
      check(!to_busy, "to_busy high with to_done");
      tapout_vector = -1;
    end
    if (beat_pending) begin
      check(tap_valid && {tap_last, tap_data} == beat_seen, "beat changed or withdrawn before it was taken");
    end
    if (stall_length > 0) begin
      ready = (cycle / stall_length) % 2 == 1 && $urandom_range(99) < ready_percent;
    end else begin
      ready = $urandom_range(99) < ready_percent;
    end
    tap_ready = ready;
    stall = tap_valid && !ready ? stall + 1 : 0;
    longest_stall = stall > longest_stall ? stall : longest_stall;
    beat_pending = tap_valid && !ready;
    beat_seen = {tap_last, tap_data};
    if (tap_valid && ready) begin
      check(beats.size() != 0 && {tap_last, tap_data} == beats[0],
            $sformatf("beat %h expected %h", {tap_last, tap_data}, beats.size() != 0 ? beats[0] : 65'd0));
      if (beats.size() != 0) begin
        void'(beats.pop_front());
      end
      beats_taken++;
      if (beats_taken == 1) begin
        first_beat = cycle;
      end
      if (beats_taken == 8) begin
        done_due = cycle + 1;
        last_beat = cycle;
      end
    end

    // start a tap-out
    to_start = 1'b0;
    if (!to_busy && tapout_vector < 0 && $urandom_range(99) < start_percent) begin
      logic [2:0] vector;

      vector = 3'($urandom_range(5));
      if (!(gn_req && gn_we && gn_addr[5:3] == vector)) begin
        to_start = 1'b1;
        to_vector = vector;
        to_last = 1'($urandom);
        tapout_vector = vector;
        beats_taken = 0;
        start_cycle = cycle;
        tapouts++;
        for (int k = 0; k < 8; k++) begin
          beats.push_back({to_last && k == 7, memory[8*vector + k]});
        end
      end
    end

    // requesters
    ml_we = $urandom_range(99) < ml_percent;
    ml_addr = writable_address();
    ml_wdata = {$urandom, $urandom};
    if (!gn_req && $urandom_range(99) < gn_percent) begin
      gn_req = 1'b1;
      gn_we = 1'($urandom);
      gn_addr = gn_we ? writable_address() : 6'($urandom);
      gn_wdata = {$urandom, $urandom};
    end
    if (!in_req && $urandom_range(99) < in_percent) begin
      in_req = 1'b1;
      in_addr = 6'($urandom);
    end

    // arbiter and reference memory
    #1;
    check(gn_gnt == (gn_req && !ml_we), "gain grant");
    check(in_gnt == (in_req && !ml_we && !gn_req), "innovation grant");
    if (ml_we) begin
      memory[ml_addr] = ml_wdata;
    end
    if (gn_gnt) begin
      if (gn_we) begin
        memory[gn_addr] = gn_wdata;
      end else begin
        gn_expected.push_back(memory[gn_addr]);
        gn_due.push_back(cycle + 3);
      end
    end
    if (in_gnt) begin
      in_expected.push_back(memory[in_addr]);
      in_due.push_back(cycle + 3);
    end
  endtask

  // request lines drop after the grant edge
  always @(posedge clk) begin
    if (gn_gnt) begin
      gn_req <= 1'b0;
    end
    if (in_gnt) begin
      in_req <= 1'b0;
    end
  end

  task automatic phase(input int ml, input int gn, input int in, input int ready, input int stalls,
                       input int length);
    ml_percent = ml;
    gn_percent = gn;
    in_percent = in;
    ready_percent = ready;
    stall_length = stalls;
    repeat (length) begin
      step();
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // midamble load of every word
    for (int a = 0; a < 64; a++) begin
      @(negedge clk);
      cycle++;
      ml_we = 1'b1;
      ml_addr = 6'(a);
      ml_wdata = {$urandom, $urandom};
      memory[a] = ml_wdata;
    end
    @(negedge clk);
    cycle++;
    ml_we = 1'b0;

    // tap-out alone, ready high: one beat a cycle
    to_start = 1'b1;
    to_vector = 3'd5;
    to_last = 1'b1;
    tapout_vector = 5;
    beats_taken = 0;
    start_cycle = cycle;
    for (int k = 0; k < 8; k++) begin
      beats.push_back({k == 7, memory[40 + k]});
    end
    ml_percent = 0;
    gn_percent = 0;
    in_percent = 0;
    ready_percent = 100;
    stall_length = 0;
    @(negedge clk);
    cycle++;
    to_start = 1'b0;
    tap_ready = 1'b1;
    while (!to_done && cycle < start_cycle + 100) begin
      check(!tap_valid || beats.size() != 0, "beat without a tap-out");
      if (tap_valid) begin
        check({tap_last, tap_data} == beats[0], "beat of the quiet tap-out");
        void'(beats.pop_front());
        beats_taken++;
        if (beats_taken == 1) begin
          first_beat = cycle;
        end
        last_beat = cycle;
      end
      @(negedge clk);
      cycle++;
    end
    quiet_latency = cycle - start_cycle;
    quiet_span = last_beat - first_beat + 1;
    check(to_done && beats_taken == 8 && quiet_span == 8, $sformatf("quiet tap-out: %0d beats over %0d cycles",
                                                                      beats_taken, quiet_span));
    tapout_vector = -1;

    // mixed traffic
    phase(10, 30, 30, 100, 0, 3000);
    phase(20, 50, 50, 50, 0, 3000);
    phase(5, 40, 40, 100, 300, 6000);
    phase(0, 0, 0, 100, 1000, 6000);
    phase(30, 60, 60, 30, 0, 3000);
    start_percent = 0;
    phase(0, 0, 0, 100, 0, 100);

    check(beats.size() == 0 && gn_due.size() == 0 && in_due.size() == 0, "traffic left over at the end");
    $display("tap-out alone: start to done %0d cycles, eight beats in %0d cycles", quiet_latency, quiet_span);
    $display("tap-outs %0d, longest stall of tap_ready %0d cycles", tapouts, longest_stall);
    $display("tb_tapmem: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_tapmem failed");
    end
    $finish;
  end

endmodule
