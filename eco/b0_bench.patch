diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 06:51:21.993300437 +0000
+++ b/model/gen_cases.py	2026-12-23 07:49:52.865227107 +0000
@@ -1,3 +1,4 @@
+import copy
 import os
 import sys
 
@@ -18,10 +19,11 @@
 
 
 class Job:
-    def __init__(self, flags, cfg, slot):
+    def __init__(self, flags, cfg, slot, claims=()):
         self.flags = flags
         self.cfg = cfg
         self.slot = slot
+        self.claims = set(claims)
 
 
 def reset_config():
@@ -356,6 +358,279 @@
     return best[1]
 
 
+# covariance floor of B0
+
+FLOOR_EN = 1 << 20
+MID_SLOT_UPDATE = 22
+
+
+def floored(cfg, k, enable=1):
+    cfg = copy.deepcopy(cfg)
+    cfg.kalman_cfg = cfg.kalman_cfg & 0xFFF | enable << 20 | k << 16
+    return cfg
+
+
+def unfloored(cfg):
+    cfg = copy.deepcopy(cfg)
+    cfg.kalman_cfg &= ~FLOOR_EN
+    return cfg
+
+
+def quiet_air(seed, q):
+    air = channel.Air(seed, shifts=(10, 10, 10))
+    cfg = air.registers()
+    cfg.q = list(q)
+    return air, cfg
+
+
+def extra_regs():
+    # small process noise keeps the diagonals near 2^-6, so that every change of the floor shows
+    air, cfg = quiet_air(210, (2, 4, 8))
+    cfg.p0 = 0x200
+    jobs = [Job(INIT, floored(cfg, 5), None, {"binds", "latched"}),
+            Job(0, floored(cfg, 4), None, {"binds", "latched"}),
+            Job(0, floored(cfg, 4, enable=0), None, {"latched"})]
+    for job in jobs:
+        job.slot = air.slot(job.cfg)
+    return jobs
+
+
+def extra_saturate():
+    # cell 2 now has one code, so that its diagonal, saturated at 0xffff above the floor of 1.0, shows in
+    # the taps. The init of the second job writes p0 = 0.5 as it is.
+    air = channel.Air(211, shifts=(11, 11, 0))
+    cfg = air.registers(code_en=(0xFFFF, 0xFFFF, 0x0001))
+    cfg.q[2] = 0x4000
+    cfg = floored(cfg, 0)
+    cfg.p0 = 0x4000
+    return [Job(0, cfg, air.slot(cfg), {"binds", "latched", "saturated"}),
+            Job(INIT, cfg, air.slot(cfg), {"binds", "init_unfloored", "saturated"})]
+
+
+def extra_corners():
+    # the corner of corners job 0 with all 16 codes, whose diagonal sums often fall below 0, now with floors
+    # of 1 and 8
+    air = channel.Air(212, powers_db=(0.0, -3.0, -60.0))
+    small = air.registers(cell_en=0b001)
+    small.noise_var = 0
+    small.p0 = 1
+    small.kalman_cfg = 0
+    small.q = [1, 1, 1]
+    first = floored(small, 15)
+    second = floored(small, 12)
+    return [Job(INIT, first, air.slot(first), {"binds", "clamped"}),
+            Job(INIT, second, air.slot(second), {"binds", "clamped", "latched"})]
+
+
+def extra_overrun():
+    # the floor at 2^-6 is above the diagonals that the dropped slot leaves alone
+    air, cfg = quiet_air(213, (1, 1, 2))
+    cfg.p0 = 0x100
+    jobs = [Job(INIT, floored(cfg, 7), None, {"binds", "latched"}),
+            Job(DROPPED, floored(cfg, 6), None, {"drop_unfloored", "latched"}),
+            Job(0, floored(cfg, 6), None, {"binds"})]
+    for job in jobs:
+        job.slot = air.slot(job.cfg)
+    return jobs
+
+
+def extra_backpressure():
+    air = channel.Air(214, shifts=(10, 11, 12))
+    cfg = floored(air.registers(), 1)
+    return [Job(0, cfg, air.slot(cfg), {"binds", "latched"})]
+
+
+FADED_CELL = 1
+FADED_K = 2
+
+
+def extra_cells():
+    # a neighbor at -10 dB with fast fading (AR shift 5) fades by 30 dB for two slots, and software sets
+    # its process noise from the faded power. In the slot of its return q is still the faded one.
+    air = channel.Air(215, powers_db=(0.0, -10.0, -6.0), shifts=(11, 5, 11))
+    normal = floored(air.registers(), FADED_K)
+    jobs = [Job(INIT, normal, air.slot(normal))]
+
+    profile = list(air.profile[FADED_CELL])
+    vectors = (model.vector(FADED_CELL, 0), model.vector(FADED_CELL, 1))
+    air.profile[FADED_CELL] = [p * 1e-3 for p in profile]
+    for v in vectors:
+        air.taps[v] = [h * 10 ** -1.5 for h in air.taps[v]]
+    faded = copy.deepcopy(normal)
+    faded.q[FADED_CELL] = 0
+    jobs += [Job(0, faded, air.slot(faded), {"faded"}) for n in range(2)]
+
+    air.profile[FADED_CELL] = profile
+    for v in vectors:
+        air.taps[v] = [channel.complex_gauss(air.rng, p) for p in profile]
+    jobs.append(Job(0, faded, air.slot(faded), {"returned"}))
+    jobs.append(Job(0, normal, air.slot(normal)))
+    return jobs
+
+
+EXTRAS = {
+    "regs": extra_regs,
+    "saturate": extra_saturate,
+    "corners": extra_corners,
+    "overrun": extra_overrun,
+    "backpressure": extra_backpressure,
+    "cells": extra_cells,
+}
+
+
+# each floor job is checked against the model for what it claims to test
+
+def snapshot(cov):
+    return [(list(pr), list(pi)) for pr, pi in cov]
+
+
+def diagonal_max(cov, v):
+    return max(cov[v][0][17 * i] for i in range(model.TAPS))
+
+
+def replay_slot(cov, job, cfg=None, later=None, switch=model.SYMBOLS):
+    tracker = model.Tracker()
+    tracker.cov = snapshot(cov)
+    cfg = cfg or job.cfg
+    if job.flags & DROPPED:
+        return tracker.run_slot(cfg, job.slot.samples, job.slot.midamble, job.slot.decisions, dropped=True), tracker.cov
+    taps = [(list(hr), list(hi)) for hr, hi in job.slot.midamble]
+    out = []
+    for m in range(model.SYMBOLS):
+        tracker.update(cfg if m < switch else later, taps, job.slot.samples[model.measurement_chip(m)], job.slot.decisions[m])
+        out.append([(v, taps[v]) for v in cfg.active_vectors()])
+    return out, tracker.cov
+
+
+def clamp_unfloored(z, floor, written):
+    return 0 if z < 0 else written
+
+
+def floor_on_low_bits(z, floor, written):
+    return floor if z > 65535 and z & 0xFFFF < floor else written
+
+
+class Fault:
+    # rewrites the diagonal entries of every covariance pass as a faulty floor would. It stands in for the
+    # model's usat16 to learn each diagonal sum, since only the diagonal write-back calls usat16, in the
+    # order of the entries.
+    def __init__(self, rule):
+        self.rule = rule
+        self.changed = 0
+
+    def __enter__(self):
+        self.plain_usat16 = model.usat16
+        self.plain_pass = model.covariance_pass
+        sums = []
+
+        def usat16(z):
+            sums.append(z)
+            return self.plain_usat16(z)
+
+        def covariance_pass(*args):
+            sums.clear()
+            nr, ni = self.plain_pass(*args)
+            for i, z in enumerate(sums):
+                value = self.rule(z, args[8], nr[17 * i])
+                if value != nr[17 * i]:
+                    nr[17 * i] = value
+                    self.changed += 1
+            return nr, ni
+
+        model.usat16 = usat16
+        model.covariance_pass = covariance_pass
+        return self
+
+    def __exit__(self, *args):
+        model.usat16 = self.plain_usat16
+        model.covariance_pass = self.plain_pass
+
+
+def trace(jobs):
+    tracker = model.Tracker()
+    before = []
+    outs = []
+    for job in jobs:
+        if job.flags & INIT:
+            tracker.init(job.cfg.p0)
+        before.append(snapshot(tracker.cov))
+        outs.append(tracker.run_slot(job.cfg, job.slot.samples, job.slot.midamble, job.slot.decisions,
+                                     dropped=bool(job.flags & DROPPED)))
+    before.append(snapshot(tracker.cov))
+    return before, outs
+
+
+def neighbor_error(out, truth):
+    error = power = 0.0
+    for m, vectors in enumerate(out):
+        e, p = channel.tap_error([(v, t) for v, t in vectors if v >> 1 == FADED_CELL], truth[m])
+        error += e
+        power += p
+    return channel.error_db(error, power)
+
+
+def check_claims(name, jobs):
+    if not any(job.claims for job in jobs):
+        return []
+    before, outs = trace(jobs)
+    notes = []
+    for n, job in enumerate(jobs):
+        cov = before[n]
+        for claim in sorted(job.claims):
+            if claim == "binds":
+                ok = replay_slot(cov, job, unfloored(job.cfg))[0] != outs[n]
+            elif claim == "latched":
+                ok = replay_slot(before[n - 1], jobs[n - 1], later=job.cfg, switch=MID_SLOT_UPDATE + 1)[0] != outs[n - 1]
+            elif claim == "init_unfloored":
+                floor = job.cfg.floor()
+                raised = [([max(z, floor) if i % 17 == 0 else z for i, z in enumerate(pr)], pi) for pr, pi in cov]
+                ok = job.cfg.p0 < floor and replay_slot(raised, job)[0] != outs[n]
+            elif claim == "drop_unfloored":
+                floor = job.cfg.floor()
+                raised = [([max(z, floor) if i % 17 == 0 else z for i, z in enumerate(pr)], pi) for pr, pi in before[n + 1]]
+                ok = replay_slot(raised, jobs[n + 1])[0] != outs[n + 1]
+            elif claim in ("clamped", "saturated"):
+                with Fault(clamp_unfloored if claim == "clamped" else floor_on_low_bits) as fault:
+                    ok = replay_slot(cov, job)[0] != outs[n]
+                notes.append("job %d %s: %d diagonal entries written otherwise by the fault" % (n, claim, fault.changed))
+            elif claim == "faded":
+                ok = True
+            elif claim == "returned":
+                # the same sequence without the floor
+                plain = [Job(j.flags, unfloored(j.cfg), j.slot) for j in jobs]
+                plain_before, plain_outs = trace(plain)
+                floor = job.cfg.floor()
+                faded = [m for m, j in enumerate(jobs) if "faded" in j.claims]
+                low = max(diagonal_max(plain_before[n], model.vector(FADED_CELL, a)) for a in range(model.ANTENNAS))
+                with_floor = neighbor_error(outs[n], job.slot.truth)
+                without = neighbor_error(plain_outs[n], job.slot.truth)
+                ok = faded and faded[-1] == n - 1 and low < floor and plain_outs[n] != outs[n] and with_floor < without
+                notes.append("job %d neighbor diagonal %d without the floor of %d, tap error %.1f dB with the floor and %.1f dB without"
+                             % (n, low, floor, with_floor, without))
+            else:
+                ok = False
+            if not ok:
+                raise AssertionError("%s job %d does not show what it claims: %s" % (name, n, claim))
+    return notes
+
+
+def prefix_check(a0_dir):
+    # the A0 jobs of every B0 case are A0's case, word for word but for the job count
+    for name, make in CASES:
+        a0_jobs, a0_words = read_case(os.path.join(a0_dir, name))
+        jobs, words = read_case(os.path.join(CASES_DIR, name))
+        count = len(a0_jobs)
+        for file, digits, per_job in FILES:
+            a0 = a0_words[file]
+            b0 = words[file][:count * per_job]
+            if file == "cfg.hex":
+                a0 = [w for i, w in enumerate(a0) if i % CFG_WORDS != 12]
+                b0 = [w for i, w in enumerate(b0) if i % CFG_WORDS != 12]
+            if a0 != b0:
+                raise AssertionError("%s: %s of the A0 jobs differs from A0's case" % (name, file))
+        print("%-12s the first %d of %d jobs equal A0's case" % (name, count, len(jobs)))
+
+
 CASES = (
     ("workload", lambda: case_workload(101, 3)),
     ("latency", lambda: case_workload(102, 1)),
@@ -373,22 +648,36 @@
 )
 
 
+def b0_jobs(name, make):
+    jobs = make()
+    if name in EXTRAS:
+        jobs += EXTRAS[name]()
+    return jobs
+
+
 def summary(name, jobs, words):
     flags = " ".join(str(job.flags) for job in jobs)
     beats = " ".join(str(job.cfg.tap_beats()) for job in jobs)
+    floors = " ".join(str(job.cfg.floor_k()) if job.cfg.floor_en() else "-" for job in jobs)
     clipped = sum(job.slot.clipped for job in jobs)
     peak = max(abs(signed(w >> (16 * i), 16)) for w in words["taps.hex"] for i in range(4))
     diagonal = max(w & 0xFFFF for n, w in enumerate(words["cov.hex"]) if n % 256 % 17 == 0)
-    return ("%-12s jobs %d  flags %s  beats %s  clipped samples %d  peak tap %d  peak diagonal %d"
-            % (name, len(jobs), flags, beats, clipped, peak, diagonal))
+    return ("%-12s jobs %d  flags %s  floor k %s  beats %s  clipped samples %d  peak tap %d  peak diagonal %d"
+            % (name, len(jobs), flags, floors, beats, clipped, peak, diagonal))
 
 
 def main():
+    if sys.argv[1:2] == ["--prefix-of"]:
+        prefix_check(sys.argv[2])
+        return
     for name, make in CASES:
-        jobs = make()
+        jobs = b0_jobs(name, make)
+        notes = check_claims(name, jobs)
         words = run_jobs(jobs)
         write_case(os.path.join(CASES_DIR, name), words)
         print(summary(name, jobs, words))
+        for note in notes:
+            print("%-12s %s" % ("", note))
 
 
 if __name__ == "__main__":
diff -ruN a/tb/chest_tb.sv b/tb/chest_tb.sv
--- a/tb/chest_tb.sv	2026-12-23 06:51:21.987140298 +0000
+++ b/tb/chest_tb.sv	2026-12-23 07:38:14.934556883 +0000
@@ -2,7 +2,7 @@
   timeunit 1ns;
   timeprecision 1ps;
 
-  localparam int MAX_JOBS = 8;
+  localparam int MAX_JOBS = 16;
   localparam int MAX_SLOTS = 64;
   localparam int CFG_WORDS = 16;
   localparam int CHIPS = 864;
@@ -13,6 +13,7 @@
   localparam int LATENCY_GAP = 1000;
   localparam int RECORD_MARGIN = 40;
   localparam int LONG_STALL = 1500;
+  localparam int MID_SLOT_UPDATE = 22;
   localparam real RESET_NS = 200.0;
   localparam real LONG_RESET_NS = 9000.0;
   localparam real DRIVE_DELAY = 1.0;
@@ -24,12 +25,14 @@
   localparam logic [11:0] CELL_EN_ADDR = 12'h010;
   localparam logic [11:0] NOISE_ADDR = 12'h014;
   localparam logic [11:0] P0_ADDR = 12'h018;
+  localparam logic [11:0] KALMAN_ADDR = 12'h01c;
   localparam logic [11:0] SLOT_COUNT_ADDR = 12'h038;
   localparam logic [11:0] DROP_COUNT_ADDR = 12'h03c;
   localparam logic [11:0] SAMPLE_DROP_ADDR = 12'h040;
   localparam logic [31:0] ID_VALUE = 32'h43484553;
   localparam logic [31:0] P0_RESET = 32'h4000;
   localparam logic [31:0] DECOY_P0 = 32'h0123;
+  localparam logic [31:0] FLOOR_FIELDS = 32'h001f_0000;
 
   localparam int OKAY = 0;
   localparam int ERROR = 1;
@@ -148,6 +151,7 @@
   bit latency_mode = 0;
   bit reset_run = 0;
   bit clocks_on = 0;
+  bit floor_run = 0;
 
   // random numbers
 
@@ -225,7 +229,7 @@
   function automatic logic [31:0] cfg_mask(int word);
     case (word)
       1: return 32'h7;
-      4: return 32'hfff;
+      4: return 32'h001f_0fff;
       5, 6, 7: return 32'hffff_ffff;
       default: return 32'hffff;
     endcase
@@ -290,6 +294,17 @@
     end
     foreach (words[i])
       cfg_mem[i] = words[i][31:0];
+
+    // a stale A0 case would pass these runs without a slot that has the floor
+    if (floor_run) begin
+      bit floored = 1'b0;
+      for (int j = 0; j < jobs; j++)
+        floored |= job_cfg(j, 4)[20];
+      if (!floored) begin
+        check(FLOW, 0, $sformatf("no job of case %s sets FLOOR_EN", test_name));
+        return;
+      end
+    end
     for (int j = 0; j < jobs; j++) begin
       cells = int'(job_cfg(j, 1)[0]) + int'(job_cfg(j, 1)[1]) + int'(job_cfg(j, 1)[2]);
       if (job_cfg(j, 12) != jobs || job_beats(j) != cells * 2 * 8 * SYMBOLS) begin
@@ -951,6 +966,16 @@
     end
   endtask
 
+  // a new floor is written in the middle of the previous slot, whose remaining updates must keep the old one
+  function automatic bit floor_write_waits(int s);
+    int previous;
+    if (s == 0) return 1'b0;
+    previous = slot_job[s - 1];
+    if (((job_cfg(slot_job[s], 4) ^ job_cfg(previous, 4)) & FLOOR_FIELDS) == 0 || job_beats(previous) == 0)
+      return 1'b0;
+    return beats_seen[s - 1] < MID_SLOT_UPDATE * job_update_beats(previous);
+  endfunction
+
   task automatic cfg_driver();
     int s = 0;
     int seen = 0;
@@ -961,7 +986,7 @@
         while (!stale(seen))
           hclk_tick();
       end else begin
-        while (!stale(seen) && !(s == epoch_first_slot || mid_started[s - 1]))
+        while (!stale(seen) && !(s == epoch_first_slot || mid_started[s - 1] && !floor_write_waits(s)))
           hclk_tick();
         if (!stale(seen))
           write_config(s, seen);
@@ -1516,6 +1541,18 @@
       expect_write(REGS, cfg_addr(i), cfg_reset(i), "restore");
     end
 
+    // floor fields of KALMAN_CFG apart from the reserved bits
+    for (int k = 0; k < 16; k++) begin
+      value = {11'd0, k[0], k[3:0], 16'h0888};
+      expect_write(REGS, KALMAN_ADDR, value, "write of FLOOR_K and FLOOR_EN");
+      expect_read(REGS, KALMAN_ADDR, value, "FLOOR_K and FLOOR_EN read back");
+    end
+    expect_write(REGS, KALMAN_ADDR, FLOOR_FIELDS, "write of the floor fields alone");
+    expect_read(REGS, KALMAN_ADDR, FLOOR_FIELDS, "floor fields alone");
+    expect_write(REGS, KALMAN_ADDR, ~(FLOOR_FIELDS | 32'hfff), "write of the reserved bits alone");
+    expect_read(REGS, KALMAN_ADDR, 32'h0, "reserved bits of KALMAN_CFG");
+    expect_write(REGS, KALMAN_ADDR, 32'h888, "restore");
+
     // haddr[1:0] ignored
     expect_write(REGS, CELL_EN_ADDR | 12'h3, 32'h5, "write with haddr[1:0] = 3");
     expect_read(REGS, CELL_EN_ADDR | 12'h2, 32'h5, "read with haddr[1:0] = 2");
@@ -1768,6 +1805,7 @@
     latency_mode = test_name == "latency";
     reset_run = test_name inside {"reset_core", "reset_fe", "reset_ahb", "reset_all"};
     fifo_base = test_name == "corners" ? 2 : 0;
+    floor_run = test_name inside {"backpressure", "overrun", "cells", "regs", "saturate", "corners"};
 
     load_case(ok);
     if (!ok) begin
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-23 06:51:21.989789804 +0000
+++ b/tb/run_bench.sh	2026-12-23 06:57:43.987322327 +0000
@@ -1,10 +1,10 @@
 #!/bin/bash
-# usage: [RTL_DIR=dir] [PERIOD_NS=ns] [BUILD_FLAGS=...] [RUN_FLAGS=...] tb/run_bench.sh [run ...]
+# usage: [RTL_DIR=dir] [BENCH_BUILD=dir] [PERIOD_NS=ns] [BUILD_FLAGS=...] [RUN_FLAGS=...] tb/run_bench.sh [run ...]
 # a run is its plusargs joined by commas, e.g. test=backpressure,seed=2
 set -euo pipefail
 
 root=$(cd "$(dirname "$0")/.." && pwd)
-build=$root/build/bench/verilator
+build=${BENCH_BUILD:-$root/build/bench/verilator}
 kit=$PDK_ROOT/ihp-sg13g2/libs.ref
 period=${PERIOD_NS:-7.142}
 runs=("$@")
diff -ruN a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-23 06:51:21.996957684 +0000
+++ b/tests/cases/README.rst	2026-12-23 07:51:30.052535450 +0000
@@ -68,7 +68,8 @@
    * - 3
      - ``P0``
    * - 4
-     - ``KALMAN_CFG``
+     - ``KALMAN_CFG``, with ``FLOOR_K`` in bits 19 to 16 and ``FLOOR_EN``
+       in bit 20
    * - 5 to 7
      - ``CELL0_CODE`` to ``CELL2_CODE``
    * - 8 to 10
@@ -122,38 +123,45 @@
      - 1 5
      - job 1 runs on reset values
    * - ``backpressure``
-     - 3
-     - 1 0 0
-     - normal jobs with random stalls on every port
-   * - ``overrun``
      - 4
-     - 1 0 2 0
-     - job 2 is dropped for lack of a sample buffer
+     - 1 0 0 0
+     - normal jobs with random stalls on every port; job 3 has the floor
+       at k = 1
+   * - ``overrun``
+     - 7
+     - 1 0 2 0 1 2 0
+     - jobs 2 and 5 are dropped for lack of a sample buffer; jobs 4 to 6
+       have the floor, below
    * - ``cells``
-     - 3
-     - 1 0 0
+     - 8
+     - 1 0 0 1 0 0 0 0
      - ``CELL_EN`` 0b101, 0b010 and 0b111 with partial code masks; cell 1
-       has no enabled code in job 2
+       has no enabled code in job 2; jobs 3 to 7 are the faded neighbor,
+       below
    * - ``regs``
-     - 2
-     - 1 1
+     - 5
+     - 1 1 1 0 0
      - job 1 has new ``NOISE_VAR``, ``KALMAN_CFG`` and ``CELLn_Q`` and a
-       fresh initialization with the same ``P0``
+       fresh initialization with the same ``P0``; jobs 2 to 4 change the
+       floor, below
    * - ``saturate``
-     - 2
-     - 1 0
+     - 4
+     - 1 0 0 1
      - cell 2 has no enabled code, AR shift 0 and ``CELL2_Q`` 0x4000, so its
-       diagonal reaches 0xffff within three updates and stays there
+       diagonal reaches 0xffff within three updates and stays there; jobs 2
+       and 3 add the floor at k = 0, with one code of cell 2 enabled
    * - ``corners``
-     - 6
-     - 1 1 0 1 0 0
+     - 8
+     - 1 1 0 1 0 0 1 1
      - arithmetic limits: a variance below 32 with ``NOISE_VAR`` 0 and
        ``P0`` 1, then an overdriven input against wrong decisions with
        full-scale ``P0``, ``NOISE_VAR`` and ``CELL0_Q``, then ``NOISE_VAR``
        0 on the covariance this leaves; then three slots of cell 0 alone
        with AR shift 0, ``NOISE_VAR`` 0 and ``P0`` and ``CELL0_Q`` 0xffff,
        whose decisions are orthogonal to one spread symbol until the last
-       word, the one that drives most parts of g past 16 bits
+       word, the one that drives most parts of g past 16 bits; then
+       the first corner again with all 16 codes and the floor at k = 15
+       and at k = 12
    * - ``one_cell``
      - 2
      - 1 0
@@ -162,6 +170,99 @@
        of their own (below); conj(g_j) rm shifted by 10 + es leaves 16
        bits in most updates of both slots
 
+The first jobs of every case are those of the A0 stepping, word for word
+but for the job count in ``cfg`` word 12, with ``FLOOR_EN`` low. B0 jobs
+follow them. ``python3 model/gen_cases.py --prefix-of DIR`` compares the
+A0 jobs of every case with the cases in DIR and fails on the first
+difference.
+
+Covariance floor
+================
+
+The B0 jobs set ``FLOOR_EN`` with the k of the table, so that a diagonal
+entry written by a covariance pass is at least ``0x8000 >> k``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 16 10 16 58
+
+   * - Case
+     - Jobs
+     - k
+     - Purpose
+   * - ``regs``
+     - 2 to 4
+     - 5, 4, 4 with ``FLOOR_EN`` low
+     - process noise of 2 to 8 keeps the diagonals near 2^-6, so each
+       change of the floor shows in the taps; job 2 starts with an
+       initialization to ``P0`` 0x200
+   * - ``saturate``
+     - 2, 3
+     - 0
+     - the floor of 1.0 raises every diagonal but the saturated ones of
+       cell 2, whose one code makes its covariance show in the taps; job 3
+       initializes to ``P0`` 0x4000, below the floor
+   * - ``corners``
+     - 6, 7
+     - 15, 12
+     - the diagonals of cell 0 clamp at 0 without the floor
+   * - ``overrun``
+     - 4 to 6
+     - 7, 6, 6
+     - job 5 is dropped with a floor above the diagonals that it leaves
+   * - ``backpressure``
+     - 3
+     - 1
+     - the floor under random stalls
+   * - ``cells``
+     - 3 to 7
+     - 2
+     - the faded neighbor
+
+The faded neighbor is cell 1 at -10 dB with AR shift 5, beside cells 0
+and 2 at 0 and -6 dB with AR shift 11. Job 3 initializes the covariance.
+In jobs 4 and 5 the cell's channel is 30 dB weaker and ``CELL1_Q`` is 0,
+as software would set it from the faded power. In job 6 the channel
+returns at full power with a new fading state, while ``CELL1_Q`` is still
+0, and job 7 has the normal ``CELL1_Q`` again.
+
+Each B0 job makes claims that the generator checks against the model
+before it writes the case, and it stops when one does not hold:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Claim
+     - Holds when
+   * - binds
+     - the job's taps differ from those of the same job with ``FLOOR_EN``
+       low, from the same covariance
+   * - latched
+     - the previous job's taps would differ with this job's ``KALMAN_CFG``
+       from its update 23 on; the bench writes a change of the floor
+       fields after 22 updates of the previous slot
+   * - clamped
+     - the taps would differ if the diagonal sums below 0 were written as
+       0, not as the floor
+   * - saturated
+     - the taps would differ if the diagonal sums above 65535 were floored
+       by their low 16 bits
+   * - init_unfloored
+     - ``P0`` is below the floor, and taps from an initialization raised
+       to the floor would differ
+   * - drop_unfloored
+     - a covariance raised to the floor during the dropped job would change
+       the next job's taps
+   * - faded
+     - nothing by itself; it marks the jobs of the fade for the claim
+       returned
+   * - returned
+     - without the floor, every diagonal of the neighbor's two vectors is
+       below the floor after the fade; the taps of the return job differ
+       with and without the floor; and their error against the channel is
+       lower with it
+
 Signal
 ======
 
