# Protocol models, checked with rumur outside CI

MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

.PHONY: model model-mutants

# Generate, compile and run one verifier: $(1) name, $(2) source, $(3) folder.
# The verifier exits 1 on an error and 124 on the time-out.
define model_run
	rumur --quiet --threads $(MODEL_THREADS) --output $(3)/$(1).c $(2)
	cc -O2 -mcx16 -o $(3)/$(1) $(3)/$(1).c -lpthread
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(3)/$(1) > $(3)/$(1).log 2>&1; \
	echo $$? > $(3)/$(1).status; \
	echo "$(1): exit $$(cat $(3)/$(1).status) after $$(( $$(date +%s) - start )) s,$$(grep -E '^[[:space:]]+[0-9]+ states,' $(3)/$(1).log | sed 's/,.*//')"
endef

# Pass only with exit 0 and the verifier's own verdict in the log
define model_pass
	test "$$(cat $(MODEL_BUILD)/$(1).status)" = 0 && grep -q 'No error found' $(MODEL_BUILD)/$(1).log \
	  || { echo "$(1): FAILED, see $(MODEL_BUILD)/$(1).log"; exit 1; }
endef

model:
	mkdir -p $(MODEL_BUILD)
	$(call model_run,atc_messages,$(MODEL_DIR)/atc_messages.m,$(MODEL_BUILD))
	$(call model_pass,atc_messages)
	$(call model_run,atc_bank_pipe,$(MODEL_DIR)/atc_bank_pipe.m,$(MODEL_BUILD))
	$(call model_pass,atc_bank_pipe)

# Each mutant is a scratch copy of a model with one fault put in by sed. It
# passes when the verifier reports the expected error.
MUTANTS := \
  agent_fill_before_inv agent_old_walk inv_done_order inv_done_no_drain \
  snapshot_counts_misses snapshot_before_banks giga_kept_on_inv rail_loss_keeps_queues \
  same_edge_slot pipe_no_drain walk_live_bitmap occupancy_after_write \
  engine_no_limit result_credit_leak queue_credit_extra

agent_fill_before_inv_model := atc_messages
agent_fill_before_inv_sed := -e 's/AGENT_FILL_BEFORE_INV: true/AGENT_FILL_BEFORE_INV: false/'
agent_fill_before_inv_expect := translation removed by an acknowledged invalidation

agent_old_walk_model := atc_messages
agent_old_walk_sed := -e 's/AGENT_DROP_OLD_WALK: true/AGENT_DROP_OLD_WALK: false/'
agent_old_walk_expect := translation removed by an acknowledged invalidation

inv_done_order_model := atc_messages
inv_done_order_sed := -e '/j >= k | j >= tracker_count endforall/d'
inv_done_order_expect := inv_done out of acceptance order

inv_done_no_drain_model := atc_messages
inv_done_no_drain_sed := -e '/:= awaits_response(p, s);/c\        tracker[k].snap[p][s] := false;'
inv_done_no_drain_expect := translation removed by an acknowledged invalidation

snapshot_counts_misses_model := atc_messages
snapshot_counts_misses_sed := -e '/:= awaits_response(p, s);/c\        tracker[k].snap[p][s] := slots[p][s].phase != FREE;'
snapshot_counts_misses_expect := liveness property "quiescent" violated

snapshot_before_banks_model := atc_messages
snapshot_before_banks_sed := -e '/do !tracker\[k\].wait\[b\] endforall/d'
snapshot_before_banks_expect := inv_fin for an invalidation that is not held

giga_kept_on_inv_model := atc_messages
giga_kept_on_inv_sed := -e '/^  giga_watched := false;$$/d'
giga_kept_on_inv_expect := translation removed by an acknowledged invalidation

rail_loss_keeps_queues_model := atc_messages
rail_loss_keeps_queues_sed := -e '/^  flush_queues();$$/d'
rail_loss_keeps_queues_expect := bank result for a slot that waits for none

same_edge_slot_model := atc_bank_pipe
same_edge_slot_sed := -e '/:= slots\[p\]\[t\].state != FREE;$$/c\            tracker[k].snap[p][t] := slots[p][t].state != FREE & !allocated[p][t];'
same_edge_slot_expect := translation removed by an acknowledged invalidation

pipe_no_drain_model := atc_bank_pipe
pipe_no_drain_sed := -e '/:= slots\[p\]\[t\].state != FREE;$$/c\            tracker[k].snap[p][t] := false;'
pipe_no_drain_expect := translation removed by an acknowledged invalidation

walk_live_bitmap_model := atc_bank_pipe
walk_live_bitmap_sed := -e '/engine.copy\[engine.set\] := false;/c\          engine.copy := occupied;'
walk_live_bitmap_expect := walk visits more sets than the bank holds

occupancy_after_write_model := atc_bank_pipe
occupancy_after_write_sed := -e '/occupied\[engine.set\] := /d' \
  -e '/words\[old_macro.set\] := old_macro.data;/a\      occupied[old_macro.set] := !word_empty(old_macro.data);'
occupancy_after_write_expect := translation removed by an acknowledged invalidation

engine_no_limit_model := atc_bank_pipe
engine_no_limit_sed := -e 's/engine.wait >= ENGINE_WAIT_LIMIT | //'
engine_no_limit_expect := engine waits at most its limit

result_credit_leak_model := atc_bank_pipe
result_credit_leak_sed := -e 's/popped_result := true;/popped_result := p = 0;/'
result_credit_leak_expect := result credits conserved

queue_credit_extra_model := atc_bank_pipe
queue_credit_extra_sed := -e 's/queue_credit\[p\] := QUEUE_DEPTH;/queue_credit[p] := QUEUE_DEPTH + 1;/' \
  -e 's/of 0\.\.QUEUE_DEPTH;/of 0..QUEUE_DEPTH+1;/'
queue_credit_extra_expect := queue credits conserved

MUTANT_BUILD := $(MODEL_BUILD)/mutants

model-mutants: $(MUTANTS:%=$(MUTANT_BUILD)/%.caught)

$(MUTANT_BUILD)/%.caught: $(MODEL_DIR)/atc_messages.m $(MODEL_DIR)/atc_bank_pipe.m $(MODEL_DIR)/model.mk
	mkdir -p $(MUTANT_BUILD)
	sed $($*_sed) $(MODEL_DIR)/$($*_model).m > $(MUTANT_BUILD)/$*.m
	! cmp -s $(MODEL_DIR)/$($*_model).m $(MUTANT_BUILD)/$*.m || { echo "$*: the edit matched nothing"; exit 1; }
	$(call model_run,$*,$(MUTANT_BUILD)/$*.m,$(MUTANT_BUILD))
	test "$$(cat $(MUTANT_BUILD)/$*.status)" = 1 && grep -q '$($*_expect)' $(MUTANT_BUILD)/$*.log \
	  || { echo "$*: NOT CAUGHT, expected: $($*_expect)"; exit 1; }
	touch $@
