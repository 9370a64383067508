# Four-state runs from an unknown start, on the RTL and on the netlists: no control output may be
# unknown after the resets
XPROP_DIR ?= build/xprop
XPROP_TOP_NETLIST ?= $(TOP)/final.v
XPROP_BANK_NETLIST ?= $(BANK)/final.v
XPROP_BENCH := tb/atc_regulator.sv tests/xprop/atc_xprop_tb.sv
# The RTL run reads the testbench's file list without the bench's own files
XPROP_FILE_LIST ?= tb/atc_tb.f
XPROP_BENCH_ONLY := tb/atc_ref_model.sv tb/atc_scoreboard.sv tb/atc_regulator.sv tb/atc_tb.sv

# $(call xprop_run,FOLDER,SOURCES) passes on a clean exit with XPROP PASS
xprop_run = ( $(FOUR_STATE_SIM) +incdir+tests/xprop $(XPROP_BENCH) $(2) --top atc_xprop_tb > $(1)/xprop.log 2>&1; \
  status=$$?; grep -h "^XPROP\|ERROR" $(1)/xprop.log; test $$status -eq 0 && grep -q "^XPROP PASS" $(1)/xprop.log )

.PHONY: xprop xprop-rtl xprop-netlist xprop-reset-dropped

xprop: xprop-rtl xprop-netlist xprop-reset-dropped

xprop-rtl:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(XPROP_DIR)/rtl && mkdir -p $(XPROP_DIR)/rtl
	@$(call xprop_run,$(XPROP_DIR)/rtl,$(filter-out $(addprefix %/,$(notdir $(XPROP_BENCH_ONLY))),$(shell cat $(XPROP_FILE_LIST))))

xprop-netlist:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(XPROP_DIR)/netlist && mkdir -p $(XPROP_DIR)/netlist
	@$(call netlist_models,$(XPROP_DIR)/netlist,$(XPROP_TOP_NETLIST) $(XPROP_BANK_NETLIST))
	@$(call xprop_run,$(XPROP_DIR)/netlist,$(XPROP_TOP_NETLIST) $(XPROP_BANK_NETLIST) -f $(XPROP_DIR)/netlist/models.f)

# A copy of the top's netlist whose inv_done flop has no reset must fail
xprop-reset-dropped:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(XPROP_DIR)/reset_dropped && mkdir -p $(XPROP_DIR)/reset_dropped
	@python3 tests/xprop/drop_reset.py $(XPROP_TOP_NETLIST) --top lyndhurst_atc --output inv_done \
	  --out $(XPROP_DIR)/reset_dropped/lyndhurst_atc.v
	@$(call netlist_models,$(XPROP_DIR)/reset_dropped,$(XPROP_DIR)/reset_dropped/lyndhurst_atc.v $(XPROP_BANK_NETLIST))
	@if $(call xprop_run,$(XPROP_DIR)/reset_dropped,$(XPROP_DIR)/reset_dropped/lyndhurst_atc.v $(XPROP_BANK_NETLIST) \
	    -f $(XPROP_DIR)/reset_dropped/models.f); then \
	  echo "four-state check passed a netlist with a flop that has no reset"; exit 1; \
	fi; \
	grep -q "core control outputs.*x" $(XPROP_DIR)/reset_dropped/xprop.log \
	  && echo "four-state check fails on the flop without reset, as it must"
