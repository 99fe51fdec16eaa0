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

# the verdict of a job of b0_equivalence_rtl or b0_equivalence_layout in the folder $(1), and the points that a failed
# job names as differing
b0_equivalence_verdict = grep 'Verdict:' $(1)/eqcheck.log
b0_equivalence_differs = grep -o 'points that differ, with registers paired by name or behaviour ([0-9]*): [^,]*' $(1)/eqcheck.log

# a copy of the routed netlist with the first spare nor gate that the ECO used turned into a nand must fail the second proof
b0_equivalence_bad = mkdir -p $(1) && \
  spare=$$(awk '$$2 == "sg13g2_nor2_1" { print $$1; exit }' $(dir $(2))spares_used.txt) && test -n "$$spare" && \
  awk -v spare="$$spare" '!done && $$1 == "sg13g2_nor2_1" && $$2 == spare { sub(/sg13g2_nor2_1/, "sg13g2_nand2_1"); done = 1 } { print }' $(2) > $(1)/final_bad.v && \
  ! cmp -s $(2) $(1)/final_bad.v

# layout: the ECO's stages run on the stage wrapper as A0's do
B0_PNR_TOOL_FILES := $(PNR_TOOL_FILES) tools/b0.mk
# the patch stage may time the start layout to place its gates, and the nets that it then changes are estimated
# until the check stage extracts them again (STA-3192)
PNR_ALLOW_eco_b0 := STA-3192

# metal-only route of a patch: $(1) the folder, $(2) the patched DEF, $(3) the list of nets to route
route_held = PATCHED_DEF=$(abspath $(2)) CHANGED_NETS=$(abspath $(3)) $(call run_stage,route_held,$(1),$(SDC_FUNC))

# spare mapping: gatesyn maps the module of the ECO's new gates with every cell of the library barred
# but the spare types; $(1) the module, $(2) the netlist, $(3) the spare types
SPARE_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SPARE_TOOL_FILES := tools/b0.mk tools/tools.mk
spare_library_cells = $(shell sed -n 's/^ *cell *[^A-Za-z0-9_] *"*\([A-Za-z0-9_]*\).*/\1/p' $(SPARE_LIB) | sort -u)
# mapped for delay within 3 ns, which took the deepest cone from 13 gates (for area) to 11, for 12 more gates
SPARE_PERIOD_PS := 3000
spare_synthesize = taskset -c $(CPUS) gatesyn --top b0_cones --lib $(SPARE_LIB) --threads $(THREADS) --effort max --period $(SPARE_PERIOD_PS) \
  $(addprefix --dont-use ,$(filter-out $(3),$(spare_library_cells))) -o $(2) $(1) > $(basename $(2)).log 2>&1 \
  || { tail -20 $(basename $(2)).log; false; }

# the spare netlist against the module of the original gates, output by output; $(1) the folder, which must exist,
# $(2) the original gates, $(3) the spare netlist
spare_equivalence = cd "$$(realpath $(1))" && rm -rf eq_in && mkdir eq_in && cp $(abspath $(2)) eq_in/golden.v && \
  cp $(abspath $(3)) eq_in/spare.v && \
  taskset -c $(CPUS) eqcheck eq_in/golden.v eq_in/spare.v --top b0_cones --lib $(SPARE_LIB) --paired \
    --threads $(THREADS) --wall 300 > eqcheck.log 2>&1 \
  || { tail -20 eqcheck.log; false; }
spare_equivalence_verdict = grep -E '^[A-Z-]+ \(mode' $(1)/eqcheck.log
spare_equivalence_differs = grep '^NOT-EQUIVALENT ' $(1)/eqcheck.log
