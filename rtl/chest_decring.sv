module chest_decring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [95:0] dec_data,
  input  logic        dec_first,
  input  logic        dec_valid,
  output logic        dec_ready,
  output logic        sym_avail,
  input  logic        sym_req,
  output logic        sym_valid,
  output logic [95:0] sym_data,
  output logic        seq_error
);

  logic        accept;
  logic        store;
  logic        in_sequence;
  logic [5:0]  sequence_word;
  logic        hold_valid;
  logic        hold_valid_next;
  logic [95:0] hold_data;
  logic [1:0]  hold_cell;
  logic [5:0]  write_symbol;
  logic [5:0]  read_symbol;
  logic [6:0]  used;
  logic [6:0]  used_next;
  logic        hold_idle_next;
  logic [6:0]  used_idle_next;
  logic [6:0]  stored;
  logic        reading;
  logic [1:0]  read_cell;
  logic [5:0]  read_base;
  logic        read_issue;
  logic        write_issue;
  logic        write_commit;
  logic        read_free;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata;
  logic [2:0]  data_valid;
  logic [2:0][1:0] data_cell;

  chest_sram_dec u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // decision rules
  assign accept = dec_valid && dec_ready;
  assign store  = accept && (in_sequence || dec_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_sequence   <= 1'b0;
      sequence_word <= 6'd0;
      seq_error     <= 1'b0;
    end else begin
      seq_error <= accept && in_sequence && dec_first;
      if (store) begin
        in_sequence   <= in_sequence ? sequence_word != 6'd43 : 1'b1;
        sequence_word <= in_sequence ? sequence_word + 6'd1 : 6'd1;
      end
    end
  end

  // port: reads win over writes
  assign read_issue   = sym_req || reading;
  assign write_issue  = hold_valid && !read_issue;
  assign write_commit = write_issue && hold_cell == 2'd2;
  assign read_free    = reading && read_cell == 2'd2;

  assign hold_valid_next = store || (hold_valid && !write_commit);
  assign used_next       = used + 7'(store) - 7'(read_free);
  assign hold_idle_next  = hold_valid && !write_commit;
  assign used_idle_next  = used - 7'(read_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_ready    <= 1'b0;
      hold_valid   <= 1'b0;
      hold_cell    <= 2'd0;
      write_symbol <= 6'd0;
      read_symbol  <= 6'd0;
      used         <= 7'd0;
      stored       <= 7'd0;
      reading      <= 1'b0;
      read_cell    <= 2'd0;
      read_base    <= 6'd0;
      ram_ce       <= 1'b0;
      ram_we       <= 1'b0;
    end else begin
      // a ready cycle without a store leaves the room it saw, so only the other case looks at the counts
      dec_ready  <= dec_ready ? !store : !hold_idle_next && used_idle_next != 7'd64;
      hold_valid <= hold_valid_next;
      used       <= used_next;
      stored     <= stored + 7'(write_commit) - 7'(sym_req);
      ram_ce     <= read_issue || hold_valid;
      ram_we     <= !read_issue;
      if (write_issue) begin
        hold_cell <= write_commit ? 2'd0 : hold_cell + 2'd1;
      end
      if (write_commit) begin
        write_symbol <= write_symbol + 6'd1;
      end
      if (sym_req) begin
        reading     <= 1'b1;
        read_cell   <= 2'd1;
        read_base   <= read_symbol;
        read_symbol <= read_symbol + 6'd1;
      end else if (reading) begin
        reading   <= !read_free;
        read_cell <= read_cell + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      hold_data <= dec_data;
    end
    if (sym_req) begin
      ram_addr <= {read_symbol, 2'd0};
    end else if (reading) begin
      ram_addr <= {read_base, read_cell};
    end else begin
      ram_addr <= {write_symbol, hold_cell};
    end
    case (hold_cell)
      2'd0:    ram_wdata <= hold_data[31:0];
      2'd1:    ram_wdata <= hold_data[63:32];
      default: ram_wdata <= hold_data[95:64];
    endcase
  end

  // read data into the symbol register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 3'd0;
      sym_valid  <= 1'b0;
    end else begin
      data_valid <= {data_valid[1:0], read_issue};
      sym_valid  <= data_valid[2] && data_cell[2] == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    data_cell[0] <= sym_req ? 2'd0 : read_cell;
    data_cell[1] <= data_cell[0];
    data_cell[2] <= data_cell[1];
    if (data_valid[2]) begin
      case (data_cell[2])
        2'd0:    sym_data[31:0]  <= ram_rdata;
        2'd1:    sym_data[63:32] <= ram_rdata;
        default: sym_data[95:64] <= ram_rdata;
      endcase
    end
  end

  assign sym_avail = stored != 7'd0;

endmodule
