module chest_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_alive,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,

  input  logic [7:0]  drop_gray,
  input  logic        fe_reset_seen,

  output logic [2:0]  cfg_cell_en,
  output logic [15:0] cfg_noise_var,
  output logic [15:0] cfg_p0,
  output logic [11:0] cfg_ar_shift,
  output logic [47:0] cfg_code_en,
  output logic [47:0] cfg_scramble,
  output logic [47:0] cfg_q,
  output logic        init_req,
  input  logic        init_done,
  input  logic        slot_active,
  input  logic        init_busy,
  input  logic        slot_done,
  input  logic        slot_drop,
  input  logic        queue_overflow,
  input  logic        seq_error,
  output logic        done_irq
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h003;
  localparam logic [9:0] ADDR_CELL_EN     = 10'h004;
  localparam logic [9:0] ADDR_NOISE_VAR   = 10'h005;
  localparam logic [9:0] ADDR_P0          = 10'h006;
  localparam logic [9:0] ADDR_KALMAN_CFG  = 10'h007;
  localparam logic [9:0] ADDR_CELL0_CODE  = 10'h008;
  localparam logic [9:0] ADDR_CELL1_CODE  = 10'h009;
  localparam logic [9:0] ADDR_CELL2_CODE  = 10'h00a;
  localparam logic [9:0] ADDR_CELL0_Q     = 10'h00b;
  localparam logic [9:0] ADDR_CELL1_Q     = 10'h00c;
  localparam logic [9:0] ADDR_CELL2_Q     = 10'h00d;
  localparam logic [9:0] ADDR_SLOT_COUNT  = 10'h00e;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h00f;
  localparam logic [9:0] ADDR_SAMPLE_DROP = 10'h010;

  localparam logic [31:0] ID_VALUE = 32'h43484553;

  logic        req_seen;
  logic        host_alive;
  logic        taken;
  logic        take;
  logic        access;
  logic        cap_write;
  logic [9:0]  cap_addr;
  logic [31:0] cap_wdata;
  logic        write;
  logic [31:0] rdata;

  logic [7:0]  drop_gray_core;
  logic [7:0]  drop_decoded;
  logic [7:0]  sample_drop;

  logic        ctrl_init;
  logic        init_request;
  logic        init_busy_q;
  logic        init_serving;
  logic        init_again;
  logic        ctrl_irq_en;
  logic        status_overflow;
  logic        status_seq_error;
  logic        irq_slot_done;
  logic [2:0]  cell_en;
  logic [15:0] noise_var;
  logic [15:0] p0;
  logic [11:0] ar_shift;
  logic [31:0] cell_code [3];
  logic [15:0] cell_q [3];
  logic [15:0] slot_count;
  logic [15:0] drop_count;

  // handshake with the AHB side
  chest_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  chest_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ahb_alive),
    .q     (host_alive)
  );

  assign take = host_alive & (req_seen != taken);

  // return both toggles to zero while hresetn is seen, as the AHB side does,
  // so that its release can neither raise a request nor replay the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken      <= 1'b0;
      access     <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      access <= take;
      if (!host_alive) begin
        taken      <= 1'b0;
        ack_toggle <= 1'b0;
      end else begin
        if (take) begin
          taken <= req_seen;
        end
        if (access) begin
          ack_toggle <= taken;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cap_write <= req_write;
      cap_addr  <= req_addr;
      cap_wdata <= req_wdata;
    end
  end

  assign write = access & cap_write;

  // dropped samples
  chest_sync #(
    .WIDTH  (8),
    .STAGES (3)
  ) u_drop_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (drop_gray),
    .q     (drop_gray_core)
  );

  for (genvar i = 0; i < 8; i++) begin : g_drop_bin
    assign drop_decoded[i] = ^drop_gray_core[7:i];
  end

  // the front-end reset clears the count's bits at slightly different times, so a
  // synchronizer can catch a mix of old and new bits: the count is held while that
  // reset is seen, which takes two stages where the count takes three
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_drop <= 8'd0;
    end else if (!fe_reset_seen) begin
      sample_drop <= drop_decoded;
    end
  end

  // an init request that arrives while the init serving the previous one runs asks for one more
  assign init_request = write & (cap_addr == ADDR_CTRL) & cap_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy_q  <= 1'b1;
      init_serving <= 1'b0;
      init_again   <= 1'b0;
    end else begin
      init_busy_q <= init_busy;
      if (init_busy & ~init_busy_q) begin
        init_serving <= ctrl_init;
      end
      if (init_done) begin
        init_again <= 1'b0;
      end else if (init_request & ctrl_init & init_busy & init_serving) begin
        init_again <= 1'b1;
      end
    end
  end

  // control and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_init        <= 1'b0;
      ctrl_irq_en      <= 1'b0;
      status_overflow  <= 1'b0;
      status_seq_error <= 1'b0;
      irq_slot_done    <= 1'b0;
      done_irq         <= 1'b0;
    end else begin
      if (init_request) begin
        ctrl_init <= 1'b1;
      end else if (init_done) begin
        ctrl_init <= init_again;
      end
      if (write & (cap_addr == ADDR_CTRL)) begin
        ctrl_irq_en <= cap_wdata[1];
      end
      if (queue_overflow) begin
        status_overflow <= 1'b1;
      end else if (write & (cap_addr == ADDR_STATUS) & cap_wdata[2]) begin
        status_overflow <= 1'b0;
      end
      if (seq_error) begin
        status_seq_error <= 1'b1;
      end else if (write & (cap_addr == ADDR_STATUS) & cap_wdata[3]) begin
        status_seq_error <= 1'b0;
      end
      if (slot_done) begin
        irq_slot_done <= 1'b1;
      end else if (write & (cap_addr == ADDR_IRQ_STATUS) & cap_wdata[0]) begin
        irq_slot_done <= 1'b0;
      end
      done_irq <= irq_slot_done & ctrl_irq_en;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_en   <= 3'h7;
      noise_var <= 16'h0400;
      p0        <= 16'h4000;
      ar_shift  <= 12'h888;
      for (int c = 0; c < 3; c++) begin
        cell_code[c] <= 32'h0000ffff;
        cell_q[c]    <= 16'h0010;
      end
    end else if (write) begin
      case (cap_addr)
        ADDR_CELL_EN:    cell_en      <= cap_wdata[2:0];
        ADDR_NOISE_VAR:  noise_var    <= cap_wdata[15:0];
        ADDR_P0:         p0           <= cap_wdata[15:0];
        ADDR_KALMAN_CFG: ar_shift     <= cap_wdata[11:0];
        ADDR_CELL0_CODE: cell_code[0] <= cap_wdata;
        ADDR_CELL1_CODE: cell_code[1] <= cap_wdata;
        ADDR_CELL2_CODE: cell_code[2] <= cap_wdata;
        ADDR_CELL0_Q:    cell_q[0]    <= cap_wdata[15:0];
        ADDR_CELL1_Q:    cell_q[1]    <= cap_wdata[15:0];
        ADDR_CELL2_Q:    cell_q[2]    <= cap_wdata[15:0];
        default: ;
      endcase
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      drop_count <= '0;
    end else begin
      if (slot_done) begin
        slot_count <= slot_count + 16'd1;
      end
      if (slot_drop) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    case (cap_addr)
      ADDR_ID:          rdata = ID_VALUE;
      ADDR_CTRL:        rdata = {30'd0, ctrl_irq_en, ctrl_init};
      ADDR_STATUS:      rdata = {28'd0, status_seq_error, status_overflow, init_busy, slot_active};
      ADDR_IRQ_STATUS:  rdata = {31'd0, irq_slot_done};
      ADDR_CELL_EN:     rdata = {29'd0, cell_en};
      ADDR_NOISE_VAR:   rdata = {16'd0, noise_var};
      ADDR_P0:          rdata = {16'd0, p0};
      ADDR_KALMAN_CFG:  rdata = {20'd0, ar_shift};
      ADDR_CELL0_CODE:  rdata = cell_code[0];
      ADDR_CELL1_CODE:  rdata = cell_code[1];
      ADDR_CELL2_CODE:  rdata = cell_code[2];
      ADDR_CELL0_Q:     rdata = {16'd0, cell_q[0]};
      ADDR_CELL1_Q:     rdata = {16'd0, cell_q[1]};
      ADDR_CELL2_Q:     rdata = {16'd0, cell_q[2]};
      ADDR_SLOT_COUNT:  rdata = {16'd0, slot_count};
      ADDR_DROP_COUNT:  rdata = {16'd0, drop_count};
      ADDR_SAMPLE_DROP: rdata = {24'd0, sample_drop};
      default:          rdata = 32'd0;
    endcase
  end

  // keep the read data through a core reset, so that an acknowledge already
  // on its way to hclk returns the data it was sent with
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= rdata;
    end
  end

  // outputs
  assign cfg_cell_en   = cell_en;
  assign cfg_noise_var = noise_var;
  assign cfg_p0        = p0;
  assign cfg_ar_shift  = ar_shift;
  assign init_req      = ctrl_init;

  for (genvar c = 0; c < 3; c++) begin : g_cell
    assign cfg_code_en[16*c +: 16]  = cell_code[c][15:0];
    assign cfg_scramble[16*c +: 16] = cell_code[c][31:16];
    assign cfg_q[16*c +: 16]        = cell_q[c];
  end

endmodule
