module chest #(
  parameter int LANES = 2
) (
  input  logic        clk_core,
  input  logic        core_rst_n,

  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic [47:0] fe_data,
  input  logic        fe_valid,
  input  logic        fe_slot,

  input  logic [95:0] dec_data,
  input  logic        dec_first,
  input  logic        dec_valid,
  output logic        dec_ready,

  input  logic [63:0] mid_data,
  input  logic        mid_first,
  input  logic        mid_valid,
  output logic        mid_ready,

  output logic [63:0] tap_data,
  output logic        tap_last,
  output logic        tap_valid,
  input  logic        tap_ready,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        done_irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic        core_rst_sync_n;
  logic        fe_rst_sync_n;

  logic        wr_en;
  logic [48:0] wr_data;
  logic        wr_peer_reset;
  logic [7:0]  drop_gray;

  logic        smp_valid;
  logic [48:0] smp_data;
  logic        smp_pop;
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
  logic        init_done;
  logic        slot_active;
  logic        init_busy;
  logic        slot_done;
  logic        slot_drop;
  logic        queue_overflow;
  logic        seq_error;

  // resets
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

  // sample path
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

  // register access
  chest_ahb u_ahb (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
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
    .fe_reset_seen  (fe_reset_seen),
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

  // tracker
  chest_core #(
    .LANES (LANES)
  ) u_core (
    .clk            (clk_core),
    .rst_n          (core_rst_sync_n),
    .test_mode      (test_mode),
    .smp_valid      (smp_valid),
    .smp_data       (smp_data),
    .smp_pop        (smp_pop),
    .fe_reset_seen  (fe_reset_seen),
    .dec_data       (dec_data),
    .dec_first      (dec_first),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .mid_data       (mid_data),
    .mid_first      (mid_first),
    .mid_valid      (mid_valid),
    .mid_ready      (mid_ready),
    .tap_data       (tap_data),
    .tap_last       (tap_last),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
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
    .seq_error      (seq_error)
  );

  // scan chains are stitched after placement
  assign scan_out = 12'd0;

endmodule
