# equivalence of the B0 layout with the patched rtl, on the job of tools/eqcheck_job.sh

B0_EQ_TOOL_FILES := tools/b0.mk tools/tools.mk tools/eqcheck_job.sh
B0_EQ_BUDGET_S ?= 900

# equivalence of B0 in two proofs, whose chain ties the layout to the patched rtl:
# the patched rtl against B0's synthesis netlist, guided by that synthesis's hints as A0's proof is,
# and that netlist against the routed B0 netlist, with no hints: the ECO copied B0's logic into A0's,
# so the two netlists share their structure and their registers' names.
# $(1) the folder, which must exist, $(2) the rtl files, $(3) B0's synthesis netlist, $(4) its hints
b0_equivalence_rtl = $(call equivalence,$(1),$(2),$(3),$(4))

# $(1) the folder, $(2) B0's synthesis netlist (the golden), $(3) the routed netlist
b0_equivalence_layout = mkdir -p $(abspath $(1)) && cd $(abspath $(1)) && rm -rf eq_in && mkdir -p eq_in && \
  sh $(abspath tools/eqcheck_job.sh) $(2) none $(THREADS) $(SLOW_LIBS) > /dev/null && mv eq_in/netlist.v eq_in/golden.v && \
  printf '/* no boxes: both sides are gate netlists */\n' > eq_in/golden.boxes && \
  sh $(abspath tools/eqcheck_job.sh) $(3) none $(THREADS) $(SLOW_LIBS) \
    | sed -e "s|'eq_in/reference.v', 'eq_in/reference.v.boxes'|'eq_in/golden.v', 'eq_in/golden.boxes'|" \
          -e "s|'eq_in/netlist.v', 'eq_in/reference.v.boxes'|'eq_in/netlist.v', 'eq_in/golden.boxes'|" \
          -e 's|^hints: .*|hints: []|' -e 's/^golden_x: .*/golden_x: free/' -e 's/^budget_wall_s: .*/budget_wall_s: $(B0_EQ_BUDGET_S)/' > eqcheck.yaml && \
  test $$(grep -c "golden.boxes'\]$$" eqcheck.yaml) = 2 && grep -q '^hints: \[\]$$' eqcheck.yaml && grep -q '^golden_x: free$$' eqcheck.yaml && \
  taskset -c $(CPUS) eqcheck --config eqcheck.yaml > eqcheck.log 2>&1 \
  || { tail -30 eqcheck.log; false; }

# a copy of the routed netlist with the first new nor gate of the ECO turned into a nand must fail the second proof
b0_equivalence_bad = mkdir -p $(1) && \
  awk '!done && /^ *sg13g2_nor2_[0-9]+ eco_b0_/ { sub(/sg13g2_nor2_/, "sg13g2_nand2_"); done = 1 } { print }' $(2) > $(1)/final_bad.v && \
  ! cmp -s $(2) $(1)/final_bad.v

# layout: the ECO stage sources these steps in place of some of the stage wrapper's
B0_STAGE_HOOKS := tools/b0_hooks.tcl
B0_PNR_TOOL_FILES := $(PNR_TOOL_FILES) tools/b0.mk $(B0_STAGE_HOOKS)
