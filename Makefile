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

-include eco/base.mk
-include tools/flow.mk
-include flow/layout.mk
-include tools/sim.mk
-include model/model.mk
-include tools/checks.mk
-include flow/finish.mk
-include flow/eco_route.mk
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

ci: signoff-ci prove-bank early layout-checks signoff-excerpt-bad

# Both levels are laid out from the RTL, unless make base-install has put a release base in the build, whose bank and
# top stages then stand and whose top the ECO stage patches. The bank is signed off first, since the top reads its
# views, and the top is synthesized on them. Every check runs even when an earlier one fails, each failure is noted,
# and the target fails at the end if any was. A level whose run ends with open items exits 0, so its verdict line is
# read as well. Lines that call make stay apart, since make runs them even under -n.
SIGNOFF_FAILED = $(BUILD)/logs/signoff-failed.txt

signoff:
	$(MAKE) bank-final bank-views synth-top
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

# SIGN-OFF EXCERPTS
# make signoff-excerpt EXCERPT_NAME=NAME writes runs/excerpts/NAME-LEVEL-signoff.txt for both levels from each
# level's log of make signoff and the report of the run in $(EXCERPT_RUN) (signoff, or signoff-release for a run
# of signoff --release). Paths read relative to the project, build/... for those under the build folder, which
# may be this checkout's build link or the folder of another checkout's run (BUILD=/var/cache/...); the writer
# only reads there. It stops on any absolute path that it cannot so rewrite.
EXCERPT_RUN ?= signoff
EXCERPT_LOGS ?= $(BUILD)/logs
EXCERPT_DIR ?= runs/excerpts
# $(call signoff_excerpt,LOG,REPORT,OUT)
signoff_excerpt = python3 scripts/signoff_excerpt.py $(1) $(2) $(3) --project $(CURDIR) --build $(BUILD)

.PHONY: signoff-excerpt signoff-excerpt-bad

signoff-excerpt:
	@test -n "$(EXCERPT_NAME)" || { echo "FAIL signoff-excerpt: give EXCERPT_NAME, the run record's name"; exit 1; }
	@for level in dru_bank capstan_dru; do \
	  $(call signoff_excerpt,$(EXCERPT_LOGS)/signoff-$$level.log,$(BUILD)/$(EXCERPT_RUN)/$$level/report.json,\
	  $(EXCERPT_DIR)/$(EXCERPT_NAME)-$$level-signoff.txt) || exit 1; \
	done

# The bad case is a small sign-off report whose DRC item names a markers file under /tmp, outside both the
# project and the build folder: the writer must stop on it and write nothing. The same report with that file
# moved under the build folder must pass and read build/....
EXCERPT_BAD_OUT = $(BUILD)/excerpt_bad
EXCERPT_BAD_CASE = tests/cases/excerpt_bad_foreign_path

signoff-excerpt-bad:
	@mkdir -p $(EXCERPT_BAD_OUT)
	@rm -f $(EXCERPT_BAD_OUT)/*.txt
	@log=$(EXCERPT_BAD_OUT)/bad.log; \
	if $(call signoff_excerpt,$(EXCERPT_BAD_CASE).log,$(EXCERPT_BAD_CASE).json,$(EXCERPT_BAD_OUT)/bad.txt) \
	  > $$log 2>&1; then echo "FAIL excerpt_bad_foreign_path passed"; exit 1; fi; \
	grep -h "lies under neither the project nor the build folder" $$log \
	  || { echo "FAIL excerpt_bad_foreign_path did not stop on the foreign path"; cat $$log; exit 1; }; \
	test ! -e $(EXCERPT_BAD_OUT)/bad.txt || { echo "FAIL excerpt_bad_foreign_path wrote an excerpt"; exit 1; }
	@sed "s|/tmp/capstan-elsewhere|$$(realpath $(BUILD))|" $(EXCERPT_BAD_CASE).json > $(EXCERPT_BAD_OUT)/good.json
	@$(call signoff_excerpt,$(EXCERPT_BAD_CASE).log,$(EXCERPT_BAD_OUT)/good.json,$(EXCERPT_BAD_OUT)/good.txt) > /dev/null
	@grep -q "markers in build/signoff/dru_bank/drc/violations.txt" $(EXCERPT_BAD_OUT)/good.txt \
	  || { echo "FAIL the case's report with the path under the build folder was not rewritten"; exit 1; }
	@echo "excerpt_bad_foreign_path stops the excerpt writer as expected; under the build folder it reads build/..."
