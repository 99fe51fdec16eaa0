# tool command lines of the flow; the Makefile names only the variables below

CPUS ?= 0-7
THREADS ?= 8
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# synthesis: gatesyn with its Tcl script, macros' Liberty last
SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk
synthesize = SYNTH_THREADS=$(THREADS) CLOCK_GATING_EXCEPTIONS=$(abspath $(CLOCK_GATING_EXCEPTIONS)) TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  CELL_LEF=$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)" \
  taskset -c $(CPUS) gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(SLOW_LIBS) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; false; }

# layout stages: laypnr on one script of flow/, under --no-guess so that an sdc line that matches nothing stops it
PNR_TOOL_FILES := tools/laypnr_stage.tcl tools/tools.mk
# where a stage puts the input diodes back on their ports' nets after a repair, the timer estimates those nets until
# the next extraction (STA-3192), which the stage then runs
PNR_ALLOW_global_route := STA-3192
PNR_ALLOW_eco := STA-3192
run_stage = STAGE=$(1) FLOW_DIR=$(abspath $(2)) SDC_FUNC=$(abspath $(3)) \
  taskset -c $(CPUS) laypnr --no-guess $(if $(PNR_ALLOW_$(1)),--allow $(PNR_ALLOW_$(1))) -threads $(THREADS) -exit tools/laypnr_stage.tcl > $(2)/$(1).log 2>&1 \
  || { grep -E 'ERROR|Error|run ends' $(2)/$(1).log | tail -20; false; }

# equivalence: the reference from the rtl and the placed netlist, both without scan_out, and one job file
# eqcheck refuses paths through links and inputs in its working folder, so it runs in the real flow folder on eq_in/
EQ_TOOL_FILES := tools/tools.mk tools/eqcheck_job.sh
equivalence = cd $(realpath $(1)) && mkdir -p eq_in && \
  taskset -c $(CPUS) gatesyn ref --top chest $(foreach l,$(SLOW_LIBS),--lib $(l)) --remove-port scan_out \
    --findings eq_in/reference.findings -o eq_in/reference.v $(foreach f,$(2),$(abspath $(f))) > reference.log 2>&1 && \
  sh $(abspath tools/eqcheck_job.sh) $(3) $(4) $(THREADS) $(SLOW_LIBS) > eqcheck.yaml && \
  taskset -c $(CPUS) eqcheck --config eqcheck.yaml > eqcheck.log 2>&1 \
  || { tail -30 eqcheck.log; false; }


# simulation: poppy, four states from X, with the kit's cell and SRAM models and no timing
SIM_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/verilog/$(m).v)

# control outputs after reset: $(1) the output folder, $(2) a folder of sources with its files.f
xcheck_sim = mkdir -p $(1) && \
  poppy sim --top xcheck_tb -nospecify $(SIM_MODELS) \
    $$(sed 's|^.*/|$(2)/|' $(2)/files.f) tb/xcheck_tb.sv > $(1)/xcheck.log 2>&1 \
  && grep -q '^XCHECK PASS' $(1)/xcheck.log && grep '^XCHECK [0-9]' $(1)/xcheck.log \
  || { grep -E '^XCHECK|ERROR|error' $(1)/xcheck.log | head -20; false; }

# scan shift through every chain: $(1) the output folder, $(2) the netlist, $(3) the stitch's chain report
scan_shift_sim = mkdir -p $(1) && \
  poppy sim --top scan_shift_tb -nospecify $(SIM_MODELS) $(2) tb/scan_shift_tb.sv \
    +flops=$$(grep -cE '^\s*sg13g2_s?df[a-z]*_[0-9]+ ' $(2)) \
    $$(awk '/^chain/ {sub(":", "", $$2); printf "+length%s=%s ", $$2, $$3}' $(3)) > $(1)/scan_shift.log 2>&1 \
  && grep -q '^SCAN PASS' $(1)/scan_shift.log && grep '^SCAN' $(1)/scan_shift.log \
  || { grep -E '^SCAN|ERROR|error' $(1)/scan_shift.log | head -20; false; }

# hand-off views: laypnr on a view script of flow/ whose settings come from the environment, $(1) the script, $(2) its log
VIEWS_TOOL_FILES := tools/tools.mk
write_views = taskset -c $(VIEWS_CPUS) laypnr --no-guess -threads $(VIEWS_THREADS) -exit $(1) > $(2) 2>&1 \
  || { grep -E 'ERROR|Error' $(2) | tail -20; false; }
