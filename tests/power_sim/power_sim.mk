# Four-state run of the top's final netlist with the partition's final netlist through power-down,
# power-up and a rail loss
POWER_DIR ?= build/power_sim
POWER_TOP_NETLIST ?= $(TOP)/final.v
POWER_BANK_NETLIST ?= $(BANK)/final.v
POWER_BENCH := tb/atc_regulator.sv tests/power_sim/atc_power_tb.sv

# $(call power_run,FOLDER,TOP NETLIST) passes on a clean exit with POWER PASS
power_run = ( python3 tests/power_sim/bank_power.py --top $(2) --bank $(POWER_BANK_NETLIST) --out $(1)/bank_power.svh \
  && $(call netlist_models,$(1),$(2) $(POWER_BANK_NETLIST)) \
  && { $(FOUR_STATE_SIM) +incdir+tests/xprop +incdir+$(1) $(POWER_BENCH) $(2) $(POWER_BANK_NETLIST) -f $(1)/models.f \
         --top atc_power_tb > $(1)/power.log 2>&1; status=$$?; grep -h "^POWER\|ERROR" $(1)/power.log; \
       test $$status -eq 0 && grep -q "^POWER PASS" $(1)/power.log; } )

.PHONY: power-sim power-sim-final power-sim-bypassed

power-sim: power-sim-final power-sim-bypassed

power-sim-final:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(POWER_DIR)/final && mkdir -p $(POWER_DIR)/final
	@$(call power_run,$(POWER_DIR)/final,$(POWER_TOP_NETLIST))

# A copy of the top's netlist with the res_valid clamp of u_bank3 held open must fail
power-sim-bypassed:
	@test -n "$(FOUR_STATE_SIM)" || { echo "FOUR_STATE_SIM is not set: include the tools make file"; exit 1; }
	@rm -rf $(POWER_DIR)/bypassed && mkdir -p $(POWER_DIR)/bypassed
	@python3 tests/power_sim/bypass_clamp.py $(POWER_TOP_NETLIST) --clamp "u_clamp3.g_bit[50].u_and" \
	  --out $(POWER_DIR)/bypassed/lyndhurst_atc.v
	@if $(call power_run,$(POWER_DIR)/bypassed,$(POWER_DIR)/bypassed/lyndhurst_atc.v); then \
	  echo "power simulation passed a netlist with a clamp held open"; exit 1; \
	fi; \
	grep -q "an unknown passes a clamp" $(POWER_DIR)/bypassed/power.log \
	  && echo "power simulation fails on the open clamp, as it must"
