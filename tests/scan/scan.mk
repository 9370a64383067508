# Scan shift through every chain of the partition's and the top's netlists
SCAN_DIR ?= build/scan
SCAN_BANK_NETLIST ?= $(BANK)/final.v
SCAN_TOP_NETLIST ?= $(TOP)/final.v

# Cell models of netlist runs: the kit's regular-Vt models, our own for the macros and the two
# wrapped cells, and the other Vts as thin modules around their regular-Vt twins
NETLIST_KIT_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_KIT_MODELS = $(wildcard $(NETLIST_KIT_DIR)/asap7sc7p5t_*.v) $(NETLIST_KIT_DIR)/empty.v
NETLIST_OWN_MODELS = $(wildcard tb/models/*.sv)

# $(call netlist_models,FOLDER,NETLISTS) writes FOLDER/cells.v and the file list FOLDER/models.f
netlist_models = ( test -d "$(NETLIST_KIT_DIR)" || { echo "no cell models in $(NETLIST_KIT_DIR)"; exit 1; }; \
  python3 tests/scan/cell_models.py --models $(NETLIST_KIT_MODELS) $(NETLIST_OWN_MODELS) --out $(1)/cells.v $(2) \
  && { printf '%s\n' $(NETLIST_OWN_MODELS) $(1)/cells.v; printf -- '-v %s\n' $(NETLIST_KIT_MODELS); } > $(1)/models.f )

# $(call scan_shift,TOP,FOLDER,NETLIST,BLOCK NETLISTS,TRACER OPTIONS) traces the chains, shifts through
# them, and passes when both find every chain whole
scan_trace = python3 tests/scan/scan_chains.py --models $(NETLIST_KIT_MODELS) $(NETLIST_OWN_MODELS) $(2)/cells.v \
    $(addprefix --block ,$(4)) $(5) --top $(1) --out $(2)/chains.svh $(3) > $(2)/chains.log
scan_shift = ( $(call scan_trace,$(1),$(2),$(3),$(4),$(5)); traced=$$?; \
  $(FOUR_STATE_SIM) +incdir+$(2) +incdir+tests/scan tests/scan/$(1)_scan_tb.sv $(3) $(4) -f $(2)/models.f \
    --top $(1)_scan_tb > $(2)/shift.log 2>&1; shifted=$$?; \
  grep -h "^scan chains:" $(2)/chains.log; grep -h "^FAULT" $(2)/chains.log | head -20; \
  grep -h "^SCAN\|ERROR" $(2)/shift.log; \
  test $$traced -eq 0 && test $$shifted -eq 0 && grep -q "^SCAN PASS" $(2)/shift.log )

.PHONY: scan scan-bank scan-top scan-cut scan-lockup

scan: scan-bank scan-top scan-cut scan-lockup

scan-bank:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(SCAN_DIR)/bank && mkdir -p $(SCAN_DIR)/bank
	@$(call netlist_models,$(SCAN_DIR)/bank,$(SCAN_BANK_NETLIST))
	@$(call scan_shift,atc_bank,$(SCAN_DIR)/bank,$(SCAN_BANK_NETLIST))

scan-top:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(SCAN_DIR)/top && mkdir -p $(SCAN_DIR)/top
	@$(call netlist_models,$(SCAN_DIR)/top,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST))
	@$(call scan_shift,lyndhurst_atc,$(SCAN_DIR)/top,$(SCAN_TOP_NETLIST),$(SCAN_BANK_NETLIST),--lockups)

# A copy of the partition's netlist with one link cut must fail
scan-cut:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(SCAN_DIR)/cut && mkdir -p $(SCAN_DIR)/cut
	@python3 tests/scan/cut_scan_link.py $(SCAN_BANK_NETLIST) --out $(SCAN_DIR)/cut/atc_bank.v
	@$(call netlist_models,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/atc_bank.v)
	@if $(call scan_shift,atc_bank,$(SCAN_DIR)/cut,$(SCAN_DIR)/cut/atc_bank.v); then \
	  echo "scan check passed a netlist with a cut chain"; exit 1; \
	fi; \
	grep -q "^FAULT.*SI is open" $(SCAN_DIR)/cut/chains.log && grep -q "SCAN FAIL" $(SCAN_DIR)/cut/shift.log \
	  && echo "scan check fails on the cut chain, as it must"

# Copies of the top's netlist with one lock-up latch on the capturing flop's clock, and with one
# bypassed, must fail the trace
scan-lockup:
	@rm -rf $(SCAN_DIR)/lockup && mkdir -p $(SCAN_DIR)/lockup/wrong_clock $(SCAN_DIR)/lockup/bypassed
	@python3 tests/scan/break_lockup.py $(SCAN_TOP_NETLIST) --top lyndhurst_atc \
	  --wrong-clock $(SCAN_DIR)/lockup/wrong_clock/lyndhurst_atc.v --bypassed $(SCAN_DIR)/lockup/bypassed/lyndhurst_atc.v
	@$(call netlist_models,$(SCAN_DIR)/lockup,$(SCAN_TOP_NETLIST) $(SCAN_BANK_NETLIST))
	@for case in wrong_clock bypassed; do \
	  folder=$(SCAN_DIR)/lockup/$$case; cp $(SCAN_DIR)/lockup/cells.v $$folder/; \
	  if $(call scan_trace,lyndhurst_atc,$$folder,$$folder/lyndhurst_atc.v,$(SCAN_BANK_NETLIST),--lockups); then \
	    echo "scan trace passed a netlist with a lock-up latch $$case"; exit 1; \
	  fi; \
	  grep -h "^FAULT" $$folder/chains.log | head -3; \
	done; \
	grep -q "^FAULT.*is clocked from" $(SCAN_DIR)/lockup/wrong_clock/chains.log \
	  && grep -q "^FAULT.*has no lock-up latch" $(SCAN_DIR)/lockup/bypassed/chains.log \
	  && echo "scan trace fails on both lock-up latch faults, as it must"
