# Reports on the layouts that no stage writes itself

.PHONY: cell-usage-top cell-usage-bank cell-usage-refuse

# Cells by purpose at each stage
CELL_USAGE := python3 flow/scripts/cell_usage.py
CELL_USAGE_LEFS = $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_STAGE_DEFS ?= $(foreach stage,place cts global_route route repair final,$(TOP)/$(stage).def)
BANK_STAGE_DEFS ?= $(foreach stage,place cts global_route route hold final,$(BANK)/$(stage).def)
TOP_CELL_USAGE ?= $(TOP)/cell_usage
BANK_CELL_USAGE ?= $(BANK)/cell_usage

cell-usage-top:
	$(CELL_USAGE) $(TOP_STAGE_DEFS) --lef $(CELL_USAGE_LEFS) $(TOP_BANK_LEF) --partition atc_bank --strips \
	  --report $(TOP_CELL_USAGE).rpt --csv $(TOP_CELL_USAGE).csv > $(TOP_CELL_USAGE).log 2>&1 \
	  || { cat $(TOP_CELL_USAGE).log; exit 1; }
	@sed -n '/^Cells each stage inserted/,/^endpoints change/p' $(TOP_CELL_USAGE).rpt

cell-usage-bank:
	$(CELL_USAGE) $(BANK_STAGE_DEFS) --lef $(CELL_USAGE_LEFS) $(foreach macro,$(BANK_MACROS),$(KIT_DIR)/lef/$(macro).lef) \
	  --report $(BANK_CELL_USAGE).rpt --csv $(BANK_CELL_USAGE).csv > $(BANK_CELL_USAGE).log 2>&1 \
	  || { cat $(BANK_CELL_USAGE).log; exit 1; }
	@sed -n '/^Cells each stage inserted/,/^endpoints change/p' $(BANK_CELL_USAGE).rpt

# The report must refuse a stage that inserts cells under a name of no rule
CI_TARGETS += cell-usage-refuse
cell-usage-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,$(CELL_USAGE) tests/cases/cell_usage_bad/place.def tests/cases/cell_usage_bad/cts.def \
	  --lef $(CELL_USAGE_LEFS) --report $(OWN_CHECKS)/cell_usage_bad.rpt --csv $(OWN_CHECKS)/cell_usage_bad.csv,cell_usage,unclassified)
