# FORMAL PROOFS

FORMAL_OUT ?= $(or $(BUILD),build)/f
FORMAL_TIMEOUT ?= 900
FORMAL_PIN ?=
SBY ?= sby

FORMAL_TAIL_FILES = formal/commit_tail.sby formal/commit_tail_miter.sv formal/desc_sram_cut.v \
  formal/mutant_tail_116.sed rtl/dru_pkg.sv rtl/dru_commit.sv
FORMAL_BAD_CASES ?= $(wildcard tests/cases/prove_bad_*.sed)

.PHONY: prove-mutants prove-mutants-bad formal-tools

formal-tools:
	@command -v $(SBY) > /dev/null || { echo "FAIL: sby is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "FAIL: yosys is not installed"; exit 1; }

# $(call tail_prepare,DIR,EDIT): DIR gets the proof files, the commit stage (edited by the sed script EDIT when one
# is given) and the copy of it that carries mutant 27. The mutant's script must change exactly two lines, so a
# change to the RTL line stops the proof instead of comparing the stage with itself.
define tail_prepare
  rm -rf $(1); mkdir -p $(1); \
  cp formal/commit_tail.sby formal/commit_tail_miter.sv formal/desc_sram_cut.v rtl/dru_pkg.sv $(1)/; \
  if [ -n "$(2)" ]; then sed -f $(2) rtl/dru_commit.sv > $(1)/dru_commit.sv; else cp rtl/dru_commit.sv $(1)/; fi; \
  sed -f formal/mutant_tail_116.sed $(1)/dru_commit.sv > $(1)/dru_commit_mutant.sv; \
  changed=$$(diff $(1)/dru_commit.sv $(1)/dru_commit_mutant.sv | grep -c '^>' || true); \
  if [ "$$changed" != 2 ]; then echo "FAIL: the mutant script changed $$changed lines of dru_commit.sv, not 2"; exit 1; fi
endef

# $(call tail_run,DIR): runs the proof in DIR and leaves its verdict (PASS, FAIL or ERROR) in DIR/verdict.
define tail_run
  code=0; (cd $(1) && $(FORMAL_PIN) timeout $(FORMAL_TIMEOUT) $(SBY) -f commit_tail.sby) \
    > $(1)/sby.log 2>&1 || code=$$?; \
  verdict=ERROR; \
  if [ $$code -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(1)/sby.log; then verdict=PASS; fi; \
  if [ $$code -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' $(1)/sby.log && grep -q 'failed assertion' $(1)/sby.log; then \
    verdict=FAIL; fi; \
  echo $$verdict > $(1)/verdict
endef

# Mutant 27 of the top's mutant check: the two copies give the same outputs in every cycle from a start of zeros.
prove-mutants: formal-tools $(FORMAL_TAIL_FILES)
	@dir=$(FORMAL_OUT)/tail116; \
	$(call tail_prepare,$$dir,); \
	$(call tail_run,$$dir); \
	verdict=$$(cat $$dir/verdict); \
	grep -m 1 'Elapsed clock time' $$dir/sby.log | sed 's/.*summary: /prove-mutants: /' || true; \
	if [ "$$verdict" = PASS ]; then echo "PASS prove-mutants: mutant 27 (is_tail[116]) gives the same outputs"; \
	else echo "FAIL prove-mutants: verdict $$verdict (see $$dir/sby.log)"; exit 1; fi

# Each case prove_bad_NAME.sed edits the copy of rtl/dru_commit.sv, and the proof must then find a counterexample.
prove-mutants-bad: formal-tools $(FORMAL_TAIL_FILES)
	@test -n "$(FORMAL_BAD_CASES)" || { echo "FAIL: no prove_bad cases in tests/cases"; exit 1; }
	@for case in $(FORMAL_BAD_CASES); do \
	  dir=$(FORMAL_OUT)/$$(basename $$case .sed); \
	  $(call tail_prepare,$$dir,$$case); \
	  if cmp -s rtl/dru_commit.sv $$dir/dru_commit.sv; then echo "FAIL $$case changes nothing"; exit 1; fi; \
	  $(call tail_run,$$dir); \
	  verdict=$$(cat $$dir/verdict); \
	  if [ "$$verdict" != FAIL ]; then echo "FAIL $$case was not refused by the proof (verdict $$verdict, see $$dir/sby.log)"; \
	    exit 1; fi; \
	  echo "$$case is refused by the proof as expected:"; grep -m 1 'failed assertion' $$dir/sby.log | sed 's/.*summary: *//'; \
	done
