# B0 sources: a copy of the frozen A0 sources with the B0 patches applied

B0 ?= build/b0
B0_SRC := $(B0)/src
B0_COPIED := rtl model tb tests constraints design.json
B0_PATCHES := eco/b0_rtl.patch $(wildcard eco/b0_bench.patch)
B0_INPUTS = $(sort $(shell find $(B0_COPIED) -type f -not -path '*/__pycache__/*')) $(B0_PATCHES) eco/b0.mk

.PHONY: b0-src b0-model b0-model-bad

$(B0):
	mkdir -p $@

# the copy is made again when the content or the list of its inputs changes
$(B0)/src.key: FORCE | $(B0)
	@sha256sum $(B0_INPUTS) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# no fuzz, so that a patch made against other sources stops here
$(B0_SRC)/rtl/files.f: $(B0)/src.key
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r $(B0_COPIED) $(B0_SRC)/
	find $(B0_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(B0_PATCHES); do \
	  patch -d $(B0_SRC) -p1 -F0 -s --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	touch $@

b0-src: $(B0_SRC)/rtl/files.f

# the patched model's own tests
b0-model: $(B0_SRC)/rtl/files.f
	mkdir -p $(B0)/model
	cd $(B0_SRC)/model && PYTHONDONTWRITEBYTECODE=1 taskset -c $(CPUS) python3 test_model.py > $(abspath $(B0))/model/test_model.log 2>&1 \
	  || { grep -E '^(FAIL|[0-9]+ passed)' $(B0)/model/test_model.log; false; }
	grep -E '^[0-9]+ passed, 0 failed$$' $(B0)/model/test_model.log

# a copy of the patched model without the floor must fail the floor tests
B0_BAD := $(B0)/model/bad
b0-model-bad: $(B0_SRC)/rtl/files.f
	rm -rf $(B0_BAD)
	mkdir -p $(B0_BAD)/model
	cp -r $(B0_SRC)/tests $(B0_BAD)/
	cp $(B0_SRC)/model/*.py $(B0_BAD)/model/
	sed -i 's/max(usat16(dr + q), floor)/usat16(dr + q)/' $(B0_BAD)/model/chest_model.py
	! cmp -s $(B0_SRC)/model/chest_model.py $(B0_BAD)/model/chest_model.py
	if (cd $(B0_BAD)/model && PYTHONDONTWRITEBYTECODE=1 taskset -c $(CPUS) python3 test_model.py > test_model.log 2>&1); then \
	  echo "the model tests passed a model without the floor"; false; fi
	grep -q '^FAIL test_covariance_floor$$' $(B0_BAD)/model/test_model.log
	grep -E '^(FAIL|[0-9]+ passed)' $(B0_BAD)/model/test_model.log

# control outputs known after reset on the patched rtl, and a copy without the reset of hresp that must fail it
.PHONY: b0-xcheck b0-xcheck-bad
b0-xcheck: $(B0_SRC)/rtl/files.f
	$(call xcheck_sim,$(B0)/xcheck,$(B0_SRC)/rtl)

b0-xcheck-bad: $(B0_SRC)/rtl/files.f
	rm -rf $(B0)/xcheck/bad_rtl && mkdir -p $(B0)/xcheck/bad_rtl
	cp $(B0_SRC)/rtl/*.sv $(B0_SRC)/rtl/files.f $(B0)/xcheck/bad_rtl/
	sed -i '94,96{/hresp     <= 1.b0;/d}' $(B0)/xcheck/bad_rtl/chest_ahb.sv
	! cmp -s $(B0_SRC)/rtl/chest_ahb.sv $(B0)/xcheck/bad_rtl/chest_ahb.sv
	if $(call xcheck_sim,$(B0)/xcheck/bad,$(B0)/xcheck/bad_rtl); then echo "xcheck passed the copy without the reset of hresp"; false; fi
	grep -q 'hresp x' $(B0)/xcheck/bad/xcheck.log
