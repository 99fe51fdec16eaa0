module tb_samplebuf;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [48:0] smp_data = '0;
  logic        smp_pop;
  logic        fe_reset_seen = 1'b0;
  logic        rec_valid;
  logic        rec_dropped;
  logic        rec_buffer;
  logic        rec_pop = 1'b0;
  logic        buf_release = 1'b0;
  logic        buf_release_id = 1'b0;
  logic        queue_overflow;
  logic        rd_req = 1'b0;
  logic        rd_buffer = 1'b0;
  logic [9:0]  rd_chip = '0;
  logic        rd_valid;
  logic [47:0] rd_data;

  // source entries: bit 49 holds fe_reset_seen high for [15:0] cycles instead of a word
  logic [49:0] source [$];

  // reference model
  bit          active = 0;
  bit          has_buffer = 0;
  bit          buffer = 0;
  int          chip = 0;
  bit [1:0]    busy = 2'b00;
  bit [1:0]    records_dropped [$];
  logic [47:0] stored [2][864];
  bit          word_valid = 0;
  logic [48:0] word;
  bit          lost = 0;
  int          reset_left = 0;

  // sequencer
  bit          pop_enabled = 1;
  bit          release_enabled = 1;
  bit          full_reads = 0;
  int          gap_percent = 50;
  bit          reading = 0;
  bit          read_buffer = 0;
  int          read_next = 0;
  int          read_count = 0;
  int          read_list [$];
  logic [47:0] read_expected [$];
  int          read_due [$];
  bit [1:0]    held_buffers = 2'b00;

  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  int          complete_slots = 0;
  int          dropped_slots = 0;
  int          lost_slots = 0;
  int          chips_read = 0;
  int          complete_before;

  always #5 clk = ~clk;

  chest_samplebuf u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_pop        (smp_pop),
    .fe_reset_seen  (fe_reset_seen),
    .rec_valid      (rec_valid),
    .rec_dropped    (rec_dropped),
    .rec_buffer     (rec_buffer),
    .rec_pop        (rec_pop),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .queue_overflow (queue_overflow),
    .rd_req         (rd_req),
    .rd_buffer      (rd_buffer),
    .rd_chip        (rd_chip),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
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

  // slot model, one cycle
  task automatic model();
    bit       start;
    bit       store;
    bit       finish;
    bit       finish_dropped;
    bit [1:0] freed;

    start = word_valid && word[48] && !fe_reset_seen;
    store = word_valid && !word[48] && active && !fe_reset_seen;
    finish = active && (start || fe_reset_seen || (store && chip == 863));
    finish_dropped = active && (start || fe_reset_seen || !has_buffer);
    lost = finish && records_dropped.size() == 4;

    freed = 2'b00;
    if (buf_release) begin
      freed[buf_release_id] = 1'b1;
    end
    if (finish && (finish_dropped || lost) && has_buffer) begin
      freed[buffer] = 1'b1;
    end
    busy &= ~freed;

    if (rec_pop && records_dropped.size() != 0) begin
      void'(records_dropped.pop_front());
    end
    if (finish && !lost) begin
      records_dropped.push_back({finish_dropped, buffer});
      if (finish_dropped) begin
        dropped_slots++;
      end else begin
        complete_slots++;
      end
    end
    if (lost) begin
      lost_slots++;
    end
    if (finish) begin
      active = 0;
    end

    if (store) begin
      if (has_buffer) begin
        stored[buffer][chip] = word[47:0];
      end
      chip++;
    end
    if (start) begin
      active = 1;
      chip = 1;
      has_buffer = busy != 2'b11;
      buffer = busy[0];
      if (has_buffer) begin
        busy[buffer] = 1'b1;
        stored[buffer][0] = word[47:0];
      end
    end
  endtask

  // sequencer: pop records, read complete buffers, release them
  task automatic sequencer();
    rec_pop = 1'b0;
    buf_release = 1'b0;
    rd_req = 1'b0;
    if (release_enabled && held_buffers != 2'b00 && !reading) begin
      buf_release = 1'b1;
      buf_release_id = !held_buffers[0];
      held_buffers[buf_release_id] = 1'b0;
    end else if (reading) begin
      if (read_next < read_count && $urandom_range(99) < 70) begin
        rd_req = 1'b1;
        rd_buffer = read_buffer;
        rd_chip = 10'(read_list[read_next]);
        read_expected.push_back(stored[read_buffer][read_list[read_next]]);
        read_due.push_back(cycle + 5);
        read_next++;
      end else if (read_next == read_count && read_due.size() == 0) begin
        reading = 0;
        if (release_enabled) begin
          buf_release = 1'b1;
          buf_release_id = read_buffer;
        end else begin
          held_buffers[read_buffer] = 1'b1;
        end
      end
    end else if (pop_enabled && rec_valid && $urandom_range(99) < 20) begin
      rec_pop = 1'b1;
      if (!rec_dropped) begin
        reading = 1;
        read_buffer = rec_buffer;
        read_next = 0;
        read_list.delete();
        if (full_reads) begin
          for (int n = 0; n < 864; n++) begin
            read_list.push_back(n);
          end
        end else begin
          read_list = '{0, 1, 255, 256, 511, 512, 767, 768, 862, 863};
          repeat (20) begin
            read_list.push_back($urandom_range(863));
          end
        end
        read_count = read_list.size();
      end
    end
  endtask

  task automatic step();
    @(negedge clk);
    cycle++;
    if (cycle > 1000000) begin
      $fatal(1, "tb_samplebuf: no end after %0d cycles", cycle);
    end

    // outputs against the model
    check(rec_valid == (records_dropped.size() != 0), "rec_valid");
    if (rec_valid && records_dropped.size() != 0) begin
      check({rec_dropped, rec_buffer} == records_dropped[0] || (records_dropped[0][1] && rec_dropped),
            $sformatf("record %b%b expected %b", rec_dropped, rec_buffer, records_dropped[0]));
    end
    check(queue_overflow == lost, "queue_overflow");
    check(rd_valid == (read_due.size() != 0 && read_due[0] == cycle), "rd_valid out of time");
    if (rd_valid && read_due.size() != 0) begin
      check(rd_data == read_expected[0], $sformatf("chip %h expected %h", rd_data, read_expected[0]));
      void'(read_due.pop_front());
      void'(read_expected.pop_front());
      chips_read++;
    end

    // the word popped in the last cycle is processed in this one
    if (reset_left == 0 && source.size() != 0 && source[0][49]) begin
      reset_left = int'(source[0][15:0]);
      void'(source.pop_front());
    end
    if (reset_left > 0) begin
      fe_reset_seen = 1'b1;
      reset_left--;
    end else begin
      fe_reset_seen = 1'b0;
    end
    sequencer();
    model();

    // sample source
    word_valid = 0;
    smp_valid = 1'b0;
    if (reset_left == 0 && source.size() != 0 && !source[0][49] && $urandom_range(99) >= gap_percent) begin
      smp_valid = 1'b1;
      smp_data = source[0][48:0];
      #1;
      check(smp_pop, "word not popped");
      word_valid = 1;
      word = smp_data;
      void'(source.pop_front());
    end
  endtask

  task automatic send(input bit flag, input int chips);
    for (int n = 0; n < chips; n++) begin
      source.push_back({1'b0, flag && n == 0, 24'($urandom), 24'($urandom)});
    end
  endtask

  task automatic front_end_reset(input int cycles);
    source.push_back({1'b1, 33'd0, 16'(cycles)});
  endtask

  task automatic drain(input int extra);
    while (source.size() != 0 || reset_left != 0) begin
      step();
    end
    repeat (extra) begin
      step();
    end
  endtask

  task automatic settle();
    while (records_dropped.size() != 0 || reading || read_due.size() != 0 || held_buffers != 2'b00) begin
      step();
    end
    step();
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // chips before any flag
    send(0, 100);
    drain(10);
    check(complete_slots == 0 && dropped_slots == 0 && records_dropped.size() == 0, "chips before a flag made a slot");

    // complete slots with chips after the 864th, read in full
    full_reads = 1;
    send(1, 900);
    send(1, 864);
    send(0, 30);
    drain(10);
    settle();
    check(complete_slots == 2 && dropped_slots == 0, "two complete slots");
    full_reads = 0;

    // back to back at one word a cycle
    gap_percent = 0;
    send(1, 864);
    send(1, 864);
    send(1, 864);
    drain(10);
    settle();
    gap_percent = 50;

    // slot cut by a flag, then by a front-end reset
    send(1, 500);
    send(1, 864);
    send(1, 300);
    front_end_reset(8);
    send(0, 40);
    send(1, 864);
    drain(10);
    settle();
    check(dropped_slots == 2, $sformatf("%0d dropped slots after the cuts", dropped_slots));

    // a reset in the cycle after the last word of a slot
    gap_percent = 0;
    send(1, 400);
    front_end_reset(3);
    send(1, 864);
    drain(10);
    settle();
    gap_percent = 50;

    // overrun: both buffers held, the third slot is dropped
    release_enabled = 0;
    send(1, 864);
    send(1, 864);
    send(1, 864);
    drain(10);
    pop_enabled = 1;
    while (records_dropped.size() != 0 || reading) begin
      step();
    end
    check(held_buffers == 2'b11, "buffers not held");
    send(1, 864);
    drain(10);
    while (records_dropped.size() != 0) begin
      step();
    end
    release_enabled = 1;
    settle();
    check(dropped_slots == 5, $sformatf("%0d dropped slots after the overrun", dropped_slots));

    // queue overflow with buffer 0 held: the lost slot frees buffer 1
    release_enabled = 0;
    send(1, 864);
    drain(10);
    while (records_dropped.size() != 0 || reading) begin
      step();
    end
    pop_enabled = 0;
    repeat (8) begin
      send(1, 20);
    end
    send(1, 864);
    drain(10);
    check(lost_slots == 5 && records_dropped.size() == 4, $sformatf("%0d lost slots", lost_slots));
    pop_enabled = 1;
    while (records_dropped.size() != 0 || reading) begin
      step();
    end
    complete_before = complete_slots;
    send(1, 864);
    drain(10);
    check(complete_slots == complete_before + 1, "no buffer after the queue overflow");
    release_enabled = 1;
    settle();

    // a flag in the first cycle of a front-end reset is ignored
    gap_percent = 0;
    send(1, 400);
    send(1, 1);
    front_end_reset(4);
    send(0, 10);
    drain(10);
    settle();
    gap_percent = 50;

    // random mix
    repeat (40) begin
      int kind;

      kind = $urandom_range(9);
      pop_enabled = $urandom_range(3) != 0;
      release_enabled = $urandom_range(3) != 0;
      gap_percent = $urandom_range(3) * 25;
      if (kind == 0) begin
        front_end_reset($urandom_range(1, 10));
      end
      send(kind != 1, kind < 3 ? $urandom_range(1, 900) : 864 + $urandom_range(5));
      drain($urandom_range(5));
    end
    pop_enabled = 1;
    release_enabled = 1;
    drain(10);
    settle();
    check(busy == 2'b00 && records_dropped.size() == 0, "buffers or records left at the end");

    $display("slots: %0d complete, %0d dropped, %0d lost; %0d chips read back", complete_slots, dropped_slots,
             lost_slots, chips_read);
    $display("tb_samplebuf: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_samplebuf failed");
    end
    $finish;
  end

endmodule
