# Top flow: synthesis with the partition as a hardened block, layout to GDS, and the views for integration
TOP ?= build/top
TOP_SDC := flow/sdc/lyndhurst_atc.sdc
TOP_BANK_LEF ?= $(BANK)/views/atc_bank.lef
TOP_BANK_VIEWS ?= $(BANK)/views
# The partition's own modules stay out: the top sees atc_bank through its views.
BANK_ONLY_RTL := $(wildcard rtl/atc_bank*.sv rtl/atc_sram_*.sv rtl/atc_walk_bitmap.sv)
TOP_RTL ?= rtl/atc_pkg.sv $(filter-out rtl/atc_pkg.sv $(BANK_ONLY_RTL),$(sort $(wildcard rtl/*.sv)))
TOP_SHARED := $(wildcard flow/common/*.tcl) flow/top/read_views.tcl flow/top/boundary_nets.tcl flow/top/modes.tcl flow/top/rows.tcl $(TOP_SDC) tools/tools.mk $(wildcard tools/hooks/*.tcl) \
  $(TOP_BANK_LEF) $(TOP_BANK_VIEWS)/atc_bank_slow.lib
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
TOP_CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_LAYOUT_ENV := TOP_BUILD=$(TOP) TOP_BANK_LEF=$(TOP_BANK_LEF) TOP_BANK_VIEWS=$(TOP_BANK_VIEWS)

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-repair top-final top-gds top-views top-sources top-early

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
	@$(STAMP) $@ $< flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/pins.tcl flow/top/boundary.tcl flow/top/scan_swap.tcl \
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
	@$(STAMP) $@ $< flow/top/place.tcl flow/top/result_buffers.tcl flow/top/port_stage.tcl flow/top/port_buffers.tcl flow/top/test_tree.tcl flow/top/scan_stitch.tcl flow/top/report.tcl $(TOP_SHARED)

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

# Clock trees
top-cts: $(TOP)/cts.odb

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	@$(STAMP) $@ $< flow/top/cts.tcl flow/top/report.tcl $(TOP_SHARED)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/cts.tcl,$(TOP)/cts.log)
	python3 flow/scripts/check_log.py $(TOP)/cts.log

# Routing
top-route: $(TOP)/route.odb

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	@$(STAMP) $@ $< flow/top/route.tcl flow/top/route_wires.tcl flow/top/route_layers.tcl flow/top/spine_stacks.tcl flow/top/report.tcl $(TOP_SHARED)

# Two sessions: the first global route and the repairs on it, then the full route of the result
$(TOP)/route.odb: $(TOP)/route.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/route.tcl,$(TOP)/route.log)
	python3 flow/scripts/check_log.py $(TOP)/route.log
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/route_wires.tcl,$(TOP)/route_wires.log)
	python3 flow/scripts/check_log.py $(TOP)/route_wires.log

# Repair on extracted wires
top-repair: $(TOP)/repair.odb

$(TOP)/repair.stamp: $(TOP)/route.odb FORCE
	@$(STAMP) $@ $< flow/top/repair.tcl flow/top/report.tcl $(TOP_SHARED)

$(TOP)/repair.odb: $(TOP)/repair.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/repair.tcl,$(TOP)/repair.log)
	python3 flow/scripts/check_log.py $(TOP)/repair.log

# Final database: the ECO on the routed database, fill, the netlist
top-final: $(TOP)/final.odb

$(TOP)/final.stamp: $(TOP)/repair.odb FORCE
	@$(STAMP) $@ $< flow/top/eco.tcl flow/top/report.tcl $(TOP_SHARED)

$(TOP)/final.odb: $(TOP)/final.stamp
	$(TOP_LAYOUT_ENV) $(call layout,flow/top/eco.tcl,$(TOP)/final.log)
	python3 flow/scripts/check_log.py $(TOP)/final.log

# GDS: the top's wires and the kit's cells, then the partition's own GDS in its eight places
TOP_BANK_GDS ?= $(BANK)/final.gds
TOP_LEFS := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_BANK_LEF)

top-gds: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.odb $(TOP_BANK_GDS) flow/scripts/stream.py flow/scripts/merge_gds.py
	python3 flow/scripts/stream.py $(TOP)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt --lef $(TOP_LEFS) \
	  --cells $(BANK_CELL_GDS) --output $(TOP)/final_top_only.gds
	python3 flow/scripts/merge_gds.py $(TOP)/final_top_only.gds --block $(TOP_BANK_GDS) --output $@

# Views for chip integration: abstract, netlist, constraints, and a timing model and parasitics for
# each corner, each corner in a session of its own
top-views: $(TOP)/views/lyndhurst_atc.lef

top_views = TOP_VIEWS=$(TOP)/views TOP_VIEW_CORNER=$(1) $(TOP_LAYOUT_ENV)

$(TOP)/views/lyndhurst_atc.lef: $(TOP)/final.odb flow/top/views.tcl $(TOP_SHARED)
	rm -rf $(TOP)/views && mkdir -p $(TOP)/views
	TOP_VIEW_ABSTRACT=1 $(call top_views,slow) $(call layout,flow/top/views.tcl,$(TOP)/views/slow.log)
	$(call top_views,typical) $(call layout,flow/top/views.tcl,$(TOP)/views/typical.log)
	$(call top_views,fast) $(call layout,flow/top/views.tcl,$(TOP)/views/fast.log)
	python3 flow/scripts/check_log.py $(TOP)/views/*.log
	cp $(TOP)/final.v $(TOP)/views/lyndhurst_atc.v
	cp $(TOP_SDC) upf/lyndhurst_atc.upf $(TOP)/views/

# The top from synthesis to GDS and views
top: top-gds top-views
