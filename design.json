{
 "top": "chest",
 "files": [
  "rtl/chest_sync.sv",
  "rtl/chest_reset_sync.sv",
  "rtl/chest_cg.sv",
  "rtl/chest_sram_sample.sv",
  "rtl/chest_sram_cov.sv",
  "rtl/chest_sram_tap.sv",
  "rtl/chest_sram_dec.sv",
  "rtl/chest_cmul.sv",
  "rtl/chest_satshift.sv",
  "rtl/chest_scale.sv",
  "rtl/chest_recip.sv",
  "rtl/chest_remod.sv",
  "rtl/chest_innov.sv",
  "rtl/chest_gain.sv",
  "rtl/chest_lane.sv",
  "rtl/chest_covmem.sv",
  "rtl/chest_tapmem.sv",
  "rtl/chest_decring.sv",
  "rtl/chest_samplebuf.sv",
  "rtl/chest_seq.sv",
  "rtl/chest_core.sv",
  "rtl/chest_sample_in.sv",
  "rtl/chest_sample_fifo.sv",
  "rtl/chest_ahb.sv",
  "rtl/chest_regs.sv",
  "rtl/chest.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.142,
   "target_ns": 7.142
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
   "tb/chest_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=reset_core",
   "+test=reset_fe",
   "+test=reset_ahb",
   "+test=reset_all",
   "+test=backpressure",
   "+test=overrun",
   "+test=cells",
   "+test=regs",
   "+test=saturate",
   "+test=corners"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/chest_model.py",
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