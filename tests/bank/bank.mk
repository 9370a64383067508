# Lint and unit testbench of the bank partition
BANK_TEST ?= build/rtl_bank
BANK_TEST_SEEDS ?= 1 2 3
BANK_TEST_FILES := $(shell cat tests/bank/atc_bank_tb.f)
BANK_TEST_DESIGN := $(filter rtl/% tb/models/%,$(BANK_TEST_FILES))

CI_TARGETS += bank-lint bank-test

.PHONY: bank-lint bank-test bank-test-4state

# The package's sizes serve the whole block, so some go unused here
bank-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module atc_bank $(BANK_TEST_DESIGN)

$(BANK_TEST)/atc_bank_tb: tests/bank/atc_bank_tb.f $(BANK_TEST_FILES)
	mkdir -p $(BANK_TEST)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module atc_bank_tb \
	  -f tests/bank/atc_bank_tb.f -Mdir $(BANK_TEST)/verilator -o ../atc_bank_tb \
	  > $(BANK_TEST)/build.log 2>&1 || { tail -20 $(BANK_TEST)/build.log; exit 1; }

# A run passes when its last line, the simulator's closing report aside, is BENCH PASS
bank-test: $(BANK_TEST)/atc_bank_tb
	@failed=0; \
	for seed in $(BANK_TEST_SEEDS); do \
	  log=$(BANK_TEST)/seed$$seed.log; \
	  $(BANK_TEST)/atc_bank_tb +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed +period_ns=0.941 > $$log 2>&1; \
	  if grep -v "^- \|^ *$$" $$log | tail -n 1 | grep -qx "BENCH PASS"; then echo "PASS bank seed $$seed"; \
	  else echo "FAIL bank seed $$seed (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed

bank-test-4state:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@mkdir -p $(BANK_TEST)
	@failed=0; \
	for seed in $(BANK_TEST_SEEDS); do \
	  log=$(BANK_TEST)/seed$$seed.four_state.log; \
	  $(FOUR_STATE_SIM) -f tests/bank/atc_bank_tb.f --top atc_bank_tb +seed=$$seed > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -v "^ *$$" $$log | tail -n 1 | grep -qx "BENCH PASS"; then echo "PASS bank seed $$seed, four-state"; \
	  else echo "FAIL bank seed $$seed, four-state (see $$log)"; failed=1; fi; \
	done; \
	exit $$failed
