# Tool commands and options
THREADS ?= 8

SYNTHESIS := gatesyn
LAYOUT := laypnr -exit -no_init -no_splash -threads $(THREADS)
EQUIVALENCE := eqcheck
SIGNOFF := signoff

# Four-state simulation of a file list: $(FOUR_STATE_SIM) -f LIST --top TOP PLUSARGS
FOUR_STATE_SIM := poppy sim --timescale 1ns/1ps

# Synthesis of one level: $(call synthesize,TOP,RTL FILES,SDC,FOLDER)
synthesize = SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_RESET="$(or $(SYNTH_RESETS),rst_n)" \
  SYNTH_THREADS=$(THREADS) $(SYNTHESIS) tools/synth.tcl > $(4)/synth.log 2>&1 \
  && grep -h "FLOW-040" $(4)/synth.log || { tail -20 $(4)/synth.log; exit 1; }

# One layout stage: $(call layout,SCRIPT,LOG)
layout = $(LAYOUT) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# Equivalence of a layout netlist with the RTL: $(call prove,TOP,RTL FILES,NETLIST,STAGES,FOLDER)
# The checker refuses links in a path and inputs in its working folder, so it runs in the real
# folder with its inputs one level below. The scan outputs leave the reference, as they leave the
# netlist copy, and shift is held off.
prove = rm -rf $(5) && mkdir -p $(5)/in && folder=$$(realpath $(5)) \
  && $(SYNTHESIS) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
     -o $$folder/in/ref.v $(2) > $$folder/ref.log 2>&1 \
  && cp $(3) $$folder/in/net.v && cp -r $(4) $$folder/in/stages \
  && python3 tools/eqcheck_job.py $(1) $(THREADS) $(SLOW_LIBS) > $$folder/job.yaml \
  && cd $$folder && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
     tail -5 eqcheck.log; exit $$status; }

# The tools that CI runs must be installed: none comes from a package
.PHONY: ci-tools
ci-tools:
	@for tool in $(SYNTHESIS) $(firstword $(LAYOUT)) $(EQUIVALENCE) $(firstword $(FOUR_STATE_SIM)); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; done
