# midamble gap sweep with the cell and SRAM models of tools.mk: $(1) the output folder, $(2) a folder of sources with
# its files.f, $(3) the bench's plusargs (grade, core period, bound)
midamble_sim = mkdir -p $(1) && \
  poppy sim --top midamble_gap_tb -nospecify $(SIM_MODELS) \
    $$(sed 's|^.*/|$(2)/|' $(2)/files.f) tb/midamble_gap_tb.sv $(3) > $(1)/midamble.log 2>&1 \
  && grep -q '^MIDAMBLE PASS' $(1)/midamble.log && grep -E '^(GAP .*(passed|least_gap|failed_trials)=|MIDAMBLE)' $(1)/midamble.log \
  || { grep -E '^(GAP .*(passed|least_gap|failed_trials)=|MIDAMBLE)|ERROR|error' $(1)/midamble.log | head -60; false; }
