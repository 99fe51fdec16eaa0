include tools/midamble.mk

# first midamble beat at the bound after a slot's last chip, over 16 phases of clk_fe, in both grades, and a copy whose
# slot records reach the sequencer 8 cycles late, which must fail it
MIDAMBLE := build/midamble
MIDAMBLE_BOUND ?= 16
MIDAMBLE_PERIOD_base := 7.142
MIDAMBLE_PERIOD_fast := 6.25

.PHONY: midamble-gap midamble-gap-base midamble-gap-fast midamble-gap-bad

midamble-gap: midamble-gap-base midamble-gap-fast

midamble-gap-base midamble-gap-fast: midamble-gap-%:
	$(call midamble_sim,$(MIDAMBLE)/$*,rtl,+grade=$* +core_period_ns=$(MIDAMBLE_PERIOD_$*) +bound=$(MIDAMBLE_BOUND))

midamble-gap-bad:
	rm -rf $(MIDAMBLE)/bad_rtl && mkdir -p $(MIDAMBLE)/bad_rtl
	cp $(RTL_LIST) $(RTL_FILES) $(MIDAMBLE)/bad_rtl/
	sed -i "s/^  assign rec_valid   = record_count != 3'd0;/  logic [7:0] record_seen;\n  always_ff @(posedge clk) record_seen <= {record_seen[6:0], record_count != 3'd0};\n  assign rec_valid = record_seen[7] \&\& record_count != 3'd0;/" \
	  $(MIDAMBLE)/bad_rtl/chest_samplebuf.sv
	! cmp -s rtl/chest_samplebuf.sv $(MIDAMBLE)/bad_rtl/chest_samplebuf.sv
	if $(call midamble_sim,$(MIDAMBLE)/bad,$(MIDAMBLE)/bad_rtl,+grade=base +core_period_ns=$(MIDAMBLE_PERIOD_base) +bound=$(MIDAMBLE_BOUND)); then \
	  echo "the midamble gap passed the copy with late slot records"; false; fi
	grep -q '^GAP grade=base gap=$(MIDAMBLE_BOUND) phase=[0-9]* .*result=dropped' $(MIDAMBLE)/bad/midamble.log
	grep -q '^MIDAMBLE FAIL grade=base bound=$(MIDAMBLE_BOUND) failed_phases=' $(MIDAMBLE)/bad/midamble.log
