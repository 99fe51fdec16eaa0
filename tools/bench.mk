# the top-level testbench on one case with the cell and SRAM models of tools.mk: $(1) the output folder, $(2) a folder
# of sources with its files.f, $(3) the bench's plusargs (case, core period)
bench_sim = mkdir -p $(1) && \
  poppy sim --top chest_tb -nospecify $(SIM_MODELS) \
    $$(sed 's|^.*/|$(2)/|' $(2)/files.f) tb/chest_tb.sv $(3) > $(1)/bench.log 2>&1 \
  && grep -qx 'BENCH PASS' $(1)/bench.log && grep -E '^(CHECK|BENCH)' $(1)/bench.log \
  || { grep -E '^(FAIL|CHECK|BENCH)|ERROR|error' $(1)/bench.log | head -30; false; }
