# Hand-off views for chip integration, from the release layout of both levels and their sign-off runs
HANDOFF ?= build/handoff
BANK_SIGNOFF_OUT ?= build/signoff/atc_bank
TOP_SIGNOFF_OUT ?= build/signoff/lyndhurst_atc
OWN_CHECKS ?= build/own_checks
HANDOFF_CORNERS := slow typical fast
HANDOFF_TOP_MODES := func banks_off scan_shift
HANDOFF_BANK_MODES := func scan_shift
HANDOFF_TOP_NETS := VDD_AON VDD_SW VSS

# Reports of a sign-off run judge the layout that the run read. A run on another layout than the
# release fails the target, unless HANDOFF_ALLOW_OTHER_LAYOUT = 1, which the manifest then states.
HANDOFF_ALLOW_OTHER_LAYOUT ?= 0

.PHONY: handoff

# The hand-off names the files that it gathers by their absolute paths, which no rule of the flow
# matches. It therefore never rebuilds a layout that sign-off has judged, and a file that is missing
# stops make with no rule to make it.
handoff_release = $(abspath $(1))

# $(call handoff_add,FILE,SOURCE,USE): one file of the hand-off, where it comes from and what it serves
define handoff_view
HANDOFF_FILES += $(1)
handoff_source.$(1) := $(2)
handoff_use.$(1) := $(3)
$(HANDOFF)/$(1): $(call handoff_release,$(2))
endef
handoff_add = $(eval $(call handoff_view,$(1),$(2),$(3)))

# Layout
$(call handoff_add,gds/lyndhurst_atc.gds,$(TOP)/final.gds,layout of the block with the eight partitions merged in (their memories are empty cells))
$(call handoff_add,gds/atc_bank.gds,$(BANK)/final.gds,layout of the partition alone (the memories are empty cells as the kit has no layout for them))
$(call handoff_add,lef/lyndhurst_atc.lef,$(TOP)/views/lyndhurst_atc.lef,abstract of the block for the chip floorplan and routing)
$(call handoff_add,lef/atc_bank.lef,$(BANK)/views/atc_bank.lef,abstract of the partition as the top placed it)
$(call handoff_add,db/lyndhurst_atc.odb,$(TOP)/final.odb,final database of the top in the layout tool)
$(call handoff_add,db/lyndhurst_atc.def,$(TOP)/final.def,the same layout of the top as DEF for other readers)
$(call handoff_add,db/atc_bank.odb,$(BANK)/final.odb,final database of the partition in the layout tool)
$(call handoff_add,db/atc_bank.def,$(BANK)/final.def,the same layout of the partition as DEF for other readers)
$(call handoff_add,upf/lyndhurst_atc.upf,upf/lyndhurst_atc.upf,power intent of both domains and the clamps)

# Netlists
$(call handoff_add,verilog/lyndhurst_atc.v,$(TOP)/final.v,final netlist of the top with the eight atc_bank instances)
$(call handoff_add,verilog/atc_bank.v,$(BANK)/final.v,final netlist of the partition)

# Timing models and parasitics by corner
# ASAP7 has one set of extraction rules, so the corners' parasitics differ only by rounding.
$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_add,lib/lyndhurst_atc_$(corner).lib,$(TOP)/views/lyndhurst_atc_$(corner).lib,timing model of the block at the $(corner) corner) \
  $(call handoff_add,lib/atc_bank_$(corner).lib,$(BANK)/views/atc_bank_$(corner).lib,timing model of the partition at the $(corner) corner) \
  $(call handoff_add,spef/lyndhurst_atc_$(corner).spef,$(TOP)/views/lyndhurst_atc_$(corner).spef,parasitics of the top at the $(corner) corner) \
  $(call handoff_add,spef/atc_bank_$(corner).spef,$(BANK)/views/atc_bank_$(corner).spef,parasitics of one partition at the $(corner) corner (read under each u_bankN)))

# Sign-off reports of each level, on extracted parasitics
$(foreach mode,$(HANDOFF_TOP_MODES), \
  $(call handoff_add,reports/timing/lyndhurst_atc_$(mode)_setup_ss.rpt,$(TOP_SIGNOFF_OUT)/timing/$(mode)/SS/setup.rpt,setup paths of the top at SS in mode $(mode) with the partitions by their timing models) \
  $(call handoff_add,reports/timing/lyndhurst_atc_$(mode)_hold_ff.rpt,$(TOP_SIGNOFF_OUT)/timing/$(mode)/FF/hold.rpt,hold paths of the top at FF in mode $(mode) with the partitions by their timing models))
$(foreach mode,$(HANDOFF_BANK_MODES), \
  $(call handoff_add,reports/timing/atc_bank_$(mode)_setup_ss.rpt,$(BANK_SIGNOFF_OUT)/timing/$(mode)/SS/setup.rpt,setup paths of the partition at SS in mode $(mode)) \
  $(call handoff_add,reports/timing/atc_bank_$(mode)_hold_ff.rpt,$(BANK_SIGNOFF_OUT)/timing/$(mode)/FF/hold.rpt,hold paths of the partition at FF in mode $(mode)))
$(foreach net,$(HANDOFF_TOP_NETS), \
  $(call handoff_add,reports/ir/lyndhurst_atc_$(net).rpt,$(TOP_SIGNOFF_OUT)/ir/$(net).log,static IR drop of $(net) at the top from the bumps to the cells and partition pins at peak power))
$(call handoff_add,reports/ir/atc_bank_VDD.rpt,$(BANK_SIGNOFF_OUT)/ir/VDD.log,static IR drop of the partition supply VDD (VDD_SW at the top) from its pins to its cells at peak power)
$(call handoff_add,reports/ir/atc_bank_VSS.rpt,$(BANK_SIGNOFF_OUT)/ir/VSS.log,static IR drop of the partition ground VSS from its pins to its cells at peak power)

# Flat timing of both levels together, from the project's own check
$(foreach mode,$(HANDOFF_TOP_MODES), \
  $(call handoff_add,reports/timing/flat_$(mode)_setup_ss.rpt,$(OWN_CHECKS)/flat/$(mode).slow/setup.rpt,setup paths of the top and its eight partitions timed flat at SS in mode $(mode)) \
  $(call handoff_add,reports/timing/flat_$(mode)_hold_ff.rpt,$(OWN_CHECKS)/flat/$(mode).fast/hold.rpt,hold paths of the top and its eight partitions timed flat at FF in mode $(mode)))

# Copies
# A source that is empty, or a report without its figures, fails the target as a missing one does.
$(HANDOFF)/reports/timing/%: handoff_expect := slack
$(HANDOFF)/reports/ir/%: handoff_expect := Worstcase IR drop
handoff_copy = @test -s $< || { echo "handoff: $(handoff_named) is empty"; exit 1; }; \
  $(if $(handoff_expect),grep -qi '$(handoff_expect)' $< || { echo "handoff: $(handoff_named) has no line with $(handoff_expect)"; exit 1; };) \
  mkdir -p $(@D) && cp $< $@ && echo "handoff: $(patsubst $(HANDOFF)/%,%,$@) from $(handoff_named)"
handoff_named = $(handoff_source.$(patsubst $(HANDOFF)/%,%,$@))
$(foreach file,$(HANDOFF_FILES),$(eval $(HANDOFF)/$(file): | $(HANDOFF)/logs/release.txt ; $$(handoff_copy)))

# Plain SDC of each mode
$(foreach mode,$(HANDOFF_TOP_MODES), \
  $(call handoff_add,sdc/lyndhurst_atc_$(mode).sdc,flow/sdc/lyndhurst_atc.sdc,constraints of the top in mode $(mode) as plain SDC in ps and fF (written by flow/top/write_sdc.tcl)))
$(foreach mode,$(HANDOFF_BANK_MODES), \
  $(call handoff_add,sdc/atc_bank_$(mode).sdc,flow/sdc/atc_bank.sdc,constraints of the partition in mode $(mode) as plain SDC in ps and fF (written by flow/bank/write_sdc.tcl)))

# Each mode is a layout session of its own on the final database and its parasitics. The session
# counts what the source sets in that mode, and fails when the written file differs.
HANDOFF_SDC_TOP_INPUTS := $(call handoff_release,$(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS), \
  $(TOP)/views/lyndhurst_atc_$(corner).spef $(TOP_BANK_VIEWS)/atc_bank_$(corner).lib) $(TOP_BANK_LEF)) \
  flow/top/write_sdc.tcl flow/top/read_views.tcl $(wildcard flow/common/*.tcl)
HANDOFF_SDC_BANK_INPUTS := $(call handoff_release,$(BANK)/final.odb $(foreach corner,$(HANDOFF_CORNERS), \
  $(BANK)/views/atc_bank_$(corner).spef)) flow/bank/write_sdc.tcl $(wildcard flow/common/*.tcl)

$(HANDOFF)/sdc/lyndhurst_atc_%.sdc: $(HANDOFF_SDC_TOP_INPUTS) | $(HANDOFF)/logs/release.txt
	@mkdir -p $(@D) && rm -f $@.bad
	SIGNOFF_MODE=$* HANDOFF_SDC=$@ $(TOP_LAYOUT_ENV) $(call layout,flow/top/write_sdc.tcl,$(HANDOFF)/logs/lyndhurst_atc_$*_sdc.log)
	@python3 flow/scripts/check_log.py $(HANDOFF)/logs/lyndhurst_atc_$*_sdc.log
	@grep -h "^write_sdc" $(HANDOFF)/logs/lyndhurst_atc_$*_sdc.log

$(HANDOFF)/sdc/atc_bank_%.sdc: $(HANDOFF_SDC_BANK_INPUTS) | $(HANDOFF)/logs/release.txt
	@mkdir -p $(@D) && rm -f $@.bad
	SIGNOFF_MODE=$* HANDOFF_SDC=$@ BANK_BUILD=$(BANK) $(call layout,flow/bank/write_sdc.tcl,$(HANDOFF)/logs/atc_bank_$*_sdc.log)
	@python3 flow/scripts/check_log.py $(HANDOFF)/logs/atc_bank_$*_sdc.log
	@grep -h "^write_sdc" $(HANDOFF)/logs/atc_bank_$*_sdc.log

# Release checks
# Each view must be newer than the database that it was written from, and the top's GDS newer than
# the partition's that it holds.
HANDOFF_TOP_VIEWS := $(TOP)/final.gds $(TOP)/views/lyndhurst_atc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/views/lyndhurst_atc_$(corner).lib $(TOP)/views/lyndhurst_atc_$(corner).spef)
HANDOFF_BANK_VIEWS := $(BANK)/final.gds $(BANK)/views/atc_bank.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(BANK)/views/atc_bank_$(corner).lib $(BANK)/views/atc_bank_$(corner).spef)

# $(call handoff_newer,FILES,THAN)
handoff_newer = for file in $(1); do \
  if [ ! -e $$file ] || [ ! $$file -nt $(2) ]; then echo "handoff: $$file is missing or not newer than $(2)"; exit 1; fi; \
  done

# A sign-off run's report.json keeps the digest of the DEF that it judged, so each run is held to the
# release layout.
# $(call signoff_record,RUN FOLDER,RELEASED DEF)
signoff_record = { test -f $(1)/report.json || { echo "$(1): no report.json, so no sign-off run to take reports from"; false; }; } \
  && python3 -c 'import hashlib, json, os, sys; \
  run = json.load(open(sys.argv[1] + "/report.json")); \
  judged = [digest for name, digest in run["inputs"].items() if os.path.normpath(name) == os.path.normpath(sys.argv[2])] \
    or sorted(set(digest for name, digest in run["inputs"].items() if name.endswith(".def"))); \
  released = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  same = judged == [released]; \
  print("%s: signoff %s, verdict %s, on %s" % (sys.argv[1], run["version"], run["verdict"], \
    "the released layout" if same else "ANOTHER LAYOUT than %s (judged %s, released %s)" % (sys.argv[2], \
    " ".join(digest[:12] for digest in judged) or "none", released[:12]))); \
  sys.exit(0 if same or sys.argv[3] == "1" else 1)' $(1) $(2) $(HANDOFF_ALLOW_OTHER_LAYOUT)

# The flat check keeps no record of its inputs; a run older than either layout cannot be of it.
HANDOFF_FLAT_SUMMARIES := $(foreach mode,$(HANDOFF_TOP_MODES),$(foreach corner,slow fast,$(OWN_CHECKS)/flat/$(mode).$(corner)/summary.txt))

$(HANDOFF)/logs/release.txt: FORCE
	@mkdir -p $(@D)
	@$(call handoff_newer,$(HANDOFF_TOP_VIEWS) $(TOP)/final.def $(TOP)/final.v,$(TOP)/final.odb)
	@$(call handoff_newer,$(HANDOFF_BANK_VIEWS) $(BANK)/final.def $(BANK)/final.v,$(BANK)/final.odb)
	@$(call handoff_newer,$(TOP)/final.gds,$(BANK)/final.gds)
	@for summary in $(HANDOFF_FLAT_SUMMARIES); do \
	  if [ ! -s $$summary ] || grep -q "^FAIL" $$summary; then echo "handoff: $$summary is missing or failed"; exit 1; fi; \
	done
	@$(call handoff_newer,$(HANDOFF_FLAT_SUMMARIES),$(TOP)/final.def)
	@$(call handoff_newer,$(HANDOFF_FLAT_SUMMARIES),$(BANK)/final.def)
	@status=0; rm -f $@.new; \
	$(call signoff_record,$(TOP_SIGNOFF_OUT),$(TOP)/final.def) >> $@.new || status=1; \
	$(call signoff_record,$(BANK_SIGNOFF_OUT),$(BANK)/final.def) >> $@.new || status=1; \
	cat $@.new; \
	if [ $$status -ne 0 ]; then rm -f $@.new; echo "handoff: a sign-off run is missing or judged another layout than the release"; exit 1; fi
	@awk '/^mode/ { run = $$2 " " $$4 } /^setup_slack_ps/ { setup = $$2 " ps (" $$4 " missed)" } \
	  /^hold_slack_ps/ { print run ": setup " setup ", hold " $$2 " ps (" $$4 " missed)" }' $(HANDOFF_FLAT_SUMMARIES) > $(@D)/flat_runs.txt
	@mv $@.new $@

# Manifest
# Every file of the folder must be listed, so a leftover from an earlier run fails the target.
HANDOFF_LOGS := release.txt flat_runs.txt listed.txt $(foreach mode,$(HANDOFF_TOP_MODES),lyndhurst_atc_$(mode)_sdc.log) \
  $(foreach mode,$(HANDOFF_BANK_MODES),atc_bank_$(mode)_sdc.log)

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(HANDOFF)/logs/release.txt
	@{ echo "Lyndhurst-ATC hand-off views"; \
	  echo "Generated by make handoff (flow/handoff.mk) from commit $$(git rev-parse --short HEAD)$$(GIT_OPTIONAL_LOCKS=0 \
	    git status --porcelain --untracked-files=no | grep -q . && echo ' with uncommitted changes')."; \
	  echo; \
	  echo "Release layout: $(TOP) (top) and $(BANK) (partition)."; \
	  echo "Sign-off runs whose reports are included:"; \
	  sed 's/^/  /' $(HANDOFF)/logs/release.txt; \
	  echo "Flat timing of both levels together, from $(OWN_CHECKS)/flat (make flat-timing), worst slack:"; \
	  sed 's/^/  /' $(HANDOFF)/logs/flat_runs.txt; \
	  echo "  That folder keeps no record of its inputs, and is only checked to be newer than both layouts."; \
	  echo; \
	  echo "Each file, its use and its source:"; \
	  $(foreach file,$(HANDOFF_FILES),printf '\n%s\n  %s\n  from %s\n' '$(file)' '$(handoff_use.$(file))' '$(handoff_source.$(file))';) \
	  echo; \
	  echo "logs/ holds the sessions that wrote the SDC files and the records above."; \
	  echo "SHA256SUMS holds the digest of each file."; \
	} > $@.new && mv $@.new $@
	@cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	@printf '%s\n' $(HANDOFF_FILES) MANIFEST.txt SHA256SUMS $(addprefix logs/,$(HANDOFF_LOGS)) > $(HANDOFF)/logs/listed.txt
	@extra=$$(cd $(HANDOFF) && find . -type f | sed 's|^\./||' | grep -vxF -f logs/listed.txt | sort); \
	if [ -n "$$extra" ]; then echo "handoff: files in $(HANDOFF) that the manifest does not list:"; echo "$$extra"; exit 1; fi
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF), listed in $@"

handoff: $(HANDOFF)/MANIFEST.txt

# The SDC check must refuse a file that sources a machine path and holds Tcl control flow
HANDOFF_SDC_BAD ?= tests/cases/handoff_sdc_bad/atc_bank_func.sdc

.PHONY: handoff-sdc-refuse
handoff-sdc-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,env SIGNOFF_MODE=func BANK_BUILD=$(BANK) HANDOFF_SDC_CHECK=$(HANDOFF_SDC_BAD) \
	  $(LAYOUT) flow/bank/write_sdc.tcl,write_sdc,not plain SDC)
