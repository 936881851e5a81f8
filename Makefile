BUILD ?= build
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.PHONY: all ci early signoff signoff-ci

all: synth

-include tools/flow.mk
-include flow/layout.mk
-include tools/sim.mk
-include model/model.mk
-include tools/checks.mk
-include flow/finish.mk
-include flow/checks.mk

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

# The top reads the bank's views, so the bank is laid out in a make run of its own first.
signoff:
	$(MAKE) synth-bank bank-layout
	$(MAKE) synth-top top-layout
	signoff run signoff/dru_bank.toml
	signoff run signoff/capstan_dru.toml
