# Pictures for the README and the run records, drawn with KLayout
PICTURE ?= runs/layout.png
DROP_MAP_DIR ?= runs
DROP_MAP_RAILS := VDD_SW VDD_AON
TOP_SIGNOFF_OUT ?= build/signoff/lyndhurst_atc
PYTHON_EXE ?= python3

.PHONY: picture drop-maps

# Floorplan picture of the top, committed
picture: $(PICTURE)

$(PICTURE): $(TOP)/final.gds $(TOP)/final.def $(TOP_BANK_LEF) flow/scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/picture.py --gds $(TOP)/final.gds --def $(TOP)/final.def \
	  --lef $(BANK_LEFS) $(TOP_BANK_LEF) --output $@

# Static IR drop of each rail of the top, from its sign-off run
DROP_MAPS := $(foreach rail,$(DROP_MAP_RAILS),$(DROP_MAP_DIR)/ir_$(rail).png)

drop-maps: $(DROP_MAPS)

$(DROP_MAPS): $(DROP_MAP_DIR)/ir_%.png: $(TOP_SIGNOFF_OUT)/ir/%.voltage.csv $(TOP_SIGNOFF_OUT)/report.json \
  flow/scripts/drop_map.py flow/scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/drop_map.py $(TOP_SIGNOFF_OUT)/ir --net $* --lef $(TOP_BANK_LEF) --output $@
