# Release 1.4: a functional ECO on release 1.3's routed top
# The released sources stay as they are, so that the top above still builds release 1.3. The ECO's
# RTL and bench are patches that make applies to a copy of them under $(ECO)/src.
ECO ?= build/eco
ECO_SRC := $(ECO)/src
ECO_TOP ?= $(ECO)/top
ECO_START ?= $(TOP)/final.odb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF ?= signoff/lyndhurst_atc_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/lyndhurst_atc_eco
ECO_RELEASED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.sv)) designs/lyndhurst_atc.json
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco eco-src eco-synth eco-diff eco-final eco-gds eco-views eco-bench

eco-src: $(ECO_SRC)/designs/lyndhurst_atc.json

# Patched copy of the sources
# The copy's file lists name the copy, so that the sign-off command and the bench read the patched
# files from the project's root.
$(ECO)/src.stamp: FORCE
	@$(STAMP) $@ $(ECO_RELEASED) $(ECO_PATCHES) flow/eco.mk

$(ECO_SRC)/designs/lyndhurst_atc.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_RELEASED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/designs/lyndhurst_atc.json
	sed -i 's#^\(rtl\|tb\)/#$(ECO_SRC)/\1/#' $(ECO_SRC)/tb/atc_tb.f
	! grep -n '"\(rtl\|tb\)/' $(ECO_SRC)/designs/lyndhurst_atc.json

# Synthesis of the patched top, with the script and settings of release 1.3
eco-synth: $(ECO)/synth/synth.v

$(ECO)/synth.stamp: $(ECO_SRC)/designs/lyndhurst_atc.json FORCE
	@$(STAMP) $@ $(ECO_TOP_RTL) tools/synth.tcl $(TOP_SHARED)

$(ECO)/synth/synth.v: SYNTH_RESETS := rst_n presetn
$(ECO)/synth/synth.v: $(ECO)/synth.stamp
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth
	SYNTH_MACRO_LIBS=$(TOP_BANK_VIEWS)/atc_bank_slow.lib \
	  $(call synthesize,lyndhurst_atc,$(ECO_TOP_RTL),$(TOP_SDC),$(ECO)/synth)
	python3 flow/scripts/check_log.py $(ECO)/synth/synth.log


# Difference of the resynthesized top against the start's netlist
eco-diff: $(ECO)/diff.tcl

$(ECO)/diff.tcl: $(ECO)/synth/synth.v $(TOP)/final.v flow/eco/netlist_diff.py
	python3 flow/eco/netlist_diff.py --start $(TOP)/final.v --resynthesized $(ECO)/synth/synth.v \
	  --liberty $(SLOW_LIBS) $(TOP_BANK_VIEWS)/atc_bank_slow.lib --keep-loads 'fill_*' 'inv_*' \
	  --ignore-outputs 'scan_out*' --out $(ECO)/diff.json --tcl $@

# The ECO on the routed top, then fill and the netlist
# A call that takes the ECO's top as the top reads this database as it stands.
eco-final: $(ECO_TOP)/final.odb

ifneq ($(TOP),$(ECO_TOP))

$(ECO_TOP)/final.stamp: $(ECO)/diff.tcl $(ECO_START) FORCE
	@$(STAMP) $@ $(ECO)/diff.tcl $(ECO_START) flow/eco/eco.tcl flow/top/report.tcl $(TOP_SHARED)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.stamp
	ECO_BUILD=$(ECO_TOP) ECO_START=$(ECO_START) ECO_DIFF=$(ECO)/diff.tcl $(TOP_LAYOUT_ENV) \
	  $(call layout,flow/eco/eco.tcl,$(ECO_TOP)/final.log)
	python3 flow/scripts/check_log.py $(ECO_TOP)/final.log
endif

# GDS, views and checks of the ECO's top, by the top's own rules
# The ECO's final database stands in for the top's, so the top's stages behind it must not run.
ECO_AS_TOP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP=$(ECO_TOP) -o $(ECO_TOP)/final.odb

eco-gds: $(ECO_TOP)/final.odb
	$(ECO_AS_TOP) $(ECO_TOP)/final.gds

eco-views: $(ECO_TOP)/final.odb
	$(ECO_AS_TOP) $(ECO_TOP)/views/lyndhurst_atc.lef

# The ECO from the patched sources to GDS and views
eco: eco-gds eco-views

# The difference must refuse a cone that reads an input that must gain no load: here the APB inputs,
# which the ECO's read path takes
eco-diff-refuse: $(ECO)/synth/synth.v $(TOP)/final.v
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/eco/netlist_diff.py --start $(TOP)/final.v --resynthesized $(ECO)/synth/synth.v \
	  --liberty $(SLOW_LIBS) $(TOP_BANK_VIEWS)/atc_bank_slow.lib --keep-loads 'fill_*' 'inv_*' 'apb_p*' \
	  --ignore-outputs 'scan_out*' --out $(OWN_CHECKS)/refuse_diff.json --tcl $(OWN_CHECKS)/refuse_diff.tcl,netlist_diff,must gain no load)

# Picture of the cells that the ECO added and removed, over the routed top
ECO_PICTURE ?= runs/eco_cells.png

.PHONY: eco-picture

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(TOP)/final.def $(ECO_TOP)/final.def $(ECO)/diff.json flow/scripts/eco_picture.py flow/scripts/picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/scripts/eco_picture.py --start $(TOP)/final.def --eco $(ECO_TOP)/final.def --diff $(ECO)/diff.json \
	  --lef $(TOP_CELL_LEFS) $(TOP_BANK_LEF) --output $@
