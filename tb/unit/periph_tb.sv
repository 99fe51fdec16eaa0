`timescale 1ns/1ps

module periph_tb;

  localparam int SLOT_CHIPS = 100;
  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABORT = 2;

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] STATUS      = 12'h008;
  localparam logic [11:0] IRQ_STATUS  = 12'h00c;
  localparam logic [11:0] CELL_EN     = 12'h010;
  localparam logic [11:0] NOISE_VAR   = 12'h014;
  localparam logic [11:0] P0          = 12'h018;
  localparam logic [11:0] KALMAN_CFG  = 12'h01c;
  localparam logic [11:0] CELL0_CODE  = 12'h020;
  localparam logic [11:0] CELL1_CODE  = 12'h024;
  localparam logic [11:0] CELL2_CODE  = 12'h028;
  localparam logic [11:0] CELL0_Q     = 12'h02c;
  localparam logic [11:0] CELL1_Q     = 12'h030;
  localparam logic [11:0] CELL2_Q     = 12'h034;
  localparam logic [11:0] SLOT_COUNT  = 12'h038;
  localparam logic [11:0] DROP_COUNT  = 12'h03c;
  localparam logic [11:0] SAMPLE_DROP = 12'h040;

  // clocks
  logic clk_core = 1'b0;
  logic hclk     = 1'b0;
  logic clk_fe   = 1'b0;

  initial begin
    #($urandom_range(0, 7000) * 1ps);
    forever #3571ps clk_core = ~clk_core;
  end

  initial begin
    #($urandom_range(0, 12000) * 1ps);
    forever #6250ps hclk = ~hclk;
  end

  initial begin
    #($urandom_range(0, 32000) * 1ps);
    forever #16276ps clk_fe = ~clk_fe;
  end

  // stimulus
  logic        core_rst_n = 1'b0;
  logic        fe_rst_n   = 1'b0;
  logic        hresetn    = 1'b0;
  logic        test_mode  = 1'b0;

  logic [47:0] fe_data  = '0;
  logic        fe_valid = 1'b0;
  logic        fe_slot  = 1'b0;

  logic        hsel   = 1'b0;
  logic [11:0] haddr  = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize  = 3'b010;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        smp_pop = 1'b0;
  logic        init_done = 1'b0;
  logic        slot_active = 1'b0;
  logic        init_busy = 1'b0;
  logic        slot_done = 1'b0;
  logic        slot_drop = 1'b0;
  logic        queue_overflow = 1'b0;
  logic        seq_error = 1'b0;

  // units wired as in chest
  logic        core_rst_sync_n;
  logic        fe_rst_sync_n;
  logic        wr_en;
  logic [48:0] wr_data;
  logic        wr_peer_reset;
  logic [7:0]  drop_gray;
  logic        smp_valid;
  logic [48:0] smp_data;
  logic        fe_reset_seen;
  logic        ahb_alive;
  logic        req_toggle;
  logic        req_write;
  logic [11:2] req_addr;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [2:0]  cfg_cell_en;
  logic [15:0] cfg_noise_var;
  logic [15:0] cfg_p0;
  logic [11:0] cfg_ar_shift;
  logic [47:0] cfg_code_en;
  logic [47:0] cfg_scramble;
  logic [47:0] cfg_q;
  logic        init_req;
  logic        done_irq;

  chest_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  chest_reset_sync u_fe_reset (
    .clk       (clk_fe),
    .rst_n_in  (fe_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fe_rst_sync_n)
  );

  chest_sample_in u_sample_in (
    .clk           (clk_fe),
    .rst_n         (fe_rst_sync_n),
    .fe_data       (fe_data),
    .fe_valid      (fe_valid),
    .fe_slot       (fe_slot),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_peer_reset (wr_peer_reset),
    .drop_gray     (drop_gray)
  );

  chest_sample_fifo u_fifo (
    .test_mode     (test_mode),
    .wr_clk        (clk_fe),
    .wr_rst_n      (fe_rst_sync_n),
    .wr_en         (wr_en),
    .wr_data       (wr_data),
    .wr_peer_reset (wr_peer_reset),
    .rd_clk        (clk_core),
    .rd_rst_n      (core_rst_sync_n),
    .rd_valid      (smp_valid),
    .rd_data       (smp_data),
    .rd_pop        (smp_pop),
    .rd_peer_reset (fe_reset_seen)
  );

  chest_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .core_rst_n (core_rst_sync_n),
    .ahb_alive  (ahb_alive),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  chest_regs u_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .ahb_alive      (ahb_alive),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .drop_gray      (drop_gray),
    .cfg_cell_en    (cfg_cell_en),
    .cfg_noise_var  (cfg_noise_var),
    .cfg_p0         (cfg_p0),
    .cfg_ar_shift   (cfg_ar_shift),
    .cfg_code_en    (cfg_code_en),
    .cfg_scramble   (cfg_scramble),
    .cfg_q          (cfg_q),
    .init_req       (init_req),
    .init_done      (init_done),
    .slot_active    (slot_active),
    .init_busy      (init_busy),
    .slot_done      (slot_done),
    .slot_drop      (slot_drop),
    .queue_overflow (queue_overflow),
    .seq_error      (seq_error),
    .done_irq       (done_irq)
  );

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // front end: chip seq carries {seq, ~seq}, fe_slot every SLOT_CHIPS chips
  int  sent = 0;
  bit  fe_run = 1'b0;

  always @(negedge clk_fe) begin
    if (fe_run && ($urandom_range(0, 9) < 8)) begin
      fe_valid <= 1'b1;
      fe_slot  <= (sent % SLOT_CHIPS) == 0;
      fe_data  <= {sent[23:0], ~sent[23:0]};
      sent     <= sent + 1;
    end else begin
      fe_valid <= 1'b0;
      fe_slot  <= 1'b0;
      fe_data  <= '0;
    end
  end

  // core side of the FIFO: pops at random, checks order, data and slot flag
  int  received = 0;
  int  last_rx = -1;
  int  epoch = 0;
  int  rx_epoch = 0;
  int  pop_percent = 70;
  bit  gap_ok = 1'b0;
  int  gap_count = 0;

  always @(negedge clk_core) begin
    smp_pop = core_rst_sync_n && ($urandom_range(0, 99) < pop_percent);
    if (smp_valid && smp_pop) begin
      automatic int seq = int'(smp_data[47:24]);
      check(smp_data[23:0] == ~smp_data[47:24], $sformatf("sample word %h corrupt", smp_data));
      check(smp_data[48] == ((seq % SLOT_CHIPS) == 0), $sformatf("slot flag of chip %0d", seq));
      check(seq > last_rx, $sformatf("chip %0d after %0d: replayed or out of order", seq, last_rx));
      check(seq < sent, $sformatf("chip %0d never sent", seq));
      if (seq != last_rx + 1) begin
        gap_count++;
        check(rx_epoch != epoch || gap_ok, $sformatf("chip %0d after %0d without a reset", seq, last_rx));
      end
      last_rx  = seq;
      rx_epoch = epoch;
      received++;
    end
  end

  // core status sources
  int init_delay = 0;

  always @(negedge clk_core) begin
    init_done <= 1'b0;
    if (init_req && !init_done) begin
      init_delay++;
      if (init_delay == 12) begin
        init_done  <= 1'b1;
        init_delay = 0;
      end
    end else begin
      init_delay = 0;
    end
  end

  task automatic core_pulse(ref logic sig, input int cycles);
    @(negedge clk_core);
    sig = 1'b1;
    repeat (cycles) @(negedge clk_core);
    sig = 1'b0;
  endtask

  // each register access of the core side must be a transfer that the master
  // issued, in order and once; transfers skipped over were never carried out
  typedef struct packed {
    logic        write;
    logic [9:0]  addr;
    logic [31:0] wdata;
  } access_t;

  access_t issued [$];
  int      accesses = 0;

  task automatic note_issue(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    issued.push_back('{write, addr[11:2], write ? wdata : 32'h0});
  endtask

  always @(posedge clk_core) begin
    if (u_regs.access) begin
      automatic access_t seen = '{u_regs.cap_write, u_regs.cap_addr, u_regs.cap_write ? u_regs.cap_wdata : 32'h0};
      automatic int found = -1;
      for (int i = 0; i < issued.size(); i++) begin
        if (found < 0 && issued[i] == seen) begin
          found = i;
        end
      end
      check(found >= 0, $sformatf("core access %0b %h %h was never issued", seen.write, {seen.addr, 2'b00}, seen.wdata));
      for (int i = 0; i <= found; i++) begin
        void'(issued.pop_front());
      end
      accesses++;
    end
  end

  // AHB master, one transfer at a time
  int wait_cycles = 0;

  task automatic ahb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output int resp,
                          input bit release_reset = 1'b0);
    bit error_first = 1'b0;
    bit error_last = 1'b0;
    int cycles = 0;

    rdata = 'x;
    @(posedge hclk);
    #1;
    if (release_reset) begin
      hresetn = 1'b1;
    end
    if (!hresetn) begin
      resp = ABORT;
      return;
    end
    hsel   = 1'b1;
    haddr  = addr;
    htrans = 2'b10;
    hwrite = write;
    hsize  = size;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    if (size == 3'b010) begin
      note_issue(write, addr, wdata);
    end
    forever begin
      @(negedge hclk);
      if (!hresetn) begin
        resp = ABORT;
        return;
      end
      if (hreadyout) begin
        break;
      end
      if (hresp) begin
        error_first = 1'b1;
      end else begin
        check(!error_first, "hresp fell in the first ERROR cycle");
      end
      error_last = hresp;
      cycles++;
      if (cycles > 200) begin
        check(1'b0, $sformatf("transfer to %h never ends", addr));
        resp = ABORT;
        return;
      end
    end
    resp  = hresp ? ERROR : OKAY;
    rdata = hrdata;
    wait_cycles = cycles;
    if (hresp) begin
      check(error_last, "ERROR response without its first cycle");
    end
    @(posedge hclk);
    #1;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused;
    ahb_xfer(1'b1, addr, wdata, 3'b010, unused, resp);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    ahb_xfer(1'b0, addr, 32'h0, 3'b010, rdata, resp);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] wdata);
    int resp;
    ahb_write(addr, wdata, resp);
    check(resp == OKAY, $sformatf("write %h: response %0d", addr, resp));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    int resp;
    ahb_read(addr, rdata, resp);
    check(resp == OKAY, $sformatf("read %h: response %0d", addr, resp));
    check(rdata === value, $sformatf("read %h: %h, expected %h", addr, rdata, value));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] rdata);
    int resp;
    ahb_read(addr, rdata, resp);
    check(resp == OKAY, $sformatf("read %h: response %0d", addr, resp));
  endtask

  // resets at a random phase
  time reset_at = 0;
  int  reset_count = 0;

  task automatic core_reset_pulse(input int min_ns, input int max_ns);
    #($urandom_range(0, 7142) * 1ps);
    core_rst_n = 1'b0;
    epoch++;
    reset_at = $time;
    reset_count++;
    #($urandom_range(min_ns * 1000, max_ns * 1000) * 1ps);
    core_rst_n = 1'b1;
    epoch++;
  endtask

  task automatic fe_reset_pulse(input int min_ns, input int max_ns);
    #($urandom_range(0, 32552) * 1ps);
    fe_rst_n = 1'b0;
    epoch++;
    #($urandom_range(min_ns * 1000, max_ns * 1000) * 1ps);
    fe_rst_n = 1'b1;
    epoch++;
  endtask

  task automatic host_reset_pulse(input int min_ns, input int max_ns);
    hresetn = 1'b0;
    #($urandom_range(min_ns * 1000, max_ns * 1000) * 1ps);
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  task automatic wait_samples(input int count);
    int target = received + count;
    int guard = 0;
    while (received < target) begin
      @(negedge clk_core);
      guard++;
      if (guard > 100 * count + 2000) begin
        check(1'b0, "sample stream stalled");
        return;
      end
    end
  endtask

  // tests
  task automatic test_reset_values();
    expect_read(ID, 32'h43484553);
    expect_read(CTRL, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h0);
    expect_read(CELL_EN, 32'h7);
    expect_read(NOISE_VAR, 32'h0400);
    expect_read(P0, 32'h4000);
    expect_read(KALMAN_CFG, 32'h888);
    expect_read(CELL0_CODE, 32'h0000ffff);
    expect_read(CELL1_CODE, 32'h0000ffff);
    expect_read(CELL2_CODE, 32'h0000ffff);
    expect_read(CELL0_Q, 32'h0010);
    expect_read(CELL1_Q, 32'h0010);
    expect_read(CELL2_Q, 32'h0010);
    expect_read(SLOT_COUNT, 32'h0);
    expect_read(DROP_COUNT, 32'h0);
    expect_read(SAMPLE_DROP, 32'h0);
    check(cfg_cell_en == 3'h7 && cfg_noise_var == 16'h0400 && cfg_p0 == 16'h4000, "configuration outputs at reset");
    check(cfg_ar_shift == 12'h888 && cfg_code_en == {3{16'hffff}} && cfg_scramble == '0, "code outputs at reset");
    check(cfg_q == {3{16'h0010}} && !init_req && !done_irq, "q, init and interrupt at reset");
  endtask

  task automatic test_read_back();
    logic [31:0] v [14];
    for (int i = 0; i < 14; i++) begin
      v[i] = $urandom;
    end
    expect_write(CELL_EN, v[0]);
    expect_write(NOISE_VAR, v[1]);
    expect_write(P0, v[2]);
    expect_write(KALMAN_CFG, v[3] | 32'h001f_0000);
    expect_write(CELL0_CODE, v[4]);
    expect_write(CELL1_CODE, v[5]);
    expect_write(CELL2_CODE, v[6]);
    expect_write(CELL0_Q, v[7]);
    expect_write(CELL1_Q, v[8]);
    expect_write(CELL2_Q, v[9]);
    expect_write(ID, v[10]);
    expect_write(SLOT_COUNT, v[11]);
    expect_write(12'h044, v[12]);
    expect_write(12'hffc, v[13]);
    expect_read(CELL_EN, {29'd0, v[0][2:0]});
    expect_read(NOISE_VAR, {16'd0, v[1][15:0]});
    expect_read(P0, {16'd0, v[2][15:0]});
    expect_read(KALMAN_CFG, {20'd0, v[3][11:0]});
    expect_read(CELL0_CODE, v[4]);
    expect_read(CELL1_CODE, v[5]);
    expect_read(CELL2_CODE, v[6]);
    expect_read(CELL0_Q, {16'd0, v[7][15:0]});
    expect_read(CELL1_Q, {16'd0, v[8][15:0]});
    expect_read(CELL2_Q, {16'd0, v[9][15:0]});
    expect_read(ID, 32'h43484553);
    expect_read(SLOT_COUNT, 32'h0);
    expect_read(12'h044, 32'h0);
    expect_read(12'hffc, 32'h0);
    expect_read(12'h412, 32'h0);
    expect_read(12'h017, {16'd0, v[1][15:0]});
    check(cfg_cell_en == v[0][2:0] && cfg_noise_var == v[1][15:0] && cfg_p0 == v[2][15:0], "configuration outputs follow");
    check(cfg_ar_shift == v[3][11:0], "AR shift output follows");
    check(cfg_code_en == {v[6][15:0], v[5][15:0], v[4][15:0]}, "code enable outputs follow");
    check(cfg_scramble == {v[6][31:16], v[5][31:16], v[4][31:16]}, "scramble outputs follow");
    check(cfg_q == {v[9][15:0], v[8][15:0], v[7][15:0]}, "q outputs follow");
  endtask

  task automatic test_status();
    slot_active = 1'b1;
    expect_read(STATUS, 32'h1);
    slot_active = 1'b0;
    init_busy = 1'b1;
    expect_read(STATUS, 32'h2);
    init_busy = 1'b0;
    expect_write(STATUS, 32'hffff_ffff);
    expect_read(STATUS, 32'h0);

    core_pulse(queue_overflow, 1);
    expect_read(STATUS, 32'h4);
    core_pulse(seq_error, 1);
    expect_read(STATUS, 32'hc);
    expect_write(STATUS, 32'h0000_0003);
    expect_read(STATUS, 32'hc);
    expect_write(STATUS, 32'h0000_0004);
    expect_read(STATUS, 32'h8);
    expect_write(STATUS, 32'h0000_0008);
    expect_read(STATUS, 32'h0);

    core_pulse(slot_done, 1);
    expect_read(IRQ_STATUS, 32'h1);
    check(!done_irq, "interrupt raised while disabled");
    expect_write(CTRL, 32'h2);
    expect_read(CTRL, 32'h2);
    repeat (2) @(negedge clk_core);
    check(done_irq, "interrupt missing");
    expect_write(IRQ_STATUS, 32'h0);
    expect_read(IRQ_STATUS, 32'h1);
    expect_write(IRQ_STATUS, 32'h1);
    expect_read(IRQ_STATUS, 32'h0);
    repeat (2) @(negedge clk_core);
    check(!done_irq, "interrupt not cleared");
    expect_write(CTRL, 32'h0);

    expect_write(CTRL, 32'h1);
    check(init_req, "INIT not requested");
    repeat (20) @(negedge clk_core);
    check(!init_req, "INIT not cleared by init_done");
    expect_read(CTRL, 32'h0);
    expect_write(CTRL, 32'h0);
    expect_read(CTRL, 32'h0);
  endtask

  task automatic test_counters();
    core_pulse(slot_done, 5);
    core_pulse(slot_drop, 3);
    expect_read(SLOT_COUNT, 32'd6);
    expect_read(DROP_COUNT, 32'd3);
    core_pulse(slot_done, 65535);
    core_pulse(slot_drop, 65535);
    expect_read(SLOT_COUNT, 32'd5);
    expect_read(DROP_COUNT, 32'd2);
    expect_write(IRQ_STATUS, 32'h1);
  endtask

  task automatic test_sizes();
    logic [31:0] rdata;
    int resp;
    expect_write(CELL_EN, 32'h7);
    for (int s = 0; s < 8; s++) begin
      if (s != 2) begin
        ahb_xfer(1'b1, CELL_EN, 32'h1, 3'(s), rdata, resp);
        check(resp == ERROR && wait_cycles == 1, $sformatf("write of size %0d: response %0d after %0d", s, resp, wait_cycles));
        ahb_xfer(1'b0, CELL_EN, 32'h0, 3'(s), rdata, resp);
        check(resp == ERROR && wait_cycles == 1, $sformatf("read of size %0d: response %0d after %0d", s, resp, wait_cycles));
      end
    end
    expect_read(CELL_EN, 32'h7);
  endtask

  task automatic test_idle_busy();
    for (int t = 0; t < 2; t++) begin
      @(posedge hclk);
      #1;
      hsel   = 1'b1;
      haddr  = CELL_EN;
      htrans = 2'(t);
      hwrite = 1'b1;
      @(posedge hclk);
      #1;
      hsel   = 1'b0;
      htrans = 2'b00;
      hwdata = 32'h1;
      @(negedge hclk);
      check(hreadyout && !hresp, $sformatf("htrans %0d is not a zero-wait OKAY", t));
    end
    expect_read(CELL_EN, 32'h7);
  endtask

  task automatic test_pipelined();
    logic [31:0] rdata;
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = P0;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize  = 3'b010;
    @(posedge hclk);
    #1;
    hwdata = 32'h1234;
    hwrite = 1'b0;
    note_issue(1'b1, P0, 32'h1234);
    note_issue(1'b0, P0, 32'h0);
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    check(!hresp, "pipelined write failed");
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'b00;
    do begin
      @(negedge hclk);
    end while (!hreadyout);
    check(!hresp && hrdata == 32'h1234, $sformatf("pipelined read gave %h", hrdata));
    @(posedge hclk);
    #1;
    expect_write(P0, 32'h4000);
  endtask

  task automatic test_core_reset_access();
    logic [31:0] rdata;
    int resp;
    expect_write(NOISE_VAR, 32'h5555);
    core_rst_n = 1'b0;
    epoch++;
    #100ns;
    ahb_read(NOISE_VAR, rdata, resp);
    check(resp == ERROR, "read during core reset did not end with ERROR");
    ahb_write(NOISE_VAR, 32'h1111, resp);
    check(resp == ERROR, "write during core reset did not end with ERROR");
    ahb_write(CTRL, 32'h1, resp);
    check(resp == ERROR, "INIT write during core reset did not end with ERROR");
    check(!done_irq, "interrupt during core reset");
    #50ns;
    core_rst_n = 1'b1;
    epoch++;
    #100ns;
    expect_read(NOISE_VAR, 32'h0400);
    expect_read(CTRL, 32'h0);
  endtask

  // a reset that rises in the first 30 ns of the data phase always finds the transfer waiting
  task automatic test_core_reset_waiting(input bit late);
    logic [31:0] rdata;
    int resp;
    int delay_ps;
    expect_write(P0, 32'h7777);
    delay_ps = late ? $urandom_range(20000, 90000) : $urandom_range(0, 30000);
    fork
      ahb_xfer(!late, P0, 32'h2222, 3'b010, rdata, resp);
      begin
        @(posedge hclk);
        @(posedge hclk);
        #(delay_ps * 1ps);
        core_rst_n = 1'b0;
        epoch++;
      end
    join
    if (!late) begin
      check(resp == ERROR, "waiting transfer did not end with ERROR at the core reset");
    end else begin
      check(resp == ERROR || (resp == OKAY && rdata == 32'h7777), $sformatf("late core reset: response %0d, %h", resp, rdata));
    end
    #($urandom_range(200000, 400000) * 1ps);
    core_rst_n = 1'b1;
    epoch++;
    #100ns;
    expect_read(P0, 32'h4000);
    expect_write(P0, 32'h3333);
    expect_read(P0, 32'h3333);
    expect_write(P0, 32'h4000);
  endtask

  task automatic test_first_cycle_after_hresetn();
    logic [31:0] rdata;
    int resp;
    expect_write(NOISE_VAR, 32'h0abc);
    hresetn = 1'b0;
    #250ns;
    ahb_xfer(1'b0, NOISE_VAR, 32'h0, 3'b010, rdata, resp, 1'b1);
    check(resp == OKAY && rdata == 32'h0abc, $sformatf("first read after hresetn: %0d %h", resp, rdata));
    hresetn = 1'b0;
    #250ns;
    ahb_xfer(1'b1, NOISE_VAR, 32'h0def, 3'b010, rdata, resp, 1'b1);
    check(resp == OKAY, "first write after hresetn");
    expect_read(NOISE_VAR, 32'h0def);
  endtask

  // hresetn alone at a random phase while transfers run: each transfer is done at most once
  task automatic test_host_reset_traffic(input int rounds);
    int okay = 0;
    int aborted = 0;
    int start = accesses;
    logic [31:0] model_a = 32'h0def;
    logic [31:0] model_b = 32'h0def;
    for (int r = 0; r < rounds; r++) begin
      fork
        begin
          for (int i = 0; i < 6; i++) begin
            logic [31:0] value = {16'd0, 16'($urandom)};
            logic [31:0] rdata;
            int resp;
            if (!hresetn) begin
              @(posedge hresetn);
            end
            ahb_write(NOISE_VAR, value, resp);
            if (resp == OKAY) begin
              okay++;
              model_a = value;
              model_b = value;
            end else if (resp == ABORT) begin
              aborted++;
              model_b = value;
              continue;
            end
            if (!hresetn) begin
              @(posedge hresetn);
            end
            ahb_read(NOISE_VAR, rdata, resp);
            if (resp == OKAY) begin
              okay++;
              check(rdata == model_a || rdata == model_b, $sformatf("NOISE_VAR %h, expected %h or %h", rdata, model_a, model_b));
              model_a = rdata;
              model_b = rdata;
            end else if (resp == ABORT) begin
              aborted++;
            end
          end
        end
        begin
          #($urandom_range(0, 400000) * 1ps);
          host_reset_pulse(200, 320);
        end
      join
      @(posedge hclk);
      #1;
    end
    #200ns;
    check(accesses - start >= okay && accesses - start <= okay + aborted,
          $sformatf("%0d core accesses for %0d completed and %0d aborted transfers", accesses - start, okay, aborted));
  endtask

  // hresetn right after a write that clears or sets a flag: the write is not replayed
  task automatic test_host_reset_replay(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      expect_write(IRQ_STATUS, 32'h1);
      core_pulse(slot_done, 1);
      #($urandom_range(0, 60000) * 1ps);
      host_reset_pulse(200, 260);
      expect_read(IRQ_STATUS, 32'h1);

      expect_write(CTRL, 32'h1);
      repeat (20) @(negedge clk_core);
      #($urandom_range(0, 60000) * 1ps);
      host_reset_pulse(200, 260);
      expect_read(CTRL, 32'h0);
      check(!init_req, "INIT replayed after hresetn");
    end
    expect_write(IRQ_STATUS, 32'h1);
  endtask

  // core reset alone at a random phase while transfers run; responses near the
  // reset edge may carry either side of it, later ones must show the reset value
  task automatic test_core_reset_traffic(input int rounds);
    for (int r = 0; r < rounds; r++) begin
      logic [31:0] model_a = 32'h5a5a;
      logic [31:0] model_b = 32'h5a5a;
      expect_write(P0, 32'h5a5a);
      fork
        begin
          for (int i = 0; i < 12; i++) begin
            logic [31:0] value = 32'h5a00 + i;
            logic [31:0] rdata;
            int resp;
            bit near;
            ahb_write(P0, value, resp);
            near = (reset_count > 0) && ($time - reset_at < 150ns);
            if (resp == OKAY) begin
              model_b = value;
              if (!near) begin
                model_a = value;
              end
            end
            ahb_read(P0, rdata, resp);
            near = (reset_count > 0) && ($time - reset_at < 150ns);
            if (resp == OKAY && !near) begin
              check(rdata == model_a || rdata == model_b, $sformatf("P0 %h, expected %h or %h", rdata, model_a, model_b));
              model_a = rdata;
              model_b = rdata;
            end
          end
        end
        begin
          #($urandom_range(0, 400000) * 1ps);
          core_reset_pulse(200, 350);
          model_a = 32'h4000;
          model_b = 32'h4000;
        end
      join
      #150ns;
      expect_read(SLOT_COUNT, 32'h0);
      expect_write(P0, 32'h4000);
    end
  endtask

  // FIFO: each reset alone in mid-traffic
  task automatic test_fifo_core_resets(input int rounds);
    logic [31:0] drop_start;
    logic [31:0] drop_end;
    int last_before;
    int lost;
    for (int r = 0; r < rounds; r++) begin
      wait_samples(30 + $urandom_range(0, 20));
      read_value(SAMPLE_DROP, drop_start);
      wait_samples(2);
      core_reset_pulse(200, 600);
      last_before = last_rx;
      wait_samples(1);
      lost = last_rx - last_before - 1;
      #300ns;
      read_value(SAMPLE_DROP, drop_end);
      check(drop_end - drop_start <= lost && lost <= drop_end - drop_start + 8,
            $sformatf("core reset: %0d chips lost, SAMPLE_DROP grew by %0d", lost, drop_end - drop_start));
      check(drop_end - drop_start > 0, "no chip counted during a core reset");
    end
  endtask

  task automatic test_fifo_fe_resets(input int rounds);
    bit seen;
    for (int r = 0; r < rounds; r++) begin
      wait_samples(30 + $urandom_range(0, 20));
      seen = 1'b0;
      fork
        fe_reset_pulse(200, 600);
        begin
          while (fe_rst_n !== 1'b0) begin
            #1ns;
          end
          while (fe_rst_n === 1'b0) begin
            @(negedge clk_core);
            seen |= fe_reset_seen;
          end
        end
      join
      check(seen, "front-end reset not seen by the core side");
      wait_samples(20);
      expect_read(SAMPLE_DROP, 32'h0);
    end
  endtask

  // a stalled reader loses the chips that find the FIFO full, never the stored ones
  task automatic test_fifo_stall();
    int gaps;
    wait_samples(20);
    gaps = gap_count;
    pop_percent = 0;
    gap_ok = 1'b1;
    #1500ns;
    pop_percent = 70;
    wait_samples(8);
    check(gap_count == gaps, "a full FIFO did not keep its oldest words");
    wait_samples(4);
    gap_ok = 1'b0;
    check(gap_count == gaps + 1, "a full FIFO did not lose the chips in one run");
    wait_samples(30);
  endtask

  task automatic test_fifo_saturation();
    core_rst_n = 1'b0;
    epoch++;
    #12us;
    core_rst_n = 1'b1;
    epoch++;
    wait_samples(5);
    #300ns;
    expect_read(SAMPLE_DROP, 32'd255);
    fe_reset_pulse(200, 300);
    wait_samples(5);
    expect_read(SAMPLE_DROP, 32'd0);
  endtask

  task automatic test_test_mode();
    test_mode = 1'b1;
    #1ns;
    core_rst_n = 1'b0;
    fe_rst_n   = 1'b0;
    #1ns;
    check(!core_rst_sync_n && !fe_rst_sync_n, "test mode does not bypass the reset synchronizers");
    core_rst_n = 1'b1;
    fe_rst_n   = 1'b1;
    #1ns;
    check(core_rst_sync_n && fe_rst_sync_n, "test mode does not bypass the reset release");
    test_mode = 1'b0;
  endtask

  // watchdog
  initial begin
    #3ms;
    $display("FAIL watchdog");
    $fatal(1, "periph: watchdog");
  end

  initial begin
    #300ns;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    fe_rst_n = 1'b1;
    #200ns;

    $display("%0t %s", $time, "test_reset_values");
    test_reset_values();
    $display("%0t %s", $time, "test_read_back");
    test_read_back();
    $display("%0t %s", $time, "test_status");
    test_status();
    $display("%0t %s", $time, "test_counters");
    test_counters();
    $display("%0t %s", $time, "test_sizes");
    test_sizes();
    $display("%0t %s", $time, "test_idle_busy");
    test_idle_busy();
    $display("%0t %s", $time, "test_pipelined");
    test_pipelined();
    $display("%0t %s", $time, "test_core_reset_access");
    test_core_reset_access();
    for (int i = 0; i < 6; i++) begin
      $display("%0t %s", $time, "test_core_reset_waiting");
      test_core_reset_waiting(1'b0);
    end
    for (int i = 0; i < 30; i++) begin
      $display("%0t %s", $time, "test_core_reset_waiting");
      test_core_reset_waiting(1'b1);
    end
    $display("%0t %s", $time, "test_first_cycle_after_hresetn");
    test_first_cycle_after_hresetn();
    $display("%0t %s", $time, "test_host_reset_traffic");
    test_host_reset_traffic(10);
    $display("%0t %s", $time, "test_host_reset_replay");
    test_host_reset_replay(6);
    $display("%0t %s", $time, "test_core_reset_traffic");
    test_core_reset_traffic(8);

    fe_run = 1'b1;
    wait_samples(300);
    check(last_rx == received - 1, "chips lost without a reset");
    $display("%0t %s", $time, "test_fifo_core_resets");
    test_fifo_core_resets(10);
    $display("%0t %s", $time, "test_fifo_fe_resets");
    test_fifo_fe_resets(10);
    $display("%0t %s", $time, "test_fifo_stall");
    test_fifo_stall();
    $display("%0t %s", $time, "test_fifo_saturation");
    test_fifo_saturation();
    $display("%0t %s", $time, "test_core_reset_traffic");
    test_core_reset_traffic(4);
    fe_run = 1'b0;
    #1us;
    check(!smp_valid, "FIFO not empty drop_end the stream");
    $display("%0t %s", $time, "test_test_mode");
    test_test_mode();

    $display("periph: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $display("BENCH FAIL");
      $fatal(1, "periph: %0d checks failed", failed);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
