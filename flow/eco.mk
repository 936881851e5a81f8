# METAL-ONLY ECO OF THE TOP
# Release 1.2.1 is a patch on release 1.2's routed top, whose DEF the base
# step checks against the release record and leaves in capstan_dru/base.
# The patch stage wires spares into that DEF and takes the wires off the
# changed nets.
TOP_BASE_DEF = $(BUILD)/capstan_dru/base/capstan_dru.def
TOP_PATCH = $(BUILD)/capstan_dru/patch/capstan_dru.odb

$(TOP_PATCH): $(call content,flow/capstan_dru/patch.tcl flow/capstan_dru/settings.tcl $(LAYOUT_COMMON) $(TOP_BASE_DEF) \
  $(BUILD)/dru_bank/views/dru_bank.lef)
	$(call run_layout,capstan_dru,patch)
$(BUILD)/capstan_dru/patch/capstan_dru.def $(BUILD)/capstan_dru/patch/changed_nets.txt \
  $(BUILD)/capstan_dru/patch/used_spares.txt: $(TOP_PATCH) ;

.PHONY: patch patch-bad
patch: $(TOP_PATCH)

# Each case names a spare for one use of the patch, and the stage must refuse
# it with the reason: a spare of another function, or one beyond the reach.
# The cases run in a folder of their own, so the patch in the build stays.
PATCH_BAD_DIR = $(BUILD)/patch_bad
LAYOUT_ENV_patch_bad = $(LAYOUT_ENV_capstan_dru)

patch-bad: $(TOP_BASE_DEF)
	@mkdir -p $(PATCH_BAD_DIR)/base
	@ln -sf $(abspath $(TOP_BASE_DEF)) $(PATCH_BAD_DIR)/base/capstan_dru.def
	@for case in wrong_function:"is a NOR2x1_ASAP7_75t_R, where count_enable needs a AND2x2 cell" \
	  beyond_reach:"beyond the reach of 20.0 um"; do \
	  name=$${case%%:*}; expected=$${case#*:}; log=$(PATCH_BAD_DIR)/$$name.log; \
	  if PATCH_CASE=tests/cases/patch_bad_$$name.tcl $(call run_layout_script,patch_bad,flow/capstan_dru/patch.tcl) \
	    > $$log 2>&1; then echo "FAIL patch_bad_$$name was not refused (see $$log)"; exit 1; fi; \
	  grep -F "$$expected" $$log || { echo "FAIL patch_bad_$$name stopped for another reason (see $$log)"; exit 1; }; \
	  echo "patch_bad_$$name is refused as expected"; \
	done

# PATCH TIMING
# The patch's own delay and slack on the extracted final top, against the
# same pins of the base with its released parasitics, in both modes.
PATCH_TIMING_DIR = $(BUILD)/capstan_dru/patch_timing
# $(call patch_timing_env,LEVEL,MODE)
patch_timing_env = PATCH_TIMING_DB=$(BUILD)/capstan_dru/$(1)/capstan_dru.odb \
  PATCH_TIMING_SPEF=$(BUILD)/capstan_dru/$(1)/capstan_dru.spef SDC=constraints/capstan_dru_$(2).sdc \
  PATCH_TIMING_OUT=$(PATCH_TIMING_DIR)/$(1)_$(2).txt PATCH_TIMING_USED=$(BUILD)/capstan_dru/patch/used_spares.txt

.PHONY: patch-timing
patch-timing: $(BUILD)/capstan_dru/final/capstan_dru.odb
	@mkdir -p $(PATCH_TIMING_DIR)
	$(call run_finish,capstan_dru,patch_timing,patch_timing,$(call patch_timing_env,base,func),base_func)
	$(call run_finish,capstan_dru,patch_timing,patch_timing,$(call patch_timing_env,final,func),final_func)
	$(call run_finish,capstan_dru,patch_timing,patch_timing,$(call patch_timing_env,base,shift),base_shift)
	$(call run_finish,capstan_dru,patch_timing,patch_timing,$(call patch_timing_env,final,shift),final_shift)
	@for run in base_func final_func base_shift final_shift; do echo $$run; cat $(PATCH_TIMING_DIR)/$$run.txt; done
