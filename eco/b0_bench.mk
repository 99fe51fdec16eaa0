# B0 cases and bench, in the patched copy of the sources

B0_BENCH := $(B0)/bench
B0_PERIOD_NS := $(or $(CORE_PERIOD_NS),7.142)
B0_FLOOR_RUNS := backpressure overrun cells regs saturate corners
B0_PLAIN_RUNS := workload latency reset_core reset_fe reset_ahb reset_all

.PHONY: b0-cases b0-cases-bad b0-bench b0-bench-bad ci-b0

# the patched generator writes every case of the copy, then holds the A0 jobs of each against the committed cases
$(B0_BENCH)/cases.done: $(B0_SRC)/rtl/files.f
	mkdir -p $(B0_BENCH)
	cd $(B0_SRC) && PYTHONDONTWRITEBYTECODE=1 taskset -c $(CPUS) python3 model/gen_cases.py > $(abspath $(B0_BENCH))/gen_cases.log 2>&1 \
	  || { tail -5 $(B0_BENCH)/gen_cases.log; false; }
	cd $(B0_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --prefix-of $(abspath tests/cases) > $(abspath $(B0_BENCH))/prefix.log 2>&1 \
	  || { tail -5 $(B0_BENCH)/prefix.log; false; }
	cat $(B0_BENCH)/gen_cases.log $(B0_BENCH)/prefix.log
	touch $@

b0-cases: $(B0_BENCH)/cases.done

# a model without the floor must stop the generator, and a changed word of an A0 job must fail the prefix check
B0_CASES_BAD := $(B0_BENCH)/cases_bad
b0-cases-bad: $(B0_BENCH)/cases.done
	rm -rf $(B0_CASES_BAD)
	mkdir -p $(B0_CASES_BAD)
	cp -r $(B0_SRC)/model $(B0_SRC)/tests $(B0_CASES_BAD)/
	sed -i 's/max(usat16(dr + q), floor)/usat16(dr + q)/' $(B0_CASES_BAD)/model/chest_model.py
	! cmp -s $(B0_SRC)/model/chest_model.py $(B0_CASES_BAD)/model/chest_model.py
	if (cd $(B0_CASES_BAD) && PYTHONDONTWRITEBYTECODE=1 taskset -c $(CPUS) python3 model/gen_cases.py > gen_cases.log 2>&1); then \
	  echo "the generator wrote cases from a model without the floor"; false; fi
	grep '^AssertionError: .* does not show what it claims' $(B0_CASES_BAD)/gen_cases.log
	cp -r tests/cases $(B0_CASES_BAD)/a0
	sed -i '100y/0123456789abcdef/123456789abcdef0/' $(B0_CASES_BAD)/a0/saturate/taps.hex
	! cmp -s tests/cases/saturate/taps.hex $(B0_CASES_BAD)/a0/saturate/taps.hex
	if (cd $(B0_SRC) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py --prefix-of $(abspath $(B0_CASES_BAD))/a0 > $(abspath $(B0_CASES_BAD))/prefix.log 2>&1); then \
	  echo "the prefix check passed a changed A0 case"; false; fi
	grep 'saturate: taps.hex of the A0 jobs differs' $(B0_CASES_BAD)/prefix.log

# the twelve runs on the patched rtl
b0-bench: $(B0_BENCH)/cases.done
	cd $(B0_SRC) && RTL_DIR=rtl PERIOD_NS=$(B0_PERIOD_NS) BENCH_BUILD=$(abspath $(B0_BENCH))/verilator taskset -c $(CPUS) tb/run_bench.sh > $(abspath $(B0_BENCH))/bench.log 2>&1 \
	  || { cat $(B0_BENCH)/bench.log; false; }
	cat $(B0_BENCH)/bench.log

# A0's rtl has no floor: the runs with floor jobs must fail on it and the others pass. A committed A0 case,
# which has no floor job, must fail a run that needs one.
b0-bench-bad: $(B0_BENCH)/cases.done
	if (cd $(B0_SRC) && RTL_DIR=$(abspath rtl) PERIOD_NS=$(B0_PERIOD_NS) BENCH_BUILD=$(abspath $(B0_BENCH))/verilator_a0 taskset -c $(CPUS) tb/run_bench.sh > $(abspath $(B0_BENCH))/bench_a0.log 2>&1); then \
	  echo "the B0 bench passed A0's rtl"; false; fi
	for run in $(B0_FLOOR_RUNS); do grep -Eq "^test=$$run[ ,].*BENCH FAIL$$" $(B0_BENCH)/bench_a0.log || { echo "$$run did not fail on A0's rtl"; exit 1; }; done
	for run in $(B0_PLAIN_RUNS); do grep -Eq "^test=$$run[ ,].*BENCH PASS$$" $(B0_BENCH)/bench_a0.log || { echo "$$run did not pass on A0's rtl"; exit 1; }; done
	grep -E '^test=' $(B0_BENCH)/bench_a0.log
	$(B0_BENCH)/verilator_a0/obj/chest_tb +test=cells +cases=$(abspath tests/cases) > $(B0_BENCH)/stale_case.log 2>&1; \
	  grep 'no job of case cells sets FLOOR_EN' $(B0_BENCH)/stale_case.log

# every step runs, so that one failure does not hide the others
ci-b0:
	@status=0; \
	$(MAKE) b0-cases || status=1; \
	$(MAKE) b0-bench || status=1; \
	$(MAKE) b0-cases-bad || status=1; \
	$(MAKE) b0-bench-bad || status=1; \
	exit $$status
