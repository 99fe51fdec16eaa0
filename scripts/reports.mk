# closure reports of a finished layout; REPORT_FLOW names the flow folder that they read
REPORT_FLOW ?= $(FLOW)
REPORTS ?= build/reports
REPORT_CPUS ?= $(CPUS)

.PHONY: reports delay-cells unit-size worst-paths reports-bad power-split enable-census gate-report

reports: delay-cells unit-size worst-paths

$(REPORTS):
	mkdir -p $@

delay-cells: | $(REPORTS)
	taskset -c $(REPORT_CPUS) python3 scripts/delay_cells.py $(REPORT_FLOW)/final.v $(SDC_FUNC) \
	  $(REPORTS)/delay_cells.rst $(REPORTS)/delay_cells.tsv

unit-size: | $(REPORTS)
	taskset -c $(REPORT_CPUS) python3 scripts/unit_size.py $(REPORT_FLOW)/synth.v $(REPORTS)/unit_size.rst $(REPORTS)/unit_size.tsv \
	  $(if $(wildcard $(REPORT_FLOW)/synth_summary.txt),--summary $(REPORT_FLOW)/synth_summary.txt) \
	  --final $(REPORT_FLOW)/final.v --unused $(REPORTS)/unused_cells.tsv

# power by class and unit from a whole sign-off run of the same layout, and the enabled registers by unit and clock
POWER_RUN ?= build/signoff/chest
power-split: | $(REPORTS)
	taskset -c $(REPORT_CPUS) python3 scripts/power_split.py $(POWER_RUN)/power/instances.tsv $(REPORT_FLOW)/final.v \
	  --report $(POWER_RUN)/report.json --csv $(REPORTS)/power_split.csv > $(REPORTS)/power_split.txt
	cat $(REPORTS)/power_split.txt

enable-census: | $(REPORTS)
	taskset -c $(REPORT_CPUS) python3 scripts/enable_census.py $(REPORT_FLOW)/synth.v --record $(REPORT_FLOW)/synth_registers.txt \
	  > $(REPORTS)/enable_census.txt
	head -40 $(REPORTS)/enable_census.txt

# setup at the slow corner and hold at the fast one, each in a session of its own
worst_paths = PATHS_CORNER=$(1) PATHS_DEF=$(abspath $(REPORT_FLOW)/final.def) PATHS_SDC=$(abspath $(SDC_FUNC)) \
  PATHS_REPORT=$(abspath $(REPORTS))/$(2).txt taskset -c $(REPORT_CPUS) openroad -no_init -threads 2 -exit scripts/worst_paths.tcl \
  > $(REPORTS)/$(2).log 2>&1 || { tail -5 $(REPORTS)/$(2).log; false; }
worst-paths: | $(REPORTS)
	$(call worst_paths,slow,worst_setup_slow)
	$(call worst_paths,fast,worst_hold_fast)
	cat $(REPORTS)/worst_setup_slow.txt $(REPORTS)/worst_hold_fast.txt

# broken inputs that every report must refuse
reports-bad: | $(REPORTS)
	rm -rf $(REPORTS)/bad && mkdir -p $(REPORTS)/bad
	sed '0,/sg13g2_dlygate4sd3_1 /s//sg13g2_dlygate4sd9_1 /' $(REPORT_FLOW)/final.v > $(REPORTS)/bad/final.v
	! cmp -s $(REPORT_FLOW)/final.v $(REPORTS)/bad/final.v
	if python3 scripts/delay_cells.py $(REPORTS)/bad/final.v $(SDC_FUNC) $(REPORTS)/bad/delay_cells.rst $(REPORTS)/bad/delay_cells.tsv \
	  2> $(REPORTS)/bad/delay_cells.log; then echo "delay cells passed a netlist with an unknown cell"; false; fi
	grep -q 'sg13g2_dlygate4sd9_1' $(REPORTS)/bad/delay_cells.log
	head -c 4000000 $(REPORT_FLOW)/synth.v > $(REPORTS)/bad/synth.v
	if python3 scripts/unit_size.py $(REPORTS)/bad/synth.v $(REPORTS)/bad/unit_size.rst $(REPORTS)/bad/unit_size.tsv \
	  2> $(REPORTS)/bad/unit_size.log; then echo "unit size passed a cut netlist"; false; fi
	grep -q '^error: no module' $(REPORTS)/bad/unit_size.log
	if PATHS_CORNER=slow PATHS_DEF=$(abspath $(REPORTS))/bad/missing.def PATHS_SDC=$(abspath $(SDC_FUNC)) PATHS_REPORT=$(abspath $(REPORTS))/bad/worst.txt \
	  openroad -no_init -exit scripts/worst_paths.tcl > $(REPORTS)/bad/worst.log 2>&1; then echo "worst paths passed a missing layout"; false; fi
	grep -q 'cannot read' $(REPORTS)/bad/worst.log
	awk -F'\t' 'NR == 1000 { print $$1 "\t" $$2; next } { print }' $(POWER_RUN)/power/instances.tsv > $(REPORTS)/bad/instances.tsv
	if python3 scripts/power_split.py $(REPORTS)/bad/instances.tsv $(REPORT_FLOW)/final.v > /dev/null 2> $(REPORTS)/bad/power_split.log; then \
	  echo "power split passed a table with a line cut short"; false; fi
	grep -q 'instances.tsv:1000: cannot parse' $(REPORTS)/bad/power_split.log
	cat $(REPORTS)/bad/*.log | grep -E '^error|cannot read'

# the inferred clock gates' distance to their registers, and hold between registers of different gates at the fast corner
gate-report: | $(REPORTS)
	GATES_DEF=$(abspath $(REPORT_FLOW)/final.def) GATES_SDC=$(abspath $(SDC_FUNC)) GATES_REPORT=$(abspath $(REPORTS))/gates.txt \
	  taskset -c $(REPORT_CPUS) openroad -no_init -threads 2 -exit scripts/gate_report.tcl > $(REPORTS)/gates.log 2>&1 \
	  || { tail -5 $(REPORTS)/gates.log; false; }
	cat $(REPORTS)/gates.txt

# the kit's antenna deck made stricter at run time: a diode counts on a layer only once the net joins it there, so an input
# whose driver or diode is reached only through a higher metal is judged without it (SRAM inputs and input ports);
# single-threaded, about 17 minutes a revision; the deck is written to build/, never kept here
ANTENNA := build/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: antenna-strict antenna-strict-a0 antenna-strict-b0 antenna-strict-fast antenna-strict-fast-b0 antenna-strict-bad

$(ANTENNA):
	mkdir -p $@

$(ANTENNA)/strict.drc: $(ANTENNA_DECKS)/antenna.drc | $(ANTENNA)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	test $$(grep -c "put('has_diode', 0)" $@.tmp) = 1 && test $$(grep -c '"d" => diode, var =>' $@.tmp) = 1 && \
	  test $$(grep -c 'area(d) > 0.16 ? 0 : area(#{var})' $@.tmp) = 1 && test $$(grep -c "^script_dir = '" $@.tmp) = 1 \
	  || { echo "antenna: the kit's deck has changed, and the strict copy lacks one of its four edits"; rm -f $@.tmp; false; }
	mv $@.tmp $@

# $(1) the GDS, $(2) its top cell, $(3) the report's name
antenna_run = taskset -c $(REPORT_CPUS) klayout -b -r $(abspath $(ANTENNA))/strict.drc -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(ANTENNA))/$(3).lyrdb -rd threads=1 > $(ANTENNA)/$(3).log 2>&1 || { tail -5 $(ANTENNA)/$(3).log; false; }

antenna-strict: antenna-strict-a0 antenna-strict-b0
antenna-strict-a0: $(ANTENNA)/strict.drc $(FLOW)/final.gds
	$(call antenna_run,$(FLOW)/final.gds,chest,a0)
	python3 scripts/antenna_markers.py $(ANTENNA)/a0.lyrdb
antenna-strict-b0: $(ANTENNA)/strict.drc $(B0_FLOW)/final.gds
	$(call antenna_run,$(B0_FLOW)/final.gds,chest,b0)
	python3 scripts/antenna_markers.py $(ANTENNA)/b0.lyrdb
# the 160 MHz grade's GDS, once make GRADE=fast gds has built it
antenna-strict-fast: $(ANTENNA)/strict.drc
	test -s $(FAST_LAYOUT)/final.gds
	$(call antenna_run,$(FAST_LAYOUT)/final.gds,chest,fast)
	python3 scripts/antenna_markers.py $(ANTENNA)/fast.lyrdb
antenna-strict-fast-b0: $(ANTENNA)/strict.drc
	test -s $(FAST_B0_LAYOUT)/final.gds
	$(call antenna_run,$(FAST_B0_LAYOUT)/final.gds,chest,fast_b0)
	python3 scripts/antenna_markers.py $(ANTENNA)/fast_b0.lyrdb

# an inverter whose input is a long Metal1 strip with no diode, which the check must report
antenna-strict-bad: $(ANTENNA)/strict.drc
	$(PYTHON_EXE) tests/cases/antenna/long_gate_wire.py $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(ANTENNA)/bad.gds
	$(call antenna_run,$(ANTENNA)/bad.gds,antenna_bad,bad)
	if python3 scripts/antenna_markers.py $(ANTENNA)/bad.lyrdb; then echo "antenna: the strict deck passed an input on a long strip"; false; fi
	python3 scripts/antenna_markers.py $(ANTENNA)/bad.lyrdb --expect-markers | grep 'Ant.b_Metal1'
