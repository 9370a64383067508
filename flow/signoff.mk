# Sign-off of both levels from a clean build, the project's own checks, and the hand-off views
OWN_CHECKS ?= build/own_checks
STA ?= sta
BANK_SIGNOFF_OUT ?= build/signoff/atc_bank
TOP_SIGNOFF_OUT ?= build/signoff/lyndhurst_atc
TOP_LIMITS := signoff/lyndhurst_atc.limits.toml

# Targets of the requirements that the sign-off command does not measure
CLOCK_INSERTION_PS ?= 595
CLOCK_SKEW_PS ?= 100
SLVT_LIMIT_PCT ?= 25
START_UTILIZATION_PCT ?= 52

.PHONY: signoff own-checks own-checks-refuse route-overflow route-overflow-refuse feed-points feed-points-refuse ir-rails ir-rails-refuse flat-timing clock-tree slvt-share start-utilization \
  flat-timing-refuse clock-tree-refuse slvt-share-refuse start-utilization-refuse handoff port-budgets port-budgets-refuse

# Flat timing
# Both levels' netlists and parasitics come from the sign-off runs, one corner and mode a session.
# ASAP7 has one set of extraction rules, so the fast corner's parasitics equal the slow corner's.
FLAT_MODES := func banks_off scan_shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode).$(corner)))
FLAT_THREADS ?= 1
ifndef FLAT_UNCERTAINTY
FLAT_UNCERTAINTY := $(shell python3 -c 'import tomllib; clocks = tomllib.load(open("$(TOP_LIMITS)", "rb"))["timing"]["clock"]; \
  print(*(round(1000 * value, 3) for value in next(clock for clock in clocks if clock["name"] == "clk")["uncertainty_ns"]))')
endif
flat_spef = $(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef

# $(call flat_session,MODE,CORNER,FOLDER)
# The timer reads its script as it goes, so each session runs a copy that an edit cannot reach.
flat_session = @test -n "$(FLAT_UNCERTAINTY)" || { echo "no clk uncertainty in $(TOP_LIMITS)"; exit 1; }; \
  rm -rf $(3) && mkdir -p $(3) && cp flow/signoff/flat_timing.tcl $(3)/ \
  && FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_UNCERTAINTY="$(FLAT_UNCERTAINTY)" \
  FLAT_BANK_NETLIST=$(BANK_SIGNOFF_OUT)/layout/final.v FLAT_TOP_NETLIST=$(TOP_SIGNOFF_OUT)/layout/final.v \
  FLAT_BANK_SPEF=$(call flat_spef,$(BANK_SIGNOFF_OUT),$(2)) FLAT_TOP_SPEF=$(call flat_spef,$(TOP_SIGNOFF_OUT),$(2)) \
  $(STA) -no_splash -threads $(FLAT_THREADS) -exit $(3)/flat_timing.tcl > $(3).log 2>&1; status=$$?; \
  grep -h "^flat timing\|^FAIL\|^Error" $(3).log; exit $$status

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing-%:
	$(call flat_session,$(word 1,$(subst ., ,$*)),$(word 2,$(subst ., ,$*)),$(OWN_CHECKS)/flat/$*)

# Clock insertion and skew over the registers and memories of both levels, from flat timing in func
CLOCK_LATENCIES = $(foreach corner,$(FLAT_CORNERS),$(corner)=$(OWN_CHECKS)/flat/func.$(corner)/clock_latency.txt)

clock-tree:
	@mkdir -p $(OWN_CHECKS)
	python3 flow/signoff/clock_tree.py $(CLOCK_LATENCIES) --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS) \
	  > $(OWN_CHECKS)/clock_tree.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/clock_tree.rpt; exit $$status

# SLVT share of each level's cells and of the block's
slvt-share:
	@mkdir -p $(OWN_CHECKS)
	python3 flow/signoff/slvt_share.py atc_bank=$(BANK)/final.v lyndhurst_atc=$(TOP)/final.v --limit-pct $(SLVT_LIMIT_PCT) \
	  > $(OWN_CHECKS)/slvt_share.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/slvt_share.rpt; exit $$status

# The partition's starting utilization, on its floorplan
start-utilization:
	python3 flow/signoff/start_utilization.py --def $(BANK)/floorplan.def --target-pct $(START_UTILIZATION_PCT)

# Global routing ahead of detailed routing leaves no overflow at either level
route-overflow:
	python3 flow/signoff/route_overflow.py $(BANK)/route.congestion.rpt
	python3 flow/signoff/route_overflow.py $(TOP)/route.congestion.rpt

route-overflow-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/signoff/route_overflow.py tests/cases/overflow_bad/route.congestion.rpt,route_overflow,overflow of)

# Sign-off's IR check feeds each rail at the committed points, which must lie on the placed top's straps
feed-points:
	@mkdir -p $(OWN_CHECKS)
	python3 flow/scripts/top_bumps.py --def $(TOP)/place.def --floorplan $(TOP)/floorplan_numbers.tcl \
	  --check signoff/lyndhurst_atc.sources.toml > $(OWN_CHECKS)/feed_points.rpt; status=$$?; \
	  cat $(OWN_CHECKS)/feed_points.rpt; exit $$status

feed-points-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/scripts/top_bumps.py --def tests/cases/feed_points_bad/place.def \
	  --floorplan tests/cases/feed_points_bad/floorplan_numbers.tcl --check tests/cases/feed_points_bad/sources.toml,feed_points,differs from)

# Each rail's drop through both levels, at 1.25 times the peak workload's power
IR_LIMIT_PCT ?= 3
ir-rails:
	@mkdir -p $(OWN_CHECKS)
	python3 flow/signoff/ir_rails.py --top $(TOP_SIGNOFF_OUT)/report.json --partition $(BANK_SIGNOFF_OUT)/report.json \
	  --limit-pct $(IR_LIMIT_PCT) > $(OWN_CHECKS)/ir_rails.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/ir_rails.rpt; exit $$status

ir-rails-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/signoff/ir_rails.py --top tests/cases/ir_rails_bad/top.json \
	  --partition tests/cases/ir_rails_bad/partition.json --limit-pct $(IR_LIMIT_PCT),ir_rails,VDD_SW drops)

# Earliest arrival at every partition input in flat timing, held to the partition's minimum budgets
PORT_BUDGETS := flow/sdc/atc_bank_inputs.txt
PORT_BUDGET_TABLES = $(foreach mode,func scan_shift,$(foreach corner,$(FLAT_CORNERS),$(OWN_CHECKS)/flat/$(mode).$(corner)/port_arrivals.txt))
port_budgets = python3 flow/signoff/port_budgets.py --budgets $(PORT_BUDGETS) --no-arrival test_mode --no-arrival scan_en

port-budgets:
	@mkdir -p $(OWN_CHECKS)
	@$(port_budgets) $(PORT_BUDGET_TABLES) > $(OWN_CHECKS)/port_budgets.rpt 2>&1; status=$$?; cat $(OWN_CHECKS)/port_budgets.rpt; exit $$status

port-budgets-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,$(port_budgets) --copies 1 tests/cases/port_budgets_bad/port_arrivals.txt,port_budgets,ahead of group)

OWN_CHECK_TARGETS := clock-tree slvt-share start-utilization upf-check route-overflow feed-points ir-rails port-budgets
own-checks: flat-timing $(OWN_CHECK_TARGETS)

# Each own check must refuse a bad input, for the reason given: a small case of its own, or for
# flat timing a setup uncertainty of 400 ps, which no path of the core clock meets
# $(call expect_failure,COMMAND,CHECK,REASON)
expect_failure = if $(1) > $(OWN_CHECKS)/refuse.log 2>&1; then cat $(OWN_CHECKS)/refuse.log; \
  echo "$(2) passed a bad input"; exit 1; fi; \
  grep -h "FAIL" $(OWN_CHECKS)/refuse.log; \
  if grep -q "FAIL.*$(3)" $(OWN_CHECKS)/refuse.log; then echo "$(2) refused the bad input, as it must"; \
  else tail -5 $(OWN_CHECKS)/refuse.log; echo "$(2) failed for another reason than $(3)"; exit 1; fi

clock-tree-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/signoff/clock_tree.py slow=tests/cases/clock_tree_bad/clock_latency.txt \
	  --insertion-ps $(CLOCK_INSERTION_PS) --skew-ps $(CLOCK_SKEW_PS),clock_tree,insertion delay)

slvt-share-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/signoff/slvt_share.py atc_bank=tests/cases/slvt_bad/atc_bank.v \
	  lyndhurst_atc=tests/cases/slvt_bad/lyndhurst_atc.v --limit-pct $(SLVT_LIMIT_PCT),slvt_share,SLVT is)

start-utilization-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,python3 flow/signoff/start_utilization.py --def tests/cases/utilization_bad/floorplan.def \
	  --target-pct $(START_UTILIZATION_PCT),start_utilization,off the target)

flat-timing-refuse:
	@mkdir -p $(OWN_CHECKS)
	@$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-func.slow \
	  OWN_CHECKS=$(OWN_CHECKS)/refuse BANK_SIGNOFF_OUT=$(BANK_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) \
	  FLAT_UNCERTAINTY="8 400",flat_timing,setup misses)

CI_TARGETS += own-checks-refuse
own-checks-refuse: clock-tree-refuse slvt-share-refuse start-utilization-refuse upf-check-refuse route-overflow-refuse \
  feed-points-refuse ir-rails-refuse port-budgets-refuse

# Simulation checks of the final netlists, each from its own make file under tests/
-include $(filter-out $(MAKEFILE_LIST),$(wildcard tests/scan/*.mk tests/xprop/*.mk tests/power_sim/*.mk))
SIGNOFF_SIM_TARGETS ?= scan xprop power-sim
# Reports that the run records beside the checks
SIGNOFF_REPORT_TARGETS ?= worst-paths cell-usage-bank cell-usage-top hold-classes-bank hold-classes-top picture drop-maps handoff

# Sign-off
# Recursive calls read the same make file and folders as this one.
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) BANK=$(BANK) TOP=$(TOP) OWN_CHECKS=$(OWN_CHECKS)

# Every level is built again from its sources, then judged by the sign-off command and by the own
# checks. The partition's sign-off runs while the top is built on its views. A step that fails does
# not stop the later ones, so one run shows every miss; the run fails if any step failed.
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv, after a change that moves them.
SIGNOFF_RECORD ?=
BANK_SIGNOFF_JOBS ?= 4
TOP_SIGNOFF_JOBS ?= 8
# Flat timing and the worst paths run their single-thread sessions side by side
CHECK_JOBS ?= 4
PARALLEL_CHECKS := flat-timing worst-paths
signoff:
	rm -rf $(BANK) $(TOP) $(BANK_SIGNOFF_OUT) $(TOP_SIGNOFF_OUT) $(OWN_CHECKS)
	mkdir -p $(OWN_CHECKS)
	$(SIGNOFF_MAKE) bank
	@failed=""; \
	$(SIGNOFF) run $(BANK_SIGNOFF) $(SIGNOFF_RECORD) -j $(BANK_SIGNOFF_JOBS) --out $(BANK_SIGNOFF_OUT) \
	  > $(OWN_CHECKS)/signoff_atc_bank.log 2>&1 & bank_run=$$!; \
	$(SIGNOFF_MAKE) top || failed="$$failed top-layout"; \
	wait $$bank_run || failed="$$failed atc_bank"; \
	tail -n 1 $(OWN_CHECKS)/signoff_atc_bank.log; \
	$(SIGNOFF) run signoff/lyndhurst_atc.toml $(SIGNOFF_RECORD) -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) \
	  > $(OWN_CHECKS)/signoff_lyndhurst_atc.log 2>&1 || failed="$$failed lyndhurst_atc"; \
	tail -n 1 $(OWN_CHECKS)/signoff_lyndhurst_atc.log; \
	for target in flat-timing $(OWN_CHECK_TARGETS) flat-timing-refuse worst-paths-refuse $(SIGNOFF_SIM_TARGETS) $(SIGNOFF_REPORT_TARGETS); do \
	  jobs=1; case " $(PARALLEL_CHECKS) " in *" $$target "*) jobs=$(CHECK_JOBS);; esac; \
	  $(SIGNOFF_MAKE) -k -j $$jobs $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
