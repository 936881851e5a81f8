BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: all ci early signoff signoff-ci

all: synth

# CONTENT STAMPS
# A stage depends on the content of its inputs rather than their dates. Each input has a stamp holding its hash,
# which is rewritten only when the hash changes, and stages list the stamps.
STAMP_DIR = $(BUILD)/content
content = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))

.PRECIOUS: $(STAMP_DIR)/%.sha256
$(STAMP_DIR)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum $< | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

-include tools/flow.mk
-include flow/layout.mk
-include tools/sim.mk
-include model/model.mk
-include tools/checks.mk
-include flow/finish.mk
-include flow/checks.mk
-include flow/views.mk
-include formal/formal.mk

# SIGN-OFF
# CI holds both levels to the locked limits, the design description, the bench, its coverage and its mutants,
# proves the bank's last flow netlist, and runs the early constraint checks on each level's netlist, or on the bank's placement
# where the layout include sets BANK_EARLY_INPUT.
signoff-ci:
	signoff run signoff/dru_bank.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-dru_bank
	signoff run signoff/capstan_dru.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/ci-capstan_dru

BANK_EARLY_INPUT ?= $(BANK_SYNTH)

early: $(BANK_EARLY_INPUT) $(TOP_SYNTH)
	signoff run signoff/dru_bank.toml --early $(BANK_EARLY_INPUT)
	signoff run signoff/capstan_dru.toml --early $(TOP_SYNTH)

ci: signoff-ci prove-bank early layout-checks

# The top reads the bank's views, so the bank is built and signed off first. Every check runs even when an
# earlier one fails, each failure is noted, and the target fails at the end if any was. A level whose run ends
# with open items exits 0, so its verdict line is read as well. Lines that call make stay apart, since make runs
# them even under -n.
SIGNOFF_FAILED = $(BUILD)/logs/signoff-failed.txt

signoff:
	$(MAKE) bank-final bank-views
	$(MAKE) top-final
	@mkdir -p $(BUILD)/logs
	@rm -f $(SIGNOFF_FAILED)
	@for level in dru_bank capstan_dru; do \
	  log=$(BUILD)/logs/signoff-$$level.log; \
	  signoff run signoff/$$level.toml --record | tee $$log || true; \
	  grep -q "^SIGNOFF PASS $$level" $$log || echo "$$level is not signed off" >> $(SIGNOFF_FAILED); \
	done
	$(MAKE) scan-shift || echo "scan-shift failed" >> $(SIGNOFF_FAILED)
	$(MAKE) x-after-reset || echo "x-after-reset failed" >> $(SIGNOFF_FAILED)
	$(MAKE) flat-timing || echo "flat-timing failed" >> $(SIGNOFF_FAILED)
	$(MAKE) check-targets || echo "check-targets failed" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then cat $(SIGNOFF_FAILED); exit 1; fi
