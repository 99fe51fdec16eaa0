include tools/bench.mk

# the one_cell case, whose single cell of 16 codes drives the covariance weights past 16 bits
ONE_CELL := build/one_cell
ONE_CELL_PERIOD := 7.142

.PHONY: one-cell

one-cell:
	$(call bench_sim,$(ONE_CELL),rtl,+test=one_cell +period_ns=$(ONE_CELL_PERIOD))
