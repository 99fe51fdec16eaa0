module chest_samplebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        smp_valid,
  input  logic [48:0] smp_data,
  output logic        smp_pop,
  input  logic        fe_reset_seen,
  output logic        rec_valid,
  output logic        rec_dropped,
  output logic        rec_buffer,
  input  logic        rec_pop,
  input  logic        buf_release,
  input  logic        buf_release_id,
  output logic        queue_overflow,
  input  logic        rd_req,
  input  logic        rd_buffer,
  input  logic [9:0]  rd_chip,
  output logic        rd_valid,
  output logic [47:0] rd_data
);

  localparam int FE_DRAIN = 12;

  logic        gclk;
  logic        word_valid;
  logic [48:0] word;
  logic        slot_start;
  logic        slot_chip;
  logic        slot_cut;
  logic        fe_seen_q;
  logic [3:0]  fe_wait;
  logic        fe_cut;
  logic        slot_full;
  logic        slot_end;
  logic        slot_end_dropped;
  logic        slot_lost;
  logic        active;
  logic        has_buffer;
  logic        buffer;
  logic [9:0]  chip;
  logic [1:0]  busy;
  logic [1:0]  freed;
  logic [1:0]  free;
  logic        take;
  logic        take_id;
  logic [3:0]  record_dropped_q;
  logic [3:0]  record_buffer_q;
  logic [1:0]  record_head;
  logic [2:0]  record_count;
  logic        record_push;
  logic        record_take;
  logic [1:0]  record_tail;
  logic        write_en;
  logic [2:0]  write_macro;
  logic [7:0]  write_addr;
  logic [47:0] write_data;
  logic        read_en;
  logic [2:0]  read_macro;
  logic [7:0]  read_addr;
  logic [2:0]  read_pending;
  logic [2:0]  read_macro_delay [2];
  logic [1:0]  read_pair;
  logic [47:0] pair_data [4];
  logic [7:0]  ram_ce;
  logic [7:0]  ram_we;
  logic [7:0]  ram_read;
  logic [7:0]  ram_addr [8];
  logic [47:0] ram_rdata [8];

  assign smp_pop = smp_valid;

  chest_cg u_cg (
    .clk     (clk),
    .enable  (smp_valid | word_valid),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // sample word capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= smp_valid;
    end
  end

  always_ff @(posedge gclk) begin
    word <= smp_data;
  end

  // a front-end reset cuts the slot once the words written before it are in: the last
  // is written up to one clk_fe period after the reset falls and then passes the
  // pointer's three stages, while the reset itself is seen after two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fe_seen_q <= 1'b1;
      fe_wait   <= 4'd0;
    end else begin
      fe_seen_q <= fe_reset_seen;
      if (fe_reset_seen && !fe_seen_q) begin
        fe_wait <= 4'(FE_DRAIN);
      end else if (fe_wait != 4'd0) begin
        fe_wait <= fe_wait - 4'd1;
      end
    end
  end

  assign fe_cut = fe_wait == 4'd1;

  // slot events
  assign slot_start       = word_valid && word[48];
  assign slot_chip        = word_valid && !word[48] && active;
  assign slot_cut         = active && (slot_start || fe_cut);
  assign slot_full        = slot_chip && chip == 10'd863;
  assign slot_end         = slot_cut || slot_full;
  assign slot_end_dropped = slot_cut || !has_buffer;
  assign slot_lost        = slot_end && record_count == 3'd4;

  // buffers
  assign freed[0] = (buf_release && !buf_release_id)
                 || (slot_end && (slot_end_dropped || slot_lost) && has_buffer && !buffer);
  assign freed[1] = (buf_release && buf_release_id)
                 || (slot_end && (slot_end_dropped || slot_lost) && has_buffer && buffer);
  assign free     = ~busy | freed;
  assign take     = slot_start && |free;
  assign take_id  = !free[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 2'b00;
      active     <= 1'b0;
      has_buffer <= 1'b0;
      buffer     <= 1'b0;
      chip       <= 10'd0;
    end else begin
      busy <= (busy & ~freed) | ({1'b0, take && !take_id} | {take && take_id, 1'b0});
      if (slot_start) begin
        active     <= 1'b1;
        has_buffer <= take;
        buffer     <= take_id;
        chip       <= 10'd1;
      end else if (slot_end) begin
        active <= 1'b0;
      end else if (slot_chip) begin
        chip <= chip + 10'd1;
      end
    end
  end

  // slot records
  assign record_push = slot_end && !slot_lost;
  assign record_take = rec_pop && record_count != 3'd0;
  assign record_tail = record_head + record_count[1:0];
  assign rec_valid   = record_count != 3'd0;
  assign rec_dropped = record_dropped_q[record_head];
  assign rec_buffer  = record_buffer_q[record_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_head    <= 2'd0;
      record_count   <= 3'd0;
      queue_overflow <= 1'b0;
    end else begin
      queue_overflow <= slot_lost;
      record_count   <= record_count + 3'(record_push) - 3'(record_take);
      if (record_take) begin
        record_head <= record_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_push) begin
      record_dropped_q[record_tail] <= slot_end_dropped;
      record_buffer_q[record_tail]  <= buffer;
    end
  end

  // write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en    <= 1'b0;
      write_macro <= 3'd0;
    end else begin
      write_en    <= (slot_start && take) || (slot_chip && has_buffer);
      write_macro <= slot_start ? {take_id, 2'd0} : {buffer, chip[9:8]};
    end
  end

  always_ff @(posedge gclk) begin
    write_addr <= slot_start ? 8'd0 : chip[7:0];
    write_data <= word[47:0];
  end

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en      <= 1'b0;
      read_pending <= 3'd0;
      rd_valid     <= 1'b0;
    end else begin
      read_en      <= rd_req;
      read_pending <= {read_pending[1:0], read_en};
      rd_valid     <= read_pending[2];
    end
  end

  // Two register stages after the macros: each pair of neighbouring macros
  // has its own 48-bit register placed beside it, and the final 4:1
  // multiplexer reads those registers. A single 8:1 multiplexer over the
  // whole sample column missed setup at the slow corner.
  always_ff @(posedge clk) begin
    read_macro          <= {rd_buffer, rd_chip[9:8]};
    read_addr           <= rd_chip[7:0];
    read_macro_delay[0] <= read_macro;
    read_macro_delay[1] <= read_macro_delay[0];
    read_pair           <= read_macro_delay[1][2:1];
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (read_pending[1] && read_macro_delay[1][2:1] == 2'(p)) begin
        pair_data[p] <= read_macro_delay[1][0] ? ram_rdata[2 * p + 1] : ram_rdata[2 * p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[2]) begin
      rd_data <= pair_data[read_pair];
    end
  end

  // macro ports
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      ram_we[m]   = write_en && write_macro == 3'(m);
      ram_read[m] = read_en && read_macro == 3'(m);
      ram_ce[m]   = ram_we[m] || ram_read[m];
      ram_addr[m] = ram_read[m] ? read_addr : write_addr;
    end
  end

  chest_sram_sample u_ram0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  chest_sram_sample u_ram1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  chest_sram_sample u_ram2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (write_data),
    .rdata (ram_rdata[2])
  );

  chest_sram_sample u_ram3 (
    .clk   (clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (write_data),
    .rdata (ram_rdata[3])
  );

  chest_sram_sample u_ram4 (
    .clk   (clk),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_addr[4]),
    .wdata (write_data),
    .rdata (ram_rdata[4])
  );

  chest_sram_sample u_ram5 (
    .clk   (clk),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_addr[5]),
    .wdata (write_data),
    .rdata (ram_rdata[5])
  );

  chest_sram_sample u_ram6 (
    .clk   (clk),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_addr[6]),
    .wdata (write_data),
    .rdata (ram_rdata[6])
  );

  chest_sram_sample u_ram7 (
    .clk   (clk),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_addr[7]),
    .wdata (write_data),
    .rdata (ram_rdata[7])
  );

endmodule
