include tools/bench.mk

# the one_cell case, whose single cell of 16 codes drives the covariance weights past 16 bits
ONE_CELL := build/one_cell
ONE_CELL_PERIOD := 7.142

.PHONY: one-cell one-cell-bad

one-cell:
	$(call bench_sim,$(ONE_CELL),rtl,+test=one_cell +period_ns=$(ONE_CELL_PERIOD))

# a copy that scales w with es in place of ew, as release 1.4 did, which must fail the case
one-cell-bad:
	rm -rf $(ONE_CELL)/bad $(ONE_CELL)/bad_rtl && mkdir -p $(ONE_CELL)/bad_rtl
	cp $(RTL_LIST) $(RTL_FILES) $(ONE_CELL)/bad_rtl/
	sed -i '/^    else if (peak_stage\[3\] && peak_bits > cp_right_q)$$/,+1d' $(ONE_CELL)/bad_rtl/chest_lane.sv
	! cmp -s rtl/chest_lane.sv $(ONE_CELL)/bad_rtl/chest_lane.sv
	if $(call bench_sim,$(ONE_CELL)/bad,$(ONE_CELL)/bad_rtl,+test=one_cell +period_ns=$(ONE_CELL_PERIOD)); then \
	  echo "the one_cell case passed the copy that scales w with es"; false; fi
	grep -q '^CHECK taps .* [1-9][0-9]* failed$$' $(ONE_CELL)/bad/bench.log
	grep -qx 'BENCH FAIL' $(ONE_CELL)/bad/bench.log
