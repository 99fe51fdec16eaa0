diff -ruN a/model/chest_model.py b/model/chest_model.py
--- a/model/chest_model.py	2026-12-23 07:35:31.163476753 +0000
+++ b/model/chest_model.py	2026-12-23 07:35:31.172629002 +0000
@@ -10,6 +10,7 @@
 RESET_NOISE_VAR = 0x0400
 RESET_P0 = 0x4000
 RESET_KALMAN_CFG = 0x888
+KALMAN_CFG_BITS = 0x1F0FFF
 RESET_CODE = 0x0000FFFF
 RESET_Q = 0x0010
 
@@ -48,7 +49,7 @@
         self.cell_en = cell_en & 0x7
         self.noise_var = noise_var & 0xFFFF
         self.p0 = p0 & 0xFFFF
-        self.kalman_cfg = kalman_cfg & 0xFFF
+        self.kalman_cfg = kalman_cfg & KALMAN_CFG_BITS
         self.code = [w & 0xFFFFFFFF for w in (code or [RESET_CODE] * CELLS)]
         self.q = [w & 0xFFFF for w in (q or [RESET_Q] * CELLS)]
 
@@ -64,6 +65,16 @@
     def ar_shift(self, c):
         return self.kalman_cfg >> (4 * c) & 0xF
 
+    def floor_k(self):
+        return self.kalman_cfg >> 16 & 0xF
+
+    def floor_en(self):
+        return self.kalman_cfg >> 20 & 1
+
+    # 0 stands for no floor, because every floored diagonal is at least 1
+    def floor(self):
+        return 0x8000 >> self.floor_k() if self.floor_en() else 0
+
     def code_en(self, c):
         return self.code[c] & 0xFFFF
 
@@ -170,7 +181,7 @@
     return nr, ni
 
 
-def covariance_pass(pr, pi, gr, gi, wr, wi, sc, q):
+def covariance_pass(pr, pi, gr, gi, wr, wi, sc, q, floor=0):
     nr = [0] * 256
     ni = [0] * 256
     for i in range(TAPS):
@@ -183,7 +194,7 @@
             dr = decay(decay(dr, sc), sc)
             di = decay(decay(di, sc), sc)
             if i == j:
-                nr[row + j] = usat16(dr + q)
+                nr[row + j] = max(usat16(dr + q), floor)
                 ni[row + j] = 0
             else:
                 nr[row + j] = sat16(dr)
@@ -250,7 +261,7 @@
                 w = [scale(gr[j], -gi[j], rm, es) for j in range(TAPS)]
                 self.cov[v] = covariance_pass(self.cov[v][0], self.cov[v][1], gr, gi,
                                               [z[0] for z in w], [z[1] for z in w],
-                                              sc, cfg.q[c])
+                                              sc, cfg.q[c], cfg.floor())
 
     def run_slot(self, cfg, samples, midamble, decisions, dropped=False):
         taps = [(list(hr), list(hi)) for hr, hi in midamble]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 07:35:31.163794438 +0000
+++ b/model/test_model.py	2026-12-23 07:35:31.173016295 +0000
@@ -127,6 +127,101 @@
     assert nr[0] == 107 and nr[1] == 100 and ni[1] == -100
 
 
+FLOOR_KS = (0, 1, 7, 14, 15)
+
+
+def floor_config(k, enable=1, shifts=0x888):
+    return model.Config(kalman_cfg=enable << 20 | k << 16 | shifts)
+
+
+def test_floor_field():
+    for k in FLOOR_KS:
+        assert floor_config(k).floor() == 0x8000 >> k
+        assert floor_config(k, enable=0).floor() == 0
+        assert floor_config(k).ar_shift(2) == 8
+    assert model.Config(kalman_cfg=0xFFFFFFFF).kalman_cfg == 0x1F0FFF
+    assert model.Config().floor() == 0
+
+
+def test_covariance_floor():
+    pi = [3] * 256
+    for k in FLOOR_KS:
+        floor = 0x8000 >> k
+        for p, expected in ((floor - 1, floor), (floor, floor), (floor + 1, floor + 1)):
+            pr = [-5] * 256
+            for i in range(16):
+                pr[17 * i] = p
+            nr, ni = covariance_pass(pr, pi, ZERO, ZERO, ZERO, ZERO, 0, 0, floor)
+            assert diagonal(nr) == [expected] * 16
+            assert nr[1] == -5 and ni[1] == 3 and ni[0] == 0
+
+        # the process noise is added before the floor
+        assert diagonal(covariance_pass(*identity(floor - 3), ZERO, ZERO, ZERO, ZERO, 0, 2, floor)[0]) == [floor] * 16
+        assert diagonal(covariance_pass(*identity(floor - 3), ZERO, ZERO, ZERO, ZERO, 0, 5, floor)[0]) == [floor + 2] * 16
+
+
+def test_covariance_floor_after_clamp():
+    g = [32767] * 16
+    for k in FLOOR_KS:
+        floor = 0x8000 >> k
+        nr, ni = covariance_pass(*identity(10), g, ZERO, g, ZERO, 0, 5, floor)
+        assert diagonal(nr) == [floor] * 16 and ni[0] == 0
+        assert nr[1] == -32766
+    nr, ni = covariance_pass(*identity(0xFFFF), ZERO, ZERO, ZERO, ZERO, 0, 100, 0x8000)
+    assert diagonal(nr) == [0xFFFF] * 16
+
+
+def collapse_run(cfg, updates):
+    air = channel.Air(5, shifts=(0, 0, 0))
+    cfg.q = [0, 0, 0]
+    tracker = model.Tracker(cfg.p0)
+    slot = air.slot(cfg)
+    seen = []
+    for m in range(updates):
+        taps = [(list(hr), list(hi)) for hr, hi in slot.midamble]
+        tracker.update(cfg, taps, slot.samples[model.measurement_chip(m)], slot.decisions[m])
+        seen.append([(list(pr), list(pi)) for pr, pi in tracker.cov])
+    return seen
+
+
+def collapse_config(kalman_cfg):
+    cfg = channel.Air(5, shifts=(0, 0, 0)).registers()
+    cfg.kalman_cfg = kalman_cfg
+    return cfg
+
+
+def test_floor_enable_low():
+    plain = collapse_run(collapse_config(0x000), 4)
+    assert collapse_run(collapse_config(0x0F0000), 4) == plain
+    assert collapse_run(collapse_config(0x010000), 4) == plain
+    assert collapse_run(collapse_config(0x110000), 4) != plain
+
+
+def test_floor_holds_in_tracking():
+    floor = 0x2000
+    plain = collapse_run(collapse_config(0x000), model.SYMBOLS)
+    floored = collapse_run(collapse_config(0x120000), model.SYMBOLS)
+    lowest = min(min(diagonal(pr)) for pr, pi in plain[-1])
+    print("    lowest diagonal at slot end without the floor %d, floor %d" % (lowest, floor))
+    assert lowest < floor
+    for cov in floored:
+        assert all(min(diagonal(pr)) >= floor for pr, pi in cov)
+    assert any(floor in diagonal(pr) for pr, pi in floored[-1])
+    assert any(min(pr) < floor for pr, pi in floored[-1])
+
+
+def test_init_not_floored():
+    cfg = floor_config(0)
+    tracker = model.Tracker(5)
+    assert tracker.cov == [identity(5)] * 6
+    air = channel.Air(4)
+    slot = air.slot(cfg)
+    tracker.run_slot(cfg, slot.samples, slot.midamble, slot.decisions, dropped=True)
+    assert tracker.cov == [identity(5)] * 6
+    tracker.init(7)
+    assert tracker.cov == [identity(7)] * 6
+
+
 # tracking
 
 def tracking_errors(shared_variance, slots=5, seed=7):
diff -ruN a/rtl/chest.sv b/rtl/chest.sv
--- a/rtl/chest.sv	2026-12-23 07:35:31.164220071 +0000
+++ b/rtl/chest.sv	2026-12-23 07:35:31.173619683 +0000
@@ -73,6 +73,8 @@
   logic [15:0] cfg_noise_var;
   logic [15:0] cfg_p0;
   logic [11:0] cfg_ar_shift;
+  logic [3:0]  cfg_floor_k;
+  logic        cfg_floor_en;
   logic [47:0] cfg_code_en;
   logic [47:0] cfg_scramble;
   logic [47:0] cfg_q;
@@ -167,6 +169,8 @@
     .cfg_noise_var  (cfg_noise_var),
     .cfg_p0         (cfg_p0),
     .cfg_ar_shift   (cfg_ar_shift),
+    .cfg_floor_k    (cfg_floor_k),
+    .cfg_floor_en   (cfg_floor_en),
     .cfg_code_en    (cfg_code_en),
     .cfg_scramble   (cfg_scramble),
     .cfg_q          (cfg_q),
@@ -208,6 +212,8 @@
     .cfg_noise_var  (cfg_noise_var),
     .cfg_p0         (cfg_p0),
     .cfg_ar_shift   (cfg_ar_shift),
+    .cfg_floor_k    (cfg_floor_k),
+    .cfg_floor_en   (cfg_floor_en),
     .cfg_code_en    (cfg_code_en),
     .cfg_scramble   (cfg_scramble),
     .cfg_q          (cfg_q),
diff -ruN a/rtl/chest_core.sv b/rtl/chest_core.sv
--- a/rtl/chest_core.sv	2026-12-23 07:35:31.164670036 +0000
+++ b/rtl/chest_core.sv	2026-12-23 07:35:39.237379810 +0000
@@ -29,6 +29,8 @@
   input  logic [15:0] cfg_noise_var,
   input  logic [15:0] cfg_p0,
   input  logic [11:0] cfg_ar_shift,
+  input  logic [3:0]  cfg_floor_k,
+  input  logic        cfg_floor_en,
   input  logic [47:0] cfg_code_en,
   input  logic [47:0] cfg_scramble,
   input  logic [47:0] cfg_q,
@@ -47,6 +49,10 @@
   logic [2:0]   cell_en;
   logic [15:0]  noise_var;
   logic [11:0]  ar_shift;
+  logic [3:0]   floor_k;
+  logic         floor_en;
+  logic [15:0]  floor_mask;
+  logic [15:0]  floor_value;
   logic [47:0]  code_en;
   logic [47:0]  scramble;
   logic [47:0]  q;
@@ -183,12 +189,16 @@
     .cfg_cell_en    (cfg_cell_en),
     .cfg_noise_var  (cfg_noise_var),
     .cfg_ar_shift   (cfg_ar_shift),
+    .cfg_floor_k    (cfg_floor_k),
+    .cfg_floor_en   (cfg_floor_en),
     .cfg_code_en    (cfg_code_en),
     .cfg_scramble   (cfg_scramble),
     .cfg_q          (cfg_q),
     .cell_en        (cell_en),
     .noise_var      (noise_var),
     .ar_shift       (ar_shift),
+    .floor_k        (floor_k),
+    .floor_en       (floor_en),
     .code_en        (code_en),
     .scramble       (scramble),
     .q              (q),
@@ -440,6 +450,10 @@
     .tm_rdata    (tm_rdata)
   );
 
+  // floor of the slot as a mask of the bits from 15-k up and as the value 2^(15-k), decoded once for both lanes
+  assign floor_mask = 16'hffff << (4'd15 - floor_k);
+  assign floor_value = 16'h8000 >> floor_k;
+
   for (genvar l = 0; l < LANES; l++) begin : g_lane
     logic [2:0] gv;
     logic [2:0] cv;
@@ -474,6 +488,9 @@
       .cp_es       (cv[0] ? es1 : es0),
       .cp_shift    (shift_of(ar_shift, cv[2:1])),
       .cp_q        (q_of(q, cv[2:1])),
+      .cp_floor_en    (floor_en),
+      .cp_floor_mask  (floor_mask),
+      .cp_floor_value (floor_value),
       .cp_busy     (cp_busy[l]),
       .cp_done     (cp_done[l]),
       .cp_rd_ce    (cp_rd_ce[l]),
@@ -484,7 +501,7 @@
       .cp_wr_ce    (cp_wr_ce[l]),
       .cp_wr_addr  (cp_wr_addr[8*l +: 8]),
       .cp_wr_macro (cp_wr_macro[3*l +: 3]),
-      .cp_wr_data  (cp_wr_data[32*l +: 32]),
+      .cp_wr_word  (cp_wr_data[32*l +: 32]),
       .gb_rd_slot  (gb_rd_slot),
       .gb_rd_index (gb_rd_index),
       .gb_rd_data  (lane_gb_rd_data[l])
@@ -517,6 +534,12 @@
   end
 
   one_request_a_port : assert property (@(posedge clk) disable iff (!rst_n) !port_clash);
+
+  // the lanes take the floor fields without a capture of their own, so these hold through every pass
+  floor_steady_in_pass : assert property (@(posedge clk) disable iff (!rst_n) |cp_busy |-> $stable({floor_en, floor_k}));
+
+  // the constraints give the floor fields two cycles to the write data, which holds since no write follows a change
+  floor_steady_at_write : assert property (@(posedge clk) disable iff (!rst_n) |cp_wr_ce |-> $stable({floor_en, floor_k}));
 `endif
 
 endmodule
diff -ruN a/rtl/chest_lane.sv b/rtl/chest_lane.sv
--- a/rtl/chest_lane.sv	2026-12-23 19:48:05.059229288 +0000
+++ b/rtl/chest_lane.sv	2026-12-23 19:48:05.265993009 +0000
@@ -24,6 +24,9 @@
   input  logic [5:0]           cp_es,
   input  logic [3:0]           cp_shift,
   input  logic [15:0]          cp_q,
+  input  logic                 cp_floor_en,
+  input  logic [15:0]          cp_floor_mask,
+  input  logic [15:0]          cp_floor_value,
   output logic                 cp_busy,
   output logic                 cp_done,
   output logic                 cp_rd_ce,
@@ -34,7 +37,7 @@
   output logic                 cp_wr_ce,
   output logic [7:0]           cp_wr_addr,
   output logic [2:0]           cp_wr_macro,
-  output logic [31:0]          cp_wr_data,
+  output logic [31:0]          cp_wr_word,
   input  logic [1:0]           gb_rd_slot,
   input  logic [3:0]           gb_rd_index,
   output logic [31:0]          gb_rd_data
@@ -137,6 +140,9 @@
   logic signed [19:0]             c7_f_re;
   logic signed [19:0]             c7_f_im;
   logic [15:0]                    out_re;
+  logic [31:0]                    cp_wr_data;
+  logic                           cp_wr_diag;
+  logic                           wr_below_floor;
   logic [15:0]                    out_im;
 
   // clock gates
@@ -481,4 +487,19 @@
     cp_wr_data <= {out_im, out_re};
   end
 
+  // the diagonal flag takes the covariance gate's enable on the free clock, since the stepping adds no clock buffer
+  // and every leaf behind the covariance gate may be full
+  always_ff @(posedge clk) begin
+    if (cp_start | cp_busy) begin
+      cp_wr_diag <= c_diag[7];
+    end
+  end
+
+  // covariance floor of B0 on the written diagonal, behind the register, where the write has time to the macros;
+  // the diagonal's real part is unsigned, so it lies below 2^(15-k) when its bits from 15-k up are clear.
+  // the diagonal flag is carried beside the data rather than decoded from cp_wr_addr, to keep the compare off the
+  // path to the macros; both agree whenever cp_wr_ce is high
+  assign wr_below_floor = cp_floor_en && cp_wr_diag && (cp_wr_data[15:0] & cp_floor_mask) == 16'd0;
+  assign cp_wr_word = {cp_wr_data[31:16], wr_below_floor ? cp_floor_value : cp_wr_data[15:0]};
+
 endmodule
diff -ruN a/rtl/chest_regs.sv b/rtl/chest_regs.sv
--- a/rtl/chest_regs.sv	2026-12-23 07:35:31.165868657 +0000
+++ b/rtl/chest_regs.sv	2026-12-23 07:35:31.175090280 +0000
@@ -16,6 +16,8 @@
   output logic [15:0] cfg_noise_var,
   output logic [15:0] cfg_p0,
   output logic [11:0] cfg_ar_shift,
+  output logic [3:0]  cfg_floor_k,
+  output logic        cfg_floor_en,
   output logic [47:0] cfg_code_en,
   output logic [47:0] cfg_scramble,
   output logic [47:0] cfg_q,
@@ -73,6 +75,8 @@
   logic [15:0] noise_var;
   logic [15:0] p0;
   logic [11:0] ar_shift;
+  logic [3:0]  floor_k;
+  logic        floor_en;
   logic [31:0] cell_code [3];
   logic [15:0] cell_q [3];
   logic [15:0] slot_count;
@@ -193,6 +197,8 @@
       noise_var <= 16'h0400;
       p0        <= 16'h4000;
       ar_shift  <= 12'h888;
+      floor_k   <= 4'd0;
+      floor_en  <= 1'b0;
       for (int c = 0; c < 3; c++) begin
         cell_code[c] <= 32'h0000ffff;
         cell_q[c]    <= 16'h0010;
@@ -202,7 +208,11 @@
         ADDR_CELL_EN:    cell_en      <= cap_wdata[2:0];
         ADDR_NOISE_VAR:  noise_var    <= cap_wdata[15:0];
         ADDR_P0:         p0           <= cap_wdata[15:0];
-        ADDR_KALMAN_CFG: ar_shift     <= cap_wdata[11:0];
+        ADDR_KALMAN_CFG: begin
+          ar_shift <= cap_wdata[11:0];
+          floor_k  <= cap_wdata[19:16];
+          floor_en <= cap_wdata[20];
+        end
         ADDR_CELL0_CODE: cell_code[0] <= cap_wdata;
         ADDR_CELL1_CODE: cell_code[1] <= cap_wdata;
         ADDR_CELL2_CODE: cell_code[2] <= cap_wdata;
@@ -239,7 +249,7 @@
       ADDR_CELL_EN:     rdata = {29'd0, cell_en};
       ADDR_NOISE_VAR:   rdata = {16'd0, noise_var};
       ADDR_P0:          rdata = {16'd0, p0};
-      ADDR_KALMAN_CFG:  rdata = {20'd0, ar_shift};
+      ADDR_KALMAN_CFG:  rdata = {11'd0, floor_en, floor_k, 4'd0, ar_shift};
       ADDR_CELL0_CODE:  rdata = cell_code[0];
       ADDR_CELL1_CODE:  rdata = cell_code[1];
       ADDR_CELL2_CODE:  rdata = cell_code[2];
@@ -266,6 +276,8 @@
   assign cfg_noise_var = noise_var;
   assign cfg_p0        = p0;
   assign cfg_ar_shift  = ar_shift;
+  assign cfg_floor_k   = floor_k;
+  assign cfg_floor_en  = floor_en;
   assign init_req      = ctrl_init;
 
   for (genvar c = 0; c < 3; c++) begin : g_cell
diff -ruN a/rtl/chest_seq.sv b/rtl/chest_seq.sv
--- a/rtl/chest_seq.sv	2026-12-23 07:35:31.167282437 +0000
+++ b/rtl/chest_seq.sv	2026-12-23 07:35:31.176315498 +0000
@@ -8,12 +8,16 @@
   input  logic [2:0]         cfg_cell_en,
   input  logic [15:0]        cfg_noise_var,
   input  logic [11:0]        cfg_ar_shift,
+  input  logic [3:0]         cfg_floor_k,
+  input  logic               cfg_floor_en,
   input  logic [47:0]        cfg_code_en,
   input  logic [47:0]        cfg_scramble,
   input  logic [47:0]        cfg_q,
   output logic [2:0]         cell_en,
   output logic [15:0]        noise_var,
   output logic [11:0]        ar_shift,
+  output logic [3:0]         floor_k,
+  output logic               floor_en,
   output logic [47:0]        code_en,
   output logic [47:0]        scramble,
   output logic [47:0]        q,
@@ -348,6 +352,8 @@
       cell_en <= '0;
       noise_var <= '0;
       ar_shift <= '0;
+      floor_k <= '0;
+      floor_en <= 1'b0;
       code_en <= '0;
       scramble <= '0;
       q <= '0;
@@ -355,6 +361,8 @@
       cell_en <= cfg_cell_en;
       noise_var <= cfg_noise_var;
       ar_shift <= cfg_ar_shift;
+      floor_k <= cfg_floor_k;
+      floor_en <= cfg_floor_en;
       code_en <= cfg_code_en;
       scramble <= cfg_scramble;
       q <= cfg_q;
