{
 "top": "chest",
 "files": [
  "build/fast_b0/src/rtl/chest_sync.sv",
  "build/fast_b0/src/rtl/chest_reset_sync.sv",
  "build/fast_b0/src/rtl/chest_cg.sv",
  "build/fast_b0/src/rtl/chest_sram_sample.sv",
  "build/fast_b0/src/rtl/chest_sram_cov.sv",
  "build/fast_b0/src/rtl/chest_sram_tap.sv",
  "build/fast_b0/src/rtl/chest_sram_dec.sv",
  "build/fast_b0/src/rtl/chest_cmul.sv",
  "build/fast_b0/src/rtl/chest_satshift.sv",
  "build/fast_b0/src/rtl/chest_scale.sv",
  "build/fast_b0/src/rtl/chest_recip.sv",
  "build/fast_b0/src/rtl/chest_remod.sv",
  "build/fast_b0/src/rtl/chest_innov.sv",
  "build/fast_b0/src/rtl/chest_gain.sv",
  "build/fast_b0/src/rtl/chest_lane.sv",
  "build/fast_b0/src/rtl/chest_covmem.sv",
  "build/fast_b0/src/rtl/chest_tapmem.sv",
  "build/fast_b0/src/rtl/chest_decring.sv",
  "build/fast_b0/src/rtl/chest_samplebuf.sv",
  "build/fast_b0/src/rtl/chest_seq.sv",
  "build/fast_b0/src/rtl/chest_core.sv",
  "build/fast_b0/src/rtl/chest_sample_in.sv",
  "build/fast_b0/src/rtl/chest_sample_fifo.sv",
  "build/fast_b0/src/rtl/chest_ahb.sv",
  "build/fast_b0/src/rtl/chest_regs.sv",
  "build/fast_b0/src/rtl/chest.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 6.25,
   "target_ns": 6.25
  },
  {
   "port": "hclk",
   "period_ns": 12.5,
   "target_ns": 12.5
  },
  {
   "port": "clk_fe",
   "period_ns": 32.552,
   "target_ns": 32.552
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "fe_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "chest_tb",
  "files": [
   "build/fast_b0/src/tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/fast_b0/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +cases=build/fast_b0/src/tests/cases",
   "+test=latency +cases=build/fast_b0/src/tests/cases",
   "+test=reset_core +cases=build/fast_b0/src/tests/cases",
   "+test=reset_fe +cases=build/fast_b0/src/tests/cases",
   "+test=reset_ahb +cases=build/fast_b0/src/tests/cases",
   "+test=reset_all +cases=build/fast_b0/src/tests/cases",
   "+test=backpressure +cases=build/fast_b0/src/tests/cases",
   "+test=overrun +cases=build/fast_b0/src/tests/cases",
   "+test=cells +cases=build/fast_b0/src/tests/cases",
   "+test=regs +cases=build/fast_b0/src/tests/cases",
   "+test=saturate +cases=build/fast_b0/src/tests/cases",
   "+test=corners +cases=build/fast_b0/src/tests/cases"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/fast_b0/src/model/chest_model.py",
 "macros": [
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/chest_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slot_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
