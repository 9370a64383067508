# Top flow: synthesis with the partition as a hardened block, floorplan, placement
TOP ?= build/top
TOP_SDC := flow/sdc/lyndhurst_atc.sdc
TOP_BANK_LEF ?= $(BANK)/views/atc_bank.lef
TOP_BANK_VIEWS ?= $(BANK)/views
# The partition's own modules stay out: the top sees atc_bank through its views.
BANK_ONLY_RTL := $(wildcard rtl/atc_bank*.sv rtl/atc_sram_*.sv rtl/atc_walk_bitmap.sv)
TOP_RTL ?= rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv $(BANK_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SHARED := $(wildcard flow/common/*.tcl) flow/top/read_views.tcl $(TOP_SDC) tools/tools.mk \
  $(TOP_BANK_LEF) $(TOP_BANK_VIEWS)/atc_bank_slow.lib
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_LAYOUT_ENV := TOP_BUILD=$(TOP) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS)

.PHONY: top-synth top-floorplan top-place top-sources top-early

top-synth: $(TOP)/synth/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-place: $(TOP)/place.odb

# Synthesis, with atc_bank taken from its timing view
$(TOP)/synth.stamp: FORCE
	@$(STAMP) $@ $(TOP_RTL) tools/synth.tcl $(TOP_SHARED)

$(TOP)/synth/synth.v: SYNTH_RESETS := rst_n presetn
$(TOP)/synth/synth.v: $(TOP)/synth.stamp
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	SYNTH_MACRO_LIBS=$(TOP_BANK_VIEWS)/atc_bank_slow.lib \
	  $(call synthesize,lyndhurst_atc,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth)
	python3 flow/scripts/check_log.py $(TOP)/synth/synth.log

# Floorplan, grid, pins and the cells beside the partitions' pins
$(TOP)/floorplan.stamp: $(TOP)/synth/synth.v FORCE
	@$(STAMP) $@ $< flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/boundary.tcl \
	  flow/scripts/top_floorplan.py flow/scripts/top_pins.py $(TOP_SHARED)

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	python3 flow/scripts/top_floorplan.py --netlist $(TOP)/synth/synth.v --bank-lef $(TOP_BANK_LEF) \
	  --cell-lef $(TOP_CELL_LEFS) --out $(TOP)/floorplan_numbers.tcl
	python3 flow/scripts/top_pins.py --netlist $(TOP)/synth/synth.v --floorplan $(TOP)/floorplan_numbers.tcl \
	  --out $(TOP)/pins_plan.tcl
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/floorplan.tcl,$(TOP)/floorplan.log)
	python3 flow/scripts/check_log.py $(TOP)/floorplan.log

# Placement
$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/report.tcl $(TOP_SHARED)

$(TOP)/place.odb: $(TOP)/place.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/place.tcl,$(TOP)/place.log)
	python3 flow/scripts/check_log.py $(TOP)/place.log

# Feed points for sign-off's IR check, over each bump's pad
top-sources: $(TOP)/place.odb
	python3 flow/scripts/top_bumps.py --def $(TOP)/place.def --floorplan $(TOP)/floorplan_numbers.tcl \
	  --out signoff/lyndhurst_atc.sources.toml

# Constraints and taps of the placed top against its limits
top-early: $(TOP)/place.odb
	$(SIGNOFF) run signoff/lyndhurst_atc.toml --early $(TOP)/place.def
