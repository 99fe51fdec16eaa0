module chest_tapmem (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ml_we,
  input  logic [5:0]  ml_addr,
  input  logic [63:0] ml_wdata,
  input  logic        gn_req,
  input  logic        gn_we,
  input  logic [5:0]  gn_addr,
  input  logic [63:0] gn_wdata,
  output logic        gn_gnt,
  output logic        gn_rvalid,
  input  logic        in_req,
  input  logic [5:0]  in_addr,
  output logic        in_gnt,
  output logic        in_rvalid,
  output logic [63:0] rdata,
  input  logic        to_start,
  input  logic [2:0]  to_vector,
  input  logic        to_last,
  output logic        to_busy,
  output logic        to_done,
  output logic [63:0] tap_data,
  output logic        tap_valid,
  output logic        tap_last,
  input  logic        tap_ready
);

  localparam int CREDITS = 5;

  logic        ram_ce;
  logic        ram_we;
  logic [5:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic        to_req;
  logic        to_gnt;
  logic [2:0]  to_vector_q;
  logic        to_last_q;
  logic [2:0]  issue_word;
  logic        issue_done;
  logic [2:0]  credit_used;
  logic [2:0]  arrive_word;
  logic [2:0]  beat_word;
  logic [2:0]  gn_read;
  logic [2:0]  in_read;
  logic [2:0]  to_read;
  logic        beat_taken;
  logic        arrive;
  logic        arrive_last;
  logic        load_direct;
  logic        load_queue;
  logic        queue_push;
  logic [64:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;

  chest_sram_tap u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (rdata)
  );

  // arbiter
  assign gn_gnt = gn_req && !ml_we;
  assign in_gnt = in_req && !ml_we && !gn_req;
  assign to_gnt = to_req && !ml_we && !gn_req && !in_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= ml_we || gn_req || in_req || to_req;
      ram_we <= ml_we || (gn_req && gn_we);
    end
  end

  always_ff @(posedge clk) begin
    if (ml_we) begin
      ram_addr  <= ml_addr;
      ram_wdata <= ml_wdata;
    end else if (gn_req) begin
      ram_addr  <= gn_addr;
      ram_wdata <= gn_wdata;
    end else if (in_req) begin
      ram_addr <= in_addr;
    end else begin
      ram_addr <= {to_vector_q, issue_word};
    end
  end

  // read owners up to the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gn_read <= 3'd0;
      in_read <= 3'd0;
      to_read <= 3'd0;
    end else begin
      gn_read <= {gn_read[1:0], gn_gnt && !gn_we};
      in_read <= {in_read[1:0], in_gnt};
      to_read <= {to_read[1:0], to_gnt};
    end
  end

  assign gn_rvalid = gn_read[2];
  assign in_rvalid = in_read[2];
  assign arrive    = to_read[2];

  // tap-out reads, one credit for each word in flight or waiting
  assign to_req      = to_busy && !issue_done && credit_used != 3'(CREDITS);
  assign beat_taken  = tap_valid && tap_ready;
  assign arrive_last = to_last_q && arrive_word == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      to_busy     <= 1'b0;
      to_done     <= 1'b0;
      to_vector_q <= 3'd0;
      to_last_q   <= 1'b0;
      issue_word  <= 3'd0;
      issue_done  <= 1'b0;
      credit_used <= 3'd0;
      arrive_word <= 3'd0;
      beat_word   <= 3'd0;
    end else begin
      to_done     <= 1'b0;
      credit_used <= credit_used + 3'(to_gnt) - 3'(beat_taken);
      if (to_start) begin
        to_busy     <= 1'b1;
        to_vector_q <= to_vector;
        to_last_q   <= to_last;
        issue_word  <= 3'd0;
        issue_done  <= 1'b0;
        arrive_word <= 3'd0;
        beat_word   <= 3'd0;
      end else begin
        if (to_gnt) begin
          issue_word <= issue_word + 3'd1;
          issue_done <= issue_word == 3'd7;
        end
        if (arrive) begin
          arrive_word <= arrive_word + 3'd1;
        end
        if (beat_taken) begin
          beat_word <= beat_word + 3'd1;
          if (beat_word == 3'd7) begin
            to_busy <= 1'b0;
            to_done <= 1'b1;
          end
        end
      end
    end
  end

  // output register with a queue behind it
  assign load_direct = arrive && queue_count == 3'd0 && (!tap_valid || tap_ready);
  assign load_queue  = queue_count != 3'd0 && (!tap_valid || tap_ready);
  assign queue_push  = arrive && !load_direct;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid   <= 1'b0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (load_direct || load_queue) begin
        tap_valid <= 1'b1;
      end else if (tap_ready) begin
        tap_valid <= 1'b0;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (load_queue) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(load_queue);
    end
  end

  // tap_last is reset so that no control output is unknown before the first beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_last <= 1'b0;
    end else if (load_direct) begin
      tap_last <= arrive_last;
    end else if (load_queue) begin
      tap_last <= queue[queue_head][64];
    end
  end

  always_ff @(posedge clk) begin
    if (load_direct) begin
      tap_data <= rdata;
    end else if (load_queue) begin
      tap_data <= queue[queue_head][63:0];
    end
    // the tail entry is free whenever a word arrives, so it is written without waiting for tap_ready
    if (arrive) begin
      queue[queue_tail] <= {arrive_last, rdata};
    end
  end

endmodule
