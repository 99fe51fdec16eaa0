module chest_core #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        smp_valid,
  input  logic [48:0] smp_data,
  output logic        smp_pop,
  input  logic        fe_reset_seen,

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

  input  logic [2:0]  cfg_cell_en,
  input  logic [15:0] cfg_noise_var,
  input  logic [15:0] cfg_p0,
  input  logic [11:0] cfg_ar_shift,
  input  logic [47:0] cfg_code_en,
  input  logic [47:0] cfg_scramble,
  input  logic [47:0] cfg_q,
  input  logic        init_req,
  output logic        init_done,
  output logic        slot_active,
  output logic        init_busy,
  output logic        slot_done,
  output logic        slot_drop,
  output logic        queue_overflow,
  output logic        seq_error
);

  localparam int SLOTS = (6 + LANES - 1) / LANES;

  logic [2:0]   cell_en;
  logic [15:0]  noise_var;
  logic [11:0]  ar_shift;
  logic [47:0]  code_en;
  logic [47:0]  scramble;
  logic [47:0]  q;

  logic         cov_init_start;
  logic         cov_init_done;

  logic         ml_we;
  logic [5:0]   ml_addr;
  logic [63:0]  ml_wdata;

  logic         rec_valid;
  logic         rec_dropped;
  logic         rec_buffer;
  logic         rec_pop;
  logic         buf_release;
  logic         buf_release_id;
  logic         sample_req;
  logic         sample_buffer;
  logic [9:0]   sample_chip;
  logic         sample_valid;
  logic [47:0]  sample_data;
  logic [47:0]  sample;

  logic         sym_avail;
  logic         sym_req;
  logic         sym_valid;
  logic [95:0]  sym_data;

  logic         remod_start;
  logic         remod_done;
  logic [575:0] chips;

  logic         innov_start;
  logic         innov_done;
  logic [31:0]  e0;
  logic [31:0]  e1;

  logic         rc_start;
  logic         rc_antenna;
  logic         rc_done;
  logic [31:0]  rc_e;
  logic [95:0]  rc_t;
  logic [15:0]  rm0;
  logic [5:0]   es0;
  logic [15:0]  rm1;
  logic [5:0]   es1;
  logic         tu_start;
  logic [2:0]   tu_vector;
  logic         tu_done;
  logic [3:0]   tu_shift;
  logic [1:0]   tu_slot;
  logic [1:0]   gb_rd_slot;
  logic [3:0]   gb_rd_index;
  logic [31:0]  gb_rd_data;

  logic         gn_req;
  logic         gn_we;
  logic [5:0]   gn_addr;
  logic [63:0]  gn_wdata;
  logic         gn_gnt;
  logic         gn_rvalid;
  logic         in_req;
  logic [5:0]   in_addr;
  logic         in_gnt;
  logic         in_rvalid;
  logic [63:0]  tm_rdata;

  logic         to_start;
  logic [2:0]   to_vector;
  logic         to_last;
  logic         to_busy;
  logic         to_done;

  logic [11:0]  vector_lane;
  logic [11:0]  vector_slot;

  logic [LANES-1:0]       gp_start;
  logic [2*LANES-1:0]     gp_slot;
  logic [3*LANES-1:0]     gp_vector;
  logic [LANES-1:0]       gp_busy;
  logic [LANES-1:0]       gp_done;
  logic [LANES-1:0]       gp_rd_ce;
  logic [8*LANES-1:0]     gp_rd_addr;
  logic [3*LANES-1:0]     gp_rd_macro;
  logic [LANES-1:0]       gp_rd_valid;
  logic [32*LANES-1:0]    gp_rd_data;
  logic [LANES-1:0]       cp_start;
  logic [2*LANES-1:0]     cp_slot;
  logic [3*LANES-1:0]     cp_vector;
  logic [LANES-1:0]       cp_busy;
  logic [LANES-1:0]       cp_done;
  logic [LANES-1:0]       cp_rd_ce;
  logic [8*LANES-1:0]     cp_rd_addr;
  logic [3*LANES-1:0]     cp_rd_macro;
  logic [LANES-1:0]       cp_rd_valid;
  logic [32*LANES-1:0]    cp_rd_data;
  logic [LANES-1:0]       cp_wr_ce;
  logic [8*LANES-1:0]     cp_wr_addr;
  logic [3*LANES-1:0]     cp_wr_macro;
  logic [32*LANES-1:0]    cp_wr_data;
  logic [SLOTS*32-1:0]    tvar [LANES];
  logic [3:0][31:0]       tvar_slots [LANES];
  logic [31:0]            lane_gb_rd_data [LANES];
  logic [1:0]             gb_lane;

  function automatic logic [1:0] field_of(input logic [11:0] fields, input logic [2:0] v);
    logic [7:0][1:0] padded;

    padded = 16'(fields);
    return padded[v];
  endfunction

  function automatic logic [3:0] shift_of(input logic [11:0] shifts, input logic [1:0] index);
    logic [3:0][3:0] padded;

    padded = 16'(shifts);
    return padded[index];
  endfunction

  function automatic logic [15:0] q_of(input logic [47:0] values, input logic [1:0] index);
    logic [3:0][15:0] padded;

    padded = 64'(values);
    return padded[index];
  endfunction

  chest_seq #(
    .LANES (LANES),
    .SLOTS (SLOTS)
  ) u_seq (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_cell_en    (cfg_cell_en),
    .cfg_noise_var  (cfg_noise_var),
    .cfg_ar_shift   (cfg_ar_shift),
    .cfg_code_en    (cfg_code_en),
    .cfg_scramble   (cfg_scramble),
    .cfg_q          (cfg_q),
    .cell_en        (cell_en),
    .noise_var      (noise_var),
    .ar_shift       (ar_shift),
    .code_en        (code_en),
    .scramble       (scramble),
    .q              (q),
    .init_req       (init_req),
    .init_done      (init_done),
    .init_busy      (init_busy),
    .slot_active    (slot_active),
    .slot_done      (slot_done),
    .slot_drop      (slot_drop),
    .cov_init_start (cov_init_start),
    .cov_init_done  (cov_init_done),
    .mid_data       (mid_data),
    .mid_first      (mid_first),
    .mid_valid      (mid_valid),
    .mid_ready      (mid_ready),
    .ml_we          (ml_we),
    .ml_addr        (ml_addr),
    .ml_wdata       (ml_wdata),
    .rec_valid      (rec_valid),
    .rec_dropped    (rec_dropped),
    .rec_buffer     (rec_buffer),
    .rec_pop        (rec_pop),
    .buf_release    (buf_release),
    .buf_release_id (buf_release_id),
    .sample_req     (sample_req),
    .sample_buffer  (sample_buffer),
    .sample_chip    (sample_chip),
    .sample_valid   (sample_valid),
    .sym_avail      (sym_avail),
    .sym_req        (sym_req),
    .sym_valid      (sym_valid),
    .remod_start    (remod_start),
    .remod_done     (remod_done),
    .innov_start    (innov_start),
    .innov_done     (innov_done),
    .rc_start       (rc_start),
    .rc_antenna     (rc_antenna),
    .rc_done        (rc_done),
    .tu_start       (tu_start),
    .tu_vector      (tu_vector),
    .tu_done        (tu_done),
    .gp_start       (gp_start),
    .gp_slot        (gp_slot),
    .gp_vector      (gp_vector),
    .gp_busy        (gp_busy),
    .gp_done        (gp_done),
    .cp_start       (cp_start),
    .cp_slot        (cp_slot),
    .cp_vector      (cp_vector),
    .cp_busy        (cp_busy),
    .cp_done        (cp_done),
    .to_start       (to_start),
    .to_vector      (to_vector),
    .to_last        (to_last),
    .to_busy        (to_busy),
    .to_done        (to_done),
    .vector_lane    (vector_lane),
    .vector_slot    (vector_slot)
  );

  chest_samplebuf u_samplebuf (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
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
    .rd_req         (sample_req),
    .rd_buffer      (sample_buffer),
    .rd_chip        (sample_chip),
    .rd_valid       (sample_valid),
    .rd_data        (sample_data)
  );

  // measurement sample, held for the innovation
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      sample <= sample_data;
    end
  end

  chest_decring u_decring (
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

  chest_tapmem u_tapmem (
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
    .rdata     (tm_rdata),
    .to_start  (to_start),
    .to_vector (to_vector),
    .to_last   (to_last),
    .to_busy   (to_busy),
    .to_done   (to_done),
    .tap_data  (tap_data),
    .tap_last  (tap_last),
    .tap_valid (tap_valid),
    .tap_ready (tap_ready)
  );

  chest_covmem #(
    .LANES (LANES)
  ) u_covmem (
    .clk         (clk),
    .rst_n       (rst_n),
    .gp_rd_ce    (gp_rd_ce),
    .gp_rd_addr  (gp_rd_addr),
    .gp_rd_macro (gp_rd_macro),
    .gp_rd_valid (gp_rd_valid),
    .gp_rd_data  (gp_rd_data),
    .cp_rd_ce    (cp_rd_ce),
    .cp_rd_addr  (cp_rd_addr),
    .cp_rd_macro (cp_rd_macro),
    .cp_rd_valid (cp_rd_valid),
    .cp_rd_data  (cp_rd_data),
    .cp_wr_ce    (cp_wr_ce),
    .cp_wr_addr  (cp_wr_addr),
    .cp_wr_macro (cp_wr_macro),
    .cp_wr_data  (cp_wr_data),
    .init_start  (cov_init_start),
    .init_p0     (cfg_p0),
    .init_done   (cov_init_done)
  );

  chest_remod u_remod (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (remod_start),
    .dec_sym  (sym_data),
    .code_en  (code_en),
    .scramble (scramble),
    .done     (remod_done),
    .chips    (chips)
  );

  chest_innov u_innov (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .start     (innov_start),
    .cell_en   (cell_en),
    .chips     (chips),
    .sample    (sample),
    .tm_req    (in_req),
    .tm_addr   (in_addr),
    .tm_gnt    (in_gnt),
    .tm_rvalid (in_rvalid),
    .tm_rdata  (tm_rdata),
    .done      (innov_done),
    .e0        (e0),
    .e1        (e1)
  );

  // reciprocal operands of the antenna
  always_comb begin
    rc_e = rc_antenna ? e1 : e0;
    for (int c = 0; c < 3; c++) begin
      logic [2:0] v;
      logic [1:0] lane;
      logic [1:0] s;

      v = {2'(c), rc_antenna};
      lane = field_of(vector_lane, v);
      s = field_of(vector_slot, v);
      rc_t[32*c +: 32] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (lane == 2'(l)) begin
          rc_t[32*c +: 32] = tvar_slots[l][s];
        end
      end
    end
  end

  // tap update operands of the vector
  assign tu_shift = shift_of(ar_shift, tu_vector[2:1]);
  assign tu_slot = field_of(vector_slot, tu_vector);
  assign gb_lane = field_of(vector_lane, tu_vector);

  always_comb begin
    gb_rd_data = '0;
    for (int l = 0; l < LANES; l++) begin
      if (gb_lane == 2'(l)) begin
        gb_rd_data = lane_gb_rd_data[l];
      end
    end
  end

  chest_gain u_gain (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .noise_var   (noise_var),
    .rc_start    (rc_start),
    .rc_antenna  (rc_antenna),
    .rc_e        (rc_e),
    .rc_tvalid   (cell_en),
    .rc_t        (rc_t),
    .rc_done     (rc_done),
    .rm0         (rm0),
    .es0         (es0),
    .rm1         (rm1),
    .es1         (es1),
    .tu_start    (tu_start),
    .tu_vector   (tu_vector),
    .tu_antenna  (tu_vector[0]),
    .tu_shift    (tu_shift),
    .tu_slot     (tu_slot),
    .tu_done     (tu_done),
    .gb_rd_slot  (gb_rd_slot),
    .gb_rd_index (gb_rd_index),
    .gb_rd_data  (gb_rd_data),
    .tm_req      (gn_req),
    .tm_we       (gn_we),
    .tm_addr     (gn_addr),
    .tm_wdata    (gn_wdata),
    .tm_gnt      (gn_gnt),
    .tm_rvalid   (gn_rvalid),
    .tm_rdata    (tm_rdata)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [2:0] gv;
    logic [2:0] cv;

    assign gv = gp_vector[3*l +: 3];
    assign cv = cp_vector[3*l +: 3];
    assign tvar_slots[l] = 128'(tvar[l]);

    chest_lane #(
      .SLOTS (SLOTS)
    ) u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_mode   (test_mode),
      .chips       (chips),
      .gp_start    (gp_start[l]),
      .gp_slot     (gp_slot[2*l +: 2]),
      .gp_cell     (gv[2:1]),
      .gp_macro    (gv),
      .gp_busy     (gp_busy[l]),
      .gp_done     (gp_done[l]),
      .gp_rd_ce    (gp_rd_ce[l]),
      .gp_rd_addr  (gp_rd_addr[8*l +: 8]),
      .gp_rd_macro (gp_rd_macro[3*l +: 3]),
      .gp_rd_valid (gp_rd_valid[l]),
      .gp_rd_data  (gp_rd_data[32*l +: 32]),
      .tvar        (tvar[l]),
      .cp_start    (cp_start[l]),
      .cp_slot     (cp_slot[2*l +: 2]),
      .cp_macro    (cv),
      .cp_rm       (cv[0] ? rm1 : rm0),
      .cp_es       (cv[0] ? es1 : es0),
      .cp_shift    (shift_of(ar_shift, cv[2:1])),
      .cp_q        (q_of(q, cv[2:1])),
      .cp_busy     (cp_busy[l]),
      .cp_done     (cp_done[l]),
      .cp_rd_ce    (cp_rd_ce[l]),
      .cp_rd_addr  (cp_rd_addr[8*l +: 8]),
      .cp_rd_macro (cp_rd_macro[3*l +: 3]),
      .cp_rd_valid (cp_rd_valid[l]),
      .cp_rd_data  (cp_rd_data[32*l +: 32]),
      .cp_wr_ce    (cp_wr_ce[l]),
      .cp_wr_addr  (cp_wr_addr[8*l +: 8]),
      .cp_wr_macro (cp_wr_macro[3*l +: 3]),
      .cp_wr_data  (cp_wr_data[32*l +: 32]),
      .gb_rd_slot  (gb_rd_slot),
      .gb_rd_index (gb_rd_index),
      .gb_rd_data  (lane_gb_rd_data[l])
    );
  end

`ifndef SYNTHESIS
  logic [5:0] read_claims;
  logic [5:0] write_claims;
  logic       port_clash;

  always_comb begin
    read_claims = '0;
    write_claims = '0;
    port_clash = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (gp_rd_ce[l]) begin
        port_clash = port_clash || read_claims[gp_rd_macro[3*l +: 3]];
        read_claims[gp_rd_macro[3*l +: 3]] = 1'b1;
      end
      if (cp_rd_ce[l]) begin
        port_clash = port_clash || read_claims[cp_rd_macro[3*l +: 3]];
        read_claims[cp_rd_macro[3*l +: 3]] = 1'b1;
      end
      if (cp_wr_ce[l]) begin
        port_clash = port_clash || write_claims[cp_wr_macro[3*l +: 3]];
        write_claims[cp_wr_macro[3*l +: 3]] = 1'b1;
      end
    end
  end

  one_request_a_port : assert property (@(posedge clk) disable iff (!rst_n) !port_clash);
`endif

endmodule
