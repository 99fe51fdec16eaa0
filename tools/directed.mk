# directed reset and init benches with the cell and SRAM models of tools.mk: $(1) the bench's top, $(2) the output
# folder, $(3) a folder of sources with its files.f, $(4) the bench's plusargs, $(5) the word of its summary line
DIRECTED_TIMEOUT ?= 900
directed_sim = mkdir -p $(2) && \
  timeout $(DIRECTED_TIMEOUT) poppy sim --top $(1) -nospecify $(SIM_MODELS) +incdir+tb \
    $$(sed 's|^.*/|$(3)/|' $(3)/files.f) tb/$(1).sv $(4) > $(2)/$(1).log 2>&1 \
  && grep -q '^$(5) PASS grade=' $(2)/$(1).log && grep -E '^[A-Z_]+ ((PASS|FAIL) )?grade=' $(2)/$(1).log \
  || { grep -E '^[A-Z_]+ ((PASS|FAIL) )?grade=|ERROR|error' $(2)/$(1).log | head -80; \
       grep -qE '^$(5) (PASS|FAIL) grade=' $(2)/$(1).log || echo "$(2)/$(1).log has no summary line"; false; }
