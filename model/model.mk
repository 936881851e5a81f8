# SETTINGS

model_default_goal := $(.DEFAULT_GOAL)

MODEL_SOURCE := model/murphi
MODEL_BUILD := $(or $(BUILD),build)/m
MODEL_THREADS := 4
MODEL_TIMEOUT := 600
RUMUR ?= rumur

MODEL_RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16

MODEL_RUNS := dru_messages dru_commit_pipe dru_commit_pipe_full_set

.PHONY: model model-mutant
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/mutant_%.m

# VERIFIERS

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | $(MODEL_BUILD)
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# The pipeline model runs a second time with one way a row, so that three flows fill a set.
$(MODEL_BUILD)/dru_commit_pipe_full_set.m: $(MODEL_SOURCE)/dru_commit_pipe.m | $(MODEL_BUILD)
	sed -e 's/^  WAY_COUNT: 2;/  WAY_COUNT: 1;/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 1
	mv $@.tmp $@

# MODEL CHECK

model: $(MODEL_RUNS:%=$(MODEL_BUILD)/%.verifier)
	@set -e; for run in $(MODEL_RUNS); do \
	  log=$(MODEL_BUILD)/$$run.log; \
	  echo "model $$run"; \
	  if ! timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$run.verifier > $$log 2>&1; then \
	    grep -v 'further liveness\|states explored' $$log | tail -n 40; \
	    echo "model $$run: FAIL (see $$log)"; exit 1; \
	  fi; \
	  if ! grep -q 'No error found' $$log; then \
	    echo "model $$run: FAIL, no verdict in $$log"; exit 1; \
	  fi; \
	  grep -A2 'State Space Explored' $$log | tail -n 1 | sed "s/^\s*/model $$run: PASS, /"; \
	done

# INJECTED BUGS

# model-mutant passes when every mutant below fails its check with the error named here.
mutant_source_no_retire := dru_messages
mutant_edit_no_retire := -e 's/    if is_tail\[g\] then/    if false then/'
mutant_error_no_retire := invariant "a tail is the youngest header of its flow" failed

mutant_source_no_promotion := dru_messages
mutant_edit_no_promotion := -e 's/          send_slot(PROMOTE, blk.successor);/          undefine blk.successor;/'
mutant_error_no_promotion := ^[[:space:]]*deadlock

mutant_source_valid_at_compare := dru_commit_pipe
mutant_edit_valid_at_compare := \
  -e 's/key_match(compare.row\[x\]\[w\], compare.flow);/key_match(compare.row[x][w], compare.flow) \& flow_valid[x][row_index(compare.flow, x)][w];/' \
  -e 's/hit_way = WAY_COUNT & commit.match\[x\]\[w\] & flow_valid\[x\]\[row_index(commit.flow, x)\]\[w\] then/hit_way = WAY_COUNT \& commit.match[x][w] then/'
mutant_lines_valid_at_compare := 2
mutant_error_valid_at_compare := Assertion failed: .*hit on a tail that is not live

mutant_source_no_bypass := dru_commit_pipe
mutant_edit_no_bypass := -e 's/  if compare.valid & last_valid then/  if false then/'
mutant_error_no_bypass := Assertion failed: .*commit sees a stale flow row

mutant_source_no_reread := dru_commit_pipe
mutant_edit_no_reread := -e '/^  if read.valid then$$/{n;s/read_rows(read);/read.row := read.row;/}'
mutant_error_no_reread := Assertion failed: .*commit sees a stale flow row

mutant_source_compare_not_held := dru_commit_pipe
mutant_edit_compare_not_held := -e 's/  if compare.valid & !commit.valid then/  if compare.valid then/'
mutant_error_compare_not_held := Assertion failed: .*header commits before an older one

mutant_source_bypass_any_sram := dru_commit_pipe
mutant_edit_bypass_any_sram := -e 's/      if last_sram = x & last_index = row_index(compare.flow, x) then/      if last_index = row_index(compare.flow, x) then/'
mutant_error_bypass_any_sram := Assertion failed: .*commit sees a stale flow row

mutant_source_row_a_first := dru_commit_pipe
mutant_edit_row_a_first := -e 's/    if valid_count(commit.flow, 0) <= valid_count(commit.flow, 1) then/    if valid_count(commit.flow, 0) < WAY_COUNT then/'
mutant_error_row_a_first := Assertion failed: .*a miss takes the emptier row

mutant_source_hit_in_a_only := dru_commit_pipe
mutant_edit_hit_in_a_only := -e 's/        if hit_way = WAY_COUNT & commit.match/        if hit_way = WAY_COUNT \& x = 0 \& commit.match/'
mutant_error_hit_in_a_only := invariant "a flow has at most one way" failed

MODEL_MUTANTS := no_retire no_promotion valid_at_compare no_bypass no_reread compare_not_held bypass_any_sram \
  row_a_first hit_in_a_only

$(MODEL_BUILD)/mutant_%.m: $(MODEL_SOURCE)/dru_messages.m $(MODEL_SOURCE)/dru_commit_pipe.m | $(MODEL_BUILD)
	sed $(mutant_edit_$*) $(MODEL_SOURCE)/$(mutant_source_$*).m > $@.tmp
	test "$$(diff $(MODEL_SOURCE)/$(mutant_source_$*).m $@.tmp | grep -c '^>')" = $(or $(mutant_lines_$*),1)
	mv $@.tmp $@

model_mutant_check = \
  if timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/mutant_$(1).verifier > $(MODEL_BUILD)/mutant_$(1).log 2>&1; then \
    echo "mutant $(1): FAIL, not caught"; exit 1; \
  fi; \
  if ! grep -qE '$(mutant_error_$(1))' $(MODEL_BUILD)/mutant_$(1).log; then \
    echo "mutant $(1): FAIL, stopped by another check (see $(MODEL_BUILD)/mutant_$(1).log)"; exit 1; \
  fi; \
  echo "mutant $(1): caught, $$(grep -m 1 -E '$(mutant_error_$(1))' $(MODEL_BUILD)/mutant_$(1).log | sed 's/^[[:space:]]*//')";

model-mutant: $(MODEL_MUTANTS:%=$(MODEL_BUILD)/mutant_%.verifier)
	@set -e; $(foreach mutant,$(MODEL_MUTANTS),$(call model_mutant_check,$(mutant)))

.DEFAULT_GOAL := $(model_default_goal)
