include tools/directed.mk

# slot marks and last chips across a front-end reset, an init command written while one runs, and SAMPLE_DROP read
# while the front-end reset clears it, each in both grades
DIRECTED := build/directed
DIRECTED_PERIOD_base := 7.142
DIRECTED_PERIOD_fast := 6.25

.PHONY: fe-reset fe-reset-base fe-reset-fast init-again init-again-base init-again-fast init-again-case
.PHONY: sample-drop sample-drop-base sample-drop-fast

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
