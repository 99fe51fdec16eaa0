module chest_seq #(
  parameter int LANES = 2,
  parameter int SLOTS = (6 + LANES - 1) / LANES
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [2:0]         cfg_cell_en,
  input  logic [15:0]        cfg_noise_var,
  input  logic [11:0]        cfg_ar_shift,
  input  logic [47:0]        cfg_code_en,
  input  logic [47:0]        cfg_scramble,
  input  logic [47:0]        cfg_q,
  output logic [2:0]         cell_en,
  output logic [15:0]        noise_var,
  output logic [11:0]        ar_shift,
  output logic [47:0]        code_en,
  output logic [47:0]        scramble,
  output logic [47:0]        q,

  input  logic               init_req,
  output logic               init_done,
  output logic               init_busy,
  output logic               slot_active,
  output logic               slot_done,
  output logic               slot_drop,
  output logic               cov_init_start,
  input  logic               cov_init_done,

  input  logic [63:0]        mid_data,
  input  logic               mid_first,
  input  logic               mid_valid,
  output logic               mid_ready,
  output logic               ml_we,
  output logic [5:0]         ml_addr,
  output logic [63:0]        ml_wdata,

  input  logic               rec_valid,
  input  logic               rec_dropped,
  input  logic               rec_buffer,
  output logic               rec_pop,
  output logic               buf_release,
  output logic               buf_release_id,
  output logic               sample_req,
  output logic               sample_buffer,
  output logic [9:0]         sample_chip,
  input  logic               sample_valid,

  input  logic               sym_avail,
  output logic               sym_req,
  input  logic               sym_valid,

  output logic               remod_start,
  input  logic               remod_done,
  output logic               innov_start,
  input  logic               innov_done,

  output logic               rc_start,
  output logic               rc_antenna,
  input  logic               rc_done,
  output logic               tu_start,
  output logic [2:0]         tu_vector,
  input  logic               tu_done,

  output logic [LANES-1:0]   gp_start,
  output logic [2*LANES-1:0] gp_slot,
  output logic [3*LANES-1:0] gp_vector,
  input  logic [LANES-1:0]   gp_busy,
  input  logic [LANES-1:0]   gp_done,
  output logic [LANES-1:0]   cp_start,
  output logic [2*LANES-1:0] cp_slot,
  output logic [3*LANES-1:0] cp_vector,
  input  logic [LANES-1:0]   cp_busy,
  input  logic [LANES-1:0]   cp_done,

  output logic               to_start,
  output logic [2:0]         to_vector,
  output logic               to_last,
  input  logic               to_busy,
  input  logic               to_done,

  output logic [11:0]        vector_lane,
  output logic [11:0]        vector_slot
);

  localparam int UPDATES = 44;
  localparam int BEATS = 48;

  typedef enum logic [2:0] {
    INIT_START,
    INIT_WAIT,
    WAIT,
    LOAD,
    RUN
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        init_command;
  logic        init_guard;
  logic [5:0]  beat;
  logic        dropped;
  logic        record_complete;
  logic        record_buffer;
  logic        kalman;
  logic        slot_start;

  logic [5:0]  update;
  logic [5:0]  sent;
  logic        symbol_wait;
  logic        symbol_held;
  logic        chips_ready;
  logic        sample_ready;
  logic        innov_busy;
  logic        innov_ready;

  logic [5:0]  active;
  logic [5:0]  gain_issued;
  logic [5:0]  gain_done;
  logic [5:0]  recip_done;
  logic [5:0]  cov_done;
  logic [5:0]  taps_done;
  logic [5:0]  taps_owed;

  logic [LANES-1:0]       gain_busy;
  logic [LANES-1:0]       cov_busy;
  logic [LANES-1:0][1:0]  gain_pointer;
  logic [LANES-1:0][1:0]  cov_pointer;
  logic                   unit_busy;
  logic                   out_busy;
  logic [2:0]             out_pointer;

  logic [LANES-1:0][3:0][2:0] lane_vector;
  logic [LANES-1:0][3:0]      lane_used;
  logic [2:0]                 first_vector;
  logic [2:0]                 last_vector;
  logic [2:0]                 next_vector;

  logic        accept;
  logic        fetch;
  logic        drop_fetch;
  logic        remod_go;
  logic        front_done;
  logic        innov_go;
  logic        slot_end;
  logic        update_sent;
  logic [1:0]  recip_want;
  logic [5:0]  tap_want;
  logic        unit_free;
  logic        unit_go;
  logic [2:0]  tap_pick;
  logic        out_go;
  logic [9:0]  chip;

  logic [LANES-1:0]       gain_go;
  logic [LANES-1:0]       cov_go;
  logic [LANES-1:0][2:0]  gain_candidate;
  logic [LANES-1:0][2:0]  cov_candidate;
  logic [LANES-1:0][1:0]  gain_pointer_next;
  logic [LANES-1:0][1:0]  cov_pointer_next;

  logic [5:0]  gain_start_mask;
  logic [5:0]  gain_done_mask;
  logic [5:0]  cov_done_mask;
  logic [5:0]  recip_done_mask;
  logic [5:0]  taps_done_mask;
  logic [5:0]  taps_sent_mask;

  logic [5:0]  gain_done_now;
  logic [5:0]  recip_done_now;
  logic [5:0]  cov_done_now;
  logic [5:0]  taps_done_now;
  logic [5:0]  taps_owed_now;
  logic        chips_ready_now;
  logic        innov_ready_now;

  function automatic logic bit_of(input logic [5:0] flags, input logic [2:0] v);
    logic [7:0] padded;

    padded = {2'b00, flags};
    return padded[v];
  endfunction

  // vector dealing
  always_comb begin
    logic [2:0] rank;
    logic [5:0][2:0] entry_vector;
    logic [2:0] vector;

    rank = '0;
    vector_lane = '0;
    vector_slot = '0;
    entry_vector = '0;
    for (int position = 0; position < 6; position++) begin
      vector = 3'(2 * (position % 3) + position / 3);
      if (cell_en[position % 3]) begin
        vector_lane[2*vector +: 2] = 2'(rank % 3'(LANES));
        vector_slot[2*vector +: 2] = 2'(rank / 3'(LANES));
        for (int e = 0; e < 6; e++) begin
          if (rank == 3'(e)) begin
            entry_vector[e] = vector;
          end
        end
        rank = rank + 3'd1;
      end
    end
    lane_vector = '0;
    lane_used = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SLOTS; s++) begin
        lane_vector[lane][s] = entry_vector[s*LANES+lane];
        lane_used[lane][s] = 3'(s * LANES + lane) < rank;
      end
    end
  end

  assign active = {cell_en[2], cell_en[2], cell_en[1], cell_en[1], cell_en[0], cell_en[0]};

  // tap-out order
  always_comb begin
    first_vector = '0;
    last_vector = '0;
    for (int v = 5; v >= 0; v--) begin
      if (active[v]) begin
        first_vector = 3'(v);
      end
    end
    for (int v = 0; v < 6; v++) begin
      if (active[v]) begin
        last_vector = 3'(v);
      end
    end
    next_vector = first_vector;
    for (int v = 5; v >= 0; v--) begin
      if (active[v] && 3'(v) > out_pointer) begin
        next_vector = 3'(v);
      end
    end
  end

  // slot state
  assign mid_ready = state == WAIT || state == LOAD;
  assign slot_active = state == LOAD || state == RUN;
  assign init_busy = state == INIT_START || state == INIT_WAIT;
  assign buf_release_id = record_buffer;
  assign sample_buffer = record_buffer;
  assign accept = mid_valid && mid_ready;
  assign update_sent = state == RUN && (to_done && out_busy && to_last || drop_fetch && ~|active);
  assign kalman = !dropped && |cell_en;
  assign slot_end = state == RUN && sent == 6'(UPDATES) && !symbol_wait && &(cov_done | ~active) && ~|cov_busy;

  always_comb begin
    state_next = state;
    case (state)
      INIT_START: state_next = INIT_WAIT;
      INIT_WAIT: begin
        if (cov_init_done) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (accept && mid_first) begin
          state_next = LOAD;
        end else if (init_req && !init_done && !init_guard) begin
          state_next = INIT_START;
        end
      end
      LOAD: begin
        if (accept && !mid_first && beat == 6'(BEATS - 1)) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (slot_end) begin
          state_next = init_req ? INIT_START : WAIT;
        end
      end
      default: state_next = INIT_START;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= INIT_START;
      init_command <= 1'b0;
      init_guard <= 1'b0;
      init_done <= 1'b0;
      cov_init_start <= 1'b0;
      slot_done <= 1'b0;
      slot_drop <= 1'b0;
      buf_release <= 1'b0;
      rec_pop <= 1'b0;
      dropped <= 1'b1;
      record_complete <= 1'b0;
      record_buffer <= 1'b0;
      beat <= '0;
      ml_we <= 1'b0;
      ml_addr <= '0;
    end else begin
      state <= state_next;
      cov_init_start <= state == INIT_START;
      init_done <= state == INIT_WAIT && cov_init_done && init_command;
      init_guard <= init_done;
      slot_done <= update_sent && sent == 6'(UPDATES - 1);
      slot_drop <= update_sent && sent == 6'(UPDATES - 1) && dropped;
      buf_release <= slot_end && record_complete;
      rec_pop <= 1'b0;
      ml_we <= 1'b0;

      if (state_next == INIT_START && (state == WAIT || state == RUN)) begin
        init_command <= 1'b1;
      end else if (state == INIT_WAIT && cov_init_done) begin
        init_command <= 1'b0;
      end

      // slot start
      if (state == WAIT && accept && mid_first) begin
        rec_pop <= rec_valid;
        dropped <= !rec_valid || rec_dropped;
        record_complete <= rec_valid && !rec_dropped;
        record_buffer <= rec_buffer;
      end

      // midamble load
      if ((state == WAIT && mid_first || state == LOAD) && accept) begin
        ml_we <= 1'b1;
        ml_addr <= mid_first ? 6'd0 : beat;
        beat <= mid_first ? 6'd1 : beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    ml_wdata <= mid_data;
  end

  // latch the slot configuration a cycle after the first beat, so that no port input drives a wide enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= state == WAIT && accept && mid_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_en <= '0;
      noise_var <= '0;
      ar_shift <= '0;
      code_en <= '0;
      scramble <= '0;
      q <= '0;
    end else if (slot_start) begin
      cell_en <= cfg_cell_en;
      noise_var <= cfg_noise_var;
      ar_shift <= cfg_ar_shift;
      code_en <= cfg_code_en;
      scramble <= cfg_scramble;
      q <= cfg_q;
    end
  end

  // scoreboard events
  always_comb begin
    gain_start_mask = '0;
    gain_done_mask = '0;
    cov_done_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int v = 0; v < 6; v++) begin
        if (gain_go[lane] && gain_candidate[lane] == 3'(v)) begin
          gain_start_mask[v] = 1'b1;
        end
        if (gp_done[lane] && gain_busy[lane] && gp_vector[3*lane +: 3] == 3'(v)) begin
          gain_done_mask[v] = 1'b1;
        end
        if (cp_done[lane] && cov_busy[lane] && cp_vector[3*lane +: 3] == 3'(v)) begin
          cov_done_mask[v] = 1'b1;
        end
      end
    end
    recip_done_mask = '0;
    if (rc_done && unit_busy) begin
      recip_done_mask = rc_antenna ? 6'b101010 : 6'b010101;
    end
    taps_done_mask = '0;
    taps_sent_mask = '0;
    for (int v = 0; v < 6; v++) begin
      if (tu_done && unit_busy && tu_vector == 3'(v)) begin
        taps_done_mask[v] = 1'b1;
      end
      if (to_done && out_busy && to_vector == 3'(v)) begin
        taps_sent_mask[v] = 1'b1;
      end
    end
  end

  // a start may follow the done pulse that frees it by one cycle
  assign gain_done_now = gain_done | gain_done_mask;
  assign recip_done_now = recip_done | recip_done_mask;
  assign cov_done_now = cov_done | cov_done_mask;
  assign taps_done_now = taps_done | taps_done_mask;
  assign taps_owed_now = (taps_owed & ~taps_sent_mask) | taps_done_mask;
  assign chips_ready_now = chips_ready || remod_done;
  assign innov_ready_now = innov_ready || innov_done;

  // update front
  assign front_done = innov_ready_now && &(gain_issued | ~active) && &(gain_done_now | ~active);
  assign fetch = state == RUN && update != 6'(UPDATES) && sym_avail && !symbol_wait && !symbol_held
               && (kalman || ~|taps_owed_now);
  assign drop_fetch = fetch && !kalman;
  assign remod_go = state == RUN && kalman && (symbol_held || sym_valid && symbol_wait) && front_done;
  assign chip = update < 6'd22 ? {update, 4'hf} : {update, 4'hf} + 10'd144;
  assign innov_go = state == RUN && kalman && chips_ready && sample_ready && !innov_busy && !innov_ready
                  && &(gain_issued | taps_done | ~active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= '0;
      symbol_wait <= 1'b0;
      symbol_held <= 1'b0;
      sym_req <= 1'b0;
      sample_req <= 1'b0;
      sample_chip <= '0;
      remod_start <= 1'b0;
      chips_ready <= 1'b0;
      sample_ready <= 1'b0;
      innov_start <= 1'b0;
      innov_busy <= 1'b0;
      innov_ready <= 1'b1;
    end else begin
      sym_req <= fetch;
      sample_req <= remod_go;
      remod_start <= remod_go;
      innov_start <= innov_go;

      if (state == LOAD) begin
        update <= '0;
      end else if (remod_go || drop_fetch) begin
        update <= update + 6'd1;
      end

      if (fetch) begin
        symbol_wait <= 1'b1;
      end else if (sym_valid) begin
        symbol_wait <= 1'b0;
      end

      if (state == LOAD || remod_go) begin
        symbol_held <= 1'b0;
      end else if (sym_valid && symbol_wait && kalman) begin
        symbol_held <= 1'b1;
      end

      if (remod_go) begin
        sample_chip <= chip;
      end

      if (state == LOAD || remod_go) begin
        chips_ready <= 1'b0;
      end else if (remod_done) begin
        chips_ready <= 1'b1;
      end

      if (state == LOAD || remod_go) begin
        sample_ready <= 1'b0;
      end else if (sample_valid) begin
        sample_ready <= 1'b1;
      end

      if (innov_go) begin
        innov_busy <= 1'b1;
      end else if (innov_done) begin
        innov_busy <= 1'b0;
      end

      if (state == LOAD) begin
        innov_ready <= 1'b1;
      end else if (remod_go) begin
        innov_ready <= 1'b0;
      end else if (innov_done) begin
        innov_ready <= 1'b1;
      end
    end
  end

  // lane engines
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] gp;
      logic [1:0] cp;
      logic [2:0] gv;
      logic [2:0] cv;

      gp = gain_pointer[lane];
      cp = cov_pointer[lane];
      gv = lane_vector[lane][gp];
      cv = lane_vector[lane][cp];
      gain_candidate[lane] = gv;
      cov_candidate[lane] = cv;
      gain_go[lane] = state == RUN && kalman && chips_ready_now && lane_used[lane][gp]
                    && (!gain_busy[lane] || gp_done[lane]) && !gp_busy[lane]
                    && !bit_of(gain_issued, gv) && bit_of(cov_done_now, gv) && bit_of(taps_done_now, gv);
      cov_go[lane] = state == RUN && kalman && lane_used[lane][cp]
                   && (!cov_busy[lane] || cp_done[lane]) && !cp_busy[lane]
                   && bit_of(recip_done_now, cv) && !bit_of(cov_done_now, cv);
      gain_pointer_next[lane] = lane_used[lane][gp + 2'd1] && gp != 2'd3 ? gp + 2'd1 : 2'd0;
      cov_pointer_next[lane] = lane_used[lane][cp + 2'd1] && cp != 2'd3 ? cp + 2'd1 : 2'd0;
    end
  end

  // reciprocal and tap update
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      recip_want[a] = state == RUN && kalman;
      for (int c = 0; c < 3; c++) begin
        if (active[2*c+a] && !(gain_done_now[2*c+a] && !recip_done_now[2*c+a]
                               && (!gain_issued[2*c+a] || innov_ready_now))) begin
          recip_want[a] = 1'b0;
        end
      end
    end
    tap_want = {6{state == RUN && kalman}} & active & recip_done_now & ~taps_done_now & ~taps_owed_now;
    tap_pick = '0;
    for (int v = 5; v >= 0; v--) begin
      if (tap_want[v]) begin
        tap_pick = 3'(v);
      end
    end
  end

  assign unit_free = !unit_busy || rc_done || tu_done;
  assign unit_go = unit_free && (|recip_want || |tap_want);
  assign out_go = state == RUN && (!out_busy || to_done) && !to_busy && bit_of(taps_owed_now, out_pointer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_issued <= '1;
      gain_done <= '1;
      recip_done <= '1;
      cov_done <= '1;
      taps_done <= '1;
      taps_owed <= '0;
      gain_busy <= '0;
      cov_busy <= '0;
      gain_pointer <= '0;
      cov_pointer <= '0;
      gp_start <= '0;
      gp_slot <= '0;
      gp_vector <= '0;
      cp_start <= '0;
      cp_slot <= '0;
      cp_vector <= '0;
      unit_busy <= 1'b0;
      rc_start <= 1'b0;
      rc_antenna <= 1'b0;
      tu_start <= 1'b0;
      tu_vector <= '0;
      out_busy <= 1'b0;
      out_pointer <= '0;
      to_start <= 1'b0;
      to_vector <= '0;
      to_last <= 1'b0;
      sent <= '0;
    end else begin
      gp_start <= gain_go;
      cp_start <= cov_go;
      rc_start <= unit_go && |recip_want;
      tu_start <= unit_go && ~|recip_want;
      to_start <= out_go;

      if (state == LOAD) begin
        gain_issued <= '1;
        gain_done <= '1;
        recip_done <= '1;
        cov_done <= '1;
        taps_done <= '1;
        taps_owed <= '0;
        gain_pointer <= '0;
        cov_pointer <= '0;
        out_pointer <= first_vector;
        sent <= '0;
      end else begin
        gain_issued <= (gain_issued & ~{6{remod_go}}) | gain_start_mask;
        gain_done <= gain_done_now & ~gain_start_mask;
        recip_done <= recip_done_now & ~gain_start_mask;
        cov_done <= cov_done_now & ~gain_start_mask;
        taps_done <= taps_done_now & ~gain_start_mask;
        taps_owed <= taps_owed_now | (drop_fetch ? active : 6'd0);

        for (int lane = 0; lane < LANES; lane++) begin
          if (gain_go[lane]) begin
            gain_pointer[lane] <= gain_pointer_next[lane];
          end
          if (cov_go[lane]) begin
            cov_pointer[lane] <= cov_pointer_next[lane];
          end
        end

        if (out_go) begin
          out_pointer <= next_vector;
        end

        if (update_sent) begin
          sent <= sent + 6'd1;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (gain_go[lane]) begin
          gain_busy[lane] <= 1'b1;
          gp_slot[2*lane +: 2] <= gain_pointer[lane];
          gp_vector[3*lane +: 3] <= gain_candidate[lane];
        end else if (gp_done[lane]) begin
          gain_busy[lane] <= 1'b0;
        end
        if (cov_go[lane]) begin
          cov_busy[lane] <= 1'b1;
          cp_slot[2*lane +: 2] <= cov_pointer[lane];
          cp_vector[3*lane +: 3] <= cov_candidate[lane];
        end else if (cp_done[lane]) begin
          cov_busy[lane] <= 1'b0;
        end
      end

      if (unit_go) begin
        unit_busy <= 1'b1;
        if (|recip_want) begin
          rc_antenna <= !recip_want[0];
        end else begin
          tu_vector <= tap_pick;
        end
      end else if (rc_done || tu_done) begin
        unit_busy <= 1'b0;
      end

      if (out_go) begin
        out_busy <= 1'b1;
        to_vector <= out_pointer;
        to_last <= out_pointer == last_vector;
      end else if (to_done) begin
        out_busy <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  logic [5:0] cov_running;
  logic [5:0] cov_owed;
  logic [5:0] update_owed;
  logic [5:0] beats_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_running <= '0;
      cov_owed <= '0;
      update_owed <= '0;
      beats_owed <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (gp_start[lane]) begin
          cov_owed[gp_vector[3*lane +: 3]] <= 1'b1;
          update_owed[gp_vector[3*lane +: 3]] <= 1'b1;
        end
        if (cp_start[lane]) begin
          cov_owed[cp_vector[3*lane +: 3]] <= 1'b0;
          cov_running[cp_vector[3*lane +: 3]] <= 1'b1;
        end
        if (cp_done[lane]) begin
          cov_running[cp_vector[3*lane +: 3]] <= 1'b0;
        end
      end
      if (tu_done) begin
        update_owed[tu_vector] <= 1'b0;
        beats_owed[tu_vector] <= 1'b1;
      end
      if (drop_fetch) begin
        beats_owed <= active;
      end
      if (to_done) begin
        beats_owed[to_vector] <= 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    gain_after_cov : assert property (@(posedge clk) disable iff (!rst_n)
      gp_start[lane] |-> !cov_running[gp_vector[3*lane +: 3]] && !cov_owed[gp_vector[3*lane +: 3]]);
    gain_after_taps : assert property (@(posedge clk) disable iff (!rst_n)
      gp_start[lane] |-> !update_owed[gp_vector[3*lane +: 3]]);
    gain_idle : assert property (@(posedge clk) disable iff (!rst_n)
      gp_start[lane] |-> !gp_busy[lane]);
    cov_idle : assert property (@(posedge clk) disable iff (!rst_n)
      cp_start[lane] |-> !cp_busy[lane]);
  end

  taps_after_beats : assert property (@(posedge clk) disable iff (!rst_n)
    tu_start |-> !beats_owed[tu_vector]);
  one_unit_job : assert property (@(posedge clk) disable iff (!rst_n)
    !(rc_start && tu_start));
`endif

endmodule
