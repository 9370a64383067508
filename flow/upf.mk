# Power intent against the top's final netlist, and the bad cases that the check must refuse
UPF := upf/lyndhurst_atc.upf
UPF_CELL_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
UPF_CHECK := python3 flow/signoff/upf_check.py --test-port test_mode
UPF_CASES := tests/cases/upf_bad

.PHONY: upf-check upf-check-refuse

upf-check:
	@mkdir -p $(OWN_CHECKS)
	$(UPF_CHECK) --upf $(UPF) --netlist $(TOP)/final.v --def $(TOP)/final.def --lef $(UPF_CELL_LEFS) $(TOP_BANK_LEF) \
	  > $(OWN_CHECKS)/upf_check.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/upf_check.rpt; exit $$status

# Each case is the small top of tests/cases/upf_bad with one fault, in its UPF, netlist or DEF
# $(call upf_case,UPF,NETLIST,DEF)
upf_case = $(UPF_CHECK) --upf $(UPF_CASES)/$(1) --netlist $(UPF_CASES)/$(2) --def $(UPF_CASES)/$(3) \
  --lef $(UPF_CELL_LEFS) $(UPF_CASES)/atc_bank.lef

upf-check-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call upf_case,lyndhurst_atc.upf,lyndhurst_atc.v,lyndhurst_atc.def) > $(OWN_CHECKS)/refuse.log 2>&1 \
	  || { cat $(OWN_CHECKS)/refuse.log; echo "upf_check fails the small top without a fault"; exit 1; }
	@$(call expect_failure,$(call upf_case,lyndhurst_atc.upf,bypass.v,lyndhurst_atc.def),upf_check,other than through its clamp)
	@$(call expect_failure,$(call upf_case,lyndhurst_atc.upf,wrong_control.v,lyndhurst_atc.def),upf_check,comes from)
	@$(call expect_failure,$(call upf_case,sense_high.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,does not isolate)
	@$(call expect_failure,$(call upf_case,clamp_in_banks.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,inside PD_BANKS)
	@$(call expect_failure,$(call upf_case,lyndhurst_atc.upf,lyndhurst_atc.v,clamp_on_switched.def),upf_check,pin is on VDD_SW)
	@$(call expect_failure,$(call upf_case,clamp_high.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,clamps of iso_bank1 hold 0)
	@$(call expect_failure,$(call upf_case,aon_off.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,turns off VDD_AON)
	@$(call expect_failure,$(call upf_case,lyndhurst_atc.upf,unconnected.v,lyndhurst_atc.def),upf_check,is not connected)
	@$(call expect_failure,$(call upf_case,missing_port.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,which does not exist)
	@$(call expect_failure,$(call upf_case,missing_partition.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,u_bank2 does not exist)
	@$(call expect_failure,$(call upf_case,missing_signal.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,clamp_reg.5. of iso_bank1 does not exist)
	@$(call expect_failure,$(call upf_case,unbraced.upf,lyndhurst_atc.v,lyndhurst_atc.def),upf_check,Tcl substitution)
	@$(call expect_failure,$(call upf_case,lyndhurst_atc.upf,hierarchical.v,lyndhurst_atc.def),upf_check,not flat)
