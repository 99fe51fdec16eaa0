include tools/directed.mk

# slot marks and last chips across a front-end reset, an init command written while one runs, and SAMPLE_DROP read
# while the front-end reset clears it, each in both grades
DIRECTED := build/directed
DIRECTED_PERIOD_base := 7.142
DIRECTED_PERIOD_fast := 6.25

.PHONY: fe-reset fe-reset-base fe-reset-fast init-again init-again-base init-again-fast init-again-case
.PHONY: sample-drop sample-drop-base sample-drop-fast fe-reset-bad fe-reset-cut-bad init-again-bad sample-drop-bad

fe-reset: fe-reset-base fe-reset-fast
init-again: init-again-base init-again-fast
sample-drop: sample-drop-base sample-drop-fast

fe-reset-base fe-reset-fast: fe-reset-%:
	$(call directed_sim,fe_reset_tb,$(DIRECTED)/fe_reset/$*,rtl,+grade=$* +core_period_ns=$(DIRECTED_PERIOD_$*),FE_RESET)

# the committed case must be what the model writes now
init-again-case:
	rm -rf $(DIRECTED)/init_again_case
	PYTHONDONTWRITEBYTECODE=1 python3 model/gen_init_case.py $(DIRECTED)/init_again_case
	for file in cfg samples mid dec taps cov; do \
	  cmp tests/cases/init_again/$$file.hex $(DIRECTED)/init_again_case/$$file.hex || exit 1; done

init-again-base init-again-fast: init-again-%: init-again-case
	$(call directed_sim,init_again_tb,$(DIRECTED)/init_again/$*,rtl,+grade=$* +core_period_ns=$(DIRECTED_PERIOD_$*),INIT_AGAIN)

sample-drop-base sample-drop-fast: sample-drop-%:
	$(call directed_sim,sample_drop_tb,$(DIRECTED)/sample_drop/$*,rtl,+grade=$* +core_period_ns=$(DIRECTED_PERIOD_$*),SAMPLE_DROP)

# copies of the RTL that bring back one fault of release 1.4 each, which must fail the 140 MHz part: the sample buffer
# cuts the slot in the cycle it sees the front-end reset, init_done clears CTRL.INIT, SAMPLE_DROP is not held
directed_copy = rm -rf $(1)/bad $(1)/bad_rtl && mkdir -p $(1)/bad_rtl && cp $(RTL_LIST) $(RTL_FILES) $(1)/bad_rtl/

fe-reset-bad:
	$(call directed_copy,$(DIRECTED)/fe_reset)
	sed -i "s/^  assign fe_cut = fe_wait == 4'd1;$$/  assign fe_cut = fe_reset_seen \&\& !fe_seen_q;/" $(DIRECTED)/fe_reset/bad_rtl/chest_samplebuf.sv
	! cmp -s rtl/chest_samplebuf.sv $(DIRECTED)/fe_reset/bad_rtl/chest_samplebuf.sv
	if $(call directed_sim,fe_reset_tb,$(DIRECTED)/fe_reset/bad,$(DIRECTED)/fe_reset/bad_rtl,+grade=base +core_period_ns=$(DIRECTED_PERIOD_base),FE_RESET); then \
	  echo "the front-end reset test passed the copy that cuts the slot at once"; false; fi
	grep -q '^LAST_CHIP grade=base reset_after_last=[0-9.]* slot_x=dropped .*result=fail$$' $(DIRECTED)/fe_reset/bad/fe_reset_tb.log
	grep -q '^FE_RESET FAIL grade=base failed=[1-9][0-9]* run_errors=0$$' $(DIRECTED)/fe_reset/bad/fe_reset_tb.log

# a copy that cuts the slot 6 cycles late, its drain count widened to hold 18, so that the record of a slot that the
# front-end reset ends is not yet in the queue at the first beat 20 cycles after the fall
fe-reset-cut-bad:
	$(call directed_copy,$(DIRECTED)/fe_reset_cut)
	sed -i -e 's/^  localparam int FE_DRAIN = 12;$$/  localparam int FE_DRAIN = 18;/' -e 's/^  logic \[3:0\]  fe_wait;$$/  logic [4:0]  fe_wait;/' \
	  -e "s/^        fe_wait <= 4'(FE_DRAIN);$$/        fe_wait <= 5'(FE_DRAIN);/" $(DIRECTED)/fe_reset_cut/bad_rtl/chest_samplebuf.sv
	test $$(diff rtl/chest_samplebuf.sv $(DIRECTED)/fe_reset_cut/bad_rtl/chest_samplebuf.sv | grep -c '^>') -eq 3
	if $(call directed_sim,fe_reset_tb,$(DIRECTED)/fe_reset_cut/bad,$(DIRECTED)/fe_reset_cut/bad_rtl,+grade=base +core_period_ns=$(DIRECTED_PERIOD_base),FE_RESET); then \
	  echo "the front-end reset test passed the copy that cuts the slot 6 cycles late"; false; fi
	grep -q '^CUT grade=base phase=[0-9]* .* slot_a=dropped slot_x=dropped .*result=fail$$' $(DIRECTED)/fe_reset_cut/bad/fe_reset_tb.log
	grep -q '^FE_RESET FAIL grade=base failed=[1-9][0-9]* run_errors=0$$' $(DIRECTED)/fe_reset_cut/bad/fe_reset_tb.log

init-again-bad:
	$(call directed_copy,$(DIRECTED)/init_again)
	sed -i "s/^        ctrl_init <= init_again;$$/        ctrl_init <= 1'b0;/" $(DIRECTED)/init_again/bad_rtl/chest_regs.sv
	! cmp -s rtl/chest_regs.sv $(DIRECTED)/init_again/bad_rtl/chest_regs.sv
	if $(call directed_sim,init_again_tb,$(DIRECTED)/init_again/bad,$(DIRECTED)/init_again/bad_rtl,+grade=base +core_period_ns=$(DIRECTED_PERIOD_base),INIT_AGAIN); then \
	  echo "the init command test passed the copy in which init_done clears CTRL.INIT"; false; fi
	grep -q '^INIT_AGAIN grade=base delay=[0-9]* .* first_update=p0_0x1234 .*result=fail$$' $(DIRECTED)/init_again/bad/init_again_tb.log
	grep -q '^INIT_AGAIN FAIL grade=base failed=[1-9][0-9]* run_errors=0$$' $(DIRECTED)/init_again/bad/init_again_tb.log

sample-drop-bad:
	$(call directed_copy,$(DIRECTED)/sample_drop)
	sed -i 's/^    end else if (!fe_reset_seen) begin$$/    end else begin/' $(DIRECTED)/sample_drop/bad_rtl/chest_regs.sv
	! cmp -s rtl/chest_regs.sv $(DIRECTED)/sample_drop/bad_rtl/chest_regs.sv
	if $(call directed_sim,sample_drop_tb,$(DIRECTED)/sample_drop/bad,$(DIRECTED)/sample_drop/bad_rtl,+grade=base +core_period_ns=$(DIRECTED_PERIOD_base),SAMPLE_DROP); then \
	  echo "the SAMPLE_DROP test passed the copy without the hold"; false; fi
	grep -q '^READS grade=base phase=[0-9]* .*values=\([0-9]*,\)*15,.*result=fail$$' $(DIRECTED)/sample_drop/bad/sample_drop_tb.log
	grep -q '^SAMPLE_DROP FAIL grade=base failed_phases=[1-9][0-9]* run_errors=0 reads_of_15=[1-9][0-9]*$$' $(DIRECTED)/sample_drop/bad/sample_drop_tb.log
