rtl/chest_sync.sv
rtl/chest_reset_sync.sv
rtl/chest_cg.sv
rtl/chest_sram_sample.sv
rtl/chest_sram_cov.sv
rtl/chest_sram_tap.sv
rtl/chest_sram_dec.sv
rtl/chest_cmul.sv
rtl/chest_satshift.sv
rtl/chest_scale.sv
rtl/chest_recip.sv
rtl/chest_remod.sv
rtl/chest_innov.sv
rtl/chest_gain.sv
rtl/chest_lane.sv
rtl/chest_covmem.sv
rtl/chest_tapmem.sv
rtl/chest_decring.sv
rtl/chest_samplebuf.sv
rtl/chest_seq.sv
rtl/chest_core.sv
rtl/chest_sample_in.sv
rtl/chest_sample_fifo.sv
rtl/chest_ahb.sv
rtl/chest_regs.sv
rtl/chest.sv
