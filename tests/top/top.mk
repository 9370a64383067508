# Lint and smoke test of the top with its banks
TOP_SMOKE ?= build/top_smoke
TOP_SMOKE_FILES := $(shell cat tests/top/atc_top_smoke_tb.f)
TOP_SMOKE_RTL := $(filter rtl/%,$(TOP_SMOKE_FILES))
TOP_SMOKE_MODELS := $(filter tb/models/%,$(TOP_SMOKE_FILES))

.PHONY: top-lint top-smoke top-smoke-4state

top-lint:
	verilator --lint-only -Wall --top-module lyndhurst_atc $(TOP_SMOKE_RTL) $(TOP_SMOKE_MODELS)

$(TOP_SMOKE)/smoke: $(TOP_SMOKE_FILES) tests/top/atc_top_smoke_tb.f
	mkdir -p $(TOP_SMOKE)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module atc_top_smoke_tb -f tests/top/atc_top_smoke_tb.f -Mdir $(TOP_SMOKE)/obj -o ../smoke \
	  > $(TOP_SMOKE)/build.log 2>&1 || { tail -20 $(TOP_SMOKE)/build.log; exit 1; }

top-smoke: $(TOP_SMOKE)/smoke
	$(TOP_SMOKE)/smoke > $(TOP_SMOKE)/smoke.log 2>&1; status=$$?; grep -E "ERROR|smoke:" $(TOP_SMOKE)/smoke.log; \
	  test $$status -eq 0 && grep -q "smoke: [0-9]* passed, 0 failed" $(TOP_SMOKE)/smoke.log

top-smoke-4state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	mkdir -p $(TOP_SMOKE)
	$(FOUR_STATE_SIM) -f tests/top/atc_top_smoke_tb.f --top atc_top_smoke_tb --seed 1 > $(TOP_SMOKE)/smoke_4state.log 2>&1; \
	  status=$$?; grep -E "ERROR|smoke:" $(TOP_SMOKE)/smoke_4state.log; \
	  test $$status -eq 0 && grep -q "smoke: [0-9]* passed, 0 failed" $(TOP_SMOKE)/smoke_4state.log
