module tb_decring;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [95:0] dec_data = '0;
  logic        dec_first = 1'b0;
  logic        dec_valid = 1'b0;
  logic        dec_ready;
  logic        sym_avail;
  logic        sym_req = 1'b0;
  logic        sym_valid;
  logic [95:0] sym_data;
  logic        seq_error;

  logic [95:0] ring [$];
  int          cycle = 0;
  int          passed = 0;
  int          failed = 0;
  bit          in_sequence = 0;
  int          sequence_word = 0;
  int          error_due = -1;
  int          valid_due = -1;
  int          held = 0;
  int          stored_words = 0;
  int          discarded_words = 0;
  int          errors = 0;
  int          symbols_read = 0;
  int          most_held = 0;
  int          read_latency = 0;
  logic [95:0] reading;
  bit          dec_taken = 0;

  // traffic knobs
  int          valid_percent;
  int          first_percent;
  int          read_percent;

  always #5 clk = ~clk;

  chest_decring u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .dec_data  (dec_data),
    .dec_first (dec_first),
    .dec_valid (dec_valid),
    .dec_ready (dec_ready),
    .sym_avail (sym_avail),
    .sym_req   (sym_req),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .seq_error (seq_error)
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

  task automatic step();
    @(negedge clk);
    cycle++;

    check(seq_error == (cycle == error_due), "seq_error out of time");
    check(held <= 64, "more than 64 symbols held");
    check(!sym_avail || ring.size() != 0, "sym_avail with no symbol stored");
    check(!dec_ready || held < 64, "dec_ready with the ring full");
    most_held = held > most_held ? held : most_held;

    // read side
    sym_req = 1'b0;
    if (valid_due >= 0) begin
      check(sym_valid == (cycle == valid_due), "sym_valid out of time");
      if (sym_valid) begin
        check(sym_data == reading, $sformatf("symbol %h expected %h", sym_data, reading));
        valid_due = -1;
        symbols_read++;
      end
    end else begin
      check(!sym_valid, "sym_valid without a request");
      if (sym_avail && $urandom_range(99) < read_percent) begin
        sym_req = 1'b1;
        reading = ring.pop_front();
        valid_due = cycle + 6;
        held--;
      end
    end

    // decision port
    if (dec_valid && dec_taken) begin
      dec_valid = 1'b0;
    end
    if (!dec_valid && $urandom_range(99) < valid_percent) begin
      dec_valid = 1'b1;
      dec_first = $urandom_range(999) < first_percent;
      dec_data = {$urandom, $urandom, $urandom};
    end
    dec_taken = dec_valid && dec_ready;
    if (dec_taken) begin
      if (in_sequence || dec_first) begin
        ring.push_back(dec_data);
        held++;
        stored_words++;
        if (in_sequence && dec_first) begin
          error_due = cycle + 1;
          errors++;
        end
        sequence_word = in_sequence ? sequence_word + 1 : 1;
        in_sequence = sequence_word != 44;
      end else begin
        discarded_words++;
      end
    end
  endtask

  task automatic phase(input int valid, input int first, input int read, input int length);
    valid_percent = valid;
    first_percent = first;
    read_percent = read;
    repeat (length) begin
      step();
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // words before any dec_first are discarded
    phase(100, 0, 50, 200);
    check(stored_words == 0 && discarded_words > 10, "words without dec_first stored after reset");

    // sequences with marks mid-sequence and words after the 44th
    phase(60, 20, 60, 20000);
    phase(100, 5, 100, 5000);

    // ring full, then drained
    phase(100, 30, 0, 2000);
    check(most_held == 64 && held == 64, $sformatf("ring held %0d symbols at most", most_held));
    phase(0, 0, 100, 1000);
    check(held == 0 && ring.size() == 0, "ring not drained");
    phase(100, 30, 5, 6000);
    phase(0, 0, 100, 1000);
    check(held == 0 && ring.size() == 0 && valid_due < 0, "ring not drained at the end");

    $display("decisions: %0d stored, %0d discarded, %0d marks mid-sequence, %0d symbols read, at most %0d held",
             stored_words, discarded_words, errors, symbols_read, most_held);
    $display("tb_decring: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_decring failed");
    end
    $finish;
  end

endmodule
