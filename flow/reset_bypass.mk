# Test bypass of the reset synchronisers in the top's final netlist, and the bad cases that the check must refuse
RESET_BYPASS := python3 flow/signoff/reset_bypass.py --liberty $(SLOW_LIBS) --test-port test_mode
RESET_BYPASS_CASES := tests/cases/reset_bypass_bad

.PHONY: reset-bypass reset-bypass-refuse

reset-bypass:
	@mkdir -p $(OWN_CHECKS)
	$(RESET_BYPASS) --reset rst_n presetn --netlist $(TOP)/final.v \
	  > $(OWN_CHECKS)/reset_bypass.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/reset_bypass.rpt; exit $$status

# Each case is one synchroniser of rst_n with its bypass and a register reset through it
# $(call reset_bypass_case,NETLIST)
reset_bypass_case = $(RESET_BYPASS) --reset rst_n --netlist $(RESET_BYPASS_CASES)/$(1)

reset-bypass-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call reset_bypass_case,good.v) > $(OWN_CHECKS)/refuse.log 2>&1 \
	  || { cat $(OWN_CHECKS)/refuse.log; echo "reset_bypass fails the small top without a fault"; exit 1; }
	@$(call expect_failure,$(call reset_bypass_case,no_stage2_term.v),reset_bypass,rst_n reaches its output)
	@$(call expect_failure,$(call reset_bypass_case,reset_to_data.v),reset_bypass,neither a clear pin)
	@$(call expect_failure,$(call reset_bypass_case,no_synchroniser.v),reset_bypass,no reset synchroniser)
