include tools/tools.mk

FLOW ?= build/flow
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell cat $(RTL_LIST))
SDC_FUNC := constraints/chest_func.sdc
SDC_FILES := constraints/chest_func.sdc constraints/chest_common.sdc
SETUP := flow/setup.tcl

.PHONY: all synth floorplan scan_swap pdn place picture equivalence early check-floorplan check-floorplan-bad xcheck xcheck-bad scan-shift scan-shift-bad ci clean FORCE
.DELETE_ON_ERROR:

all: place

$(FLOW):
	mkdir -p $@

# a stage reruns when the content of its inputs changes: each key holds their hashes and is rewritten only when these differ
KEY_synth = $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_TOOL_FILES)
KEY_floorplan = $(FLOW)/synth.v flow/floorplan.tcl $(SETUP) $(PNR_TOOL_FILES)
KEY_scan_swap = $(FLOW)/floorplan.odb flow/scan_swap.tcl $(SETUP) $(PNR_TOOL_FILES)
KEY_pdn = $(FLOW)/scan_swap.odb flow/pdn.tcl flow/supply_check.tcl $(SETUP) $(PNR_TOOL_FILES)
KEY_place = $(FLOW)/pdn.odb flow/place.tcl flow/place_settings.tcl flow/timing_report.tcl $(SETUP) $(SDC_FILES) $(PNR_TOOL_FILES)
KEY_scan_stitch = $(FLOW)/place.odb flow/scan_stitch.tcl flow/buffer_tree.tcl flow/supply_check.tcl flow/place_settings.tcl flow/timing_report.tcl $(SETUP) $(SDC_FILES) $(PNR_TOOL_FILES)

$(FLOW)/%.key: FORCE | $(FLOW)
	@sha256sum $(KEY_$*) > $@.$$$$ && if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(FLOW)/floorplan.key: $(FLOW)/synth.v
$(FLOW)/scan_swap.key: $(FLOW)/floorplan.odb
$(FLOW)/pdn.key: $(FLOW)/scan_swap.odb
$(FLOW)/place.key: $(FLOW)/pdn.odb
$(FLOW)/scan_stitch.key: $(FLOW)/place.odb

# synthesis and the equivalence reference read one copy of the sources, so that edits in between cannot part them
$(FLOW)/synth.v: $(FLOW)/synth.key
	rm -rf $(FLOW)/stages $(FLOW)/rtl
	mkdir -p $(FLOW)/rtl
	cp $(RTL_FILES) $(FLOW)/rtl/
	for file in $(RTL_FILES); do echo $(abspath $(FLOW))/rtl/$$(basename $$file); done > $(FLOW)/rtl/files.f
	$(call synthesize,$(FLOW),$(FLOW)/rtl/files.f,$(SDC_FUNC))
	cat $(FLOW)/synth_summary.txt

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.key
	$(call run_stage,floorplan,$(FLOW),$(SDC_FUNC))
	grep '^floorplan:' $(FLOW)/floorplan.log

$(FLOW)/scan_swap.odb: $(FLOW)/scan_swap.key
	$(call run_stage,scan_swap,$(FLOW),$(SDC_FUNC))
	grep '^scan swap:' $(FLOW)/scan_swap.log

$(FLOW)/pdn.odb: $(FLOW)/pdn.key
	$(call run_stage,pdn,$(FLOW),$(SDC_FUNC))

$(FLOW)/place.odb: $(FLOW)/place.key
	$(call run_stage,place,$(FLOW),$(SDC_FUNC))
	grep '^place:' $(FLOW)/place.log

$(FLOW)/placed.def: $(FLOW)/scan_stitch.key
	$(call run_stage,scan_stitch,$(FLOW),$(SDC_FUNC))
	grep -E '^(scan stitch|placed):' $(FLOW)/scan_stitch.log

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
scan_swap: $(FLOW)/scan_swap.odb
pdn: $(FLOW)/pdn.odb
place: $(FLOW)/placed.def

# picture of the placed layout
picture: $(FLOW)/placed.png
$(FLOW)/placed.png: $(FLOW)/placed.def flow/picture.tcl
	cd $(FLOW) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=placed.def PICTURE_PNG=placed.png \
	  openroad -no_init -exit $(abspath flow/picture.tcl) > picture.log 2>&1
	convert $(FLOW)/placed.png -resize 800x -colors 64 $(FLOW)/placed_small.png

# the placed netlist against the rtl, with scan_en held at 0
equivalence: $(FLOW)/equivalence.done
$(FLOW)/equivalence.done: $(FLOW)/placed.def $(EQ_TOOL_FILES)
	$(call equivalence,$(FLOW),$(shell cat $(FLOW)/rtl/files.f),placed.v,stages)
	touch $@

early: $(FLOW)/placed.def
	signoff run signoff/chest.toml --early $(FLOW)/placed.def

# floorplan and scan targets held against the placed design, and a broken copy that must fail them
check-floorplan: $(FLOW)/placed.def
	FLOW_DIR=$(abspath $(FLOW)) PLACED_DEF=$(abspath $(FLOW)/placed.def) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW)/placed.def
	sh tests/cases/floorplan/run.sh $(FLOW)

# control outputs known after reset, and a copy without the reset of hresp that must fail it
XCHECK := build/xcheck

xcheck:
	$(call xcheck_sim,$(XCHECK),rtl)

xcheck-bad:
	rm -rf $(XCHECK)/bad_rtl && mkdir -p $(XCHECK)/bad_rtl
	cp $(RTL_LIST) $(RTL_FILES) $(XCHECK)/bad_rtl/
	sed -i '94,96{/hresp     <= 1.b0;/d}' $(XCHECK)/bad_rtl/chest_ahb.sv
	! cmp -s rtl/chest_ahb.sv $(XCHECK)/bad_rtl/chest_ahb.sv
	if $(call xcheck_sim,$(XCHECK)/bad,$(XCHECK)/bad_rtl); then echo "xcheck passed the copy without the reset of hresp"; false; fi
	grep -q 'hresp x' $(XCHECK)/bad/xcheck.log

# a pattern shifted through each chain of the placed netlist, and a copy with one scan input tied low that must fail it
SCAN := build/scan_shift

scan-shift: $(FLOW)/placed.def
	$(call scan_shift_sim,$(SCAN),$(FLOW)/placed.v,$(FLOW)/scan_chains.txt)

scan-shift-bad: $(FLOW)/placed.def
	mkdir -p $(SCAN)/bad
	line=$$(grep -n '\.SCD(' $(FLOW)/placed.v | sed -n 5000p | cut -d: -f1) && \
	  sed "$${line}s/\.SCD([^)]*)/.SCD(1'b0)/" $(FLOW)/placed.v > $(SCAN)/bad/placed.v
	! cmp -s $(FLOW)/placed.v $(SCAN)/bad/placed.v
	if $(call scan_shift_sim,$(SCAN)/bad,$(SCAN)/bad/placed.v,$(FLOW)/scan_chains.txt); then echo "scan shift passed the copy with a scan input tied low"; false; fi
	grep -q '^SCAN chain [0-9]* broken' $(SCAN)/bad/scan_shift.log

# every step runs, so that one failure does not hide the others
ci:
	@status=0; \
	signoff run signoff/chest.toml --only lock,design,bench,mutants || status=1; \
	$(MAKE) place || status=1; \
	$(MAKE) equivalence || status=1; \
	$(MAKE) early || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-bad || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW)
